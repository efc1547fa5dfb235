# Hold delay cells of one stage: how many, from which step, and why the endpoints behind them need hold delay.
#
# Run as flow/report.tcl is run: LEVEL and STAGE (5_cts, 5_1_groute, 5_2_route, 5_3_eco or 6_final), THREADS.
# OUT_DIR names the folder of the report (default: the level's reports folder). The report is
# OUT_DIR/STAGE_hold_cells.txt.
#
# Origin of each buffer and delay cell (Liberty buffer function), found by name and, for the ECO, by its plans:
#   cts hold        hold<N> present in 5_cts.odb: repair_timing -hold at the clock-tree stage (flow/cts.tcl);
#   groute hold     hold<N> absent from 5_cts.odb: repair_timing -hold on the global routes (flow/groute.tcl);
#   eco hold func   eco_delay<N> made for an "insert" line of reports/5_3_eco_plan.txt that flow/eco.tcl wrote in
#                   its hold step (the first N inserts, N from the "ECO plan:" line of 5_3_eco.log);
#   eco hold shift  eco_delay<N> made for the later "insert" lines of that plan (flow/eco.tcl, shift step);
#   eco post-route  eco_delay<N> made for an "insert" line of reports/5_3_eco_fix_plan.txt (flow/eco_fix.tcl);
#   clock balancing clkdly_*, clkadc_delay_*, scan_clk_delay_* (clock-tree stage: flow/common/clock_balance.tcl,
#                   flow/die/cts_adc_clock.tcl, flow/die/shift_balance.tcl);
#   eco clock trim  eco_trim<N> (flow/eco_trim.tcl and flow/eco_retrim.tcl, made by flow/eco_apply.tcl);
#   tree buffers    clkbuf_*, clksplit_*, clkloc_*, clkroot_*, clktrunk_*, clkgate_*, clkbranch_*, delaybuf_*,
#                   and eco_split<N> cells that drive a clock pin (local clock buffers of flow/eco_clock.tcl);
#   other buffers   every other buffer: repair, port and scan-out buffers, eco_drive, antenna eco_split.
# flow/eco_apply.tcl names every plan insert eco_delay, so a pin's inserts are told apart by their order: each
# insert goes between the pin and the cell before it, so the cell nearest the pin is the last one made.
#
# Endpoints: each hold cell's output is followed forward through buffers and delay cells to register, macro and
# output-port pins. A load on other logic is followed by timing: the endpoints of the worst min paths through it.
#
# Cause of each endpoint: its worst hold path through the hold cells in front of it (report_checks -path_delay min
# -through their outputs -to the endpoint) is read in func and shift, at the fast and the slow corner; the check
# with the least slack without the hold cells on it binds. The hold cells' delay on the path (arrival at a cell's
# output less arrival at its input) is taken off the slack (slack0). That leaves out the load change that removing
# a cell makes, a few ps. Skew is the capture clock arrival less the launch clock arrival, each as the check takes
# it (early launch, late capture, 5% derate), with the common path pessimism removal added back: the skew that
# the check sees.
#   port budget     the path starts at an input port or ends at an output port (input or output delay);
#   crossing        launch and capture clocks differ;
#   skew            same clock, capture clock arrival later than the launch clock arrival by 0.02 ns or more;
#   short path      same clock, skew under 0.02 ns;
#   no hold check   no constrained min path to the endpoint in func or shift.
# An endpoint still needs its cells where the binding check misses hold without them (slack0 < 0); where it does
# not, the cells were put in for a repair margin (0.02 to 0.2 ns) or for timing that has changed since.
# Shift mode is read in a second session of this script (HOLD_COUNT_SUB=shift), since one session holds one mode's
# constraints; its results come back through a file and are checked endpoint by endpoint.
source [file dirname [info script]]/common/open.tcl
set stage $::env(STAGE)
if {$stage ni {5_cts 5_1_groute 5_2_route 5_3_eco 6_final}} {
    error "hold_count: STAGE $stage: the hold cells exist from 5_cts on"
}
set script [file normalize [info script]]
set ::clock_tree_built 1
set sub [expr {[info exists ::env(HOLD_COUNT_SUB)] ? $::env(HOLD_COUNT_SUB) : ""}]
set mode [expr {$sub eq "" ? "func" : $sub}]
# Both corners: the fast corner binds between registers, the slow corner at the ADC inputs, whose capture clock
# arrives over 2 ns after the pad while the data may change 1.0 ns after it (flow/eco.tcl, hold step).
set corners {fast slow}
# Skew under 0.02 ns counts as none: the path is short. It is the size of the differences that extraction and the
# derates leave between two leaves of one tree branch.
set skew_floor 0.02

load_stage $dir/$stage.odb {slow fast} $mode
if {[read_stage_spef $dir $stage]} {
    set parasitics_source "extracted ($stage.slow.spef, $stage.fast.spef)"
} else {
    parasitics $stage
    set parasitics_source [expr {[string match 5_1_* $stage] ? "estimated from the global routes" : "estimated from placement"}]
}

proc fail {message} {
    puts stderr "hold_count: $message"
    exit 1
}

# A pin or port by its name. Database names escape the brackets of instance names (g_lane\[2\].u_lane...);
# the timing network's names do not, and get_pins takes brackets literally.
proc endpoint_object {name} {
    set plain [string map {\\[ [ \\] ]} $name]
    set pin [sta::find_pin $plain]
    if {$pin ne "NULL"} {
        return $pin
    }
    set port [get_ports -quiet $plain]
    if {[llength $port] == 1} {
        return $port
    }
    fail "endpoint $name not found"
}

# Parse one report_checks -format full -fields {input_pin} of a min path. Returns a dict, or status none when
# there is no constrained path. hold_cells is the set of hold cell names whose delay is taken off.
proc parse_path {text} {
    global hold_cells
    if {[string match "*No paths found*" $text]} {
        return [dict create status none]
    }
    set clocks {}
    set networks {}
    set sources {}
    set port 0
    set arrival ""
    set crpr 0.0
    set slack ""
    set check ""
    set start ""
    set prev_pin ""
    set prev_time 0.0
    set cell_delay 0.0
    set cells_on_path {}
    set in_data 1
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> d t clock]} {
            lappend clocks $clock
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \((propagated|ideal)\)} $line -> d]} {
            lappend networks $d
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock source latency} $line -> d]} {
            lappend sources [list [llength $networks] $d]
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr]} {
            continue
        }
        if {[regexp {(input|output) external delay} $line]} {
            set port 1
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library|clock gating) hold time} $line -> d]} {
            set check $d
            continue
        }
        if {$in_data && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
            set in_data 0
            continue
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            continue
        }
        if {$in_data && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> d t pin]} {
            if {[regexp {^(.*)/[^/]+$} $pin -> inst] && [dict exists $hold_cells $inst] && \
                [regexp {^(.*)/[^/]+$} $prev_pin -> prev_inst] && $prev_inst eq $inst} {
                set cell_delay [expr {$cell_delay + $t - $prev_time}]
                lappend cells_on_path $inst
            }
            set prev_pin $pin
            set prev_time $t
        }
    }
    if {[llength $clocks] != 2 || [llength $networks] != 2 || $arrival eq "" || $slack eq "" || \
        ($check eq "" && !$port)} {
        fail "unparsed path report:\n$text"
    }
    set launch [lindex $networks 0]
    set capture [lindex $networks 1]
    foreach item $sources {
        lassign $item index d
        if {$index == 0} {
            set launch [expr {$launch + $d}]
        } else {
            set capture [expr {$capture + $d}]
        }
    }
    return [dict create status ok start $start port $port launch_clock [lindex $clocks 0] \
        capture_clock [lindex $clocks 1] launch $launch capture $capture crpr $crpr \
        hold_time [expr {$check eq "" ? 0.0 : $check}] \
        skew [expr {$capture + $crpr - $launch}] \
        slack $slack cell_delay $cell_delay slack0 [expr {$slack - $cell_delay}] cells $cells_on_path]
}

proc evaluate {name cells corner} {
    set object [endpoint_object $name]
    set through {}
    foreach cell $cells {
        lappend through {*}[get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    }
    # with_output_to_variable runs its body in its own scope, where $object is unknown: redirect directly.
    sta::redirect_string_begin
    set failed [catch {report_checks -path_delay min -corner $corner -through $through -to $object -format full -fields {input_pin} \
        -digits 4} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "report_checks to $name at $corner: $message"
    }
    return [parse_path $text]
}

# SECOND SESSION: one mode's checks for a list of endpoints, written back for the first session.
if {$sub ne ""} {
    set hold_cells [dict create]
    set names {}
    set f [open $::env(HOLD_COUNT_LIST)]
    while {[gets $f line] >= 0} {
        switch -- [lindex $line 0] {
            cell {dict set hold_cells [lindex $line 1] 1}
            endpoint {lappend names [lrange $line 1 2]}
            default {fail "$::env(HOLD_COUNT_LIST): unparsed line: $line"}
        }
    }
    close $f
    set out [open $::env(HOLD_COUNT_RESULT) w]
    foreach item $names {
        lassign $item name cells
        foreach corner $corners {
            puts $out [list result $name $mode $corner [evaluate $name $cells $corner]]
        }
    }
    puts $out "end"
    close $out
    exit
}

# CELLS BY ORIGIN
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_buffer_master {master} {
    set cell [get_lib_cells -quiet */$master]
    return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}
proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc sta_pin_name {iterm} {
    return [get_full_name [endpoint_object "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

set cts_odb $dir/5_cts.odb
if {![file exists $cts_odb]} {
    fail "missing $cts_odb: the clock-tree stage's hold cells are named from it"
}
set cts_db [odb::dbDatabase_create]
odb::read_db $cts_db $cts_odb
set cts_holds [dict create]
foreach inst [[[$cts_db getChip] getBlock] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set cts_holds [$inst getName] 1
    }
}
odb::dbDatabase_destroy $cts_db

set origins {"cts hold" "groute hold" "eco hold func" "eco hold shift" "eco post-route" "clock balancing" \
    "eco clock trim" "tree buffers" "other buffers"}
set hold_origins {"cts hold" "groute hold" "eco hold func" "eco hold shift" "eco post-route"}
set origin_of [dict create]
set eco_delays {}
set buffer_masters [dict create]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $buffer_masters $master]} {
        dict set buffer_masters $master [is_buffer_master $master]
    }
    if {![dict get $buffer_masters $master]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        set origin [expr {[dict exists $cts_holds $name] ? "cts hold" : "groute hold"}]
    } elseif {[regexp {^eco_delay[0-9]+$} $name]} {
        lappend eco_delays $inst
        continue
    } elseif {[regexp {^(clkdly_|clkadc_delay_|scan_clk_delay_)} $name]} {
        set origin "clock balancing"
    } elseif {[regexp {^eco_trim[0-9]*$} $name]} {
        set origin "eco clock trim"
    } elseif {[regexp {^(clkbuf_|clksplit_|clkloc_|clkroot_|clktrunk_|clkgate_|clkbranch_|delaybuf_)} $name]} {
        set origin "tree buffers"
    } elseif {[regexp {^eco_split[0-9]*$} $name]} {
        # A local clock buffer drives clock pins; the antenna buffer of flow/eco.tcl drives a data pin.
        set origin "other buffers"
        set net [output_net $inst]
        if {$net ne ""} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [get_property [endpoint_object [sta_pin_name $iterm]] is_clock]} {
                    set origin "tree buffers"
                }
            }
        }
    } else {
        set origin "other buffers"
    }
    dict set origin_of $name $origin
}

# Clock-tree stage hold cells that a later step took out or renamed.
set cts_gone 0
dict for {name one} $cts_holds {
    if {![dict exists $origin_of $name]} {
        incr cts_gone
    }
}

# ECO delay cells: their plans give each its step.
set eco_plan_note "no eco_delay cells at this stage"
if {[llength $eco_delays]} {
    set log_file $dir/5_3_eco.log
    set plan_file $dir/reports/5_3_eco_plan.txt
    set fix_file $dir/reports/5_3_eco_fix_plan.txt
    foreach file [list $log_file $plan_file $fix_file] {
        if {![file exists $file]} {
            fail "missing $file: the ECO's delay cells are told apart by it"
        }
    }
    set f [open $log_file]
    set log [read $f]
    close $f
    if {![regexp {ECO plan: [^\n]* ([0-9]+) delay cells for hold, [^\n]* ([0-9]+) delay cells for shift,} $log -> func_count shift_count]} {
        fail "$log_file: no \"ECO plan:\" line with the delay cells for hold and for shift"
    }
    # Per pin, the steps of its inserts in the order they were made.
    set pin_steps [dict create]
    set insert_count 0
    foreach {file kind} [list $plan_file plan $fix_file fix] {
        set f [open $file]
        while {[gets $f line] >= 0} {
            if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
                continue
            }
            switch -- [lindex $line 0] {
                insert {
                    if {$kind eq "fix"} {
                        set step "eco post-route"
                    } elseif {$insert_count < $func_count} {
                        set step "eco hold func"
                    } else {
                        set step "eco hold shift"
                    }
                    if {$kind eq "plan"} {
                        incr insert_count
                    }
                    dict lappend pin_steps [lindex $line 1] $step
                }
                resize - drive - split - lift - move - delay {}
                default {fail "$file: unparsed line: $line"}
            }
        }
        close $f
    }
    if {$insert_count != $func_count + $shift_count} {
        fail "$plan_file: $insert_count inserts, but 5_3_eco.log names $func_count for hold and $shift_count for shift"
    }
    dict for {pin_name steps} $pin_steps {
        # Back from the pin through the chain of eco_delay cells: the nearest was made last.
        set iterm [sta::sta_to_db_pin [endpoint_object $pin_name]]
        set chain {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach it [$net getITerms] {
                if {[$it isOutputSignal]} {
                    set driver [$it getInst]
                }
            }
            if {$driver eq "" || ![regexp {^eco_delay[0-9]+$} [$driver getName]] || \
                [dict exists $origin_of [$driver getName]]} {
                break
            }
            lappend chain $driver
            set net [[input_iterm $driver] getNet]
        }
        if {[llength $chain] != [llength $steps]} {
            fail "ECO plan pin $pin_name: [llength $steps] inserts planned, [llength $chain] eco_delay cells in front of it"
        }
        foreach inst [lreverse $chain] step $steps {
            dict set origin_of [$inst getName] $step
        }
    }
    foreach inst $eco_delays {
        if {![dict exists $origin_of [$inst getName]]} {
            fail "[$inst getName]: an eco_delay cell that no plan insert accounts for"
        }
    }
    set eco_plan_note "eco_delay cells by 5_3_eco_plan.txt ($func_count hold, $shift_count shift, from 5_3_eco.log) and 5_3_eco_fix_plan.txt"
}

# Counts and areas.
set cell_count [dict create]
set cell_area [dict create]
set cell_masters [dict create]
foreach origin $origins {
    dict set cell_count $origin 0
    dict set cell_area $origin 0.0
    dict set cell_masters $origin [dict create]
}
set hold_cells [dict create]
dict for {name origin} $origin_of {
    set inst [[block] findInst $name]
    dict incr cell_count $origin
    dict set cell_area $origin [expr {[dict get $cell_area $origin] + [area_of $inst]}]
    set masters [dict get $cell_masters $origin]
    dict incr masters [[$inst getMaster] getName]
    dict set cell_masters $origin $masters
    if {$origin in $hold_origins} {
        dict set hold_cells $name $origin
    }
}

# ENDPOINTS: forward from each hold cell through buffers and delay cells.
set cell_endpoints [dict create]
set through_logic 0
dict for {name origin} $hold_cells {
    set found {}
    set queue [list [output_net [[block] findInst $name]]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[dict exists $buffer_masters $master] && [dict get $buffer_masters $master]} {
                lappend queue [output_net $load]
                continue
            }
            set pin [sta_pin_name $iterm]
            set is_register 0
            foreach other [get_pins -of_objects [get_cells -of_objects [endpoint_object $pin]]] {
                if {[get_property $other is_register_clock]} {
                    set is_register 1
                }
            }
            if {$is_register || [[$load getMaster] isBlock]} {
                lappend found $pin
                continue
            }
            # Other logic (a gate, a pad): the endpoints of the worst min paths through the load pin.
            incr through_logic
            foreach corner $corners {
                foreach path [find_timing_paths -path_delay min -corner $corner -through [endpoint_object $pin] \
                        -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    lappend found [get_full_name [get_property $path endpoint]]
                }
            }
        }
    }
    dict set cell_endpoints $name [lsort -unique $found]
}

# Each endpoint with the hold cells and origins in front of it.
set endpoints [dict create]
dict for {name list} $cell_endpoints {
    foreach endpoint $list {
        dict lappend endpoints $endpoint $name
    }
}
set endpoint_names [lsort -dictionary [dict keys $endpoints]]

# CHECKS: func in this session, shift in a second one.
set records [dict create]
foreach endpoint $endpoint_names {
    foreach corner $corners {
        dict set records $endpoint func $corner [evaluate $endpoint [dict get $endpoints $endpoint] $corner]
    }
}
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$dir/reports"}]
file mkdir $out_dir
set list_file $out_dir/${stage}_hold_cells.$level.shift.in
set result_file $out_dir/${stage}_hold_cells.$level.shift.out
set sub_log $out_dir/${stage}_hold_cells.$level.shift.log
set f [open $list_file w]
dict for {name origin} $hold_cells {
    puts $f [list cell $name]
}
foreach endpoint $endpoint_names {
    puts $f [list endpoint $endpoint [dict get $endpoints $endpoint]]
}
close $f
file delete $result_file
set ::env(HOLD_COUNT_SUB) shift
set ::env(HOLD_COUNT_LIST) $list_file
set ::env(HOLD_COUNT_RESULT) $result_file
if {[catch {exec openroad -no_init -exit $script > $sub_log 2>@1} message]} {
    fail "shift session failed ($sub_log): $message"
}
unset ::env(HOLD_COUNT_SUB)
set f [open $result_file]
set ended 0
while {[gets $f line] >= 0} {
    if {$line eq "end"} {
        set ended 1
        continue
    }
    if {[lindex $line 0] ne "result" || [llength $line] != 5} {
        fail "$result_file: unparsed line: $line"
    }
    lassign $line - endpoint line_mode corner record
    dict set records $endpoint $line_mode $corner $record
}
close $f
if {!$ended} {
    fail "$result_file: incomplete"
}
foreach endpoint $endpoint_names {
    foreach m {func shift} {
        foreach corner $corners {
            if {![dict exists $records $endpoint $m $corner]} {
                fail "no $m $corner result for $endpoint"
            }
        }
    }
}
file delete $list_file $result_file

# CAUSES
set causes {"port budget" "crossing" "skew" "short path" "no hold check"}
set binding [dict create]
foreach endpoint $endpoint_names {
    set best ""
    foreach m {func shift} {
        foreach corner $corners {
            set r [dict get $records $endpoint $m $corner]
            if {[dict get $r status] ne "ok"} {
                continue
            }
            if {$best eq "" || [dict get $r slack0] < [dict get $best slack0]} {
                set best [dict merge $r [dict create mode $m corner $corner]]
            }
        }
    }
    if {$best eq ""} {
        set best [dict create status none cause "no hold check" mode - corner - skew 0.0 need 0]
    } elseif {[dict get $best port]} {
        dict set best cause "port budget"
    } elseif {[dict get $best launch_clock] ne [dict get $best capture_clock]} {
        dict set best cause "crossing"
    } elseif {[dict get $best skew] >= $skew_floor} {
        dict set best cause "skew"
    } else {
        dict set best cause "short path"
    }
    if {[dict get $best status] eq "ok"} {
        dict set best need [expr {[dict get $best slack0] < 0}]
    }
    # Origins of the cells in front of the endpoint.
    set endpoint_origins {}
    foreach cell [dict get $endpoints $endpoint] {
        set o [dict get $hold_cells $cell]
        if {$o ni $endpoint_origins} {
            lappend endpoint_origins $o
        }
    }
    dict set best origins $endpoint_origins
    dict set best hold_cells [dict get $endpoints $endpoint]
    dict set binding $endpoint $best
}

# A module: the instance name's first hierarchy component, or its name up to the first index or digit.
proc module_of {endpoint} {
    if {![string match */* $endpoint]} {
        return "(ports)"
    }
    set inst [regsub {/[^/]+$} $endpoint ""]
    if {[string first . $inst] > 0} {
        return [lindex [split $inst .] 0]
    }
    regsub {[\[$0-9].*$} $inst "" prefix
    return [expr {$prefix eq "" || $prefix eq "_" ? "(unnamed top cells)" : $prefix}]
}
proc pin_of {endpoint} {
    return [expr {[string match */* $endpoint] ? [regsub {^.*/} $endpoint ""] : "port"}]
}

# REPORT
set file $out_dir/${stage}_hold_cells.txt
set out [open $file w]
puts $out "# Written by flow/hold_count.tcl (LEVEL=$level STAGE=$stage) from $stage.odb, [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S UTC} -gmt 1]."
puts $out "# Parasitics: $parasitics_source. Constraints: [file tail [sdc_file $level func]], [file tail [sdc_file $level shift]] (second session)."
puts $out "# Clock-tree stage hold cells: the hold<N> names in 5_cts.odb. ECO: $eco_plan_note."
puts $out "# Endpoints: forward from each hold cell through buffers and delay cells; $through_logic loads on other logic followed by timing."
puts $out "# Cause: worst hold path through the endpoint's hold cells in func and shift at fast and slow; the check with the least"
puts $out "# slack without the hold cells on the path binds (slack0 = slack - hold cell delay on the path)."
puts $out "# skew = capture clock arrival + clock reconvergence pessimism (negative) - launch clock arrival, as the check takes them."
puts $out ""
puts $out "CELLS BY ORIGIN"
puts $out [format "%-16s %6s %10s %9s  %s" origin cells area_um2 endpoints masters]
set total_cells 0
set total_area 0.0
foreach origin $origins {
    set n_end "-"
    if {$origin in $hold_origins} {
        set n_end 0
        foreach endpoint $endpoint_names {
            if {$origin in [dict get $binding $endpoint origins]} {
                incr n_end
            }
        }
    }
    set masters [join [lmap {m c} [dict get $cell_masters $origin] {format "%s %d" $m $c}] ", "]
    puts $out [format "%-16s %6d %10.1f %9s  %s" $origin [dict get $cell_count $origin] [dict get $cell_area $origin] $n_end $masters]
    incr total_cells [dict get $cell_count $origin]
    set total_area [expr {$total_area + [dict get $cell_area $origin]}]
}
puts $out [format "%-16s %6d %10.1f" "all buffers" $total_cells $total_area]
set hold_total 0
set hold_area 0.0
foreach origin $hold_origins {
    incr hold_total [dict get $cell_count $origin]
    set hold_area [expr {$hold_area + [dict get $cell_area $origin]}]
}
puts $out [format "%-16s %6d %10.1f %9d" "hold cells" $hold_total $hold_area [llength $endpoint_names]]
puts $out "[dict size $cts_holds] hold cells at 5_cts; $cts_gone of them are not in $stage."
puts $out ""

foreach {title only_need} {"ENDPOINTS BY CAUSE AND ORIGIN (an endpoint counts under each origin of the cells in front of it)" 0
        "ENDPOINTS THAT MISS HOLD WITHOUT THEIR CELLS (slack0 < 0), BY CAUSE AND ORIGIN" 1} {
    puts $out $title
    puts $out [format "%-15s %6s  %s" cause all [join [lmap o $hold_origins {format %14s $o}] " "]]
    foreach cause $causes {
        set row {}
        set all 0
        foreach origin [concat [list ""] $hold_origins] {
            set n 0
            foreach endpoint $endpoint_names {
                set r [dict get $binding $endpoint]
                if {[dict get $r cause] eq $cause && ($origin eq "" || $origin in [dict get $r origins]) && \
                    (!$only_need || [dict get $r need])} {
                    incr n
                }
            }
            if {$origin eq ""} {
                set all $n
            } else {
                lappend row [format %14d $n]
            }
        }
        puts $out [format "%-15s %6d  %s" $cause $all [join $row " "]]
    }
    puts $out ""
}
puts $out "HOLD CELLS BY CAUSE AND ORIGIN (a cell takes the cause of its endpoint with the least slack0)"
puts $out [format "%-15s %6s  %s" cause all [join [lmap o $hold_origins {format %14s $o}] " "]]
set cell_cause [dict create]
dict for {name origin} $hold_cells {
    set worst ""
    foreach endpoint [dict get $cell_endpoints $name] {
        set r [dict get $binding $endpoint]
        set s [expr {[dict exists $r slack0] ? [dict get $r slack0] : 1e9}]
        if {$worst eq "" || $s < [lindex $worst 0]} {
            set worst [list $s [dict get $r cause]]
        }
    }
    dict set cell_cause $name [expr {$worst eq "" ? "no endpoint" : [lindex $worst 1]}]
}
foreach cause [concat $causes {"no endpoint"}] {
    set row {}
    set all 0
    foreach origin $hold_origins {
        set n 0
        dict for {name o} $hold_cells {
            if {$o eq $origin && [dict get $cell_cause $name] eq $cause} {
                incr n
            }
        }
        incr all $n
        lappend row [format %14d $n]
    }
    puts $out [format "%-15s %6d  %s" $cause $all [join $row " "]]
}
puts $out ""
puts $out "BINDING CHECK (mode, corner) OF THE ENDPOINTS"
set by_check [dict create]
foreach endpoint $endpoint_names {
    dict incr by_check "[dict get $binding $endpoint mode] [dict get $binding $endpoint corner]"
}
dict for {key n} $by_check {
    puts $out [format "%-12s %6d" $key $n]
}
puts $out ""

puts $out "GROUPS: per cause, endpoints by module; need: endpoints with slack0 < 0; miss0: of these, the endpoints that"
puts $out "would miss hold without their cells at zero skew too (slack0 + skew < 0); means of launch and capture clock"
puts $out "arrival, skew (with CRPR), library hold time, slack, hold cell delay on the path and slack0 in ns;"
puts $out "clocks launch>capture; pins by name"
foreach cause $causes {
    set groups [dict create]
    foreach endpoint $endpoint_names {
        set r [dict get $binding $endpoint]
        if {[dict get $r cause] eq $cause} {
            dict lappend groups [module_of $endpoint] $endpoint
        }
    }
    if {![dict size $groups]} {
        continue
    }
    puts $out "$cause"
    puts $out [format "  %-24s %5s %5s %5s %7s %7s %7s %7s %7s %7s %7s  %-14s %s" module count need miss0 launch capture skew hold slack cells slack0 clocks pins]
    set order [lsort -integer -decreasing -index 1 [lmap {m l} $groups {list $m [llength $l]}]]
    foreach item $order {
        set m [lindex $item 0]
        set list [dict get $groups $m]
        set sums [dict create launch 0.0 capture 0.0 skew 0.0 hold_time 0.0 slack 0.0 cell_delay 0.0 slack0 0.0]
        set clocks [dict create]
        set pins [dict create]
        set need 0
        set miss0 0
        foreach endpoint $list {
            set r [dict get $binding $endpoint]
            dict incr pins [regsub {\[[0-9]+\]$} [pin_of $endpoint] ""]
            incr need [dict get $r need]
            if {[dict get $r need] && [dict get $r slack0] + [dict get $r skew] < 0} {
                incr miss0
            }
            if {[dict get $r status] ne "ok"} {
                continue
            }
            foreach key [dict keys $sums] {
                dict set sums $key [expr {[dict get $sums $key] + [dict get $r $key]}]
            }
            dict incr clocks "[dict get $r launch_clock]>[dict get $r capture_clock]"
        }
        set n [llength $list]
        set pin_text [join [lmap {p c} $pins {format "%s %d" $p $c}] ", "]
        set clock_text [join [lmap {c k} $clocks {format "%s %d" $c $k}] ", "]
        if {$cause eq "no hold check"} {
            puts $out [format "  %-24s %5d %5s %5s %7s %7s %7s %7s %7s %7s %7s  %-14s %s" $m $n - - - - - - - - - - $pin_text]
        } else {
            puts $out [format "  %-24s %5d %5d %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %-14s %s" $m $n $need $miss0 \
                [expr {[dict get $sums launch] / $n}] [expr {[dict get $sums capture] / $n}] \
                [expr {[dict get $sums skew] / $n}] [expr {[dict get $sums hold_time] / $n}] [expr {[dict get $sums slack] / $n}] \
                [expr {[dict get $sums cell_delay] / $n}] [expr {[dict get $sums slack0] / $n}] $clock_text $pin_text]
        }
    }
    if {$cause eq "skew"} {
        set both 0
        foreach endpoint $endpoint_names {
            set r [dict get $binding $endpoint]
            if {[dict get $r cause] eq "skew" && [dict get $r need] && [dict get $r slack0] + [dict get $r skew] < 0} {
                incr both
            }
        }
        puts $out "  of those that need their cells, $both would also miss hold at zero skew (slack0 + skew < 0)"
    }
}
puts $out ""
puts $out "ENDPOINTS"
puts $out [format "%-15s %-5s %-4s %7s %7s %7s %7s %7s %7s %7s  %-22s %-40s %s" cause mode corner launch capture crpr skew slack cells slack0 clocks endpoint "startpoint; hold cells (origin)"]
foreach endpoint $endpoint_names {
    set r [dict get $binding $endpoint]
    set cells [join [lmap c [dict get $r hold_cells] {format "%s (%s)" $c [dict get $hold_cells $c]}] ", "]
    if {[dict get $r status] ne "ok"} {
        puts $out [format "%-15s %-5s %-4s %7s %7s %7s %7s %7s %7s %7s  %-22s %-40s %s" [dict get $r cause] - - - - - - - - - - $endpoint "-; $cells"]
        continue
    }
    puts $out [format "%-15s %-5s %-4s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %-22s %-40s %s" [dict get $r cause] \
        [dict get $r mode] [dict get $r corner] [dict get $r launch] [dict get $r capture] [dict get $r crpr] [dict get $r skew] \
        [dict get $r slack] [dict get $r cell_delay] [dict get $r slack0] \
        "[dict get $r launch_clock]>[dict get $r capture_clock]" $endpoint "[dict get $r start]; $cells"]
}
close $out
puts "hold_count: $level $stage: $hold_total hold cells ([format %.1f $hold_area] um2), [llength $endpoint_names] endpoints; $file"
