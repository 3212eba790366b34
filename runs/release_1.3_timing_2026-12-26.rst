Release 1.3, the layout with the timing loop mends, 2026-12-26
===============================================================

Simulations of release 1.3's first RTL (commit b00a6e9) broke the interface's decision rules in two more ways, and both mends went into release 1.3's layout change before it was finished. The layout of runs 44 and 45 is superseded by the one below, which is a new run of the whole flow from the RTL, with the four mends of runs 42 to 46 and these two.

Late half-symbol slip
---------------------

The slip test compared each block's sum of ``|m| - |y|`` with 0. A block of random 256-QAM symbols can sum above 0 with the strobes a tenth of a symbol from the symbols, and a slip in the fourth block or later leaves them near the unstable point when ``s`` starts to integrate at symbol 385. The loop then rings for more than a thousand symbols. In the reference model, a channel at the reset registers with two configuration words in its first slots (0xFEAA, 920 LSB, 326.5 degrees, -24.6 Hz, -97.1 ppm, timing phase 0.28, data seed 3990) slipped at symbol 256 and locked at symbol 1,679.

A numeric estimate of the block sum for random data through the raised-cosine pulse (40 dB, 920 LSB, 8-bit operands, not a committed script) gives a mean of about -540 at 0.1 symbol off, about 0 at 0.25 and +540 at 0.4, with a spread of 75 to 150. The sum now carries a margin of ``(|m| + |y| + 16) >> 5`` a symbol, about +110 a block, so a slip needs the strobes about 0.25 symbol or more off, and from 0.35 on a block slips nearly always. The same draw locks at symbol 403.

RTL: the slip sum is 17 bits wide, since the margin makes the most negative live sum -16,632 (commit a86e750).

Trims of ``INCREMENT``
----------------------

``w = INCREMENT + p + s`` took a new ``INCREMENT`` at the channel's next symbol while ``s`` still held the correction for the old one. The samples do not change rate at the write, so a trim was a step of rate error that only the integrator could take back out, and at the settled gains that took several hundred symbols while the strobes drifted. Now, from the 385th symbol on, ``s`` moves by the opposite of the change in the channel's first slot that reads the new value, so ``w`` and the timing keep their values. The timing ring carries the ``INCREMENT`` that ``s`` is relative to (16 bits a stage), and the loop filter forms the difference and the subtract at T6. In the model, alternating trims of +-99 ppm every 400 symbols at 0xFEAA and 920 LSB decided symbols wrong on eight of eight draws before the mend and on none after.

Bench tests
-----------

Both tests were run on release 1.3's first RTL (b00a6e9) and on the mended RTL, with the bench of commit 9349376 (Verilator, ``DSP_WIDTH`` 10):

.. list-table::
   :header-rows: 1

   * - Test (run)
     - b00a6e9
     - Mended RTL
   * - ``late_slip`` (``acquisition``)
     - BENCH FAIL, 73 errors, channels 1, 3, 5 and 7 (channel 5 aligns at symbol 2,359)
     - passes
   * - ``trims`` (``rates``)
     - BENCH FAIL, 303 errors, every channel, 14 to 102 wrong symbols each
     - passes
   * - ``late_slip`` on the mended RTL with ``slip_block_end`` inverted
     - 
     - 49 errors, channels 0, 2 and 4

The late-slip channels are seed 3990 and three draws found among 60,000 of the same condition (seeds 209339, 220619 and 259361), which the model without the margin locks at 1,679 to 2,381. Channels 0, 2, 4 and 6 start within 0.03 symbol of a symbol centre. The sign-off's mutants check of run 47 no longer lists mutant 91 (the inverted block end) among the survivors.

Runs
----

Every flow run used the flow's thread counts of 4 and 8.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 47
     - ``make final`` in the working build on commit a86e750, from synthesis; ``signoff run signoff/dftx.toml --record --only`` every check but drc, lvs, faults, record, frozen and rebuilt (a full ``--record`` run was stopped in drc to save time); ``make antenna``, ``make paths``, ``make views``
     - to GDS; 27 checks passed, ``runs/signoff.csv`` written; views and views-edges pass (474 tables); the stricter antenna reading marks two nets (below)
   * - 48
     - the diode stage (commit 2c9158c) on run 47's spares database, then ``make signoff`` in the working build
     - ``SIGNOFF PASS dftx: 31 passed``, with the kit's extra DRC rules; every own check passed (``make signoff: every step passed``)
   * - 49
     - ``make final`` in a clean clone with an empty build folder, at commit 0fbb628 and then at 8d7ca3e (the flow inputs of 2c9158c)
     - the synthesized netlist, the final database, netlist and DEF equal the working build's after run 48 (md5); the spares database before the diode stage equals run 47's
   * - 50
     - ``signoff run signoff/dftx.toml --release -j 2`` on run 48's database
     - every check passed up to faults (drc without the kit's extra rules); faults still running at this record

Figures of run 47
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 44,637 logic cells, 683,150 um2 (buffers, ties and SRAMs aside), 515 more than release 1.3's first RTL; 6,408 flip-flops
   * - Floorplan
     - die 2,351.16 x 1,175.58 um (was 2,343.60 x 1,171.80), core 2,330.88 x 1,152.90 um, 52.1%
   * - Tree and its repair
     - setup -0.049 ns after the tree, 0.000 after repair; hold 0.050 ns after repair
   * - Global route
     - 0 gcells over capacity; setup -0.773 ns, TNS -16.89 ns before timing repair, -0.038 ns and hold 0.058 ns after it
   * - Detailed route
     - 0 violations, 48 antenna diodes by repair_antennas, 0 antenna violations left
   * - First repair round, routed and extracted
     - setup -0.890 ns, TNS -6.44 ns, hold -0.018 ns before it
   * - Second repair round
     - setup 0.000 ns, hold 0.012 ns before it
   * - Spares
     - 102 clusters, 1,124 cells, 16,400 um2, 52,817 logic cells before them; every logic cell within 104.7 um of a placed cluster's centre; one spare flip-flop (``spare_c08r04_flop_1``) legalized 302.7 um from its cluster's point
   * - Final, ``make paths``
     - worst path to a flip-flop or SRAM +0.511 ns in line_a and line_b (``u_timing.u_interpolator.gen_rail[1].c3_t3[18]``), 5.082 ns in shift; worst hold +0.100 ns in every mode; the worst setup slack of every mode reads 0.000 ns, the gate latches' borrowing

``signoff run --record`` on run 47's database wrote 18 figures: cell area 925,020 um2, wire 2,135.7 mm, 81.25 mW, setup 0.000 ns, hold 0.100 ns, 52,174 timed endpoints, 1.0 samples per cycle and 497.44 symbols per 1,000 cycles. Its bench check took 54 s of runs on a machine under load (``note: over 40 s makes gatesim and mutants slow``), and its mutants check passed, 27 of 30 and 18 of 20, with survivors 1, 19 and 26 of the general draw and 104 and 105 of the control draw. Coverage was 100% of lines and 98.49% of branches, and the static drop 0.227% on VDD and 0.177% on VSS.

Antenna diodes
--------------

``make antenna`` on run 47's GDS marked 18 layers, Metal3 to TopMetal2, of two nets: the inputs of two hold delay cells (``sg13g2_dlygate4sd3_1``), ``hold16370/A`` on ``smp_i[11]`` at (256.0, 19.5 to 21.9) um and ``hold16145/A`` on an internal net at (1456.0, 53.7 to 56.1) um. check_antennas and the kit's deck pass both, since they count a driver that only a higher metal joins. ``flow/diodes.tcl``, a stage after the spares, puts an ``sg13g2_antennanp`` beside each (at 259.68, 18.90 and 1,459.68, 52.92 um) with every other cell locked, and ``flow/eco_route.tcl`` routes them as a repair round is: 0 gcells over capacity, 0 violations, 0 antenna violations, 531 s.

Model runs
----------

Each target was run on the mended model and, where a figure moved, with ``--set SLIP_MARGIN_SHIFT=0 --set TRIM_KEEPS_RATE=0`` for the rules of b00a6e9 (4 processes unless given):

.. list-table::
   :header-rows: 1

   * - Target
     - Mended model
     - Rules of b00a6e9
   * - ``model-slip``, 20,000 draws with configuration words in their first two slots
     - 0 lost; no slip with the strobes within 0.2 symbol of the centres (closest 0.25); lock 99.9th percentile 646
     - 0 lost; 15 slips with the strobes within 0.2 symbol (closest 0.12); 612
   * - ``model-slip-replay``, seeds 3990 and 107367 at ``DSP_WIDTH`` 10 and 14
     - 4 of 4 locked, latest 450
     - 2 of 4 lost at 10 (3990 locks at 1,679, 107367 never), exit 1
   * - ``model-trims``, 4,000 runs with 30,890 trims 80 to 100 ppm off the sent rate
     - 0 wrong decisions; strobe excursion median 0.009, largest 0.029 symbol
     - 1,084 runs with wrong decisions, 27,696 in all; median 0.034, largest 0.072 symbol
   * - ``model-drawn``, 40,000 at ``DSP_WIDTH`` 10
     - 0 lost; lock median 275, 99.9th percentile 628, latest 1,207
     - 0 lost; 275, 612, 1,207
   * - ``model/drawn_sweep.py --first 40001 --count 40000``, 8 processes
     - 0 lost; lock 99.9th percentile 628, latest 1,152
     - seed 46224 lost (release 1.3's first record)
   * - ``model-replay``
     - 18 of 18 locked
     - fails on seed 46224 only
   * - ``model-timing-phase``, written kp 5 to 7 and the reset gains
     - 286 lost at 0x85 to 0x87 (14, 0, 67, 11, 137, 57), 0 at 0x93
     - 249 (11, 0, 54, 7, 122, 55), 0 at 0x93
   * - ``model-pullin``
     - 51 of 1,400 lost
     - 45
   * - ``model-low-level``
     - 381 of 2,808 lost
     - 388
   * - ``model-repeats``, ``model-check``, ``model-settled``
     - 0 of 5,616 lost (latest lock 771); 24 of 24; 0 of 8 wrong
     - 0 lost (latest 606); not run again for the others

Seed 46224 now locks because it slips at symbol 192 instead of 64 and reaches symbol 513 with ``theta`` 3.7 degrees off instead of 4.9; the hand-over stage is unchanged. The margin costs 37 more losses of ``model-timing-phase`` at written kp 5 to 7, starts 0.25 to 0.38 symbol off that slipped in the first block before. A trial at a margin of 1/64 lost 238 there, locked both replays and lost none of ``model-slip`` (closest slip 0.21 symbol); it was run on no other sweep and is not in the RTL. The ``loop_gains`` case's model lock for channel 2 moves from 459 to 462, and ``tests/cases/loop_gains.txt`` was written again by ``model/generate.py``.

Own checks whose scripts changed
--------------------------------

Views. With the gate latches free, a falling reference reached ``line_clk_out`` through the latch, a false path because the latch's enable changes only while the reference is low. ``find_timing_paths`` took it from D to Q and ``write_timing_model``, which does not search through a latch, from its opening (2.768 against 2.385 ns in line_b at the slow corner, where the reference itself gives 1.903 ns). The line modes' view sessions now hold the selected side's latch open. On run 45's results ``views-edges`` then passed 474 of 474 tables, ``views-bad`` failed on its three faults, and a table raised by 0.1 ns failed.

Switchover sweep. The sweep gave each ``line_clk_out`` pulse to the reference that rose last within 4 ns before it, while the routed line clock follows its reference by about 2.1 ns at the slow corner. Whenever the other reference rose in that gap, the pulse was read against the wrong reference. A pulse now belongs to the reference whose rising and falling edges both lead it by up to 4 ns, and a change of reference must stay low for 1.5 periods of the new one, as the interface states. On run 45's netlist the corrected sweep passed 138 of 138 and 91 of 91 steps at both corners (37 good frames, shortest phases 6.280 / 6.520 ns slow, 6.360 / 6.440 ns fast), where the old one failed 114 and 84 (slow) and 73 and 54 (fast). It fails the ``sim-bad`` case (138 and 37 steps), release 1.2's RTL (7 and 1 steps, high phases down to 0.370 ns) and a scratch netlist with both gate latches bypassed (6 steps, 0.450 ns). One step of a short slow run stayed low 41.600 ns after a change to B, against 2.5 periods of B (40.690 ns): the old side's closing delay after its reference's fall (1.10 to 1.16 ns slow) adds to the bound, which the interface now states. The RTL bench's ``ref_return`` and ``pending_return`` still ask for one period of the new reference at a change, not 1.5.

Run 48, make signoff
--------------------

The diode stage ran on run 47's spares database, and ``make final`` then wrote the final database, parasitics, SDF and GDS again (final setup 0.000 ns and hold 0.100 ns fast, 0.311 ns slow, by the flow's reading). ``make signoff`` found every flow stage current and ran the sign-off beside the own checks.

Sign-off: ``SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels``. drc passed 3 of 3 with the kit's extra rules in 7,442 s (``note: density was not checked``), lvs 10 of 10, crossings 17 of 17, ir with 0.23% on VDD and 0.18% on VSS, mutants 27 of 30 and 18 of 20, bench 18 of 18 within 40 s of runs, faults 4 of 4, and record 20 of 20 against run 47's figures, before the diodes. ``make signoff`` ended with ``make signoff: every step passed``.

Own checks (lanes of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - check-physical
     - outline, clock tree and clock gating pass: 52.09% at the floorplan, 60.8% routed; core insertion 2.112 ns and skew 0.321 ns, line 2.210 / 0.295 ns (line_a) and 2.178 / 0.295 ns (line_b)
   * - check-physical-bad, bench-bad, antenna-bad, spares-bad, views-bad, sim-bad
     - each fails on its bad input as it must (sim-bad: scan chain broken, reset, switchover and FIFO word)
   * - paths
     - pass; worst path to a flip-flop or SRAM +0.511 ns, hold +0.100 ns
   * - bench-seeds
     - 24 of 24 pass
   * - antenna
     - no marker (the same GDS gave none in an earlier reading of the deck on it as well)
   * - spares
     - pass: 102 clusters, 1,124 cells, every logic cell within 104.7 um of a cluster (limit 110), 0.200 uW of leakage, 1.4% of the design's at the typical corner
   * - sims
     - reset and scan shift pass (8 chains, the shortest of 799 flops); switchover passes at both corners: 37 frames, none corrupted, the sweeps of returning references 138 of 138 and 91 of 91 steps; shortest high / low phase 6.280 / 6.520 ns slow, 6.360 / 6.440 ns fast
   * - views
     - the views check and views-edges pass (474 tables)

``make handoff RUN=run48``: 23 files with ``spares.txt``, 521.7 MB; the views check, the manifest check and the pin table check pass.

Run 50, ``signoff run signoff/dftx.toml --release -j 2`` on run 48's database beside run 48's sign-off: design, structure, crossings, equiv, lvs, drc without the kit's extra rules (``this is a release of over 10,000 cells``), slack, gatesim, mutants, goals and the rest passed; faults were still running at this record.
