# Stage 5_cts: clock trees, then setup and hold repair with propagated clocks.
source [file dirname [info script]]/common/open.tcl
source $root/flow/common/clock.tcl
source $root/flow/common/clock_balance.tcl
source $root/flow/common/repair.tcl
load_stage $dir/4_place.odb {slow fast} func
set_dont_use $dont_use_pnr

# Level-specific placement of clock cells before the trees (the die's CLK_CORE controller at the core's centre).
set level_dir_name [file tail [level_dir $level]]
if {[file exists $root/flow/$level_dir_name/cts_pre.tcl]} {
    source $root/flow/$level_dir_name/cts_pre.tcl
}

# Clock gates with more than 200 registers in the bank, 100 in the die, are cloned, and every gate moves to the
# centre of its registers (flow/common/clock_balance.tcl); they are legalized before the trees are built. In the die's
# full run of 74409ba, at 200, a clone of the combiner's gate had a leaf buffer 590 um from some of its registers,
# which then needed a local buffer for slew: 16 local buffers, and CLK_CORE at 3.380 to 3.765 ns after the first
# balancing (540 delay points). On the same placement at 100: 8 local buffers, 2.897 to 3.358 ns (113 delay points).
# The bank keeps 200, with which it signed off.
clone_clock_gates [expr {$level eq "dft_bank" ? 200 : 100}]
place_clock_gates
set_placement_padding -global -left 1 -right 1
detailed_placement

# Macro clock pins leave their nets while the trees are built (see flow/common/clock.tcl).
set detached [detach_macro_clocks]


# CLOCK TREES
# The kit's Liberty limits every output to a fanout of 8, clock buffers included. Leaf clusters of 7 leave one
# place on each leaf net for an SRAM clock pin. A buffer every 100 um in the bank and every 200 um in the die holds
# the trunk's slew within the limit: the die's trunks run 0.9 mm from the controller at the core's centre, where
# 100 um segments put five more buffers (0.6 ns) in series. The root buffer is the strongest clock buffer. No non-default rule: with one, timing repair after the tree
# stops on ODB-0445. No dummy loads: the tree builder finds no physical master for its dummy inverter (CTS-0118).
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 7 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 150 \
    -distance_between_buffers 300 \
    -balance_levels \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

write_db $dir/5_cts_built.odb

# LATENCY BALANCING BUFFERS
# The tree builder balances each clock gate's subtree against its siblings with chains of buf_16 (delaybuf_*),
# from its own estimate. In the bank of release 1.0 four of them (0.43 ns at slow) stood in front of clock gate
# _43404_, and after routing that gate's registers were the bank's latest (1.78 ns against 1.38 to 1.75 ns), so
# they set the target to which the die delays every other sink. They come out here: the balancing step below
# delays early branches by insertion, with smaller cells, and never past the latest sink.
set removed 0
foreach inst [[block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
}
puts "latency balancing buffers removed: $removed"
# In the die, tree buffers move next to loads that lie within 150 um of each other (flow/common/clock_balance.tcl,
# step 1b); detailed placement legalizes them with the root buffers below.
if {$level eq "bateleur_dcr"} {
    relocate_clock_buffers 150 50
}
# MACRO CLOCK PINS
foreach pair $detached {
    lassign $pair iterm net
    if {[[[$iterm getInst] getMaster] getName] eq "dft_bank"} {
        continue
    }
    attach_to_leaf $iterm $net
}
set_propagated_clock [all_clocks]

# Root buffers and trunk repeaters at the pads' clock outputs and the clock multiplexers' outputs
# (flow/common/clock_balance.tcl). They go in after the trees: the tree builder stops at a buffer that it did not
# place, and builds no tree behind it.
set clock_ports [dict get {dft_bank {clk} bateleur_dcr {CLK_CORE CLK_SMP SCLK SCAN_CLK}} $level]
buffer_clock_roots $clock_ports
split_clock_fanout $clock_ports
# A buffer at each clock gate that drives a load more than 100 um away (flow/common/clock_balance.tcl).
buffer_far_clock_gates 100
set_placement_padding -global -left 1 -right 1
detailed_placement

# Level hook: the die joins the bank's clock pin on a branch of its own and sets balance_offsets to the bank's
# insertion behind that pin.
set balance_offsets {}
if {[file exists $root/flow/$level_dir_name/cts.tcl]} {
    source $root/flow/$level_dir_name/cts.tcl
}

# In the die, late clock gates move up the CLK_CORE tree before balancing (flow/common/clock_balance.tcl, step 3a),
# so that one deep gated branch does not set the whole tree's target. Two rounds: a move can leave another gate the
# latest.
if {$level eq "bateleur_dcr"} {
    for {set round 1} {$round <= 2} {incr round} {
        if {[move_late_gates CLK_CORE 0.90] == 0} {
            break
        }
    }
}
write_db $dir/5_cts_unbalanced.odb
# Balance each functional clock by insertion: every sink within 0.35 ns below the latest at slow. The window
# leaves 0.25 ns of the 0.6 ns skew limit to routing and to the fast corner.
set balance_window 0.35
set balance_targets [dict create]
foreach port [dict get {dft_bank {clk} bateleur_dcr {CLK_CORE CLK_SMP SCLK}} $level] {
    set result [balance_clock $port [string tolower $port] $balance_window $balance_offsets]
    dict set balance_targets $port [dict get $result target]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# The constraints are read again with the tree built: with ::clock_tree_built set they propagate the clocks, so
# each port budget is counted from the clock's edge at its pad and includes the tree's insertion.
set ::clock_tree_built 1
read_sdc [sdc_file $level func]
estimate_parasitics -placement
foreach port {TEST_MODE SCAN_EN test_mode scan_en} {
    if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
    }
}
report_clock_skew -setup
report_clock_latency

# TIMING REPAIR
# Setup first at both corners, then hold at the fast corner with 50 ps of margin (5% OCV is already in the SDC).
# Hold repair may not spend setup slack: -allow_setup_violations is not given. Setup aims 0.25 ns above zero: the
# target is +0.10 ns at sign-off, and global routing and the ECO's hold cells cost the die's worst paths up to 0.4 ns
# and gave some of it back after extraction. On the clock-tree stage of release 1.0 this margin took the die's worst
# slack from +0.052 to +0.226 ns for 158 um2 of upsizing.
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 0.05 -max_utilization 85 -max_buffer_percent 20
detailed_placement
# Legalizing the hold buffers moves cells on setup paths: a second setup pass recovers what that cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_utilization 85
# Chains of single-load rebuffer cells come out (flow/common/repair.tcl); hold repair puts back what hold needs.
if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 0.05 -max_utilization 85 -max_buffer_percent 20
}
detailed_placement
optimize_mirroring
# Clock pins over the slew limit get a local buffer (flow/common/clock_balance.tcl, step 4), before the last
# balancing pass so that it sees them.
estimate_parasitics -placement
set local_buffers [localize_clock_pins 0.16]
puts "clock pins: $local_buffers local buffers"
if {$local_buffers > 0} {
    detailed_placement
}
# One more balancing pass to the first target: repair and legalization move cells on the clock paths too. The
# functional case analysis comes back first: with TEST_MODE free, SCAN_CLK reaches every register through the
# controllers' multiplexers, and the pass read mixed arrivals and added nothing.
foreach port {TEST_MODE SCAN_EN test_mode scan_en} {
    if {[llength [get_ports -quiet $port]]} {
        set_case_analysis 0 [get_ports $port]
    }
}
estimate_parasitics -placement
foreach port [dict keys $balance_targets] {
    balance_clock $port [string tolower $port]_final $balance_window $balance_offsets 1 [dict get $balance_targets $port]
}
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
report_tns

# Tree, repair and hold buffers get their supply pins joined by the rules stored with the grid.
global_connect
# The die's clock-tree stage ends with the SCAN_CLK feeds balanced for shift (flow/die/shift_balance.tcl).
if {[file exists $root/flow/$level_dir_name/shift_balance.tcl]} {
    write_db $dir/5_cts_tree.odb
} else {
    write_db $dir/5_cts.odb
}
