# Die, after the clock trees: the bank's clock pin joins the CLK_CORE tree where its arrival matches the die's
# registers less the bank's own insertion, so that the bank's registers and the die's share one clock arrival.
# The bank's mean insertion at the slow corner comes from the routed bank (build/bank/reports/clock_insertion.txt).
set insertion_file $root/build/bank/reports/clock_insertion.txt
if {![file exists $insertion_file]} {
    error "missing $insertion_file: the bank's clock insertion is needed to join its clock pin"
}
set bank_insertion [string trim [lindex [split [read [set f [open $insertion_file]]] "\n"] 0]]
close $f
puts "bank insertion at slow: $bank_insertion ns"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival of the die's CLK_CORE registers at the slow corner (controllers' own registers aside: they sit on
# the pad's net, ahead of the multiplexer).
proc mean_register_arrival {root_net} {
    set sum 0.0
    set count 0
    foreach leaf [leaf_nets $root_net] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal] || [is_tree_cell [$iterm getInst]]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set pin [get_pins -quiet [get_name_of_iterm $iterm]]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "no register below [$root_net getName]"
    }
    return [expr {$sum / $count}]
}

foreach pair $detached {
    lassign $pair iterm net
    if {[[[$iterm getInst] getMaster] getName] ne "dft_bank"} {
        continue
    }
    set die_mean [mean_register_arrival $net]
    set target [expr {$die_mean - $bank_insertion}]
    lassign [iterm_xy $iterm] px py
    set best ""
    set best_score 1e9
    foreach candidate [tree_nets $net] {
        if {[load_count $candidate] >= 8} {
            continue
        }
        lassign [driver_xy $candidate] ok dx dy
        set driver ""
        foreach it [$candidate getITerms] {
            if {[$it isOutputSignal]} {
                set driver [get_pins [get_name_of_iterm $it]]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set arrival [get_property $driver arrival_max_rise]
        # 0.1 ns a millimetre of extra wire counts against a far net.
        set distance [um [expr {abs($dx - $px) + abs($dy - $py)}]]
        set score [expr {abs($arrival - $target) + 1e-4 * $distance}]
        if {$score < $best_score} {
            set best $candidate
            set best_score $score
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net of the CLK_CORE tree can take the bank's clock pin"
    }
    $iterm connect $best
    puts [format "bank clk on %s: driver arrival %.3f ns, target %.3f ns (die registers %.3f less bank %.3f), %.0f um away" \
        [$best getName] $best_arrival $target $die_mean $bank_insertion $best_distance]
}
