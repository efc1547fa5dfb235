# Die, clock-tree stage: its own versions of steps 3a and 4 of flow/common/clock_balance.tcl, sourced by
# flow/die/cts.tcl after the bank's branch is joined. flow/common/clock_balance.tcl stays as the bank signed off with
# it, so that the bank's clock-tree stage and its inputs are unchanged; flow/cts.tcl calls the steps by name.

# A. FEEDS FOR LATE GATES (the die's step 3a)
# Step 3a of flow/common/clock_balance.tcl connects a late gate to a tree buffer two to four levels up, so the
# moved gate's wire, often 500 to 950 um, loads that buffer and every branch below it: in the full run of 97828b7
# three clones of u_centroid's gate moved onto clkbuf_3_7_0_clk_core, and the clone left on its leaf buffer became
# the latest sink (3.673 ns); with the bound at 3.25 ns, 57 gates moved and the latest rose to 4.092 ns. In the die
# each late gate instead gets a feed of its own: a chain of sg13g2_buf_8 that starts beside a tree buffer higher up
# its own path, so that this buffer sees one input pin, with repeaters at most 400 um apart up to the gate. Up to
# seven gates within 200 um of each other share a feed (the kit's fanout limit of 8, as for the tree's leaf
# clusters). A gate is late when one of its registers lies above `bound` ns at slow
# (placement estimate). The feed point is the buffer on the gate's path below the clock's multiplexer (the root and
# trunk buffers included, the bank's branch and other feeds not) with fanout left under the kit's limit of 8 that
# gives the earliest estimate: its arrival, plus 0.10 ns per buffer of the chain, plus 0.35 ns per mm (the die's
# routed tree nets, as in flow/eco_trim.tcl). A feed adds one sg13g2_buf_8 input (9 fF) beside its feed point. The
# feed must gain 0.05 ns on the gate's present clock arrival, as a move of step 3a must. Returns the number of
# gates fed.
proc feed_late_gates {port bound} {
    estimate_parasitics -placement
    set map [clock_tree_map $port]
    set input [dict get $map input]
    set parent [dict get $map parent]
    set sink_parent [dict get $map sink_parent]
    set sink_pin [dict get $map sink_pin]
    set latest [dict create]
    dict for {sink cell} $sink_parent {
        if {[[[[block] findInst [file dirname $sink]] getMaster] isBlock]} {
            continue
        }
        set a [sink_arrival [dict get $sink_pin $sink] $sink {}]
        if {$a eq ""} {
            continue
        }
        while {$cell ne "" && [dict exists $input $cell]} {
            if {![dict exists $latest $cell] || [dict get $latest $cell] < $a} {
                dict set latest $cell $a
            }
            set cell [dict get $parent $cell]
        }
    }
    # Late gates, latest first.
    set late {}
    dict for {cell a} $latest {
        set inst [[block] findInst $cell]
        if {[clock_cell_kind $inst] ne "gate" || [string match "u_occ_*" $cell] || $a <= $bound} {
            continue
        }
        if {[string match "clkfeed_*" [dict get $parent $cell]]} {
            continue
        }
        lappend late [list $cell $a]
    }
    set late [lsort -real -decreasing -index 1 $late]
    puts [format "feed_late_gates %s: %d gates with a register above %.3f ns" $port [llength $late] $bound]
    # Groups of at most seven gates within 200 um of the group's first gate.
    set groups {}
    foreach entry $late {
        set cell [lindex $entry 0]
        lassign [[[block] findInst $cell] getLocation] x y
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] gx gy members
            if {abs($gx - $x) + abs($gy - $y) <= [dbu 200] && [llength $members] < 7} {
                lset groups $g [list $gx $gy [concat $members [list $cell]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $cell]]
        }
    }
    set per_um [expr {0.35 / 1000.0}]
    set fed 0
    set k 0
    foreach group $groups {
        lassign $group gx gy members
        set cx 0.0
        set cy 0.0
        set clk_arrival 1e9
        set group_latest 0.0
        foreach cell $members {
            lassign [[[block] findInst $cell] getLocation] x y
            set cx [expr {$cx + double($x) / [llength $members]}]
            set cy [expr {$cy + double($y) / [llength $members]}]
            set a [get_property [sta_pin [dict get $input $cell]] arrival_max_rise]
            set clk_arrival [expr {min($clk_arrival, $a)}]
            set group_latest [expr {max($group_latest, [dict get $latest $cell])}]
        }
        # Ancestors of the group's latest gate, up to the root, trunk or branch buffers.
        set best ""
        set best_estimate 1e9
        set best_n 0
        set up [dict get $parent [lindex $members 0]]
        while {$up ne ""} {
            set up_inst [[block] findInst $up]
            if {[clock_cell_kind $up_inst] ne "buffer"} {
                break
            }
            set out [clock_cell_output $up_inst]
            if {[load_count [$out getNet]] < 8 && ![regexp {^(clkbranch|clkfeed)} $up]} {
                lassign [$out getAvgXY] ok ux uy
                set distance_um [um [expr {abs($ux - $cx) + abs($uy - $cy)}]]
                set n [expr {max(1, int(ceil($distance_um / 400.0)))}]
                set estimate [expr {[get_property [sta_pin [get_name_of_iterm $out]] arrival_max_rise] + \
                    0.10 * $n + $per_um * $distance_um}]
                if {$estimate < $best_estimate} {
                    set best $up
                    set best_estimate $estimate
                    set best_n $n
                }
            }
            set up [dict get $parent $up]
        }
        if {$best eq "" || $best_estimate > $clk_arrival - 0.05} {
            puts [format "feed_late_gates: %s (%d gates, registers to %.3f ns, clock at %.3f ns): no feed gains 0.05 ns" \
                [lindex $members 0] [llength $members] $group_latest $clk_arrival]
            continue
        }
        # The gates join the feed point's net; the chain is then inserted from the far end back, each buffer taking
        # the loads beyond it, the last one beside the feed point.
        set out [clock_cell_output [[block] findInst $best]]
        set feed_net [$out getNet]
        lassign [$out getAvgXY] ok dx dy
        set pins {}
        foreach cell $members {
            set iterm [[block] findITerm [dict get $input $cell]]
            $iterm disconnect
            $iterm connect $feed_net
            lappend pins [dict get $input $cell]
        }
        estimate_parasitics -placement
        for {set i [expr {$best_n - 1}]} {$i >= 0} {incr i -1} {
            set x [expr {$dx + ($cx - $dx) * $i / $best_n}]
            set y [expr {$dy + ($cy - $dy) * $i / $best_n}]
            set name "clkfeed_${k}_$i"
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 \
                -load_pins [lmap p $pins {sta_pin $p}] -location [list [um $x] [um $y]] \
                -buffer_name $name -net_name "${name}_net"]]
            set pins [list "[$buffer getName]/A"]
        }
        puts [format "feed_late_gates: %d gates (registers to %.3f ns, clock at %.3f ns) fed from %s by %d buffers, estimate %.3f ns" \
            [llength $members] $group_latest $clk_arrival $best $best_n $best_estimate]
        incr fed [llength $members]
        incr k
    }
    puts "feed_late_gates $port: $fed gates fed"
    return $fed
}

# flow/cts.tcl calls step 3a as move_late_gates CLK_CORE 0.90 in two rounds; in the die it feeds every gate with a
# register above ::die_feed_bound instead. The bound sits 0.2 ns under the insertion limit of 3.5 ns, which leaves
# routing and the bank's own spread room: balancing puts every other sink within 0.35 ns below the latest.
set ::die_feed_bound 3.30
rename move_late_gates move_late_gates_common
proc move_late_gates {port percentile} {
    set fed [feed_late_gates $port $::die_feed_bound]
    if {$fed > 0} {
        set_placement_padding -global -left 1 -right 1
        detailed_placement
    }
    return $fed
}

# B. LOCAL BUFFERS BY DISTANCE (step 4 of flow/common/clock_balance.tcl, die version)
# Step 4 put every pin of a net over the slew threshold behind one local buffer at their centroid. In the die's full
# run of 97828b7 the lockup latch scan_lockup_3 at (352, 525) um shared a net with six registers of u_pair_ctl near
# (440, 1810) um; the one buffer stood at (429, 1682) um, 1.2 mm from the latch, and sign-off read 205 ps at its
# GATE_N pin (bar 150 ps at typical). Here the pins over the threshold are first split into clusters whose members
# lie within 150 um of another member, and each cluster, with the like pins of its net within 60 um of it, gets its
# own sg13g2_buf_8 at its centroid. A cluster within 100 um of its driver is left, as in step 4: its slew has another
# cause. Returns the number of buffers.
proc localize_clock_pins {threshold} {
    set reach [dbu 60]
    set link [dbu 150]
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
        # Clusters of the pins over the threshold, by single linkage within 150 um.
        set clusters {}
        set left $over
        while {[llength $left]} {
            set cluster [list [lindex $left 0]]
            set left [lrange $left 1 end]
            set grown 1
            while {$grown} {
                set grown 0
                set rest {}
                foreach iterm $left {
                    lassign [$iterm getAvgXY] ok x y
                    set near 0
                    foreach member $cluster {
                        lassign [$member getAvgXY] ok mx my
                        if {abs($x - $mx) + abs($y - $my) <= $link} {
                            set near 1
                            break
                        }
                    }
                    if {$near} {
                        lappend cluster $iterm
                        set grown 1
                    } else {
                        lappend rest $iterm
                    }
                }
                set left $rest
            }
            lappend clusters $cluster
        }
        lassign [$driver getAvgXY] ok dx dy
        set taken {}
        foreach cluster $clusters {
            set group {}
            set sx 0
            set sy 0
            foreach iterm $loads {
                if {$iterm in $taken} {
                    continue
                }
                lassign [$iterm getAvgXY] ok x y
                foreach other $cluster {
                    lassign [$other getAvgXY] ok ox oy
                    if {abs($x - $ox) + abs($y - $oy) <= $reach} {
                        lappend group $iterm
                        set sx [expr {$sx + $x}]
                        set sy [expr {$sy + $y}]
                        break
                    }
                }
            }
            if {![llength $group]} {
                continue
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            if {abs($cx - $dx) + abs($cy - $dy) < [dbu 100]} {
                puts [format "localize_clock_pins: %s: %d pins over %.2f ns within 100 um of the driver, left" \
                    [$net getName] [llength $cluster] $threshold]
                continue
            }
            lappend taken {*}$group
            set name "clkloc_$count"
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $group {dict get $pins $iterm}] \
                -location [list [um $cx] [um $cy]] -buffer_name $name -net_name "${name}_net"
            puts [format "localize_clock_pins: %s: %d pins behind %s at (%.1f, %.1f) um" [$net getName] \
                [llength $group] $name [um $cx] [um $cy]]
            incr count
        }
    }
    return $count
}
