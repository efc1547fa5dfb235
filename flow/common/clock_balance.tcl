# Clock-tree design steps around the tree builder, shared by both levels' clock-tree stage.
#
# 1. place_clock_gates: each clock gate moves to the centre of the registers it clocks before the trees are built,
#    so that its gated net is short and its subtree shallow. The tree builder treats clock gates as macro sinks
#    and builds a separate tree for each gated net; a gate left where synthesis' placement put it drove leaf nets
#    across the die (405 ps of clock slew at 17 ADC input registers at the first full pass).
# 2. buffer_clock_roots: a strong buffer right at each pad's core-side clock output and at each clock
#    multiplexer's output. The tree builder starts its buffers at the centre of the sinks, so the pad cell and the
#    multiplexer drove up to 900 um of wire themselves: 0.33 ns and 0.77 ns at slow, with 0.68 ns and 0.84 ns of
#    slew into the next buffer, which then took 0.4 ns more.
# 3. balance_clock: the tree builder balances gated against ungated branches by levels only (1.2 ns apart at the
#    first full pass). After the trees are built, every sink's arrival at the slow corner is read, and delay cells
#    go on the input of the highest tree cell below which every sink is early, until each sink lies within a
#    window below the latest one. The delay sits where a whole branch shares it, so few cells are added.

# Tree cells: the tree builder's buffers and inverters, delay cells, clock gates and the clock multiplexers.
proc clock_cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        return pad
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
            || [string match sg13g2_dlygate* $master]} {
        return buffer
    }
    if {[string match sg13g2_*lgcp_1 $master]} {
        return gate
    }
    if {[string match sg13g2_mux2_* $master] && [string match "*_mux.u_mux" [$inst getName]]} {
        return mux
    }
    return ""
}

# The output iterm of a tree cell (pad: its core-side output p2c).
proc clock_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Does an input iterm carry the clock through its cell (data inputs of gates and multiplexers do not)?
proc clock_input {iterm kind} {
    set pin [[$iterm getMTerm] getName]
    switch $kind {
        pad {return [expr {$pin eq "pad"}]}
        buffer {return [expr {$pin eq "A"}]}
        gate {return [expr {$pin eq "CLK"}]}
        mux {return [expr {$pin in {A0 A1}}]}
    }
    return 0
}

# The clock network from a port: tree cells by forward traversal, and the sink iterms (register, latch and macro
# clock pins) below each net. Returns a dict: cells (list of {inst input_iterm}), sinks (list of iterms).
proc clock_network {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set cells {}
    set sinks {}
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [clock_cell_kind $inst]
            if {$kind ne "" && [clock_input $iterm $kind]} {
                lappend cells [list $inst $iterm]
                set out [clock_cell_output $inst]
                if {$out ne ""} {
                    lappend queue [$out getNet]
                }
            } elseif {$kind eq ""} {
                lappend sinks $iterm
            }
        }
    }
    return [dict create cells $cells sinks $sinks]
}

# A timing pin by its database name: bus brackets in instance names are escaped for the query.
proc sta_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
    if {[llength $pin] != 1} {
        error "no single timing pin for $name"
    }
    return $pin
}

# 1. CLOCK GATES NEXT TO THEIR REGISTERS
# A gate with more than max_sinks registers is cloned first: its registers are split by repeated halving along the
# longer side of their spread, and each part gets its own gate with the same inputs. The tree builder then builds a
# short tree under each clone: one gate over the combiner's 1,135 registers took 7 buffer levels (1.2 ns at slow)
# below the gate.
proc split_by_position {iterms parts} {
    if {$parts <= 1 || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$spread_x >= $spread_y ? 1 : 2}]
    set keyed [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [$iterm getAvgXY] $index]}]]
    set half [expr {[llength $keyed] / 2}]
    set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
    set second [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
    set left [expr {$parts / 2}]
    return [concat [split_by_position $first $left] [split_by_position $second [expr {$parts - $left}]]]
}

proc clone_clock_gates {max_sinks} {
    set clones 0
    foreach inst [[block] getInsts] {
        if {[clock_cell_kind $inst] ne "gate" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set out [clock_cell_output $inst]
        if {$out eq ""} {
            continue
        }
        set net [$out getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $max_sinks} {
            continue
        }
        set parts [expr {int(pow(2, ceil(log(double([llength $loads]) / $max_sinks) / log(2))))}]
        set groups [split_by_position $loads $parts]
        set n 0
        foreach group [lrange $groups 1 end] {
            incr n
            set name "[$inst getName]_clone$n"
            set clone [odb::dbInst_create [block] [$inst getMaster] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set clone_net [odb::dbNet_create [block] "${name}_gclk"]
            [$clone findITerm [[$out getMTerm] getName]] connect $clone_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $clone_net
            }
            $clone setLocation {*}[lrange [[lindex $group 0] getAvgXY] 1 2]
            $clone setPlacementStatus PLACED
            incr clones
        }
        puts [format "clone_clock_gates: %s had %d registers, now %d gates" [$inst getName] [llength $loads] $parts]
    }
    puts "clone_clock_gates: $clones clones"
}

# Each gate that is not fixed moves to the register nearest the centroid of its loads; detailed placement then
# legalizes it.
proc place_clock_gates {} {
    set moved 0
    foreach inst [[block] getInsts] {
        if {[clock_cell_kind $inst] ne "gate" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set out [clock_cell_output $inst]
        if {$out eq ""} {
            continue
        }
        set sx 0.0
        set sy 0.0
        set n 0
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                if {$ok} {
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    incr n
                }
            }
        }
        if {$n == 0} {
            continue
        }
        # The gate goes to the register nearest the centroid: the centroid itself can fall on an SRAM or the bank,
        # and legalization then moved a gate hundreds of um away (0.12 pF on its clock input at the first run).
        set cx [expr {$sx / $n}]
        set cy [expr {$sy / $n}]
        set best ""
        set best_d 1e18
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                continue
            }
            lassign [$load getLocation] x y
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$d < $best_d} {
                set best_d $d
                set best [list $x $y]
            }
        }
        if {$best eq ""} {
            continue
        }
        $inst setLocation {*}$best
        incr moved
    }
    puts "place_clock_gates: $moved clock gates moved to the centroid of their registers"
}

# 1b. TREE BUFFERS NEXT TO THEIR LOADS
# The tree builder can leave a branch's buffers far from the loads that they drive: in the die's trial of c3ad552
# it put the first buffer of SCLK's gate tree at (791, 1125) um and its two children near (900, 1200) um, while the
# five gates that they drive stand at (1200 to 1290, 1500 to 1720) um; the path ran 500 um away and back, a local
# buffer was then needed for slew, and those gates' registers were SCLK's latest (3.60 ns routed, against 3.06 ns
# for its earliest). Bottom-up, each tree-builder buffer whose loads lie within max_span_um of each other in x and
# y, and whose own place is more than min_move_um from the centre of their bounding box, moves to that centre. A
# parent whose children have so gathered follows them. Balancing by insertion comes after and evens out the branches.
proc relocate_clock_buffers {max_span_um min_move_um} {
    set buffers {}
    foreach inst [[block] getInsts] {
        if {[string match clkbuf_* [$inst getName]] && [is_tree_cell $inst]} {
            lappend buffers $inst
        }
    }
    # Depth above the registers: 1 for a buffer with no tree-builder buffer among its loads.
    set depth [dict create]
    foreach inst $buffers {
        clock_buffer_depth $inst depth
    }
    set order [lsort -integer -index 1 [lmap inst $buffers {list $inst [dict get $depth [$inst getName]]}]]
    set moved 0
    foreach entry $order {
        set inst [lindex $entry 0]
        set out [clock_cell_output $inst]
        if {$out eq ""} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set xs {}
                break
            }
            set box [$load getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] == 0} {
            continue
        }
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {$span > [dbu $max_span_um]} {
            continue
        }
        set cx [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
        set cy [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
        set box [$inst getBBox]
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($bx - $cx) + abs($by - $cy) <= [dbu $min_move_um]} {
            continue
        }
        $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
        puts [format "relocate_clock_buffers: %s from (%.0f, %.0f) to (%.0f, %.0f) um" [$inst getName] \
            [um $bx] [um $by] [um $cx] [um $cy]]
        incr moved
    }
    puts "relocate_clock_buffers: $moved buffers moved"
    return $moved
}
proc clock_buffer_depth {inst depth_var} {
    upvar $depth_var depth
    set name [$inst getName]
    if {[dict exists $depth $name]} {
        return [dict get $depth $name]
    }
    set d 1
    set out [clock_cell_output $inst]
    if {$out ne ""} {
        foreach iterm [[$out getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkbuf_* [$load getName]] && [is_tree_cell $load]} {
                set d [expr {max($d, 1 + [clock_buffer_depth $load depth])}]
            }
        }
    }
    dict set depth $name $d
    return $d
}

# 2. ROOT BUFFERS
# A buffer right at the driver of every net driven by a pad's clock output or a clock multiplexer, which takes all
# of that net's loads. The buffer is placed at the driver pin; detailed placement puts it on the nearest free site.
proc buffer_clock_roots {ports {cell sg13g2_buf_16}} {
    set count 0
    foreach port $ports {
        set network [clock_network $port]
        foreach pair [dict get $network cells] {
            lassign $pair inst input
            set kind [clock_cell_kind $inst]
            if {$kind ni {pad mux}} {
                continue
            }
            set out [clock_cell_output $inst]
            set net [$out getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads [get_name_of_iterm $iterm]
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            # A net already driving one root buffer of this kind next to its driver needs none.
            if {[llength $loads] == 1 && [string match "clkroot_*" [lindex [split [lindex $loads 0] /] 0]]} {
                continue
            }
            lassign [$out getAvgXY] ok x y
            set name "clkroot_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
            set root_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [lmap p $loads {sta_pin $p}] \
                -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"]]
            puts [format "buffer_clock_roots: %s at %s (%s) drives %d loads" $cell [$inst getName] $kind [llength $loads]]
            incr count
            incr count [repeat_clock_trunk [clock_cell_output $root_buffer] $cell $name]
            bypass_single_buffers [$out getNet]
        }
    }
    puts "buffer_clock_roots: $count root buffers"
}

# The tree builder buffered each pad's net before the root buffer and repeaters stood: its buffers that now drive a
# single load right behind them add delay and nothing else (0.26 ns on the CLK_CORE trunk). Follow the net through
# the root buffer and repeaters, and take out every tree-builder buffer (clkbuf_*) that drives one load: its load
# joins the buffer's input net.
proc bypass_single_buffers {net} {
    set removed 0
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[string match clkroot_* $name] || [string match clktrunk_* $name]} {
                lappend queue [[clock_cell_output $inst] getNet]
                continue
            }
            if {![string match clkbuf_* $name] || [clock_cell_kind $inst] ne "buffer"} {
                continue
            }
            set out [clock_cell_output $inst]
            set loads [lmap it [[$out getNet] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
            if {[llength $loads] != 1} {
                continue
            }
            set out_net [$out getNet]
            [lindex $loads 0] disconnect
            [lindex $loads 0] connect $current
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr removed
            # The load may be another single-load buffer: look at this net again.
            lappend queue $current
            break
        }
    }
    if {$removed} {
        puts "bypass_single_buffers: $removed tree-builder buffers with one load taken out behind [$net getName]"
    }
}

# Repeaters along a long root net: the loads are grouped where they lie within 150 um of each other, and each group
# farther than 400 um from the driver gets a chain of buffers at most 400 um apart on the straight line to its
# centre. With the estimate's clock wire (2.5 ohm/um), 900 um driven by one buffer cost 0.6 ns at slow; 250 um
# segments cost 0.146 ns each and 400 um segments about 0.17 ns.
proc repeat_clock_trunk {out cell tag} {
    set net [$out getNet]
    lassign [$out getAvgXY] ok dx dy
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] gx gy members
            if {abs($gx - $x) + abs($gy - $y) < [dbu 150.0]} {
                lset groups $g [list $gx $gy [concat $members [list $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    # Only trunks get repeaters: a net whose loads lie in three places at most (a pad's net to the controllers).
    # A multiplexer's output, whose loads are spread over the core, is left to the tree builder.
    if {[llength $groups] > 3} {
        return 0
    }
    set added 0
    set k 0
    foreach group $groups {
        lassign $group gx gy members
        set cx 0.0
        set cy 0.0
        foreach iterm $members {
            lassign [$iterm getAvgXY] ok x y
            set cx [expr {$cx + double($x) / [llength $members]}]
            set cy [expr {$cy + double($y) / [llength $members]}]
        }
        set distance [um [expr {abs($cx - $dx) + abs($cy - $dy)}]]
        if {$distance <= 400.0} {
            continue
        }
        set segments [expr {int(ceil($distance / 400.0))}]
        set pins [lmap iterm $members {get_name_of_iterm $iterm}]
        # From the far end back to the driver: each buffer takes the loads (or the previous buffer) beyond it.
        for {set i [expr {$segments - 1}]} {$i >= 1} {incr i -1} {
            set x [expr {$dx + ($cx - $dx) * $i / $segments}]
            set y [expr {$dy + ($cy - $dy) * $i / $segments}]
            set name "clktrunk_${tag}_${k}_$i"
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [lmap p $pins {sta_pin $p}] \
                -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"]]
            set pins [list "[$buffer getName]/A"]
            incr added
        }
        puts [format "repeat_clock_trunk: %d repeaters over %.0f um from %s" [expr {$segments - 1}] $distance [[$out getInst] getName]]
        incr k
    }
    return $added
}

# The kit's Liberty limits every output to a fanout of 8, clock buffers included. Where the tree builder's levels
# collapse (a gated net whose registers lie within one buffer distance), one buffer drove 32 buffers of the level
# below (0.72 pF). Each tree buffer with more than 8 loads gets its loads split by position into groups of at most
# 7, each behind a buffer of the same master at the group's centre; the balancing step then evens out the level
# this adds.
proc split_clock_fanout {ports {limit 8}} {
    set split 0
    foreach port $ports {
        set network [clock_network $port]
        foreach pair [dict get $network cells] {
            lassign $pair inst input
            if {[clock_cell_kind $inst] ne "buffer"} {
                continue
            }
            set out [clock_cell_output $inst]
            if {$out eq ""} {
                continue
            }
            set loads [lmap it [[$out getNet] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
            if {[llength $loads] <= $limit} {
                continue
            }
            set parts [expr {int(ceil([llength $loads] / 7.0))}]
            set master [[$inst getMaster] getName]
            set k 0
            foreach group [split_by_position $loads $parts] {
                set sx 0.0
                set sy 0.0
                foreach iterm $group {
                    lassign [$iterm getAvgXY] ok x y
                    set sx [expr {$sx + double($x) / [llength $group]}]
                    set sy [expr {$sy + double($y) / [llength $group]}]
                }
                set name "clksplit_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$k"
                insert_buffer -buffer_cell $master -load_pins [lmap it $group {sta_pin [get_name_of_iterm $it]}] \
                    -location [list [um $sx] [um $sy]] -buffer_name $name -net_name "${name}_net"
                incr k
            }
            puts [format "split_clock_fanout: %s drove %d loads, now %d buffers" [$inst getName] [llength $loads] $k]
            incr split
        }
    }
    puts "split_clock_fanout: $split buffers split"
}

# A clock gate (sg13g2_lgcp_1 or sg13g2_slgcp_1, the kit's only gates) is a weak driver. Where its registers lie in
# groups on both sides of an SRAM, it stays with one group and the tree builder starts the gate's tree at the
# groups' centre, so the gate drove the whole trunk itself: the die's snap_rd_data gate was 306 um from its tree's
# first buffer and drove 0.23 pF of routed wire, and those clock pins were the die's latest at 4.34 ns at slow
# (run of commit 56a4152). A gate with a load farther than reach_um gets a buffer right at its output, which takes
# all its loads. The buffer is a sg13g2_buf_8 (9 fF input): behind a sg13g2_buf_16 (18 fF) the gate still took
# 0.41 ns at the fast corner in the die's trial of commit 30a5d33.
proc buffer_far_clock_gates {reach_um {cell sg13g2_buf_8}} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[clock_cell_kind $inst] ne "gate"} {
            continue
        }
        set out [clock_cell_output $inst]
        if {$out eq ""} {
            continue
        }
        lassign [$out getAvgXY] ok dx dy
        set loads [lmap it [[$out getNet] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
        set far 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
        }
        if {$far <= [dbu $reach_um]} {
            continue
        }
        set name "clkgate_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]"
        insert_buffer -buffer_cell $cell -load_pins [lmap it $loads {sta_pin [get_name_of_iterm $it]}] \
            -location [list [um $dx] [um $dy]] -buffer_name $name -net_name "${name}_net"
        puts [format "buffer_far_clock_gates: %s drove a load %.0f um away" [$inst getName] [um $far]]
        incr count
    }
    puts "buffer_far_clock_gates: $count gates buffered"
    return $count
}

# 3. BALANCE BY INSERTION
# A sink's clock arrival at the slow corner, on the active edge (a falling-edge register counts from the falling
# edge). Sinks with no arrival in the loaded mode are left out. Extra offsets (the bank's own insertion behind its
# clock pin) come from the dict offsets, by pin name.
proc sink_arrival {pin pin_name offsets} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        return ""
    }
    set arrival $rise
    if {$rise > $fall} {
        set half [sta::time_sta_ui [lindex [[lindex $clocks 0] waveform] 1]]
        set arrival [expr {$rise - $half}]
    }
    if {[dict exists $offsets $pin_name]} {
        set arrival [expr {$arrival + [dict get $offsets $pin_name]}]
    }
    return $arrival
}

# The tree above every sink: for each tree cell, its parent tree cell (through its clock input's net driver) and
# the sinks below it. Returns dict {cells: inst name -> input pin name, children: name -> child names,
# sinks_below: name -> sink pin names, roots: top cells}.
proc clock_tree_map {port} {
    set network [clock_network $port]
    set input [dict create]
    set parent [dict create]
    foreach pair [dict get $network cells] {
        lassign $pair inst iterm
        dict set input [$inst getName] [get_name_of_iterm $iterm]
        # The driver of the cell's clock input (a pad's pin is in and out: the pad is not its own driver).
        set driver ""
        foreach it [[$iterm getNet] getITerms] {
            if {[$it isOutputSignal] && [$it getInst] ne $inst} {
                set driver [[$it getInst] getName]
            }
        }
        dict set parent [$inst getName] $driver
    }
    # Sinks are the clock pins of registers, latches and macros; other loads on a clock net (a bond pad's pin on
    # the port's net) are not.
    # Names with bus brackets do not survive a get_pins query, so sinks are matched to timing pins by database
    # handle; sink_pin maps each sink's key to its timing pin.
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [sta::sta_to_db_pin $pin] $pin
    }
    set sink_parent [dict create]
    set sink_pin [dict create]
    foreach iterm [dict get $network sinks] {
        if {[dict exists $clock_pins $iterm]} {
            dict set sink_pin [get_name_of_iterm $iterm] [dict get $clock_pins $iterm]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            dict set sink_pin [get_name_of_iterm $iterm] [sta_pin [get_name_of_iterm $iterm]]
        } else {
            continue
        }
        set driver ""
        foreach it [[$iterm getNet] getITerms] {
            if {[$it isOutputSignal]} {
                set driver [[$it getInst] getName]
            }
        }
        dict set sink_parent [get_name_of_iterm $iterm] $driver
    }
    return [dict create input $input parent $parent sink_parent $sink_parent sink_pin $sink_pin]
}

# 3a. LATE GATES MOVE UP (die)
# Balancing delays every sink to the latest one, so one deep gated branch sets the whole tree's insertion. In the
# die's trial of the spread limit on c3ad552's placement, the gate of cfg_tmax (24 registers, three buffer levels
# below it, 580 um of wire back and forth) was the latest sink at 3.552 ns, and balancing lifted CLK_CORE to 3.108
# to 3.547 ns. Before balancing, each clock gate with a register later than the given percentile of the clock's
# register arrivals plus 0.05 ns moves its CLK pin to the output net of a tree buffer two to four levels up its own
# path, where the estimate brings its registers closest to that bound: the buffer's arrival, plus 0.05 ns, plus
# 0.35 ns per mm to the gate (the die's routed tree nets, as in flow/eco_trim.tcl). The new driver must have fanout
# left under the kit's limit of 8, the old one must keep another load, and the gain must reach 0.05 ns. Root,
# trunk and branch buffers stay as they are. Returns the number of gates moved.
proc move_late_gates {port percentile} {
    estimate_parasitics -placement
    set map [clock_tree_map $port]
    set input [dict get $map input]
    set parent [dict get $map parent]
    set sink_parent [dict get $map sink_parent]
    set sink_pin [dict get $map sink_pin]
    set arrival [dict create]
    foreach sink [dict keys $sink_parent] {
        if {[[[[block] findInst [file dirname $sink]] getMaster] isBlock]} {
            continue
        }
        set a [sink_arrival [dict get $sink_pin $sink] $sink {}]
        if {$a ne ""} {
            dict set arrival $sink $a
        }
    }
    set sorted [lsort -real [dict values $arrival]]
    if {[llength $sorted] == 0} {
        return 0
    }
    set bound [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    puts [format "move_late_gates %s: %d registers, %.3f to %.3f ns, %.0fth percentile %.3f ns" $port \
        [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {100 * $percentile}] $bound]
    set below [dict create]
    dict for {sink a} $arrival {
        set cell [dict get $sink_parent $sink]
        while {$cell ne "" && [dict exists $input $cell]} {
            dict lappend below $cell $sink
            set cell [dict get $parent $cell]
        }
    }
    set per_um [expr {0.35 / 1000.0}]
    set moved 0
    foreach cell [dict keys $input] {
        set inst [[block] findInst $cell]
        if {[clock_cell_kind $inst] ne "gate" || [string match "u_occ_*" $cell] || ![dict exists $below $cell]} {
            continue
        }
        set late 0.0
        set early 1e9
        foreach sink [dict get $below $cell] {
            set late [expr {max($late, [dict get $arrival $sink])}]
            set early [expr {min($early, [dict get $arrival $sink])}]
        }
        if {$late <= $bound + 0.05} {
            continue
        }
        set old [dict get $parent $cell]
        if {$old eq "" || [load_count [[clock_cell_output [[block] findInst $old]] getNet]] < 2} {
            continue
        }
        set clk_pin [dict get $input $cell]
        set clk_arrival [get_property [sta_pin $clk_pin] arrival_max_rise]
        lassign [[[block] findInst $cell] getLocation] gx gy
        set best ""
        set best_gain 0.0
        set best_outside [expr {$late - $bound}]
        set up [dict get $parent $old]
        for {set level 2} {$level <= 4 && $up ne ""} {incr level} {
            set up_inst [[block] findInst $up]
            if {[clock_cell_kind $up_inst] ne "buffer" || [regexp {^(clkroot|clktrunk|clkbranch)} $up]} {
                break
            }
            set out [clock_cell_output $up_inst]
            lassign [$up_inst getLocation] ux uy
            set distance_um [um [expr {abs($ux - $gx) + abs($uy - $gy)}]]
            set estimate [expr {[get_property [sta_pin [get_name_of_iterm $out]] arrival_max_rise] + 0.05 + \
                $per_um * $distance_um}]
            set gain [expr {$clk_arrival - $estimate}]
            set outside [expr {max(0.0, $late - $gain - $bound)}]
            if {$gain >= 0.05 && [load_count [$out getNet]] < 8 && $outside < $best_outside - 0.01} {
                set best $up
                set best_gain $gain
                set best_outside $outside
            }
            set up [dict get $parent $up]
        }
        if {$best eq ""} {
            puts [format "move_late_gates: %s at %.3f ns: no buffer above with a gain of 0.05 ns and fanout left" \
                $cell $late]
            continue
        }
        set iterm [[block] findITerm $clk_pin]
        set new_net [[clock_cell_output [[block] findInst $best]] getNet]
        $iterm disconnect
        $iterm connect $new_net
        puts [format "move_late_gates: %s (registers %.3f to %.3f ns) from %s to %s, estimated gain %.3f ns" \
            $cell $early $late $old $best $best_gain]
        incr moved
    }
    puts "move_late_gates $port: $moved gates moved"
    return $moved
}

# Delay chain in front of one pin, measured at the slow corner: cells longest first, each kept when its added
# delay does not overshoot the remaining need by more than 40 ps. Returns the delay added.
proc add_clock_delay {pin need tag {headroom 0.0}} {
    global clock_delay_count
    if {![info exists clock_delay_count]} {
        set clock_delay_count 0
    }
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
    set added_total 0.0
    set iterm [sta::sta_to_db_pin $pin]
    for {set n 0} {$need - $added_total >= 0.06 && $n < 12} {incr n} {
        set before [get_property $pin arrival_max_rise]
        lassign [$iterm getAvgXY] ok x y
        set kept 0
        foreach cell $cells {
            set name "clkdly_${tag}_$clock_delay_count"
            set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
                -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"]]
            # The resizer estimates the new nets' parasitics as it inserts (checked: the same figure as after a full
            # estimate, at 1/20 of the time).
            set added [expr {[get_property $pin arrival_max_rise] - $before}]
            # The shortest cell is kept even past the need, as long as no sink below goes past the latest one
            # (headroom): 0.23 ns missing at a register on a loaded leaf net was otherwise left, every cell adding
            # more than that there.
            set last [expr {$cell eq [lindex $cells end]}]
            if {$added <= $need - $added_total + 0.04 || ($last && $added <= $headroom - $added_total)} {
                set added_total [expr {$added_total + $added}]
                incr clock_delay_count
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
    return $added_total
}

# Balance the tree of one clock port: every sink within `window` ns below the latest sink's arrival.
# Returns the dict of figures {sinks latest earliest cells}.
# passes: how many times the arrivals are read and delay added; latest_cap, if given, is the latest arrival to
# balance to (a later sink is reported, not followed), so that a pass after timing repair keeps the first target.
proc balance_clock {port tag window {offsets {}} {passes 3} {latest_cap ""}} {
    estimate_parasitics -placement
    set inserted 0
    # Each pass reads the arrivals again, since a delay cell changes its neighbours' loads and the first pass's
    # bookkeeping then misses by up to 0.3 ns on a few sinks. Each pass ends with the new cells legalized: at the
    # first full run of these steps, legalization after the last pass left a delay cell 300 um from the clock gate
    # it fed, 0.47 ns late.
    for {set pass 1} {$pass <= $passes} {incr pass} {
    set map [clock_tree_map $port]
    set input [dict get $map input]
    set parent [dict get $map parent]
    set sink_parent [dict get $map sink_parent]
    set sink_pin [dict get $map sink_pin]
    set arrival [dict create]
    foreach sink [dict keys $sink_parent] {
        set a [sink_arrival [dict get $sink_pin $sink] $sink $offsets]
        if {$a ne ""} {
            dict set arrival $sink $a
        }
    }
    if {[dict size $arrival] == 0} {
        error "balance_clock $port: no sink with an arrival"
    }
    set values [dict values $arrival]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$pass == 1} {
        set latest [tcl::mathfunc::max {*}$values]
        if {$latest_cap ne "" && $latest > $latest_cap} {
            puts [format "balance_clock %s: latest sink at %.3f ns, balanced to %.3f ns" $port $latest $latest_cap]
            set latest $latest_cap
        }
        set low [expr {$latest - $window}]
        # The latest sinks name the branch that sets the insertion.
        set order [lsort -real -decreasing -index 1 [lmap {k v} $arrival {list $k $v}]]
        foreach entry [lrange $order 0 4] {
            puts [format "  latest: %s %.3f ns" {*}$entry]
        }
    }
    puts [format "balance_clock %s pass %d: %d sinks, %.3f to %.3f ns at slow before; window %.2f ns" \
        $port $pass [dict size $arrival] $earliest $latest $window]
    # Sinks below each tree cell, and each cell's children, for a top-down pass.
    set below [dict create]
    set children [dict create]
    dict for {sink a} $arrival {
        set cell [dict get $sink_parent $sink]
        while {$cell ne "" && [dict exists $input $cell]} {
            dict lappend below $cell $sink
            set cell [dict get $parent $cell]
        }
    }
    dict for {cell p} $parent {
        if {[dict exists $below $cell]} {
            dict lappend children $p $cell
        }
    }
    # Need of each sink: how far it lies below the window; added_below: what this pass has put above it.
    set need [dict create]
    set added_below [dict create]
    dict for {sink a} $arrival {
        dict set added_below $sink 0.0
        dict set need $sink [expr {max(0.0, $low - $a)}]
        # A sink with an offset (the bank's clock pin, counted with the bank's latest insertion) is taken to 50 ps
        # below the latest sink, so that the bank's own spread falls inside the window.
        if {[dict exists $offsets $sink]} {
            dict set need $sink [expr {max(0.0, $latest - 0.05 - $a)}]
        }
    }
    # Top-down: a cell whose sinks all still need delay takes the smallest need on its clock input. Pads and
    # multiplexers take none: their input is the port or the other clock.
    set queue {}
    dict for {cell p} $parent {
        if {![dict exists $input $p] && [dict exists $below $cell]} {
            lappend queue $cell
        }
    }
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [[block] findInst $cell]
        set kind [clock_cell_kind $inst]
        set smallest 1e9
        set headroom 1e9
        foreach sink [dict get $below $cell] {
            set smallest [expr {min($smallest, [dict get $need $sink])}]
            set headroom [expr {min($headroom, $latest - 0.05 - [dict get $arrival $sink] - [dict get $added_below $sink])}]
        }
        if {$smallest >= 0.06 && $kind in {buffer gate}} {
            set added [add_clock_delay [sta_pin [dict get $input $cell]] $smallest $tag $headroom]
            puts [format "  %s: %.3f ns added of %.3f ns, for %d sinks" $cell $added $smallest [llength [dict get $below $cell]]]
            if {$added > 0} {
                incr inserted
                foreach sink [dict get $below $cell] {
                    dict set need $sink [expr {[dict get $need $sink] - $added}]
                    dict set added_below $sink [expr {[dict get $added_below $sink] + $added}]
                }
            }
        }
        if {[dict exists $children $cell]} {
            lappend queue {*}[dict get $children $cell]
        }
    }
    # Sinks that still need delay sit directly on a net shared with later sinks: their own clock pin takes it.
    # (Needs under 60 ps are left: the window then reads window + 0.06 ns at most.)
    dict for {sink n} $need {
        if {$n >= 0.06} {
            set room [expr {$latest - 0.05 - [dict get $arrival $sink] - [dict get $added_below $sink]}]
            set added [add_clock_delay [dict get $sink_pin $sink] $n $tag $room]
            puts [format "  %s: %.3f ns added of %.3f ns at the clock pin" $sink $added $n]
            if {$added > 0} {
                incr inserted
                dict set need $sink [expr {$n - $added}]
            }
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
    }
    estimate_parasitics -placement
    set after {}
    set early {}
    dict for {sink a} $arrival {
        set b [sink_arrival [dict get $sink_pin $sink] $sink $offsets]
        if {$b ne ""} {
            lappend after $b
            lappend early [list $sink $b]
        }
    }
    foreach entry [lrange [lsort -real -index 1 $early] 0 4] {
        puts [format "  earliest after: %s %.3f ns" {*}$entry]
    }
    set latest_after [tcl::mathfunc::max {*}$after]
    set earliest_after [tcl::mathfunc::min {*}$after]
    puts [format "balance_clock %s: %d delay points; %.3f to %.3f ns at slow after (skew %.3f ns)" \
        $port $inserted $earliest_after $latest_after [expr {$latest_after - $earliest_after}]]
    return [dict create sinks [llength $after] latest $latest_after earliest $earliest_after points $inserted \
        target $latest]
}

# 4. LOCAL BUFFERS AT FAR CLOCK PINS
# Sign-off limits the slew at every clock pin to 150 ps at the typical corner. The pins over it sat at the far end
# of long leaf nets: leaf buffers that the tree builder put over an SRAM and the legalizer moved to the SRAM's edge
# (up to 740 um from their registers across the west SRAM rows), and gated groups spread across the core (die ECO
# rerun of commit 38acdc2: 8 pins, 160 to 240 ps). Here every register, latch and clock-gate clock pin whose slew
# at the slow corner is over `threshold` ns is grouped with the like pins of its net within 60 um of it, and the
# group gets a sg13g2_buf_8 at its centroid, where the long wire then ends on one input. At slow the slew of these
# pins is 1.25 to 1.3 times the typical one (read on the rerun's final die), so 0.16 ns at slow stands for about
# 125 ps at typical. A group within 100 um of its driver is left alone: its slew has another cause.
# Returns the number of buffers.
proc localize_clock_pins {threshold} {
    set reach [dbu 60]
    set count 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && \
                    [regexp {^sg13g2_(s?dfr|sdfbb|dl[hl]|s?lgcp)} [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![llength $loads]} {
            continue
        }
        set over {}
        set pins [dict create]
        foreach iterm $loads {
            set pin [sta_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            dict set pins $iterm $pin
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $threshold} {
                lappend over $iterm
            }
        }
        if {![llength $over]} {
            continue
        }
        set group {}
        set sx 0
        set sy 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            foreach other $over {
                lassign [$other getAvgXY] ok ox oy
                if {abs($x - $ox) + abs($y - $oy) <= $reach} {
                    lappend group $iterm
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    break
                }
            }
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
        lassign [$driver getAvgXY] ok dx dy
        if {abs($cx - $dx) + abs($cy - $dy) < [dbu 100]} {
            puts "localize_clock_pins: [$net getName]: [llength $over] pins over $threshold ns within 100 um of the driver, left"
            continue
        }
        set name "clkloc_$count"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $group {dict get $pins $iterm}] \
            -location [list [um $cx] [um $cy]] -buffer_name $name -net_name "${name}_net"
        puts [format "localize_clock_pins: %s: %d pins behind %s at (%.1f, %.1f) um" [$net getName] [llength $group] \
            $name [um $cx] [um $cy]]
        incr count
    }
    return $count
}
