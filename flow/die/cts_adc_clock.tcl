# Die, after the bank's branch and before balancing: the 30 ADC input registers get a CLK_SMP branch of their own.
# The tree builder hung them on leaf nets of the CLK_SMP tree that reach up to 1 mm to the registers beside the ADC
# pads (345 ps of clock slew at typical at sign-off). The registers lie beside the TGT pads on the west side and
# along the REF pads at the west end of the north side. A branch buffer fed from the CLK_SMP root buffer drives one
# leaf buffer per group of registers, and the leaves are then evened out, so that the balancing step finds all 30
# registers below one cell and delays them together.

# ADC INPUT REGISTERS
# Each ADC data or overrange pad's p2c net leads, through buffers and delay cells only, to the D pin of exactly one
# flip-flop: its input register. Scan-data (SCD) pins on the same nets are not followed.
proc adc_input_registers {} {
    set registers {}
    foreach inst [[block] getInsts] {
        if {[clock_cell_kind $inst] ne "pad" || [$inst findITerm p2c] eq "NULL"} {
            continue
        }
        set pad_net [[$inst findITerm pad] getNet]
        if {$pad_net eq "NULL" || [llength [$pad_net getBTerms]] != 1} {
            continue
        }
        set port [[lindex [$pad_net getBTerms] 0] getName]
        if {![regexp {^ADC_(REF|TGT)_(D\[[0-9]+\]|OR)$} $port]} {
            continue
        }
        set found {}
        set queue [list [[$inst findITerm p2c] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[clock_cell_kind $load] eq "buffer"} {
                    lappend queue [[clock_cell_output $load] getNet]
                } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $load
                }
            }
        }
        if {[llength $found] != 1} {
            error "ADC port $port reaches [llength $found] input registers, not one"
        }
        lappend registers [lindex $found 0]
    }
    return $registers
}

set adc_registers [adc_input_registers]
if {[llength $adc_registers] != 30} {
    error "found [llength $adc_registers] ADC input registers, the plan has 30"
}

# Their clock pins must be sinks of the CLK_SMP tree.
set smp_sinks [dict create]
foreach iterm [dict get [clock_network CLK_SMP] sinks] {
    dict set smp_sinks $iterm 1
}
set adc_clock_pins {}
foreach inst $adc_registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![dict exists $smp_sinks $clock_pin]} {
        error "ADC input register [$inst getName] is not clocked by the CLK_SMP tree"
    }
    lappend adc_clock_pins $clock_pin
}

# BUFFER SIZE
# Input capacitance of a cell pin, the largest over the loaded corners' Liberty.
proc pin_capacitance {master pin} {
    set largest 0.0
    foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
        set largest [expr {max($largest, [get_property $lib_pin capacitance])}]
    }
    if {$largest == 0.0} {
        error "no Liberty pin $master/$pin"
    }
    return $largest
}

# Load of a buffer: its loads' input capacitance plus the clock wire over the half-perimeter of the loads and the
# buffer, at the flow's estimate of 0.145 fF/um times the slow corner's 1.12. sg13g2_buf_8 takes up to 0.19 pF, at
# which its typical output slew is 0.105 ns and 45 ps of the 150 ps limit are left to the wire; sg13g2_buf_16 above.
# loads: a list of {x y capacitance}, in database units and pF.
proc clock_buffer_for {loads x y} {
    set xs [list $x]
    set ys [list $y]
    set load 0.0
    foreach entry $loads {
        lassign $entry px py cap
        lappend xs $px
        lappend ys $py
        set load [expr {$load + $cap}]
    }
    set wire [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set load [expr {$load + $wire * 1.44812e-4 * 1.12}]
    set cell [expr {$load <= 0.19 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
    return [list $cell $load $wire]
}

proc points_centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

# A clock buffer with its output net, centred on (x, y); detailed placement legalizes it afterwards.
proc add_clock_buffer {name cell input_net x y} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Tree buffers left without loads are taken out, and then their drivers if those are left without loads too.
proc remove_unloaded_clock_buffers {net_names} {
    set removed 0
    while {[llength $net_names]} {
        set net [[block] findNet [lindex $net_names 0]]
        set net_names [lrange $net_names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq "" || [clock_cell_kind $driver] ne "buffer"} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input_net ne "NULL"} {
            lappend net_names [$input_net getName]
        }
    }
    return $removed
}

# CLK_SMP ROOT
# The root buffer sits at the controller's multiplexer output, beside the CLK_SMP pad.
set smp_mux_out [clock_cell_output [[block] findInst u_occ_smp.u_occ_mux.u_mux]]
set smp_root_net ""
foreach iterm [[$smp_mux_out getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match "clkroot_*" [[$iterm getInst] getName]]} {
        set smp_root_net [[clock_cell_output [$iterm getInst]] getNet]
    }
}
if {$smp_root_net eq ""} {
    error "no root buffer at the CLK_SMP multiplexer"
}

# GROUPS
# Groups by position, each with a leaf buffer at its centroid: a group is halved while it has more than 8 registers
# (the kit's fanout limit) or its registers span more than 400 um in half-perimeter. At the first trial a leaf net of
# 720 um gave 129 ps of clock slew at typical in the estimate, and one of 130 um gave 43 ps.
proc points_of {iterms} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $x $y [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]]
    }
    return $points
}

proc span_of {points} {
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc register_groups {iterms max_count max_span} {
    if {[llength $iterms] <= $max_count && [span_of [points_of $iterms]] <= $max_span} {
        return [list $iterms]
    }
    set groups {}
    foreach half [split_by_position $iterms 2] {
        lappend groups {*}[register_groups $half $max_count $max_span]
    }
    return $groups
}

# Where the registers lie so that 400 um give more than 8 groups, the span grows in steps of 100 um up to 700 um
# (about 129 ps at typical, under the 150 ps limit): a trial netlist of the die (synthesized without yosys's
# generic ABC pass) placed them so that 400 um gave 10 groups and the stage stopped.
foreach max_span {400.0 500.0 600.0 700.0} {
    set groups [register_groups $adc_clock_pins 8 $max_span]
    if {[llength $groups] <= 8} {
        break
    }
}
puts [format "adc clock: %d groups of at most %.0f um" [llength $groups] $max_span]
set leaves {}
foreach group $groups {
    set points [points_of $group]
    lassign [points_centroid $points] x y
    lappend leaves [list $group $points $x $y {*}[clock_buffer_for $points $x $y]]
}
if {[llength $leaves] > 8} {
    error "[llength $leaves] leaf buffers for the ADC input registers, more than the branch buffer's fanout of 8"
}

# BRANCH BUFFER
# The branch buffer goes where its longest feed to a leaf is shortest: the centre of the leaves' spread in the
# rotated coordinates x + y and x - y, in which Manhattan distance is the larger of the two differences.
set sums [lmap leaf $leaves {expr {[lindex $leaf 2] + [lindex $leaf 3]}}]
set differences [lmap leaf $leaves {expr {[lindex $leaf 2] - [lindex $leaf 3]}}]
set sum [expr {([tcl::mathfunc::max {*}$sums] + [tcl::mathfunc::min {*}$sums]) / 2.0}]
set difference [expr {([tcl::mathfunc::max {*}$differences] + [tcl::mathfunc::min {*}$differences]) / 2.0}]
set branch_x [expr {round(($sum + $difference) / 2.0)}]
set branch_y [expr {round(($sum - $difference) / 2.0)}]
set branch_loads [lmap leaf $leaves {list [lindex $leaf 2] [lindex $leaf 3] [pin_capacitance [lindex $leaf 4] A]}]
lassign [clock_buffer_for $branch_loads $branch_x $branch_y] branch_cell branch_load branch_wire
set branch [add_clock_buffer clkadc_branch $branch_cell $smp_root_net $branch_x $branch_y]
puts [format "adc clock: %s branch at (%.1f, %.1f) um from %s, load %.3f pF (%.0f um of wire)" $branch_cell \
    [um $branch_x] [um $branch_y] [$smp_root_net getName] $branch_load $branch_wire]

# LEAF BUFFERS
set placed [list [list $branch $branch_x $branch_y]]
set old_nets {}
set index 0
foreach leaf $leaves {
    lassign $leaf group points x y cell load wire
    set buffer [add_clock_buffer clkadc_leaf_$index $cell [[clock_cell_output $branch] getNet] $x $y]
    lappend placed [list $buffer $x $y]
    set leaf_net [[clock_cell_output $buffer] getNet]
    foreach iterm $group {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    puts [format "adc clock: %s leaf %d at (%.1f, %.1f) um drives %d registers, load %.3f pF (%.0f um of wire)" $cell \
        $index [um $x] [um $y] [llength $group] $load $wire]
    incr index
}
puts "adc clock: [remove_unloaded_clock_buffers [lsort -unique $old_nets]] tree buffers left without loads taken out"

# LEGALIZE
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach entry $placed {
    lassign $entry inst x y
    lassign [[clock_cell_output $inst] getAvgXY] ok px py
    puts [format "adc clock: %s legalized %.1f um from its place" [$inst getName] [um [expr {abs($px - $x) + abs($py - $y)}]]]
}

# EQUAL ARRIVALS
# The feeds from the branch buffer differ in length, and the leaves in load: at the first trials the leaves' latest
# registers lay up to 0.19 ns apart at slow. Each leaf ahead of the latest one is slowed in steps, each the one that
# leaves the smallest shortfall: its buffer one size smaller (steps of 20 to 50 ps), or a buffer or delay cell on its
# input (120 ps and more). A step may overshoot by 20 ps at most, and may not take the leaf's clock slew at slow past
# 0.15 ns (about 0.1 ns at typical). The balancing step then finds all 30 registers close together and delays them
# together at the branch buffer's input.
proc leaf_figures {buffer} {
    set latest 0.0
    set slew 0.0
    foreach iterm [[[clock_cell_output $buffer] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta_pin [get_name_of_iterm $iterm]]
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
    }
    return [list $latest $slew]
}

proc smaller_buffer {cell} {
    return [dict get {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 ""} $cell]
}

# One step on a leaf: {resize CELL} or {insert CELL}, applied, or taken back when undo is set. Returns the new cell
# of an insertion.
proc leaf_step {buffer step {undo ""}} {
    global adc_delay_count
    lassign $step kind cell
    if {$kind eq "resize"} {
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */[expr {$undo ne "" ? $undo : $cell}]] 0]
        # The estimator does not follow a resize by itself (EST-0104 at the next insertion).
        estimate_parasitics -placement
        return ""
    }
    if {$undo ne ""} {
        set inst_name [$undo getName]
        if {[[block] findInst $inst_name] ne $undo} {
            error "cannot find the inserted cell $inst_name again"
        }
        remove_buffers [list $inst_name]
        return ""
    }
    lassign [[$buffer findITerm A] getAvgXY] ok x y
    set name "clkadc_delay_$adc_delay_count"
    incr adc_delay_count
    return [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list [sta_pin "[$buffer getName]/A"]] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"]]
}

proc slow_leaf {buffer need} {
    set added_total 0.0
    while {$need - $added_total >= 0.02} {
        lassign [leaf_figures $buffer] before
        set steps {}
        set smaller [smaller_buffer [[$buffer getMaster] getName]]
        if {$smaller ne ""} {
            lappend steps [list resize $smaller]
        }
        foreach cell {sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
            lappend steps [list insert $cell]
        }
        set best ""
        set best_left [expr {$need - $added_total}]
        foreach step $steps {
            set master [[$buffer getMaster] getName]
            set inserted [leaf_step $buffer $step]
            lassign [leaf_figures $buffer] after slew
            leaf_step $buffer $step [expr {[lindex $step 0] eq "resize" ? $master : $inserted}]
            set left [expr {$need - $added_total - ($after - $before)}]
            if {$left >= -0.02 && abs($left) < abs($best_left) && $slew <= 0.15} {
                set best $step
                set best_left $left
            }
        }
        if {$best eq ""} {
            break
        }
        leaf_step $buffer $best
        lassign [leaf_figures $buffer] after
        set added_total [expr {$added_total + $after - $before}]
        puts [format "adc clock: %s: %s %s, %.3f ns added" [$buffer getName] {*}$best [expr {$after - $before}]]
    }
    return $added_total
}

set adc_delay_count 0
estimate_parasitics -placement
set leaf_buffers [lmap entry [lrange $placed 1 end] {lindex $entry 0}]
set target [tcl::mathfunc::max {*}[lmap buffer $leaf_buffers {lindex [leaf_figures $buffer] 0}]]
foreach buffer $leaf_buffers {
    set need [expr {$target - [lindex [leaf_figures $buffer] 0]}]
    if {$need >= 0.02} {
        puts [format "adc clock: %s: %.3f ns added of %.3f ns" [$buffer getName] [slow_leaf $buffer $need] $need]
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# INTO THE BALANCING WINDOW
# balance_clock gives a cell whose sinks all need delay the smallest of their needs, and each cell below it the rest.
# At the first full run the branch buffer got 0.423 of 0.462 ns, and every leaf whose rest came to 60 ps or more then
# got a buffer of 0.2 to 0.26 ns, which undid the equal arrivals. The branch buffer's input is therefore delayed here
# (add_clock_delay, flow/common/clock_balance.tcl) until the 30 registers lie in the middle of the 0.35 ns window
# below the latest CLK_SMP sink that flow/cts.tcl balances to, where balance_clock leaves them alone.
set map [clock_tree_map CLK_SMP]
set latest 0.0
dict for {sink pin} [dict get $map sink_pin] {
    set arrival [sink_arrival $pin $sink {}]
    if {$arrival ne ""} {
        set latest [expr {max($latest, $arrival)}]
    }
}
set adc_latest [tcl::mathfunc::max {*}[lmap iterm $adc_clock_pins {get_property [sta_pin [get_name_of_iterm $iterm]] arrival_max_rise}]]
set need [expr {$latest - 0.175 - $adc_latest}]
if {$need >= 0.06} {
    set added [add_clock_delay [sta_pin "[$branch getName]/A"] $need adc]
    puts [format "adc clock: branch input: %.3f ns added of %.3f ns, latest CLK_SMP sink at %.3f ns" $added $need $latest]
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
}

# RESULT AT SLOW
set arrivals {}
set slews {}
foreach iterm $adc_clock_pins {
    set pin [sta_pin [get_name_of_iterm $iterm]]
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
}
puts [format "adc clock: 30 registers at %.3f to %.3f ns at slow (spread %.3f ns), clock slew at most %.0f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
