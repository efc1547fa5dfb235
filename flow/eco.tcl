# Stage 5_3_eco: the last setup and hold violations, repaired on the routed database.
#
# Timing reads the routed wires' parasitics, extracted in a session of their own (flow/extract.tcl). The resizer's
# own repair cannot run on them: it needs an estimate for the nets it changes, and with one it rejects the
# extracted parasitics or stops on nets whose guides miss a pin. The round is therefore written here, under the
# functional constraints as sign-off sets them:
#   - clock slew (typical corner): a local buffer in front of each group of clock pins over the limit
#     (reports/5_3_eco_clock.txt, written by flow/eco_clock.tcl);
#   - setup (slow corner): on each violating path, each cell is tried one drive strength up and kept where the
#     path's slack improves;
#   - setup at macro outputs and weak drivers: a buffer at a macro output pin, or at a standard cell's output, with
#     a long stage on a violating path;
#   - hold (fast and slow corners): delay cells go in front of each violating endpoint where the endpoint's setup slack
#     stays positive;
#   - capture: the buffers and inverters on each path with a setup miss in capture mode (reports/5_3_eco_capture.txt,
#     written by flow/eco_mode.tcl) go up to a drive of 4, where the functional setup slack does not drop;
#   - shift: delay cells in front of each register input with a hold miss in shift mode (reports/5_3_eco_shift.txt),
#     as many as the miss needs at the slow corner, where the functional setup slack at that input stays positive;
#   - slew and capacitance: the driver of each net over a limit goes up in drive, and a net still over it gets a
#     buffer beside its driver;
#   - antenna: a gate pin left over the antenna ratio after routing gets a buffer beside its net's driver;
#   - the fill cells leave, the changed cells are legalized with every other cell locked, and only the nets of new,
#     resized or moved cells are routed again (incremental global route, then detailed route); every other wire stays.
# Without a violation the routed database passes unchanged.
source [file dirname [info script]]/common/open.tcl
set ::clock_tree_built 1
file delete -force $dir/reports/5_3_eco_plan.txt
load_stage $dir/5_2_route.odb {slow fast} func
source [file dirname [info script]]/eco_limits.tcl
set_dont_use $dont_use_pnr
set_level_routing $level
if {![read_stage_spef $dir 5_2_route]} {
    error "5_2_route has no extracted parasitics: run flow/extract.tcl with STAGE=5_2_route first"
}

proc slacks {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" $label \
        [expr {$setup * 1e9}] [expr {$hold * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    return [list [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}

# The next stronger cell of the same function: sg13g2_FUNC_N with the next drive N that the library has.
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

proc endpoint_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {$slack eq ""} {
        return 1e9
    }
    return $slack
}

# A pin's place in dbu: its shapes' centre, or its cell's centre.
proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

lassign [slacks "routed"] setup hold
set routed_setup $setup
set routed_hold $hold
# flow/eco_keep.tcl compares the rerouted result with these figures.
set f [open $dir/reports/5_2_route_slack.txt w]
puts $f "$setup $hold"
close $f
# Misses in the test modes, found by flow/eco_mode.tcl in sessions of their own.
proc mode_misses {mode kind} {
    global dir
    set file $dir/reports/5_3_eco_$mode.txt
    if {![file exists $file]} {
        error "missing $file: flow/eco_mode.tcl runs before the ECO"
    }
    set found {}
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {[lindex $line 0] eq $kind} {
            lappend found [lrange $line 1 end]
        }
    }
    close $f
    return $found
}
set capture_setup [mode_misses capture setup]
set shift_hold [mode_misses shift hold]
set limit_test_modes {}
foreach mode {shift capture} {
    foreach item [mode_misses $mode limit] {
        if {[lindex $item 0] ni $limit_test_modes} {
            lappend limit_test_modes [lindex $item 0]
        }
    }
}
puts "test modes: [llength $capture_setup] setup misses in capture, [llength $shift_hold] hold misses in shift"
# Clock pins over the slew limit at typical, with their local buffers, found by flow/eco_clock.tcl.
set clock_file $dir/reports/5_3_eco_clock.txt
if {![file exists $clock_file]} {
    error "missing $clock_file: flow/eco_clock.tcl runs before the ECO"
}
set clock_splits {}
set clock_lifts [dict create]
set f [open $clock_file]
while {[gets $f line] >= 0} {
    if {[lindex $line 0] in {split lift}} {
        lappend clock_splits [lrange $line 1 end]
        dict set clock_lifts [llength $clock_splits] [expr {[lindex $line 0] eq "lift"}]
    }
}
close $f
puts "clock pins over the slew limit: [llength $clock_splits] groups"
# The CLK_CORE trim, planned from the routed wires by flow/eco_trim.tcl (die only): gate moves and delay cells.
source $root/flow/eco_trim_apply.tcl
set trim_lines [read_trim $dir]
puts "clock trim: [llength $trim_lines] edits"
proc limit_violators {} {
    global limit_test_modes
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    # Pins over a limit in shift or capture only (flow/eco_mode.tcl).
    foreach pin $limit_test_modes {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}
# Gate pins with an antenna fault that the router's diodes left (reports/5_2_route_antenna.rpt, written by
# flow/droute.tcl): each net, pin and the word VIOLATED under a layer of that pin.
proc antenna_faults {} {
    global dir
    set file $dir/reports/5_2_route_antenna.rpt
    if {![file exists $file]} {
        error "missing $file: flow/droute.tcl writes it"
    }
    set faults {}
    set net ""
    set pin ""
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && [list $net $pin] ni $faults} {
            lappend faults [list $net $pin]
        }
    }
    close $f
    return $faults
}
set antenna [antenna_faults]
puts "antenna faults after routing: [llength $antenna] gate pins"
if {$setup >= 0.12 && $hold >= 0 && ![llength $capture_setup] && ![llength $shift_hold] && ![llength $clock_splits] && \
    ![llength $trim_lines] && ![llength [limit_violators]] && ![llength $antenna]} {
    write_db $dir/5_3_eco.odb
    exit
}

set masters_before [dict create]
foreach inst [[block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# Insertions kept, in order: {split CELL X Y PIN ...} puts a buffer at (X, Y) um in front of the listed pins of one
# net ({lift ...} the same, with the buffer's input on the net above the pins' driver), {insert LOAD_PIN CELL} puts
# a cell in front of one load pin, {drive DRIVER_PIN CELL X Y} puts a buffer at (X, Y) um between a driver and all
# its loads. flow/eco_apply.tcl makes them again, in this order, on the routed
# database. None is taken out again once made: taking a trial buffer out left the timing graph without a worst
# slack (die, full run of commit 9c468cd).
set inserts {}

# CLOCK TRIM: the gate moves and delay cells of flow/eco_trim.tcl first, in its order. A moved pin leaves its net
# for the new driver's output net; a delay cell goes in front of its pin. The registers below a moved gate take the
# margin of a local clock buffer in the hold step below: the plan reads their new arrival without the new wire.
set trim_moved_gates [apply_trim $trim_lines]
fold_trim_spef $dir 5_2_route {slow fast}
set trim_moves [llength $trim_moved_gates]
set trim_delays 0
foreach item $trim_lines {
    if {[lindex $item 0] eq "delay"} {
        incr trim_delays
    }
    # The plan writes resizes from the masters; moves and delay cells go in as lines of their own.
    if {[lindex $item 0] in {move delay}} {
        lappend inserts $item
    }
}
lassign [slacks "clock trim, $trim_moves gates moved, $trim_delays delay cells"] setup hold

# CLOCK SLEW: the local clock buffers first, so that the timing steps below see the arrivals they give. The new
# nets have no extracted parasitics until the ECO is routed; flow/eco_keep.tcl judges the routed result.
set clock_buffers 0
foreach split $clock_splits {
    set names [lassign $split cell x y]
    set pins [get_pins $names]
    if {[llength $pins] != [llength $names]} {
        error "5_3_eco_clock.txt: pins not found among: $names"
    }
    set new [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name eco_clk \
        -net_name eco_clk_net]
    incr clock_buffers
    set kind split
    if {[dict get $clock_lifts $clock_buffers]} {
        lift_local_buffer [sta::sta_to_db_inst $new]
        set kind lift
    }
    lappend inserts [concat [list $kind $cell $x $y] $names]
}
lassign [slacks "clock slew, $clock_buffers local clock buffers"] setup hold

# SETUP: upsizing along the paths under the setup target. Each pass takes the 30 worst endpoints and, on each path,
# the 8 cells with the longest stage delay (cell and the wire before it), so that a pass stays within minutes. The
# target is +0.12 ns: the specification asks +0.10 ns at sign-off, and the ECO's own routing moves the worst paths
# by a few tens of ps. Release 1.0 repaired to 0 ns and signed off the die at +0.032 ns.
set setup_target 0.12
set swaps 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 30 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        break
    }
    # Path objects go stale once a cell changes: endpoints and stage cells are read out first, by name.
    set work {}
    foreach path $paths {
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && $previous ne ""} {
                lappend stages [list [expr {$arrival - $previous}] [get_full_name [get_cells -of_objects $pin]]]
            }
            set previous $arrival
        }
        set cells [lmap stage [lrange [lsort -real -decreasing -index 0 $stages] 0 7] {lindex $stage 1}]
        lappend work [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set changed 0
    foreach item $work {
        lassign $item endpoint_name cells
        set endpoint [get_pins $endpoint_name]
        set best [endpoint_slack $endpoint max]
        if {$best >= $setup_target} {
            continue
        }
        foreach cell_name $cells {
            set cell [get_cells $cell_name]
            set master [get_property $cell ref_name]
            # Clock-tree cells and clock gates stay as the tree builder left them.
            if {[regexp {^(clkbuf|clkload|delaybuf)} $cell_name] || [string match *lgcp* $master]} {
                continue
            }
            set up [stronger $master]
            if {$up eq ""} {
                continue
            }
            replace_cell $cell $up
            set now [endpoint_slack $endpoint max]
            if {$now > $best + 0.002} {
                set best $now
                incr swaps
                set changed 1
            } else {
                replace_cell $cell $master
            }
        }
    }
    lassign [slacks "setup pass $pass, $swaps cells upsized"] setup hold
    if {!$changed} {
        break
    }
}


# SETUP AT MACRO OUTPUTS AND WEAK DRIVERS: a stage of 0.4 ns or more on a violating path that starts at a macro's
# output pin (the bank's smp_chan drove 322 fF of die wire with a 2.0 ns slew and 4.1 ns of delay, setup -0.861 ns
# at sign-off in the run of commit 56a4152) gets a sg13g2_buf_8 at the pin, which then drives the wire. A macro's
# output cannot be upsized. Planned without a trial, as the buffers below: flow/eco_keep.tcl judges the routed
# result.
set macro_drives 0
set macro_pins {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 50 \
        -endpoint_path_count 1 -sort_by_slack] {
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        # A macro's output is the path's first point (its Liberty model starts the path there): its stage is the
        # whole arrival past the clock's. Elsewhere the stage is the step from the point before.
        set stage [expr {$previous eq "" ? 1e9 : $arrival - $previous}]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port] || \
            [get_full_name $pin] in $macro_pins} {
            set previous $arrival
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            if {$stage >= 0.4} {
                lappend macro_pins [get_full_name $pin]
            }
        } elseif {$stage >= 0.6 && ![regexp {^(clk|eco_)} [get_full_name $cell]] && \
                  ![regexp {dlygate|lgcp|IOPad} $master]} {
            # A standard cell's stage of 0.6 ns or more is a weak driver on a long wire, left after the upsizing
            # step above (sg13g2_xnor2_1, the family's only drive, took 1.21 ns into 0.12 pF on the combiner's
            # t_tgt path at the die's global route of commit a047aac): it gets the same buffer. Cells that this
            # plan adds (eco_*) are left out: flow/eco_apply.tcl makes them again under other names.
            lappend macro_pins [get_full_name $pin]
        }
        set previous $arrival
    }
}
foreach name $macro_pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    lassign [pin_xy $pin] px py
    set x [format %.2f [um $px]]
    set y [format %.2f [um $py]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] -buffer_name eco_macro \
        -net_name eco_macro_net
    lappend inserts [list drive $name sg13g2_buf_8 $x $y]
    incr macro_drives
}
lassign [slacks "setup, $macro_drives buffers at macro outputs and weak drivers"] setup hold

# HOLD: a delay cell in front of each endpoint under 0.05 ns of hold slack, kept where setup stays met there. The
# margin covers part of what the plan cannot see: new nets carry no extracted parasitics until the ECO is routed (the
# die's ECO rerun of 38acdc2 planned +0.002 ns and routed -0.017 ns behind its local clock buffers; the die's trial
# ECO of commit 30a5d33 planned 0.03 ns and routed -0.069 ns at snap_rd_data[2]). Release 1.0 planned at 0.1 ns;
# since then the step after the ECO's routing (flow/eco_hold.tcl, flow/eco_fix.tcl) repairs every input left under
# 0.02 ns on the routed result, so the plan no longer needs the whole reroute error as margin. On the routed die of
# the trial build of release 1.1's clock trees, 0.1 ns planned 721 delay cells for hold and 312 for shift, 0.05 ns
# planned 283 and 110, and the step after routing then added 41. The bank keeps 30 ps, with which it signed off (run
# of commit 56a4152): at 0.1 ns its ECO planned 107 delay cells in its fuller rows.
set hold_margin [expr {$level eq "dft_bank" ? 0.03 : 0.05}]
# Registers whose clock pin goes behind one of this plan's local clock buffers (flow/eco_clock.tcl) get 0.2 ns: the
# plan does not see the buffer's delay on its new nets. In the die's trial ECO of commit 30a5d33, cfg_tmin[4] was
# planned above 0.03 ns and routed at -0.08 ns at fast, its clock 0.22 ns later through eco_split9611.
set split_hold_margin 0.2
set split_insts [dict create]
foreach item $clock_splits {
    foreach pin_name [lrange $item 3 end] {
        dict set split_insts [file dirname $pin_name] 1
    }
}
# The registers below each moved gate, through its tree buffers, take the same margin.
foreach gate $trim_moved_gates {
    set queue {}
    foreach it [[[block] findInst $gate] getITerms] {
        if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
            lappend queue [$it getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} {
                continue
            }
            set load [$it getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
                foreach o [$load getITerms] {
                    if {[$o isOutputSignal] && [$o getNet] ne "NULL"} {
                        lappend queue [$o getNet]
                    }
                }
            } else {
                dict set split_insts [string map {\\ ""} [$load getName]] 1
            }
        }
    }
}
proc hold_margin_of {name} {
    global hold_margin split_hold_margin split_insts
    return [expr {[dict exists $split_insts [file dirname $name]] ? $split_hold_margin : $hold_margin}]
}
set delays 0
# Both corners: at the slow corner the ADC inputs' hold binds (data may change 1.0 ns after the clock edge at the
# pads, while the input registers' clock arrives over 2 ns after it), at the fast corner the register paths do.
set hold_ends {}
foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $split_hold_margin \
            -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_property $path endpoint]
        if {[get_property $path slack] >= [hold_margin_of [get_full_name $endpoint]]} {
            continue
        }
        if {![get_property $endpoint is_port] && [get_full_name $endpoint] ni $hold_ends} {
            lappend hold_ends [get_full_name $endpoint]
        }
    }
}
# Up to four delay cells in front of each endpoint, each kept only where setup stays met there.
set hold_cells_at [dict create]
foreach name $hold_ends {
    set endpoint [get_pins $name]
    for {set n 0} {$n < 4 && [endpoint_slack $endpoint min] < [hold_margin_of $name]} {incr n} {
        set kept 0
        foreach cell {sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
            set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $name] \
                -buffer_name hold_eco -net_name hold_eco_net]]
            if {[endpoint_slack $endpoint max] >= 0} {
                incr delays
                dict incr hold_cells_at $name
                lappend inserts [list insert $name $cell]
                set kept 1
                break
            }
            set inst_name [$inst getName]
            if {[[block] findInst $inst_name] ne $inst} {
                error "cannot find the inserted cell $inst_name again"
            }
            remove_buffers [list $inst_name]
        }
        if {!$kept} {
            break
        }
    }
}
lassign [slacks "hold, $delays delay cells"] setup hold

# CAPTURE: the buffers and inverters on the paths that miss setup in capture mode. In this design they are the
# scan-enable trees, which the flow builds under the functional constraints, where scan enable has no bound. Each
# goes up to a drive of 4 (one step at a time), kept where neither the functional worst setup slack nor its total
# negative slack drops.
set capture_swaps 0
set capture_cells {}
foreach item $capture_setup {
    foreach cell_name [lrange $item 2 end] {
        if {$cell_name ni $capture_cells} {
            lappend capture_cells $cell_name
        }
    }
}
foreach cell_name $capture_cells {
    set cell [get_cells -quiet $cell_name]
    if {![llength $cell]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind drive] || $drive >= 4} {
        continue
    }
    set before [sta::worst_slack_cmd max]
    set tns_before [sta::total_negative_slack_cmd max]
    set up [stronger $master]
    while {$up ne ""} {
        replace_cell $cell $up
        if {([sta::worst_slack_cmd max] < $before - 1e-12 && [sta::worst_slack_cmd max] < 0) || \
            [sta::total_negative_slack_cmd max] < $tns_before - 1e-12} {
            replace_cell $cell $master
            break
        }
        set master $up
        incr capture_swaps
        regexp {_([0-9]+)$} $up -> drive
        set up [expr {$drive < 4 ? [stronger $up] : ""}]
    }
}
lassign [slacks "capture, $capture_swaps steps of upsizing on capture paths"] setup hold

# SHIFT: delay cells in front of each register input that misses hold in shift mode. In shift every register runs
# on SCAN_CLK through three multiplexers and trees of different depth; the misses lie on data paths between
# registers of different functional clocks, which the functional repair never sees. The count of cells follows the
# miss at the slow corner (sg13g2_dlygate4sd1_1 about 0.2 ns, sg13g2_dlygate4sd3_1 about 0.55 ns at a light load,
# from the kit's slow Liberty), with 0.05 ns of margin (0.05 ns left misses of 30 ps in the die in release 1.0, which the step after
# the ECO's routing now repairs; 0.1 ns planned 312 cells in the trial build of release 1.1's trees, 0.05 ns 110). Each cell stays only where the input's functional setup slack
# stays at 0.05 ns or more. The cells that the hold step above put in front of the same input count against the
# miss, at 0.2 ns each: the misses were read before that step. At the full run of 1d3018f both steps put a cell in
# front of u_combiner.per_ge_min's D (shift miss -0.023 ns), and with the two the path from u_combiner.t_per[8] was
# the die's worst at +0.078 ns.
set shift_delays 0
foreach item $shift_hold {
    lassign $item name slack
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        puts "WARNING: shift hold endpoint $name not found"
        continue
    }
    set before 0
    if {[dict exists $hold_cells_at $name]} {
        set before [dict get $hold_cells_at $name]
    }
    set need [expr {-$slack + 0.05 - 0.2 * $before}]
    set cells {}
    while {$need > 0} {
        if {$need > 0.25} {
            lappend cells sg13g2_dlygate4sd3_1
            set need [expr {$need - 0.55}]
        } else {
            lappend cells sg13g2_dlygate4sd1_1
            set need [expr {$need - 0.2}]
        }
    }
    foreach cell $cells {
        set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $name] \
            -buffer_name hold_shift -net_name hold_shift_net]]
        if {[endpoint_slack $endpoint max] >= 0.05} {
            incr shift_delays
            lappend inserts [list insert $name $cell]
            continue
        }
        remove_buffers [list [$inst getName]]
        break
    }
}
lassign [slacks "shift, $shift_delays delay cells"] setup hold

# ELECTRICAL: pins over their slew or capacitance limit (the kit's Liberty: 300 fF on a drive-1 output, 600 fF on
# drive 2). The driver of each such net goes one drive strength up, at most two steps, where neither worst slack
# drops below zero because of it. Two passes, each reading the violators again.
set electrical_swaps 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set drivers {}
    foreach name [limit_violators] {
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
        if {$cell_name ni $drivers} {
            lappend drivers $cell_name
        }
    }
    set changed 0
    foreach cell_name $drivers {
        set cell [get_cells $cell_name]
        set master [get_property $cell ref_name]
        if {[string match *lgcp* $master] || [string match *IOPad* $master]} {
            continue
        }
        set up [stronger $master]
        if {$up eq ""} {
            continue
        }
        set setup_before [sta::worst_slack_cmd max]
        set hold_before [sta::worst_slack_cmd min]
        replace_cell $cell $up
        set setup_after [sta::worst_slack_cmd max]
        set hold_after [sta::worst_slack_cmd min]
        if {($setup_after < 0 && $setup_after < $setup_before - 1e-12) || ($hold_after < 0 && $hold_after < $hold_before - 1e-12)} {
            replace_cell $cell $master
        } else {
            incr electrical_swaps
            set changed 1
        }
    }
    puts "electrical pass $pass: [llength $drivers] drivers of nets over a limit, $electrical_swaps upsized so far"
    if {!$changed} {
        break
    }
}
lassign [slacks "electrical, $electrical_swaps cells upsized"] setup hold

# ELECTRICAL, BUFFERING: a net still over a limit gets a sg13g2_buf_8 beside its driver, which then drives the long
# wire; the driver sees one input. In the die's ECO rerun of commit 38acdc2 the nets left over the slew limit were
# driven by cells whose family has one drive (sg13g2_o21ai_1, sg13g2_xnor2_1) from 0.4 to 1.1 mm away, across
# the SRAM rows or the bank. Ports, pads and clock gates are left out. The step is planned without a trial:
# flow/eco_keep.tcl judges the routed result.
set drives 0
set driven {}
foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set driver_name [get_full_name $driver]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    # Cells that this plan adds (eco_*) are left out: flow/eco_apply.tcl makes them again under other names.
    if {$driver_name in $driven || [string match *lgcp* $master] || [string match *IOPad* $master] || \
        [string match eco_* $driver_name] || \
        [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [pin_xy $driver] dx dy
    set x [format %.2f [um $dx]]
    set y [format %.2f [um $dy]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] -buffer_name eco_drive \
        -net_name eco_drive_net
    lappend inserts [list drive $driver_name sg13g2_buf_8 $x $y]
    lappend driven $driver_name
    incr drives
}
lassign [slacks "electrical, $drives buffers beside drivers of long nets"] setup hold

# ANTENNA: a gate pin that the router's diodes left over the antenna ratio sits at the far end of a long wire
# whose lower-metal piece reaches the gate before any diffusion joins it (the bank's u_seq.vld_d[7] to a scan
# input 290 um away in the full run of commit 9c468cd, with six diodes beside the pin). A sg13g2_buf_1 beside the
# driver takes that one pin, so that the long wire becomes a two-pin net that starts on the buffer's output
# diffusion.
set antenna_buffers 0
foreach fault $antenna {
    lassign $fault net_name pin_name
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        error "5_2_route_antenna.rpt: no pin $pin_name"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    lassign [pin_xy $driver] dx dy
    set x [format %.2f [um $dx]]
    set y [format %.2f [um $dy]]
    set name [get_full_name $pin]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] -location [list $x $y] -buffer_name eco_ant \
        -net_name eco_ant_net
    lappend inserts [list split sg13g2_buf_1 $x $y $name]
    incr antenna_buffers
}
lassign [slacks "antenna, $antenna_buffers buffers beside drivers"] setup hold

if {$trim_moves + $trim_delays + $clock_buffers + $swaps + $macro_drives + $delays + $capture_swaps + $shift_delays + $electrical_swaps + $drives + $antenna_buffers == 0} {
    puts "ECO: no change found: the routed database stands"
    set out [open $dir/reports/5_3_eco_decision.txt w]
    puts $out [format "routed: setup %.3f ns, hold %.3f ns; the ECO found no change; kept the routed database (5_2_route)" $routed_setup $routed_hold]
    close $out
    file copy -force $dir/5_2_route.odb $dir/5_3_eco.odb
    file mtime $dir/5_3_eco.odb [clock seconds]
    exit
}

# THE PLAN
# The edits are written out and made again by flow/eco_apply.tcl in a session of its own, on the routed database
# with the global router recording what they touch. Cells taken out again above (a delay cell that broke setup)
# cannot be taken out while the router records: its net removal fails there.
set plan [open $dir/reports/5_3_eco_plan.txt w]
puts $plan [format "# Written by flow/eco.tcl: the ECO's edits on 5_2_route. Routed: setup %.3f ns, hold %.3f ns; after the edits, estimated on the routed parasitics: setup %.3f ns, hold %.3f ns." $routed_setup $routed_hold $setup $hold]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        puts $plan "resize $name [[$inst getMaster] getName]"
    }
}
foreach item $inserts {
    puts $plan $item
}
close $plan
puts "ECO plan: $trim_moves gates moved and $trim_delays delay cells for the clock trim, $clock_buffers local clock buffers, $swaps cells upsized and $macro_drives buffers at macro outputs for setup, $delays delay cells for hold, $capture_swaps upsizing steps for capture, $shift_delays delay cells for shift, $electrical_swaps cells upsized and $drives buffers for slew and capacitance, $antenna_buffers buffers for antenna faults"
