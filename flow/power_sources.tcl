# Feed points of the die's supplies for sign-off's IR check ([power] sources in signoff/bateleur_dcr.toml): on each
# supply pad, the point of the core ring nearest the pad; for the I/O supplies, the pad's own supply pin. Prints TOML lines; run on the die's grid stage (3_pdn.odb).
source [file dirname [info script]]/common/open.tcl
read_db $dir/3_pdn.odb
set supply [dict create sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS]
set points [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[block] getInsts]] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply $master]} {
        continue
    }
    set name [dict get $supply $master]
    set box [$inst getBBox]
    # The point is on the core ring, nearest the pad: sign-off reads no wire of the net inside the pad cell, where
    # the ring's connection to the pad lies. Ring and strap segments are the net's shapes over 500 um long.
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_d 1e18
    foreach swire [[[block] findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2} || max([$wire getDX], [$wire getDY]) < [dbu 500.0]} {
                continue
            }
            set px [expr {min(max($cx, [$wire xMin] + min([dbu 10.0], [$wire getDX] / 2)), [$wire xMax] - min([dbu 10.0], [$wire getDX] / 2))}]
            set py [expr {min(max($cy, [$wire yMin] + min([dbu 10.0], [$wire getDY] / 2)), [$wire yMax] - min([dbu 10.0], [$wire getDY] / 2))}]
            set d [expr {hypot($px - $cx, $py - $cy)}]
            if {$d < $best_d} {
                set best_d $d
                set best [list $layer [um $px] [um $py]]
            }
        }
    }
    # The I/O supplies have no core grid: they run in the pad cells' own metal, joined by abutment. Their feed point
    # is the largest shape of the pad's supply pin.
    if {$best eq ""} {
        set iterm [$inst findITerm [string tolower $name]]
        if {$iterm eq "NULL"} {
            error "no grid shape of $name enters pad [$inst getName], and it has no pin [string tolower $name]"
        }
        set top ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pbox [$mpin getGeometry] {
                set layer [$pbox getTechLayer]
                if {$layer ne "NULL" && ($top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel])} {
                    set top $layer
                }
            }
        }
        set box [$iterm getBBox]
        if {$top ne ""} {
            set best [list [$top getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    if {$best eq ""} {
        error "no feed point for $name on pad [$inst getName]"
    }
    dict lappend points $name [format {["%s", %.2f, %.2f]} {*}$best]
}
foreach name [dict keys $points] {
    puts "sources.$name = \[[join [dict get $points $name] {, }]\]"
}
