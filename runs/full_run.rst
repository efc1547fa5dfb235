====================================
Full run of commit 9c468cd (partial)
====================================

``make signoff`` (flow/release.mk) from a clean checkout of commit 9c468cd with an empty build/, THREADS=8.
The ``signoff/pending`` file of commit 4a2e358 was brought into that checkout before its sign-off steps (the bank's
two setup rows removed); no flow input changed. The steps recorded so far (build/release/steps.tsv of that run):

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - step
     - exit
     - seconds
     - result
   * - bank-final
     - 0
     - 1259
     - done: fast  CLK_CORE  pins  1860  min  0.508  mean  0.577  max  0.688  spread  0.180 ns
   * - bank-views
     - 0
     - 19
     - done: done
   * - bank-gds
     - 0
     - 66
     - PASS gds: build/bank/6_final.gds in 63 s
   * - die-final
     - 0
     - 2038
     - done: fast  SCAN_CLK  pins   122  min  0.975  mean  1.021  max  1.044  spread  0.069 ns
   * - die-gds
     - 0
     - 225
     - PASS gds: build/die/6_final.gds in 218 s
   * - signoff_dft_bank
     - 0
     - 610
     - SIGNOFF OPEN dft_bank (not signed off): 25 passed; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The die's ECO in this run stopped (reports/5_3_eco_decision.txt: "flow/eco.tcl failed (5_3_eco.log): kept the
routed database (5_2_route)"); the routed die went on to its final stage. Its flow figures after routing: setup
-0.749 ns, hold -0.190 ns, 17 setup misses in capture, 250 hold misses in shift.

The bank's sign-off in this run, as printed (``signoff run signoff/dft_bank.toml --record``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 15 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  bench        8 of 8 items passed, 21 s
   OPEN  antenna      0 of 1 items passed, 27 s
           fail nets: 1 nets break an antenna rule: u_seq.vld_d[7] on Metal2 at g_lane[2].u_lane.u_mul_im.sum_q[18]$_DFF_P_/SCD (ratio 247.97, at most 200.00); see /var/cache/bateleur/release/build/signoff/dft_bank/antenna/antenna.rpt [open: u_seq.vld_d[7] on Metal2 at a scan input, cumulative ratio 248 against 200: the routed antenna repair rounds left it (check_antennas in the flow counts differently)]
   PASS  grid         7 of 7 items passed, 31 s
   PASS  parasitics   3 of 3 items passed, 41 s
   PASS  corners      15 of 15 items passed, 44 s
   PASS  slack        63 of 63 items passed, 47 s
   OPEN  electrical   25 of 28 items passed, 48 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold4460/X 306.6 fF (at most 300) [open: hold4460/X drives 306.6 fF at slow (limit 300 fF): a hold buffer placed by the global-route repair, on a net that routing made longer; the ECO reads it under 300 fF with the flow's extraction, so it left it]
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold4460/X 306.6 fF (at most 300) [open: hold4460/X drives 306.6 fF at slow (limit 300 fF): a hold buffer placed by the global-route repair, on a net that routing made longer; the ECO reads it under 300 fF with the flow's extraction, so it left it]
           fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst hold4460/X 306.6 fF (at most 300) [open: hold4460/X drives 306.6 fF at slow (limit 300 fF): a hold buffer placed by the global-route repair, on a net that routing made longer; the ECO reads it under 300 fF with the flow's extraction, so it left it]
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  crossings    6 of 6 items passed, 56 s
   PASS  macros       11 of 11 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  clocks       15 of 15 items passed, 70 s
   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  constrained  26 of 26 items passed, 72 s
   PASS  sdc          29 of 29 items passed, 73 s
   PASS  gatesim      10 of 10 items passed, 102 s
   PASS  power        3 of 3 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 177 s
   PASS  routing      5 of 5 items passed, 179 s
   PASS  rtl          7 of 7 items passed, 194 s
   PASS  ir           2 of 2 items passed, 194 s
   PASS  lvs          11 of 11 items passed, 275 s
   PASS  drc          3 of 3 items passed, 605 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dft_bank (not signed off): 25 passed; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The same build, ``signoff run signoff/dft_bank.toml --release`` (run beside the full run, with the pending file of
commit 9c468cd): SIGNOFF FAIL on antenna, electrical (hold4460/X at 306.6 fF), record (figures not yet recorded)
and slack (the two setup rows under which nothing failed any more).
