Main flow with spare cells on the merged RTL, 2026-12-26
========================================================

We ran the whole flow from the RTL of commit 50afc21 (release 1.2's RTL with the ECO patch merged and the line clock multiplexer's two gate latches) through the new spare cell stage to the GDS, with the flow's thread counts of 4 and 8. The spares now go in after the second repair round on the routed database (``flow/spares.tcl``), and the final netlist, SPEF, SDF, GDS and picture come from that database. The stage was first run at commit 6920337 and run again at 918259b after the fix below.

Figures by stage
----------------

Up to the repair rounds the figures are the flow constraints' reading (``dftx_flow.sdc``), before detailed routing on estimated wires and after it on the sign-off's extraction, each read at the start of the next stage. The last row is ``make paths`` in the three modes on the final database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow (gcells)
     - Time
   * - Synthesis
     - 
     - 
     - 
     - 43,984 logic cells, 671,107 um2
   * - Floorplan
     - 
     - 
     - 
     - die 2,343.60 x 1,171.80 um, 52.0%
   * - Placement with repair
     - 0.000
     - +0.052
     - 
     - 99 + 159 s
   * - Clock trees
     - 0.000
     - +0.051
     - 
     - 299 s
   * - Global route with repair
     - -0.031 (TNS -0.07)
     - +0.052
     - 0, then 3 and 3
     - 706 s
   * - Detailed route
     - -1.625 (TNS -17.99)
     - -0.059
     - 0 DRC markers, antennas 40 to 0
     - 2,329 s
   * - First repair round
     - 0.000
     - -0.006
     - 7
     - 113 + 1,146 s
   * - Second repair round
     - 
     - 
     - 0
     - 98 + 940 s
   * - Spare cells
     - 
     - 
     - 0
     - 183 + 848 s
   * - Final database, modes
     - 0.000 (latch), +0.486 (flip-flops)
     - +0.101
     - 
     - 

The detailed route's -1.625 ns was the line clock path from SRAM 4's ``B_DOUT[12]`` into ``u_framer.queue_data[20]``, through an ``sg13g2_nand3_1`` that drove 235 fF at 3.16 ns of slew. The first round buffered 54 slow or heavy nets at their drivers and 32 SRAM inputs, and the sign-off's extraction of its result read +0.485 ns.

On the final database (``make paths``, sign-off SPEF):

::

   PATHS line_a.slow worst setup slack 0.000 ns
   PATHS line_a.fast worst hold slack 0.101 ns
   PATHS line_b.slow worst setup slack 0.000 ns
   PATHS line_b.fast worst hold slack 0.101 ns
   PATHS shift.slow worst setup slack 0.000 ns
   PATHS shift.fast worst hold slack 0.101 ns

The 0.000 ns in every mode is the gate latch ``u_line_clock_mux.u_latch_a`` (``u_latch_b`` in line B), which borrows 0.764 ns from its open phase and meets by definition. The worst flip-flop path is +0.486 ns at the slow corner in both line modes (``u_carrier.u_gain_control.step[1]`` to ``gain[53]``), the frame bus +1.370 ns and the sample bus +3.296 ns. The final netlist holds 46,602 logic cells (785,835 um2), counting the spares.

The clock gating check passes in every mode and corner. The gates behind the new latches are checked against their reference: ``u_gate_a`` +5.077 ns setup and +0.110 ns hold in line A, ``u_gate_b`` +6.701 ns and +0.108 ns in line B. Clock trees: core 2.015 ns mean insertion and 0.312 ns skew, line 2.065 ns and 0.191 ns (line A).

No log of the run holds an STA warning about a name that matches nothing, and ``dftx_crossings.sdc`` gave no error, the gate latches included.

Spare cells
-----------

The first run of the stage placed 99 clusters, but ``make spares`` failed:

::

   FAIL 1 logic cells are further than 110 um from every cluster, the furthest 110.4 um

``spare_c08r04_flop_1`` had found no free site near its point in the west SRAM channel and landed 342.5 um north of it, which pulled its cluster's centre 31 um away. The check measures from the placed centres, while the stage measured from the points. The stage now measures as the check does once the clusters are legalized, and adds a cluster at each logic cell more than 105 um from every placed centre.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Clusters
     - 99
     - 100 (``c08r03a`` added at 1,507.2, 576.5 um)
   * - Cells
     - 1,091
     - 1,102
   * - Furthest logic cell from a placed centre
     - 110.4 um
     - 102.4 um
   * - ``make spares``
     - FAIL
     - PASS, 0.196 uW of leakage at the typical corner

The filter cluster stands at the centre of the 204 registers of ``u_timing.u_filter`` (825.7, 358.7 um), no longer at its eight gain shift registers.

Checks
------

- ``make spares`` passes, and ``make spares-bad`` fails on exactly the two disturbed spares.
- ``make antenna`` finds no marker of the stricter deck on ``6_final.gds`` (19 minutes), and ``make antenna-bad`` fails with 14 markers.
- ``make check-physical`` and ``make check-physical-bad`` pass.
- ``make check-bad`` failed at first: the floorplan drawn at 60% now measures 59.94%, and the case expected a figure starting with 6. Both bad-floorplan cases now match the wording of the failure.
- The steps of ``make ci`` pass: the sign-off's lock, design, bench, coverage and mutant checks (run with ``-j 4``), ``ci-flow``, ``ci-check-bad``, ``place``, ``--early`` and ``check`` and ``check-bad``.

The first attempt of the first round's extraction ended with ``openroad exited with -15``. It passed when run again on the same database.

Not run
-------

``make signoff`` and the sign-off's own run of ``signoff/dftx.toml`` were not run, nor ``sims``, ``sim-bad``, ``bench-bad``, ``bench-seeds``, ``views``, ``views-bad`` or ``make handoff``. The record check will fail against ``runs/signoff.csv``, whose ``dftx`` rows hold run 20's database, until the figures of this layout are recorded.
