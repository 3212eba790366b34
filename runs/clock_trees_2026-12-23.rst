Clock trees by region, 2026-12-23
=================================

Run 14 missed both clock tree limits on the changed RTL, and the cause was traced to tree nets that cross the SRAM cluster (see Sign-off of the frozen RTL, the acquisition change and its layout, Clock trees of the changed RTL). This record covers the fix and the runs that measured it.

Cause
-----

We dumped every sink of run 14 with its arrival, its place and the chain of tree buffers above it, from ``6_final.odb`` and the sign-off's slow extraction. The core tree's latest sinks (2.90 ns) sat just west of the SRAM column of channels 0 and 1, at x = 1,170 to 1,237 um, while the four tree buffers above them stood in the pin channel east of that column, at x = 1,494 um. The H-tree had put those branch points on the column, and the builder had moved them to the column's east edge. Every such net went round the column through the channel's mouth. The line tree's root net ran from the line test mux on the south edge to a buffer in the same channel, 900 um away, and branched from there to the band and the other channel.

Counted by region, the late sinks were in the east pin channel (core 2.47 to 2.80 ns, line 2.19 to 3.38 ns) and west of the cluster next to it, while the band south of the cluster and the rest of the west region arrived between 1.94 and 2.29 ns.

Fix
---

``flow/cts.tcl`` now splits the loads of each test mux by region before the trees are built: west of the cluster, the band south of it, and each of the two pin channels. Each region gets a tap (``sg13g2_buf_16``), a channel's tap at the channel's mouth and the others at the centroid of their loads. The band and channel taps hang on one more tap in the band. The tree builder skips a net that carries a buffer inserted for timing (CTS-0105), so the region taps are marked as netlist cells and each gets its own tree, while the joining tap keeps its timing mark, which leaves the root net and its own net unbuffered.

With the taps alone on run 14's placement, the builder's latency balancing padded every branch to the held-clock branch, whose gate stood 225 um from the root of its tree, and the core reached 2.9 ns on the placement estimate. Each clock gate is therefore moved to the centroid of the registers that it clocks before the taps are placed.

The forwarded clock then needed eight buffers ahead of its port buffer, where runs 12 to 14 had needed none, and the loop stopped with "no clock reaches u_line_clock_out.u_buf/X", because the path iterator read arrivals that the inserted buffer had made stale. The loop now updates timing before each reading.

Run 15: the flow from the tree onward
-------------------------------------

Run 15 is ``make final`` with the changed ``flow/cts.tcl`` (commit d9bfb09), in a build folder that held run 14's databases up to ``3_2_place.odb``. Those are the same inputs by content, so the stages before the tree were not run again.

::

   line_clk_out: 8 buffers, 2.297 ns against a line register mean of 2.292 ns (slow)
   after hold repair: setup WNS 0.124 ns, TNS 0.00 ns, hold WNS 0.050 ns
   global route: 0 gcells over capacity (first route, listed in congestion.rpt)
   global route: 0 gcells over capacity (after repair_design)
   global route: 0 gcells over capacity (after timing repair)
   global route stage: setup WNS 0.001 ns, TNS 0.00 ns, hold WNS 0.053 ns
   routed, extracted: setup WNS -1.560 ns, TNS -12.50 ns, hold WNS -0.069 ns
   ECO: 311 instances added, 594 nets touched, 288 wires removed
   ECO global route: 0 gcells over capacity
   routed, extracted: setup WNS -0.140 ns, TNS -0.14 ns, hold WNS 0.080 ns
   ECO: 49 instances added, 111 nets touched, 62 wires removed
   ECO global route: 0 gcells over capacity

The own clock tree check (``checks/clock_tree.tcl``, slow corner) gave:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - Core min / mean / max (ns)
     - Core skew (ns)
     - Line min / mean / max (ns), line_a
     - Line skew (ns)
   * - Runs 12 and 14, after the tree, placement estimate
     - 2.236 / not recorded / 2.943
     - 0.707
     - 2.140 / not recorded / 2.790
     - 0.650
   * - Run 14, final, maximum RC
     - 1.944 / 2.179 / 2.899
     - 0.955
     - 2.024 / 2.237 / 3.384
     - 1.360
   * - Run 15, after the tree, placement estimate
     - 2.450 / 2.610 / 2.671
     - 0.221
     - 2.084 / 2.288 / 2.329
     - 0.245
   * - Run 15, final, maximum RC
     - 1.945 / 2.117 / 2.166
     - 0.221
     - 2.061 / 2.122 / 2.246
     - 0.185

Line mode B gave the same core figures and line 2.045 / 2.106 / 2.230 ns with 0.185 ns of skew. The first row is run 12's, whose databases are byte-identical to run 14's up to the route, and its record gave no mean.

Global routing no longer overflows. Run 14 had left 118 gcells over capacity after the first route and 318 after ``repair_design``, nearly all over the SRAMs. The tree nets that crossed the cluster are the likely cause, but this was not measured net by net. Global routing read -0.358 ns of setup slack before its repair, against -5.223 ns in run 14, and the routed database's first extraction -1.560 ns against -1.961 ns. The detailed route took 18 minutes against 13 in run 14.

``signoff run signoff/dftx.toml --record`` on every check but ``drc``, ``lvs`` and ``record``, on run 15's final database and the changed testbench (commit 64b1fe7), gave 26 passed, ``mutants`` open (25 of 30), and these figures, which are now the record in ``runs/signoff.csv``:

::

   figures: ... cell_area_um2=8.943e+05 wire_length_um=2.3061e+06 power_mw=81.19 period_ns=8.696 setup_slack_ns=0.13625 hold_slack_ns=0.098372

The hand-off views of run 15 pass their check (``make views``), and the core insertion in the slow Liberty view fell from 2.809 to 2.125 ns.

Run 16: make signoff from a clean clone
---------------------------------------

``make signoff`` ran from a clean clone of commit 7bf9b74 with an empty build folder, from 15:00 to 17:31. Its databases are byte-identical to run 15's from the tree to ``6_final.odb``, and its GDS differs only in the time stamps of the library and cell headers. The sign-off command ran beside the own checks:

::

   PASS  electrical   28 of 28 items passed, 157 s
   PASS  slack        78 of 78 items passed, 166 s
   OPEN  mutants      1 of 2 items passed, 405 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  drc          3 of 3 items passed, 5260 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=8.943e+05 wire_length_um=2.3061e+06 power_mw=81.19 period_ns=8.696 setup_slack_ns=0.13625 hold_slack_ns=0.098372
   SIGNOFF OPEN dftx (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree
     - PASS. Core 1.945 / 2.117 / 2.166 ns, skew 0.221 ns. Line 2.061 / 2.122 / 2.246 ns in line_a and 2.045 / 2.106 / 2.230 ns in line_b, skew 0.185 ns
   * - Clock gating, outline
     - PASS. Utilization 59.9%, width over height 2.000
   * - Their failing cases
     - each failed as it must
   * - Scan shift simulation
     - PASS, chains of 775 to 778 flops
   * - Four-state reset simulation
     - PASS
   * - Switchover simulation, slow SDF
     - PASS. Shortest phase 6.290 ns at ``line_clk_out`` and at a line flop, 37 frames, none corrupted
   * - Switchover simulation, fast SDF
     - PASS. Shortest phase 6.370 ns at ``line_clk_out`` and 6.330 ns at a line flop, 37 frames, none corrupted
   * - Failing cases of the simulations and of the bench
     - each failed for its planted reason
   * - Seeded bench runs
     - PASS, 24 of 24
   * - Views and their failing case
     - PASS, and the bad LEF failed on its ports

``make signoff`` ended with ``make signoff: every step passed``, the sign-off's verdict being OPEN for the mutant check that ``signoff/pending`` lists.

Against run 14:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 16
   * - Setup, slow (ns)
     - +0.135
     - +0.136
   * - Hold, fast (ns)
     - +0.095
     - +0.098
   * - Cell area (um2)
     - 900,269
     - 894,301
   * - Wire length (mm)
     - 2,361
     - 2,306
   * - Power (mW)
     - 80.9
     - 81.2
   * - Core insertion max / skew (ns)
     - 2.899 / 0.955
     - 2.166 / 0.221
   * - Line insertion max / skew (ns)
     - 3.384 / 1.360
     - 2.246 / 0.185
   * - Global route overflow, first route / after repair
     - 118 / 318
     - 0 / 0

The stricter antenna deck of the closing notes (a diode excuses only the net that it protects) ran on run 15's GDS in 817 s. It marks one net, an input of ``_154339_`` (``sg13g2_o21ai_1``) in the band at (1,834, 273) um, with a cumulative ratio of 200.6 against 200 and no diode, 195.7 of it on Metal3. The flow's antenna check and the sign-off's passed it. It is not repaired.

What was not run
----------------

- Trunks on Metal4 and Metal5 or with wider wires were not tried, since the limits are met without them.
- The kit's density rules, since the block has no metal fill.
- A repair of the antenna marker above.
