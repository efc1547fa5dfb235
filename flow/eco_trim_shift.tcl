# Stage 5_3_eco, clock trim for shift (die only), sourced by flow/eco_trim.tcl with MODE=shift after its func step.
#
# In shift every register runs on SCAN_CLK through one of three multiplexers: the CLK_CORE controller's (the
# CLK_CORE tree and the bank), the CLK_SMP controller's and the SCLK multiplexer's. One buffer drives the SCAN_CLK
# feed to all three. The clock-tree stage balances the feeds from placement estimates
# (flow/die/shift_balance.tcl); at the full run of commit 54b9dcb the routed trees lay apart in shift at slow
# (flat): CLK_CORE tree 2.896 to 4.043 ns, bank 3.149 to 3.552 ns, CLK_SMP tree 2.854 to 3.250 ns, SCLK tree 2.635
# to 3.231 ns. This step reads the routed database at slow under the shift constraints and appends to
# reports/5_3_eco_trim.txt:
#   resize INST CELL        the SCAN_CLK feed buffer goes to the strongest clock buffer, so that the CLK_CORE tree
#                           (the latest in shift) starts earlier;
#   delay PIN CELL X_UM Y_UM   delay cells on the SCAN_CLK input (A1) of the CLK_SMP and SCLK multiplexers, so that
#                           their trees lie inside the window below the latest sink in shift. A1 carries SCAN_CLK
#                           only: the functional clocks do not pass the cells.
# The CLK_CORE tree's window in shift is its planned func window (the line 'window CLK_CORE' of the func step)
# moved by the difference of the multiplexer's output arrival between the two modes.
set trim_file $dir/reports/5_3_eco_trim.txt
if {![file exists $trim_file]} {
    error "missing $trim_file: flow/eco_trim.tcl runs in func first"
}
set core_window ""
set tree_windows [dict create]
set f [open $trim_file]
while {[gets $f line] >= 0} {
    if {[lindex $line 0] eq "window" && [lindex $line 1] eq "CLK_CORE"} {
        set core_window [lrange $line 2 4]
    } elseif {[lindex $line 0] eq "window"} {
        dict set tree_windows [lindex $line 1] [lrange $line 2 4]
    }
}
close $f
if {$level ne "bateleur_dcr"} {
    exit
}
if {$core_window eq ""} {
    error "$trim_file has no line 'window CLK_CORE': the func step did not finish"
}
lassign $core_window core_min core_max core_mux_func
set out [open $trim_file a]
puts $out "# Written by flow/eco_trim.tcl (flow/eco_trim_shift.tcl) from 5_2_route at slow in mode shift: SCAN_CLK feeds."

load_stage $dir/5_2_route.odb {slow} shift
if {![read_stage_spef $dir 5_2_route]} {
    error "5_2_route has no extracted parasitics: run flow/extract.tcl with STAGE=5_2_route first"
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_pnr
# Timing is brought up to date before any pin's arrival is read (a read before it crashed the session).
sta::worst_slack_cmd max

set f [open $root/build/bank/reports/clock_insertion.txt]
set lines [split [read $f] "\n"]
close $f
if {![regexp {range ([0-9.]+) to ([0-9.]+) ns} [lindex $lines 1] -> bank_low bank_high]} {
    error "no insertion range in build/bank/reports/clock_insertion.txt"
}
set window 0.45
# The delays keep the trees 0.15 ns below the latest: in the trial of this step the SCLK tree read 0.17 to 0.25 ns
# later in shift at sign-off (flat) than in this session, whose extraction of the long SCAN_CLK feed wires differs.
# Most of that was the delay cell's input slew at the end of the routed feed, which trim_delay_chain counts since
# commit 1dd491a; the trim after the ECO's routing (flow/eco_retrim.tcl) then measures the routed trees in shift and
# corrects the delay on A1 either way. In trial j1 (runs/closure.rst) a window hung below the func target instead of
# the func plan's latest register, with this margin, left the SCLK tree 0.2 ns under the window, and the ECO planned
# 240 delay cells for shift hold (195 at a margin of 0.05 ns, trial j2), against 119 in the full run of 1d3018f.
set shift_margin 0.15
set muxes {u_occ_core.u_occ_mux.u_mux u_occ_smp.u_occ_mux.u_mux u_sclk_mux.u_mux}

# 1. The feed buffer: the driver of the CLK_CORE multiplexer's A1 net, if it is a weaker buffer than buf_16.
set feed_net [[[[block] findInst u_occ_core.u_occ_mux.u_mux] findITerm A1] getNet]
set feed ""
foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set feed [$iterm getInst]
    }
}
if {$feed ne "" && [regexp {^sg13g2_buf_([0-9]+)$} [[$feed getMaster] getName] -> drive] && $drive < 16} {
    set before [get_property [get_pins u_occ_core.u_occ_mux.u_mux/X] arrival_max_rise]
    replace_cell [get_cells [$feed getName]] sg13g2_buf_16
    set after [get_property [get_pins u_occ_core.u_occ_mux.u_mux/X] arrival_max_rise]
    puts [format "trim shift: feed %s to sg13g2_buf_16: CLK_CORE multiplexer output %.3f to %.3f ns" [$feed getName] \
        $before $after]
    puts $out [list resize [$feed getName] sg13g2_buf_16]
}

# 2. The trees in shift.
set core_mux_shift [get_property [get_pins u_occ_core.u_occ_mux.u_mux/X] arrival_max_rise]
set offset [expr {$core_mux_shift - $core_mux_func}]
set core_low [expr {$core_min + $offset}]
set core_high [expr {$core_max + $offset}]
set map [clock_tree_map SCAN_CLK]
set parent [dict get $map parent]
set sink_parent [dict get $map sink_parent]
set sink_pin [dict get $map sink_pin]
set groups [dict create]
set bank_arrival ""
dict for {sink cell} $sink_parent {
    set inst [[block] findInst [file dirname $sink]]
    if {[[$inst getMaster] getName] eq "dft_bank"} {
        set bank_arrival [get_property [dict get $sink_pin $sink] arrival_max_rise]
        continue
    }
    while {$cell ne "" && $cell ni $muxes} {
        set cell [dict get $parent $cell]
    }
    if {$cell eq ""} {
        continue
    }
    set a [sink_arrival [dict get $sink_pin $sink] $sink {}]
    if {$a ne ""} {
        dict lappend groups $cell $a
    }
}
if {$bank_arrival eq ""} {
    error "no clock pin of dft_bank in the SCAN_CLK tree"
}
set latest [expr {max($core_high, $bank_arrival + $bank_high)}]
set low [expr {$latest - $window}]
puts [format "trim shift: CLK_CORE tree %.3f to %.3f ns (func plan moved by %.3f ns), bank %.3f to %.3f ns; window %.3f to %.3f ns" \
    $core_low $core_high $offset [expr {$bank_arrival + $bank_low}] [expr {$bank_arrival + $bank_high}] $low $latest]
puts $out [format "# CLK_CORE tree %.3f to %.3f ns, bank %.3f to %.3f ns; window %.3f to %.3f ns" $core_low $core_high \
    [expr {$bank_arrival + $bank_low}] [expr {$bank_arrival + $bank_high}] $low $latest]

# 3. Delay on the A1 input of each other multiplexer whose tree starts below the window, with no sink pushed past the
# latest.
set trim_delay_count 0
foreach mux {u_occ_smp.u_occ_mux.u_mux u_sclk_mux.u_mux} {
    if {![dict exists $groups $mux]} {
        error "no SCAN_CLK sinks below $mux"
    }
    set values [dict get $groups $mux]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    # The func step's planned window of this tree (its delay cells are not in this session's database), moved by
    # the difference of the multiplexer's output arrival between the two modes.
    set port [dict get {u_occ_smp.u_occ_mux.u_mux CLK_SMP u_sclk_mux.u_mux SCLK} $mux]
    if {[dict exists $tree_windows $port]} {
        lassign [dict get $tree_windows $port] planned_min planned_max mux_func
        set mux_offset [expr {[get_property [get_pins $mux/X] arrival_max_rise] - $mux_func}]
        puts [format "trim shift: %s: routed %.3f to %.3f ns; planned in func %.3f to %.3f ns, moved by %.3f ns" \
            $mux $early $late $planned_min $planned_max $mux_offset]
        set early [expr {$planned_min + $mux_offset}]
        set late [expr {$planned_max + $mux_offset}]
    }
    set need [expr {$low - $early}]
    puts [format "trim shift: %s: %d sinks, %.3f to %.3f ns; need %.3f ns" $mux [llength $values] $early $late $need]
    if {$need < 0.06} {
        continue
    }
    # Each cell is measured at the multiplexer's output, not at A1: a delay cell's slow output edge also slows the
    # multiplexer (trim_delay_chain in flow/eco_trim_apply.tcl).
    set pin_name $mux/A1
    set added [trim_delay_chain [sta_pin $pin_name] [get_pins $mux/X] $need [expr {$latest - $late - $shift_margin}]]
    record_delays $pin_name
    puts [format "trim shift: %s: %.3f ns added on A1; tree then %.3f to %.3f ns" $mux $added [expr {$early + $added}] \
        [expr {$late + $added}]]
    puts $out [format "# %s: %.3f ns added on A1; tree then %.3f to %.3f ns" $mux $added [expr {$early + $added}] \
        [expr {$late + $added}]]
}
close $out
