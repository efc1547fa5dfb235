# Die, before the clock trees: each clock controller moves to where the plan puts it, and its cells keep their
# offsets from the controller's clock multiplexer; legalization then finds rows for them.
# - The CLK_CORE controller sits at the core's centre: its tree (the largest, with the bank) starts where its sinks
#   are balanced around it, and the trunks from the CLK_CORE pad (north middle) and the SCAN_CLK pad (south middle)
#   are of equal length.
# - The CLK_SMP controller sits beside its pad (west): its SCAN_CLK feed is the longest and its tree the shortest.
# The gate and the multiplexer of each controller are then fixed (FIRM), so that timing repair and later
# legalization cannot move them off their place.
set core [[block] getCoreArea]
proc pad_position {port} {
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} {
                return [list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] \
                             [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
            }
        }
    }
    error "no pad for port $port"
}

proc move_controller {prefix x y} {
    set mux [[block] findInst "$prefix.u_occ_mux.u_mux"]
    if {$mux eq "NULL"} {
        error "no clock multiplexer $prefix.u_occ_mux.u_mux"
    }
    lassign [$mux getLocation] mx my
    set moved 0
    foreach inst [[block] getInsts] {
        if {[string match "$prefix.*" [$inst getName]]} {
            lassign [$inst getLocation] ix iy
            $inst setLocation [expr {$ix - $mx + $x}] [expr {$iy - $my + $y}]
            incr moved
        }
    }
    puts [format "moved %d cells of %s to (%.1f, %.1f) um" $moved $prefix [um $x] [um $y]]
}

set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
move_controller u_occ_core $cx $cy
# The CLK_SMP controller: at the core's west edge, level with its pad.
lassign [pad_position CLK_SMP] px py
move_controller u_occ_smp [expr {[$core xMin] + [dbu 20.0]}] $py

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach prefix {u_occ_core u_occ_smp} {
    foreach name [list $prefix.u_occ_gate $prefix.u_occ_mux.u_mux] {
        set inst [[block] findInst $name]
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts [format "%s fixed at (%.1f, %.1f) um" $name [um $x] [um $y]]
    }
}
