Release 1.2, spare cells and the setup margin, runs 34 to 37, 2026-12-25
=======================================================================

Release 1.2 is built by ``make eco2-final`` on release 1.1's routed database (``build/eco1/6_final.odb``) into ``build/eco2``. It changes no function. The functional ECO's own cells are placed again, two repair rounds run on the sign-off's extraction, and the spare cells go in last (flow README, Release 1.2).

Run 34, the ECO's cells placed again
------------------------------------

What was open: release 1.1's worst setup slack was +0.026 ns, at ``u_timing.u_filter.integrator_t8[20]`` through the copied timing cone. The functional ECO placed each new cell once, at the mean of its neighbours that were already placed, so a chain of new gates started from the same few start cells, and legalization then spread them. In release 1.1, ``eco1_780`` (an ``sg13g2_o21ai_1``, the only size) sat at (659.0, 695.5) um and its load ``eco1_779`` at (701.8, 536.8) um, and the net behind the repair buffer that was put in to drive it was 209 um long.

Fix (``eco/replace.tcl``). The 1,140 cells that the functional ECO added, except its antenna diodes and the ``A_ADDR[1]`` buffer, are placed again by Gauss-Seidel steps on a quadratic wire model, with every cell of release 1.0 held as an anchor. Each net is a clique of weight 1 / (pins - 1), raised up to fivefold by its driver's slack under 0.5 ns on the sign-off's extraction of release 1.1, so that the paths short of margin pull hardest. A register's clock net counts only its leaf driver, and nets of more than 30 pins are left out. Legalization then moves only those cells, and their nets are routed again.

::

   release 1.1, extracted: setup WNS 0.026 ns, TNS 0.00 ns, hold WNS 0.021 ns
   ECO placement: 1140 cells of the functional ECO to place again
   ECO placement: 1401 nets of the ECO's cells, 99173 um of half-perimeter wire before
   ECO placement: mean placement converged in 82 steps, last step 0.098 um
   ECO placement: 1131 of 1140 cells moved, legalization 12.3 um from the mean places on average, 78.2 um at most
   ECO placement: 73322 um of half-perimeter wire after, against 99173 um before
   ECO global route: 0 gcells over capacity

(These lines are the flow constraints' reading, whose hold figure differs from the sign-off's.) After detailed routing, the first repair round read +0.103 ns on the sign-off's extraction with the flow's constraints and found nothing to repair, and so did the second:

::

   routed ECO, extracted: setup WNS 0.103 ns, TNS 0.00 ns, hold WNS 0.021 ns
   ECO repair: 0 cells added, 0 resized, 0 nets touched, 0 wires removed

In the flow's constraints the worst path is then the frame bus output ``frm_data[0]``, whose output budget there is tighter than in the modes. The mode constraints at the slow corner (``make eco2-paths``, and ``report_checks`` with ``constraints/dftx_line_a.sdc`` on each release's slow extraction):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 1.1
     - Release 1.2
   * - ``u_timing.u_filter.integrator_t8[20]/D`` (release 1.1's worst)
     - +0.026 ns
     - +0.687 ns
   * - ``u_timing.ring_parity[2]/D`` (through ``eco1_780``)
     - +0.141 ns
     - +1.194 ns
   * - Worst data path of ``core_clk``
     - +0.026 ns
     - +0.619 ns (``u_timing.u_filter.nominal_sum_t8[1]``)
   * - ``u_timing.u_filter.nominal_t7[5]/RESET_B``, recovery
     - +1.394 ns
     - +0.492 ns, now the worst path
   * - Net behind ``eco1_780`` (through ``eco1_repair_5_3_buffer_1``)
     - 209.4 um
     - 7.3 um
   * - Half-perimeter wire of the ECO's 1,401 nets
     - 99,173 um
     - 73,322 um

What remains. The worst path is now the reset recovery of a register that the functional ECO added. It runs from ``u_core_reset.u_stage2`` through the bypass multiplexer and fourteen buffers, eight of them release 1.0's placement buffers and six ``sg13g2_buf_1`` fanout buffers that the functional ECO's repair added, and reaches ``RESET_B`` 7.46 ns after the synchronizer's clock. The fanout buffers are ECO cells, so they moved with the data cones, and the two last nets of the chain grew from 85 and 145 um to 143 and 305 um (``net16562``, ``net16563``). The registers follow their data, since their reset nets are held only by these small fanout nets. The path meets with 0.49 ns, above the goal, so it was left.

The goal of +0.15 ns at the slow corner was met at the first attempt. The hold figure stays at the fast corner's +0.098 ns, on the same frame bus path as in release 1.1.

Runs 34 and 35, spare cells
---------------------------

``eco/spares.tcl`` inserts the spare clusters of the block specification (Spare cells) into release 1.2's repaired database with every other cell locked. It ties their inputs to each cluster's ``sg13g2_tielo``, leaves their outputs open, sets them ``dont_touch`` and routes the tie nets. Antenna repair and fill then run as in every ECO routing session.

Run 34 built the grid's 98 clusters. Its sign-off was stopped before the kit's DRC had ended, once the model trial of R6.1 (runs, Model trial of R6.1) had sized the change that the spares should cover. Near the filter's shift registers, at (966.6, 381.3) um, the grid's clusters within 200 um held 5 NAND2, 5 NOR2 and 11 inverters, against 11, 8 and 11 that the change would take. The filter cluster was added for it in run 35:

::

   spares: staggered grid of 13 columns at 178.7 um and 8 rows at 143.6 um
   spares: 98 clusters, 78 of the grid and 20 added; every cell within 101.4 um of a cluster, 57.8 um on average
   spares: cluster filter at 975.1 383.2 um, the centre of the timing loop filter's shift registers
   spares: 1091 cells, 15916 um2, 52074 logic cells before them, each spare within 190.7 um of its cluster's point (spare_c08r03_flop_1)
   spares global route: 0 gcells over capacity

The 20 added clusters lie in the SRAM channels and along the core's north and south edges, where the staggered rows leave gaps. Most clusters lie within 25 um of their point. The flip-flops, 16.8 um wide, land further out where free sites are short, most of all in the west SRAM channel, where ``spare_c08r03_flop_1`` stands 191 um from its cluster's point.

Run 35's sign-off failed on its grid check and could not run its IR drop check:

::

   FAIL  grid         6 of 7 items passed, 243 s
           fail pins: 2182 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_filter_inv_2/VDD, ...
   ERROR ir           0 of 1 items passed, 512 s
           error run: the current of spare_filter_inv_2, spare_filter_inv_1, spare_filter_nor2_4 and 1088 more cannot be counted, since their supply pins are on no supply net

``global_connect`` skips ``dont_touch`` cells, so the routing session's call left every spare without supplies. ``eco/spares.tcl`` now connects them before it sets ``dont_touch``, and ``signoff run signoff/dftx_eco2.toml --only grid`` passed on the rebuilt database (08:48). The run was stopped there with the rest of its checks passing so far, DRC and faults not yet finished.

Netlist simulations with spares. The first reset simulation on release 1.2 stopped on 980 SDF messages such as ``Unable to match ModPath B -> Y in ... spare_c05r07a_nand2_1``. Icarus joins the input ports of a cell that sit on one net and can then annotate only the IOPATH from the port that the cell model declares first. ``sim/prepare_netlist.py`` now leaves the others out and counts them (980), and the scan trace leaves out the 98 spare flip-flops, whose clock and scan enable come from a tie cell. Reset and scan shift then pass.

Run 36, sign-off of release 1.2 on the working build
----------------------------------------------------

``make eco2-final`` rebuilt the database with the supplies connected (08:38 to 08:48), and ``make signoff SIGNOFF_CONFIGS=dftx_eco2`` ran on it from 08:49 to 10:30. That covers the sign-off run of ``signoff/dftx_eco2.toml``, release 1.2's own checks and the view checks of all three releases. Its figures were first written to ``runs/signoff.csv`` by ``signoff run signoff/dftx_eco2.toml --only lock,design,bench,size,slack,power,placement,routing,goals,exceptions,constrained --record`` on the same database, so that the record check had rows to compare.

::

   PASS  equiv        6 of 6 items passed, 300 s
   PASS  frozen       8 of 8 items passed, 420 s
           note: clock_tree: frozen.except allows 98 changes
           note: placement: frozen.except allows 1131 changes
           note: logic: frozen.except allows 98 changes
   PASS  grid         7 of 7 items passed
   PASS  lvs          10 of 10 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 5820 s
   PASS  faults       4 of 4 items passed, 199 s
   PASS  record       20 of 20 items passed, 0 s
   figures: synth_cells=89414 cell_area_um2=9.0878e+05 wire_length_um=2.1192e+06 power_mw=79.642 setup_slack_ns=0.49178 hold_slack_ns=0.09826
   SIGNOFF PASS dftx_eco2: 32 passed; not applicable: rebuilt, levels
   make signoff: every step passed

The DRC time includes the kit's extra rules. The frozen check's 98 clock tree and logic changes are the spare flip-flops, which it counts as added registers and sinks although their clocks are tied.

The own checks, in the lanes of that run and in the reruns after the simulation fixes:

::

   eco2-check-physical   clock_tree, clock_gating, outline PASS; core 2.167 / 0.314 ns, line 2.192 / 0.324 ns (line_a), 2.183 / 0.324 ns (line_b)
   eco2-paths            CHECK paths PASS, worst setup 0.492 ns (slow), worst hold 0.098 ns (fast)
   eco2-bench-seeds      PASS (24 of 24)
   eco2-antenna          antenna_markers: 0 markers in build/eco2/final_antenna.lyrdb
   eco2-spares           spares power: 0.195 uW of leakage, 1.4% of the design's 13.561 uW of leakage, at the typical corner
                         CHECK spares PASS: 99 clusters, 1091 cells, every logic cell within 104.0 um of a cluster (limit 110)
   eco2-spares-bad       failed on the disturbed spares, as it must
   eco2-sims             reset PASS, scan shift PASS (777 to 811 flops a chain), switchover PASS at both corners:
                         shortest phase 6.310 ns (slow SDF) and 6.290 ns (fast SDF), 37 frames, none corrupted
   eco2-sim-bad          scan, reset, switchover and fifo_word each failed as they must
   views, eco1-views, eco2-views and their bad cases   PASS; views_edges PASS on each, 480 tables; bad views failed as expected
   eco1-view-changes     149 timing figures moved by 10 ps or more, 905 by 1 to 10 ps, of 1,890 tables (views rebuilt with the edge fix)
   eco2-view-changes     0 port changes, 0 constraint files changed, 70 timing figures moved by 10 ps or more, 917 by 1 to 10 ps

``make eco2-handoff RUN=run36`` then collected release 1.2's package from the working build:

::

   handoff_manifest: 24 files, 516.4 MB, commit 6ead068d6924, tree clean
   views check: PASS, 9 Liberty views, LEF, netlist and GDS agree, and the LEF's antenna areas match the netlist
   handoff check: PASS, 24 files in build/handoff_eco2 present, not empty and as MANIFEST.txt gives them
   pin table check: PASS, 87 signal pins of build/handoff_eco2/dftx.odb as in doc/integration.rst

Not run in run 36: ``signoff run signoff/dftx_eco2.toml --release``, whose three netlist faults were not planted, and the single ``make signoff`` from a clean clone with an empty build folder. Both followed as runs 38 and 39.

Run 37, metal-only change trial
-------------------------------

This is a trial and not a release. ``make metal-trial`` copies release 1.2's database into ``build/metal_trial`` and binds the patch netlist ``tests/cases/metal_trial_inverter_pair.v`` with ``eco/metal_change.tcl``. The patch puts an inverter pair into the D input of ``gen_channel[0].u_fifo.read_pointer[5]``, a path with 7.8 ns of setup slack. ``make metal-trial-signoff`` then runs the sign-off's frozen, equiv, routing, antenna, drc, lvs, parasitics and slack checks under ``signoff/dftx_metal_trial.toml``, whose ``[frozen]`` table keeps ``base_layers``. It ran from 08:49 to 10:48, beside run 36.

::

   metal change: 3 cells in the patch netlist
   metal change: trial_inverter_1 (sg13g2_inv_1) bound to spare_c06r04_inv_1, 77.4 um from its nets' pins
   metal change: trial_inverter_2 (sg13g2_inv_1) bound to spare_c06r04_inv_2, 46.5 um from its nets' pins
   metal change: 2 spares bound, 1 pins of existing cells moved
   metal change: 4 nets routed again: _078732_ spare_c06r04_tie_net trial_pair_middle trial_pair_out
   metal change: every one of 328225 cells, fill included, has its master and place

   PASS  antenna      1 of 1 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  slack        78 of 78 items passed, 221 s
   PASS  frozen       7 of 7 items passed, 283 s
   PASS  routing      6 of 6 items passed, 357 s
   PASS  lvs          10 of 10 items passed, 663 s
   PASS  drc          3 of 3 items passed, 5251 s
   SIGNOFF PARTIAL dftx_metal_trial (not signed off): 8 passed

The frozen check reads 0 changes on every kept item (``base_layers``, ``logic``, ``clock_tree``, pins and outline), with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 4. Equivalence proves the pair away. Setup and hold are as in run 36, since the pair sits on a path far from the worst. Only this one patch was tried, so the binding was seen to work for two inverters of one cluster only.

Run 38, release sign-off of release 1.2
---------------------------------------

``signoff run signoff/dftx_eco2.toml --release -j 4 --out build/signoff/dftx_eco2_release`` on the working build's release 1.2 database, the one of run 36, from 11:15 to 13:12:

::

   PASS  drc          3 of 3 items passed, 1356 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  faults       7 of 7 items passed, 5250 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=9.0878e+05 wire_length_um=2.1192e+06 power_mw=79.642 period_ns=8.696 setup_slack_ns=0.49178 hold_slack_ns=0.09826 ...
   SIGNOFF PASS dftx_eco2: 32 passed; not applicable: rebuilt, levels

Each of the seven faults was caught: the four RTL faults by the bench (``fifo``, ``reset`` twice and ``workload``), and the three netlist faults by the scan, reset and payload simulations (``chain 3 broken``, ``frm_strobe is``, ``channel 3 payload: 2 symbols lost``). The mutant draw gives 27 of 30 and 16 of 20, as in release 1.1. The release bars leave out the kit's extra DRC rules at this size, so those rules were judged in runs 36 and 39 only.

Run 39, make signoff from a clean clone
---------------------------------------

A first attempt from a clean clone of commit e03d492 was stopped after four minutes, in global placement, to take in the views' output load fix (commit 52cd4a6), so that the release commit's ``make signoff`` would build the views as they are handed over. The run itself: ``git clone`` of commit 52cd4a6 into a new folder, ``build`` linked to a new, empty folder, and ``make signoff``, from 11:24 to 15:50. Release 1.0's GDS was written at 12:26, release 1.1's at 13:15 and release 1.2's at 14:11, and each release's sign-off and own checks started as its GDS was written. The machine was shared with run 38 until 13:12.

::

   SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dftx_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dftx_eco2: 32 passed; not applicable: rebuilt, levels
   make signoff: every step passed

The DRC checks, with the kit's extra rules, took 6,100, 6,735 and 5,655 s. Each run planted and caught its four faults, and each mutant draw gave 27 of 30 and 16 of 20. The figures of the three sign-off runs are those of runs 20, 33 and 36 (setup +0.631, +0.026 and +0.492 ns, hold +0.101, +0.099 and +0.098 ns), and each record check passed 20 of 20.

The routed databases of all three releases and release 1.2's netlist and parasitics are the same files as those of the working build (the SPEF apart from its ``*DATE`` line), and release 1.2's GDS differs only in the date fields of its 249 library and structure records. Run 38 therefore judged the layout that run 39 rebuilt.

The own checks of release 1.2 in run 39:

::

   eco2-check-physical   CHECK outline PASS, CHECK clock_tree PASS (core 2.167 / 0.314 ns, line 2.192 / 0.324 ns in line_a, 2.183 / 0.324 ns in line_b), CHECK clock_gating PASS
   eco2-paths            PATHS line_a.slow worst setup slack 0.492 ns, PATHS line_a.fast worst hold slack 0.098 ns, CHECK paths PASS
   eco2-bench-seeds      bench-seeds: PASS
   eco2-antenna          antenna_markers: 0 markers in build/eco2/final_antenna.lyrdb
   eco2-spares           CHECK spares PASS: 99 clusters, 1091 cells, every logic cell within 104.0 um of a cluster (limit 110)
                         spares power: 0.195 uW of leakage, 1.4% of the design's 13.561 uW of leakage, at the typical corner
   eco2-spares-bad       FAIL spare_c00r00_inv_2 is not dont_touch, FAIL spare_c00r00_nand2_1/A is not on its cluster's tie net
   eco2-sims             6262 scan flops and lockup latches, 6262 on the chains, CHECK scan_shift PASS, CHECK reset PASS,
                         CHECK switchover PASS at both corners, shortest phase 6.310 ns (slow SDF) and 6.290 ns (fast SDF),
                         37 frames, 0 corrupted outside a switch
   eco2-sim-bad          scan, reset, switchover and fifo_word failed as they must
   eco2-views            views check: PASS; views_edges: PASS, 480 clock-to-output delay tables ... within 10 ps of flat timing at the port's own capacitance (480 compared)
   eco2-views-bad        views check failed as expected; edge check failed as expected on both views
   eco2-view-changes     view_changes: 0 port changes, 0 constraint files changed, 70 timing figures moved by 10 ps or more, 917 by 1 to 10 ps, 0 unmatched, of 1890 arc tables

The own checks of releases 1.0 and 1.1 in the same run passed as well, among them their views with the new edge check (480 of 480 tables each), the stricter antenna reading of release 1.1 (0 markers) and its failing cases before and after the ECO.

The hand-off packages were then collected in the same clone, with the tree clean at 52cd4a6:

::

   make eco2-handoff RUN=run39   handoff_manifest: 24 files, 516.4 MB, commit 52cd4a61ed59, tree clean
                                 views check: PASS, handoff check: PASS, pin table check: PASS
   make eco1-handoff RUN=run39   handoff_manifest: 23 files, 513.7 MB, commit 52cd4a61ed59, tree clean, checks pass
   make handoff RUN=run39        handoff_manifest: 22 files, 508.8 MB, commit 52cd4a61ed59, tree clean, checks pass

The packages of releases 1.0 and 1.1 hold the same layouts as the ones first handed over (runs 20 and 33), with views that keep only reached edges and count the output load once.

The rst_n setup change of the views
-----------------------------------

``make eco2-view-changes`` in run 36 gave ``rst_n`` 0.39 ns more setup against ``line_ref_a`` in release 1.2's slow views than in release 1.1's (1.448 to 1.836 ns). The path was traced afterwards in one OpenROAD session on each release's routed results (``build/eco1`` and ``build/eco2`` of the working build), set up as the views script sets up its slow ``line_a`` session (constraints without the driving cell, the views' input slews, propagated clocks, the sign-off SPEF), with ``report_checks -from [get_ports rst_n] -path_delay max``. The worst path ends at the reset pin of ``u_line_clock_mux.u_sync_a1``, under the maximum delay of one ``line_ref_a`` period:

::

   release 1.1   fanout5843/X 0.456   fanout16628/X  8 loads 0.143 pF slew 0.904 delay 0.854   arrival 1.826   slack 10.708
   release 1.2   fanout5843/X 0.462   fanout16628/X  8 loads 0.205 pF slew 1.296 delay 1.126   arrival 2.191   slack 10.340

``fanout16628`` is an ``sg13g2_buf_1`` that the functional ECO's repair added. It drives the six reset pins and bypass muxes of the line clock mux's two toggle reset synchronizers at about (1,100 to 1,127, 79 to 98) um, the inverter ahead of ``u_sync_a1`` there, and the ECO's mux ``eco1_0``. The re-placement moved ``eco1_0`` from (744, 420) to (680, 488) um, towards its own logic, and the buffer from (747, 416) to (944, 480) um, between that mux and the synchronizers, so its output net grew from 0.143 to 0.205 pF. The rest of the path is as before. The arc is the reset release of the line clock mux, which keeps more than 10 ns of slack against its bound. It is the largest of the 70 changes of 10 ps or more in run 36's list. The trace was a one-off session and no committed target runs it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 31 to 33)
     - Release 1.2 (runs 36, 38 and 39)
     - Metal-only trial (run 37)
   * - Cells added
     - 1,143 added, 728 removed
     - 1,091 spares added, 1,131 ECO cells moved, 0 removed
     - 0 added, moved or removed; 2 spares bound
   * - Spares by type
     - none
     - 104 NAND2, 102 NOR2, 198 INV, 98 each of XOR2, MUX2, A21OI, O21AI, BUF4 and SDFRBPQ, 99 TIELO
     - 196 INV free
   * - Setup, worst (slow)
     - +0.026 ns
     - +0.492 ns (recovery); data +0.619 ns
     - +0.492 ns
   * - Hold, worst (fast)
     - +0.099 ns
     - +0.098 ns
     - +0.098 ns
   * - Wire length
     - 2,133.7 mm
     - 2,119.2 mm
     - 2,119.4 mm
   * - DRC, LVS
     - pass
     - pass, with the kit's extra rules
     - pass, with the kit's extra rules
   * - Antennas (sign-off; stricter reading)
     - pass; none
     - pass; none
     - pass; not run
   * - Power (workload, typical)
     - 79.73 mW
     - 79.64 mW, of which the spares 0.195 uW of leakage
     - not run
