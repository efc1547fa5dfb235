# Stage 5_3_eco, clock trim after the ECO's routing (die only): the trim of flow/eco_trim.tcl checked and completed
# on the routed and extracted result of the ECO's first round, before its hold steps.
#
# The trim on 5_2_route plans from estimates wherever it changes a routed net: a moved gate's new wire, and the
# routing of every net that the ECO touches. At the full run of commit 1d3018f the registers below the moved gate
# _35617_ (cfg_tmin) were planned at 3.09 to 3.36 ns and came out at 2.925 to 3.255 ns, 0.12 to 0.17 ns earlier,
# below the target window (3.048 to 3.448 ns), and flat CLK_CORE skew read 0.636 ns. This step reads the arrivals
# that the routed wires give and plans again against the windows of the lines 'target PORT LOW LATEST' of
# reports/5_3_eco_trim.txt:
#   MODE=func   at slow under the functional constraints: CLK_CORE gates with registers above the window move up their
#               tree; then the branches of the CLK_CORE and SCLK trees below the window take delay (trim_branches_to
#               in flow/eco_trim_apply.tcl), and the bank's clock pin where the bank's earliest register lies below
#               it. Writes reports/5_3_eco_retrim.txt.
#   MODE=shift  at slow under the shift constraints, with the func lines made in the session: the CLK_SMP and SCLK
#               trees against the CLK_CORE tree and the bank, all on SCAN_CLK. Each of the two trees must lie within
#               the 0.45 ns window below the latest of the CLK_CORE tree and the bank, 30 ps under its top, and the
#               CLK_SMP tree at that top. A tree above it takes a smaller delay cell on its multiplexer's SCAN_CLK
#               input (A1), a tree below it one more. Appends to reports/5_3_eco_retrim.txt.
#   Then, in func, paths under 0.12 ns of setup are repaired on the routed wires (flow/eco_setup.tcl).
# Lines: 'move PIN DRIVER', 'delay PIN CELL X_UM Y_UM', 'resize INST CELL' and 'drive PIN CELL X_UM Y_UM', made by
# flow/eco_apply.tcl on 5_3_eco; only the nets they touch are routed again. The bank writes the file with its header only.
source [file dirname [info script]]/common/open.tcl
source $root/flow/common/clock.tcl
source $root/flow/common/clock_balance.tcl
source $root/flow/eco_trim_apply.tcl
source $root/flow/eco_setup.tcl
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set trim_delay_count 0
# No delay cell of this step may take the worst setup slack at slow below 0.12 ns, the ECO's own setup target
# (flow/eco.tcl): the ECO's setup repair comes before this step. Without the floor (trial j1, runs/closure.rst)
# the die's worst setup slack ended at 0.057 ns (bin_rd_addr[0] to bin_rd_data[14]), against 0.169 ns in the ECO's
# plan.
set trim_setup_floor 0.12
set plan_file $dir/reports/5_3_eco_retrim.txt

if {$mode eq "func"} {
    set out [open $plan_file w]
    puts $out "# Written by flow/eco_retrim.tcl from 5_3_eco at slow in mode func: delay on branches below their target window."
    if {$level ne "bateleur_dcr"} {
        close $out
        exit
    }
} else {
    if {$level ne "bateleur_dcr"} {
        exit
    }
    set out [open $plan_file a]
    puts $out "# Written by flow/eco_retrim.tcl from 5_3_eco at slow in mode shift: the SCAN_CLK inputs of the CLK_SMP and SCLK multiplexers."
}

# The target windows of the trim on 5_2_route.
set targets [dict create]
set f [open $dir/reports/5_3_eco_trim.txt]
while {[gets $f line] >= 0} {
    if {[lindex $line 0] eq "target"} {
        dict set targets [lindex $line 1] [lrange $line 2 3]
    }
}
close $f
foreach port {CLK_CORE CLK_SMP SCLK} {
    if {![dict exists $targets $port]} {
        error "reports/5_3_eco_trim.txt has no line 'target $port': flow/eco_trim.tcl did not finish"
    }
}

load_stage $dir/5_3_eco.odb {slow} $mode
if {![read_stage_spef $dir 5_3_eco]} {
    error "5_3_eco has no extracted parasitics: run flow/extract.tcl with STAGE=5_3_eco first"
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_pnr
# Timing is brought up to date before any pin's arrival is read (a read before it crashed the session).
sta::worst_slack_cmd max

# The bank's insertion behind its clock pin at slow (build/bank/reports/clock_insertion.txt, written by the bank's
# final stage): the earliest and the latest register.
set f [open $root/build/bank/reports/clock_insertion.txt]
set bank_lines [split [read $f] "\n"]
close $f
if {![regexp {range ([0-9.]+) to ([0-9.]+) ns} [lindex $bank_lines 1] -> bank_low bank_high]} {
    error "no insertion range in build/bank/reports/clock_insertion.txt"
}

proc range_of {arrival} {
    set values [dict values $arrival]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# 1. LATE GATES MOVE UP (CLK_CORE). The ECO's routing of the tree nets that its edits touch moves whole branches: at
# trial j1 (runs/closure.rst) on the routed database of the full run of 1d3018f, the wire from clkbuf_3_4_0_clk_core
# to clkbuf_leaf_4_clk_core came 0.085 ns slower after the ECO rerouted that net, and the 73 registers below
# u_combiner.u_icg.u_cg_clone12 came to 3.571 ns, against 3.449 ns in the full run. A clock gate (not a
# controller's) with a register above the target's latest moves its CLK pin to the output net of a tree buffer two
# to four levels up, as in flow/eco_trim.tcl: the level whose estimated gain leaves the least of the gate's
# registers outside the window, with a gain of 0.1 ns at least and fanout left on the new driver (8, the kit's
# Liberty limit). The estimate is flow/eco_trim.tcl's: the new driver's output, 0.05 ns, and 0.35 ns per mm.
proc retrim_gate_moves {low latest} {
    global out
    set map [clock_tree_map CLK_CORE]
    set input [dict get $map input]
    set parent [dict get $map parent]
    set sink_parent [dict get $map sink_parent]
    set arrival [tree_arrivals CLK_CORE]
    set below [dict create]
    dict for {sink a} $arrival {
        set cell [dict get $sink_parent $sink]
        while {$cell ne "" && [dict exists $input $cell]} {
            dict lappend below $cell $sink
            set cell [dict get $parent $cell]
        }
    }
    set lines {}
    set fanout [dict create]
    foreach cell [dict keys $input] {
        set inst [[block] findInst $cell]
        if {[clock_cell_kind $inst] ne "gate" || [string match "u_occ_*" $cell] || ![dict exists $below $cell]} {
            continue
        }
        set values [lmap sink [dict get $below $cell] {dict get $arrival $sink}]
        set late [tcl::mathfunc::max {*}$values]
        set early [tcl::mathfunc::min {*}$values]
        if {$late <= $latest + 0.02} {
            continue
        }
        set clk_arrival [get_property [sta_pin [dict get $input $cell]] arrival_max_rise]
        set gbox [$inst getBBox]
        set gx [expr {([$gbox xMin] + [$gbox xMax]) / 2}]
        set gy [expr {([$gbox yMin] + [$gbox yMax]) / 2}]
        set best ""
        set best_gain 0.0
        set best_outside [expr {$late - $latest}]
        set up ""
        set old [dict get $parent $cell]
        if {$old ne "" && [dict exists $parent $old]} {
            set up [dict get $parent $old]
        }
        for {set level 2} {$level <= 4 && $up ne ""} {incr level} {
            set up_inst [[block] findInst $up]
            if {[clock_cell_kind $up_inst] ne "buffer" || [regexp {^(clkroot|clktrunk|clkbranch)} $up]} {
                break
            }
            set up_out [clock_cell_output $up_inst]
            if {![dict exists $fanout $up]} {
                set n 0
                foreach iterm [[$up_out getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr n
                    }
                }
                dict set fanout $up $n
            }
            set ubox [$up_inst getBBox]
            set distance_mm [expr {(abs(([$ubox xMin] + [$ubox xMax]) / 2 - $gx) + abs(([$ubox yMin] + [$ubox yMax]) / 2 - $gy)) \
                / double([[block] getDbUnitsPerMicron]) / 1000.0}]
            set estimate [expr {[get_property [sta_pin [get_name_of_iterm $up_out]] arrival_max_rise] + 0.05 + 0.35 * $distance_mm}]
            set gain [expr {$clk_arrival - $estimate}]
            set outside [expr {max(0.0, $late - $gain - $latest) + max(0.0, $low - ($early - $gain))}]
            if {[dict get $fanout $up] < 8 && $gain >= 0.1 && $outside < $best_outside - 0.01} {
                set best $up
                set best_gain $gain
                set best_outside $outside
            }
            set up [dict get $parent $up]
        }
        if {$best eq ""} {
            puts [format "retrim CLK_CORE: %s at %.3f ns: no tree buffer above with a gain of 0.1 ns and fanout left" $cell $late]
            continue
        }
        dict incr fanout $best
        lappend lines [list move [dict get $input $cell] $best]
        puts [format "retrim CLK_CORE: %s (registers %.3f to %.3f ns) moves to %s, estimated gain %.3f ns" $cell $early \
            $late $best $best_gain]
    }
    return $lines
}

if {$mode eq "func"} {
    set total 0
    # CLK_SMP takes no delay here: its routed spread (0.385 ns in trial j4) is under the skew bar and fits the
    # shift window, and its 39 delay cells in trial j4 took the flat utilization over its window (53.58%).
    foreach port {CLK_CORE SCLK} {
        lassign [dict get $targets $port] low latest
        lassign [range_of [tree_arrivals $port]] early late
        puts [format "retrim %s: routed %.3f to %.3f ns; target window %.3f to %.3f ns" $port $early $late $low $latest]
        puts $out [format "# %s: routed %.3f to %.3f ns; target window %.3f to %.3f ns" $port $early $late $low $latest]
        if {$port eq "CLK_CORE"} {
            # Each move is made and timed on the routed wires (the moved pin through the estimated wire of
            # flow/spef_trim.py); a move that takes the worst setup slack below the floor and lower than it was
            # is taken back. A moved gate's registers come earlier, and so does the capture edge of every path
            # into them.
            set kept_edits {}
            set kept 0
            set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
            foreach move [retrim_gate_moves $low $latest] {
                lassign $move kind pin_name driver
                set iterm [[block] findITerm $pin_name]
                set old_net [$iterm getNet]
                apply_trim [list $move]
                set edits $::trim_spef_edits
                set ::trim_spef_edits [concat $kept_edits $edits]
                fold_trim_spef $dir 5_3_eco {slow} 5_3_eco_retrim
                set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
                if {$setup < $trim_setup_floor && $setup < $setup_before - 1e-6} {
                    puts [format "retrim %s: the move of %s leaves %.3f ns of setup; taken back" $port $pin_name $setup]
                    $iterm disconnect
                    $iterm connect $old_net
                    set ::trim_spef_edits $kept_edits
                    if {[llength $kept_edits]} {
                        fold_trim_spef $dir 5_3_eco {slow} 5_3_eco_retrim
                    } else {
                        read_stage_spef $dir 5_3_eco
                    }
                    continue
                }
                set setup_before $setup
                set kept_edits $::trim_spef_edits
                puts $out $move
                incr kept
            }
            if {$kept} {
                sta::worst_slack_cmd max
                lassign [range_of [tree_arrivals $port]] early late
                puts [format "retrim %s: %d gates moved; then %.3f to %.3f ns" $port $kept $early $late]
                puts $out [format "# %s: %d gates moved; then %.3f to %.3f ns" $port $kept $early $late]
            }
        }
        # A branch takes delay up to the target's latest, or up to the routed latest where that is later: the
        # delay never sets a new latest register.
        lassign [trim_branches_to $port $low [expr {max($latest, $late)}] "retrim $port"] points planned_min planned_max
        puts [format "retrim %s: %d delay points; planned %.3f to %.3f ns" $port $points $planned_min $planned_max]
        puts $out [format "# %s: %d delay points; planned %.3f to %.3f ns" $port $points $planned_min $planned_max]
        incr total $points
        if {$port ne "CLK_CORE"} {
            continue
        }
        # The bank's branch: where the bank's earliest register (its clock pin's arrival plus the bank's earliest
        # insertion behind it) lies below the window, delay goes in front of the bank's clock pin, with its latest
        # register kept under the target's latest. Without it (trials j2 and j3, runs/closure.rst) the bank's
        # earliest registers set the flat minimum (2.947 ns against 3.018 ns for the die's own) and flat CLK_CORE
        # skew read 0.504 ns.
        set bank_pin ""
        dict for {sink pin} [dict get [clock_tree_map CLK_CORE] sink_pin] {
            if {[[[[block] findInst [file dirname $sink]] getMaster] getName] eq "dft_bank"} {
                set bank_pin $pin
            }
        }
        if {$bank_pin eq ""} {
            error "no clock pin of dft_bank in the CLK_CORE tree"
        }
        set bank_arrival [get_property $bank_pin arrival_max_rise]
        set need [expr {$low - ($bank_arrival + $bank_low)}]
        set room [expr {$latest - ($bank_arrival + $bank_high)}]
        puts [format "retrim CLK_CORE: bank %.3f to %.3f ns; need %.3f ns, room %.3f ns" [expr {$bank_arrival + $bank_low}] \
            [expr {$bank_arrival + $bank_high}] $need $room]
        puts $out [format "# CLK_CORE: bank %.3f to %.3f ns; need %.3f ns, room %.3f ns" [expr {$bank_arrival + $bank_low}] \
            [expr {$bank_arrival + $bank_high}] $need $room]
        # The bank's latest register may end up to 30 ps above the target's latest: the smallest delay in front of
        # the bank's clock pin, a sg13g2_buf_16, takes 0.16 ns at slow there (trial j4: 0.162 ns, against 0.150 ns
        # of room).
        set room [expr {$room + 0.03}]
        if {$need >= 0.06 && $room >= 0.06} {
            set added [trim_delay_chain $bank_pin $bank_pin [expr {min($need, $room)}] $room]
            record_delays [get_full_name $bank_pin]
            puts [format "retrim CLK_CORE: %s: %.3f ns added for the bank's registers" [get_full_name $bank_pin] $added]
            puts $out [format "# CLK_CORE: %s: %.3f ns added for the bank's registers" [get_full_name $bank_pin] $added]
        }
    }
    puts "retrim: $total delay points, $trim_delay_count delay cells"
    # 2. SETUP. The ECO's routing moves the worst paths by tens of ps from its plan (trial j3, runs/closure.rst:
    # 0.169 ns planned, 0.085 ns routed; bin_rd_data[14] behind a sg13g2_nor2b_2 that took 1.47 ns into 0.31 pF). Paths under the ECO's target, 0.12 ns, are repaired here on the routed wires
    # (flow/eco_setup.tcl), after the clock edits above.
    set masters_before [dict create]
    foreach inst [[block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
    set swaps [setup_upsize 0.12]
    set drives [setup_weak_drivers 0.12 0.6]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            puts $out [list resize $name [[$inst getMaster] getName]]
        }
    }
    foreach line $drives {
        puts $out $line
    }
    set setup_after [expr {[sta::worst_slack_cmd max] * 1e9}]
    puts [format "retrim setup: %d cells upsized, %d buffers beside weak drivers; worst setup slack %.3f to %.3f ns" \
        $swaps [llength $drives] $setup_before $setup_after]
    puts $out [format "# setup: %d cells upsized, %d buffers beside weak drivers; worst setup slack %.3f to %.3f ns" \
        $swaps [llength $drives] $setup_before $setup_after]
    close $out
    exit
}

# SHIFT
# The func lines of this step, made in the session on the routed wires (flow/spef_trim.py).
set lines {}
set f [open $plan_file]
while {[gets $f line] >= 0} {
    if {[lindex $line 0] in {move delay}} {
        lappend lines $line
    }
}
close $f
set ::trim_spef_edits {}
apply_trim $lines
fold_trim_spef $dir 5_3_eco {slow} 5_3_eco_retrim
sta::worst_slack_cmd max

# The window and the shift step's margin (flow/eco_trim_shift.tcl): 0.45 ns below the latest; 30 ps under the top
# here, where the wires are routed and only the nets of this step's cells are routed again.
set window 0.45
set margin 0.03
set muxes {u_occ_core.u_occ_mux.u_mux u_occ_smp.u_occ_mux.u_mux u_sclk_mux.u_mux}

# The register sinks below each multiplexer, and the bank's clock pin.
proc shift_groups {} {
    global muxes bank_pin
    set map [clock_tree_map SCAN_CLK]
    set parent [dict get $map parent]
    set groups [dict create]
    set bank_pin ""
    dict for {sink cell} [dict get $map sink_parent] {
        set pin [dict get [dict get $map sink_pin] $sink]
        if {[[[[block] findInst [file dirname $sink]] getMaster] getName] eq "dft_bank"} {
            set bank_pin $pin
            continue
        }
        while {$cell ne "" && $cell ni $muxes} {
            set cell [dict get $parent $cell]
        }
        if {$cell eq ""} {
            continue
        }
        set a [sink_arrival $pin $sink {}]
        if {$a ne ""} {
            dict lappend groups $cell $a
        }
    }
    if {$bank_pin eq ""} {
        error "no clock pin of dft_bank in the SCAN_CLK tree"
    }
    return $groups
}
set groups [shift_groups]
set core [dict get $groups u_occ_core.u_occ_mux.u_mux]
set bank_arrival [get_property $bank_pin arrival_max_rise]
set top [expr {max([tcl::mathfunc::max {*}$core], $bank_arrival + $bank_high)}]
set bottom [expr {$top - $window}]
puts [format "retrim shift: CLK_CORE tree %.3f to %.3f ns, bank %.3f to %.3f ns; window %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] [expr {$bank_arrival + $bank_low}] \
    [expr {$bank_arrival + $bank_high}] $bottom $top]
puts $out [format "# CLK_CORE tree %.3f to %.3f ns, bank %.3f to %.3f ns; window %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] [expr {$bank_arrival + $bank_low}] \
    [expr {$bank_arrival + $bank_high}] $bottom $top]

# The delay cells in front of a multiplexer's A1, from A1 upward: the ECO's (eco_trim*) and the clock-tree stage's
# shift balancing's (scan_clk_delay_*, flow/die/shift_balance.tcl). In the full run of 706db14 the SCLK tree lay
# 0.284 ns over the ceiling in shift, behind two sg13g2_dlygate4sd1_1 of the clock-tree stage and no ECO cell, and
# this step found nothing to shorten; the die's shift skew was then 0.673 ns (bar 0.6 ns).
proc a1_chain {mux} {
    set chain {}
    set net [[[block] findITerm $mux/A1] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(eco_trim|scan_clk_delay_)} [[$driver getInst] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

# Delay cells by their delay at slow, longest first: a cell of the chain may go to any shorter one.
set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

foreach mux {u_occ_smp.u_occ_mux.u_mux u_sclk_mux.u_mux} {
    set values [dict get $groups $mux]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    set ceiling [expr {$top - $margin}]
    puts [format "retrim shift: %s: %d sinks, %.3f to %.3f ns" $mux [llength $values] $early $late]
    puts $out [format "# %s: %d sinks, %.3f to %.3f ns" $mux [llength $values] $early $late]
    set x_pin [get_pins $mux/X]
    if {$late > $ceiling + 0.01} {
        # Too late: each cell of the chain is tried at each shorter cell, alone, and the one that brings the tree's
        # latest closest under the ceiling, without its earliest dropping under the bottom, is kept. While the tree
        # stays over the ceiling, the next cell of the chain is tried the same way.
        set resized {}
        while {$late > $ceiling + 0.01} {
            set excess [expr {$late - $ceiling}]
            set fits {}
            set short {}
            foreach inst [a1_chain $mux] {
                if {[$inst getName] in $resized} {
                    continue
                }
                set master [[$inst getMaster] getName]
                set index [lsearch $ladder $master]
                if {$index < 0} {
                    continue
                }
                foreach cell [lrange $ladder [expr {$index + 1}] end] {
                    set before [get_property $x_pin arrival_max_rise]
                    replace_cell [get_cells [$inst getName]] $cell
                    set gain [expr {$before - [get_property $x_pin arrival_max_rise]}]
                    replace_cell [get_cells [$inst getName]] $master
                    if {$early - $gain < $bottom} {
                        continue
                    }
                    if {$late - $gain <= $ceiling} {
                        lappend fits [list [$inst getName] $cell $gain]
                    } else {
                        lappend short [list [$inst getName] $cell $gain]
                    }
                }
            }
            # The smallest gain that fits, or else the largest gain.
            set best ""
            if {[llength $fits]} {
                set best [lindex [lsort -real -index 2 $fits] 0]
            } elseif {[llength $short]} {
                set best [lindex [lsort -real -decreasing -index 2 $short] 0]
            }
            if {$best eq ""} {
                puts [format "retrim shift: %s: %.3f ns over the ceiling; no shorter cell in its A1 chain helps" $mux $excess]
                puts $out [format "# %s: %.3f ns over the ceiling; no shorter cell in its A1 chain helps" $mux $excess]
                break
            }
            lassign $best name cell gain
            replace_cell [get_cells $name] $cell
            lappend resized $name
            puts $out [list resize $name $cell]
            set early [expr {$early - $gain}]
            set late [expr {$late - $gain}]
            puts [format "retrim shift: %s: %s to %s, %.3f ns earlier; tree then %.3f to %.3f ns" $mux $name $cell $gain \
                $early $late]
            puts $out [format "# %s: %s to %s, %.3f ns earlier; tree then %.3f to %.3f ns" $mux $name $cell $gain \
                $early $late]
        }
    } elseif {$early < $bottom - 0.01 || ($mux eq "u_occ_smp.u_occ_mux.u_mux" && $late < $ceiling - 0.06)} {
        # Too early: delay on A1, with the tree's latest kept under the ceiling. The CLK_SMP tree is raised to the
        # ceiling: its registers feed the CLK_CORE synchronizers (ref_win_s, tgt_win_s, ref_win_event), which
        # capture on the CLK_CORE tree in shift. In trial j2 (runs/closure.rst) the tree lay at 2.919 to 3.281 ns in
        # the ECO's plan, 0.05 ns lower than in the full run of 1d3018f, and those synchronizers made 108 of the
        # ECO's 195 shift hold misses.
        # The SCLK tree goes 0.05 ns inside the window's bottom, not onto it: in trial j4 a need of 0.084 ns found
        # no cell within its 0.04 ns tolerance, and the SCLK tree set the minimum of SCAN_CLK in shift.
        set need [expr {min($bottom - $early + 0.05, $ceiling - $late)}]
        if {$mux eq "u_occ_smp.u_occ_mux.u_mux"} {
            set need [expr {$ceiling - $late}]
        }
        set added [trim_delay_chain [sta_pin $mux/A1] $x_pin $need [expr {$ceiling - $late}]]
        record_delays $mux/A1
        puts [format "retrim shift: %s: %.3f ns added on A1 of %.3f ns; tree then %.3f to %.3f ns" $mux $added $need \
            [expr {$early + $added}] [expr {$late + $added}]]
        puts $out [format "# %s: %.3f ns added on A1 of %.3f ns; tree then %.3f to %.3f ns" $mux $added $need \
            [expr {$early + $added}] [expr {$late + $added}]]
    }
}
close $out
