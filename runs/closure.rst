=========================
Closure of the first pass
=========================

Each class of violation of the first full pass (README at commit 0bd4374, builds of commit 38acae7), its cause as
read from the reports, the fix, and the figure after it with the run that measured it.
"Estimated" figures come from the flow's own timing with placement parasitics (the clock-tree stage); "routed"
figures from the flow's extraction of the routed database, scaled as sign-off scales it; "sign-off" figures from
``signoff run``.

Clock trees
===========

Before (first pass, flat over both levels, slow): insertion CLK_CORE 1.28 to 4.65 ns, CLK_SMP 0.92 to 3.58 ns,
SCLK 2.00 to 3.01 ns, SCAN_CLK 2.78 to 4.57 ns; skew CLK_CORE 3.37 ns.

Causes, read from the clock paths of the first pass's sign-off reports and the tree builder's log:

- The CLK_CORE pad cell drove 900 um of wire to the tree builder's first buffer (0.33 ns, then 0.40 ns in that
  buffer with a 0.68 ns input slew), and the controller's multiplexer drove 264 fF to the tree's roots (0.77 ns,
  then 0.40 ns more). The tree builder places its first buffer at the centre of the sinks, not at the driver.
- The tree builder treats clock gates as macro sinks: it clustered them four at a time with a cluster diameter of
  2,495 um, so that leaf wires to the gates cost up to 0.52 ns. One gate drove the combiner's 1,135 registers
  through seven buffer levels (1.2 ns below the gate).
- Gated and ungated branches were balanced by levels, not by delay: 1.2 ns apart. The tree builder padded the
  ungated register tree with a string of delay buffers at its root (nine in the bank, 0.94 ns) to meet the gated
  trees, which set the bank's insertion.
- The bank's clock pin was joined where its arrival matched the die's mean less the bank's mean, so the bank's
  latest registers fell outside the die's window.

Fixes (flow/common/clock_balance.tcl, flow/cts.tcl, flow/die/cts.tcl):

- Clock gates with more than 200 registers are cloned (the combiner's into 8, the CORDIC's into 4, the
  centroid timer's into 2), and every gate is moved to the register nearest the centroid of its registers.
- Macro (clock gate) clusters of at most 4 within 150 um; buffers at most 300 um apart.
- After the trees: a buf_16 at each pad's core-side clock output and at each controller's multiplexer output,
  repeaters at most 400 um apart on the trunks from the pads to the controllers, and the tree builder's
  single-load buffers on those trunks taken out.
- The bank's clock pin on a branch of its own (a buf_16 beside the pin, fed from the CLK_CORE root buffer).
- Balancing by insertion: every sink's arrival at slow is read; delay cells go on the input of the highest tree
  cell below which every sink is early, until every sink lies within 0.35 ns below the latest. The bank counts with
  its latest register's insertion and is taken to 50 ps below the latest die register. Three passes, each ending
  with the new cells legalized, and one more pass after timing repair.

After: see the table at the end.

Setup
=====

Before: die -1.106 ns on 30 endpoints (the combiner's period path t_ref to t_per); bank -1.350 ns on 5 endpoints
(smp_addr[0] to smp_chan, ld_sel to h_en); flat -1.514 ns.

Causes:

- Die: the combiner's period path held about 1.9 ns of logic and a chain of 50 single-load rebuffer buf_1 cells
  (6.5 ns) that the resizer's setup repair had strung on it. The path needs no pipelining: without the chain it
  has about 6 ns to spare. The resizer strung such chains again at the global-route stage of this closure (37
  cells, 4.9 ns, on the same path).
- Bank: the smp_addr[0] to smp_chan cone is 17 single-drive gates whose wires extract at 1.1 to 1.8 times the
  global-route estimate: +0.19 ns at global route, -0.56 ns extracted after detailed routing. The pins packed into
  530 um at two tracks' distance made the routes through the west band detour.
- Flow against sign-off: the flow timed the slow corner with nominal capacitance; sign-off scales it by 1.12 at
  slow and 0.88 at fast.

Fixes:

- The flow's estimates and extracted parasitics are scaled as sign-off scales them, one SPEF per corner
  (flow/common/platform.tcl).
- Chains of four or more single-load rebuffer cells are taken out after the clock-tree stage's repair
  (flow/common/repair.tcl); the global-route stage repairs setup without new buffers (-skip_buffering), since
  taking chains out during an incremental global route crashes the router (grt::removeNet, signal 11).
- The global-route repair aims 0.8 ns above zero in the bank and 0.5 ns in the die, the losses seen from global
  route to extraction on each level's worst path.
- The bank's pins spread over the middle band between the carrier SRAMs' halos, four tracks apart at least
  (flow/bank/floorplan.tcl).

Hold
====

Before: die func and capture -0.05 to -0.075 ns (two SRAM data pins at fast, one ADC input at slow); shift -0.44 ns
at slow on synchronizer first stages; bank +0.036 ns.

Causes:

- The ADC input at slow: the ECO repaired hold at the fast corner only. The ADC data may change 1.0 ns after the
  clock edge at the pads, while the input registers' clock arrives over 2 ns after it, so the slow corner binds.
- Shift: the synchronizer first stages take functional data from another domain's tree (d to meta, no logic); in
  shift both trees are on SCAN_CLK, and they were balanced only in their means.

Fixes: the ECO repairs hold at both corners with up to four delay cells an endpoint (flow/eco.tcl); the trees are
balanced by insertion, which bounds the shift skew between the trees.

Recovery, electrical, ports
===========================

- Bank recovery, -0.058 ns on 22 reset pins: the repair now sees the slow corner's scaled capacitance.
- Bank scan_in[2]: it had no load when the port buffers were placed; it now gets its buffer after the chains are
  stitched (flow/place.tcl).
- IRQ port skew and the ADC registers' clock slew: the IRQ register is balanced with the rest of CLK_CORE; the
  clock gates sit at their registers.

Layout
======

- Utilization 55.43%: the core is 1,880 um and the die 2,600 um, the largest the die-area goal allows.
- Fill coverage: the bank is filled over its whole obstructed area, and a gap-fill pass fills Metal2 to Metal5
  between wires at both levels (runs/fill_ir.rst).
- Ports: each signal terminal is one pin on TopMetal1 at the pad cell's pad pin, where the bond pad meets it.
- Keep-out: the placement blockage reaches 1 um further west and south than the square, since a cell abutting the
  square had its N-well 0.05 um inside it.

After: the closure builds
=========================

Builds of commit f454a24: the bank from its clock-tree stage with ``make bank-final bank-views bank-gds``, the die
from its clock-tree stage with ``make die-final`` and ``die-gds`` (8 threads); then ``signoff run --record`` at
each level (``runs/signoff.csv``) and the own checks on the same final data (logs in ``build/release``).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - class
     - first pass
     - closure builds
   * - CLK_CORE insertion / skew, flat, slow
     - 1.28 to 4.65 / 3.37 ns
     - 2.72 to 3.52 / 0.80 ns (fast: 1.17 to 1.59 / 0.42 ns)
   * - CLK_SMP insertion / skew, flat, slow
     - 0.92 to 3.58 / 2.66 ns
     - 2.13 to 2.76 / 0.64 ns (fast 0.24 ns)
   * - SCLK insertion / skew, flat, slow
     - 2.00 to 3.01 / 1.02 ns
     - 2.88 to 3.07 / 0.19 ns
   * - SCAN_CLK in shift, flat, slow
     - 2.78 to 4.57 / 1.79 ns
     - 2.63 to 3.65 / 1.02 ns (fast 0.52 ns)
   * - bank's own insertion from its clk pin, slow
     - 1.45 ns mean
     - 1.13 to 1.54 ns, mean 1.30 ns
   * - die setup, sign-off, slow
     - -1.106 ns, 30 endpoints
     - -0.274 ns, 18 endpoints (bank smp_chan to buf_addr)
   * - bank setup, sign-off, slow, func / capture
     - -1.350 / -1.350 ns
     - -0.564 ns / -1.823 ns (scan_en tree)
   * - die hold, func / shift
     - -0.075 / -0.440 ns
     - -0.092 / -0.325 ns
   * - flat setup / hold
     - -1.514 / -0.507 ns
     - -0.625 / -0.377 ns
   * - bank recovery
     - -0.058 ns
     - met
   * - utilization
     - 55.43%
     - 53.06%
   * - die DRC
     - 13 fill windows
     - clean
   * - ports above TopMetal1
     - 49
     - 0
   * - total IR drop
     - not read
     - VDD 0.35%, VSS 0.31%

What the closure builds showed, and what stays open:

- The die's worst setup path at the first global route of this closure was a real one: the combiner's 28-bit dt
  subtraction mapped to 35 levels of nand3_1, the kit's only nand3, which the resizer cannot size up. It was
  -0.97 ns at global route; at sign-off the die's worst setup path is no longer it but the bank's smp_chan output
  into the buffer reader (-0.274 ns). A synthesis that keeps nand3_1 off
  critical logic, or a second pipeline stage in the subtraction, is the next step. A Kogge-Stone carry network was
  tried on the die's netlist: it left the path's delay unchanged without wires (about 5.1 ns), and was not kept.
- The ECO rebuilds every route after its repair, which lost 0.8 to 2.7 ns of setup in each of five runs; each time
  the routed database stood, and with it the hold misses that the ECO's delay cells had mended. An ECO that keeps
  the global-route guides and reroutes only the changed nets is needed.
- CLK_CORE's skew of 0.80 ns at slow comes from one gated group (cfg_tmin) whose clock gate's delay cell was
  legalized 300 um away after balancing; the pass after timing repair, meant to correct such moves, read arrivals
  with the test inputs free (both clocks through the multiplexers) and added nothing.
- The bank was rebuilt from its clock-tree stage (clock fanout split) after the die's floorplan had read its views;
  sign-off's macros check sees the die laid out with the earlier abstract (same outline and pins, other
  obstruction shapes). A rebuild of the die from its floorplan removes it.

Second pass: the ECO that reroutes only what it touched
=======================================================

The ECO (flow/eco_mode.tcl, flow/eco.tcl, flow/eco_apply.tcl; ``make bank-eco``, ``make die-eco``) now runs in
three steps:

- flow/eco_mode.tcl reads the routed database once in shift and once in capture, with that mode's constraints as
  sign-off sets them, and lists the hold misses of shift and the setup misses of capture with the cells of their
  paths.
- flow/eco.tcl plans under the functional constraints, on the routed parasitics: upsizing on setup paths; delay
  cells for hold
  at both corners; the buffers and inverters of the capture misses up to a drive of 4; delay cells for the shift
  misses, sized by the miss at slow with 0.1 ns of margin, where the functional setup slack at that input stays
  0.05 ns or more; drivers of nets over their slew or capacitance limit one or two drives up. Each edit stays only
  where it gains and where neither worst slack drops below zero because of it. It writes the kept edits as a plan.
- flow/eco_apply.tcl makes the plan on the routed database with the global router recording the nets that the
  edits touch (``global_route -start_incremental``). Only new and resized cells and their neighbours within 10 um
  move. The wires of every net on a moved or changed cell are removed, and only those nets are routed again
  (``-end_incremental``, then the detailed router). Every other wire stays.

The ECO's loss to rerouting was 0.8 to 2.7 ns of setup with the full reroute. With the incremental reroute, on the
routed databases of the closure builds (commit f454a24), the flow's own extraction gave (runs of commit a656858's
scripts on copies of those databases, 4 and 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow extraction, slow and fast)
     - routed
     - after the ECO
   * - bank setup, func / capture
     - -0.625 / -1.880 ns
     - +0.088 / +0.09 ns
   * - bank hold, func
     - -0.020 ns
     - +0.008 ns
   * - bank edits; reroute time
     - 
     - 126 cells resized (most on the scan-enable tree), 2 delay cells; 552 nets rerouted in 7 minutes
   * - die setup, func
     - -0.510 ns
     - -0.511 ns (the combiner's dt and period subtraction, which no edit shortened; this trial also put five
       sg13g2_buf_8 beside weak drivers of long wires, a step since taken out, see below)
   * - die hold, func / shift
     - -0.142 / -0.325 ns
     - -0.002 / -0.03 ns (0.05 ns margin; the margin is now 0.1 ns)
   * - die edits; reroute time
     - 
     - 25 cells resized, 148 delay cells; 619 nets rerouted in 4.5 minutes

The first trial legalized the changed cells with every other cell locked and a displacement of up to 1 mm: a
resized cell without room beside it moved 239 um and put a 1.4 ns stage on the path it had been resized for
(bank -0.44 ns after the ECO). Freeing the neighbours within 10 um, with the one-site padding on the changed cells
only, took the same edits to +0.088 ns.

The ADC input registers' clock (flow/die/cts_adc_clock.tcl)
============================================================

The 30 ADC input registers lie beside the TGT pads on the west side (15) and along the REF pads at the west end of
the north side (15, from x = 373 to 1,090 um). The tree builder hung them on leaf nets of up to 1 mm. A CLK_SMP
branch of their own now feeds them: one buf_16 branch buffer from the CLK_SMP root buffer, eight leaf buffers
(the kit's fanout limit of 8 allows no fewer), leaves evened out by size and by a cell on the leaf input, and a
delay on the branch input that puts the group in the middle of the balancing window. At the clock-tree stage
(placement parasitics, commit d56f6d8's scripts on the closure build's placed die): clock slew at typical 575.7 ps
before, 85.8 ps after; arrival spread of the 30 at slow 0.273 ns before, 0.064 ns after; CLK_SMP skew over all its
registers unchanged at 0.397 ns at slow.

The balancing pass after timing repair now sets the functional case analysis first (TEST_MODE and SCAN_EN at 0).
On the same placed die it added one delay point to CLK_CORE (2.961 to 3.363 ns at slow, skew 0.401 ns at the
clock-tree stage).

In the full run of commit 9c468cd the die's ECO stopped in that buffer step (taking a buffer out again left the
timing graph without a worst slack, ``can't use empty string``), and the routed database stood, as
reports/5_3_eco_decision.txt records. The step is taken out of flow/eco.tcl.

Third pass: combiner, electrical, antenna, clock pin slew (run of commit 56a4152)
=================================================================================

Each class with its figure before (full run of commit 9c468cd, and the die ECO rerun of commit 38acdc2 on its
routed die), its cause, the fix, and the figure after in the full run of commit 56a4152 (``make signoff`` from a
clean checkout, runs/release.rst). "Die ECO rerun 2" is the ECO of commit 4d23f3f on that run's routed die, then
the die's final stages and its sign-off (below).

.. list-table::
   :header-rows: 1
   :widths: 16 20 30 34

   * - class
     - before
     - cause and fix
     - after (run of 56a4152)
   * - die setup, combiner
     - -0.476 ns on 6 endpoints (u_combiner.t_ref to bw_per, 38 levels)
     - Cause: ABC maps the whole die in one run and recovers area on every path up to the depth of the design's
       longest one (its own estimate: 7.1 ns without wire loads, a 244-fanout state decode in the combiner), so
       the 28-bit low half of the period and delay subtractions came out as a carry ripple. Fix: the 54-bit
       subtractions take three 18-bit states (rtl/combiner.sv, S_DIFF_MID; pair_done to record 129 cycles, was
       128).
     - met: +0.064 ns at u_combiner.bw_per (sign-off, slow)
   * - die setup, bank output
     - -0.007 ns on 3 endpoints (u_bank/smp_chan to buf_addr)
     - Cause: the bank's smp_chan pin drives 322 fF of die wire with a 2.0 ns slew (4.1 ns of delay); a macro
       output cannot be upsized, and the ECO then buffered only drivers over a Liberty limit. Fix (commit
       4d23f3f): a sg13g2_buf_8 at a macro output pin that starts a violating path.
     - **-0.861 ns** on 9 endpoints (the fix came after this run; see die ECO rerun 2)
   * - die slew, signal nets
     - 11 pins, worst 3.208 ns (limit 2.507 ns at slow)
     - Cause: cells of one-drive families (sg13g2_o21ai_1, sg13g2_xnor2_1) driving 0.4 to 1.1 mm across the SRAM
       rows or the bank; the ECO could only upsize. Fix (commit 7fb6285): a sg13g2_buf_8 beside the driver of a
       net still over a limit.
     - met
   * - die capacitance
     - 1 pin at 303.4 fF (bin_rd_data[11])
     - As above for that pin. A new one, _35006_/Y, is over only in shift and capture: the functional case
       analysis holds its net constant, so the ECO did not see it. Fix (commit 4d23f3f): flow/eco_mode.tcl lists
       the pins over a limit in its mode.
     - **1 pin**, _35006_/Y 329 fF in shift and capture
   * - die clock pin slew (typical)
     - 239.5 ps on 8 pins (limit 150 ps)
     - Cause: leaf buffers that the tree builder put over an SRAM and the legalizer moved to its edge, up to
       740 um from their registers, and gated groups spread across the core. Fix: a local sg13g2_buf_8 for each
       group of far clock pins at the clock-tree stage (flow/common/clock_balance.tcl step 4: 4 buffers in this
       run) and in the ECO at typical on the routed parasitics (flow/eco_clock.tcl: 10 buffers).
     - met
   * - bank antenna
     - u_seq.vld_d[7], 248 of 200 on Metal2, six diodes beside the pin
     - Cause: a 290 um Metal2 run that reaches a scan input before any diffusion joins it. Fix: a sg13g2_buf_1
       beside the net's driver in front of that pin, so that the long wire starts on the buffer's output.
     - met (bank antenna check, 0 faults in the flow)
   * - bank capacitance
     - hold4460/X at 306.6 fF
     - A hold buffer on a net that routing made long. Fix: the buffer beside the driver, as above.
     - met
   * - bank setup / hold
     - +0.146 / +0.040 ns
     - The ECO's hold margin is now 30 ps (new nets are planned without extracted parasitics).
     - +0.348 / +0.075 ns; ``dft_bank`` **SIGNOFF PASS**
   * - clock skew and insertion, flat
     - CLK_CORE 0.788 ns, 3.527 ns; SCAN_CLK shift 1.051 ns, 3.629 ns
     - Not worked on in this pass.
     - see the README's table (``checks/clock_flat.py`` of this run)

Die ECO rerun 2 (the ECO of commit 4d23f3f on the full run's routed die, runs/full_run.rst): the buffer at
u_bank/smp_chan took the die's setup from -0.861 ns on 9 endpoints to -0.287 ns on 4 (26 levels of die logic stay
behind the pin), and reading the test modes' electrical misses cleared _35006_/Y. Two pins at the CLK_SMP
controller's gate enable came out 28 to 37 ps over the slew limit at sign-off (u_occ_smp.u_occ_gate/GATE
2.544 ns), which the flow's own extraction read under it.

A trial that was not kept: synthesizing the die without yosys's generic ABC pass (``synth -noabc`` in the fine
step) kept the techmapped carry trees, and gave the combiner's paths 1.1 to 1.3 ns more slack before placement for
0.2% more cell area. Two trial die runs on that netlist then failed at global route: the CLK_CORE trunk into the
controller's gate, in the channel between the west SRAMs and the bank, came out at 1.0 pF after 21 rounds of
overflow repair (-17.5 ns of setup before repair), and eight repeaters over the bank found no legal place. The
three-state subtraction alone met setup at sign-off.

The ECO now keeps its result unless a slack that it leaves negative is worse than before (flow/eco_keep.tcl);
before, a positive setup slack that dropped by more than 10 ps rejected it too. In a trial of commit 7fb6285's
first ECO on the die ECO rerun's routed die, the result lost 19 ps of an already negative setup slack (the
combiner's, -0.749 to -0.768 ns) and was rejected under either rule, with its hold at -0.017 ns behind the new
local clock buffers: hence the 30 ps hold margin.

Fourth pass: logic depth behind registers, clock gates, ECO margins (full run of commit e30d618)
================================================================================================

Each change with the report that asked for it. "Trial" figures come from scratch builds of the die with the bank
of the run of 56a4152 (``make die-final`` with the bank's targets held); they are not results of this
repository's commits and are given only as the reason for a change.

.. list-table::
   :header-rows: 1

   * - class
     - cause, read from the reports
     - fix
   * - die setup, bank outputs
     - u_bank/smp_chan leaves the bank 3.4 ns after its clock pin (its Liberty view: 2.5 ns at 1 fF, and 150 fF of
       the bank's own wire on the pin). Behind it the die had the base select, the 9-bit add and the wire to the
       buffer spine in one cycle (26 levels; -0.287 ns at sign-off in die ECO rerun 2).
     - rtl/smp_reader.sv: each buffer's base and offset are registered at t+1 and the SRAM address is their sum,
       formed before the SRAM samples it at t+2. The bank's outputs reach registers through the buffer select
       only. Latency unchanged. Trial: the bank-output class at +0.626 ns at global route.
   * - die setup, combiner
     - The 27-bit increment of t[53:27] in one state became a ripple of 40 levels (trial of a047aac: -0.46 ns at
       global route, sg13g2_xnor2_1 driving 0.12 pF at its end).
     - rtl/combiner.sv: bits 40:27 are incremented ahead in S_TIME_LO and selected by the carry; S_TIME_HI
       increments bits 53:41 only. Latency unchanged.
   * - die setup, register file
     - The read address fanned out through about ten buffer levels into the 35-way read mux (trial of 30a5d33:
       -1.211 ns at global route, 30 levels).
     - rtl/regfile.sv (commit 2fae392): the address decoded into a one-hot select registered one cycle after it.
       Taken back in commit 3272b9d: the full run of e30d618 stopped at the die's global route with the buffer
       spine congested (runs/full_run.rst). The path is left to the ECO's buffers at weak drivers.
   * - setup, weak drivers
     - Single-drive cells (sg13g2_xnor2_1, sg13g2_nand4_1) on violating paths drove long wires; upsizing cannot
       help them.
     - flow/eco.tcl: an output with a stage of 0.6 ns or more on a violating path gets a sg13g2_buf_8 beside it,
       as macro outputs do. Cells that the plan adds are never planned on again (flow/eco_apply.tcl names them
       otherwise; a trial failed on eco_macro9620/X).
   * - hold after the ECO
     - Trial of 30a5d33: cfg_tmin[4] planned above +0.03 ns and routed at -0.08 ns at fast, its clock 0.22 ns
       later through a local clock buffer that the plan sees without its wire; snap_rd_data[2] planned at +0.03
       ns and routed at -0.069 ns.
     - flow/eco.tcl: hold is planned to +0.1 ns, and to +0.2 ns at registers behind the plan's local clock
       buffers. Trial (the die of a047aac, routed -0.776 / -0.181 ns): +0.032 / -0.069 ns after the ECO with the
       earlier 0.03 ns margin; the larger margins were not tried before this run.
   * - slew at the CLK_SMP gate enable
     - Sign-off read u_occ_smp.u_occ_gate/GATE at 2.544 ns, 1.5% over the flow's own extraction.
     - flow/eco_limits.tcl: the ECO repairs slew above 2.38 ns, 95% of the kit's limit.
   * - latest clock pins
     - The snap_rd_data gate (sg13g2_slgcp_1) sat with 11 of its 16 registers, 306 um from its tree's first
       buffer, and drove 0.23 pF of routed wire; those pins were the die's latest at 4.34 ns at slow.
     - flow/common/clock_balance.tcl: a sg13g2_buf_8 at the output of every clock gate with a load more than
       100 um away, before the trees are balanced.
   * - checks/clock_flat.py in shift
     - The check asked for one clock domain in shift; the plan keeps the clock controllers' own flip-flops on
       their functional clocks in every mode.
     - Every register outside u_occ_core and u_occ_smp must share one clock in shift; a good and a bad case in
       tests/cases/checks/clock_flat_occ.

Each of the three RTL changes moved the worst path elsewhere: yosys's ABC pass recovers area on every path up to the
delay of the design's longest one in its own model (30.5 ns with its 30k wire load), so any logic that is not the
longest is mapped for area. A delay target (``map -D``) below what ABC can reach does not change its result (trial:
the same gate count, area and delay at -D 5500 as without it). Mapping without area recovery was not tried: the flat
utilization is held to 52.5 to 53.5% of the core (53.32% in the run of 56a4152), which leaves under 0.2% of the core
for more cell area.

Outcome of the fourth pass: the full run of e30d618 signed the bank off with the same figures as the run of 56a4152,
and stopped at the die's global route (runs/full_run.rst). With the register file's read select taken back, the die
build of 3272b9d routed as before and its sign-off is SIGNOFF OPEN: setup +0.089 ns and hold +0.006 ns are met, the
bank-output and combiner paths by this pass's RTL changes, and signal slew and capacitance are met; open are a reset
synchronizer's first stage that also feeds a scan lockup latch and 4 clock pins at 153.5 ps. The ECO's 0.1 ns hold
margin added 404 delay cells and took the utilization to 53.64%, over its window; the clock tree's insertion and
skew improved (CLK_CORE 3.547 ns and 0.776 ns, from 4.340 and 1.536) and still miss 3.5 ns and 0.6 ns.

Fifth pass
==========

Classes open after the die build of 3272b9d, with the count and worst figure before, the cause, the fix, and the
run after. "Trial" is the die of commit 54a881c built in the build of the run of e30d618 (the bank's inputs
unchanged, THREADS=6); "full run" is the run of commit 54b9dcb (runs/full_run.rst), whose die gave the same
figures as a second trial of 54b9dcb at THREADS=6.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - class, before
     - cause, read from the reports
     - fix
     - after
   * - crossings: 1 item (die build of 3272b9d)
     - u_rst_sync_smp.stage1_q, a synchronizer's first stage, was the last register of its tree's run in chain 1
       and drove scan_lockup_1. The stitch kept first stages off a chain's end only.
     - flow/common/scan.tcl: a first stage at any boundary (a chain's end or the register before a lockup latch)
       swaps places with the nearest earlier register of the same tree that is not one. In chain 1, stage1_q moved
       from position 15 to 14 and stage2_q drives the latch.
     - crossings pass, 16 of 16 items (trial of 54b9dcb and full run)
   * - clock pin slew: 4 pins at 153.51 ps (typ)
     - The ECO's local clock buffers acted on pins over 140 ps in the flow's extraction of the routed die; after
       the ECO's own edits and routes, sign-off read these pins 13.5 ps higher.
     - flow/eco_clock.tcl: the die's threshold is 125 ps (the bank keeps 140 ps, with which it signed off).
       7 local clock buffers in the trial of 54b9dcb.
     - clocks pass, 24 of 24 items (trial of 54b9dcb and full run)
   * - utilization: 53.64%
     - One tie cell a tied pin: 2,901 sg13g2_tiehi cells (21,054 um2, 0.62 points) in the die, most on the
       RESET_B of registers without a reset; and 404 hold delay cells from the ECO.
     - flow/common/ties.tcl, called by flow/place.tcl for the die: tied pins share a tie cell within 30 um
       squares, 8 loads a cell (1,753 of 2,721 tie cells removed in the trial of 54b9dcb; 20 um squares removed
       1,127 in the trial of 54a881c).
     - 53.31% (trial of 54b9dcb and full run)
   * - die setup, register file read: -1.508 ns routed (trial of 54a881c)
     - bin_rd_addr[3] to host_rdata[2], 30 levels: the read address fans out to every case of the read
       multiplexer and to the bin store's 16-way select. The ECO's upsizing and buffers took it only to -1.494 ns.
       regfile loads host_rdata from that multiplexer two edges after the address at the earliest (read_wait 0,
       then 1), so the path has two periods by design.
     - constraints/bateleur_dcr.func.sdc and .capture.sdc: a multicycle path of 2 from read_addr to host_rdata,
       hold at the launch edge; proved by k-induction on regfile (tests/formal/regfile_read, with a bad case that
       fails; run in CI). Specification, section Multicycle path within CLK_CORE.
     - die routed -0.046 / -0.020 ns, after the ECO +0.032 / +0.050 ns in the flow; sign-off setup +0.319 ns,
       hold +0.016 ns (trial of 54b9dcb)
   * - clock insertion and skew, flat: CLK_CORE 3.547 / 0.776 ns, SCAN_CLK in shift 3.591 / 1.040 ns
     - Flat at slow in func, 0.5% to 99.5% of the 5,903 CLK_CORE sinks lie within 2.879 to 3.575 ns (full run);
       the tails set the figures. The latest 67 sinks (over 3.5 ns) are local groups behind single buffers: the
       24 cfg_tmax registers behind clock gate _35683_ spread over 357 x 431 um, so that the gate's tree takes
       0.96 ns from the gate (two levels driving 0.29 to 0.31 pF, then a local buffer of the clock-tree stage,
       0.34 ns), and the ECO's local buffer in front of the gate's clock pin (slew over 125 ps) adds 0.18 ns
       (3.944 ns); other groups behind the ECO's local buffers read 3.6 to 3.8 ns. The earliest 183 sinks (under
       2.9 ns) are the pair controller's and snapshot's registers. The tree's spread was 0.369 ns at the clock-tree
       stage in the flow's estimate and grows after routing, which the balancing there does not see.
     - none in this pass. Not written: clock gates cloned by the spread of their registers (not only by count),
       and a post-route balancing step from the routed parasitics that also offsets the ECO's local buffers.
     - worse: CLK_CORE 2.797 to 3.944 ns (skew 1.147 ns), SCAN_CLK in shift 2.635 to 4.043 ns (skew 1.408 ns);
       flat setup -0.196 ns at slow in shift and capture, flat hold -0.022 ns at fast in shift (trial of 54b9dcb)

One change was tried after the full run and not kept (it was not committed): clock gates at the die cloned by the
spread of their registers as well as by count (groups halved until each lies within 150 um, at least 4 registers
a group), in the build of the run of e30d618 at commit 54b9dcb otherwise. It made 372 clones (the combiner's gate
97, the cordic's 15, the centroid timer's 17, the cfg_tmax gate 6). At the clock-tree stage CLK_CORE read 3.240 to
3.566 ns at slow in the flow's estimate (mean 3.372 ns, against 3.067 to 3.436 ns and a mean of 3.190 ns in the
full run): the gates' own clock tree grew by a level, and the gates' registers gained less than that. Global route
gave -0.485 ns (against -0.314 ns). The build was stopped at detailed routing.

CLK_CORE sinks of the die in the full run of 54b9dcb, flat at slow in func, by what lies on their clock path
(an OpenSTA dump of every sink's arrival over both sign-off netlists and SPEFs, and the final database's drivers;
the bank's registers are not in these counts):

.. list-table::
   :header-rows: 1

   * - on the clock path
     - sinks
     - arrival (ns)
     - over 3.5 ns
     - under 2.9 ns
   * - a delay cell of the balancing step only
     - 2,297
     - 2.797 to 3.353
     - 0
     - 42
   * - neither a delay cell nor a local buffer
     - 1,397
     - 2.878 to 3.585
     - 19
     - 141
   * - a local buffer of the clock-tree stage (clkloc)
     - 282
     - 3.282 to 3.554
     - 9
     - 0
   * - a local buffer of the ECO (with or without the others)
     - 67
     - 3.421 to 3.944
     - 39
     - 0

The ECO's local clock buffers, which cure clock-pin slew after routing, hold 39 of the 67 sinks over 3.5 ns and
the latest 12. They are not what makes those sinks late: a rerun of the die's ECO of 54b9dcb without its
clock-slew step (in a copy of the full run's build, the eco_clock threshold set out of reach by hand, not
committed) gave CLK_CORE 2.806 to 3.926 ns (skew 1.119 ns) and SCAN_CLK in shift 2.643 to 4.022 ns at slow, and
13 clock pins over the slew limit (233.9 ps at typical at cfg_carriers[17]); setup +0.111 ns and hold +0.015 ns at
sign-off (``--only parasitics,slack,clocks,electrical``). These sinks sit at the far end of long leaf wires, and
the local buffer trades that wire's delay for its own. The 183 sinks under 2.9 ns lie on branches that the
balancing step did not delay enough once routed.

Outcome of the fifth pass: the full run of 54b9dcb signs off both levels (SIGNOFF PASS, and the release bars of
``signoff run --release`` pass at both), and every own check passes on its data except ``checks/clock_flat.py``.
Exit criterion 3 is the open class: flat insertion and skew of CLK_CORE and of SCAN_CLK in shift, set by local
groups behind single buffers at the late end and by the pair controller's and snapshot's registers at the early end.

Sixth pass: the clock trim after routing
========================================

The open class of the fifth pass was flat insertion and skew (exit criterion 3), with flat setup -0.196 ns (RST_N
into the bank's reset registers in shift and capture) and flat hold -0.022 ns (host_wdata[7] in shift at fast).
The causes, read from a per-sink dump of the flat clock arrivals of the full run of 54b9dcb (an OpenSTA session
over both sign-off netlists and SPEFs, printing every clock pin's arrival and the tree cells above it):

- The CLK_CORE registers' own stage delays, not their leaf wires, set the late end. The four latest groups hang
  below clock gates that the tree builder joined at leaf level (gate _35683_ at 2.654 ns, behind three more buffer
  levels of 0.27 to 0.41 ns each) and below the ECO's local clock buffers.
- The earliest registers lie below leaf buffers of the ungated register tree (2.797 to 2.818 ns), and below
  gates whose trees came out short once routed.
- In shift, the SCLK tree reached its registers 0.24 ns earlier than in func and the CLK_SMP tree 0.49 ns later;
  all three multiplexers hang on one sg13g2_buf_8 that drives the SCAN_CLK feed over 3 mm of wire.
- The RST_N path into the bank ran through buf_1 repeaters of up to 1.035 ns a stage: the die's timing reads the
  bank's rst_n pin against the bank's view, which takes the bank's clock insertion off (1.67 ns kinder than flat).

The fixes, all in the die's ECO (the bank's ECO makes none of them):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - what it does
   * - flow/eco_trim.tcl (func)
     - Reads the routed die at slow. The latest allowed arrival is the bank's latest register; the window is 0.45
       ns below it. A clock gate with a register over the latest moves its CLK pin two to four levels up its own
       path, to the tree buffer whose estimated gain leaves the fewest registers outside the window. The moves are
       made in the session and the routed parasitics read again with them; then branches whose registers all lie
       below the window take delay cells on their input, and single registers on their clock pin.
   * - flow/eco_trim_shift.tcl (shift)
     - The SCAN_CLK feed buffer goes to sg13g2_buf_16; the A1 inputs of the CLK_SMP and SCLK multiplexers take delay
       cells until their trees lie in the window below the latest sink of the CLK_CORE tree and the bank, 0.15 ns
       under it.
   * - flow/eco_trim_apply.tcl, flow/spef_trim.py
     - Every ECO session makes the trim first and reads the routed SPEF again with it folded in: a delay cell's
       input at the old pin's node, a moved pin on its new net through an estimated wire. OpenSTA gives a pin that
       its net's SPEF does not name no wire delay (a cell in front of the CLK_SMP multiplexer's A1 read 0.29 ns
       early at its input). Planning counts that wire back in each delay cell's measurement.
   * - flow/eco_mode.tcl
     - Reads the test modes after the trim. RST_N has a budget of 5.90 ns at the bank's rst_n pin at slow (8.51 ns,
       less the bank's 2.14 ns and 0.27 ns of recovery, less 0.2 ns); a miss goes to the ECO's capture step, which
       upsizes the path's buffers. Shift hold is repaired to 0.1 ns in the die.
   * - flow/eco_fix.tcl
     - After the ECO's own routing, a net over a slew or capacitance limit gets its driver upsized, or a buffer
       beside a driver that has no stronger cell, and eco_apply routes that again.

Trials, each on a copy of the full run's build of 54b9dcb from its routed die (``make die-final``, 8 threads; the
bank's sign-off data of that run), judged with ``signoff run --only timing`` and ``checks/clock_flat.py``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - trial
     - result
   * - 1: trim planned from estimates; test modes read before the trim
     - CLK_CORE 2.821 to 3.506 ns at slow (flat, die registers). Shift hold -0.464 ns at sign-off on 35 endpoints:
       the ECO's shift repair had read the clocks before the trim.
   * - 2: test modes read after the trim; delay measured at the multiplexer's output
     - Shift hold -0.264 ns. The CLK_SMP and SCLK trees moved 0.53 and 0.71 ns against 0.18 and 0.25 ns planned:
       the wire up to the old pin had dropped out of the session's timing.
   * - 3: SPEF folded; delay measured with the wire counted back
     - Sign-off timing met (setup +0.295 ns, hold +0.007 ns). CLK_CORE 2.849 to 3.538 ns (skew 0.689 ns), SCAN_CLK
       in shift 2.738 to 3.595 ns (0.857 ns); flat hold -0.040 ns in shift.
   * - 4: moves made and measured in the trim session; window 0.45 ns; strong buffers as the shortest delay
     - Every insertion and skew bar met at both corners: CLK_CORE 2.859 to 3.450 ns (0.591 ns), CLK_SMP 0.394 ns,
       SCLK 2.850 to 3.444 ns (0.595 ns), SCAN_CLK in shift 2.837 to 3.428 ns (0.591 ns); fast 0.379 ns at most.
       Flat setup +0.032 ns (RST_N +1.544 ns in shift). Flat hold -0.003 ns in shift at fast (read_hold to
       read_shift). Sign-off: slack met (setup +0.306 ns, hold +0.037 ns); electrical failed on one net,
       _23933_/Y 2.653 ns of slew (limit 2.507 ns), rerouted with a 600 um detour after its load moved 4.8 um in
       the ECO's legalization. This gave flow/eco_fix.tcl, and a shift hold margin of 0.1 ns.
   * - 4 with flow/eco_fix.tcl, by hand on its result
     - The fix step buffered _23933_ (an xnor2_1 has no stronger cell); sign-off timing checks all passed
       (electrical 28 of 28, setup +0.305 ns, hold +0.037 ns).

The full run of commit 720f28a (the trial 4 flow with flow/eco_fix.tcl and a shift hold margin of 0.1 ns) was
stopped at the bank's sign-off: its die ECO put 531 delay cells for shift (126 in trial 4) around the SPI's
registers, legalization failed there (DPL-0036), the fallback freed 13,817 neighbours, and the rerouted die read
-5.135 ns of setup, so flow/eco_keep.tcl kept the routed database without the ECO. The margin went back to 0.05
ns (commit bb06070); the flat hold of -0.003 ns that it left in trial 4 stays open.

Outcome of the sixth pass: the full run of bb06070 signs off both levels (SIGNOFF PASS, 27 and 29 checks) and
meets flat insertion and skew in every domain and mode at slow and fast (worst 3.450 ns and 0.595 ns), with the
same figures as trial 4 with the fix step. ``checks/clock_flat.py`` fails on its flat hold item only (-0.003 ns
at fast in shift, u_spi.read_hold to u_spi.read_shift). Every other own check passes on that run's data.

Seventh pass: hold after the ECO's routing, and the sign-off library
====================================================================

The open item of the sixth pass was flat hold, -0.003 ns at fast in shift on the SPI's read_hold to read_shift
paths (CLK_CORE registers into SCLK registers, both on SCAN_CLK in shift). Two causes, read on the data of the full
run of bb06070:

- The ECO's own routing. flow/eco_mode.tcl read read_hold[0] to read_shift[0] at +0.056 ns on the routed die with
  the clock trim folded in, above its listing margin of 0.05 ns. The ECO then put a local clock buffer
  (eco_split9950) in front of the SCLK gates _35707_ and _35710_ for clock pin slew; the read_shift registers below
  them came out 0.049 ns later at fast, and the path ended at -0.003 ns in the flow's final timing. An OpenSTA
  session on the routed database (flow/eco_mode.tcl's steps, then the path with its full clock) gave these figures.
- The library. The die's sign-off read the same path at +0.037 ns: it read the flow platform's copy of the
  standard-cell Liberty (revision 0.1.3), while the flow, the bank's views and ``checks/clock_flat.py`` read the
  kit's (revision 0.1.4). A die-only OpenSTA session with each library on the same netlist and SPEF gave +0.037 ns
  and -0.003 ns.

Sign-off library. Both sign-off configurations now give the kit's standard-cell Liberty per corner (commit 97ee039),
so that sign-off times the cells as the flow built them. ``signoff run --only timing`` on the data of the full run of
bb06070 then read: bank setup / hold +0.290 / +0.047 ns (+0.348 / +0.075 ns with the platform's copy), die +0.032 /
-0.003 ns (+0.305 / +0.037 ns). A whole ``signoff run`` of the bank on that data gave SIGNOFF PASS (28 checks,
21.3 mW against 21.0 mW).

Trials, each on a copy of the full run's build of bb06070 from its routed die (``make die-final``, 8 threads; trial
1 with 6), judged with the flow's final reports, ``signoff run --only timing`` and ``checks/clock_flat.py`` (with the
bank's sign-off data of that run):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - trial
     - result
   * - 1 (175926d): shift endpoints below the ECO's local clock buffers listed to 0.15 ns and repaired with 0.1 ns
       more
     - 171 shift delay cells on 164 endpoints (126 in the run). Legalization failed on u_spi.held_wdata[0], [6], [7]
       and [8] (DPL-0036); the fallback freed 13,931 cells; the rerouted die read -0.063 ns of hold, and
       flow/eco_keep.tcl kept the routed database.
   * - 2 (b800b7b): one cell in front of the launching clock gate where eight or more endpoints share it
     - A dlygate4sd1_1 on two gates (_35654_, _35713_); the ECO's hold step then put 622 delay cells (522 in the
       run) on those gates' registers' inputs. flow/eco_apply.tcl did not know the plan's new line; stopped.
   * - 3 (f0db469): the launch cell kept only where it saves cells; listing to 0.10 ns
     - No launch cell kept: on _35713_, buf_1 moved the gate 0.039 ns at fast and lifted 23 of 29 endpoints, but
       took 28 register inputs under the ECO's 0.1 ns hold margin. 563 hold and 158 shift cells legalized; the ECO
       was kept (+0.045 / +0.008 ns); sign-off timing +0.045 / +0.008 ns. ``checks/clock_flat.py`` failed on skew:
       CLK_CORE 0.616 ns in func and capture, SCAN_CLK 0.628 ns in shift. The ECO's reroute of the SCAN_CLK feed
       net (net7059) came back with 0.340 pF of wire against 0.409 pF and without its two antenna diodes, and the
       CLK_SMP multiplexer's output moved 0.100 ns earlier in shift at slow.
   * - 4 (cd11bca): the ECO of bb06070, then a hold step on its routed and extracted result
     - The ECO reproduced the run's (682 cells inserted, +0.032 / +0.044 ns, kept). flow/eco_hold.tcl listed 23
       read_shift inputs in shift (-0.003 to +0.020 ns) and none in capture; flow/eco_fix.tcl added none in func,
       and planned 23 dlygate4sd1_1 and one buffer beside _23933_. 24 cells legalized with 333 neighbours free to
       move; 151 nets rerouted. Sign-off timing: setup +0.032 ns, hold +0.020 ns (read_hold[3] to read_shift[3],
       shift, fast). ``checks/clock_flat.py`` passed: insertion 3.455 ns, skew 0.597 ns, flat setup +0.032 ns,
       flat hold +0.020 ns.

The ECO plan (flow/eco.tcl, flow/eco_mode.tcl, flow/eco_apply.tcl) is that of bb06070 again; trial 4's flow went
to the full run.

Outcome of the seventh pass: the full run of cd11bca (trial 4's flow, sign-off on the kit's Liberty) signs off both
levels (SIGNOFF PASS, 27 and 29 checks; ``signoff run --release`` 28 and 30 checks), and every own check passes on
its data, ``checks/clock_flat.py`` included (insertion 3.455 ns, skew 0.597 ns, flat setup +0.032 ns, flat hold
+0.020 ns). Its final die DEF is the same file as trial 4's.
