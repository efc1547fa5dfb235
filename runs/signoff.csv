name,figure,value
dft_bank,cell_area_um2,366933
dft_bank,core_area_um2,1.07889e+06
dft_bank,die_area_um2,1.1041e+06
dft_bank,excepted_endpoints,3730
dft_bank,exceptions,6
dft_bank,hold_slack_ns,0.036139
dft_bank,max_delays_ns,6
dft_bank,period_ns,8.51
dft_bank,power_mw,21.3568
dft_bank,setup_slack_ns,-1.34959
dft_bank,synth_cells,23963
dft_bank,timed_endpoints,16452
dft_bank,wire_length_um,1.25609e+06
