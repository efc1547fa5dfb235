#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit_smp"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

# LINT
verilator --lint-only -Wall --top-module capture \
  "$root/rtl/sync2.sv" "$root/rtl/squarer.sv" "$root/rtl/envelope.sv" "$root/rtl/detector.sv" \
  "$root/rtl/window_writer.sv" "$root/rtl/capture.sv"
verilator --lint-only -Wall --top-module pair_sync "$root/rtl/sync2.sv" "$root/rtl/pair_sync.sv"
# Port A's read data is not used: the macro has it, the buffer only writes on port A.
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL +define+FUNCTIONAL --top-module pp_buffer \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$root/rtl/pp_buffer.sv" 2>&1 | grep '^%.*rtl/pp_buffer.sv' && exit 1

# BENCH

# FUNCTIONAL selects the kit model's behavioural core; the timing core needs specify-block delays.
# Neither the kit models nor the RTL carry a timescale; the bench delays are in ns.
# The RTL is linted above with -Wall; lint of the kit models and the bench is not wanted here.
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module tb_capture --Mdir "$out/tb_capture" -o tb_capture \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$root/rtl/sync2.sv" \
  "$root/rtl/squarer.sv" \
  "$root/rtl/envelope.sv" \
  "$root/rtl/detector.sv" \
  "$root/rtl/window_writer.sv" \
  "$root/rtl/capture.sv" \
  "$root/rtl/pair_sync.sv" \
  "$root/rtl/pp_buffer.sv" \
  "$root/tests/unit/smp/tb_capture.sv" > "$out/tb_capture.build.log" 2>&1 || { tail -30 "$out/tb_capture.build.log"; exit 1; }

"$out/tb_capture/tb_capture" | tee "$out/tb_capture.log"
grep -q '^PASS' "$out/tb_capture.log"
