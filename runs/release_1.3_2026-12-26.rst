Release 1.3, the new layout, 2026-12-26
=======================================

Release 1.3 is a new run of the whole flow from the RTL, with the spare cells as the flow's last stage. Four runs led to it. Every flow run used the flow's thread counts of 4 and 8.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 42
     - ``make final`` in the working build on the RTL of commit fddd495 (all four mends, the first form of the hand-over stage), flow inputs as at a6ba988, from run 41's global route on; ``signoff run signoff/dftx.toml --record`` on every check but drc, lvs, faults and record
     - to GDS; crossings failed (below), every other check passed; worst path to a flip-flop +0.636 ns, hold +0.099 ns (``make paths``). Superseded
   * - 43
     - ``make signoff`` in a clean clone of commit 52b9cd2 (run 42's RTL)
     - stopped in detailed routing when the drawn sweep found seed 18692 (runs, Carrier hand-over stage); no result
   * - 44
     - ``make final`` in the working build on commit b00a6e9 (the gain of the hand-over stage held only outside the grid), from synthesis; ``signoff run signoff/dftx.toml --record`` on every check but drc, lvs, faults and record; ``make paths``
     - to GDS; every check run passed; ``runs/signoff.csv`` written
   * - 45
     - ``make signoff`` in a clean clone of commit 3da13de with an empty build folder (the same flow inputs and RTL as run 44; ``runs/signoff.csv`` of run 44 pulled in before its sign-off started)
     - RUN45_RESULT
   * - 46
     - ``signoff run signoff/dftx.toml --release -j 3`` on run 44's database
     - RUN46_RESULT

Crossings of the gate latches
-----------------------------

Run 42 was the first sign-off of a layout with the line clock multiplexer's gate latches. Its crossings check failed on two items:

::

    fail reset/rst_n: rst_n reaches u_line_clock_mux.u_latch_a, which is no flip-flop, rst_n reaches u_line_clock_mux.u_latch_b, which is no flip-flop
    fail synchroniser/u_line_clock_mux.u_sync_a2: in mode line_b, logic ahead of u_line_clock_mux.u_sync_a1 joins u_line_clock_mux.u_latch_b,
         u_line_clock_mux.u_sync_b2 and can glitch (a clock mux's select goes under gated_by), logic ahead of u_line_clock_mux.u_sync_b1 joins
         u_line_clock_mux.u_latch_a, u_line_clock_mux.u_sync_a2 and can glitch (a clock mux's select goes under gated_by)

Both are true of the netlist. ``rst_n`` resets the gate latches as it resets the side synchronizers, and each side's first stage takes the AND of the other side's inverted enable and inverted gate latch, two signals of one domain. ``signoff/dftx.toml`` now lists ``rst_n`` into the two latches as a crossing of its own with its reason, and lists each side's enable and latch as gating each other at the other side's first stage. The latch takes the enable in its reference's low phase, a clear resets the enable and the force resets the latch two core cycles later, and ``rst_n`` resets both, so both move the same way and the AND changes at most once for each change of the side. That reasoning is the entry's reason. It is not a proof, and the bench's switch and returning-reference tests are the check of it. ``signoff run --only crossings`` then passed with 17 of 17 items.

Figures of run 44
-----------------

Flow figures are the flow constraints' reading, before detailed routing on estimated wires and after it on the sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 44,122 logic cells, 675,379 um2 (buffers, ties and SRAMs aside); the sign-off counts 89,750 cells in all
   * - Floorplan
     - die 2,343.60 x 1,171.80 um, core 2,323.20 x 1,149.12 um, 52.1%
   * - Tree and its repair
     - setup -0.018 ns after the tree, 0.000 after repair; hold 0.050 ns after repair
   * - Global route
     - 0 gcells over capacity at the first route, 18 after repair_design and after timing repair; setup -0.058 ns, TNS -0.09 ns, hold 0.051 ns
   * - Detailed route
     - 1,621 violations after the second pass, 0 after the fourth; 41 antenna violations repaired, 0 left
   * - First repair round, routed and extracted
     - setup -0.882 ns, TNS -2.22 ns, hold -0.018 ns before it; the repair starts from -0.344 ns (``gen_channel[0].u_fifo.write_address[6]``) and ends with 0.000 on ``u_line_clock_mux.u_latch_a/D``; 135 hold buffers, 227 instances added
   * - Second repair round
     - setup 0.000 ns, hold 0.033 ns before it; no setup move, hold repaired
   * - Spares
     - 100 clusters, 1,102 cells, 16,077 um2, 52,060 logic cells before them; every logic cell within 101.5 um of a placed cluster's centre; the filter cluster at (879.8, 365.0) um; one spare flip-flop (``spare_c08r05_flop_1``) legalized 159.7 um from its cluster's point
   * - Final, ``make paths``
     - worst path to a flip-flop or SRAM +0.593 ns in line_a and line_b (``u_carrier.u_slicer.power[14]``), 5.113 ns in shift; worst hold +0.097 ns in every mode; the worst setup slack of every mode reads 0.000 ns, the gate latches' borrowing

The setup of -0.882 ns before the first repair round is the flow's reading of the whole design on the sign-off's extraction, and the repair's own first reading is -0.344 ns. The difference was not traced.

``signoff run signoff/dftx.toml --record`` on every check but drc, lvs, faults and record, on run 44's database: 27 checks passed, 3 not applicable (frozen, rebuilt, levels), and record wrote 18 figures. Bench 18 of 18 items with 29.97 s of runs; coverage 100% of lines and 98.48% of branches; mutants 27 of 30 and 17 of 20, survivors 1, 19 and 26 of the general draw and 91, 104 and 105 of the control draw; setup slack 0.000 ns (the gate latches), hold 0.0966 ns; cell area 912,021 um2, utilization 60.7%, wire length 2,071.7 mm; power 79.88 mW; IR drop 0.207%; clock latency 2.216 ns, skew 0.574 ns.
RUN45_SECTION
