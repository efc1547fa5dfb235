======================================
Full run of 9c468cd and die ECO rerun
======================================

Full run
========

``make signoff`` (flow/release.mk) from a clean checkout of commit 9c468cd with an empty build/, THREADS=8. Its
record is runs/release.rst, written by flow/release_record.py. Three things about this run are not in that record:

- The ``signoff/pending`` file of commit 4a2e358 was brought into the run's checkout (``git pull``) before its
  sign-off steps: the bank's two setup rows were removed, since the bank's ``signoff run --release`` on the same
  build had shown them met. No flow input changed. The record's "0 tracked files changed" was taken at the start.
- The ``make`` process was stopped by a stray kill after step ``scan_flush_bateleur_dcr`` (a kill aimed at the die
  ECO rerun's sign-off matched the recipe's command line). The remaining steps (``scan_flush_dft_bank``,
  ``clock_flat``, ``two_pulse``, ``ir_total``) and flow/release_record.py were run by hand in the same checkout,
  with the step function of flow/release.mk, appending to the same steps.tsv. The record's wall time, 8,370 s,
  includes about 10 minutes between the kill and those steps.
- The die's ECO stopped in its driver-buffer step (``can't use empty string as operand``: taking a trial buffer out
  again left the timing graph without a worst slack), so the routed die stood (reports/5_3_eco_decision.txt). That
  step is taken out at commit 38acdc2.

Its verdicts (runs/release.rst): ``dft_bank`` SIGNOFF OPEN (25 pass; open: one antenna net, one output at
306.6 fF); ``bateleur_dcr`` SIGNOFF FAIL: the pending row for the bank's abstract had nothing left to fail (a clean
build gives the die the bank's final abstract), and open rows for setup (-0.481 ns, the combiner), hold in func and
capture (-0.177 ns at slow, SRAM data and scan-data inputs) and shift (-0.384 ns, 82 endpoints), clock slew,
electrical and levels. Criterion 2 (two pulses, clock-gating checks) is met; criteria 1 and 3 are not.

The bank's ``signoff run --release`` on the same build (beside the full run, with the pending file of 9c468cd):
SIGNOFF FAIL on antenna, electrical (hold4460/X at 306.6 fF), record (figures not yet recorded) and slack (the two
setup rows under which nothing failed any more).

Die ECO rerun
=============

In a copy of the full run's build: the ECO of commit 38acdc2 (``flow/eco_mode.tcl``, ``flow/eco.tcl``,
``flow/eco_apply.tcl``, 4 and 8 threads) on the full run's routed die, then ``make -o build/die/5_3_eco.odb
die-final`` and ``make die-gds`` (8 threads), then ``signoff run signoff/bateleur_dcr.toml --record`` with the
pending file of commit 5586926, and the own checks on that final data.

- ECO: 13 cells upsized for setup, 45 delay cells for hold, 3 upsizing steps on capture paths, 265 delay cells for
  shift, 3 drivers upsized for slew and capacitance; 1,133 nets touched, 823 wires removed and routed again; the
  flow's extraction: setup -0.749 to -0.745 ns, hold -0.190 to +0.003 ns.
- Sign-off (``signoff run --record``): **SIGNOFF OPEN**, 25 checks pass; open: slack (setup -0.476 ns at slow in
  func and capture on 6 endpoints, the combiner's subtractions), clocks (239.5 ps at typical on 8 clock pins, worst
  scan_lockup_1/GATE_N), electrical (11 pins over 2.507 ns, worst wire8608/A 3.208 ns; bin_rd_data[11] at
  303.4 fF), levels (the bank is OPEN). Hold passes in every mode and corner (worst +0.019 ns). Power 30.8 mW.
- Own checks on that final data: utilization 53.20% PASS, keep-out PASS, pad order PASS, floorplan targets 7 of 7
  PASS, ``checks/ir_total.py`` PASS (VDD 0.35%, VSS 0.31%), ``checks/clock_flat.py`` FAIL: insertion 3.629 ns and
  skew 1.051 ns at slow (SCAN_CLK in shift), CLK_CORE 2.739 to 3.527 ns, skew 0.788 ns; flat setup -0.745 ns at
  slow, flat hold -0.013 ns at fast in shift. ``checks/two_pulse.py`` PASS (2 controllers, 3 captures each, SDF
  at slow and fast). ``checks/scan_flush.py`` on the die: FAIL once ("verilator build failed", run beside
  ``checks/two_pulse.py``), then PASS when run alone: 8 chains of 851 to 854 flip-flops.
