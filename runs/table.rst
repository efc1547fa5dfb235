Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - first netlist
     - dft_bank
     - placed
     - -1.543 (ld_rdata)
     - -18.9
     - not judged
     - not routed
     - not run
     - 66% of the bank's core
   * - first netlist
     - bateleur_dcr
     - placed
     - -4.618 (func)
     - -439.2 (func)
     - not judged
     - not routed
     - not run
     - not recorded
   * - revised netlist
     - dft_bank
     - placed
     - -0.952 (ld_rdata)
     - -9.8
     - not judged
     - not routed
     - not run
     - 0.331 mm2 cells, 0.364 mm2 SRAM, 65.7% of 1.059 mm2
   * - revised netlist
     - bateleur_dcr
     - placed
     - +0.096 (func), -1.088 (shift)
     - 0.0 (func), -1.1 (shift)
     - not judged
     - not routed
     - not run
     - flat 56.8% (0.834 mm2 cells, 0.811 mm2 SRAM)
   * - core sized for 53%
     - dft_bank
     - placed
     - +0.060 (rst_n)
     - 0.0
     - not judged
     - not routed
     - not run
     - 0.332 mm2 cells, 0.364 mm2 SRAM, 65.5% of 1.062 mm2
   * - core sized for 53%
     - bateleur_dcr
     - placed
     - +0.066 (func), +0.188 (shift)
     - 0.0
     - not judged
     - not routed
     - not run
     - flat 53.02% (0.833 mm2 cells, 0.811 mm2 SRAM)
   * - full run of 56a4152
     - dft_bank
     - signed off (SIGNOFF PASS)
     - +0.348 (sign-off)
     - 0.0
     - +0.075 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of 56a4152
     - bateleur_dcr
     - signed off (SIGNOFF OPEN)
     - -0.861 (sign-off; u_bank/smp_chan to buf_addr)
     - not recorded
     - +0.041
     - 0
     - 0 (sign-off DRC)
     - flat 53.32%
   * - full run of e30d618
     - dft_bank
     - signed off (SIGNOFF PASS)
     - +0.348 (sign-off)
     - 0.0
     - +0.075 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of e30d618
     - bateleur_dcr
     - stopped at global route (DPL-0036)
     - not reached
     - not reached
     - not reached
     - 25 rounds of overflow repair
     - not run
     - not recorded
   * - die build of 3272b9d
     - bateleur_dcr
     - signed off (SIGNOFF OPEN)
     - +0.089 (sign-off)
     - 0.0
     - +0.006 (fast, shift)
     - 0
     - 0 (sign-off DRC)
     - flat 53.64%
   * - trial of 54a881c
     - bateleur_dcr
     - routed, ECO planned
     - -1.508 (routed, flow extraction)
     - -3.287 (flow)
     - -0.046 (routed, flow)
     - 0
     - not run
     - not recorded
   * - full run of 54b9dcb
     - dft_bank
     - signed off (SIGNOFF PASS)
     - +0.348 (sign-off)
     - 0.0
     - +0.075 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of 54b9dcb
     - bateleur_dcr
     - signed off (SIGNOFF PASS)
     - +0.319 (sign-off)
     - 0.0
     - +0.016 (fast, shift)
     - 0 (3.14 m global route)
     - 0 (sign-off DRC)
     - flat 53.31% (0.624 mm2 die cells, 0.368 mm2 bank cells, 0.811 mm2 SRAM)
   * - clock-trim trial 3 (on the routed die of 54b9dcb)
     - bateleur_dcr
     - ECO and final database; sign-off timing only
     - +0.295 (sign-off)
     - 0.0
     - +0.007 (fast, shift)
     - not rerouted
     - not run
     - not recorded
   * - clock-trim trial 4 (on the routed die of 54b9dcb)
     - bateleur_dcr
     - ECO and final database; sign-off timing only
     - +0.306 (sign-off)
     - 0.0
     - +0.037 (fast, shift)
     - not rerouted
     - not run
     - not recorded
   * - full run of bb06070
     - dft_bank
     - signed off (SIGNOFF PASS)
     - +0.348 (sign-off)
     - 0.0
     - +0.075 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of bb06070
     - bateleur_dcr
     - signed off (SIGNOFF PASS)
     - +0.305 (sign-off)
     - 0.0
     - +0.037 (fast, shift)
     - 0
     - 0 (sign-off DRC)
     - flat 53.41% (0.627 mm2 die cells, 0.368 mm2 bank cells, 0.811 mm2 SRAM)
   * - post-route hold trial 1, commit 175926d (on the routed die of bb06070)
     - bateleur_dcr
     - ECO; routed database kept
     - +0.045 (flow, after the ECO)
     - 0.0
     - -0.063 (flow, after the ECO)
     - not rerouted
     - not run
     - not recorded
   * - post-route hold trial 3, commit f0db469 (on the routed die of bb06070)
     - bateleur_dcr
     - ECO and final database; sign-off timing only
     - +0.045 (sign-off, kit Liberty)
     - 0.0
     - +0.008 (fast)
     - not rerouted
     - not run
     - not recorded
   * - post-route hold trial 4, commit cd11bca (on the routed die of bb06070)
     - bateleur_dcr
     - whole sign-off without --record: 29 checks pass, record fails against the figures then committed
     - +0.032 (sign-off, kit Liberty)
     - 0.0
     - +0.020 (fast, shift)
     - 0
     - 0 (sign-off DRC)
     - flat 53.42%
   * - full run of cd11bca (release 1.0)
     - dft_bank
     - signed off (SIGNOFF PASS)
     - +0.290 (sign-off, kit Liberty)
     - 0.0
     - +0.047 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of cd11bca (release 1.0)
     - bateleur_dcr
     - signed off (SIGNOFF PASS)
     - +0.032 (sign-off, kit Liberty)
     - 0.0
     - +0.020 (fast, shift)
     - 0
     - 0 (sign-off DRC)
     - flat 53.42% (0.628 mm2 die cells, 0.368 mm2 bank cells, 0.811 mm2 SRAM)
   * - full run of 74409ba (toward release 1.1; not a release)
     - dft_bank
     - signed off (SIGNOFF PASS), with 24 spare clusters
     - +0.278 (sign-off, kit Liberty)
     - 0.0
     - +0.031 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of 74409ba (toward release 1.1; not a release)
     - bateleur_dcr
     - SIGNOFF FAIL (electrical, one pin at 306.3 fF); clock_flat and utilization fail
     - +0.023 (sign-off, kit Liberty)
     - 0.0
     - +0.004 (fast, shift)
     - 0
     - 0 (sign-off DRC)
     - flat 53.58% (0.633 mm2 die cells, 0.368 mm2 bank cells, 0.811 mm2 SRAM)
   * - clock trial a1 (on the placed die of 74409ba)
     - bateleur_dcr
     - final database (flat clock check fails)
     - +0.312 (flat, flow parasitics)
     - 0.0
     - -0.020 (flat, fast, shift)
     - 0
     - 0 (flow DRC after routing)
     - 0.624 mm2 die cells
   * - clock trial b1 (on the placed die of 74409ba)
     - bateleur_dcr
     - final database (flat clock check fails)
     - +0.074 (flat, flow parasitics)
     - 0.0
     - +0.017 (flat, fast, shift)
     - 0
     - 0 (flow DRC after routing)
     - 0.628 mm2 die cells
   * - clock trial d1 (on the placed die of 74409ba)
     - bateleur_dcr
     - final database (flat clock check fails)
     - +0.287 (flat, flow parasitics)
     - 0.0
     - -0.014 (flat, fast)
     - 0
     - 0 (flow DRC after routing)
     - 0.618 mm2 die cells
   * - clock trial e1 (on the placed die of 74409ba)
     - bateleur_dcr
     - final database (flat clock check fails)
     - +0.223 (flat, flow parasitics)
     - 0.0
     - +0.021 (flat, fast)
     - 0
     - 0 (flow DRC after routing)
     - 0.614 mm2 die cells
   * - clock trial f1 (on the routed die of b1)
     - bateleur_dcr
     - final database (flat clock check fails)
     - +0.078 (flat, flow parasitics)
     - 0.0
     - +0.019 (flat, fast)
     - 0
     - 0 (flow DRC after routing)
     - flat 53.45% (0.628 mm2 die cells)
   * - full run of 1d3018f (toward release 1.1; not a release)
     - dft_bank
     - signed off (SIGNOFF PASS); the same DEF as in the run of 74409ba
     - +0.278 (sign-off, kit Liberty)
     - 0.0
     - +0.031 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of 1d3018f (toward release 1.1; not a release)
     - bateleur_dcr
     - signed off (SIGNOFF PASS); clock_flat fails
     - +0.078 (sign-off, kit Liberty)
     - 0.0
     - +0.019 (fast, shift)
     - 0
     - 0 (sign-off DRC)
     - flat 53.45% (0.628 mm2 die cells, 0.368 mm2 bank cells, 0.811 mm2 SRAM)
   * - ECO trial j4 (commit 1dd491a; on the routed die of 1d3018f)
     - bateleur_dcr
     - final database (utilization 53.58% fails)
     - +0.309 (flat, flow parasitics)
     - 0.0
     - +0.021 (flat, fast)
     - 0
     - 0 (flow DRC after routing)
     - flat 53.58% (0.633 mm2 die cells)
   * - ECO trial k3 (commit df3bbd7; on the routed die of 1d3018f)
     - bateleur_dcr
     - final database (the flat clock check passes)
     - +0.184 (flat, flow parasitics)
     - 0.0
     - +0.021 (flat, fast)
     - 0
     - 0 (flow DRC after routing)
     - flat 53.47% (0.629 mm2 die cells)
   * - full run of df3bbd7 (release 1.1)
     - dft_bank
     - signed off (SIGNOFF PASS; --release PASS); the same DEF as in the runs of 74409ba and 1d3018f
     - +0.278 (sign-off, kit Liberty)
     - 0.0
     - +0.031 (fast)
     - 0
     - 0 (sign-off DRC)
     - 0.368 mm2 cells
   * - full run of df3bbd7 (release 1.1)
     - bateleur_dcr
     - signed off (SIGNOFF PASS); every own check passes
     - +0.193 (sign-off, kit Liberty)
     - 0.0
     - +0.021 (fast, shift)
     - 0
     - 0 (sign-off DRC)
     - flat 53.47% (0.629 mm2 die cells, 0.368 mm2 bank cells, 0.811 mm2 SRAM)
   * - release 1.3 trial 1 (power envelope, unwrap, host mends; before 5d5d7be)
     - bateleur_dcr
     - clock-tree stage
     - -1.401 (u_centroid.q_acc to s1, func); capture -0.693 (CS_N to miso_c2p reset, placement)
     - -3.1 (func)
     - -0.540 (before the ECO)
     - not routed
     - not run
     - flat 49.7% at placement (1,896 um core)
   * - release 1.3 trial 2 (S1 in three parts in one cycle; 5d5d7be)
     - bateleur_dcr
     - placement
     - -1.084 (u_centroid.q_acc to s1)
     - -3.1
     - not judged
     - not routed
     - not run
     - flat 49.7%
   * - release 1.3 trial 3 (S1's parts registered, reset mux; eb6961b)
     - bateleur_dcr
     - clock-tree stage
     - +0.114 (u_combiner.rnz to mag[23], func)
     - 0.0
     - -0.032 (before the ECO)
     - not routed
     - not run
     - flat 49.7% at placement
   * - full run of 53a4aaa (release 1.3's RTL)
     - dft_bank
     - final database; DEF, netlist and views equal to release 1.1's (bank-base-check)
     - +0.267 (flow report; release 1.1's sign-off of the same DEF: +0.278)
     - 0.0
     - +0.031 (fast, flow report)
     - 0
     - 0 (flow DRC)
     - 0.368 mm2 cells
   * - full run of 53a4aaa (release 1.3's RTL)
     - bateleur_dcr
     - final database, not signed off: the ECO's result discarded (-5.445 ns after its routing)
     - -0.324 (func, flow parasitics); routed -0.734
     - -0.3
     - -0.091 (shift, fast)
     - 0
     - 0 (flow DRC after routing)
     - 1,896 um core
   * - die build of e35ce20 (the bank of 53a4aaa's run)
     - bateleur_dcr
     - global routing; stopped in detailed routing
     - +0.139 (func)
     - 0.0
     - -0.115 (before the ECO)
     - not read
     - not run
     - 1,896 um core
