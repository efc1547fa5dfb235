# CLOCKS
create_clock -name SCAN_CLK -period 50.0 [get_ports SCAN_CLK]
# The board oscillator and the ADC clock run during shift; they clock only the controllers' own registers.
create_clock -name CLK_CORE -period 8.51 [get_ports CLK_CORE]
# The board oscillator and the ADC clock run during shift; they clock only the controllers' own registers.
create_clock -name CLK_SMP -period 10.0 [get_ports CLK_SMP]

set_clock_uncertainty -setup 1.5 [get_clocks SCAN_CLK]
set_clock_uncertainty -setup 0.256 [get_clocks CLK_CORE]
set_clock_uncertainty -setup 0.30 [get_clocks CLK_SMP]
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
# Shift mode: the SCLK mux selects SCAN_CLK, the controllers' gates close and SCAN_OUT follows the chain ends.
set_case_analysis 1 [get_ports TEST_MODE]
# Shift mode: both controllers' muxes select SCAN_CLK. SCAN_EN stays free, so that its net to every scan-enable pin is timed.
set_case_analysis 1 [get_pins {u_occ_core.u_occ_mux.u_mux/S u_occ_smp.u_occ_mux.u_mux/S}]

# DRIVERS AND LOADS
# The ADC, the SPI host and the tester drive every input pad like a 4x buffer; the board loads every output pad
# with 10 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {MISO IRQ SCAN_OUT[*]}]
set_max_fanout 8 [current_design]

# RESET
# RST_N is asynchronous: with TEST_MODE high it reaches every register's reset directly, with no clock relation.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports RST_N]
# RST_N has no hold relation to any clock.
set_false_path -hold -from [get_ports RST_N]

# SCAN ENABLE
# SCAN_EN reaches each controller's sync2 on its free-running clock: an asynchronous input. The bound counts from
# SCAN_CLK and includes the tester's 15.0 ns input delay, so it leaves the 12.0 ns of capture mode on chip.
set_max_delay 27.0 -ignore_clock_latency -from [get_ports SCAN_EN] -to [get_clocks {CLK_CORE CLK_SMP}]
# The controllers' synchronizers have no hold relation to SCAN_EN.
set_false_path -hold -from [get_ports SCAN_EN] -to [get_clocks {CLK_CORE CLK_SMP}]

# PORT BUDGETS
# The tester applies inputs 5 to 20 ns after SCAN_CLK rises and strobes outputs 40 ns after it.
# The budgets are the specification's at the pins: each counts from its clock's edge at the clock pad, so the
# delays name the clock alone, with no reference to the registers' clock arrival.

set scan [list -clock SCAN_CLK]
set inputs [get_ports {ADC_REF_D[*] ADC_REF_OR ADC_TGT_D[*] ADC_TGT_OR MOSI CS_N}]
set_input_delay {*}$scan -max 20.0 $inputs
set_input_delay {*}$scan -min 5.0 $inputs

# The MISO register at the end of chain 1 takes SCAN_EN at SCAN_CLK's falling edge, 25 ns after the rising one.
# The tester changes SCAN_EN only between shift and capture, and sets it by 15 ns after the rising edge, which
# leaves 10 ns for the scan-enable net to reach that register.
set_input_delay {*}$scan -max 15.0 [get_ports SCAN_EN]
set_input_delay {*}$scan -min 5.0 [get_ports SCAN_EN]

set outputs [get_ports {SCAN_OUT[*] MISO IRQ}]
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs
