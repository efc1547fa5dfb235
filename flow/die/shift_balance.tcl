# Die, last step of the clock-tree stage: the SCAN_CLK feeds balanced for shift.
# In shift every register is on SCAN_CLK through one of three multiplexers: the CLK_CORE controller's, the
# CLK_SMP controller's and the SCLK multiplexer's. Below each lies a tree of its own depth (the CLK_CORE tree with
# the bank the deepest). A delay chain on the SCAN_CLK input (A1) of each shallower multiplexer brings its
# registers' mean arrival to that of the deepest group, so that skew over all registers stays within 0.6 ns.
# The chains sit on the A1 pins only: the functional clocks do not pass through them.
source [file dirname [info script]]/../common/open.tcl
source $root/flow/common/clock.tcl
set ::clock_tree_built 1
load_stage $dir/5_cts_tree.odb {slow} shift
set_propagated_clock [all_clocks]

set muxes {u_occ_core.u_occ_mux.u_mux u_occ_smp.u_occ_mux.u_mux u_sclk_mux.u_mux}
set bank_insertion [string trim [lindex [split [read [set f [open $root/build/bank/reports/clock_insertion.txt]]] "\n"] 0]]
close $f

# The multiplexer above a register's clock pin, through buffers, inverters and clock gates.
proc source_mux {iterm} {
    global muxes
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver $it
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst getName] in $muxes} {
            return [$inst getName]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_1 $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc group_means {} {
    global muxes bank_insertion
    estimate_parasitics -placement
    foreach mux $muxes {
        set sum($mux) 0.0
        set count($mux) 0
    }
    foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins u_bank/clk]] {
        set iterm [sta::sta_to_db_pin $pin]
        set mux [source_mux $iterm]
        if {$mux eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        set clock [lindex [get_property $pin clocks] 0]
        if {$arrival > [get_property $pin arrival_max_fall]} {
            set arrival [expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 1]]}]
        }
        if {[get_full_name $pin] eq "u_bank/clk"} {
            set arrival [expr {$arrival + $bank_insertion}]
        }
        set sum($mux) [expr {$sum($mux) + $arrival}]
        incr count($mux)
    }
    set means {}
    foreach mux $muxes {
        if {$count($mux) == 0} {
            error "no register below $mux"
        }
        dict set means $mux [expr {$sum($mux) / $count($mux)}]
        puts [format "  %-32s %5d pins, mean SCAN_CLK arrival %.3f ns" $mux $count($mux) [dict get $means $mux]]
    }
    return $means
}

# Take an inserted cell out again by its exact name. remove_buffers strips every buffer, the clock trees too, when
# its argument matches nothing, so the name is checked first.
proc undo_buffer {inst} {
    set name [$inst getName]
    if {[[block] findInst $name] ne $inst} {
        error "cannot find the inserted cell $name again"
    }
    remove_buffers [list $name]
}

# Cells for the chains, longest first: each is tried where it goes and kept if its added delay (slow corner)
# does not overshoot what is missing by more than 50 ps.
set chain_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set inserted 0
for {set pass 1} {$pass <= 2} {incr pass} {
    puts "shift balance, pass $pass"
    set means [group_means]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    foreach mux $muxes {
        set missing [expr {$target - [dict get $means $mux]}]
        set inst [[block] findInst $mux]
        for {set cells 0} {$missing >= 0.08 && $cells < 16} {incr cells} {
            set a1 [$inst findITerm A1]
            set net [$a1 getNet]
            lassign [$a1 getAvgXY] ok x y
            set before [get_property [get_pins $mux/A1] arrival_max_rise]
            set kept 0
            foreach cell $chain_cells {
                set name "scan_clk_delay_${inserted}"
                # insert_buffer appends a number to the names it is given; its result is the new instance.
                set added_inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $mux/A1] \
                    -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"]]
                estimate_parasitics -placement
                set added [expr {[get_property [get_pins $mux/A1] arrival_max_rise] - $before}]
                if {$added <= $missing + 0.05} {
                    puts [format "  %s: %s adds %.3f ns of %.3f ns missing" $mux $cell $added $missing]
                    set missing [expr {$missing - $added}]
                    incr inserted
                    set kept 1
                    set changed 1
                    break
                }
                # Too long: take it out again and try the next, shorter cell.
                undo_buffer $added_inst
            }
            if {!$kept} {
                break
            }
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    if {!$changed} {
        break
    }
}
puts "shift balance: $inserted delay cells on the SCAN_CLK inputs"
set means [group_means]
global_connect
write_db $dir/5_cts.odb
