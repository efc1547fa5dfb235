# Stage 5_3_eco, clock step before the others: the CLK_CORE tree balanced again from the routed wires (die only).
# With MODE=shift, flow/eco_trim_shift.tcl then balances the three trees against each other for shift.
#
# The clock-tree stage balances every sink to within 0.35 ns below the latest, from placement estimates. Routing
# then moves the arrivals apart again: at the full run of commit 54b9dcb the die's CLK_CORE sinks spread from 2.797
# to 3.944 ns at slow (flat, sign-off parasitics), against 3.067 to 3.436 ns at the clock-tree stage. The latest
# sinks sat below four clock gates whose own trees are deep (the gate under cfg_tmax[9] took 0.96 ns from its CLK
# pin to the register, over three buffer levels for 24 registers); the earliest below leaf buffers of the register
# tree. This step reads the routed database at slow under the functional constraints, with the routed parasitics,
# and plans two edits for flow/eco.tcl in reports/5_3_eco_trim.txt:
#   move PIN DRIVER         a late clock gate's CLK pin PIN leaves its net for the output net of tree cell DRIVER, two
#                           or more levels up its own path, so that its registers lose those levels' delay;
#   delay PIN CELL X_UM Y_UM   a delay cell at (X, Y) um in front of tree-cell input or clock pin PIN; the lines of
#                           one PIN come in the order of insertion, each new cell next to PIN.
# The latest allowed arrival is the bank's latest register (its clock pin's arrival plus the bank's latest
# insertion behind it), since the bank cannot change here. Every other sink is brought inside the window below it:
# late gates move up, and branches whose sinks are all early take delay on their input, as the clock-tree stage does.
# The bank writes the file with its header only.
source [file dirname [info script]]/common/open.tcl
source $root/flow/common/clock.tcl
source $root/flow/common/clock_balance.tcl
source $root/flow/eco_trim_apply.tcl
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode eq "shift"} {
    source $root/flow/eco_trim_shift.tcl
    exit
}
set out [open $dir/reports/5_3_eco_trim.txt w]
puts $out "# Written by flow/eco_trim.tcl from 5_2_route at slow in mode func: CLK_CORE trim, gate moves and delay cells."
if {$level ne "bateleur_dcr"} {
    close $out
    exit
}
load_stage $dir/5_2_route.odb {slow} func
if {![read_stage_spef $dir 5_2_route]} {
    error "5_2_route has no extracted parasitics: run flow/extract.tcl with STAGE=5_2_route first"
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_pnr
# Timing is brought up to date before any pin's arrival is read (a read before it crashed the session).
sta::worst_slack_cmd max

# The bank's insertion behind its clock pin at slow (build/bank/reports/clock_insertion.txt, written by the bank's
# final stage): the earliest and the latest register.
set f [open $root/build/bank/reports/clock_insertion.txt]
set lines [split [read $f] "\n"]
close $f
if {![regexp {range ([0-9.]+) to ([0-9.]+) ns} [lindex $lines 1] -> bank_low bank_high]} {
    error "no insertion range in build/bank/reports/clock_insertion.txt"
}

# Window: every sink within 0.40 ns below the latest. The target is 0.50 ns of flat skew; the rest is left to the
# routing of the new nets, which this plan estimates, and to the fast corner.
set window 0.40
# A move gains the delay of the levels it skips, less the wire from the new driver to the gate: 0.05 ns plus
# 0.35 ns per mm of distance at slow (the die's routed tree nets: the leaf buffer under cfg_tmax[9]'s gate took
# 0.41 ns with its input wire, for a buffer of 0.14 ns).
set move_fixed 0.05
set move_per_mm 0.35
# The kit's Liberty limits every output to a fanout of 8.
set max_fanout 8

set map [clock_tree_map CLK_CORE]
set input [dict get $map input]
set parent [dict get $map parent]
set sink_parent [dict get $map sink_parent]
set sink_pin [dict get $map sink_pin]

proc out_arrival {cell} {
    set iterm [clock_cell_output [[block] findInst $cell]]
    return [get_property [sta_pin [get_name_of_iterm $iterm]] arrival_max_rise]
}
proc in_arrival {cell} {
    global input
    return [get_property [sta_pin [dict get $input $cell]] arrival_max_rise]
}
proc cell_xy {cell} {
    set box [[[block] findInst $cell] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc fanout_of {cell} {
    set net [[clock_cell_output [[block] findInst $cell]] getNet]
    set n 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr n
        }
    }
    return $n
}

# Arrivals: register sinks as read; the bank's clock pin gives the bank's earliest and latest register.
set arrival [dict create]
set bank_pin ""
dict for {sink pin} $sink_pin {
    if {[[[[block] findInst [file dirname $sink]] getMaster] getName] eq "dft_bank"} {
        set bank_pin $sink
        continue
    }
    set a [sink_arrival $pin $sink {}]
    if {$a ne ""} {
        dict set arrival $sink $a
    }
}
if {$bank_pin eq ""} {
    error "no clock pin of dft_bank in the CLK_CORE tree"
}
set bank_arrival [get_property [dict get $sink_pin $bank_pin] arrival_max_rise]
set bank_latest [expr {$bank_arrival + $bank_high}]
# The latest allowed arrival is the bank's latest register or the die's 95th percentile, whichever is later. With
# the trees of release 1.0 the bank was the latest sink. Since the bank's own tree lost its latency balancing buffers
# and its clock nets route on Metal4 and Metal5, the bank's latest register comes 0.3 ns before the die's bulk: in
# the trial build of the change, the die's registers spread from 2.742 to 3.786 ns routed (median 2.882, 95th
# percentile 3.227 ns) and the bank's from 2.567 to 2.959 ns. A window hung below the bank then moved 12 gates up by
# up to 0.5 ns and left 1,602 hold misses for the ECO. The 5% of die sinks above the percentile are brought in by
# the gate moves below; the bank's clock pin takes delay to meet the window (step 3).
set values [dict values $arrival]
set sorted [lsort -real $values]
set die_p95 [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
set latest [expr {max($bank_latest, $die_p95)}]
set low [expr {$latest - $window}]
puts [format "trim: %d register sinks, %.3f to %.3f ns (95th percentile %.3f); bank %.3f to %.3f ns; window %.3f to %.3f ns" \
    [dict size $arrival] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $die_p95 \
    [expr {$bank_arrival + $bank_low}] $bank_latest $low $latest]
puts $out [format "# register sinks %.3f to %.3f ns (95th percentile %.3f); bank %.3f to %.3f ns; window %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $die_p95 [expr {$bank_arrival + $bank_low}] \
    $bank_latest $low $latest]

# Sinks below each tree cell.
proc below_map {} {
    global arrival sink_parent parent input
    set below [dict create]
    dict for {sink a} $arrival {
        set cell [dict get $sink_parent $sink]
        while {$cell ne "" && [dict exists $input $cell]} {
            dict lappend below $cell $sink
            set cell [dict get $parent $cell]
        }
    }
    return $below
}
set below [below_map]

# 1. LATE GATES MOVE UP
# A clock gate (not a controller's) with a sink later than the latest allowed: its CLK pin goes to the output net
# of the nearest tree cell two or more levels up whose estimated gain brings its sinks inside, or else to the one
# with the largest gain, four levels up at most. Tree buffers only: the root buffer, the trunk and the bank's
# branch stay as they are. The gate's old driver must keep another load, and the new one must have fanout left.
set predicted [dict create]
set moved_gates {}
set move_lines {}
set moves 0
foreach cell [dict keys $input] {
    set inst [[block] findInst $cell]
    if {[clock_cell_kind $inst] ne "gate" || [string match "u_occ_*" $cell] || ![dict exists $below $cell]} {
        continue
    }
    set late 0.0
    foreach sink [dict get $below $cell] {
        set late [expr {max($late, [dict get $arrival $sink])}]
    }
    if {$late <= $latest} {
        continue
    }
    set clk_arrival [in_arrival $cell]
    lassign [cell_xy $cell] gx gy
    set old [dict get $parent $cell]
    if {$old eq "" || [fanout_of $old] < 2} {
        puts "trim: $cell at [format %.3f $late] ns: its driver has no other load, left"
        continue
    }
    set early 1e9
    foreach sink [dict get $below $cell] {
        set early [expr {min($early, [dict get $arrival $sink])}]
    }
    # The level whose estimated window for the gate's registers leaves the least outside the window: above the
    # latest, or below the earliest allowed.
    set best ""
    set best_gain 0.0
    set best_outside [expr {$late - $latest}]
    set up [dict get $parent $old]
    for {set level 2} {$level <= 4 && $up ne ""} {incr level} {
        set kind [clock_cell_kind [[block] findInst $up]]
        if {$kind ne "buffer" || [regexp {^(clkroot|clktrunk|clkbranch)} $up]} {
            break
        }
        lassign [cell_xy $up] ux uy
        set distance_mm [expr {(abs($ux - $gx) + abs($uy - $gy)) / double([[block] getDbUnitsPerMicron]) / 1000.0}]
        set estimate [expr {[out_arrival $up] + $move_fixed + $move_per_mm * $distance_mm}]
        set gain [expr {$clk_arrival - $estimate}]
        set outside [expr {max(0.0, $late - $gain - $latest) + max(0.0, $low - ($early - $gain))}]
        if {[fanout_of $up] < $max_fanout && $outside < $best_outside - 0.01} {
            set best $up
            set best_gain $gain
            set best_outside $outside
        }
        set up [dict get $parent $up]
    }
    if {$best eq "" || $best_gain < 0.1} {
        puts [format "trim: %s at %.3f ns: no tree cell above with a gain of 0.1 ns and fanout left" $cell $late]
        continue
    }
    puts $out [list move [dict get $input $cell] $best]
    lappend move_lines [list move [dict get $input $cell] $best]
    puts [format "trim: %s (sinks up to %.3f ns) moves from %s to %s, estimated gain %.3f ns" $cell $late $old $best \
        $best_gain]
    dict set parent $cell $best
    lappend moved_gates $cell
    foreach sink [dict get $below $cell] {
        dict set predicted $sink [expr {[dict get $arrival $sink] - $best_gain}]
    }
    incr moves
}
# The moves are made in this session and the routed parasitics read again with them folded in
# (flow/eco_trim_apply.tcl), so that the steps below read the moved gates' registers, and the loads that the moves
# add to their new drivers, from the routed wires rather than from the estimate above. In the first trial, planned
# from the estimate alone, the registers under one moved gate came out 0.15 ns earlier than planned and those under
# a gate left on a new driver 0.08 ns later.
set ::trim_spef_edits {}
if {[llength $move_lines]} {
    apply_trim $move_lines
    fold_trim_spef $dir 5_2_route {slow}
    set map [clock_tree_map CLK_CORE]
    set input [dict get $map input]
    set parent [dict get $map parent]
    set sink_parent [dict get $map sink_parent]
    set sink_pin [dict get $map sink_pin]
    set arrival [dict create]
    dict for {sink pin} $sink_pin {
        if {$sink eq $bank_pin} {
            continue
        }
        set a [sink_arrival $pin $sink {}]
        if {$a ne ""} {
            dict set arrival $sink $a
        }
    }
    set values [dict values $arrival]
    puts [format "trim: after the moves, register sinks %.3f to %.3f ns; bank %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[get_property [dict get $sink_pin $bank_pin] arrival_max_rise] + $bank_low}] \
        [expr {[get_property [dict get $sink_pin $bank_pin] arrival_max_rise] + $bank_high}]]
}
set below [below_map]
# A moved gate's registers can still lie above the latest allowed: in the die's trial of the clock-tree stage's gate
# moves, _35617_'s came to 3.467 ns against 3.373 ns, and a window left below 3.373 ns planned 0.554 ns of skew. The
# latest allowed then rises to the latest register, up to 3.40 ns: the 3.5 ns insertion bar less 0.10 ns for the
# ECO's routing and sign-off's extraction.
set after_moves [tcl::mathfunc::max {*}[dict values $arrival]]
if {$after_moves > $latest && $latest < 3.40} {
    set latest [expr {min($after_moves, 3.40)}]
    set low [expr {$latest - $window}]
    puts [format "trim: latest allowed raised to %.3f ns after the moves; window %.3f to %.3f ns" $latest $low $latest]
    puts $out [format "# latest allowed raised to %.3f ns after the moves; window %.3f to %.3f ns" $latest $low $latest]
}

# 2. EARLY BRANCHES TAKE DELAY
# Top-down, as at the clock-tree stage (flow/common/clock_balance.tcl): a tree cell whose sinks all lie more than
# 60 ps below the window takes the smallest need on its input, with no sink below pushed past the latest. Sinks
# still below the window then take delay on their own clock pin. Delay cells are measured as they go in
# (trim_delay_chain in flow/eco_trim_apply.tcl); the ECO makes them again in this order.
set need [dict create]
dict for {sink a} $arrival {
    dict set need $sink [expr {max(0.0, $low - $a)}]
}
set under_moved [dict create]
set children [dict create]
dict for {cell p} $parent {
    if {[dict exists $below $cell]} {
        dict lappend children $p $cell
    }
}
set queue {}
dict for {cell p} $parent {
    if {![dict exists $input $p] && [dict exists $below $cell]} {
        lappend queue $cell
    }
}
set trim_delay_count 0
set points 0
while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set kind [clock_cell_kind [[block] findInst $cell]]
    set smallest 1e9
    set headroom 1e9
    foreach sink [dict get $below $cell] {
        set smallest [expr {min($smallest, [dict get $need $sink])}]
        set headroom [expr {min($headroom, $latest - [dict get $arrival $sink])}]
    }
    # A moved gate whose registers reach below the window takes what its latest register leaves room for.
    if {$cell in $moved_gates} {
        set largest 0.0
        foreach sink [dict get $below $cell] {
            set largest [expr {max($largest, [dict get $need $sink])}]
        }
        set smallest [expr {min($largest, $headroom - 0.02)}]
    }
    if {$smallest >= 0.06 && $kind in {buffer gate} && ![regexp {^(clkroot|clktrunk|clkbranch)} $cell] && \
            ![string match "u_occ_*" $cell] && ![dict exists $under_moved $cell]} {
        set pin_name [dict get $input $cell]
        set ref [sta_pin [get_name_of_iterm [clock_cell_output [[block] findInst $cell]]]]
        set added [trim_delay_chain [sta_pin $pin_name] $ref $smallest $headroom]
        record_delays $pin_name
        puts [format "trim: %s: %.3f ns added of %.3f ns, for %d sinks" $cell $added $smallest \
            [llength [dict get $below $cell]]]
        if {$added > 0} {
            incr points
            foreach sink [dict get $below $cell] {
                dict set need $sink [expr {[dict get $need $sink] - $added}]
                dict set arrival $sink [expr {[dict get $arrival $sink] + $added}]
            }
        }
    }
    if {[dict exists $children $cell]} {
        lappend queue {*}[dict get $children $cell]
    }
}
dict for {sink n} $need {
    if {$n >= 0.06} {
        set room [expr {$latest - [dict get $arrival $sink]}]
        set added [trim_delay_chain [dict get $sink_pin $sink] [dict get $sink_pin $sink] $n $room]
        record_delays $sink
        puts [format "trim: %s: %.3f ns added of %.3f ns at the clock pin" $sink $added $n]
        if {$added > 0} {
            incr points
            dict set arrival $sink [expr {[dict get $arrival $sink] + $added}]
        }
    }
}
# 3. THE BANK'S BRANCH TAKES DELAY
# Where the bank's latest register lies more than 60 ps below the latest allowed, delay cells go in front of the
# bank's clock pin, until the bank's latest register is within 20 ps below it.
set bank_need [expr {$latest - $bank_latest - 0.02}]
if {$bank_need >= 0.04} {
    set pin [dict get $sink_pin $bank_pin]
    set added [trim_delay_chain $pin $pin $bank_need $bank_need]
    record_delays $bank_pin
    puts [format "trim: %s: %.3f ns added of %.3f ns for the bank's registers" $bank_pin $added $bank_need]
    if {$added > 0} {
        incr points
    }
}
set values [dict values $arrival]
puts [format "trim: %d gates moved, %d delay points, %d delay cells; planned %.3f to %.3f ns" $moves $points \
    $trim_delay_count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
puts $out [format "# %d gates moved, %d delay points, %d delay cells; planned %.3f to %.3f ns" $moves $points \
    $trim_delay_count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
# For the shift step: the planned register window and the arrival at the CLK_CORE multiplexer's output, at slow in
# func. In shift the same tree hangs below the same multiplexer.
set mux_out [get_property [get_pins u_occ_core.u_occ_mux.u_mux/X] arrival_max_rise]
puts $out [format "window CLK_CORE %.4f %.4f %.4f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $mux_out]
# The target window, for the shift step and for the trim after the ECO's routing (flow/eco_retrim.tcl).
puts $out [format "target CLK_CORE %.4f %.4f" $low $latest]

# 4. THE CLK_SMP AND SCLK TREES TAKE DELAY
# Routing spreads the smaller trees too, and they get no other trim: in the die's trial of c3ad552, CLK_SMP went from
# 2.382 to 2.772 ns at the clock-tree stage to 2.221 to 2.796 ns routed, and in shift its 0.58 ns no longer fitted
# the 0.45 ns window below the CLK_CORE tree, so the shift step could add nothing on its feed (flat shift skew
# 0.908 ns). Each tree's own latest register is kept; its branches and registers more than 60 ps below the window
# under it take delay, top-down, as in step 2. Their planned windows go to the shift step.
proc trim_tree_branches {port window} {
    global out
    set arrival [tree_arrivals $port]
    set values [dict values $arrival]
    set latest [tcl::mathfunc::max {*}$values]
    set low [expr {$latest - $window}]
    puts [format "trim %s: %d sinks, %.3f to %.3f ns; window %.3f to %.3f ns" $port [dict size $arrival] \
        [tcl::mathfunc::min {*}$values] $latest $low $latest]
    puts $out [format "# %s: sinks %.3f to %.3f ns; window %.3f to %.3f ns" $port [tcl::mathfunc::min {*}$values] \
        $latest $low $latest]
    lassign [trim_branches_to $port $low $latest "trim $port"] points planned_min planned_max
    puts $out [format "# %s: %d delay points; planned %.3f to %.3f ns" $port $points $planned_min $planned_max]
    return [list $planned_min $planned_max $low $latest]
}
# CLK_SMP takes a window of 0.30 ns: in shift its tree must fit below the CLK_CORE tree's latest register with the
# shift step's 0.15 ns margin, inside that tree's 0.45 ns window (in the trial of this step, at 0.40 ns, it planned
# 0.46 ns of spread and the shift step could add nothing on its feed).
foreach {port mux tree_window} {CLK_SMP u_occ_smp.u_occ_mux.u_mux 0.30 SCLK u_sclk_mux.u_mux 0.40} {
    lassign [trim_tree_branches $port $tree_window] planned_min planned_max low latest
    puts $out [format "window %s %.4f %.4f %.4f" $port $planned_min $planned_max \
        [get_property [get_pins $mux/X] arrival_max_rise]]
    puts $out [format "target %s %.4f %.4f" $port $low $latest]
}
close $out
