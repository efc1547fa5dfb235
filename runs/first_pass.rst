First full pass: clock trees, routing, GDS and sign-off
=======================================================

Both levels were taken from placement to GDS with the flow's stages 5_cts, 5_1_groute, 5_2_route, 5_3_eco and
6_final (``make bank-final``, ``make die-final``, ``make bank-gds``, ``make die-gds``), and ``signoff run`` was run
whole at ``dft_bank`` and then at ``bateleur_dcr``. Figures are from the commit named in the README.
Slow corner: 1.08 V, 125 C; fast: 1.32 V, -40 C; 5% OCV, 3% setup uncertainty.

Clock trees
-----------

Each level's tree is built by ``clock_tree_synthesis`` with leaf clusters of 7 (the kit's fanout limit of 8 leaves
room for one SRAM clock pin), buffers every 100 um in the bank and 200 um in the die, ``-balance_levels`` and no
non-default rule. The SRAM clock pins and the bank's clock pin are taken off their nets while the trees are built
(``flow/common/clock.tcl``); each SRAM pin then goes on the nearest leaf net of its own clock, and the bank's pin
on the CLK_CORE tree net whose arrival is the die registers' mean less the bank's own mean insertion
(``build/bank/reports/clock_insertion.txt``, written by the bank's final stage).

What the first trees showed, and what was changed:

- Bank: insertion 0.76 to 2.42 ns (slow, placement parasitics). Synthesis had put a second clock gate behind the
  RTL's lane clock gate; with both in series and the tree builder's level balancing, the deepest registers were at
  2.42 ns. Synthesis now leaves units that sit behind an RTL clock gate alone (``flow/synth.tcl``): 1.30 to 1.55 ns,
  for 1,200 more cells (enable multiplexers).
- Die: the same nested gating in the combiner, centroid and CORDIC put 1,135 registers 1 ns after the rest; the
  same change removed it.
- Die: the CLK_CORE controller's multiplexer moved 370 um off the core's centre during the tree stage. The
  controllers are now moved before the trees (``flow/die/cts_pre.tcl``: CLK_CORE at the core's centre, CLK_SMP
  beside its pad) and their gate and multiplexer are fixed.
- Die, shift: the three SCAN_CLK feeds are balanced by delay cells on the multiplexers' SCAN_CLK inputs
  (``flow/die/shift_balance.tcl``): group means 4.10, 3.61 and 2.95 ns before, 4.10, 4.13 and 4.15 ns after
  (slow, placement parasitics). A first version removed trial cells with ``remove_buffers`` under a name that
  ``insert_buffer`` had changed; with no match, the command stripped every buffer of the clock trees. Trial cells
  are now removed by their exact name, checked first.

Global and detailed routing
---------------------------

- Bank: no overflow at the layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 above. Detailed routing
  converged to 0 violations in 9 minutes on 8 threads; two rounds of routed-antenna repair left 0 antenna faults.
- Die: at the bank's adjustments the gcells at the SRAMs' pin rows kept no capacity on Metal2 and Metal3; global
  routing overflowed there (2,700 gcells after 5 iterations) and, after 100 iterations, met the overflow with
  detours that cost 25 ns of slack. At 0.1 on Metal2 and Metal3 it finished without overflow after 7 iterations.
- Die: repeaters that the global-route repair put on nets crossing the bank's abstract lay up to 440 um from the
  nearest row; legalization now allows 1,000 um.
- Die: each port had two pins on TopMetal2 (the bond pad and the pad cell's stub), which the detailed router
  refuses (DRT-0302); the bond pad's pin is kept.

The scripted ECO
----------------

Stage 5_3_eco reads the routed database with its SPEF (extracted in a session of its own: extraction drops the
router's patches, and extraction inside a session with two corners loaded gave slack figures that disagree with the
SPEF's). The resizer's own repair does not run on extracted parasitics here (it crashed, or rejected them, or
stopped on nets whose guides miss a pin), so the round is written out: upsizing along each violating path, a delay
cell in front of each hold miss, legalization of the changed cells only, and a reroute.

Bank, first routed result: -1.061 ns. The upsizing reached -0.750 ns (estimate), and the rerouted result was read
back at -2.145 ns: the reroute lost more on new detours than the repair gained. The global-route repair then got
0.3 ns of margin (``flow/groute.tcl``): routed -0.746 ns, upsizing -0.362 ns (7 cells), rerouted -1.601 ns. The ECO
therefore keeps its result only when it is better (``flow/eco_keep.tcl``), and reroutes only when the repair gains
0.5 ns or mends a hold miss. The bank's final database is its routed one.

Bank sign-off
-------------

``signoff run signoff/dft_bank.toml --record`` (9 minutes):

- pass: bench, coverage (100% of lines and branches), mutants (29 of 30, 15 of 20 control), gate simulation,
  equivalence, crossings, placement, macros, grid, routing (0 router violations), antenna, power (21.36 mW), IR
  (0.096%, 1.16 mV), DRC (0 markers, the kit's main and extra rules), LVS, clocks (skew 0.19 ns, slew 117 ps at
  typical), sdc, constrained, exceptions.
- fail, each a pending row: setup -1.35 ns on 5 endpoints (smp_addr[0] to smp_chan; ld_sel to h_en), recovery
  -0.058 ns on 22 reset pins, and scan_in[2] meeting its chain's first flip-flop with no buffer. Sign-off's slow
  corner reads the extraction's capacitance times 1.12, so its setup figure is 0.6 ns worse than the flow's.
- Hold: +0.036 ns at the fast corner.
- Clock insertion 1.45 ns at slow from the clk port, 0.62 ns at fast.

Die
---

- Placement with the routed bank's views, then the clock trees: CLK_CORE controller fixed at the core's centre
  (multiplexer at 1,248.0, 1,285.2 um), CLK_SMP controller beside its pad; SCAN_CLK feeds balanced to group means of
  4.10 to 4.15 ns (slow, placement parasitics).
- Global route: -1.97 ns before repair, -1.18 ns after (estimated wires), no overflow. Detailed routing: 0
  violations after the antenna rounds, 22 minutes on 8 threads.
- Routed, extracted: setup -0.967 ns, hold -0.047 ns. The ECO's upsizing reached -0.775 ns (22 cells); a gain under
  0.5 ns does not pay for a reroute, so the routed database stands (``build/die/reports/5_3_eco_decision.txt``).
- Final utilization, flat over both levels less the keep-out: 55.43% against 53% (die cells 0.620 mm2 after
  0.530 mm2 at placement).

Die sign-off
------------

``signoff run signoff/bateleur_dcr.toml --record`` (44 minutes, 29 of them DRC): SIGNOFF FAIL.

- pass: lock, design, size, placement, antenna, bench, parasitics, corners, sdc, exceptions, constrained, coverage,
  macros, power (31.0 mW), mutants, LVS, goals (DFT 8,192 lane cycles; 2,204 cycles a pair).
- fail on the configuration, mended, and passing in a re-run of those groups: structure (the lockup latches),
  crossings (no entries), grid and IR (feed points inside the pads; on the core ring: IR 0.26%, 3.14 mV).
- fail, each a pending row: setup -1.106 ns (30 endpoints); hold in func, capture and shift; the IRQ register's port
  skew (0.58 ns); clock slew at 17 ADC input registers (405 ps at typical); 8 nets over 300 fF; the bank's scan
  inputs joined after synthesis (equivalence); RTL comparison of 197 registers and 21 macro inputs, not analysed;
  the regs run of the gate simulation on the synthesized netlist, one seed, not analysed; the ports' bond-pad pins on
  TopMetal2; fill coverage of Metal2 to Metal5 in 13 windows; levels (the bank is OPEN).

Own checks on final data
------------------------

Each was run on the databases of the final stages, or on the whole sign-off runs' final netlists and SPEFs (copied
to ``build/final_copy`` so that later runs cannot empty them):

.. code-block:: text

    checks/utilization.py   FAIL 55.43% (target 53%): cells die 620280 + bank 366933 um2, SRAMs 811296 um2,
                            core 1839.84 x 1837.08 um less keep-out 135400 um2
    checks/keepout.py       PASS keep-out 367.97 um square: 0 cells, 0 signal shapes, 0 grid shapes; 32918 nets routed
    checks/pad_order.py     PASS 49/49 signal pads in their slots, supply VDD 6 VSS 6 IOVDD 4 IOVSS 4
    checks/floorplan_targets.py  6 of 7 targets (macros, pin sides, keep-out, routing layers, chain lengths,
                            chain ends) pass; utilization fails as above
    checks/scan_flush.py    PASS die: 8 chains, lengths [857 x 7, 852], 10 off chain; PASS bank: 3 chains of 618
    checks/two_pulse.py     PASS 2 controllers, 3 captures each at slow and fast, SDF with cell and wire delays,
                            0 delayed wires on the controllers' paths not annotated (6 minutes a corner)
    checks/clock_flat.py    FAIL worst insertion 4.651 ns (bar 3.5), worst skew 3.369 ns (bar 0.6) at slow;
                            flat setup WNS -1.514 ns at slow, hold WNS -0.507 ns
    checks/ir_total.py      FAIL the die's voltage table has no row for the bank's supply pins

The scan flush first failed on the bank's final netlist: it took the hold repair's delay cells (sg13g2_dlygate*)
for latches. Its pattern of sequential cells now names the latches (sg13g2_dll*, sg13g2_dlh*).

Flat clock figures (``checks/clock_flat.py``), insertion from the pad, min to max over flip-flops and SRAM clock
pins of both levels, slow / fast:

.. code-block:: text

    func     CLK_CORE  1.281 to 4.651 ns (skew 3.369) / 0.541 to 2.013 ns (skew 1.472)
             CLK_SMP   0.919 to 3.575 ns (skew 2.655) / 0.379 to 1.539 ns (skew 1.160)
             SCLK      1.998 to 3.012 ns (skew 1.015) / 0.786 to 1.256 ns (skew 0.470)
    shift    SCAN_CLK  2.784 to 4.569 ns (skew 1.785) / 1.108 to 1.976 ns (skew 0.868)
    capture  CLK_CORE, CLK_SMP as func; SCAN_CLK (SCLK domain) 3.204 to 4.218 ns (skew 1.014)

The minima are the controllers' own registers, which sit on the pad's net ahead of the clock gate.
