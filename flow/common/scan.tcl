# The net inside a port's buffer: for an input, the buffer's output; for an output, the buffer's input.
# Ports without a buffer (pads or unbuffered ports) give their own net.
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set other [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
            return [[$inst findITerm $other] getNet]
        }
    }
    return $net
}

# Net on an instance pin, made if the pin has none.
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a tie cell whose output drives nothing any more, with its net.
proc drop_dangling_tie {net} {
    if {$net eq "NULL"} return
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Drive a chain output's net from a chain's last Q, in place of the RTL's tie to 0: through a buffer, or through an
# AND gate with gate_net where the output must stay 0 outside test mode.
proc drive_port {port_net q_net name {gate_net ""}} {
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            odb::dbInst_destroy $inst
        }
    }
    if {$gate_net eq ""} {
        set cell [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
        [$cell findITerm A] connect $q_net
    } else {
        set cell [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_and2_2] $name]
        [$cell findITerm A] connect $q_net
        [$cell findITerm B] connect $gate_net
    }
    [$cell findITerm X] connect $port_net
    set box [[lindex [$q_net getITerms] 0] getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
}

# Flops in snake order: columns of the given width, down one column and up the next.
proc snake_order {flops column} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set col [expr {int([um $x] / $column)}]
        set key [expr {$col % 2 ? -$y : $y}]
        lappend keyed [list $col $key $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Lockup latch after a chain's last register on one clock tree: transparent while that register's clock is low,
# so that the next tree's first register takes the value one half cycle later.
proc lockup_latch {d_net clock_net name} {
    set latch [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create [block] ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $d_net
    [$latch findITerm GATE_N] connect $clock_net
    set q [odb::dbNet_create [block] ${name}_q]
    [$latch findITerm Q] connect $q
    set box [[lindex [$d_net getITerms] 0] getBBox]
    foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
    }
    return $q
}

# First stage of a synchronizer: sync2's meta register, rst_sync's stage1_q.
proc is_sync_first {flop} {
    set name [$flop getName]
    return [expr {[string match "*.meta*" $name] || [string match "*stage1_q*" $name]}]
}

# chains: list of {scan_in_net scan_out_net flops ?gate?}; gate "none" drives the end through a buffer where the
# chain continues inside the bank rather than at a pad. Each flop's SCE joins the scan enable. root_proc, if given,
# names each register's clock tree; a lockup latch goes where a chain changes tree.
proc stitch_chains {chains scan_enable_net {gate_net ""} {root_proc ""}} {
    global dir
    set lengths [open $dir/reports/scan_chains.txt w]
    set index 0
    set latches 0
    foreach chain $chains {
        lassign $chain in_net out_net flops gate
        if {[llength $chain] < 4} {
            set gate $gate_net
        } elseif {$gate eq "none"} {
            set gate ""
        }
        # A synchronizer's first stage must not drive anything but its second stage and the next register's scan
        # input: not a chain's end (a pad or the bank) and not a lockup latch where the chain changes clock tree.
        # Each register at such a boundary that is a first stage swaps places with the nearest earlier register of
        # the same tree that is not one, so that the boundaries, and with them the lockup latches, stay where they are.
        set roots {}
        foreach flop $flops {
            lappend roots [expr {$root_proc eq "" ? "" : [$root_proc $flop]}]
        }
        set last [expr {[llength $flops] - 1}]
        for {set k 0} {$k <= $last} {incr k} {
            if {$k < $last && [lindex $roots $k] eq [lindex $roots [expr {$k + 1}]]} continue
            if {![is_sync_first [lindex $flops $k]]} continue
            set swapped 0
            set first [[lindex $flops $k] getName]
            for {set i [expr {$k - 1}]} {$i >= 0 && [lindex $roots $i] eq [lindex $roots $k]} {incr i -1} {
                if {![is_sync_first [lindex $flops $i]]} {
                    set swap [lindex $flops $i]
                    lset flops $i [lindex $flops $k]
                    lset flops $k $swap
                    set swapped 1
                    break
                }
            }
            if {!$swapped} {
                error "chain $index: $first ends its tree's run and no earlier register of that run can take its place"
            }
            puts "Chain $index: $first moved from position $k, at a boundary, to position $i; [[lindex $flops $k] getName] takes its place"
        }
        set previous $in_net
        set previous_flop ""
        set previous_root ""
        foreach flop $flops {
            if {$root_proc ne ""} {
                set root [$root_proc $flop]
                if {$previous_flop ne "" && $root ne $previous_root} {
                    set clock [[$previous_flop findITerm CLK] getNet]
                    set previous [lockup_latch $previous $clock scan_lockup_[incr latches]]
                }
                set previous_root $root
            }
            set previous_flop $flop
            set scd [$flop findITerm SCD]
            set old [$scd getNet]
            $scd disconnect
            drop_dangling_tie $old
            $scd connect $previous
            set sce [$flop findITerm SCE]
            set old [$sce getNet]
            $sce disconnect
            drop_dangling_tie $old
            $sce connect $scan_enable_net
            set previous [pin_net $flop Q]
        }
        drive_port $out_net $previous scan_out_driver_$index $gate
        puts "Chain $index: [llength $flops] flip-flops, [$in_net getName] to [$out_net getName], $latches lockup latches so far"
        puts $lengths "$index [llength $flops]"
        incr index
    }
    close $lengths
}

# Scan flip-flops left off the chains (the clock controllers' own registers): SCE and SCD tied low, so that they
# always take their functional input.
proc tie_unchained {} {
    set tied 0
    foreach flop [insts_of sg13g2_sdf*] {
        set sce [$flop findITerm SCE]
        set scd [$flop findITerm SCD]
        if {[$sce getNet] ne "NULL" && [$scd getNet] ne "NULL"} continue
        set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_tielo] [$flop getName]_scan_tie]
        set low [odb::dbNet_create [block] [$flop getName]_scan_low]
        [$tie findITerm L_LO] connect $low
        foreach iterm [list $sce $scd] {
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect $low
            }
        }
        lassign [$flop getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr tied
    }
    puts "Scan flip-flops off the chains, tied: $tied"
}
