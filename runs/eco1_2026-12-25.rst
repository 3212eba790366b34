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
