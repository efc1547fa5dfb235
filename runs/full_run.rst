===============================================================================================================================================================
Full runs of 83b1ee6, 706db14, 97828b7, 53a4aaa, 3e48446, df3bbd7, 1d3018f, 74409ba, cd11bca, bb06070, 720f28a, 54b9dcb, 56a4152 and e30d618, trials and reruns
===============================================================================================================================================================

Full run of 83b1ee6 (exit criteria 2 and 3 met; the die's sign-off spoilt by the side-by-side runs)
===================================================================================================

``make signoff`` in a clean clone of commit 83b1ee6, THREADS=8, from 06:49:30 UTC on 2026-12-28. Its build/ held
copies of the full run of 706db14's bank and die stages through detailed routing; 83b1ee6 changes
flow/eco_retrim.tcl (commit a7f9816) and flow/release.mk, so make ran both levels' ECO stage and everything after
it. The full run of 706db14's die sign-off (at the lowest priority from 07:50 UTC) and short report sessions shared
the machine. No tracked file of the clone was changed during the run.

- ``dft_bank``: the ECO stage ran again (356 s) and wrote the same design: ``make bank-base-check`` PASS
  (release 1.1's checksums). ``signoff run --record``: SIGNOFF PASS, 27 checks (1,301 s).
- ``bateleur_dcr``: the stages up to detailed routing are those of the full run of 706db14 (above). The ECO made
  the same plan and kept it (setup +0.160 ns, hold -0.050 ns after its routing). The retrim in shift then resized
  scan_clk_delay_0 and scan_clk_delay_1 to sg13g2_buf_8 (0.115 and 0.136 ns), which took the SCLK tree from 3.150
  to 3.565 ns to 2.898 to 3.313 ns in its estimate (0.033 ns over its ceiling). flow/eco_hold.tcl found 63 register
  inputs under 0.02 ns of hold in shift and 13 in capture; flow/eco_fix.tcl upsized 3 drivers (capacitance) and
  put 63 delay cells for hold.
- The die's final database (flow reports): setup +0.175 ns in func and capture (u_bank/pair_done to
  u_combiner.ctx_s_ref[36]), +0.346 ns in shift (RST_N to cfg_ref_thr[11], recovery); hold +0.025 ns in func and
  capture, +0.012 ns in shift, at fast. Clock insertion at slow: CLK_CORE 2.959 to 3.409 ns, CLK_SMP 2.566 to
  2.974 ns, SCLK 2.993 to 3.390 ns; SCAN_CLK in shift 2.813 to 3.317 ns (0.504 ns).
- The two sign-off runs went side by side (flow/release.mk of 83b1ee6). The die's (5,822 s) gave SIGNOFF FAIL,
  26 checks passed; failed ``levels`` (no run of dft_bank's own had judged its GDS), ``drc`` (2,304 markers of rule
  3.1 metal1_pin_Offgrid, from (2,222.58, 1,689.00) um, inside the bank's outline) and ``lvs`` (an error: nothing
  showed the bank clean). Each of the three reads the bank's sign-off, which the bank's run had emptied and was
  writing again; commit 9816e94 puts the runs one after the other again. Passed, among them: clocks (clock-pin slew
  at typical 132.94 ps at most, bar 150 ps), slack (setup +0.175 ns, hold +0.012 ns), electrical, crossings,
  equiv, gatesim, mutants (86.7%), antenna, routing, grid, ir (die drop 0.125%) and power (11.64 mW on the workload
  run). Not applicable: lock, frozen, rebuilt, faults and record.
- Own checks: hand-off read-back PASS (25 views); utilization PASS, 53.39%; keep-out PASS; pad order PASS (49 of
  49); floorplan targets PASS (7 of 7); scan flush PASS at the die (8 chains of 860 to 867, 10 off chain, 90
  spare) and the bank (3 chains of 617 to 619); ``checks/clock_flat.py`` PASS: worst insertion 3.409 ns (CLK_CORE,
  bar 3.5 ns), SCAN_CLK in shift 2.813 to 3.317 ns (skew 0.504 ns, bar 0.6 ns), CLK_CORE skew 0.450 ns, CLK_SMP
  0.408 ns, SCLK 0.397 ns at slow; at fast 0.302, 0.213, 0.207 and 0.314 ns; flat setup +0.130 ns, flat hold
  +0.012 ns. Two pulses PASS (3 captures per controller at slow and fast, 900 s). ``checks/ir_total.py`` PASS: VDD 0.20%,
  VSS 0.20% (bar 3%), on sign-off's ``ir`` of this run.
- Exit criteria, as the record reads them: 1 is not met (the die's ``levels``, ``drc`` and ``lvs``), 2 is met, 3 is met.
  ``signoff run --release`` was not run: the run makes no release.
- The die's final DEF holds 98 feed buffers (clkfeed_*) from the clock-tree stage.
- Picture: runs/pictures/run_83b1ee6_bateleur_dcr_final.png, drawn by the run. runs/pictures/bateleur_dcr_final.png
  stays release 1.2's.
- After the run, ``signoff run signoff/bateleur_dcr.toml`` was started again by hand on the same build, with the
  bank's sign-off complete and an ``--out`` of its own (build/signoff_rerun/bateleur_dcr), at 09:27 UTC; it had not ended when this record was written.

``make signoff`` exits non-zero (wall time 10,501 s). Its record is runs/release.rst. runs/signoff.csv is not
renewed from it (its die figures came from the failed sign-off run; the die's power read 11.64 mW against 32.35 mW
in the run of 706db14).

Full run of 706db14 (both levels signed off; exit criterion 3 not met)
======================================================================

``make signoff`` in a clean clone of commit 706db14, THREADS=12, from 05:06:18 UTC on 2026-12-28. Its build/ held
copies of the full run of 97828b7's bank and die stages; 706db14 changes the die's clock-tree stage
(flow/die/cts.tcl, flow/die/cts_tree.tcl), so make ran the die from the clock-tree stage on, and nothing of the bank.
A trial of the clock-tree stage (runs/closure.rst), a CI run of 706db14 (THREADS=3; passed, every step) and from
06:49 the full run of 83b1ee6 shared the machine.

- ``dft_bank``: ``make bank-base-check`` PASS (release 1.1's checksums); ``signoff run --record``: SIGNOFF PASS,
  27 checks (1,096 s).
- ``bateleur_dcr``, flow stages (slow, func): clock-tree stage setup +0.247 ns; 63 gates fed in two rounds, latest
  register before balancing 3.442 ns; clock report 3.011 to 3.491 ns for CLK_CORE, 2.909 to 3.405 ns for SCLK,
  SCAN_CLK in shift 3.220 to 3.795 ns. After global routing and its repair -0.514 ns (u_pair_ctl.unmatched_tgt[0]
  to the enable of clock gate _38770_, through a net of 0.36 pF from (825, 915) um to (837, 1,848) um; total
  negative slack -0.6 ns). Detailed routing: 0 violations, 2,635 mm of wire. Routed setup +0.117 ns, hold
  -0.074 ns.
- The ECO planned the clock trim (3 gates moved, 40 delay cells), 2 local clock buffers, 5 cells upsized for setup,
  150 delay cells for hold, 77 for shift, 16 cells upsized and 15 buffers for slew and capacitance, and 2 buffers
  for antenna faults; flow/eco_apply.tcl made it (19 cells resized, 289 inserted, 1,180 nets touched, 12 of them
  beyond 100 um in the global route, at most 301 um). After its routing: setup +0.160 ns, hold -0.050 ns; kept.
  The retrim in shift read the SCLK tree 0.284 ns over its ceiling and found no shorter cell in the A1 chain.
- The die's final database (flow reports): setup +0.177 ns in func and capture, +0.332 ns in shift; hold +0.024,
  +0.012 and +0.024 ns at fast. Clock insertion at slow: CLK_CORE 2.959 to 3.409 ns, CLK_SMP 2.566 to 2.974 ns,
  SCLK 2.993 to 3.387 ns; SCAN_CLK in shift 2.813 to 3.487 ns (0.673 ns: over 0.6 ns). runs/closure.rst, section
  Release 1.3: the SCLK tree in shift, gives the cause; commit a7f9816 mends it.
- The die's sign-off (``signoff run --record``, 4,016 s; at the lowest priority from 07:50 UTC, when the full run
  of 83b1ee6 reached its sign-off): SIGNOFF PASS, 29 checks; clock-pin slew at typical 132.94 ps at most (bar
  150 ps). Not applicable: lock, frozen, rebuilt, faults and record.
- Own checks: hand-off read-back PASS (25 views), utilization 53.38%, keep-out, pad order (49 of 49), floorplan
  targets (7 of 7), scan flush (die 8 chains of 860 to 867, bank 3 of 617 to 619), two pulses and IR total (VDD
  0.34%, VSS 0.29%) pass. ``checks/clock_flat.py`` FAIL: worst insertion 3.487 ns (bar 3.5 ns), skew in shift at
  slow 0.674 ns (u_pair_sync_tgt.hold_ovr_cnt_q[9] at 2.813 ns, u_spi.read_shift[15] at 3.487 ns; bar 0.6 ns);
  flat setup +0.132 ns, flat hold +0.012 ns.
- ``make signoff`` exits non-zero (wall time 12,990 s). Its record is not kept in runs/: the full run of 83b1ee6
  replaces it.

Full run of 97828b7 (release 1.3's layout; exit criteria 1 and 3 not met)
=========================================================================

``make signoff`` in a clean clone of commit 97828b7, THREADS=8, from 23:33:04 UTC on 2026-12-27. Its build/
already held stages built by make in the same clone: the die from synthesis through detailed routing
(``make die-route`` at commit 54b716e, 21:41 to 23:22 UTC, THREADS=8; 97828b7 changes no input of those stages),
and the bank's stages, copied from an earlier build of the same flow. ``make signoff`` reran the bank's ECO stage,
whose inputs 97828b7 changes; it wrote the same database, so the bank's later stages did not run again. Two CI runs
(THREADS=4, to 00:38 and from 01:41), short report sessions on copies of the run's databases, and from 01:54 the
IR check below shared the machine. No tracked file of the clone was changed during the run (an untracked report
script stood in its flow/ folder for a few minutes; no step reads it).

- ``dft_bank``: ``make bank-base-check`` finds its DEF, netlist, abstract and timing views equal to release 1.1's
  checksums (PASS on each of the six files). ``signoff run --record``: SIGNOFF PASS, 27 checks (1,099 s).
- ``bateleur_dcr``, flow stages (flow reports at slow; func unless named): clock-tree stage setup +0.245 ns
  (u_combiner.sum_mc[1] to cy_sum), CLK_SMP +0.282 ns; after global routing and its repair +0.139 ns
  (u_centroid.first3 to e3[14]); detailed routing 0 violations, 2,612 mm of wire; routed setup -0.095 ns, hold
  -0.076 ns.
- The ECO (flow/eco.tcl) planned on the routed database: the clock trim (1 gate moved, 41 delay cells), 3 local
  clock buffers, two passes of upsizing (4 cells; -0.095 to +0.294 ns), 62 delay cells for hold, 118 for shift, 26
  cells upsized and 21 buffers for slew and capacitance. flow/eco_apply.tcl made it with the die's ECO routing
  settings of 97828b7: 25 cells resized and 246 inserted, 2,117 neighbours free to move and 31,177 locked, 1,056
  nets touched; 25 of them reach more than 100 um beyond their pins in the global route (at most 305 um); 0 DRC and
  0 antenna violations. Its own extraction reads setup +0.295 ns and hold +0.004 ns, and flow/eco_keep.tcl kept it
  (reports/5_3_eco_decision.txt).
- After the ECO's routing: the trim (flow/eco_retrim.tcl) read CLK_CORE at 3.129 to 3.739 ns against its window of
  3.220 to 3.620 ns, moved 1 gate and put 13 delay points on CLK_CORE and 1 on SCLK (planned 3.162 to 3.676 ns); in
  shift it put 0.139 ns on the SCAN_CLK input of the CLK_SMP multiplexer, and found the SCLK multiplexer's tree
  0.177 ns over its ceiling with no shorter cell in that input's chain. flow/eco_hold.tcl found 2 register inputs
  under 0.02 ns of hold in shift and in capture, and flow/eco_fix.tcl upsized 2 drivers (capacitance) and put 6
  delay cells for hold.
- The die's final database (flow reports): setup +0.295 ns in func (bin_rd_addr[2] to bin_rd_data[11]), +0.268 ns in
  shift and capture (RST_N to u_pair_ctl.tgt_free_req[0], recovery); hold +0.022 ns in every mode at fast. Clock
  insertion at slow in func: CLK_CORE 3.094 to 3.625 ns (the bank counted by its pin plus its mean), CLK_SMP 2.503
  to 2.913 ns, SCLK 3.164 to 3.387 ns; in shift SCAN_CLK 2.906 to 3.629 ns.
- The die's sign-off (``signoff run signoff/bateleur_dcr.toml --record``, 3,377 s): SIGNOFF FAIL, 27 checks passed;
  failed ``clocks`` (21 of 24 items: the clock-pin slew at typical, 205.24 ps at scan_lockup_3/GATE_N against 150
  ps, 1 of 5,087 pins, in func, shift and capture) and ``ir`` (an error: the [power] feed point ['TopMetal1',
  2261.18, 1240.0] lies on no wire of VDD; the points were those of the 1,880 um core). Passed: design, size,
  placement, structure, antenna, grid, bench, parasitics, equiv, crossings, electrical, slack (setup +0.295 ns in
  func and +0.268 ns in shift and capture at slow; hold +0.022 ns at fast in every mode), corners, coverage, macros,
  sdc, exceptions, constrained, routing, power (31.2 mW), gatesim, mutants (86.7%), rtl, lvs, drc and levels. Not
  applicable: lock (the clone has no locked limits beside it), frozen, rebuilt, faults and record.
- After the run, on the same build: flow/power_sources.tcl on the die's grid stage gives the points of the 1,896 um
  core (commit 9036b9f), and ``signoff run signoff/bateleur_dcr.toml --only ir`` at commit 6ec16fc gives SIGNOFF
  PARTIAL with ``ir`` PASS (2 of 2 items, 724 s; die drop 0.25%, 2.98 mV); ``checks/ir_total.py`` on its output and
  the bank's sign-off passes: VDD 4.02 mV (0.33%), VSS 3.47 mV (0.29%), bar 3%.
- The hand-off and the own checks: hand-off read-back PASS (25 views); utilization PASS, 53.24% (target 53%);
  keep-out PASS; pad order PASS (49 of 49); floorplan targets PASS (7 of 7); scan flush PASS at the die (8 chains of
  860 to 867 flip-flops, 10 off chain, 90 spare) and the bank (3 chains of 617 to 619, 24 spare);
  ``checks/clock_flat.py`` FAIL: CLK_CORE 3.094 to 3.638 ns in func and capture (latest
  u_bank/g_lane[1].u_lane.pi[31]), CLK_SMP 2.503 to 2.913 ns, SCLK 3.163 to 3.387 ns, SCAN_CLK in shift 2.906 to
  3.629 ns (skew 0.723 ns, latest u_spi.read_shift[30]), at slow; at fast 0.306, 0.185, 0.127 and 0.314 ns; flat
  setup +0.268 ns, flat hold +0.022 ns. Two pulses PASS (3 captures per controller at slow and fast, 1,105 s).
  ``checks/ir_total.py`` FAIL in the run: sign-off's ``ir`` had not run.
- Exit criteria, as the record reads them: 1 is not met (the die's ``clocks`` and ``ir``), 2 is met, 3 is not met.
  ``signoff run --release`` was not run: the run makes no release.
- Hold cells at the die's ECO: 62 for hold and 118 for shift in the ECO, 6 after its routing (186).
- Picture: runs/pictures/run_97828b7_bateleur_dcr_final.png, drawn by the run (66 die and 24 bank spare clusters
  marked). runs/pictures/bateleur_dcr_final.png stays release 1.2's.

``make signoff`` exits non-zero (wall time 9,332 s). Its record is runs/release.rst.

Full run of 53a4aaa (release 1.3's RTL; the die not signed off)
===============================================================

``make signoff`` from a clean clone of commit 53a4aaa with an empty build/, THREADS=8, started at 16:35:18 UTC on
2026-12-27. CI runs (THREADS=4) and, from 17:43 to 18:57, a second die build of commit e35ce20 (THREADS=6, stopped at
detailed routing) shared the machine, so the step times are long: bank-final 1,807 s, die-final 8,331 s.

- ``dft_bank``: built from the same RTL and flow as release 1.1; ``make bank-base-check`` finds its DEF, netlist,
  abstract and timing views equal to release 1.1's checksums (PASS on each of the six files).
- ``bateleur_dcr``, clock-tree stage: setup +0.114 ns (u_combiner.rnz to mag[23]), CLK_SMP +0.254 ns, the same
  figures as the trial of eb6961b (runs/faults_1_3.rst). After global routing and its repair: -0.434 ns at
  u_centroid.s0_acc[1] to q_acc[32] (43 cells, the 33-bit sum of running sums).
- Detailed routing: 0 violations. Routed: setup -0.734 ns, hold -0.028 ns.
- The ECO (flow/eco.tcl) planned on the routed database: the clock trim (7 gates moved, 52 delay cells), 11 local
  clock buffers, three passes of upsizing (-0.532 to +0.103 ns), 231 delay cells for hold, 69 for shift,
  electrical repair (+0.093 ns planned). After its routing (flow/eco_apply.tcl, 0 violations), its own extraction
  read setup -5.445 ns and hold -1.372 ns, so flow/eco_keep.tcl kept the routed database (reports/5_3_eco_decision.txt:
  "routed: setup -0.734 ns, hold -0.028 ns; after ECO: setup -5.445 ns, hold -1.372 ns; kept the routed database").
  eco_keep copied the routed database over the ECO's, so the path could not be read in the run; flow/eco_keep.tcl
  now keeps a rejected database as 5_3_eco_rejected.odb. The ECO stage was run again by hand (the Makefile's
  recipe, THREADS=6) on a copy of the run's routed die with that eco_keep.tcl: it gives the same figures (-5.445 ns,
  -1.372 ns), and the kept database's worst path at slow (flow/report.tcl and report_checks with its own SPEF) is
  u_combiner.t_per[13] to per_le_max: the launch clock arrives at 4.326 ns against 2.617 ns at the capture register,
  t_per[13]'s output drives 0.930 pF with a 5.824 ns slew (3.758 ns), and a buffer further on (wire8712, buf_8)
  drives 0.938 pF. So the ECO's routing made at least two signal nets and a clock branch far longer than on the
  routed database, where the same endpoint ends at -0.324 ns. Which ECO edit or reroute did it was not found.
- On the routed database without the ECO, the trim after routing (flow/eco_retrim.tcl) planned CLK_CORE at 2.941
  to 3.757 ns and upsized 21 cells (setup -0.734 to -0.055 ns); flow/eco_hold.tcl found 89 register inputs under
  0.02 ns of hold in shift and 20 in capture, and flow/eco_fix.tcl put 89 delay cells for hold, upsized 11 drivers
  and buffered 7.
- The die's final database (flow reports, slow corner): setup -0.324 ns in func and capture (u_combiner.t_per[13]
  to per_le_max, 14 cells), hold +0.021 ns; in shift hold -0.091 ns (u_spi.read_hold[2] to read_shift[2]). Clock
  insertion from the pad at slow: CLK_CORE 2.891 to 3.716 ns (0.825 ns), CLK_SMP 2.239 to 3.099 ns (0.860 ns), SCLK
  2.965 to 3.383 ns. Each misses a sign-off or own-check bar (setup and hold 0 ns, insertion 3.5 ns, skew 0.6 ns),
  so the die does not sign off. The keep-out check passes on it with the committed abstract.

``make signoff`` went on to the die's GDS (die-gds) and picture. ``signoff run signoff/dft_bank.toml --record`` gives SIGNOFF PASS, 27 checks (1,329 s). The die's ``signoff run`` had not finished at this commit, so runs/release.rst of the run's checkout is not
written. Its log so far (build/release/signoff_bateleur_dcr.log of the run): FAIL slack, 52 of 57 items (setup
-0.32355 ns in func and capture at slow, u_combiner.t_per[13] to per_le_max, 1 endpoint; hold in shift -0.00371,
-0.05815 and -0.090751 ns at slow, typical and fast, u_spi.read_hold[2] to read_shift[2], 3, 17 and 33 endpoints);
FAIL clocks, 21 of 24 items (clock-pin slew 281.48 ps at typical against 150 ps, u_combiner.ctx_ev[5]/CLK, 19 of
5,086 pins, in every mode: the ECO's local clock buffers went with its result); PASS design, size, structure,
antenna, placement, bench, grid, crossings, equiv, parasitics, electrical, corners, coverage, macros, sdc,
exceptions, constrained, routing, power, gatesim, mutants, rtl and lvs.

Commit e35ce20 (after this run) splits the sum of running sums (u_centroid.q_lo, q_cy, q_hi) so that no carry runs
through 33 bits in a cycle. The second die build of it (the bank's outputs of this run copied in) read CLK_CORE
setup +0.245 ns at the clock-tree stage (u_combiner.sum_mc[1] to cy_sum) and +0.139 ns after global routing
(u_centroid.first3 to e3[14], the envelope recursion), CLK_SMP +0.433 ns, and was stopped in detailed routing; it
was not laid out to the end.

Full run of 3e48446 (release 1.2, repeated on another machine)
==============================================================

Release 1.2's run is the full run of 8c0c0d4 (runs/release_1_2.rst). Commit 3e48446 differs from 8c0c0d4 in
README.rst and runs/ only. ``make signoff`` from a clean clone of 3e48446 with an empty
build/ and an empty HOME, THREADS=8, ran on a second machine of the same kind (15 cores, 48 GB) from 00:55:21 to
04:25:52 UTC on 2026-12-27, wall time 12,631 s; it exits 0. A CI run (``.ci/run``, THREADS=8) shared the machine
for its first 95 minutes and a second one from 02:31 to 04:20, so the step times are 1.5 to 2.8 times those of
8c0c0d4's run (bank-final 2,380 s against 954 s; the die's sign-off 4,584 s against 2,711 s).

The record that the run wrote (runs/release.rst of its checkout, not committed) was compared line by line with the
committed record of 8c0c0d4. It differs in the commit, the wall and step times, the build folder's path in the
GDS lines, and the MD5 of the hand-off's dft_bank_typ.spef, whose header carries the time it was written (``*DATE``).
Every other line is the same: SIGNOFF PASS at ``dft_bank`` (27 checks) and ``bateleur_dcr`` (30 checks), the base
and bank checksums against release/1_1/MANIFEST, the patch and its proof, the ECO stage's counts (51 nets
rerouted), the masks (13 of 58 pairs, 9 masks), frozen's figures (0 cells added, removed, moved or resized), every
sign-off slack and every own check's result line (clock_flat 3.452 ns and 0.509 ns, utilization 53.47%, scan flush
die 8 chains of 856 to 864, two pulses, IR VDD 0.34% and VSS 0.30%). The die's picture that the run wrote equals
the committed runs/pictures/bateleur_dcr_final.png (git status of the checkout lists runs/release.rst only).

``signoff run --release`` on this run's build, by hand after it, each with an ``--out`` of its own:
``dft_bank`` SIGNOFF PASS (28 checks; 04:30 to 04:51 UTC); ``bateleur_dcr`` SIGNOFF PASS (31 checks; 04:31 to
05:09 UTC). In both, lock reads not applicable: the run's clone has no locked limits beside it to compare.

``flow/mask_diff.py -rd where=8/0`` (commit 5aa7a9e) on this run's GDS files places the 9 changed Metal1 shapes
(runs/closure.rst, section Release 1.2: the metal-only ECO on release 1.1's die).

Full run of df3bbd7 (release 1.1)
=================================

``make signoff`` (flow/release.mk) from a clean checkout of commit df3bbd7 with an empty build/, THREADS=8, from
14:37:51 to 16:43:37 UTC on 2026-12-26, wall time 7,546 s. A CI run of the same commit on 6 threads shared the
machine for its first 30 minutes. During the run, flow/hold_count.tcl in the run's checkout was replaced by the
version of the record's commit (it reads the ECO's new 'lift' plan lines) to count hold cells; ``make signoff``
does not use it. Its record is runs/release.rst, written by flow/release_record.py. ``make signoff`` exits 0.

- ``dft_bank``: **SIGNOFF PASS**, 27 checks. Its final DEF has the same md5 as in the runs of 74409ba and 1d3018f
  (setup +0.278 ns, hold +0.031 ns, 20.7 mW, 23,975 cells, 24 spare clusters).
- ``bateleur_dcr``: **SIGNOFF PASS**, 29 checks (lock, frozen, rebuilt, faults and record not applicable). Setup
  +0.193 ns at slow in func and capture (bin_rd_addr[0] to bin_rd_data[14]), +1.451 ns in shift; hold +0.049 ns
  in func and capture and +0.021 ns in shift, at fast (u_spi.read_hold[31] to u_spi.read_shift[31]); clock pin
  slew 133.29 ps at typical; slew, capacitance and fanout met in every mode; DRC, LVS and antennas clean; IR drop
  0.25%; 30.86 mW; 22,923 cells (buffers and ties aside); 2.50 m of wire.
- The die's flow up to routing is that of the run of 1d3018f (the same routed database): clock-tree stage
  CLK_CORE 3.019 to 3.494 ns, routed 2.807 to 3.816 ns. The ECO (flow/eco.tcl): the trim moved 5 gates and put 34
  delay cells on CLK_CORE (planned 2.988 to 3.662 ns), 14 on CLK_SMP and 4 on SCLK, and 0.293 and 0.507 ns on the
  SCAN_CLK inputs of the CLK_SMP and SCLK multiplexers; 5 local clock buffers, each lifted beside its tree
  buffer; 120 delay cells for hold and 174 for shift; routed +0.194 ns / +0.043 ns. The trim after the ECO's
  routing (flow/eco_retrim.tcl) read CLK_CORE at 2.884 to 3.449 ns and put 19 delay cells on it and 1 on SCLK;
  its delay at the bank's clock pin would have left 0.112 ns of setup and was taken back; nothing needed upsizing.
  The step after the ECO's routing put 24 delay cells for hold (318 in all; 671 in 1.0). The die's final DEF has
  the md5 of trial k3's (runs/closure.rst).
- Own checks: all pass. ``checks/clock_flat.py``: CLK_CORE 2.954 to 3.452 ns (0.498 ns), CLK_SMP 2.369 to 2.740 ns
  (0.371 ns), SCLK 2.940 to 3.348 ns (0.408 ns), SCAN_CLK in shift 2.921 to 3.431 ns (0.509 ns), at slow; at fast
  0.265, 0.169, 0.177 and 0.266 ns; flat setup +0.184 ns, flat hold +0.021 ns. Utilization 53.47% (window 52.5 to
  53.5%), floorplan targets (7 of 7), keep-out, pad order (49 of 49), scan flush (die 8 chains of 856 to 863 with
  10 off chain and 86 spare flip-flops, bank 3 chains of 617 to 619 with 24 spare), two pulses (3 captures per
  controller at slow and fast), IR drop (VDD 0.34%, VSS 0.30%) and the read-back of 25 hand-off views pass.
- Exit criteria, as the record reads them: 1, 2 and 3 are met.
- ``signoff run --release`` on this run's build, by hand after it, each with an ``--out`` of its own:
  ``dft_bank`` SIGNOFF PASS (28 checks); ``bateleur_dcr`` SIGNOFF PASS (30 checks). Release 1.1 is made from this run.
- Hold cells (flow/hold_count.tcl, run stage by stage on this build, die only): at 6_final 491 from the clock-tree
  stage (8,018 um2), 367 from global route (5,993 um2), 120 from the ECO in func, 174 in shift and 24 after its
  routing (318; 4,616 um2): 1,176 in all (18,627 um2) against 1,531 in 1.0 and 1,108 in the run of 1d3018f. By
  endpoint: skew 1,044, port budget 34, short path 185, crossing 0. The trims' delay cells: 75 (1,188 um2).
- Pictures: runs/pictures/bateleur_dcr_final.png and runs/pictures/run_df3bbd7_bateleur_dcr_final.png (the bank's
  layout drawn inside, 86 spare clusters marked); runs/pictures/dft_bank_final.png (24).

Full run of 1d3018f
===================

``make signoff`` (flow/release.mk) from a clean checkout of commit 1d3018f with an empty build/, THREADS=8, from
09:08:11 to 11:00:36 UTC on 2026-12-26, wall time 6,745 s. Die trials on 6 threads shared the machine for part of
the bank's and the die's build. No file was changed in the run's checkout during the run. Its record is
runs/release.rst, written by flow/release_record.py. ``make signoff`` exits non-zero: ``checks/clock_flat.py``
fails. Release 1.1 is not made.

- ``dft_bank``: **SIGNOFF PASS**, 27 checks. Its final DEF has the same md5 as in the run of 74409ba (setup
  +0.278 ns, hold +0.031 ns, 20.7 mW, 23,975 cells, 24 spare clusters).
- ``bateleur_dcr``: **SIGNOFF PASS**, 29 checks (lock, frozen, rebuilt, faults and record not applicable). Setup
  +0.078 ns at slow in func and capture (u_combiner.t_per[8] to u_combiner.per_ge_min), +3.381 ns in shift; hold
  +0.048 ns in func and capture and +0.019 ns in shift, at fast (u_spi.read_hold[5] to u_spi.read_shift[5]);
  clock pin slew 131.79 ps at typical; slew, capacitance and fanout met in every mode; DRC, LVS and antennas
  clean; IR drop 0.25% (VDD) and 0.21% (VSS); 30.88 mW; 22,923 cells (buffers and ties aside); 2.50 m of wire.
- The die's flow: clock-tree stage CLK_CORE 3.019 to 3.494 ns (3.392 to 3.989 ns in the run of 74409ba), after
  228 tree buffers moved next to their loads and 7 late gates moved up before balancing; routed 2.807 to 3.816 ns.
  The trim moved 5 gates and put 38 delay cells on CLK_CORE (planned 2.988 to 3.662 ns), 19 delay points on
  CLK_SMP and 4 on SCLK, and 0.295 and 0.518 ns on the SCAN_CLK inputs of the CLK_SMP and SCLK multiplexers. The
  ECO put 109 delay cells for hold and 119 for shift, and the step after its routing 22 (250 in all; 290 in the
  run of 74409ba, 671 in 1.0); it upsized fanout8552 and buffered _31788_ for capacitance at 97% of their
  limits. The die's routed database has the md5 of trial b1's, and its final DEF that of trial f1 (runs/closure.rst).
- Own checks: ``checks/clock_flat.py`` fails: CLK_CORE 2.925 to 3.561 ns (0.636 ns), SCAN_CLK in shift 2.896 to
  3.579 ns (0.683 ns), at slow; CLK_SMP 0.330 ns and SCLK 2.933 to 3.350 ns (0.416 ns) meet the bars; flat setup
  +0.078 ns, flat hold +0.019 ns. Utilization 53.45% (window 52.5 to 53.5%), floorplan targets (7 of 7), keep-out,
  pad order (49 of 49), scan flush (die 8 chains of 856 to 863 with 10 off chain and 86 spare flip-flops, bank 3
  chains of 617 to 619 with 24 spare), two pulses (3 captures per controller at slow and fast), IR drop (VDD
  0.34%, VSS 0.30%) and the read-back of 25 hand-off views pass.
- Exit criteria, as the record reads them: 1 and 2 are met, 3 is not.
- ``signoff run --release`` was not run: exit criterion 3 is not met, so the run makes no release.
- Picture: runs/pictures/run_1d3018f_bateleur_dcr_final.png (the bank's layout drawn inside, 86 spare clusters
  marked); the bank's picture is that of the run of 74409ba (runs/pictures/run_74409ba_dft_bank_final.png), whose
  DEF is the same.

Full run of 74409ba
===================

``make signoff`` (flow/release.mk) from a clean checkout of commit 74409ba with an empty build/, THREADS=8, from
03:17 UTC on 2026-12-26. Other jobs shared the machine for part of it (a CI run on 4 threads, die trials on 3 to 5
threads). No file was changed in the run's checkout during the run. Its record is runs/release.rst, written by
flow/release_record.py. ``make signoff`` exits non-zero: the die's sign-off, ``checks/utilization.py``,
``checks/floorplan_targets.py`` and ``checks/clock_flat.py`` fail. Release 1.1 is not made.

- ``dft_bank``: **SIGNOFF PASS**, 27 checks. Setup +0.278 ns, hold +0.031 ns, 20.7 mW, 23,975 cells, 24 spare
  clusters. Clock insertion 1.153 to 1.526 ns routed at slow (1.377 to 1.781 ns in 1.0). Hold cells: 94 at the
  clock-tree stage and global route, 6 in the ECO (180 and 7 in 1.0).
- ``bateleur_dcr``: **SIGNOFF FAIL**, 28 checks pass; electrical fails on one pin: fanout6970/X drives 306.3 fF
  in shift at slow (limit 300 fF). Setup +0.023 ns at slow in func and capture, +0.441 ns in shift; hold +0.043 ns
  in func and capture and +0.004 ns in shift, at fast; clock pin slew 135.0 ps at typical; IR drop 0.25%; 30.4 mW;
  22,985 cells at synthesis; 2.55 m of wire.
- The die's flow: clock-tree stage CLK_CORE 3.392 to 3.989 ns (3.067 to 3.492 ns in 1.0); routed 3.194 to
  3.984 ns; the trim moved one gate and put 19 delay cells (window 3.265 to 3.665 ns); the ECO put 57 delay
  cells for hold and 165 for shift, and the step after its routing 68 (671 in all in 1.0); +0.022 / +0.043 ns in
  the flow's extraction, kept.
- Own checks: ``checks/utilization.py`` fails at 53.58% (window 52.5 to 53.5%; 13,262 um2 of spare cells);
  ``checks/floorplan_targets.py`` fails on the same utilization target (6 of 7 met); ``checks/clock_flat.py``
  fails: CLK_CORE 3.183 to 3.697 ns, SCLK up to 3.502 ns, SCAN_CLK in shift 2.766 to 3.688 ns (skew 0.922 ns),
  CLK_SMP skew 0.639 ns, at slow; flat setup +0.023 ns, flat hold +0.004 ns. Keep-out, pad order (49 of 49), scan
  flush (die 8 chains of 856 to 863 with 10 off chain and 86 spare flip-flops, bank 3 chains of 617 to 619 with 24
  spare), two pulses (3 captures per controller at slow and fast), IR drop (VDD 0.34%, VSS 0.30%) and the
  read-back of 25 hand-off views pass.
- Wall time 6,880 s (03:17:10 to 05:11:50 UTC). ``signoff run --release`` was not run: the die does not sign off.
- Pictures with the spare clusters marked: runs/pictures/run_74409ba_bateleur_dcr_final.png (the bank's layout
  drawn inside; 86 clusters, the bank's 24 among them) and runs/pictures/run_74409ba_dft_bank_final.png (24).

Full run of cd11bca (release 1.0)
=================================

``make signoff`` (flow/release.mk) from a clean checkout of commit cd11bca with an empty build/, THREADS=8, from
18:01:08 to 19:42:55 UTC on 2026-12-25, wall time 6,107 s. A trial die build on a copy of the routed die of
bb06070, that trial's sign-off and the bank's release run shared the machine for part of it. No file was changed in the run's checkout
during the run. Its record is runs/release.rst, written by flow/release_record.py. ``make signoff`` exits 0.

- ``dft_bank``: **SIGNOFF PASS**, 27 checks. Setup +0.290 ns, hold +0.047 ns, 21.3 mW, 23,980 cells, with the
  kit's standard-cell Liberty. The bank's final DEF has the same md5 as in the runs of bb06070 and 54b9dcb; the
  figures moved with the library only (+0.348 / +0.075 ns and 21.0 mW with the platform's copy).
- ``bateleur_dcr``: **SIGNOFF PASS**, 29 checks (lock, frozen, rebuilt, faults and record not applicable). Setup
  +0.032 ns at slow in func and capture (u_cordic.b_cx to u_cordic.a_x[26]), +1.540 ns in shift; hold +0.044 ns in
  func and capture and +0.020 ns in shift, at fast (u_spi.read_hold[3] to u_spi.read_shift[3]); clock pin slew
  134.69 ps at typical; signal slew, capacitance and fanout met; DRC, LVS and antennas clean; IR drop 0.26% (VDD)
  and 0.22% (VSS); 31.2 mW; 22,989 cells at synthesis; 2.51 m of wire.
- The die's flow up to the ECO's routing is that of bb06070, with the same figures (ECO: 682 cells inserted,
  +0.032 / +0.044 ns in the flow's extraction, kept). The new step after it: flow/eco_hold.tcl listed 23
  read_shift inputs under 0.02 ns in shift (-0.003 to +0.020 ns) and none in capture, flow/eco_fix.tcl none in
  func; 23 dlygate4sd1_1 and one buffer beside _23933_ were placed (333 neighbours free to move) and 151 nets
  rerouted. The final DEF has the same md5 as the trial of the same commit on the routed die of bb06070.
- Own checks, all PASS: utilization 53.42%; keep-out; pad order (49 of 49); floorplan targets (7 of 7); scan
  flush (die 8 chains of 861 to 862, bank 3 of 617 to 619); ``checks/clock_flat.py`` (insertion 3.455 ns, skew
  0.597 ns at slow, 0.379 ns at fast, flat setup +0.032 ns, flat hold +0.020 ns); two pulses (3 captures per
  controller at slow and fast); IR drop (VDD 0.35%, VSS 0.31%); hand-off read-back (25 views).
- Exit criteria, as the record reads them: 1, 2 and 3 are met.
- ``signoff run --release`` on this run's build, by hand after it: ``dft_bank`` SIGNOFF PASS (28 checks);
  ``bateleur_dcr`` SIGNOFF PASS (30 checks). Release 1.0 is made from this run.

Full run of bb06070
===================

``make signoff`` (flow/release.mk) from a clean checkout of commit bb06070 with an empty build/, THREADS=8, from
13:54:01 to 15:45:25 UTC on 2026-12-25, wall time 6,684 s, with CI running beside it on 4 threads. No file was
changed in the run's checkout during the run. Its record is runs/release.rst, written by flow/release_record.py.
``make signoff`` exits 1, because ``checks/clock_flat.py`` fails.

- ``dft_bank``: **SIGNOFF PASS**, 27 checks. Setup +0.348 ns, hold +0.075 ns, 21.0 mW, 23,980 cells; the bank's
  final DEF has the same md5 as in the run of 54b9dcb.
- ``bateleur_dcr``: **SIGNOFF PASS**, 29 checks (lock, frozen, rebuilt, faults and record not applicable). Setup
  +0.305 ns at slow in func and capture (u_snapshot.state[0] to host_rdata[2]), +1.581 ns in shift; hold +0.068
  ns in func and capture and +0.037 ns in shift, at fast; clock pin slew 133.91 ps at typical; signal slew,
  capacitance and fanout met; DRC, LVS and antennas clean; IR drop 0.26% (VDD) and 0.22% (VSS); 30.8 mW; 22,989
  cells at synthesis; 2.51 m of wire.
- The die's flow up to routing is that of 54b9dcb, with the same figures (routed -0.046 / -0.020 ns). The ECO:
  the clock trim moved 4 clock gates and put 14 delay cells (12 on CLK_CORE branches and registers, 2 on the
  SCAN_CLK inputs of the CLK_SMP and SCLK multiplexers) and upsized the SCAN_CLK feed buffer; then 6 local clock
  buffers, 4 cells upsized for setup, 522 delay cells for hold, 19 upsizing steps for capture (the RST_N path into
  the bank among them), 126 delay cells for shift, 6 cells upsized and 10 buffers for slew and capacitance. After
  it, +0.032 / +0.044 ns in the flow's extraction; kept. flow/eco_fix.tcl then buffered one driver
  (_23933_, an xnor2_1 with no stronger cell).
- Own checks: utilization 53.41%; keep-out, pad order, floorplan targets (7 of 7), scan flush (die 8 chains of
  861 to 862, bank 3 of 617 to 619), two pulses (3 captures per controller at slow and fast), IR drop (VDD 0.35%,
  VSS 0.31%) and the read-back of 25 hand-off views pass. ``checks/clock_flat.py`` fails on its flat hold item
  only: -0.003 ns at fast in shift (u_spi.read_hold to u_spi.read_shift); insertion and skew are met in every
  domain and mode (worst 3.450 ns and 0.595 ns at slow, 0.379 ns at fast); flat setup +0.032 ns.
- Exit criteria, as the record reads them: 1, 2 and 3 are met. Release 1.0 is not made, because of the flat hold
  miss above.

Full run of 720f28a (stopped)
=============================

``make signoff`` from a clean checkout of commit 720f28a, THREADS=8, started at 12:39:56 UTC. The bank's flow and
views were the same as in the run of 54b9dcb. The die's ECO put 531 delay cells for shift with a shift hold margin
of 0.1 ns; legalization failed around the SPI's registers (DPL-0036), its fallback freed 13,817 neighbours, and the
rerouted die read -5.135 ns of setup and -1.591 ns of hold, so flow/eco_keep.tcl kept the routed database. The run
was stopped during the bank's sign-off. A first start at commit 563723b was stopped in the bank's flow: the new
step flow/eco_fix.tcl printed no summary line at the bank, which the Makefile's grep needs (fixed in 720f28a).

Full run of 54b9dcb
===================

``make signoff`` (flow/release.mk) from a clean checkout of commit 54b9dcb with an empty build/, THREADS=8, from
06:11:22 to 08:01:02 UTC on 2026-12-25, wall time 6,580 s. No file was changed in the run's checkout during the
run. Its record is runs/release.rst, written by flow/release_record.py. ``make signoff`` exits 1, because
``checks/clock_flat.py`` fails.

- ``dft_bank``: **SIGNOFF PASS**, 27 checks (lock, frozen, rebuilt, levels, goals, faults and record not
  applicable). Setup +0.348 ns, hold +0.075 ns, 21.0 mW, 23,980 cells: the same figures as the runs of 56a4152 and
  e30d618 (the bank's final DEF has the same md5 as in the run of e30d618).
- ``bateleur_dcr``: **SIGNOFF PASS**, 29 checks (lock, frozen, rebuilt, faults and record not applicable). Setup
  +0.319 ns at slow in func and capture (u_cordic.b_cx to u_cordic.a_x[26]), +1.475 ns in shift; hold +0.073 ns
  in func and capture and +0.016 ns in shift, at fast (u_spi.held_wdata[7] to host_wdata[7]); clock pin slew
  134.79 ps at typical; signal slew, capacitance and fanout met; DRC (1,658 s), LVS and antennas clean; IR drop
  0.26% (VDD) and 0.22% (VSS); 30.8 mW; 22,989 cells at synthesis; 2.51 m of wire.
- The die's flow: global route after repair -0.314 ns (the CORDIC path); routed -0.046 / -0.020 ns; the ECO
  (7 local clock buffers, 4 cells upsized, 398 delay cells for hold, 46 for shift, 6 cells upsized and 10
  buffers for slew and capacitance) gave +0.032 / +0.050 ns in the flow's extraction and was kept.
- Own checks: utilization 53.31%; keep-out, pad order, floorplan targets (7 of 7), scan flush (die 8 chains of
  861 to 862, bank 3 of 617 to 619), two pulses (3 captures per controller at slow and fast, 8.510 ns and 10.000
  ns apart), IR drop (VDD 0.35%, VSS 0.31%) and the read-back of 25 hand-off views pass. ``checks/clock_flat.py``
  fails: CLK_CORE 2.797 to 3.944 ns (skew 1.147 ns) in func and capture, SCAN_CLK 2.635 to 4.043 ns (skew 1.408
  ns) in shift, at slow; flat setup -0.196 ns at slow in shift and capture (RST_N through the bank's reset buffers
  to u_bank/acc_vld and 2 more, 8.44 ns against 8.24 ns required), flat hold -0.022 ns at fast in shift
  (host_wdata[7], [13], [14]).
- Exit criteria: 1 and 2 are met; 3 is not.
- ``signoff run --release``, run by hand on this run's build after it, each with an ``--out`` of its own:
  ``dft_bank`` **SIGNOFF PASS**, 28 checks; ``bateleur_dcr`` **SIGNOFF PASS**, 30 checks (lock, frozen, rebuilt
  and faults not applicable; record compared with runs/signoff.csv of this run). Release 1.0 is not made, since
  exit criterion 3 is not met.

Trials before this run
----------------------

Both in the build of the full run of e30d618, whose bank inputs are those of this commit, with ``make -o
build/bank/views/dft_bank.lef -o build/bank/6_final.odb -o build/bank/reports/clock_insertion.txt -o
build/bank/reports/scan_chains.txt die-final die-gds`` and THREADS=6:

- Commit 54a881c (scan stitch, shared tie cells in 20 um squares, clock-pin threshold 125 ps): global route
  after repair -1.599 ns and routed -1.508 ns, both at bin_rd_addr[3] to host_rdata[2] (30 levels); the ECO's
  upsizing reached -1.494 ns. In the planning, the scan stitch moved u_rst_sync_smp.stage1_q off the register
  before scan_lockup_1, and 1,127 of 2,721 tie cells were removed. OpenSTA on its routed database with the
  multicycle path of 54b9dcb added read -0.10 ns worst (from -1.51 ns). Stopped after its ECO plan; it was not
  signed off.
- Commit 54b9dcb: the same die figures as the full run, step for step (global route -0.314 ns, routed -0.046 /
  -0.020 ns, ECO +0.032 / +0.050 ns, utilization 53.31%). ``signoff run --only
  parasitics,slack,clocks,electrical,crossings,exceptions,constrained,sdc`` passed all 8 groups (setup +0.319 ns,
  hold +0.016 ns), and ``checks/clock_flat.py`` on its sign-off parasitics gave the figures above.

Full run of 56a4152
===================

``make signoff`` (flow/release.mk) from a clean checkout of commit 56a4152 with an empty build/, THREADS=8, from
19:28:39 to 21:40:25 UTC, wall time 7,906 s. Its record is runs/release.rst, written by flow/release_record.py.
Two things about this run are not in that record:

- The ``signoff/pending`` files of commits 3acee45 and 5a93621 were brought into the run's checkout
  (``git pull``) before its sign-off steps: the bank's antenna and capacitance rows and the die's clock-slew,
  signal-slew and levels rows were removed, and the die's setup and capacitance rows rewritten, after
  ``signoff run --only`` of antenna, electrical, slack and clocks on that run's final databases (each with an
  ``--out`` of its own) had shown what failed. No flow input changed. The record's "0 tracked files changed" was
  taken at the start.
- ``make signoff`` exits non-zero: ``checks/clock_flat.py`` fails (below), as the record says.

Its verdicts (runs/release.rst):

- ``dft_bank``: **SIGNOFF PASS**, 27 checks pass (lock, frozen, rebuilt, levels, goals, faults and record not
  applicable). Setup +0.348 ns, hold +0.075 ns, IR drop 0.09%, power 21.0 mW.
- ``bateleur_dcr``: **SIGNOFF OPEN**, 27 checks pass; open: slack (setup -0.861 ns at slow in func and capture on
  9 endpoints, all u_bank/smp_chan to buf_addr) and electrical (_35006_/Y at 329 fF in shift and capture). Hold
  +0.041 ns. Clock pin slew 143.8 ps at worst (limit 150 ps). Power 30.9 mW.
- Own checks: utilization 53.32%, keep-out, pad order, floorplan targets 7 of 7, scan flush (die 8 chains of
  851 to 854, bank 3 of 617 to 619), two pulses (3 captures per controller at slow and fast), IR drop (VDD 0.35%,
  VSS 0.31%) and the read-back of 25 hand-off views pass. ``checks/clock_flat.py`` fails: CLK_CORE 2.803 to
  4.340 ns (skew 1.536 ns), SCAN_CLK in shift 2.764 to 4.480 ns (skew 1.716 ns) at slow; flat setup -1.062 ns
  at slow.
- Exit criteria: 2 is met; 1 and 3 are not.

Die ECO rerun 2
===============

In a copy of the full run's build, with the scripts of commit 4d23f3f: ``make -o build/die/5_2_route.odb ...
die-final die-gds`` (the bank's targets held with ``-o``; THREADS=6), which reran the die's ECO on the full run's
routed die, then ``signoff run signoff/bateleur_dcr.toml --record`` with the pending file of commit 4d23f3f and the
bank's sign-off output of the full run, then ``checks/utilization.py``, ``checks/ir_total.py`` and
``checks/clock_flat.py``. ``checks/two_pulse.py``, ``checks/scan_flush.py`` and the hand-off were not run on it.

- ECO: 10 local clock buffers, 22 cells upsized and 1 buffer at a macro output (u_bank/smp_chan) for setup, 31
  delay cells for hold, 9 upsizing steps on capture paths, 27 delay cells for shift, 8 cells upsized and 12
  buffers for slew and capacitance. The flow's extraction: setup -1.010 to -0.409 ns, hold -0.048 to +0.021 ns.
- Sign-off: setup **-0.287 ns** on 4 endpoints (u_bank/smp_chan to buf_addr); the capacitance miss is gone; two
  pins are over the slew limit at slow (u_occ_smp.u_occ_gate/GATE 2.544 ns and its driver _35004_/Y 2.535 ns,
  limit 2.507 ns). Verdict: **SIGNOFF FAIL**, because its pending file of commit 4d23f3f had no slew row and a
  capacitance row under which nothing failed any more. ``signoff/pending`` now carries the rows that this rerun
  leaves true (setup and slew).
- Own checks: utilization 53.32% PASS, IR drop PASS (VDD 0.35%, VSS 0.31%), ``checks/clock_flat.py`` FAIL
  (CLK_CORE 2.799 to 4.327 ns, skew 1.528 ns; SCAN_CLK in shift to 4.468 ns, skew 1.715 ns; flat setup -0.453 ns).

Release bars
============

``signoff run --release`` on the full run's build, beside the other runs, each with an ``--out`` of its own and
the pending file of commit 5a93621:

- ``dft_bank``: **SIGNOFF PASS**, 28 checks pass, ``record`` among them (15 of 15 figures within their scale of
  runs/signoff.csv). The bank meets the release bars.
- ``bateleur_dcr``: **SIGNOFF FAIL**, 28 checks pass; failed: slack (setup -0.861 ns, the open row above) and
  electrical (_35006_/Y at 329 fF in shift and capture), since the release bars take no open item. Release 1.0 is
  therefore not made.

Earlier runs
============

The full run of commit 9c468cd (wall time 8,370 s) and the die ECO rerun of commit 38acdc2 on its routed die gave:
bank SIGNOFF OPEN (an antenna net and one output at 306.6 fF), die SIGNOFF FAIL in the full run and SIGNOFF OPEN
in the rerun (setup -0.476 ns on the combiner, clock pin slew 239.5 ps on 8 pins, 11 slew pins and one 303.4 fF
pin). runs/closure.rst gives each class before and after.

Full run of e30d618
===================

``make signoff`` from a clean checkout of commit e30d618 with an empty build/, THREADS=8, started 01:36:56 UTC on
2026-12-25. Its steps (build/release/steps.tsv):

.. list-table::
   :header-rows: 1

   * - step
     - exit
     - seconds
     - result
   * - bank-final
     - 0
     - 1398
     - done
   * - bank-views
     - 0
     - 20
     - done
   * - bank-gds
     - 0
     - 78
     - PASS gds
   * - die-final
     - 2
     - 2083
     - stopped in 5_1_groute: ``[ERROR DPL-0036] Detailed placement failed`` (wire9916, wire9924)
   * - every later step
     - \-
     - 0
     - not run: a build step failed

flow/release_record.py then failed on 22 missing inputs; that record was not committed (runs/release.rst stays
the record of the run of 56a4152).

- Bank: the ECO took the routed bank from -0.625 / -0.020 ns to +0.283 / +0.047 ns (flow extraction).
  ``signoff run signoff/dft_bank.toml`` on this build, run by hand with an ``--out`` of its own after the build
  steps: **SIGNOFF PASS**, 28 checks pass, ``record`` among them; setup +0.34837 ns, hold +0.075275 ns, power
  21.016 mW, 23,980 cells: the same figures as the run of 56a4152. ``signoff run signoff/dft_bank.toml
  --release``: **SIGNOFF PASS**, 28 checks.
- Die: global routing needed 25 rounds of overflow repair (6 in the build of 30a5d33 and in the run of 56a4152)
  and ended with 4.14 m of wire against 3.13 m in the build of 30a5d33. Before repair the worst setup slack was
  -22.31 ns and the worst hold slack -5.59 ns: the CLK_CORE trunk into the controller
  (clktrunk_clkroot_u_pads_u_pad_CLK_CORE_0_2, 0.864 pF), the controller's occ_pulse[0] (1.012 pF) and the gate
  logic behind it (1.189 pF) had been detoured. A global route of the same clock-tree database with the overflow
  left in place (``-allow_congestion``, a diagnostic run) gave 7,558 congestion markers, most of them over the
  buffer spine (x 400 to 1,200 um, y 1,000 to 1,600 um). Placement wire length was 1.896 m against 1.794 m in the
  build of 30a5d33 (+5.7%). The one-hot read select of the register file (commit 2fae392) is the only change
  before routing between the two builds (the clock-gate buffer's cell also changed, and neither build had a gate
  to buffer); commit 3272b9d takes it back. That this change caused the congestion is not shown; the die build of
  30a5d33, which routed, is the evidence, and the die build of 3272b9d, which routed as that build did (below).

Die build of 3272b9d
====================

In the build of the run of e30d618, with its checkout moved to commit 3272b9d (the read select taken back):
``make -o build/bank/views/dft_bank.lef -o build/bank/6_final.odb -o build/bank/reports/clock_insertion.txt -o
build/bank/reports/scan_chains.txt die-final die-gds`` (THREADS=8), which rebuilt the die from synthesis and kept
the bank. Then, in that checkout at commit ff4bb15 (pending rows of this build), ``signoff run
signoff/bateleur_dcr.toml --record --out build/signoff/bateleur_dcr``, with the bank's sign-off output of the run
of e30d618 in build/signoff/dft_bank. A first sign-off of the same build without the bank's output there ended in
an LVS error ("nothing shows that this macro is clean") and was stopped; its other results were the same.

- Global route: 6 rounds of overflow repair and 3.13 m of wire, as in the die build of 30a5d33; -1.211 ns after
  repair (the register file's read path).
- ECO: routed -1.124 / -0.003 ns; 4 local clock buffers, 17 cells upsized, 12 buffers at weak drivers and macro
  outputs, 404 delay cells for hold, 6 upsizing steps for capture, 8 delay cells for shift, 5 cells upsized and 9
  buffers for slew and capacitance; after the ECO -0.046 / +0.076 ns in the flow's extraction.
- Sign-off: **SIGNOFF OPEN**, 27 checks pass; open: crossings and clocks. Setup +0.089 ns at slow in func and
  capture (bin_rd_addr[3] to host_rdata[2]); hold
  +0.006 ns at fast in shift, +0.107 ns in func. Electrical met. Open: crossings (u_rst_sync_smp.stage1_q also
  feeds scan_lockup_1) and clock pin slew (153.51 ps on 4 pins at typical).
- Own checks: utilization 53.64% FAIL (window 52.5 to 53.5%); floorplan targets 6 of 7 (utilization missed); keep-
  out, pad order, scan flush (die 8 chains of 861 to 862, bank 3 of 617 to 619) and two pulses PASS;
  checks/clock_flat.py FAIL (CLK_CORE 2.770 to 3.547 ns, skew 0.776 ns; SCAN_CLK in shift 2.551 to 3.591 ns, skew
  1.040 ns; flat setup -0.046 ns, flat hold -0.029 ns at fast in shift); IR drop PASS (VDD 0.35%, VSS 0.31%); the
  hand-off was not built.

