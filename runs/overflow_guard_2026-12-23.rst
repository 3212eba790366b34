Overflow guard check and run 17, 2026-12-23
===========================================

Run 16 left the mutant check open at 25 of 30 caught in the general draw, against a bar of 26. One survivor was a FIFO whose drop-age count restarts at 1 instead of 0, which shortens the overflow guard from 16 core cycles to 15:

::

   26,all,survived,,"rtl/symbol_fifo.sv:129: bit 0 of a constant inverted in 'drop_age <= '0;', in the logic of gen_channel[4].u_fifo.drop_age (Yosys's $mux, pin B, bit 0 of 5)"

Cause
-----

The interface note said that a carried overflow flag is cleared unless another pair was dropped within the last 16 core cycles, but not when the clear takes effect in the core domain. The ``fifo`` run therefore took the latest moment that the two synchronizers allow, three core cycles after the status word's launch, and held a repeated drop only to 13 core cycles less two line cycles (87 ns) after the latest missed one. A 15-cycle guard still repeats drops up to 87.4 ns, so it passed.

Fix
---

The interface note (section Symbol FIFOs) now fixes both moments. A status word carries a drop made before the rising line clock edge two line cycles ahead of its launch, and the clear takes effect at the third rising ``core_clk`` edge after the launch unless the channel dropped a pair at that edge or at one of the 16 before it. The RTL was not changed.

With bursts on core edges, both boundaries are then sharp in the bench's x at every phase of the two clocks, and a carried drop is repeated exactly when it lies less than 14 core cycles less two line cycles (96.1 ns) after the carry boundary. The ``fifo`` run now narrows its bracket on that boundary and places one kept and one cleared burst per channel inside windows that a guard one cycle shorter or longer would break (DFTX testbench, Overflow flag). On the RTL, seed 1:

::

   channel 0: drops carried from x -67.39 ns and missed at -70.14 ns, 10 bursts, reported twice at 90.50 to 93.25 ns and once at 99.58 to 102.34 ns after the carry boundary
   overflow guard measured in 80 frames, 31509 core cycles
   overflow guard margins: 2.90 and 3.44 ns to the 16-cycle boundary (96.14 ns), 3.05 ns to the 15-cycle one and 2.50 ns to the 17-cycle one
   FIGURE cycles 108135

In a scratch copy of the repository with only the guard constant changed, the run failed on every channel:

::

   guard 15: ERROR channel 0: overflow flag cleared for a drop 90.5 to 93.2 ns after the carry boundary
   guard 17: ERROR channel 0: overflow flag kept for a drop 99.6 to 102.3 ns after the carry boundary

``fifo`` passed at seeds 2 to 7 as well, with 2.22 ns as the smallest margin. It grew from 94,328 to 108,135 core cycles, and the twelve runs together still take about 13 s.

``signoff run signoff/dftx.toml --only lock,design,bench,coverage,mutants,gatesim`` on the changed bench:

::

   PASS  bench        18 of 18 items passed, 44 s
   PASS  gatesim      24 of 24 items passed, 139 s
   FAIL  mutants      2 of 3 items passed, 220 s
         fail pending/*: nothing fails under the pending row dftx:mutants: remove the row
   26,all,caught,test=fifo,"rtl/symbol_fifo.sv:129: bit 0 of a constant inverted in 'drop_age <= '0;', ..."

The row was removed from ``signoff/pending``, which is now empty and deleted.

Run 17: make signoff from a clean clone
---------------------------------------

``make signoff`` ran from a clean clone of commit ddc92a9 with an empty build folder, from 19:19 to 22:17. Its synthesis netlist, its databases up to ``6_final.odb`` and its final netlist are byte-identical to run 16's, and every figure of the sign-off and of the own checks equals run 16's. The sign-off command ran beside the own checks:

::

   PASS  bench        18 of 18 items passed, 93 s
   PASS  slack        78 of 78 items passed, 195 s
   PASS  gatesim      24 of 24 items passed, 379 s
   PASS  mutants      2 of 2 items passed, 526 s
   PASS  lvs          10 of 10 items passed, 772 s
   PASS  drc          3 of 3 items passed, 5902 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=8.943e+05 wire_length_um=2.3061e+06 power_mw=81.19 period_ns=8.696 setup_slack_ns=0.13625 hold_slack_ns=0.098372
   SIGNOFF PASS dftx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check caught 26 of 30 in the general draw and 16 of 20 in the control draw. The own checks passed as in run 16 (clock trees 2.166 / 0.221 ns core and 2.246 / 0.185 ns line, outline 59.9% and 2.000, chains of 775 to 778 flops, reset, switchover at 6.290 ns with slow SDF and 6.330 ns with fast SDF over 37 frames, 24 of 24 seeded runs, views), each failing case failed, and ``make signoff`` ended with ``make signoff: every step passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Sign-off verdict
     - OPEN (mutants)
     - PASS
   * - Mutants, general / control draw
     - 25 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
   * - Setup, slow (ns)
     - +0.136
     - +0.136
   * - Hold, fast (ns)
     - +0.098
     - +0.098
   * - ``fifo`` run, core cycles
     - 94,328
     - 108,135

Density
-------

We ran the kit's density deck by hand on run 16's GDS (``klayout -b -r density.drc``, 4 threads, 482 s). The block carries no fill, so Activ and Metal1 to Metal5 lie under their global minimum of 35% and the 800 um window rules fail on Metal1 to Metal5:

::

   Activ      Density % = 32.09%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.38%  [Min = 15.00%]
   Metal1     Density % = 27.20%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 14.97%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 19.77%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 13.96%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 12.15%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 27.52%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

No layer is over a maximum, and the slit rules have no marker. The fill is left to the chip (DFTX integration notes, Placement and pins).

What was not run
----------------

- Guards other than 15 and 17 cycles, and synchronizers of other lengths, in the ``fifo`` run.
- The ``fifo`` run in line mode B. Its limits use the mode A line cycle.
- A repair of the stricter antenna deck's one marker (Clock trees by region, 2026-12-23).
