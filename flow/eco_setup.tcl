# Setup repair on a routed database, for the trim after the ECO's routing (flow/eco_retrim.tcl). The same two steps
# as the ECO's setup repair in flow/eco.tcl, as procedures:
#   - setup_upsize: on each path under TARGET at slow, the eight longest stages' cells are tried one drive strength
#     up, each kept where the path's slack improves by 2 ps or more; up to six passes;
#   - setup_weak_drivers: a standard cell whose stage on a path under TARGET takes MIN_STAGE or more (a weak driver
#     on a long wire) gets a sg13g2_buf_8 beside it, which then drives the wire.
# Clock-tree cells, clock gates, delay cells and pads are left as they are. Cells are changed in the session; the
# caller writes them into its plan ('resize' from the masters, 'drive' lines as returned).

# The next stronger cell of the same function: sg13g2_FUNC_N with the next drive N that the library has.
proc setup_stronger {master} {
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

proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq ""} {
        return 1e9
    }
    return $slack
}

proc setup_excluded {cell_name master} {
    return [expr {[regexp {^(clk|delaybuf|eco_trim|hold|fix_hold)} $cell_name] || \
        [regexp {lgcp|dlygate|IOPad|mux2} $master]}]
}

# Returns the number of cells upsized.
proc setup_upsize {target} {
    set swaps 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set paths [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 30 \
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
            set best [setup_slack $endpoint]
            if {$best >= $target} {
                continue
            }
            foreach cell_name $cells {
                set cell [get_cells $cell_name]
                set master [get_property $cell ref_name]
                if {[setup_excluded $cell_name $master] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                    continue
                }
                set up [setup_stronger $master]
                if {$up eq ""} {
                    continue
                }
                replace_cell $cell $up
                set now [setup_slack $endpoint]
                if {$now > $best + 0.002} {
                    set best $now
                    incr swaps
                    set changed 1
                } else {
                    replace_cell $cell $master
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    return $swaps
}

# Returns the plan's lines {drive DRIVER_PIN sg13g2_buf_8 X_UM Y_UM}.
proc setup_weak_drivers {target min_stage} {
    set pins {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 50 \
            -endpoint_path_count 1 -sort_by_slack] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port] && \
                    $arrival - $previous >= $min_stage && [get_full_name $pin] ni $pins} {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {![setup_excluded [get_full_name $cell] $master] && \
                        ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                    lappend pins [get_full_name $pin]
                }
            }
            set previous $arrival
        }
    }
    set lines {}
    foreach name $pins {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok px py
        set x [format %.2f [um $px]]
        set y [format %.2f [um $py]]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] -buffer_name eco_drive \
            -net_name eco_drive_net
        lappend lines [list drive $name sg13g2_buf_8 $x $y]
    }
    return $lines
}
