# Feed points of the die's supplies for sign-off's IR check ([power] sources in signoff/bateleur_dcr.toml): on each
# supply pad, the centre of the overlap between the pad cell and the widest grid shape of its net that enters it
# (the core ring's connection to the pad); for the I/O supplies, the pad's own supply pin. Prints TOML lines; run on the die's grid stage (3_pdn.odb).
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
    set best ""
    set best_area 0
    foreach swire [[[block] findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} {
                continue
            }
            set x0 [expr {max([$wire xMin], [$box xMin])}]
            set y0 [expr {max([$wire yMin], [$box yMin])}]
            set x1 [expr {min([$wire xMax], [$box xMax])}]
            set y1 [expr {min([$wire yMax], [$box yMax])}]
            if {$x1 <= $x0 || $y1 <= $y0} {
                continue
            }
            set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
            if {$area > $best_area} {
                set best_area $area
                set best [list $layer [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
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
