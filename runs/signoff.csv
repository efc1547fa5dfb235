name,figure,value
bateleur_dcr,bench_dft_cycles,2048
bateleur_dcr,bench_lanes,4
bateleur_dcr,bench_pair_cycles,2206
bateleur_dcr,bench_workload_from_ns,4.10354e+06
bateleur_dcr,bench_workload_to_ns,4.30391e+06
bateleur_dcr,cell_area_um2,656298
bateleur_dcr,core_area_um2,3.58253e+06
bateleur_dcr,dft_lane_cycles,8192
bateleur_dcr,die_area_um2,6.76e+06
bateleur_dcr,excepted_endpoints,21864
bateleur_dcr,exceptions,43
bateleur_dcr,hold_slack_ns,0.012315
bateleur_dcr,max_delays_ns,214.53
bateleur_dcr,multicycles,3
bateleur_dcr,period_ns,8.51
bateleur_dcr,power_mw,32.3443
bateleur_dcr,setup_slack_ns,0.174601
bateleur_dcr,synth_cells,24628
bateleur_dcr,timed_endpoints,49207
bateleur_dcr,wire_length_um,2.6382e+06
dft_bank,cell_area_um2,368269
dft_bank,core_area_um2,1.07889e+06
dft_bank,die_area_um2,1.1041e+06
dft_bank,excepted_endpoints,3736
dft_bank,exceptions,6
dft_bank,hold_slack_ns,0.030982
dft_bank,max_delays_ns,6
dft_bank,period_ns,8.51
dft_bank,power_mw,20.7027
dft_bank,setup_slack_ns,0.277873
dft_bank,synth_cells,23980
dft_bank,timed_endpoints,16481
dft_bank,wire_length_um,1.23872e+06
