# CLOCKS
create_clock -name CLK_CORE -period 8.51 [get_ports CLK_CORE]
create_clock -name CLK_SMP -period 10.0 [get_ports CLK_SMP]
create_clock -name SCAN_CLK -period 50.0 [get_ports SCAN_CLK]

set_clock_uncertainty -setup 0.256 [get_clocks CLK_CORE]
set_clock_uncertainty -setup 0.30 [get_clocks CLK_SMP]
set_clock_uncertainty -setup 1.5 [get_clocks SCAN_CLK]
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
# Capture mode: the controllers pass two CLK_CORE and CLK_SMP pulses; the SPI domain runs on SCAN_CLK.
set_case_analysis 1 [get_ports TEST_MODE]
# Capture mode: both controllers' muxes pass their gated functional clock. SCAN_EN stays free and is bounded below.
set_case_analysis 0 [get_pins {u_occ_core.u_occ_mux.u_mux/S u_occ_smp.u_occ_mux.u_mux/S}]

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
# SPI requests into CLK_CORE: the SPI domain runs on SCAN_CLK in test modes, through the same sync2 crossings.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks SCAN_CLK] -to [get_clocks CLK_CORE]
# SPI read data and acknowledge toggle into the SPI domain, on SCAN_CLK in test modes; one SCAN_CLK period.
# Paths from CLK_CORE to the outputs are false paths below, which take precedence over this bound.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks SCAN_CLK]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks SCAN_CLK] -to [get_clocks CLK_CORE]
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks SCAN_CLK]
# CS_N into the SPI slave's sync2 on CLK_CORE (u_cs_sync): its input delay is 20.0 ns to SCAN_CLK, so the bound is
# that delay plus one CLK_CORE period for the pad-to-synchronizer path, as in functional mode; it overrides the
# SCAN_CLK to CLK_CORE bound above for this port. CS_N keeps its last shift value through capture, and SCAN_CLK is
# low from 25 ns, so SCAN_EN falls and the first CLK_CORE pulse comes no earlier than 25 + 17.0 = 42 ns.
set_max_delay 28.51 -ignore_clock_latency -from [get_ports CS_N] -to [get_clocks CLK_CORE]
# CS_N is held through the capture pulses: no hold relation to the synchronizer.
set_false_path -hold -from [get_ports CS_N] -to [get_clocks CLK_CORE]

# SCAN ENABLE
# SCAN_EN falls at least two CLK_CORE periods (17.0 ns) before the first launch pulse leaves a controller:
# 12.0 ns from the pad to every scan-enable pin and to both controllers' synchronizers.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports SCAN_EN]
# SCAN_EN is held for many cycles on each side of its edge; it has no hold relation to any clock.
set_false_path -hold -from [get_ports SCAN_EN]

# HOST READ
# regfile loads the read address (bin_rd_addr[3:0] and u_regfile.read_addr[6:4]) at the edge that takes a read
# request, and host_rdata takes the answer two edges later at the earliest; at the edge between, host_rdata keeps
# its value. tests/formal/regfile_read proves this by k-induction on the RTL, with host requests at least 6
# cycles apart and the bank's answer 4 edges after ld_req; its bad case, with requests 1 cycle apart, fails.
# In capture mode the scan load sets any state, so the proof does not cover the two pulses: a pattern whose first
# pulse loads the read address must mask host_rdata at the second, as for any multicycle path at speed.
set_multicycle_path -setup 2 -from [get_cells {bin_rd_addr* u_regfile.read_addr*}] -to [get_cells {host_rdata*}]
# The hold check of that path stays at the launch edge.
set_multicycle_path -hold 1 -from [get_cells {bin_rd_addr* u_regfile.read_addr*}] -to [get_cells {host_rdata*}]

# RESET
# RST_N is asynchronous: with TEST_MODE high it reaches every register's reset directly, with no clock relation.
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

# The tester applies inputs 5 to 20 ns after SCAN_CLK rises and strobes outputs 40 ns after it.
set scan [list -clock SCAN_CLK]
set_input_delay {*}$scan -max 20.0 [get_ports {MOSI CS_N}]
set_input_delay {*}$scan -min 5.0 [get_ports {MOSI CS_N}]
set outputs [get_ports {SCAN_OUT[*] MISO IRQ}]
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs

# The two capture pulses of CLK_CORE and CLK_SMP are followed by shift cycles before the tester strobes any output,
# so a value launched by a capture pulse has no single-cycle relation to SCAN_CLK at the outputs.
set_false_path -from [get_clocks {CLK_CORE CLK_SMP}] -to $outputs

