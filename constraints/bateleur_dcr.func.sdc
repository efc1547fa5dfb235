# CLOCKS
create_clock -name CLK_CORE -period 8.51 [get_ports CLK_CORE]
create_clock -name CLK_SMP -period 10.0 [get_ports CLK_SMP]
create_clock -name SCLK -period 40.0 [get_ports SCLK]

set_clock_uncertainty -setup 0.256 [get_clocks CLK_CORE]
set_clock_uncertainty -setup 0.30 [get_clocks CLK_SMP]
set_clock_uncertainty -setup 1.2 [get_clocks SCLK]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the clock controllers pass CLK_CORE and CLK_SMP, the SPI runs on SCLK, SCAN_OUT drives 0.
set_case_analysis 0 [get_ports TEST_MODE]
# Functional mode: scan enable low on every scan flip-flop and clock gate.
set_case_analysis 0 [get_ports SCAN_EN]

# DRIVERS AND LOADS
# The ADC, the SPI host and the tester drive every input pad like a 4x buffer; the board loads every output pad
# with 10 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {MISO IRQ SCAN_OUT[*]}]
set_max_fanout 8 [current_design]

# CROSSINGS
# CLK_SMP and CLK_CORE are asynchronous. Every path between them enters a sync2 or a register that a sync2 qualifies;
# each is bounded at one period of the receiving clock, so that data and toggle arrive within one edge of each other.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks CLK_SMP] -to [get_clocks CLK_CORE]
# Buffer free toggles, ARM and static settings into CLK_SMP: asynchronous, bounded at one CLK_SMP period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks CLK_SMP]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks CLK_SMP] -to [get_clocks CLK_CORE]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_SMP]
# SPI requests into CLK_CORE: a toggle through sync2 with held command, address and data.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks SCLK] -to [get_clocks CLK_CORE]
# SPI read data and acknowledge toggle into SCLK: held in CLK_CORE until the toggle is seen; one SCLK period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks SCLK]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks SCLK] -to [get_clocks CLK_CORE]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks SCLK]
# CS_N into the SPI slave's sync2 on CLK_CORE (u_cs_sync, which sets frame_ok): asynchronous. Its input delay is
# 30.0 ns to SCLK, so the bound is that delay plus one CLK_CORE period for the pad-to-synchronizer path; it
# overrides the SCLK to CLK_CORE bound above for this port.
set_max_delay 38.51 -ignore_clock_latency -from [get_ports CS_N] -to [get_clocks CLK_CORE]
# The synchronizer has no hold relation to CS_N.
set_false_path -hold -from [get_ports CS_N] -to [get_clocks CLK_CORE]
# frame_ok (CLK_CORE) to the reset pins of the SPI bit counter, frame state and MISO register (SCLK) needs no
# exception of its own: the CLK_CORE to SCLK bound of 40.0 ns above covers it.

# HOST READ
# regfile loads the read address (bin_rd_addr[3:0] and u_regfile.read_addr[6:4]) at the edge that takes a read
# request, and host_rdata takes the answer two edges later at the earliest; at the edge between, host_rdata keeps
# its value. tests/formal/regfile_read proves this by k-induction on the RTL, with host requests at least 6
# cycles apart and the bank's answer 4 edges after ld_req; its bad case, with requests 1 cycle apart, fails.
set_multicycle_path -setup 2 -from [get_cells {bin_rd_addr* u_regfile.read_addr*}] -to [get_cells {host_rdata*}]
# The hold check of that path stays at the launch edge.
set_multicycle_path -hold 1 -from [get_cells {bin_rd_addr* u_regfile.read_addr*}] -to [get_cells {host_rdata*}]

# RESET
# RST_N is asynchronous: it asserts the reset synchronizers and the SCLK domain clear directly, with no clock relation.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports RST_N]
# RST_N has no hold relation to any clock.
set_false_path -hold -from [get_ports RST_N]

# PORT BUDGETS
# The budgets are the specification's at the pins: each counts from its clock's edge at the clock pad, so the
# delays name the clock alone, with no reference to the registers' clock arrival.

set smp [list -clock CLK_SMP]
set adc [get_ports {ADC_REF_D[*] ADC_REF_OR ADC_TGT_D[*] ADC_TGT_OR}]
set_input_delay {*}$smp -max 5.0 $adc
set_input_delay {*}$smp -min 1.0 $adc

set sclk [list -clock SCLK]
set_input_delay {*}$sclk -max 30.0 [get_ports {MOSI CS_N}]
set_input_delay {*}$sclk -min 5.0 [get_ports {MOSI CS_N}]
set_output_delay {*}$sclk -clock_fall -max 28.0 [get_ports MISO]
set_output_delay {*}$sclk -clock_fall -min 0.0 [get_ports MISO]

# CS_N falls at least 10 ns before the first SCLK rise, and the MISO register, on the falling edge through clk_inv,
# first takes data half a period after that rise: the release of its reset by CS_N has one and a half periods.
set_multicycle_path -setup 2 -from [get_ports CS_N] -to [get_cells {miso_c2p*}]
# The hold check of that release stays on the falling edge before the first rise.
set_multicycle_path -hold 1 -from [get_ports CS_N] -to [get_cells {miso_c2p*}]

set core [list -clock CLK_CORE]
set_output_delay {*}$core -max -3.49 [get_ports IRQ]
set_output_delay {*}$core -min 0.0 [get_ports IRQ]

