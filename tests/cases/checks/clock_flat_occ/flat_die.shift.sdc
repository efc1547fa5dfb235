# shift mode of the hand-made two-level netlist with a register on CLK_CORE: SCAN_CLK drives the chains and
# CLK_CORE keeps running, as in the die's shift constraints.
create_clock -name SCAN_CLK -period 50.0 [get_ports SCAN_CLK]
create_clock -name CLK_CORE -period 8.51 [get_ports CLK_CORE]
set_clock_groups -asynchronous -group SCAN_CLK -group CLK_CORE
set_case_analysis 1 [get_ports TEST_MODE]
set_case_analysis 1 [get_ports SCAN_EN]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
