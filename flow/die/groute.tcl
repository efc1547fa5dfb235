# Die, before global routing.
source $root/flow/die/grt_layers.tcl

# ANTENNA DIODES AT THE BANK'S EDGE
# The bank's abstract carries no antenna areas, so the router cannot see the gate area behind a bank input or the
# missing diffusion behind a bank output. A diode (sg13g2_antennanp) goes beside each bank input pin, and beside
# each die gate input that a bank output drives; legalization then finds rows for them.
source $root/flow/common/clock.tcl
set bank [[block] findInst u_bank]
if {$bank eq "NULL"} {
    error "no bank instance u_bank"
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode {net x y} {
    global diode_master count
    set inst [odb::dbInst_create [block] $diode_master "bank_antenna_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
}
foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
    }
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "INPUT"} {
        lassign [iterm_xy $iterm] x y
        # West of the bank's west edge, where its pins are.
        add_diode $net [expr {$x - [dbu 6.0]}] $y
    } elseif {$type eq "OUTPUT"} {
        foreach load [$net getITerms] {
            if {[$load getInst] eq $bank || ![$load isInputSignal]} {
                continue
            }
            lassign [iterm_xy $load] x y
            add_diode $net $x $y
        }
    }
}
puts "placed $count antenna diodes at the bank's edge"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
