Release 1.3: four faults of release 1.2, their tests and the trial builds
=========================================================================

Release 1.2's RTL had four faults. Each is mended in the specification (where the arithmetic was the cause), the
reference model and the RTL, and each has a test in the project's own benches that fails on release 1.2's RTL
(commit 6a85c01) and passes on release 1.3's. The commits named below carry each fault's input, output and cause.
The mended RTL was laid out once, in the full run of 53a4aaa (runs/full_run.rst, section Full run of 53a4aaa):
its bank is release 1.1's, and its die does not sign off, since the die's ECO lost 5.4 ns of setup after its
routing and was discarded. Commit e35ce20 shortens the centroid's last carry chain after that run.

The faults and their tests
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - fault
     - cause and mend
     - test
     - on release 1.2's RTL, then on release 1.3's
   * - moving target: the averaged record off by a fraction of a cycle (commit 0d25e2e)
     - the unwrap chose each later pair's whole turn from the phase alone; it now takes the whole turns that bring
       mc_i + dphi_i nearest to mc_0 + dphi_0, and the record's whole turns move into N (specification, Combiner)
     - die case ``moving`` in the workload run, with the record's distance asserted within 0.05 cycle of 30.60
       cycles; model test ``test_moving``; unit bench combiner, case 3
     - die bench with release 1.2's combiner: workload fails, record 0x00001FF99A440000, 31.09996 cycles; release
       1.3: 0x00001F199A440000, 30.59996 cycles
   * - carrier near a quarter or a third of the sample rate: N a whole cycle off (commit 7738458)
     - the envelope was abs(d) through a low-pass, whose 4f and 6f harmonics alias near DC; it is now the signal
       power floor(d*d / 8192), whose one harmonic (2f) lies far from DC there (specification, Capture and
       Centroid timer)
     - die case ``quarter`` in the workload run, with each pair's burst-time difference asserted within 0.5 sample
       of its delay; model tests ``test_burst_time`` (k_c 8 to 224)
     - release 1.2's envelope and centroid: 176.047, 107.438 and 148.828 samples for delays of 174.4, 109.3 and
       146.5 (+1.646, -1.862, +2.328), N = 37 for 36; release 1.3: 174.422, 109.328, 146.484 samples
   * - cancelled snapshot arm leaves the CLK_SMP compare armed (commit 05d3606)
     - the cancel told CLK_SMP nothing; ARM now crosses as a level with an acknowledge and a match level back, and
       the snapshot is idle only once CLK_SMP is disarmed (specification, Snapshot)
     - unit bench tb_snapshot (cancel, settings after it, the match in flight at the cancel); die bench snap_hold
       run, snap_cancel
     - tb_snapshot fails 7 of 42 checks (smp_armed 1 when idle after the cancel, a compare armed while idle, a
       keep from the match in flight); snap_hold fails 8 times ("ARM reads 1 after the word shown": register 16 =
       00000000); release 1.3: both pass
   * - RST_N inside an SPI frame: the rest acts as a new command (commits 1f78f45, 837e320)
     - the SCLK domain left reset when RST_N rose, mid-frame; a CLK_CORE register frame_ok, set through a sync2 of
       CS_N and cleared by RST_N, now holds that reset until CS_N has been high (specification, Resets)
     - unit bench tb_spi (both reported cases, the next frame after CS_N high for 40 ns, a frame 40 ns after RST_N);
       die bench reset run, rst_in_frame
     - tb_spi fails 3 of 121 (ERR 00000001, cfg_en 1, CTRL 00000001); reset fails ("ERR after RST_N at edge 20 of
       an LD_DATA write: register 03 = 00000001", "CTRL after RST_N before edge 1 of a CTRL write: register 01 =
       00000001"); release 1.3: both pass

The figures in the last column are those of the commits named, each run on release 1.2's RTL of the unit (or of
the whole rtl/) with that commit's benches. Release 1.3's RTL then changed the centroid's S1 subtraction, the
envelope's stage split and the SPI reset select (below); the bench passes on it, and each fault's test was run
again on it with that unit's files taken back to release 1.2 (section The final tree with one unit taken back).

A first frame_ok design used a latch (sg13g2_dlhrq_1) opened by CS_N. CS_N is not a clock, so OpenSTA's
check_setup listed the latch's GATE as an unclocked pin, which the flow's check and sign-off's ``constrained``
item fail on; commit 837e320 replaced it by the CLK_CORE register.

The final tree with one unit taken back
---------------------------------------

A copy of release 1.3's tree at commit 3fda0d6 with one unit's RTL taken back to release 1.2 (6a85c01), ID left at
0xBA7E0D03, and ``signoff run signoff/bateleur_dcr.toml --only bench`` on it (each run in its own folder under
/var/cache, not committed). A bench run stops at its first error, so each line gives the first failure:

- rtl/combiner.sv: 17 of 18 items; workload fails at the case ``unwrap`` before it reaches ``moving`` ("ERROR
  unwrap: record 0 = ffffff234e040000, expected ffffff034e040000").
- rtl/envelope.sv and rtl/centroid.sv: 12 of 18; workload, ld_busy, reset, snap, iface and snap_hold fail on values
  of the power envelope's units (for example "ERROR workload read-back: register 25 = 0002ef0f, expected
  0002eefb", T_LAST).
- rtl/snapshot.sv: 17 of 18; snap_hold fails ("ERROR snap_cancel 1: ARM reads 1 after the word shown -16 ns from
  the ARM's last edge: register 16 = 00000000, expected 00000001").
- rtl/spi_slave.sv: 17 of 18; reset fails ("ERROR rst_in_frame: ERR after RST_N at edge 20 of an LD_DATA write:
  register 03 = 00000001, expected 00000000").

On the tree as it is, the same command passes 18 of 18 items.

Area and the core
-----------------

Yosys ``stat`` with the kit's typical Liberty on the die's synthesized netlist (SRAMs and pads counted):

- release 1.2's RTL: 1,845,726 um2, 22,984 cells;
- power envelope with d*d as written: 1,876,544 um2 (+3,152 cells). Synthesis built each envelope's d*d as a general
  15 x 15 signed multiplier: 1,719 cells, 18,254 um2 (slow-corner Liberty) per channel;
- the squarer as a sum of partial-product rows (rtl/squarer.sv; 105 partial products, half those of a general
  product): 1,051 cells and 11,361 um2 per channel; the die 1,861,987 um2;
- with the unwrap: 1,860,933 um2, 24,571 cells.

On the 1,880 um core the new cells would take flat utilization from 53.47% to about 54.0%, over the 53.5% bar. The
die stays 2,600 um square (the die-area goal); the core is 1,896 um, sized as in the specification (section
Floorplan), which leaves 32 um for the 26.5 um core ring.

Trial builds of the die
-----------------------

Each trial is ``make die-place`` or ``make die-cts`` on the bank of the run below (the bank is release 1.1's: the
same DEF, netlist and views, ``make bank-base-check``). Figures are the flow's reports (slow corner, placement or
clock-tree parasitics estimates).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - build
     - CLK_CORE worst setup
     - CLK_SMP worst setup
     - change that followed
   * - power envelope, unwrap, host mends (placement)
     - -0.679 ns, u_centroid.q_acc[0] to s1[22], 62 cells
     - +0.018 ns, envelope diff_q to pow_q
     - (the clock-tree stage was run once more)
   * - the same, clock-tree stage
     - -1.401 ns, q_acc[0] to s1[14], 70 cells
     - +0.020 ns
     - S1 = 512 S0 - Q in three parts; abs(d) moved to stage k+1. In capture the placement read CS_N to
       miso_c2p/RESET_B at -0.693 ns against SCAN_CLK: the reset select is a mux cell of its own (rtl/rst_mux.sv)
   * - S1 in three parts in one cycle (placement)
     - -1.084 ns, q_acc[1] to s1[15], 65 cells
     - +0.080 ns, mag_q to pow_q
     - the three parts registered at fin_valid and joined at div_start
   * - parts registered (placement)
     - +0.066 ns, u_combiner.state[1] to sum_mc[1], 24 cells
     - +0.182 ns
     - none
   * - parts registered (clock-tree stage)
     - +0.114 ns, u_combiner.rnz to mag[23], 50 cells; hold -0.032 ns (repaired by the ECO)
     - +0.254 ns
     - the full run of 53a4aaa, ``make signoff``
   * - full run of 53a4aaa, after global routing
     - -0.434 ns, u_centroid.s0_acc[1] to q_acc[32], 43 cells
     - +0.496 ns
     - (the run went on: routed -0.734 ns; the ECO's result was discarded; final -0.324 ns)
   * - Q in two parts with a registered carry (e35ce20), after global routing
     - +0.139 ns, u_centroid.first3 to e3[14], 46 cells
     - +0.433 ns
     - stopped in detailed routing

The S1 subtraction is the same RTL as in release 1.2; its 33-bit ripple chain read 4.8 ns of data path in release
1.2's synthesized netlist and 6.0 ns in the new one (OpenSTA, slow corner, ideal wires): ABC maps against its own
estimate of the 8.51 ns period and left it long.

Mutants
-------

With the power envelope, sign-off's mutant draw at the die took the mutant ``u_capture.u_ref_envelope.diff[2]
stuck at 1 in -diff`` (the magnitude of a negative d). It survived: every negative REF pulse of the holdoff case had
bit 2 of d set, and the die measured 83.3% (25 of 30; at least 85). The holdoff case now ends with a negative pulse
one power step over each channel's threshold and within 4 of its magnitude (commit 53a4aaa); the mutant is caught,
86.7% (26 of 30). The survivors are the five listed in runs/mutants.rst.

What was run
------------

The commits above name their runs. On release 1.3's RTL (commit 53a4aaa): the model tests (74), tests/unit/host,
tests/unit/core and tests/unit/smp, ``signoff run --only design,bench,mutants`` at the die, and, on the clock-tree
database of the last trial, ``--only structure,crossings`` (20 and 7 items) and ``--only equiv,rtl`` (6 and 7 items;
17 of 16,479 points of rtl rest on random cycles, the squarer's pow_q bits), with a copy of the die's configuration
whose ``files.odb`` names that database. CI (``.ci/run`` on a fresh clone, empty HOME) is recorded in the README.
