Runs
====

One row per run of the flow, newest last. Slacks are at the slow corner (hold at the fast corner) in line mode A, in ns. Placement figures use estimated wire parasitics and ideal clocks. Routed figures come from the sign-off command on the extracted layout, with TNS summed over the failing endpoints. Overflow is the global placer's final density overflow until global routing exists, and the global router's overflow after it. DRC counts the kit deck's markers. Area is the standard-cell area after the stage, SRAMs and fill aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, ``DSP_WIDTH`` 12
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 714,451
     - First synthesis and the choice of DSP_WIDTH
   * - first synthesis, ``DSP_WIDTH`` 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 656,783
     - First synthesis and the choice of DSP_WIDTH
   * - placement, crossing bounds lost
     - placement with repair
     - -0.994
     - -82.49
     - +0.051
     - 0.194
     - not routed
     - 753,072
     - Placement at full size, 2026-12-22
   * - placement
     - placement with repair
     - +0.600
     - 0
     - +0.052
     - 0.194
     - not routed
     - 753,058
     - Placement at full size, 2026-12-22
   * - placement, RTL passing the testbench
     - placement with repair
     - +0.456
     - 0
     - +0.051
     - 0.194
     - not routed
     - 754,867
     - Placement at full size, 2026-12-22

   * - first routed database (run 1)
     - GDS, full sign-off
     - -0.928
     - -5.666
     - +0.028
     - 0
     - 2,666 (TV1.a)
     - 869,168
     - First full pass to GDS, 2026-12-22
   * - pin budgets, repair margins (run 3)
     - GDS, timing and layout checks only
     - -3.440
     - -8.110
     - +0.005
     - 0
     - not run
     - 871,556
     - First full pass to GDS, 2026-12-22
   * - straps between rails, routed repair round (run 4)
     - GDS, full sign-off
     - -0.557
     - -2.508
     - +0.013
     - 0
     - 0
     - 868,932
     - First full pass to GDS, 2026-12-22
   * - repair on the sign-off's parasitics (run 5, on run 4's routed database)
     - GDS, slack and electrical only
     - -1.759
     - -6.981
     - +0.060
     - 0
     - not run
     - 
     - Timing closure and the first one-piece sign-off, 2026-12-23
   * - untouched cells locked, slow nets buffered (run 6, on run 4's routed database)
     - GDS, slack and electrical only
     - +0.452
     - 0
     - +0.054
     - 0
     - not run
     - 
     - Timing closure and the first one-piece sign-off, 2026-12-23
   * - clock root buffers, repeatable scan order (run 7)
     - GDS, slack, electrical, antenna and clocks
     - +0.588
     - 0
     - +0.007
     - 0
     - not run
     - 
     - Timing closure and the first one-piece sign-off, 2026-12-23
   * - clock pin buffers (run 8)
     - GDS, slack, electrical and clocks
     - +0.588
     - 0
     - -0.003
     - 0
     - not run
     - 
     - Timing closure and the first one-piece sign-off, 2026-12-23
   * - hold margin 0.1 ns in the repair round (run 9)
     - GDS, slack, electrical and clocks
     - +0.582
     - 0
     - +0.008
     - 0
     - not run
     - 
     - Timing closure and the first one-piece sign-off, 2026-12-23
   * - ``make signoff`` from a clean clone (run 10)
     - GDS, full sign-off and own checks
     - +0.582
     - 0
     - +0.008
     - 0
     - 0
     - 872,979
     - Timing closure and the first one-piece sign-off, 2026-12-23
   * - whole sign-off on run 10's database (run 11)
     - full sign-off, SIGNOFF PASS
     - +0.582
     - 0
     - +0.008
     - 0
     - 0
     - 872,980
     - Sign-off of the frozen RTL, the acquisition change and its layout, 2026-12-23
   * - changed RTL, one repair round (run 12)
     - GDS, slack and electrical only
     - +0.134
     - 0
     - -0.005
     - 0 (35 in the repair round's route)
     - not run
     - 
     - Sign-off of the frozen RTL, the acquisition change and its layout, 2026-12-23
   * - changed RTL, two repair rounds (run 12)
     - fourth database, slack and electrical only
     - +0.139
     - 0
     - +0.099
     - 0
     - not run
     - 
     - Sign-off of the frozen RTL, the acquisition change and its layout, 2026-12-23
   * - ``make signoff`` from a clean clone (run 13)
     - stopped in global routing (318 gcells after repair)
     - 
     - 
     - 
     - 318
     - not routed
     - 
     - Sign-off of the frozen RTL, the acquisition change and its layout, 2026-12-23
   * - ``make signoff`` from a clean clone (run 14)
     - GDS, full sign-off and own checks, SIGNOFF OPEN
     - +0.135
     - 0
     - +0.095
     - 35 in the first repair round's route
     - 0
     - 900,269
     - Sign-off of the frozen RTL, the acquisition change and its layout, 2026-12-23
   * - clock trees by region (run 15, from run 14's placement)
     - GDS, all checks but drc, lvs and record
     - +0.136
     - 0
     - +0.098
     - 0
     - not run
     - 894,301
     - Clock trees by region, 2026-12-23
   * - ``make signoff`` from a clean clone (run 16)
     - GDS, full sign-off and own checks, SIGNOFF OPEN
     - +0.136
     - 0
     - +0.098
     - 0
     - 0
     - 894,301
     - Clock trees by region, 2026-12-23
   * - ``make signoff`` from a clean clone (run 17, overflow guard check)
     - GDS, full sign-off and own checks, SIGNOFF PASS
     - +0.136
     - 0
     - +0.098
     - 0
     - 0
     - 894,301
     - Overflow guard check and run 17, 2026-12-23
   * - flow of f02c16b on the RTL of 5853491 (run 18, new floorplan)
     - GDS and sign-off, function checks not counted
     - +0.723
     - 0
     - +0.100
     - 0
     - 0
     - 893,930
     - Review of the signed-off layout, runs 18 and 19, 2026-12-24
   * - ``make signoff`` from a clean clone (run 19, any start phase)
     - GDS, full sign-off and own checks, SIGNOFF FAIL (drc, record)
     - +0.671
     - 0
     - +0.101
     - 0
     - 1
     - 888,260
     - Review of the signed-off layout, runs 18 and 19, 2026-12-24
   * - ``make signoff`` from a clean clone (run 20, supply straps on the lattice)
     - GDS, full sign-off and own checks, SIGNOFF PASS
     - +0.631
     - 0
     - +0.101
     - 0
     - 0
     - 888,038
     - Release 1.0, runs 20 and 21, 2026-12-24
   * - ``signoff run --release`` on run 20's build (run 21)
     - release sign-off with all eight faults, SIGNOFF PASS
     - +0.631
     - 0
     - +0.101
     - 0
     - 0
     - 888,038
     - Release 1.0, runs 20 and 21, 2026-12-24
   * - release 1.0 rebuilt with ``make final`` at 663b5d3 (run 22)
     - GDS
     - 
     - 
     - 
     - 0
     - 
     - 888,038
     - Functional ECO 1, runs 22 to 30, 2026-12-24
   * - ECO with diodes only (run 23)
     - ECO routed, sign-off without bench, DRC, LVS and faults
     - +0.631
     - 0
     - +0.101
     - 0
     - not run
     - 888,136
     - Functional ECO 1, runs 22 to 30, 2026-12-24
   * - ECO with the timing change, hold test in T7 (runs 24 and 25)
     - ECO routed, sign-off without DRC, LVS and faults, FAIL
     - -0.765 (run 25)
     - 
     - +0.100
     - 0
     - not run
     - 893,730
     - Functional ECO 1, runs 22 to 30, 2026-12-24
   * - ECO with the hold test in T8 (run 26)
     - ECO routed, sign-off without DRC, LVS and faults, FAIL
     - -0.520
     - -1.742
     - +0.096
     - 0
     - not run
     - 895,340
     - Functional ECO 1, runs 22 to 30, 2026-12-24
   * - ECO with kept logic proved, one repair round (run 27)
     - ECO routed, sign-off without coverage, mutants, size, DRC, LVS and faults, FAIL (slack)
     - -0.183
     - -0.364
     - +0.101
     - 0
     - not run
     - 892,510
     - Functional ECO 1, runs 22 to 30, 2026-12-24
   * - ECO with two sizing rounds on the routed ECO (run 29)
     - ECO routed, figures recorded by the sign-off
     - +0.113
     - 0
     - +0.100
     - 0
     - 
     - 892,834
     - Functional ECO 1, runs 22 to 30, 2026-12-24
   * - ``signoff run signoff/dftx_eco1.toml --release`` on run 29's build (run 30)
     - release sign-off of the ECO configuration
     - +0.113
     - 0
     - +0.100
     - 0
     - 0
     - 892,834
     - Functional ECO 1, runs 22 to 30, 2026-12-24
   * - ``make eco1-final`` with the pin buffer and the weak-driver buffers (run 31)
     - ECO of release 1.1 on release 1.0's routed database
     - +0.026
     - 0
     - +0.099
     - 0
     - 0
     - 892,864
     - Functional ECO 1, release 1.1, runs 31 to 33, 2026-12-25
   * - ``signoff run signoff/dftx_eco1.toml --release`` on run 31's build (run 32)
     - release sign-off of the ECO configuration
     - +0.026
     - 0
     - +0.099
     - 0
     - 0
     - 892,864
     - Functional ECO 1, release 1.1, runs 31 to 33, 2026-12-25
   * - ``make signoff`` in a clean clone, both configurations (run 33)
     - release 1.1 declared at b5ac7e5
     - +0.026
     - 0
     - +0.099
     - 0
     - 0
     - 892,864
     - Functional ECO 1, release 1.1, runs 31 to 33, 2026-12-25
   * - ``make eco2-final``, the ECO's cells placed again and 98 spare clusters (run 34)
     - release 1.2 routed; sign-off stopped to size the spares
     - +0.492
     - 0
     - +0.098
     - 0
     - not finished
     - 
     - Release 1.2, spare cells and the setup margin, runs 34 to 39, 2026-12-25
   * - ``make eco2-final`` with the filter cluster (run 35)
     - routed; sign-off failed on grid (spare supplies unconnected)
     - +0.492
     - 0
     - +0.098
     - 0
     - not finished
     - 908,780
     - Release 1.2, spare cells and the setup margin, runs 34 to 39, 2026-12-25
   * - ``make eco2-final`` with the spares' supplies connected, and ``make signoff SIGNOFF_CONFIGS=dftx_eco2`` on it (run 36)
     - SIGNOFF PASS dftx_eco2, every own check passing, working build
     - +0.492
     - 0
     - +0.098
     - 0
     - 0
     - 908,780
     - Release 1.2, spare cells and the setup margin, runs 34 to 39, 2026-12-25
   * - ``make metal-trial metal-trial-signoff`` on run 36's database (run 37)
     - trial: frozen (base_layers), equiv, routing, antenna, drc, lvs, slack pass
     - +0.492
     - 0
     - +0.098
     - 0
     - 0
     - 908,780
     - Release 1.2, spare cells and the setup margin, runs 34 to 39, 2026-12-25
   * - ``signoff run signoff/dftx_eco2.toml --release`` on run 36's database (run 38)
     - SIGNOFF PASS dftx_eco2, 7 of 7 faults caught, release bars (the kit's extra DRC rules not run)
     - +0.492
     - 0
     - +0.098
     - 0
     - 0
     - 908,780
     - Release 1.2, spare cells and the setup margin, runs 34 to 39, 2026-12-25
   * - ``make signoff`` from a clean clone of 52cd4a6 with an empty build folder (run 39)
     - SIGNOFF PASS dftx, dftx_eco1 and dftx_eco2, every own check passing on all three; release 1.2 declared
     - +0.492
     - 0
     - +0.098
     - 0
     - 0
     - 908,780
     - Release 1.2, spare cells and the setup margin, runs 34 to 39, 2026-12-25
   * - ``make final`` of the new flow with spare cells, on the RTL of commit 50afc21 (the multiplexer fix alone, before the timing and carrier fixes), in a build of its own (run 40)
     - final database and GDS; own spare, antenna, physical and path checks pass; sign-off not run
     - +0.486
     - 0
     - +0.101
     - 0
     - 
     - 911,037
     - Main flow with spare cells on the merged RTL, 2026-12-26
   * - ``make final`` on commit a6ba988, the whole release 1.3 RTL, stopped after global routing (run 41)
     - global route; flow figures only
     - -0.107
     - -0.24
     - +0.050
     - 0
     - 
     - 
     - Release 1.3 RTL, line clock multiplexer and repeated samples, 2026-12-26
   * - ``make final`` on the release 1.3 RTL with the first form of the hand-over stage (commit fddd495), from run 41's global route, and ``signoff run --record`` without drc, lvs and faults (run 42)
     - final database; crossings failed on the gate latches, every other check passed; superseded
     - +0.636 (flip-flops; 0.000 the latches' borrowing)
     - 0
     - +0.099
     - 0
     - 
     - 910,442
     - Release 1.3, the new layout, 2026-12-26
   * - ``make signoff`` in a clean clone of run 42's RTL (run 43)
     - stopped in detailed routing; no result
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3, the new layout, 2026-12-26
   * - ``make final`` on commit b00a6e9, release 1.3's RTL, from synthesis, and ``signoff run --record`` without drc, lvs and faults (run 44)
     - final database; every check run passed; ``runs/signoff.csv`` written
     - +0.593 (flip-flops; 0.000 the latches' borrowing)
     - 0
     - +0.097
     - 0
     - 
     - 912,021
     - Release 1.3, the new layout, 2026-12-26
   * - ``make signoff`` in a clean clone of commit 3da13de with an empty build folder (run 45)
     - final database byte for byte as run 44; SIGNOFF PASS dftx: 31 passed, with the kit's extra rules; own checks antenna, views, views-bad, sims and sim-bad fail
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3, the new layout, 2026-12-26
   * - ``signoff run --release -j 3`` on run 44's database (run 46)
     - every check but faults and record passed (drc without the extra rules); faults unfinished at this record
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3, the new layout, 2026-12-26
   * - ``make final`` on commit a86e750 (the slip margin and the trim of ``s``), from synthesis, and ``signoff run --record --only`` every check but drc, lvs, faults, record, frozen and rebuilt (run 47)
     - final database; 27 checks passed; ``runs/signoff.csv`` written; the stricter antenna reading marks two nets
     - +0.511 (flip-flops; 0.000 the latches' borrowing)
     - 0
     - +0.100
     - 0
     - 
     - 925,020
     - Release 1.3, the layout with the timing loop mends, 2026-12-26
   * - the diode stage of commit 2c9158c on run 47's spares database, then ``make signoff`` in the working build (run 48)
     - SIGNOFF PASS dftx: 31 passed, with the kit's extra rules; every own check passed
     - 
     - 
     - 
     - 
     - 0
     - 
     - Release 1.3, the layout with the timing loop mends, 2026-12-26
   * - ``make final`` in a clean clone with an empty build folder, at commit 0fbb628 and then at 8d7ca3e (run 49)
     - synthesized netlist, final database, netlist and DEF byte for byte as run 48
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3, the layout with the timing loop mends, 2026-12-26
   * - ``signoff run --release -j 2`` on run 48's database (run 50)
     - every check up to faults passed (drc without the extra rules); faults still running at this record
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.3, the layout with the timing loop mends, 2026-12-26

``runs/signoff.csv`` is written by ``signoff run signoff/dftx.toml --record``. Its ``dftx`` rows hold the figures of run 47's final database, before the two diodes of run 48, and before that held run 44's and run 20's, each written by ``--record`` on every check but ``drc``, ``lvs``, ``faults`` and ``record``, against which the sign-off's record check compares later runs. Run 20 passed it. Earlier records held run 12's and run 15's databases. Its ``dftx_eco1`` rows hold run 31's ECO database, written by ``signoff run signoff/dftx_eco1.toml --record`` on the same checks (and ``--only size --record``); runs 32 and 33 passed them. Its ``dftx_eco2`` rows hold run 36's database, and runs 36, 38 and 39 passed them.

RTL freeze was declared at commit a0da56f, and the RTL of every run from the placement to run 11 is that commit's. The freeze was reopened for the failing seeded bench runs, and declared again at commit def73f2, whose RTL runs 12 to 17 use. It was reopened for design review findings R5.1 to R5.3 and is declared again at commit 9263373, whose RTL runs 19 to 21 use.

Model runs that changed the design are recorded under Reference model acquisition runs, and the testbench's path to passing under Testbench on the RTL, 2026-12-22. The clock-to-output tables of the hand-off views are recorded under Hand-off views, clock-to-output edges, 2026-12-25, the model trial of the R6.1 acquisition schedule under Model trial of the timing acquisition of R6.1, 2026-12-25, the two settled steps of the timing loop under Settled timing loop, 2026-12-26, the hand-over stage of the carrier recovery, in the model and the RTL, under Carrier hand-over stage, 2026-12-26, the other fixes of release 1.3's RTL under Release 1.3 RTL, line clock multiplexer and repeated samples, 2026-12-26, and run 40 under Main flow with spare cells on the merged RTL, 2026-12-26.
