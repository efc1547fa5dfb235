# Shared tie cells.
#
# The floorplan stage gives every tied pin a tie cell of its own (repair_tie_fanout), and every register without a
# reset has its RESET_B tied high: in the die build of commit 3272b9d that was 2,901 sg13g2_tiehi cells, 21,054 um2
# or 0.62 points of the flat utilization. After global placement this step lets neighbouring tied pins share one
# cell: the pins of each square of REACH um on a side, up to MAX_LOADS a cell, move onto the first tie cell of the
# square, and the emptied tie cells and their nets go. The kept cell moves to the centroid of its loads, and the
# detailed placement that follows makes it legal. MAX_LOADS is the kit's fanout limit (8); REACH keeps each tie net
# within about 2 x REACH um of wire. Tie cells with a load that is not a standard cell (a macro, a pad) are left alone.
proc share_ties {reach max_loads} {
    set side [dbu $reach]
    set removed 0
    set kept 0
    foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        # Tie cells by square, each with the load pins of its net.
        set squares [dict create]
        foreach tie [insts_of $master] {
            set net [[$tie findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            set loads {}
            set plain 1
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $tie} continue
                if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
                    set plain 0
                }
                lappend loads $iterm
            }
            if {!$plain || [llength $loads] == 0 || [llength $loads] > $max_loads} continue
            lassign [$tie getLocation] x y
            dict lappend squares "[expr {$x / $side}],[expr {$y / $side}]" [list $tie $net $loads]
        }
        dict for {key ties} $squares {
            set keeper ""
            foreach item $ties {
                lassign $item tie net loads
                if {$keeper ne "" && [llength $keeper_loads] + [llength $loads] <= $max_loads} {
                    foreach iterm $loads {
                        $iterm disconnect
                        $iterm connect $keeper_net
                        lappend keeper_loads $iterm
                    }
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                    incr removed
                    continue
                }
                if {$keeper ne ""} {
                    place_at_centroid $keeper $keeper_loads
                }
                set keeper $tie
                set keeper_net $net
                set keeper_loads $loads
                incr kept
            }
            place_at_centroid $keeper $keeper_loads
        }
    }
    puts "Tie cells shared: $kept kept, $removed removed (squares of $reach um, at most $max_loads loads a cell)"
}

# A tie cell at the centroid of its loads' cells.
proc place_at_centroid {tie loads} {
    set sx 0
    set sy 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set n [llength $loads]
    $tie setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $tie setPlacementStatus PLACED
}
