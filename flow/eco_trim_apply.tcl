# The clock trim of flow/eco_trim.tcl (reports/5_3_eco_trim.txt): its delay-cell measurement, and its edits made
# in a session on the routed database. Sourced by flow/eco_trim.tcl, by flow/eco_mode.tcl, so that the test modes'
# misses are read with the trimmed clocks, and by flow/eco.tcl, which makes the trim first and writes it into its
# plan.
#
# A routed session times each net by its extracted parasitics, and OpenSTA gives a pin that the net's SPEF does not
# name no wire delay. A delay cell put in front of a load pin takes the pin's place on the routed net, so the wire
# up to the old pin drops out: on the die of commit 54b9dcb a cell in front of the CLK_SMP multiplexer's SCAN_CLK
# input read 0.29 ns too early at its input, and the first trial of this step, planned that way, moved the CLK_SMP
# and SCLK trees 2 to 3 times the planned delay once routed. Two answers:
#   - planning (trim_delay_chain) counts that wire back in each measurement;
#   - a session that makes the edits (apply_trim, then fold_trim_spef) reads the routed SPEF again with the edits
#     folded in (flow/spef_trim.py): a delay cell's input at the old pin's node, a moved clock pin on its new net
#     through an estimated wire.

# The trim's edit lines, in order: move, delay and resize; 'window', 'target' and comment lines are the plan's notes.
proc read_trim {dir} {
    set file $dir/reports/5_3_eco_trim.txt
    if {![file exists $file]} {
        error "missing $file: flow/eco_trim.tcl runs before this step"
    }
    set lines {}
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {[lindex $line 0] in {move delay resize}} {
            lappend lines $line
        } elseif {[lindex $line 0] ni {window target} && [string index $line 0] ne "#" && [string trim $line] ne ""} {
            close $f
            error "5_3_eco_trim.txt: unparsed line: $line"
        }
    }
    close $f
    return $lines
}

proc trim_pin {name} {
    # Database names: bus brackets are escaped for the query.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
    if {[llength $pin] != 1} {
        error "5_3_eco_trim.txt: no single pin $name"
    }
    return $pin
}

proc net_driver {net} {
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
            return $it
        }
    }
    return ""
}

# Make the edits: a resize swaps the cell; a move takes the clock pin off its net and onto the named cell's output
# net; a delay cell goes in front of its pin. Each edit on a routed net is noted in ::trim_spef_edits for
# fold_trim_spef. Returns the names of the moved gates.
proc apply_trim {lines} {
    set ::trim_spef_edits {}
    set delayed [dict create]
    set moved {}
    foreach item $lines {
        switch -- [lindex $item 0] {
            resize {
                lassign $item kind name master
                replace_cell [get_cells $name] $master
            }
            move {
                lassign $item kind pin_name driver
                set iterm [[block] findITerm $pin_name]
                set driver_inst [[block] findInst $driver]
                if {$iterm eq "NULL" || $driver_inst eq "NULL"} {
                    error "5_3_eco_trim.txt: no pin $pin_name or no cell $driver"
                }
                set out ""
                foreach it [$driver_inst getITerms] {
                    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
                        set out $it
                    }
                }
                if {$out eq ""} {
                    error "5_3_eco_trim.txt: $driver drives no net"
                }
                set inst [$iterm getInst]
                set old [$iterm getNet]
                set net [$out getNet]
                lassign [$out getAvgXY] ok dx dy
                lassign [$iterm getAvgXY] ok gx gy
                # The new wire: the Manhattan distance, and a fifth more for the router's detours.
                set length [expr {1.2 * (abs($dx - $gx) + abs($dy - $gy)) / double([[block] getDbUnitsPerMicron])}]
                lappend ::trim_spef_edits [list leave [$old getName] [$inst getName] [[$iterm getMTerm] getName]]
                lappend ::trim_spef_edits [list join [$net getName] $driver [[$out getMTerm] getName] \
                    [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [format %.1f $length]]
                $iterm disconnect
                $iterm connect $net
                lappend moved [$inst getName]
            }
            delay {
                lassign $item kind pin_name cell x y
                set iterm [[block] findITerm $pin_name]
                if {$iterm eq "NULL"} {
                    error "5_3_eco_trim.txt: no pin $pin_name"
                }
                set net_name [[$iterm getNet] getName]
                set new [insert_buffer -buffer_cell $cell -load_pins [trim_pin $pin_name] -location [list $x $y] \
                    -buffer_name eco_trim -net_name eco_trim_net]
                # Only the first cell in front of a pin joins the routed net; the next ones sit on new nets.
                if {![dict exists $delayed $pin_name]} {
                    dict set delayed $pin_name 1
                    lappend ::trim_spef_edits [list swap $net_name [[$iterm getInst] getName] \
                        [[$iterm getMTerm] getName] [[sta::sta_to_db_inst $new] getName] A $cell]
                }
            }
        }
    }
    return $moved
}

# Read the stage's routed SPEF again for each loaded corner, with the edits of apply_trim folded in. The edits and the
# folded SPEF files are named by TAG: 5_3_eco_trim for the trim on 5_2_route, 5_3_eco_retrim for the trim after the
# ECO's routing (flow/eco_retrim.tcl).
proc fold_trim_spef {dir stage corners {tag 5_3_eco_trim}} {
    global root
    if {![llength $::trim_spef_edits]} {
        return
    }
    set edits $dir/reports/${tag}_spef_edits.txt
    set f [open $edits w]
    foreach edit $::trim_spef_edits {
        puts $f [join $edit " "]
    }
    close $f
    foreach corner $corners {
        set folded $dir/$tag.$corner.spef
        exec python3 $root/flow/spef_trim.py $dir/$stage.$corner.spef $folded $edits
        read_spef -corner $corner $folded
    }
    puts "clock trim: [llength $::trim_spef_edits] edits folded into the routed parasitics"
}

# Planning: a chain of delay cells in front of PIN, measured at REF (PIN itself, or the output of the cell that
# PIN belongs to, which the chain's output edge also slows), longest cell first, each kept when its delay does not
# pass the remaining need by more than 0.10 ns nor the headroom. The headroom keeps every sink below the latest; at
# 40 ps over the need (up to commit 1dd491a) a branch whose need fell between two cells' delays took no cell, its
# children each took one, and the die's trims put 204 delay cells, 133 of them sg13g2_buf_8 (trial j4,
# runs/closure.rst), which took flat utilization to 53.58%; at 0.10 ns they put 75 (trial k3). A cell's delay is the change at REF plus the routed
# wire up to PIN that the session no longer sees (the arrival at PIN before, less the arrival at the new cell's
# input after). The new cell's input also takes PIN's slew as it was on the routed wire: without it the cell reads
# its driver's sharp edge, and a delay cell's delay grows with its input slew. On the die of the full run of 1d3018f
# the sg13g2_dlygate4sd3_1 in front of the SCLK multiplexer's SCAN_CLK input was planned at 0.518 ns with an input
# slew of 0.112 ns; at the end of the routed 1 mm feed its input slew was 0.416 ns and it added 0.743 ns, and the
# SCLK tree came 0.186 ns later in shift than planned. Cells are named clkdly_trim_*. Returns the delay added.
#
# With ::trim_setup_floor set (ns), a kept cell must also leave the worst setup slack at slow at the floor or above,
# or no lower than it was: the trim after the ECO's routing (flow/eco_retrim.tcl) comes after the ECO's setup repair.
proc trim_delay_chain {pin ref need headroom} {
    global trim_delay_count
    if {![info exists trim_delay_count]} {
        set trim_delay_count 0
    }
    set floor [expr {[info exists ::trim_setup_floor] ? $::trim_setup_floor : ""}]
    set iterm [sta::sta_to_db_pin $pin]
    set added 0.0
    set slew_rise [get_property $pin slew_max_rise]
    set slew_fall [get_property $pin slew_max_fall]
    if {$floor ne ""} {
        set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
    }
    for {set n 0} {$need - $added >= 0.06 && $n < 12} {incr n} {
        set kept 0
        # Strong buffers last: in front of a tree buffer or a clock gate a sg13g2_buf_4 adds 0.15 to 0.2 ns at slow,
        # more than a 0.1 ns need allows, where a sg13g2_buf_16 adds about 0.1 ns.
        foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            set ref_before [get_property $ref arrival_max_rise]
            set pin_before [get_property $pin arrival_max_rise]
            lassign [$iterm getAvgXY] ok x y
            set name "clkdly_trim_$trim_delay_count"
            set new [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [um $x] [um $y]] \
                -buffer_name $name -net_name "${name}_net"]
            set input [get_pins [get_full_name $new]/A]
            # Only the first cell sits at the routed wire's end; the next ones go between it and PIN.
            if {$n == 0 && $slew_rise ne "" && $slew_fall ne ""} {
                set_assigned_transition -rise -max $slew_rise $input
                set_assigned_transition -fall -max $slew_fall $input
            }
            set hidden [expr {max(0.0, $pin_before - [get_property $input arrival_max_rise])}]
            set step [expr {[get_property $ref arrival_max_rise] - $ref_before + $hidden}]
            if {$step <= $need - $added + 0.10 && $added + $step <= $headroom} {
                if {$floor ne ""} {
                    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
                    if {$setup < $floor && $setup < $setup_before - 1e-6} {
                        remove_buffers [list [[sta::sta_to_db_inst $new] getName]]
                        puts [format "trim: a delay cell in front of %s leaves %.3f ns of setup; the chain ends" \
                            [get_full_name $pin] $setup]
                        break
                    }
                    set setup_before $setup
                }
                set added [expr {$added + $step}]
                incr trim_delay_count
                set kept 1
                break
            }
            remove_buffers [list [[sta::sta_to_db_inst $new] getName]]
        }
        if {!$kept} {
            break
        }
    }
    return $added
}

# The delay cells that trim_delay_chain put in front of a pin, in the order of insertion: each new cell goes next to
# the pin, so the chain read from the pin upward is the reverse order. (The resizer appends a number to the name
# that it is given, so the cells are found by the chain, not by name.)
proc record_delays {pin_name} {
    global out
    set iterm [[block] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_trim: no pin $pin_name"
    }
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
            }
        }
        if {$driver eq "" || ![string match "clkdly_trim_*" [$driver getName]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    foreach inst $chain {
        set box [$inst getBBox]
        puts $out [list delay $pin_name [[$inst getMaster] getName] \
            [format %.2f [um [expr {([$box xMin] + [$box xMax]) / 2}]]] \
            [format %.2f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
    }
    return [llength $chain]
}

# The register and SRAM clock pins of PORT's tree with their arrivals (sink_arrival), without the bank's clock pin,
# whose registers lie behind it.
proc tree_arrivals {port} {
    set map [clock_tree_map $port]
    set arrival [dict create]
    dict for {sink pin} [dict get $map sink_pin] {
        if {[[[[block] findInst [file dirname $sink]] getMaster] getName] eq "dft_bank"} {
            continue
        }
        set a [sink_arrival $pin $sink {}]
        if {$a ne ""} {
            dict set arrival $sink $a
        }
    }
    return $arrival
}

# Delay on the early branches of PORT's tree, top-down, as at the clock-tree stage (flow/common/clock_balance.tcl):
# a tree cell whose register sinks all lie more than 60 ps below LOW takes the smallest need on its input, with no
# sink below it pushed past LATEST; registers still below LOW then take delay on their own clock pin. The root
# buffer, the trunk, the bank's branch and the clock controllers are left as they are. Each delay chain is written
# to the plan (record_delays). Returns {delay_points planned_min planned_max}.
proc trim_branches_to {port low latest label} {
    set map [clock_tree_map $port]
    set input [dict get $map input]
    set parent [dict get $map parent]
    set sink_parent [dict get $map sink_parent]
    set sink_pin [dict get $map sink_pin]
    set arrival [tree_arrivals $port]
    set below [dict create]
    dict for {sink a} $arrival {
        set cell [dict get $sink_parent $sink]
        while {$cell ne "" && [dict exists $input $cell]} {
            dict lappend below $cell $sink
            set cell [dict get $parent $cell]
        }
    }
    set need [dict create]
    dict for {sink a} $arrival {
        dict set need $sink [expr {max(0.0, $low - $a)}]
    }
    set children [dict create]
    set queue {}
    dict for {cell p} $parent {
        if {![dict exists $below $cell]} {
            continue
        }
        if {[dict exists $input $p]} {
            dict lappend children $p $cell
        } else {
            lappend queue $cell
        }
    }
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
        if {$smallest >= 0.06 && $kind in {buffer gate} && ![regexp {^(clkroot|clktrunk|clkbranch)} $cell] && \
                ![string match "u_occ_*" $cell]} {
            set pin_name [dict get $input $cell]
            set ref [sta_pin [get_name_of_iterm [clock_cell_output [[block] findInst $cell]]]]
            set added [trim_delay_chain [sta_pin $pin_name] $ref $smallest $headroom]
            record_delays $pin_name
            puts [format "%s: %s: %.3f ns added of %.3f ns, for %d sinks" $label $cell $added $smallest \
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
            puts [format "%s: %s: %.3f ns added of %.3f ns at the clock pin" $label $sink $added $n]
            if {$added > 0} {
                incr points
                dict set arrival $sink [expr {[dict get $arrival $sink] + $added}]
            }
        }
    }
    set values [dict values $arrival]
    return [list $points [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A local clock buffer of a 'lift' line of flow/eco_clock.tcl: the buffer that insert_buffer put in front of a group
# of clock pins takes its input from the net above the pins' old driver, a tree buffer, so that it stands in
# parallel with that driver instead of adding its own delay below it. Returns the two nets whose wires change.
proc lift_local_buffer {inst} {
    set input [$inst findITerm A]
    set leaf [$input getNet]
    set driver [net_driver $leaf]
    if {$driver eq ""} {
        error "lift: [$inst getName] has no driver on [$leaf getName]"
    }
    set up [[$driver getInst] findITerm A]
    if {$up eq "NULL" || [$up getNet] eq "NULL"} {
        error "lift: [[$driver getInst] getName] has no input net"
    }
    set parent [$up getNet]
    $input disconnect
    $input connect $parent
    return [list $leaf $parent]
}
