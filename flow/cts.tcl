# Stage 5_cts: clock trees, then setup and hold repair with propagated clocks.
source [file dirname [info script]]/common/open.tcl
source $root/flow/common/clock.tcl
load_stage $dir/4_place.odb {slow fast} func
set_dont_use $dont_use_pnr

# Level-specific placement of clock cells before the trees (the die's CLK_CORE controller at the core's centre).
set level_dir_name [file tail [level_dir $level]]
if {[file exists $root/flow/$level_dir_name/cts_pre.tcl]} {
    source $root/flow/$level_dir_name/cts_pre.tcl
}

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
    -distance_between_buffers [expr {$level eq "dft_bank" ? 100 : 200}] \
    -balance_levels \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# MACRO CLOCK PINS
foreach pair $detached {
    lassign $pair iterm net
    if {[[[$iterm getInst] getMaster] getName] eq "dft_bank"} {
        continue
    }
    attach_to_leaf $iterm $net
}
if {[file exists $root/flow/$level_dir_name/cts.tcl]} {
    source $root/flow/$level_dir_name/cts.tcl
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# The constraints are read again with the tree built, so that port budgets follow the tree (clocks propagated,
# reference pins at the mean arrival).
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
# Hold repair may not spend setup slack: -allow_setup_violations is not given.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 0.05 -max_utilization 85 -max_buffer_percent 20
detailed_placement
# Legalizing the hold buffers moves cells on setup paths: a second setup pass recovers what that cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 85
detailed_placement
optimize_mirroring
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
