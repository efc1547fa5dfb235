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
