# Stage 5_3_eco, last step (die): pins over a slew or capacitance limit after the ECO's own routing, repaired by
# upsizing their drivers, and register inputs left under a small hold margin, repaired by a delay cell each.
#
# The ECO plans on the routed wires, but its legalization moves cells next to its new ones, and the nets on moved
# cells are routed again. A route can come back with a detour: in a trial of the clock trim, _23935_ moved 4.8 um, and
# its input net from _23933_ (an xnor2_1, 400 um away) came back with 600 um more wire and read 2.659 ns of slew at
# sign-off (limit 2.507 ns). This step reads the ECO's result (5_3_eco.odb, with its own extraction) at slow under
# the functional constraints and writes reports/5_3_eco_fix_plan.txt for flow/eco_apply.tcl:
#   resize CELL MASTER    the driver of a net over a limit, one or two drive strengths up, kept where neither worst
#                         slack goes below zero because of it;
#   drive PIN CELL X Y    a driver still over the limit gets a buffer beside it that drives all of its loads;
#   insert PIN CELL       a delay cell in front of a register input under 0.02 ns of hold slack in any mode, found
#                         here in func and by flow/eco_hold.tcl in shift and capture.
# A resize keeps the net and its pins, so the extracted parasitics stay valid for the check. The limit is the
# Liberty's, with 2.5% of margin on slew for sign-off's extraction (flow/eco_limits.tcl names 1.5%). The bank
# writes the plan with its header only: its ECO signed off without this step.
source [file dirname [info script]]/common/open.tcl
set ::clock_tree_built 1
set plan [open $dir/reports/5_3_eco_fix_plan.txt w]
puts $plan "# Written by flow/eco_fix.tcl from 5_3_eco in mode func: drivers of nets over a limit, and register inputs under the hold margin, after the ECO's routing."
if {$level ne "bateleur_dcr"} {
    close $plan
    puts "eco_fix: not run at $level"
    exit
}
load_stage $dir/5_3_eco.odb {slow fast} func
set_dont_use $dont_use_pnr
if {![read_stage_spef $dir 5_3_eco]} {
    error "5_3_eco has no extracted parasitics: run flow/extract.tcl with STAGE=5_3_eco first"
}
set_max_transition 2.45 [current_design]
# Capacitance: 97% of each output's Liberty limit. At the full run of 74409ba, sign-off's extraction read
# fanout6970/X (a sg13g2_buf_1, limit 300 fF) at 306.3 fF in shift, where the flow's own extraction had it under
# the limit. The limits come from the slow Liberty of the kit's cells (0.3 to 4.8 pF); a resized cell takes the limit
# of its new master. A pin-level limit is not applied by the timer, so the check runs once for each limit in the
# Liberty, with the design's limit at 97% of it, and keeps the pins of the cells that have that limit.
set cap_limits [dict create]
foreach lib [lib_files $level slow] {
    if {![string match *sg13g2_stdcell_* [file tail $lib]]} {
        continue
    }
    set f [open $lib]
    set text [read $f]
    close $f
    foreach chunk [lrange [regexp -all -inline -indices {\n\s*cell\s*\(} $text] 0 end] {
        set start [lindex $chunk 1]
        if {![regexp {^\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [string range $text $start [expr {$start + 200}]] -> cell]} {
            continue
        }
        if {[regexp -start $start {max_capacitance\s*:\s*([0-9.]+)} $text -> limit]} {
            dict set cap_limits $cell $limit
        }
    }
}
set cap_classes [lsort -real -unique [dict values $cap_limits]]
puts "eco_fix: capacitance limits of [dict size $cap_limits] cells in the Liberty: $cap_classes pF, checked at 97%"

proc stronger {master} {
    global dont_use_pnr
    if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 1000
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name -> other]} {
            continue
        }
        set barred 0
        foreach pattern $dont_use_pnr {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && $other > $drive && $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

proc violating_drivers {} {
    global cap_limits cap_classes
    # The scan enable and test mode are constant in func, which hides their own nets from the check: at the full run
    # of 74409ba, fanout6970 on the SCAN_EN net was over its limit in shift and capture at sign-off. They are free
    # while the limits are read, and constant again for the slack checks below.
    set scan_ports [get_ports -quiet {TEST_MODE SCAN_EN}]
    foreach port $scan_ports {
        unset_case_analysis $port
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    foreach limit $cap_classes {
        set_max_capacitance [expr {0.97 * $limit}] [current_design]
        with_output_to_variable cap_text {
            report_check_types -max_capacitance -violators
        }
        foreach line [split $cap_text "\n"] {
            if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
                set pin [get_pins -quiet $name]
                if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
                    set master [get_property [get_cells -of_objects $pin] ref_name]
                    if {[dict exists $cap_limits $master] && [dict get $cap_limits $master] == $limit} {
                        append text "\n$line"
                    }
                }
            }
        }
    }
    # Back to the Liberty's own limits and the functional case analysis.
    set_max_capacitance 1000 [current_design]
    foreach port $scan_ports {
        set_case_analysis 0 $port
    }
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                continue
            }
            set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $pin] != 1} {
                continue
            }
        }
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set master [get_property [get_cells $cell_name] ref_name]
        # Pads face the board (sign-off holds their load to their tables' range), and clock gates stay as built.
        if {[string match *IOPad* $master] || [string match *lgcp* $master]} {
            continue
        }
        if {$cell_name ni $drivers} {
            lappend drivers $cell_name
        }
    }
    return $drivers
}

set resized [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
    set drivers [violating_drivers]
    puts "eco_fix pass $pass: [llength $drivers] drivers of nets over a limit"
    set changed 0
    foreach cell_name $drivers {
        set cell [get_cells $cell_name]
        set master [get_property $cell ref_name]
        set up [stronger $master]
        if {$up eq ""} {
            puts "eco_fix: $cell_name ($master) has no stronger cell"
            continue
        }
        set setup_before [sta::worst_slack_cmd max]
        set hold_before [sta::worst_slack_cmd min]
        replace_cell $cell $up
        set setup_after [sta::worst_slack_cmd max]
        set hold_after [sta::worst_slack_cmd min]
        if {($setup_after < 0 && $setup_after < $setup_before - 1e-12) || \
            ($hold_after < 0 && $hold_after < $hold_before - 1e-12)} {
            replace_cell $cell $master
                puts "eco_fix: $cell_name to $up costs slack; left"
            continue
        }
        dict set resized $cell_name $up
        set changed 1
        puts "eco_fix: $cell_name $master to $up"
    }
    if {!$changed} {
        break
    }
}
# A driver still over a limit (no stronger cell, as for sg13g2_xnor2_1) gets a sg13g2_buf_8 beside it, which then
# drives the net's loads: the long wire hangs on the buffer.
set buffered {}
foreach cell_name [violating_drivers] {
    set cell [get_cells $cell_name]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $out] != 1} {
        puts "eco_fix: $cell_name has [llength $out] outputs; left"
        continue
    }
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [format %.2f [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set y [format %.2f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lappend buffered [list drive [get_full_name $out] sg13g2_buf_8 $x $y]
    puts "eco_fix: $cell_name: a sg13g2_buf_8 beside it at ($x, $y) um"
}
dict for {name master} $resized {
    puts $plan "resize $name $master"
}
foreach item $buffered {
    puts $plan $item
}
puts "eco_fix: [dict size $resized] drivers upsized, [llength $buffered] buffered"

# HOLD: a sg13g2_dlygate4sd1_1 (about 0.08 ns at fast, 0.2 ns at slow) in front of each register input under 0.02 ns
# of hold slack after the ECO's routing, in func (this session, both corners) or in a test mode (flow/eco_hold.tcl).
# Each cell stays only where the input's functional setup slack stays at 0.05 ns or more.
set hold_margin 0.02
set hold_ends [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_property $path endpoint]
        if {![get_property $endpoint is_port]} {
            dict set hold_ends [get_full_name $endpoint] func
        }
    }
}
foreach mode {shift capture} {
    set file $dir/reports/5_3_eco_hold_$mode.txt
    if {![file exists $file]} {
        error "missing $file: flow/eco_hold.tcl runs before this step"
    }
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {[lindex $line 0] eq "hold"} {
            if {![dict exists $hold_ends [lindex $line 1]]} {
                dict set hold_ends [lindex $line 1] $mode
            }
        } elseif {[string index $line 0] ne "#" && [string trim $line] ne ""} {
            close $f
            error "$file: unparsed line: $line"
        }
    }
    close $f
}
set hold_cells 0
dict for {name mode} $hold_ends {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco_fix: hold endpoint $name not found"
    }
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name fix_hold -net_name fix_hold_net]]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 0.05} {
        remove_buffers [list [$inst getName]]
        puts [format "eco_fix: %s (%s): a delay cell leaves %.3f ns of setup; left" $name $mode $setup]
        continue
    }
    puts $plan "insert $name sg13g2_dlygate4sd1_1"
    incr hold_cells
}
close $plan
puts "eco_fix: $hold_cells delay cells for hold, of [dict size $hold_ends] register inputs under $hold_margin ns"
