# Stage 5_3_eco, last step: the ECO's result stands only if it is better. The rerouted database is read with its
# own extraction (5_3_eco.spef); if its worst setup slack at the slow corner is negative and worse than the routed
# database's (reports/5_2_route_slack.txt, from flow/eco.tcl), or its worst hold slack at the fast corner is worse
# than both the routed database's and -0.25 ns, the routed database is kept as 5_3_eco.odb instead. The reroute can
# lose more on new detours than the repair gained.
# Hold is judged with room: the steps after this one (flow/eco_retrim.tcl, flow/eco_hold.tcl, flow/eco_fix.tcl) put
# delay cells on every register input under 0.02 ns of hold, on either database. A rerouted ECO of the full run of
# 53a4aaa's routed die read -0.137 ns at an ADC input register (ref_word[7]) against -0.028 ns routed, and -0.032 ns
# of setup against -0.734 ns; a miss of that size is theirs to mend. The detours that this step exists to catch
# cost more than a nanosecond (-1.372 ns of hold and -5.445 ns of setup in that run).
source [file dirname [info script]]/common/open.tcl
set ::clock_tree_built 1
load_stage $dir/5_3_eco.odb {slow fast} func
foreach port {TEST_MODE SCAN_EN test_mode scan_en} {
    if {[llength [get_ports -quiet $port]]} {
        unset_case_analysis [get_ports $port]
    }
}
read_stage_spef $dir 5_3_eco
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set f [open $dir/reports/5_2_route_slack.txt]
lassign [read $f] routed_setup routed_hold
close $f
# A slack that stays at or above zero is met: the ECO is judged only where it leaves a miss worse than before.
set worse [expr {($setup < 0 && $setup < $routed_setup - 0.01) || ($hold < -0.25 && $hold < $routed_hold - 0.01)}]
set verdict [expr {$worse ? "kept the routed database (5_2_route)" : "kept the ECO"}]
set out [open $dir/reports/5_3_eco_decision.txt w]
puts $out [format "routed: setup %.3f ns, hold %.3f ns; after ECO: setup %.3f ns, hold %.3f ns; %s" \
    $routed_setup $routed_hold $setup $hold $verdict]
close $out
puts [format "routed: setup %.3f ns, hold %.3f ns; after ECO: setup %.3f ns, hold %.3f ns; %s" \
    $routed_setup $routed_hold $setup $hold $verdict]
if {$worse} {
    # The rejected database is kept beside it, so that the cause of the loss can be read afterwards.
    file copy -force $dir/5_3_eco.odb $dir/5_3_eco_rejected.odb
    file copy -force $dir/5_2_route.odb $dir/5_3_eco.odb
    # The copy keeps the routed database's date; make must see the stage's output as new.
    file mtime $dir/5_3_eco.odb [clock seconds]
}
