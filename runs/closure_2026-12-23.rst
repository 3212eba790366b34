Timing closure and the first one-piece sign-off, 2026-12-23
===========================================================

We closed the timing and electrical misses of the first full pass, made the flow repeat exactly from a clean checkout, brought both clock trees inside their limits with maximum RC, and ran ``make signoff`` in one piece from a clean clone. The RTL is still the frozen one (a0da56f). Runs 5 and 6 worked on the routed database of run 4, run 7 went from the floorplan in the working build, runs 8 and 9 repeated its repair round, and run 10 is ``make signoff`` from a clean clone of commit 8289c55.

Repair round on the sign-off's parasitics (runs 5 and 6)
-------------------------------------------------------

Run 4's repair round had worked on nominal parasitics of its own extraction, and sign-off then failed paths that the round had left at -0.044 ns. The round now reads the sign-off's own extraction of the routed database (``signoff run --only parasitics`` on a folder that holds only ``5_2_route.odb``), with maximum RC at the slow corner and minimum RC at the fast one. On those parasitics the flow saw -0.618 ns of setup on run 4's routed database, about what sign-off had reported.

Run 5 was that change alone, and sign-off (``--only slack,electrical``) was worse than before:

::

   fail setup/line_a/slow_1p08V_125C: -1.7591 ns (at least 0), gen_channel[6].u_fifo.u_sram.u_macro/B_DOUT[4]
   to u_framer.queue_data[20]$_DFFE_PN0P_/D; 5 of 12419 endpoints miss, by 6.981 ns in all
   fail slew/line_a/slow_1p08V_125C: 5 pins over; worst _157956_/A1 3.656 ns (at most 2.507)

Two causes showed in the paths. Detailed placement after the repair had moved ``_162110_`` (``nand2_1``) by 2 um, so its 360 um net lost its wires and was routed again through the SRAM pin channel, where its load went from 0.101 pF to 0.288 pF and its delay from 1.65 to 2.99 ns. The slew miss was a single ``o21ai_1`` driving 440 um of wire, which was over its limit before the round and stayed so, because ``repair_design`` judges a net that it changes without wires (``EST-0027 no estimated parasitics. Using wire load models``).

Run 6 locks every cell that the round neither adds nor resizes while the new ones are legalized, and gives each net with a load above 1.5 ns of slew, or a driver loaded beyond 80% of its limit, an ``sg13g2_buf_8`` beside its driver. The round added 44 such buffers, moved 115 cells and removed the wires of 110 nets (441 in run 4). Sign-off on the result:

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        78 of 78 items passed
   figures: period_ns=8.696 setup_slack_ns=0.45184 hold_slack_ns=0.053728

Repeatable runs
---------------

The first ``make signoff`` from a clean clone (commit bf75a5e) stopped in global routing with 16 overflowing gcells, where run 4, with the same scripts, had none. The two scan databases already differed: the registers of each tree were sorted by their database handles, which change from run to run, so the scan netlist's pin order, and all placement after it, differed between two runs of the same commit. They are now sorted by name, and two runs of the next commit gave byte-identical ``2_2_scan.odb`` and ``2_3_pdn.odb``.

The overflowing gcells were inside the SRAM outlines at zero capacity, on nets that cross the cluster (a core clock delay net, SRAM address and data nets from the band south of it). Global routing now goes on with up to 50 such gcells and counts them from its congestion reports. In every later run they were gone after the first incremental route (28 and 20 gcells at the first route, 0 after ``repair_design``).

The second clean run (commit 5974e63) then spent over 25 minutes in ``repair_antennas`` after global routing, in the global router's maze stage, rerouting the nets of its 51 new diodes. Run 4 had done the same step in seconds. We stopped the run. Antennas are now repaired after detailed routing only, in up to four rounds. In run 7 the first detailed route left no antenna violation.

Clock trees with maximum RC (runs 7 and 8)
------------------------------------------

The clock tree check now reads the sign-off's slow-corner extraction, and on run 6 it failed where the nominal extraction of run 4 had passed:

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Core min / mean / max (ns)
     - Core skew
     - Line min / mean / max (ns), line_a
     - Line skew
   * - 4
     - nominal, flow extraction
     - 2.141 / 2.402 / 2.647
     - 0.506
     - 2.208 / 2.356 / 2.528
     - 0.320
   * - 6
     - maximum RC
     - 2.290 / 2.546 / 2.910
     - 0.620
     - 2.320 / 2.464 / 2.757
     - 0.437
   * - 7
     - maximum RC
     - 1.834 / 2.096 / 2.405
     - 0.571
     - 2.012 / 2.141 / 2.316
     - 0.304

Before each tree began, a ``buf_4`` port buffer drove 150 fF from the ``core_clk`` pin to the core test mux (0.28 ns), and each ``mux2_2`` test mux drove 110 to 170 fF to the tree roots (0.55 to 0.59 ns). Run 7 puts an ``sg13g2_buf_16`` after the port and after each test mux once the trees stand. Placed before the tree, the buffers made the tree builder skip both nets (``CTS-0105 ... already has clock buffer``).

Run 7 passed slack and electrical, and failed one item of the clocks check: a FIFO flop hung straight on the trunk net ``clknet_7_117_0_core_clock_regs``, 520 um from its ``buf_16`` across the SRAM cluster.

::

   fail slew/line_a/typ_1p20V_25C: 282.99 ps (at most 150), gen_channel[7].u_fifo.write_data[3]$_DFFE_PN0P_/CLK; 2 of 6068 pins over

Run 8 gives every register whose clock pin sees more than 0.15 ns at the slow corner a ``buf_16`` beside it (two buffers). The clocks check then passed, and one hold path failed by 2.5 ps at the fast corner (``gen_channel[7].u_fifo.read_pointer[3]`` to the SRAM's ``B_ADDR[3]``), which the reroute had moved from about +0.02 ns. The round now repairs hold with 0.1 ns of margin. Run 9, with that margin, passed slack, electrical and clocks (setup +0.582 ns, hold +0.008 ns).

Run 10: make signoff from a clean clone
---------------------------------------

``make signoff`` ran from a clean clone of commit 8289c55, with an empty build folder, in 2 h 14 min (03:21 to 05:35). The flow reproduced run 9 exactly: ``5_2_route.odb`` and ``6_final.odb`` of both runs have the same checksum. Global routing had 20 overflowing gcells at its first route and none after the first repair. The sign-off command ran beside the own checks:

::

   PASS  slack        78 of 78 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4632 s
   PASS  lvs          10 of 10 items passed, 613 s
   FAIL  record       18 of 20 items passed, 0 s
         fail setup_slack_ns: 0.58204, recorded as -0.55696 (within 0.174)
         fail wire_length_um: 2.039e+06, recorded as 2.0928e+06 (within 4.19e+04)
   SIGNOFF FAIL dftx (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Only ``record`` failed, because ``runs/signoff.csv`` still held run 4's figures. We renewed it from run 10's database with ``signoff run --only slack,routing --record -D flow=...``, which rewrote four figures. No whole run has been made since.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 10
   * - Setup, line_a slow (ns)
     - -0.557
     - +0.582
   * - Setup, line_b slow (ns)
     - +0.579
     - +0.582
   * - Setup, shift slow (ns)
     - +5.508
     - +5.521
   * - Hold, worst (ns)
     - +0.013
     - +0.008
   * - Electrical items failing
     - 12 of 28
     - 0 of 28
   * - Core insertion max / skew (ns), own check
     - 2.647 / 0.506 (nominal RC)
     - 2.374 / 0.534 (maximum RC)
   * - Line insertion max / skew (ns), own check, line_a
     - 2.528 / 0.320 (nominal RC)
     - 2.338 / 0.320 (maximum RC)
   * - Placed cells (fill aside)
     - 52,420
     - 52,639
   * - Cell area (um2)
     - 868,932
     - 872,979
   * - Utilization
     - 59.3%
     - 59.5%
   * - Power (mW)
     - 76.8
     - 76.8
   * - Static IR drop
     - 0.25%
     - 0.20%
   * - Wire length (mm)
     - 2,093
     - 2,039
   * - Mutants caught, general draw
     - 21 of 30
     - 26 of 30

The own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, clock gating, outline
     - PASS. Core insertion 1.840 / 2.101 / 2.374 ns, skew 0.534 ns. Line insertion 2.018 / 2.149 / 2.338 ns in line_a and up to 2.350 ns in line_b, skew 0.320 ns. Utilization 59.5%, width over height 2.000
   * - Their failing cases
     - each failed as it must
   * - Scan shift simulation
     - PASS, chains of 755 to 757 flops
   * - Four-state reset simulation
     - PASS
   * - Switchover simulation, slow SDF
     - PASS. Shortest phase 6.300 ns at ``line_clk_out`` and at a line flop, 37 frames, none corrupted
   * - Switchover simulation, fast SDF
     - PASS. Shortest phase 6.350 ns at ``line_clk_out`` and 6.330 ns at a line flop, 37 frames, none corrupted
   * - Failing cases of the simulations and of the bench
     - each failed for its planted reason
   * - Seeded bench runs
     - FAIL, 6 of 24: ``reset`` at seeds 6, 10 and 11, ``config`` at seeds 2, 9 and 12, as at freeze

``make signoff`` therefore ended with ``make signoff: failed: bench-seeds signoff``.

Probes outside make signoff
---------------------------

- The kit's antenna deck, made stricter as the sign-off's notes on this kit describe (a diode no longer excuses a net it does not protect), found no marker on run 6's GDS in 11 minutes, and none on run 9's GDS (the same as run 10's) in 14 minutes. The deck was not run on a bad input, so it is not known to catch what it is meant to.
- The switchover simulation on run 6's netlist with fast-corner SDF passed: shortest phase 6.350 ns at ``line_clk_out`` and 6.360 ns at a line flop, 37 frames, none corrupted. It is now part of ``make sims``.
- An acquisition change in the model and RTL passes all 24 seeded runs and 112 more at seeds 13 to 40, with no failing restart position in the model sweeps. It breaks the ``reset`` run's tone check on channel 3 and lowers the mutant count, so it is not in this RTL (DFTX testbench, Seeded runs).

What was not run
----------------

- The kit's density rules, since the block has no metal fill. Fill is left to the chip.
- A whole sign-off run after the record was renewed.
