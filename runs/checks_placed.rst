Own checks on the placed databases
==================================

Runs on the placed databases of commit d8869b3 (``make die-place``). The netlists were written from
``build/die/4_place.odb`` and ``build/bank/4_place.odb`` with ``write_verilog``.

::

    checks/floorplan_targets.py build/die/4_place.odb build/bank/4_place.odb
    PASS floorplan_targets: 7 of 7 targets met
    checks/pad_order.py build/die/4_place.odb
    PASS pad_order: 49/49 signal pads in their slots, supply VDD 6 VSS 6 IOVDD 4 IOVSS 4, 3 adjacent supply pairs separated, 24 slots a side
    checks/keepout.py build/die/4_place.odb
    PASS keepout: keep-out 359.90 um square at (1819.78, 1817.38) to (2179.68, 2177.28) um: 0 cells, 0 signal shapes (0 nets), 0 grid shapes; 0 nets routed in the database
    checks/scan_flush.py dft_bank bank_place.v
    PASS scan_flush: 3 chains, lengths [618, 618, 618] flip-flops, shift latency [618, 618, 618] cycles, 0 off chain
    checks/scan_flush.py bateleur_dcr die_place.v bank_place.v
    PASS scan_flush: 8 chains, lengths [857, 857, 857, 857, 857, 857, 857, 852] flip-flops, shift latency [857, 856, 857, 857, 857, 857, 857, 852] cycles, 10 off chain
    checks/two_pulse.py bateleur_dcr 1_synth.v (die) 1_synth.v (bank)
    FAIL two_pulse: 402 SDF annotation errors at slow

The first die-level scan flush failed with "chain breaks after u_bank/g_lane[0].u_lane.u_mul_im.sum_q[20]". That
was the check: it followed a chain end at most 8 cells deep, and the bank's chain 0 reaches SCAN_OUT[5] through 10
(two bank buffers, four repair buffers, the TEST_MODE gate, two buffers and the pad). The search now runs until no new
net is found. The check also needed the platform's bond-pad LEF and empty models for the pad ring's passive cells.
Chain 1's latency is one cycle under its length because it ends on the MISO register, which takes data on SCAN_CLK's
falling edge.

The two-pulse line above is the first run on the whole die: Icarus could not annotate 402 interconnect paths
("Could not find intermodpath"). On the current synthesized netlists all 974 entries that Icarus could not find
cross the bank's ports, and annotating the 100,944 interconnect entries alone took 44 min at one corner. The SRAMs'
SDF entries also stop Icarus's SDF reader (bus-bit ports), and five bank flip-flops with D and RESET_B on one tie
cell gave "Unable to match ModPath". The check now folds each wire delay into the load cell's or the driver cell's
paths, keeps ``INTERCONNECT`` only on the controllers' paths, counts the rest, leaves out the SRAMs' entries and the
paths from tied pins, and fails if a wire with a delay on the controllers' paths is not annotated (Design checks,
section Two pulses).
It was run again on two inputs, side by side, each with its two corners side by side (four processes):

::

    checks/two_pulse.py bateleur_dcr build/die/1_synth.v build/bank/1_synth.v
    slow 226 s, fast 257 s; 46751 cells with 141124 paths annotated; 111461 wires, all without delay
    slow CLK_CORE: multiplexer A0 to X 5.075/4.261 ns (rise/fall)
    slow CLK_SMP captures 0, 1, 2: first pulse 34.75, 36.05, 33.65 ns after the fall, spacing 10.000 ns
    fast CLK_CORE captures 0, 1, 2: first pulse 32.11, 34.00, 32.21 ns after the fall, spacing 8.510 ns
    fast CLK_SMP captures 0, 1, 2: first pulse 33.28, 34.58, 32.18 ns after the fall, spacing 10.000 ns
    slow CLK_CORE controller: capture 0: 1 pulses after SCAN_EN falls, 2 expected (the same in captures 1 and 2)
    FAIL two_pulse: 2 controllers (CLK_CORE, CLK_SMP), 3 captures each at slow and fast with SDF (cell delays only,
    0 delayed wires on the controllers' paths not annotated); func and shift followed

The synthesized die has no clock tree: the CLK_CORE multiplexer drives 5931 clock pins directly, with 5.1 ns rise
and 4.3 ns fall delay at slow. The low phase between the two pulses (4.2 ns) is shorter than that fall delay, so the
two pulses merge into one. This FAIL is the netlist's, not the controller's; it is expected until the clock tree is
built. At fast (2.0 ns) both controllers pass, and at slow the CLK_SMP controller passes (900 clock pins, 2.2 ns).

The second input is a test vehicle with clock trees: the die's placed database (``build/die/4_place.odb``) through
the flow's own clock-tree steps (``cts_pre`` placement of the controllers, ``clock_tree_synthesis`` with the flow's
options, the macro and bank clock pins joined as the flow joins them; no timing repair), written with
``write_verilog`` with parasitics from ``estimate_parasitics -placement``, and the bank's routed netlist
``build/bank/6_final.v`` with its extracted ``6_final.spef`` (one extraction, given at both corners). The script
that builds it lies in ``build/two_pulse_work/cts/`` and is not part of the flow.

::

    checks/two_pulse.py bateleur_dcr die_cts.v bank_final.v --parasitics (die, estimated) --bank-parasitics (bank, 6_final.spef)
    41786 cells without output (the bank's fillers and antenna diodes, the supply pads) left out of the simulation
    slow 373 s, fast 394 s; 54330 cells with 162436 paths annotated
    slow: 132956 wires: 103390 folded into the load's paths, 3827 into the driver's, 4 kept as INTERCONNECT,
          15882 not annotated (scan flip-flops' SCE, SCD and D pins, clock gates' SCE and GATE pins)
    slow: 8761 wires on the controllers' paths: 8696 folded into the load's paths, 8 into the driver's, 4 kept,
          53 without delay, from tie cells or into SRAM stubs, 0 not annotated
    slow CLK_CORE captures 0, 1, 2: first pulse 31.73, 33.62, 31.83 ns after the fall, spacing 8.510 ns, width 4.805 ns;
          at a flip-flop 8 levels down the tree +1.400 ns, spacing 8.510 ns
    slow CLK_SMP captures 0, 1, 2: first pulse 43.33, 44.63, 42.23 ns after the fall, spacing 10.000 ns, width 5.590 ns;
          at a flip-flop 8 levels down +1.370 ns, spacing 10.000 ns
    fast CLK_CORE captures 0, 1, 2: first pulse 30.80, 32.70, 30.91 ns after the fall, spacing 8.510 ns, width 4.435 ns;
          at the flip-flop +0.660 ns, spacing 8.510 ns
    fast CLK_SMP captures 0, 1, 2: first pulse 32.70, 34.00, 41.60 ns after the fall, spacing 10.000 ns, width 5.220 ns;
          at the flip-flop +0.690 ns, spacing 10.000 ns
    PASS two_pulse: 2 controllers (CLK_CORE, CLK_SMP), 3 captures each at slow and fast with SDF (cell and wire
    delays, 0 delayed wires on the controllers' paths not annotated); func and shift followed

The first CLK_SMP pulse comes later at slow (43.33 ns against 34.75 ns on the synthesized netlist) and in capture 2
at fast (41.60 ns): SCAN_EN reaches the CLK_SMP synchronizer about 5 ns after its port at slow and 2 ns at fast (rise
delays summed from the SDF), through six buffers of the placed netlist that no timing repair has sized (0.1 ns on the
synthesized netlist, where the pad drives it directly), so the synchronizer takes the fall one CLK_SMP cycle later. The spacing does not change and the
first pulse stays beyond two periods. Icarus runs no timing checks, so a sample inside the setup and hold window is
taken on one side, never as X.

Not run: the final netlists (``build/signoff/*/layout/final.v``) with their parasitics, which do not exist yet.
The test on them stays open; it is an exit criterion.
