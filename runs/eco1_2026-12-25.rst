Functional ECO 1, release 1.1, runs 31 to 33, 2026-12-25
========================================================

Run 31, the stricter antenna reading repaired at its cause
----------------------------------------------------------

What was open: on run 29's layout the kit's antenna deck made stricter (a diode excuses only the net that it sits on) still marked two gates inside SRAM 0 near (1,452.5 to 1,455.1, 973.4) um, Ant.b from Metal2 to TopMetal2, 12 markers. Run 29's ECO had put diodes on all 16 SRAM clock pins for it, since the marker's position had been read as SRAM 0's write clock.

Cause. ``eco/antenna_markers.py`` now traces every marked gate that lies inside a macro through the layout that the deck read: from the gate through the macro's own polysilicon, contacts, Metal1, Via1 and Metal2 to the pin label of the macro's own cell that the shapes reach. On release 1.0's GDS (``build/flow/6_final.gds``) both marked gates reach ``A_ADDR<1>`` and no other pin:

::

   marked gate at (1452.5, 973.4) um in RM_IHPSG13_2P_512x16_c2_bm_bist: pin A_ADDR[1]
   marked gate at (1454.5, 973.4) um in RM_IHPSG13_2P_512x16_c2_bm_bist: pin A_ADDR[1]

The first form of the trace took the labels of the macro's parts too and found ``ADDR<1>``, ``A_ADDR<1>`` and ``A_ADDR_I<1>``; it stopped on that, as it must, and now reads only the labels of the macro's own cell. The pin's net, net16203, is driven by ``wire16205`` 230 um away and reaches the pin down a 97 um Metal2 run in the macro's halo. The flow's diode on that net, ``sram_diode_148``, joins it only through Metal3, so at the Metal2 step the SRAM's gates (0.20085 um2 by the LEF view) see the run's Metal2 with no diffusion. The SRAM clock pins were never marked.

Fix (``eco/functional.tcl``). The clock pin diodes are left out. The marked SRAM pin is driven by an ``sg13g2_buf_8`` (``eco1_antenna_buffer_1``) placed beside the pin just outside the halo, at (1,505.0, 975.9) um before legalization, so that the pin's Metal1 and Metal2 join the buffer's output diffusion over a short hop. The long route now ends at the buffer's input, whose gate is 0.7254 um2 by the LEF view, 3.6 times the pin's. The address path had about 5 ns of slack. The two logic nets keep their diodes as in run 29.

First pass: setup missed. ``make eco1-final`` with the buffer and run 29's sizing-only repair rounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, worst (ns)
     - Hold, worst (ns)
   * - First session, placement estimates
     - +0.078
     - +0.021
   * - Routed, sign-off's extraction, first round's reading
     - -0.233
     - +0.021
   * - First round, after sizing, its own reading
     - -0.050
     - +0.021
   * - Routed again, second round's reading
     - -0.126
     - +0.021
   * - Second round, after sizing (7 cells resized, no gain)
     - -0.126
     - +0.021
   * - Final database, flow's SDF step (slow corner)
     - -0.127
     - +0.099

The failing path, read on the final database with the slow corner's extraction, runs from ``u_timing.u_interpolator.operand[0]`` to ``u_timing.ring_parity[2]`` (and to ``ring_slip_sum[47]``, -0.124 ns) through the copied cone. Its largest stage is ``eco1_780``, an ``sg13g2_o21ai_1`` at (659.0, 695.5) um driving ``eco1_779`` at (701.8, 536.8) um: 0.053 pF, 0.817 ns of slew, 0.724 ns of delay, and 0.528 ns in the XNOR after it. The library has the gate in one size only, so sizing cannot help, and the resizer's buffering had failed on the rerouted nets in run 27 (RSZ-0075) because they have no global routes. The copied cones lie between start cells up to 200 um apart, and a listing of the ECO's drivers on this database by output slew shows many single-size gates on nets of 100 to 200 um between their terminals. Run 29, with the clock pin diodes and without the pin buffer, met setup by sizing alone; its routes of these nets were not compared with this run's.

Second pass: ``eco/repair.tcl`` now puts an ``sg13g2_buf_4`` beside every combinational ECO gate whose output is under the round's setup margin (0.15 ns) and slower than 0.4 ns at the slow corner, and moves all its loads to the buffer; the next round reads the buffered nets on the sign-off's extraction. The first round buffered six drivers:

::

   ECO repair: eco1_repair_5_3_buffer_1 behind eco1_780 (sg13g2_o21ai_1), slack -0.050 ns, slew 0.817 ns, 1 loads
   ECO repair: eco1_repair_5_3_buffer_2 behind eco1_749 (sg13g2_xnor2_1), slack 0.088 ns, slew 0.526 ns, 2 loads
   ECO repair: eco1_repair_5_3_buffer_3 behind eco1_185 (sg13g2_o21ai_1), slack 0.105 ns, slew 0.459 ns, 2 loads
   ECO repair: eco1_repair_5_3_buffer_4 behind eco1_95 (sg13g2_o21ai_1), slack 0.027 ns, slew 0.413 ns, 2 loads
   ECO repair: eco1_repair_5_3_buffer_5 behind eco1_86 (sg13g2_o21ai_1), slack 0.143 ns, slew 0.485 ns, 2 loads
   ECO repair: eco1_repair_5_3_buffer_6 behind eco1_74 (sg13g2_o21ai_1), slack 0.041 ns, slew 0.528 ns, 2 loads
   ECO repair: 6 buffers behind weak drivers
   ECO repair: 13 cells added, 12 resized, 54 nets touched, 41 wires removed

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, worst (ns)
     - Hold, worst (ns)
     - Changes
   * - First session, placement estimates
     - +0.078
     - +0.021
     - 1,130 cells in (980 gates, 32 registers, 2 diodes, 1 pin buffer, repair buffers), 728 out, 7 start cells resized, 27 hold buffers restored
   * - Routed, first round's reading
     - -0.233
     - +0.021
     - 
   * - First round, after sizing and the six buffers
     - -0.050 before the buffers
     - +0.021
     - 13 cells in, 12 resized, 54 nets routed again
   * - Routed again, second round's reading
     - -0.031
     - +0.021
     - 
   * - Second round, after sizing
     - +0.103
     - +0.021
     - 6 resized, 16 nets routed again
   * - Final database, flow's SDF step (slow setup, fast hold)
     - +0.026
     - +0.099
     - 

The first session took 81 s and the routing sessions 620, 245 and 246 s. The ECO changes 1,143 cells added and 728 removed against the 53,305 of the start database (2.1% added), with 1,467 nets routed again in the first session and 50,768 keeping their wires. ``make eco1-frozen-except`` lists 765 removed or moved start cells and added registers. The stricter reading on the ECO's GDS:

::

   python3 eco/antenna_markers.py build/eco1/final_antenna.lyrdb --none
   antenna_markers: 0 markers in build/eco1/final_antenna.lyrdb

The figures were recorded again by ``signoff run signoff/dftx_eco1.toml --only lock,design,bench,slack,power,placement,routing,goals,exceptions,constrained --record`` (10 passed) and ``--only size --record``, since the setup slack moved by more than the record's tolerance:

::

   figures: cell_area_um2=8.9286e+05 wire_length_um=2.1337e+06 power_mw=79.727 period_ns=8.696 setup_slack_ns=0.026352 hold_slack_ns=0.099056 timed_endpoints=51014
   figures: synth_cells=89414

.. image:: images/final_run31.png
   :alt: Routed layout of run 31, the ECO of release 1.1 on release 1.0's layout, drawn by flow/image.tcl through eco/flow_step.tcl

Two faults of the make files showed only in a clean clone and are fixed: ``make signoff`` named the ECO's GDS before ``eco/eco.mk`` set its folder, so its prerequisite read ``/6_final.gds`` and the target stopped at once; and the hash files did not make their own folder, so ``build/eco1/source.hash`` could not be written in an empty build folder. Neither had been seen because every earlier ``make signoff`` on both configurations ran in a checkout whose build folder already held the ECO.

Run 32, the release sign-off of the ECO configuration on run 31
---------------------------------------------------------------

``signoff run signoff/dftx_eco1.toml --release --out build/signoff/eco1_release31`` ran from 03:10 to 05:09 on run 31's build in the working checkout, at commit b5ac7e5, beside run 33 below. Its database, netlist and parasitics are byte for byte those that run 33's clean clone built (``build/eco1/5_1_eco_grt.odb``, ``5_2``, ``5_4``, ``6_final.odb`` and ``6_final.v`` compared by checksum). It plants the four bench faults in the patched RTL and the three netlist faults in the ECO's routed netlist:

::

   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  frozen       7 of 7 items passed (clock_tree: 32 changes allowed; placement: 733)
   PASS  mutants      2 of 2 items passed (27 of 30 and 16 of 20 caught)
   PASS  lvs          10 of 10 items passed, 649 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  faults       7 of 7 items passed, 6393 s
   PASS  record       20 of 20 items passed
   figures: synth_cells=89414 cell_area_um2=8.9286e+05 wire_length_um=2.1337e+06 power_mw=79.727 setup_slack_ns=0.026352 hold_slack_ns=0.099056
   SIGNOFF PASS dftx_eco1: 32 passed; not applicable: rebuilt, levels

The faults' own lines:

::

   eco_first_revolution       caught by the reset run at seed 1: channel 6 delivered cc as symbol 0 after the reset
   eco_gain_wrap              caught by the reset run at seed 1: weak channel 6 delivered cc after 17 symbols at the gain limit
   eco_short_guard            caught by the fifo run: overflow flag cleared for a drop 90.5 to 93.2 ns after the carry boundary
   eco_first_quadrant_corner  caught by the workload run: channel 0 not aligned 1533 symbols after its reset or restart
   eco_reset_strobe_unreset   the reset simulation printed 'frm_strobe is'
   eco_scan_enable_tied       the scan shift simulation printed 'chain 3 broken'
   eco_fifo_word_skipped      the switchover simulation printed 'channel 3 payload: 2 symbols lost'

What the release left open, from its notes: as for release 1.0, the kit's extra DRC rules are not run at a release of over 10,000 cells (the full runs of run 33 run them), the SRAM is a black box to DRC and LVS, density is not checked, and equivalence is checked in functional mode only.

Run 33, make signoff from a clean clone on both configurations
--------------------------------------------------------------

A clone of the repository was made at 01:51 at commit 31f87e2 into ``/work/clean`` with an empty build folder, and built release 1.0's flow there (``make build/flow/6_final.gds``, 01:51 to 02:47), since release 1.0's RTL, constraints and flow scripts are the same at every later commit. The clone was then moved to commit 19b90f7 (run 31's scripts), where ``make signoff`` stopped at once on the first make file fault above, to 5d057c6, where it stopped on the second before building anything, and to b5ac7e5, where ``make signoff`` ran from 03:09 to 05:53. It found release 1.0's stages current by their content hashes and built the ECO and every other result. Release 1.0's ``6_final.odb``, ``6_final.v`` and ``1_synth.v`` are byte for byte those of the working build; its GDS and SPEF differ only in their date stamps. The ECO's databases and netlist are byte for byte those of run 31. No clone of b5ac7e5 was built from an empty folder in a single ``make signoff``.

::

   SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels
     setup_slack_ns=0.63139 hold_slack_ns=0.10088 power_mw=79.137 synth_cells=88561 (run 20's figures; record 20 of 20)
     drc 3 of 3 items passed, 6764 s, with the kit's extra rules; lvs 10 of 10; faults 4 of 4; mutants 27 of 30 and 16 of 20
   SIGNOFF PASS dftx_eco1: 32 passed; not applicable: rebuilt, levels
     setup_slack_ns=0.026352 hold_slack_ns=0.099056 power_mw=79.727 synth_cells=89414 (run 31's figures; record 20 of 20)
     drc 3 of 3 items passed, 6918 s, with the kit's extra rules; lvs 10 of 10; frozen 7 of 7; faults 4 of 4
   make signoff: every step passed

The own checks, in the lanes of ``make signoff``:

::

   check-physical        clock_tree, clock_gating, outline PASS; core 2.168 / 0.317 ns, line 2.192 / 0.324 ns (release 1.0)
   check-physical-bad    every physical check failed on its bad input
   paths                 CHECK paths PASS, worst hold 0.101 ns
   bench-bad             the reset run failed as it must
   bench-seeds           PASS (24 of 24)
   views, views-bad      PASS; the bad views failed as expected
   sims, sim-bad         scan shift, reset and switchover PASS (shortest phase 6.290 ns slow, 6.310 ns fast); each bad netlist failed
   eco1-cases-before     acquisition +seed=3 fails on release 1.0 (reset_early 3, restart 66, weak_draw 2 errors)
   eco1-cases-after      acquisition +seed=3 and rates +seed=1: BENCH PASS on the patched RTL
   eco1-check-physical   PASS; core 2.169 / 0.314 ns, line 2.192 / 0.324 ns (line_a) and 2.183 / 0.324 ns (line_b)
   eco1-paths            CHECK paths PASS, worst hold 0.099 ns
   eco1-bench-seeds      PASS (24 of 24)
   eco1-antenna          0 markers in the ECO's GDS
   eco1-antenna-bad      failed on release 1.0's layout, as it must
   eco1-sims, -sim-bad   scan shift, reset and switchover PASS (shortest phase 6.290 ns slow, 6.310 ns fast, 37 frames, none corrupted); each bad netlist failed
   eco1-views, -bad      PASS; the bad views failed as expected
   eco1-view-changes     1 port change, 0 constraint files changed, 151 timing figures moved by 10 ps or more, 911 by 1 to 10 ps, of 1,914 arc tables
   eco1-view-changes-bad failed on the changed LEF, as it must

The kit's extra DRC rules took 6,764 and 6,918 s here, side by side with each other and with run 32's faults, against 884 s for the main rules alone in run 30.

Then ``make eco1-handoff RUN=run33 ECO_SIGNOFF_LOG=build/signoff_dftx_eco1.log`` in the same clone collected release 1.1's package:

::

   handoff_manifest: 23 files, 513.7 MB, commit b5ac7e5ea69f, tree clean
   views check: PASS, 9 Liberty views, LEF, netlist and GDS agree, and the LEF's antenna areas match the netlist
   handoff check: PASS, 23 files in build/handoff_eco1 present, not empty and as MANIFEST.txt gives them
   pin table check: PASS, 87 signal pins of build/handoff_eco1/dftx.odb as in doc/integration.rst

Before and after, release 1.0 to release 1.1
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 20)
     - Run 29
     - Runs 31 to 33
   * - Cells changed
     - 
     - 1,151 added, 728 removed
     - 1,143 added, 728 removed (2.1% of 53,305 added)
   * - Setup, worst
     - +0.631 ns
     - +0.113 ns
     - +0.026 ns
   * - Hold, worst
     - +0.101 ns
     - +0.100 ns
     - +0.099 ns
   * - DRC, LVS
     - pass
     - pass
     - pass, with the kit's extra rules (run 33)
   * - Stricter antenna reading
     - 3 nets
     - 1 net (SRAM 0 ``A_ADDR[1]``)
     - none
   * - Failing cases (``acquisition +seed=3``)
     - 3 of 3 parts fail
     - pass
     - pass
   * - Sign-off on both configurations from a clean clone
     - run 20 (release 1.0 alone)
     - not run
     - SIGNOFF PASS dftx and dftx_eco1, every own check passing (run 33)

Release 1.1 is declared at commit b5ac7e5.
