#!/bin/sh
# Lint and unit tests of the clocking, reset, pad and host units, and the bad inputs that the new and changed
# checks of tb_spi and tb_snapshot must fail on.
# Usage: tests/unit/host/run.sh   (from the repository root or anywhere)
# Output goes to build/unit_host, or to UNIT_HOST_OUT if it is set.
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${UNIT_HOST_OUT:-$ROOT/build/unit_host}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CELLS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
PADS=$KIT/sg13g2_io/verilog/sg13g2_io.v

# Two threads: the machine is shared.
BUILD="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style"

mkdir -p "$OUT"
cd "$ROOT"

# LINT
# The kit's models have no timescale and specify blocks that Verilator ignores.
status=0
for unit in occ clk_mux clk_inv rst_sync dcr_pads spi_slave regfile irq_ctl snapshot; do
  if verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-DECLFILENAME \
      --top-module $unit -y rtl $CELLS $PADS rtl/$unit.sv > "$OUT/lint_$unit.log" 2>&1; then
    echo "lint $unit: clean"
  elif grep '^%' "$OUT/lint_$unit.log" | grep -v "$KIT" | grep -v '^%Error: Exiting' > "$OUT/lint_$unit.own"; then
    echo "lint $unit: warnings in rtl/ (see $OUT/lint_$unit.own)"
    cat "$OUT/lint_$unit.own"
  else
    echo "lint $unit: warnings in kit models only"
  fi
done

# UNIT TESTS
run_test() {
  name=$1
  shift
  if ! $BUILD --top-module $name -Mdir "$OUT/obj_$name" "$@" > "$OUT/build_$name.log" 2>&1; then
    echo "FAIL $name: build (see $OUT/build_$name.log)"
    status=1
    return
  fi
  "$OUT/obj_$name/V$name" > "$OUT/$name.log" || true
  if ! grep -q "^PASS" "$OUT/$name.log" || grep -q "^FAIL" "$OUT/$name.log"; then
    status=1
  fi
  grep "^PASS\|^FAIL" "$OUT/$name.log"
}

run_test tb_occ tests/unit/host/tb_occ.sv rtl/occ.sv rtl/sync2.sv rtl/clk_mux.sv $CELLS
run_test tb_spi tests/unit/host/tb_spi.sv rtl/spi_slave.sv rtl/rst_mux.sv rtl/regfile.sv rtl/irq_ctl.sv \
  rtl/sync2.sv rtl/clk_mux.sv rtl/clk_inv.sv $CELLS
run_test tb_snapshot tests/unit/host/tb_snapshot.sv rtl/snapshot.sv rtl/rst_sync.sv rtl/sync2.sv

# FOUR-STATE RUNS
# The same unit tests in Icarus, where flops without a reset start unknown.
run_icarus() {
  name=$1
  shift
  if ! iverilog -g2012 -o "$OUT/$name.vvp" -s $name "$@" > "$OUT/iverilog_$name.log" 2>&1; then
    echo "FAIL $name (Icarus): build (see $OUT/iverilog_$name.log)"
    status=1
    return
  fi
  vvp -n "$OUT/$name.vvp" > "$OUT/${name}_icarus.log" || true
  if ! grep -q "^PASS" "$OUT/${name}_icarus.log" || grep -q "^FAIL" "$OUT/${name}_icarus.log"; then
    status=1
  fi
  echo "$(grep "^PASS\|^FAIL" "$OUT/${name}_icarus.log") (Icarus)"
}

run_icarus tb_occ tests/unit/host/tb_occ.sv rtl/occ.sv rtl/sync2.sv rtl/clk_mux.sv $CELLS
run_icarus tb_spi tests/unit/host/tb_spi.sv rtl/spi_slave.sv rtl/rst_mux.sv rtl/regfile.sv rtl/irq_ctl.sv \
  rtl/sync2.sv rtl/clk_mux.sv rtl/clk_inv.sv $CELLS
run_icarus tb_snapshot tests/unit/host/tb_snapshot.sv rtl/snapshot.sv rtl/rst_sync.sv rtl/sync2.sv

# BAD INPUTS
# +bad=TAG inverts the expected value of the one check with that tag, so exactly that check must fail.
# +cut=NAME ties a register-file input of tb_spi to 0, as it was while the bench left it unconnected.
# A case passes when the run prints the check's exact FAIL line and the bench's FAIL verdict, in Verilator and
# in Icarus. The binaries built above are reused, so a failed build fails its cases too.
bad_total=0
bad_ok=0
expect_fail() {
  name=$1
  plusarg=$2
  line=$3
  verdict=$4
  bad_total=$((bad_total + 1))
  tag=$(echo "${plusarg#+}" | tr '=' '_')
  "$OUT/obj_$name/V$name" "$plusarg" > "$OUT/bad_${name}_${tag}.log" 2>&1 || true
  vvp -n "$OUT/$name.vvp" "$plusarg" > "$OUT/bad_${name}_${tag}_icarus.log" 2>&1 || true
  missed=""
  for log in "$OUT/bad_${name}_${tag}.log" "$OUT/bad_${name}_${tag}_icarus.log"; do
    if ! grep -qxF "$line" "$log" || ! grep -q "^$verdict" "$log"; then
      missed="$missed $log"
    fi
  done
  if [ -z "$missed" ]; then
    bad_ok=$((bad_ok + 1))
    echo "ok   $name $plusarg fails (Verilator, Icarus): $line"
  else
    echo "FAIL $name $plusarg: no '$line' with '$verdict' in$missed"
    status=1
  fi
}

# tb_spi: checks changed for the interface specification, and the checks that read the three inputs.
ONE_SPI="FAIL tb_spi: 1 of "
expect_fail tb_spi +bad=snap_pattern_idle \
  "FAIL SNAP_PATTERN written while idle: 00004234, expected ffffbdcb" "$ONE_SPI"
expect_fail tb_spi +bad=snap_mask_idle \
  "FAIL SNAP_MASK written while idle: 00007ff0, expected ffff800f" "$ONE_SPI"
expect_fail tb_spi +bad=snap_arm_pulse \
  "FAIL SNAP_CTRL ARM write: one arm pulse: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=snap_arm_no_clear \
  "FAIL SNAP_CTRL ARM write: no clear pulse: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=snap_ctrl_armed \
  "FAIL SNAP_CTRL.ARM reads 1 while armed, CHAN 1: 00000005, expected fffffffa" "$ONE_SPI"
expect_fail tb_spi +bad=snap_chan_held \
  "FAIL SNAP_CTRL.CHAN write ignored while armed: 00000005, expected fffffffa" "$ONE_SPI"
expect_fail tb_spi +bad=snap_pattern_held \
  "FAIL SNAP_PATTERN write ignored while armed: 00004234, expected ffffbdcb" "$ONE_SPI"
expect_fail tb_spi +bad=snap_mask_held \
  "FAIL SNAP_MASK write ignored while armed: 00007ff0, expected ffff800f" "$ONE_SPI"
expect_fail tb_spi +bad=snap_ctrl_matched \
  "FAIL SNAP_CTRL after the match, before the keep: ARM and DONE 0: 00000004, expected fffffffb" "$ONE_SPI"
expect_fail tb_spi +bad=snap_ctrl_done \
  "FAIL SNAP_CTRL.DONE reads 1 with a pair kept: 00000006, expected fffffff9" "$ONE_SPI"
expect_fail tb_spi +bad=status_snap_done \
  "FAIL STATUS[10] snapshot done: 00000400, expected fffffbff" "$ONE_SPI"
expect_fail tb_spi +bad=irq_snap_done \
  "FAIL IRQ on snapshot done: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=snap_read_word \
  "FAIL SNAP_READ word, DONE = 1: 000096a5, expected ffff695a" "$ONE_SPI"
expect_fail tb_spi +bad=snap_read_no_err \
  "FAIL SNAP_READ with DONE = 1: ERR clear: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=snap_clear_pulse \
  "FAIL SNAP_CTRL DONE write: one clear pulse: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=snap_clear_no_arm \
  "FAIL SNAP_CTRL DONE write: no arm pulse: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=irq_snap_cleared \
  "FAIL IRQ low after DONE is cleared: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=snap_write_refused \
  "FAIL SNAP_READ write while DONE = 0: ERR.LD_REFUSED set: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=snap_write_refused_clear \
  "FAIL ERR.LD_REFUSED cleared by W1C: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=snap_read_refused \
  "FAIL SNAP_READ read while DONE = 0 reads 0: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=snap_read_refused_err \
  "FAIL SNAP_READ read while DONE = 0: ERR.LD_REFUSED set: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=snap_read_refused_clear \
  "FAIL ERR.LD_REFUSED cleared by W1C after the SNAP_READ read: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=empty_read_err \
  "FAIL ERR.EMPTY_READ set: 00000004, expected fffffffb" "$ONE_SPI"
expect_fail tb_spi +bad=irq_err_clear \
  "FAIL IRQ low after the W1C: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=drop_ref_count \
  "FAIL DROP_REF reads the count at 65,535: 0000ffff, expected ffff0000" "$ONE_SPI"
expect_fail tb_spi +bad=drop_tgt_count \
  "FAIL DROP_TGT reads the count: 00001234, expected ffffedcb" "$ONE_SPI"
expect_fail tb_spi +bad=drop_err_before \
  "FAIL ERR clear before the drop events: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=drop_ref_err \
  "FAIL ERR.DROP on a REF drop with DROP_REF at 65,535: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=drop_ref_irq \
  "FAIL IRQ on ERR.DROP from a REF drop: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=drop_ref_clear \
  "FAIL ERR.DROP cleared by W1C after the REF drop: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=drop_ref_irq_clear \
  "FAIL IRQ low after the REF drop is cleared: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=drop_tgt_irq \
  "FAIL IRQ within 2 CLK_CORE cycles of ERR.DROP from a TGT drop: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=drop_tgt_err \
  "FAIL ERR.DROP on a TGT drop: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=drop_clear_stimulus \
  "FAIL one TGT drop event in the cycle of the ERR write: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=drop_set_wins \
  "FAIL ERR.DROP set in the cycle of its W1C stays set: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=drop_tgt_clear \
  "FAIL ERR.DROP cleared by W1C with no event: 00000000, expected ffffffff" "$ONE_SPI"
# IRQ_EN[3] (DROP_QUIET): read-back, ERR.DROP alone, IRQ after IRQ_EN changes, and each other ERR bit with it.
expect_fail tb_spi +bad=irq_en_mask \
  "FAIL IRQ_EN all ones written reads bits [3:0]: 0000000f, expected fffffff0" "$ONE_SPI"
expect_fail tb_spi +bad=irq_en_quiet \
  "FAIL IRQ_EN[3] alone reads back: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_drop_irq \
  "FAIL IRQ low 2 CLK_CORE cycles after a REF drop, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_drop_err \
  "FAIL ERR.DROP on a REF drop with IRQ_EN = 0xC: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_drop_irq_later \
  "FAIL IRQ low after the ERR read, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_clear_irq \
  "FAIL IRQ rises within 2 CLK_CORE cycles of IRQ_EN 0xC to 0x4, ERR.DROP set: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_set_irq \
  "FAIL IRQ falls within 2 CLK_CORE cycles of IRQ_EN 0x4 to 0xC, ERR.DROP set: 00000002, expected fffffffd" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_err_kept \
  "FAIL ERR.DROP kept through the IRQ_EN writes: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_irq_0 \
  "FAIL IRQ on ERR bit 0 with ERR.DROP and IRQ_EN = 0xC: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_err_0 \
  "FAIL ERR bit 0 and ERR.DROP: 00000009, expected fffffff6" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_clear_0 \
  "FAIL IRQ low after the W1C of ERR bit 0, ERR.DROP set, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_kept_0 \
  "FAIL ERR.DROP kept after the W1C of ERR bit 0: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_irq_1 \
  "FAIL IRQ on ERR bit 1 with ERR.DROP and IRQ_EN = 0xC: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_err_1 \
  "FAIL ERR bit 1 and ERR.DROP: 0000000a, expected fffffff5" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_clear_1 \
  "FAIL IRQ low after the W1C of ERR bit 1, ERR.DROP set, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_kept_1 \
  "FAIL ERR.DROP kept after the W1C of ERR bit 1: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_irq_2 \
  "FAIL IRQ on ERR bit 2 with ERR.DROP and IRQ_EN = 0xC: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_err_2 \
  "FAIL ERR bit 2 and ERR.DROP: 0000000c, expected fffffff3" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_clear_2 \
  "FAIL IRQ low after the W1C of ERR bit 2, ERR.DROP set, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_kept_2 \
  "FAIL ERR.DROP kept after the W1C of ERR bit 2: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_irq_4 \
  "FAIL IRQ on ERR bit 4 with ERR.DROP and IRQ_EN = 0xC: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_err_4 \
  "FAIL ERR bit 4 and ERR.DROP: 00000018, expected ffffffe7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_clear_4 \
  "FAIL IRQ low after the W1C of ERR bit 4, ERR.DROP set, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_kept_4 \
  "FAIL ERR.DROP kept after the W1C of ERR bit 4: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_irq_5 \
  "FAIL IRQ on ERR bit 5 with ERR.DROP and IRQ_EN = 0xC: 00000001, expected fffffffe" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_err_5 \
  "FAIL ERR bit 5 and ERR.DROP: 00000028, expected ffffffd7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_clear_5 \
  "FAIL IRQ low after the W1C of ERR bit 5, ERR.DROP set, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_other_kept_5 \
  "FAIL ERR.DROP kept after the W1C of ERR bit 5: 00000008, expected fffffff7" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_tgt_irq \
  "FAIL IRQ low after a TGT drop, IRQ_EN = 0xC: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=quiet_tgt_err \
  "FAIL ERR.DROP on a TGT drop with IRQ_EN = 0xC: 00000008, expected fffffff7" "$ONE_SPI"
# RST_N inside a frame: the frame has no effect, and the next frame works.
expect_fail tb_spi +bad=rst_frame_err \
  "FAIL RST_N after edge 20 of an LD_DATA write: ERR reads 0: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=rst_frame_ctrl \
  "FAIL RST_N after edge 20 of an LD_DATA write: CTRL reads 0: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=rst_frame_next \
  "FAIL RST_N after edge 20: the next frame, after CS_N high for 40 ns, reads ID: ba7e0d03, expected 4581f2fc" \
  "$ONE_SPI"
expect_fail tb_spi +bad=rst_frame_en \
  "FAIL RST_N before edge 1 of a CTRL write: capture not enabled: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=rst_frame_first_id \
  "FAIL RST_N before edge 1: the next frame, after CS_N high for 40 ns, reads ID: ba7e0d03, expected 4581f2fc" \
  "$ONE_SPI"
expect_fail tb_spi +bad=rst_frame_first_ctrl \
  "FAIL RST_N before edge 1 of a CTRL write: CTRL reads 0: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=rst_frame_first_err \
  "FAIL RST_N before edge 1 of a CTRL write: ERR reads 0: 00000000, expected ffffffff" "$ONE_SPI"
expect_fail tb_spi +bad=rst_frame_first_next \
  "FAIL RST_N before edge 1: the next write and read work: 00000033, expected ffffffcc" "$ONE_SPI"
# The first frame after RST_N, with CS_N falling 40 ns after RST_N rises.
expect_fail tb_spi +bad=rst_release_frame \
  "FAIL frame 40 ns after the reset release: ba7e0d03, expected 4581f2fc" "$ONE_SPI"
expect_fail tb_spi +bad=no_such_check \
  "FAIL +bad=no_such_check names no check" "$ONE_SPI"
expect_fail tb_spi +cut=snap_waiting \
  "FAIL SNAP_CTRL.ARM reads 1 while armed, CHAN 1: 00000004, expected 00000005" "FAIL tb_spi: "
expect_fail tb_spi +cut=drop_ref_event \
  "FAIL ERR.DROP on a REF drop with DROP_REF at 65,535: 00000000, expected 00000008" "FAIL tb_spi: "
expect_fail tb_spi +cut=drop_tgt_event \
  "FAIL ERR.DROP on a TGT drop: 00000000, expected 00000008" "FAIL tb_spi: "
expect_fail tb_spi +cut=drop_tgt_event \
  "FAIL ERR.DROP set in the cycle of its W1C stays set: 00000000, expected 00000008" "FAIL tb_spi: "

# tb_snapshot: the checks of the ARM bit (waiting), of an ARM written while DONE = 1, and of the cancel.
ONE_SNAP="FAIL tb_snapshot: 1 of "
expect_fail tb_snapshot +bad=waiting_after_arm "FAIL ARM reads 1 after ARM: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=waiting_after_match \
  "FAIL ARM reads 0 after the match, before the keep: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=waiting_done "FAIL ARM reads 0 with DONE = 1: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=waiting_rearm "FAIL ARM written while DONE = 1 reads 1: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=done_rearm "FAIL DONE stays 1 after ARM: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=rearm_no_keep \
  "FAIL ARM while DONE = 1: no keep before DONE clears: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=rearm_armed \
  "FAIL still armed after the clear: the ARM written while DONE = 1 stays: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=rearm_waiting "FAIL ARM reads 1 after the clear: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=rearm_keep "FAIL first match after DONE clears keeps a pair: 2, expected -3" "$ONE_SNAP"
expect_fail tb_snapshot +bad=rearm_done "FAIL DONE after the second kept: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=clear_done "FAIL DONE cleared again: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=clear_armed "FAIL armed cleared: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=clear_release "FAIL two releases: 2, expected -3" "$ONE_SNAP"
expect_fail tb_snapshot +bad=cancel_waiting "FAIL clear while armed: ARM reads 0: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=cancel_no_keep "FAIL clear before the match: no keep: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=cancel_no_release \
  "FAIL clear before the match: no release: 0, expected -1" "$ONE_SNAP"
# The cancel: CLK_SMP disarmed before idle, settings after it, and a match in flight at it.
expect_fail tb_snapshot +bad=cancel_time \
  "FAIL cancel: idle within 11 CLK_CORE cycles of the clear: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=cancel_smp_disarmed \
  "FAIL cancel: CLK_SMP compare disarmed when the snapshot reads idle: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=cancel_settings_quiet \
  "FAIL settings after the cancel: no CLK_SMP compare armed while idle: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=cancel_settings_keep \
  "FAIL ARM after the settings: one keep from a match after the ARM: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=race_no_keep \
  "FAIL match in flight at the cancel, ARM one cycle later: no keep: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=race_no_release "FAIL match in flight at the cancel: no release: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=race_arm_ignored \
  "FAIL ARM written during the disarm is ignored: ARM reads 0: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=race_idle "FAIL match in flight at the cancel: idle afterwards: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=race_rearm_no_keep \
  "FAIL ARM after the race: no keep before a new match: 0, expected -1" "$ONE_SNAP"
expect_fail tb_snapshot +bad=race_rearm_waiting "FAIL ARM after the race: ARM reads 1: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=race_rearm_keep \
  "FAIL ARM after the race: one keep after the new match: 1, expected -2" "$ONE_SNAP"
expect_fail tb_snapshot +bad=no_such_check "FAIL +bad=no_such_check names no check" "$ONE_SNAP"
echo "bad inputs: $bad_ok of $bad_total fail as expected"

# DIE TOP
# The whole rtl/ with the kit's SRAM models; the top test also checks the capture pulses at both tree roots.
SRAMS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

if verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-DECLFILENAME \
    --top-module bateleur_dcr -y rtl -y rtl/bank $CELLS $PADS $SRAMS rtl/bateleur_dcr.sv \
    > "$OUT/lint_top.log" 2>&1; then
  echo "lint bateleur_dcr: clean"
elif grep -q '^%Error-' "$OUT/lint_top.log"; then
  echo "lint bateleur_dcr: errors (see $OUT/lint_top.log)"
  status=1
else
  echo "lint bateleur_dcr: elaborates, $(grep -c '^%Warning' "$OUT/lint_top.log") warnings (see $OUT/lint_top.log)"
fi

run_test tb_top -y rtl -y rtl/bank tests/unit/host/tb_top.sv $CELLS $PADS $SRAMS

# Yosys elaboration with the SRAMs, pads and kit cells as blackboxes from their slow-corner Liberty.
LIBS="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $KIT/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  $KIT/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
  $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
  $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  $KIT/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
{
  for lib in $LIBS; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang --top bateleur_dcr $(ls rtl/*.sv rtl/bank/*.sv | tr '\n' ' ')"
  echo "hierarchy -check -top bateleur_dcr"
  echo "opt_clean"
  echo "stat"
} > "$OUT/elab.ys"
if TMPDIR=/tmp yosys -q -l "$OUT/elab.log" -s "$OUT/elab.ys" > /dev/null 2>&1; then
  macros=$(grep -E '^ +[0-9]+ +RM_IHPSG13' "$OUT/elab.log" | awk '{ n += $1 } END { print n }')
  echo "yosys bateleur_dcr: elaborates, $macros SRAM macros as blackboxes (see $OUT/elab.log)"
else
  echo "yosys bateleur_dcr: failed (see $OUT/elab.log)"
  status=1
fi

exit $status
