# capture mode of the hand-made two-level netlist.
create_clock -name CLK_CORE -period 8.51 [get_ports CLK_CORE]
set_case_analysis 1 [get_ports TEST_MODE]
set_case_analysis 0 [get_ports SCAN_EN]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
