# Limits the ECO repairs to, read by flow/eco_mode.tcl and flow/eco.tcl.
#
# Slew: 95% of the kit Liberty's max_transition (2.5074 ns on every pin, in all three corners). Sign-off's
# extraction read a long net 1.5% above the flow's: in die ECO rerun 2 the CLK_SMP controller's gate enable
# (u_occ_smp.u_occ_gate/GATE) was 2.544 ns at sign-off and under 2.507 ns in the flow. The design-level limit only
# tightens the check; the Liberty limit stays where it is lower.
set_max_transition 2.38 [current_design]
