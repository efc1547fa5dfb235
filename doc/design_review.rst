==========================
BATELEUR-DCR design review
==========================

The implementation plan was reviewed against the requirements before any RTL was written.
The review worked concrete cases through the plan in three groups: ordinary operation (O), limits, errors and mode changes (L), and budgets (B).
A second review followed, with five cases: four on the working interfaces (R1 to R4) and one on the combiner (R5).
Two later findings follow (I1, I2).
Each row gives the failing case, its severity, the fix or the reason for none, and the run that covers it with its state.
Severity is high for a wrong result or a missed requirement, medium for a lost or stalled transfer that the host can see, and low for a margin.

Runs are named as they are run.
The die testbench (``tb/dcr_tb.sv``) has nine runs, one for each ``+test=NAME`` of the design description.
The ``workload`` run also runs the cases ``average``, ``missed_tgt``, ``missed_ref``, ``overrange``, ``snapshot``, ``unwrap``, ``negative``, ``crossing`` and ``moving``, each after RST_N.
The ``snap`` run also runs the cases ``busy`` and ``holdoff``.
The bank testbench (``tb/bank_tb.sv``) has the runs ``case``, ``random``, ``extremes``, ``host`` and ``reset``.
Model tests are named by module and class in ``tests/model``.

A state names the commit or the run that it refers to.
At commit a6362e8 ``signoff run`` with ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` passes for the die and for the bank.
At that commit the testbench runs are on RTL, no netlist run was made, and the 45 model tests pass.
The die and the bank are then placed at 8.51 ns and not routed, so that commit has no clock tree and no figure for skew, insertion, IR drop, DRC, LVS or sign-off timing.
Rows L6, B1 to B4 and I2 name the full run (``make signoff`` of commit cd11bca from a clean checkout, in which both levels are signed off and every own check passes; runs/full_run.rst, runs/release_1_0.rst).
Row R5 names the model tests and the die bench run on the sources that add the case ``crossing``; there the 54 model tests pass.
A row is closed only by a passing run that shows the whole fix.
A row is open when it needs a run that has not been made, or when its run fails.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 30

   * - id
     - failing case
     - severity
     - fix
     - run and state
   * - O1
     - One trigger and one stamp for both channels. With a burst period of 20,000 samples and the target 10,000 samples behind the reference, a 512-sample window around one trigger holds no target burst.
     - high
     - Each channel has its own detector, trigger, stamp, window and "window closed" toggle.
     - Closed by die bench ``workload`` (cases ``workload``, ``average``) and model ``test_sign.SignTest`` at a6362e8.
   * - O2
     - The strongest bin changes between pairs while M is fixed. dphi then belongs to another optical frequency, about 0.23 carrier cycle of error per swap.
     - high
     - dphi is taken at one host-set bin k_c for both channels and referred to a common time origin by k_c*((s_tgt - s_ref) mod 512)/512 turns.
     - Closed by die bench ``workload`` and model ``test_steps.CombinerTest`` at a6362e8.
   * - O3, L2
     - The period T spans two bursts after a withheld or dropped REF window, and the first pair has no T. Coarse halves and N is off by about 0.2*M, or the divide is by zero.
     - high
     - T is valid only for consecutive, timed REF windows. The flag clears at enable and on a drop, an unmatched free or a snapshot. A pair without it gives no record and is counted in NOPERIOD.
     - Closed by die bench ``workload`` (cases ``snapshot``, ``missed_tgt``), ``snap``, ``drop`` and ``reset``, and model ``test_pairing.SnapshotTest`` and ``DropTest``, at a6362e8.
   * - O4, L1
     - The SCLK reset synchronizer needs two SCLK edges after RST_N, so the first bits of a frame are lost. A frame cut by CS_N after 20 bits leaves the bit counter offset for every later frame.
     - high
     - The SCLK domain's bit counter and frame state clear asynchronously while RST_N is low or CS_N is high. After RST_N they stay cleared until CLK_CORE has seen CS_N high (frame_ok), so the rest of a frame in which RST_N was low has no effect; the domain is then released by CS_N falling. Writes and pops commit only after the last data bit. In test mode only RST_N resets the domain.
     - Closed by die bench ``regs`` (frame cut by CS_N) and ``reset`` (RST_N inside a frame, case ``rst_in_frame``; first frame 40 ns after RST_N, the stated minimum) at 6ec16fc.
   * - O5, L4
     - A host read of CAR2 in cycle 700 of a pair takes lane 2's only port, or waits up to 17 us while MISO shifts stale data. A write taken one cycle before ``pair_start`` reaches WIN with the first read.
     - medium
     - Host writes and reads of WIN and CAR are refused with ERR.LD_REFUSED while a pair is in the bank. The decision is taken at the SRAM port, and ``pair_start`` wins a tie.
     - Closed by bank bench ``host``, die bench ``ld_busy`` and model ``test_regs.RegisterTest`` at a6362e8.
   * - L3
     - N rounded per pair, then averaged. With M*coarse + dphi = k + 0.45 and 0.10 cycle of noise, 31% of pairs round to k+1 and a 16-pair mean is 0.31 cycle high.
     - high
     - M*coarse and dphi are averaged, each unwrapped against the first pair of the record, and N is rounded once per record.
     - Closed by die bench ``workload`` (cases ``average``, ``unwrap``) and model ``test_steps.CombinerTest`` and ``test_float.FloatReferenceTest`` at a6362e8.
   * - L5
     - Capture enabled during a burst, or a buffer freed as a burst arrives. The trigger fires 20 samples after writing starts and 236 of the 256 earlier samples are stale.
     - high
     - A trigger counts only after 256 + L samples are written into the current buffer, and only with a free buffer. Otherwise the burst is dropped and counted.
     - Closed by die bench ``drop`` and ``snap`` (case ``busy``) and model ``test_pairing.DropTest`` and ``test_reach.BusyCaseTest`` at a6362e8.
   * - L6
     - The MISO register was planned on SCLK falling, but every sg13g2 flip-flop is rising-edge.
     - medium
     - The MISO register is clocked through the ``clk_inv`` wrapper and is the last element of a chain.
     - Function closed by die bench ``regs`` at a6362e8. Timing closed by the die's sign-off in the full run (``make signoff`` of cd11bca, SIGNOFF PASS, runs/full_run.rst): every MISO and SCAN_EN port item passes in func, shift and capture.
   * - B1
     - The bank outline (0.90 mm2) was too small for its content, and utilization was undefined across the levels. Its five SRAMs take 0.36 mm2, and at 53% nothing is left for three chains, nine multipliers and eight accumulators.
     - high
     - Utilization is flat over both levels. The bank is sized from its own synthesized area at about 60% (885 x 1,300 um in the specification).
     - Closed: ``checks/utilization.py`` on both final databases of the full run: 53.42% (target 53%, band 52.5% to 53.5%).
   * - B2
     - The pad order did not fit a 2.3 to 2.4 mm die. With pad rows 140 um in from the edge a side has (D - 640 um)/80 um slots, 20 at 2.3 mm, and the south group alone needs 21 plus the ADC wrap.
     - high
     - Die estimate corrected to 2.45 to 2.5 mm, clock pads within two slots of their side's middle, supply count from the drop and switching estimates, and the die grows by the least amount if the order still does not fit. The specification derives 24 slots and a 2.56 mm die, because CLK_SMP and SCAN_CLK cannot both sit near their middles with 22 or 23 slots.
     - Closed: ``checks/pad_order.py`` on the full run's final die: 49 of 49 signal pads in their slots, VDD 6, VSS 6, IOVDD 4, IOVSS 4, 24 slots a side (2,600 um die).
   * - B3
     - Shift insertion over 3.5 ns. The pad, gate and mux leave no room for a trunk, and SCAN_CLK from the south pad to a controller at the north pad adds about 0.9 ns, 3.7 to 3.85 ns in all.
     - high
     - The CLK_CORE controller sits at the core's centre with trunks of about equal length from the CLK_CORE pad (north middle) and the SCAN_CLK pad (south middle). The tree budget is 2.1 ns with about 1.1 ns inside the bank.
     - Closed by the full run (the clock trim and the hold step after the ECO's routing; runs/closure.rst, "Sixth pass" and "Seventh pass"): ``checks/clock_flat.py`` PASS on its sign-off netlists and SPEFs, shift SCAN_CLK 2.835 to 3.427 ns and skew 0.592 ns at slow, 0.379 ns at fast; func CLK_CORE 2.863 to 3.455 ns, skew 0.592 ns; flat hold +0.020 ns. The full run of 54b9dcb read 4.043 ns and 1.408 ns in shift.
   * - B4
     - The west band was narrower than its two buffers: two 2P 512x16 side by side need 2 x 402.6 + 40 = 845 um, and 45% of a 1.73 mm core is 0.78 mm.
     - medium
     - Band width derived from the macros. The bank takes the east half. The specification places the band at 845 um and the bank at 885 um in a 1,740 um core.
     - Closed: ``checks/floorplan_targets.py`` 7 of 7 and the ``macros`` check of the die's sign-off 15 of 15 in the full run (runs/full_run.rst).
   * - B5
     - Two lanes leave CAR2 and CAR3 without a reader and take 4,096 cycles. Three, five or six lanes miss 8,192/LANES.
     - medium
     - LANES is 4. The first cell count corrects the planned size instead.
     - Closed by die bench ``workload`` at a6362e8 (lanes 4, dft_cycles 2,048).
   * - R1
     - CS_N high cleared the SPI request toggle before CLK_CORE had taken it, so a write with CS_N rising soon after the last bit was lost.
     - high
     - The request toggle and the held command, address and data are reset by RST_N alone. CS_N clears only the bit counter and frame state.
     - Closed by die bench ``regs`` (CS_N rising 5 ns and 30 ns after the last bit) at a6362e8.
   * - R2
     - Combiner sign. The plan's N = round(mean(M*coarse) - mean(dphi)) gives round(12.5) for k_c = 64, a delay of 102 samples and M = T/8, so N can be off by one.
     - high
     - N = round(mean(M*coarse) + mean(dphi)), with phi the phase of sum(x*exp(-j*2*pi*k*n/512)). The worked case gives N = 13 and a distance of 12.75 cycles.
     - Closed by die bench ``workload`` (cases ``workload``, ``average``) and model ``test_sign.SignTest`` at a6362e8.
   * - R3
     - One missed target burst paired every later REF window with the wrong TGT window, a shift of one burst period.
     - high
     - Pairing by stamps: a TGT window pairs with the latest pending REF window that starts no later than it. Older REF windows are freed and counted.
     - Closed by die bench ``workload`` (case ``missed_tgt``) and model ``test_pairing.MissedTargetTest`` at a6362e8.
   * - R4
     - An undetected reference burst doubled T, and the pair was accepted with a coarse delay half its value.
     - high
     - Host-set TMIN and TMAX. A T outside them gives no record and counts in NOPERIOD.
     - Closed by die bench ``workload`` (case ``missed_ref``) and model ``test_pairing.DoubledPeriodTest`` at a6362e8.
   * - R5
     - Coarse unwrapped by whole periods with a fractional M. When the target crosses the reference, its window pairs with the REF window of the burst before and coarse grows by one period, so M*coarse moves by M cycles, which is not whole. The case held that dphi does not follow and is then wrong.
     - high
     - No change to the die. dphi does not depend on which REF window the target pairs with: the carrier advances by M cycles per burst period and the stamp correction covers the whole period, so the unwrap is right. What remains is stated in the specification (section Combiner, Fractional M and a target crossing the reference): a record whose first pair is crossed is the true distance plus round(M) whole cycles, not plus M (-0.25 cycle at M = 375.25); N's margin falls to 0.5 - abs(M - round(M)) cycle, none at a half cycle; a carrier phase step between bursts other than M cycles enters crossed pairs in full.
     - Closed by model ``test_crossing.CrossingCaseTest``, ``FractionTest`` and ``SlipTest`` and die bench ``workload`` (case ``crossing``, M = 375.25: records of -0.8748 and 368.8125 cycles, against true means of -0.875 cycle and -6.1875 + 375 cycles), ``signoff run signoff/bateleur_dcr.toml --only bench`` with 15 of 15 items passing.
   * - I1
     - CTRL.EN written 0 freed a buffer while the bank still read it. A burst captured after EN returned to 1 could overwrite the window in the bank.
     - high
     - A buffer is freed only by the free toggle from CLK_CORE, never by EN = 0. While EN = 0 the pair controller frees its pending windows through the same toggle.
     - Closed by ``tests/unit/smp`` (EN = 0 while CLK_CORE holds a buffer) and die bench ``reset`` (EN = 0 with a window pending) at a6362e8. The die bench does not clear EN while the bank reads a buffer.
   * - I2
     - The bank's ``ld_rdata`` came through a 5:1 mux after the SRAM pin registers, which lie up to 900 um from the bank's west edge. At placement it missed the 40% output budget by 0.95 ns.
     - high
     - The answer is registered at the port. ``ld_ack``, ``ld_err`` and ``ld_rdata`` come 4 cycles after ``ld_req``.
     - Closed by the full run: function at 322ee90 (bank runs ``host`` and ``reset``, latency 4 on every access; the die runs pass); the bank's sign-off passes (setup +0.290 ns) and the die's passes (SIGNOFF PASS, setup +0.032 ns). The die registers the buffer address operands and adds them after the register (commit a047aac, reason: the -0.861 ns of the run of 56a4152 on smp_chan to buf_addr); the paths from the bank's outputs have +0.547 ns in the flow's final timing.
