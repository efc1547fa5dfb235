# Die, after the clock trees and the root buffers: the bank's clock pin joins the CLK_CORE tree on a branch of its
# own. The bank's mean insertion at the slow corner comes from the routed bank (build/bank/reports/clock_insertion.txt).
set insertion_file $root/build/bank/reports/clock_insertion.txt
if {![file exists $insertion_file]} {
    error "missing $insertion_file: the bank's clock insertion is needed to join its clock pin"
}
# The file's second line gives the range; the bank counts with its latest register (the balancing step then puts
# the bank's whole range inside the die's window).
set lines [split [read [set f [open $insertion_file]]] "\n"]
close $f
if {![regexp {range ([0-9.]+) to ([0-9.]+) ns} [lindex $lines 1] -> bank_low bank_insertion]} {
    error "no insertion range in $insertion_file"
}
puts "bank insertion at slow: $bank_low to $bank_insertion ns"

set_propagated_clock [all_clocks]

# The bank's clock pin gets a branch of its own: a buffer beside the pin, fed from the CLK_CORE root buffer at the
# controller's multiplexer, so that the balancing step (flow/common/clock_balance.tcl) can delay the bank alone.
# Its arrival counts with the bank's latest insertion added.
set mux_out [clock_cell_output [[block] findInst u_occ_core.u_occ_mux.u_mux]]
set root_net ""
foreach iterm [[$mux_out getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match "clkroot_*" [[$iterm getInst] getName]]} {
        set root_net [[clock_cell_output [$iterm getInst]] getNet]
    }
}
if {$root_net eq ""} {
    error "no root buffer at the CLK_CORE multiplexer"
}
foreach pair $detached {
    lassign $pair iterm net
    if {[[[$iterm getInst] getMaster] getName] ne "dft_bank"} {
        continue
    }
    $iterm connect $root_net
    lassign [$iterm getAvgXY] ok px py
    set pin_name [get_name_of_iterm $iterm]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin_name] -location [list [um $px] [um $py]] \
        -buffer_name clkbranch_bank -net_name clkbranch_bank_net
    dict set balance_offsets $pin_name $bank_insertion
    puts [format "bank clk on a branch of its own from %s; its buffer at (%.1f, %.1f) um; offset %.3f ns" \
        [$root_net getName] [um $px] [um $py] $bank_insertion]
}

# The ADC input registers get a clock branch of their own.
source [file dirname [info script]]/cts_adc_clock.tcl

# The die's versions of steps 3a (late gates) and 4 (local buffers) of flow/common/clock_balance.tcl.
source [file dirname [info script]]/cts_tree.tcl
