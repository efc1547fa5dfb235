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

# The trim's edit lines, in order: move, delay and resize; 'window' and comment lines are the plan's notes.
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
        } elseif {[lindex $line 0] ne "window" && [string index $line 0] ne "#" && [string trim $line] ne ""} {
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

# Read the stage's routed SPEF again for each loaded corner, with the edits of apply_trim folded in.
proc fold_trim_spef {dir stage corners} {
    global root
    if {![llength $::trim_spef_edits]} {
        return
    }
    set edits $dir/reports/5_3_eco_trim_spef_edits.txt
    set f [open $edits w]
    foreach edit $::trim_spef_edits {
        puts $f [join $edit " "]
    }
    close $f
    foreach corner $corners {
        set folded $dir/5_3_eco_trim.$corner.spef
        exec python3 $root/flow/spef_trim.py $dir/$stage.$corner.spef $folded $edits
        read_spef -corner $corner $folded
    }
    puts "clock trim: [llength $::trim_spef_edits] edits folded into the routed parasitics"
}

# Planning: a chain of delay cells in front of PIN, measured at REF (PIN itself, or the output of the cell that
# PIN belongs to, which the chain's output edge also slows), longest cell first, each kept when its delay does not
# pass the remaining need by more than 40 ps nor the headroom. A cell's delay is the change at REF plus the routed
# wire up to PIN that the session no longer sees (the arrival at PIN before, less the arrival at the new cell's
# input after). Cells are named clkdly_trim_*. Returns the delay added.
proc trim_delay_chain {pin ref need headroom} {
    global trim_delay_count
    if {![info exists trim_delay_count]} {
        set trim_delay_count 0
    }
    set iterm [sta::sta_to_db_pin $pin]
    set added 0.0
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
            set hidden [expr {max(0.0, $pin_before - [get_property $input arrival_max_rise])}]
            set step [expr {[get_property $ref arrival_max_rise] - $ref_before + $hidden}]
            if {$step <= $need - $added + 0.04 && $added + $step <= $headroom} {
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
