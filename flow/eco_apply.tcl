# Stage 5_3_eco, second step: the ECO's edits (reports/5_3_eco_plan.txt, from flow/eco.tcl) made again on the
# routed database, and only the nets that they touch routed again.
#   - The fill cells leave the rows, and the global router starts recording the nets that the edits touch.
#   - Each resize, each local clock buffer, delay cell and buffer of the plan is made, in the plan's order.
#   - Only new and resized cells move: every other cell is locked around legalization.
#   - The wires of every net on a new, resized or moved cell are removed; the global router routes the nets that
#     it recorded, the fill cells return, and the detailed router routes the nets without wires. Every other wire
#     stays as routed, so the routed paths that the ECO did not touch keep their delays.
source [file dirname [info script]]/common/open.tcl
# lift_local_buffer, for the 'lift' lines of flow/eco_clock.tcl.
source $root/flow/eco_trim_apply.tcl
# ECO_IN, ECO_PLAN and ECO_OUT name the database, the plan and the result: 5_2_route, reports/5_3_eco_plan.txt and
# 5_3_eco for the ECO, 5_3_eco, reports/5_3_eco_fix_plan.txt and 5_3_eco for its last step (flow/eco_fix.tcl).
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_2_route"}]
set eco_plan [expr {[info exists ::env(ECO_PLAN)] ? $::env(ECO_PLAN) : "reports/5_3_eco_plan.txt"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
set tag [regsub {_plan$} [file rootname [file tail $eco_plan]] ""]
read_db $dir/$eco_in.odb
read_corners $level {slow}
set_rc
set_dont_use $dont_use_pnr
set_level_routing $level

set resizes {}
set inserts {}
set f [open $dir/$eco_plan]
while {[gets $f line] >= 0} {
    switch -- [lindex $line 0] {
        resize {lappend resizes [lrange $line 1 2]}
        insert {lappend inserts $line}
        drive {lappend inserts $line}
        split {lappend inserts $line}
        lift {lappend inserts $line}
        move {lappend inserts $line}
        delay {lappend inserts $line}
        "#" {}
        default {error "5_3_eco_plan.txt: unparsed line: $line"}
    }
}
close $f

set masters_before [dict create]
set location_before [dict create]
foreach inst [[block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set location_before [$inst getName] [$inst getLocation]
}

remove_fillers
set_grt_adjustments $level
if {[file exists $root/flow/[file tail [level_dir $level]]/grt_layers.tcl]} {
    source $root/flow/[file tail [level_dir $level]]/grt_layers.tcl
}
# A level's own settings for the ECO's routing (flow/die/eco_route.tcl): layer adjustments, and
# ::eco_lock_net_length, the pin-box half-perimeter (um) of a net whose cells stay locked in legalization.
set ::eco_lock_net_length 0
if {[file exists $root/flow/[file tail [level_dir $level]]/eco_route.tcl]} {
    source $root/flow/[file tail [level_dir $level]]/eco_route.tcl
}
global_route -start_incremental

foreach item $resizes {
    lassign $item name master
    replace_cell [get_cells $name] $master
}
set count 0
# Nets that a moved clock pin leaves or joins: their wires are removed and routed again below.
set moved_nets [dict create]
foreach item $inserts {
    if {[lindex $item 0] eq "move"} {
        lassign $item kind pin_name driver
        set iterm [[block] findITerm $pin_name]
        set driver_inst [[block] findInst $driver]
        if {$iterm eq "NULL" || $driver_inst eq "NULL"} {
            error "5_3_eco_plan.txt: no pin $pin_name or no cell $driver"
        }
        set net ""
        foreach it [$driver_inst getITerms] {
            if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
                set net [$it getNet]
            }
        }
        if {$net eq ""} {
            error "5_3_eco_plan.txt: $driver drives no net"
        }
        dict set moved_nets [[$iterm getNet] getName] [$iterm getNet]
        dict set moved_nets [$net getName] $net
        $iterm disconnect
        $iterm connect $net
        incr count
        continue
    }
    if {[lindex $item 0] eq "delay"} {
        lassign $item kind pin_name cell x y
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $pin_name]]]
        if {[llength $pin] != 1} {
            error "5_3_eco_plan.txt: no single pin $pin_name"
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name eco_trim \
            -net_name eco_trim_net
        incr count
        continue
    }
    if {[lindex $item 0] in {split lift}} {
        set names [lassign $item kind cell x y]
        set pins [get_pins -quiet $names]
        if {[llength $pins] != [llength $names]} {
            error "5_3_eco_plan.txt: pins not found among: $names"
        }
        set new [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name eco_split \
            -net_name eco_split_net]
        # A lifted buffer's input goes to the net above the pins' old driver; the old driver's net, which keeps
        # its wires otherwise, is routed again.
        if {$kind eq "lift"} {
            foreach net [lift_local_buffer [sta::sta_to_db_inst $new]] {
                dict set moved_nets [$net getName] $net
            }
        }
        incr count
        continue
    }
    lassign $item kind pin cell x y
    if {![llength [get_pins -quiet $pin]]} {
        error "5_3_eco_plan.txt: no pin $pin"
    }
    if {$kind eq "insert"} {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_delay -net_name eco_delay_net
    } else {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name eco_drive \
            -net_name eco_drive_net
    }
    incr count
}
puts "ECO: [llength $resizes] cells resized, $count cells inserted"

# Legalization: new and resized cells take their place, and only the cells within 10 um of one may make room for
# them; every other cell is locked. Left alone, a resized cell without room beside it moved 239 um in the bank and
# put a 1.4 ns stage on the path it was resized for. Cells are found by 20 um bins of the changed cells.
set bin [dbu 20]
set reach [dbu 10]
set changed_bins [dict create]
set changed_boxes {}
set changed_insts {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        set box [$inst getBBox]
        lappend changed_insts $inst
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend changed_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" [expr {[llength $changed_boxes] - 1}]
    }
}
proc near_changed {inst} {
    upvar #0 bin bin reach reach changed_bins changed_bins changed_boxes changed_boxes
    set box [$inst getBBox]
    set bx [expr {[$box xMin] / $bin}]
    set by [expr {[$box yMin] / $bin}]
    for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
            set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
            if {![dict exists $changed_bins $key]} {
                continue
            }
            foreach i [dict get $changed_bins $key] {
                lassign [lindex $changed_boxes $i] x0 y0 x1 y1
                if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach && \
                    [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}
# A neighbour on a long net stays locked (::eco_lock_net_length > 0): moving it would remove that net's wires, and
# the incremental router, which routes the touched nets around the others' wires, may then take a long detour.
proc on_long_net {inst} {
    if {$::eco_lock_net_length <= 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] > [dbu $::eco_lock_net_length]} {
            return 1
        }
    }
    return 0
}
set locked {}
set free 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name] || \
        [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[near_changed $inst] && ![on_long_net $inst]} {
        incr free
    } else {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO legalization: [llength $changed_boxes] new or resized cells, $free neighbours free to move, [llength $locked] locked"
# The one-site padding of the other stages goes to the new and resized cells only: the routed rows do not keep it
# everywhere, and with it on their neighbours too, 27 cells found no place in the bank.
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [get_cells [lmap inst $changed_insts {$inst getName}]] -left 1 -right 1
# Where a cell finds no place (DPL-0036: one of the bank's 107 hold cells at a 0.1 ns margin, trial of commit
# 2fae392), the cells within 40 um of a change are freed too, the new cells lose their padding, and legalization
# runs once more with twice the displacement.
if {[catch {detailed_placement -max_displacement {100 40}} message]} {
    puts "ECO legalization failed ($message): again with the cells within 40 um of a change free, without padding"
    set reach [dbu 40]
    set still {}
    foreach inst $locked {
        if {[near_changed $inst]} {
            $inst setPlacementStatus PLACED
        } else {
            lappend still $inst
        }
    }
    puts "ECO legalization: [expr {[llength $locked] - [llength $still]}] more neighbours free to move"
    set_placement_padding -instances [get_cells [lmap inst $changed_insts {$inst getName}]] -left 0 -right 0
    detailed_placement -max_displacement {200 80}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The routed rows do not keep the one-site padding everywhere (antenna diodes and fill abut cells), so legality is
# checked without it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set touched [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] && \
        [dict get $location_before $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $moved_nets {
    dict set touched $name $net
}
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO: [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $dir/reports/${tag}_congestion.rpt
# Detours of the incremental global route: a touched net whose guides reach more than 100 um beyond its pins'
# half-perimeter. The count is printed for the log; it changes nothing.
set detours {}
dict for {name net} $touched {
    set pins [$net getTermBBox]
    set xs {}
    set ys {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        continue
    }
    set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]}]
    set extra [expr {($reach - [$pins dx] - [$pins dy]) / double([dbu 1])}]
    if {$extra > 100} {
        lappend detours [list $extra $name]
    }
}
set detours [lsort -real -decreasing -index 0 $detours]
puts [format "ECO global routing: %d of %d touched nets reach more than 100 um beyond their pins%s" \
    [llength $detours] [dict size $touched] \
    [expr {[llength $detours] ? [format "; the most %.0f um (%s)" {*}[lindex $detours 0]] : ""}]]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $dir/reports/${tag}_drc.rpt -verbose 1]
detailed_route {*}$route_args
source $root/flow/common/antenna.tcl
repair_routed_antennas $route_args
check_antennas -report_file $dir/reports/${tag}_antenna.rpt
write_db $dir/$eco_out.odb
