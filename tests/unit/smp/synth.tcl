yosys -import

set root [pwd]
set out $root/build/unit_smp
file mkdir $out

# Slow corner: the setup-critical library for the 10.0 ns CLK_SMP and 8.51 ns CLK_CORE paths.
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib

set rtl {sync2 squarer envelope detector window_writer capture pair_sync pp_buffer}

foreach top {capture pair_sync pp_buffer} {
  design -reset
  read_liberty -lib $lib
  read_liberty -lib $sram_lib
  set files {}
  foreach module $rtl {
    lappend files $root/rtl/$module.sv
  }
  read_slang {*}$files --top $top
  hierarchy -check -top $top
  synth -top $top -flatten
  # Keep register names for the crossing and equivalence checks.
  yosys rename -wire t:*DFF*
  dfflibmap -liberty $lib
  abc -liberty $lib
  opt_clean -purge
  tee -o $out/$top.stat.txt stat -liberty $lib
  write_verilog -noattr $out/$top.synth.v
}
