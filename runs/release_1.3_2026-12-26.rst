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
     - the same final database, netlist and DEF as run 44 (md5); ``SIGNOFF PASS dftx: 31 passed``; own checks antenna, views, views-bad, sims and sim-bad fail
   * - 46
     - ``signoff run signoff/dftx.toml --release -j 3`` on run 44's database
     - every check but faults and record passed, drc without the kit's extra rules; faults still running at the time of this record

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

Run 45, the clean clone
-----------------------

``git clone`` of the working repository at commit 3da13de into a new folder, ``build`` linked to a new, empty folder, and ``make signoff``, from 09:08. ``runs/signoff.csv`` with run 44's figures (commit c5915de) was pulled into the clone while its flow ran, before its sign-off started. Synthesis, the netlist after routing, the final database, the final netlist and the DEF equal run 44's byte for byte (md5); the SPEF files differ.

Sign-off: ``SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels``. drc passed 3 of 3 with the kit's extra rules in 5,924 s, lvs 10 of 10, crossings 17 of 17, faults 4 of 4, and record 20 of 20 against run 44's figures.

Own checks (lanes of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - check-physical
     - outline, clock tree and clock gating pass: core insertion 2.124 ns and skew 0.323 ns, line 2.184 / 0.302 ns (line_a) and 2.196 / 0.302 ns (line_b); antenna failed in the same lane (below)
   * - check-physical-bad, bench-bad, paths
     - pass
   * - bench-seeds
     - 24 of 24 pass
   * - antenna
     - fails: the stricter deck marks one net, two gates at about (218.1, 534 to 536) um, cumulative ratio 200.35 against 200 from Metal1 to Metal3, no diode
   * - sims
     - reset passes. scan_shift failed to trace the chains: the two gate latches are ``sg13g2_dllrq_1``, the lockup latches' cell, and the trace required every such latch on a chain. Commit e9626a7 leaves out a latch whose data comes from no scan flop. With it, on run 44's identical netlist, the 8 chains of 786 to 788 flops shift (``CHECK scan_shift PASS``), and the planted break of chain 3 fails with ``chain 3 broken``. switchover fails, below
   * - sim-bad
     - reset, switchover and FIFO word fail as they must; scan failed for the trace fault above and not with ``chain 3 broken``
   * - views
     - the views check passes (9 Liberty views, LEF, netlist, GDS, antenna areas); views-edges fails on 12 tables: ``line_clk_out`` after a falling ``line_ref_a`` or ``line_ref_b``, ``cell_rise`` and ``cell_fall``, line_a and line_b, all corners. The view reads 0.13 to 0.38 ns less than the flat timing of its session (line_b slow fall 2.385 against 2.768 ns)
   * - views-bad
     - fails, since the planted table is not its only failure
   * - spares, spares-bad (run 44's database, same layout)
     - pass: 100 clusters, 1,102 cells, every logic cell within 101.5 um (limit 110), 0.196 uW of leakage; the disturbed copy fails on its two planted faults

Switchover on the routed netlist: the eight switches pass (37 frames, none corrupted), shortest ``line_clk_out`` phase 6.280 ns at the slow corner and 6.350 ns at the fast one. The sweeps of returning references, 5 ns steps:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Slow SDF
     - Fast SDF
   * - Switch away from a returning reference, 138 steps
     - 114 failed
     - 73 failed
   * - Switch back while B is pending, 91 steps
     - 84 failed
     - 54 failed
   * - Shortest high / low phase
     - 6.280 / 6.520 ns
     - 6.360 / 6.440 ns

The failing steps' messages are of two kinds: ``reference A follows reference B after a low phase of 8.258 ns`` (8.178 ns fast, 6.520 ns in some), where the sweep asks for a low phase of about one period of the new reference, and ``pulse of 6.280 ns ... that is no whole pulse of either reference``. No phase is under 6.0 ns. Which of the two rules the design breaks, and whether the sweep's rules are those of the interface note for a switch that meets a stop, was not traced.

Hand-off package: ``make views`` and ``make handoff RUN=run44`` in the working build on run 44's results: 23 files with ``spares.txt``, 513.9 MB, the views check, the manifest and the pin table pass. The integration notes' pin, scan chain and boundary tables were generated from run 44's database first (``make pin-table``, ``scan-table``, ``boundary-table``).

The raw shift views of run 45 carry a ``line_clk_out`` table for an edge that no path reaches (``falling_edge`` from ``scan_clk``, ``cell_rise``, first point -20.000 ns at the slow and fast corners), so the 'tool:' row of the views check stands.

