Release 1.0, runs 20 and 21, 2026-12-24
=======================================

Run 19 failed the sign-off on one DRC marker and on the record check, and its own checks showed that two of their bad inputs no longer planted their fault. This record covers the repair, run 20 (``make signoff`` from a clean clone) and run 21 (``signoff run --release`` on run 20's build), from which release 1.0 takes its figures.

TopMetal1 marker
----------------

Run 19's DRC marker was a TopMetal1 space of 1.165 um between two straps of opposite nets:

::

   TM1.b  edge-pair: (1519.46,323.285;1521.66,323.285)|(1521.04,324.45;1518.84,324.45)

The supply stage builds two grids on TopMetal1: the rail straps, which carry the pins and reach the Metal1 rails, every 37.8 um, and the straps grid every 7.56 um, whose positions include the rail straps'. In the channel between SRAM columns 1 and 3 the rows run from x = 1,503.97 to 1,563.97 um, and the rail straps at 1,497.88 um (VDD, inside the SRAM halo) and 1,535.68 um (VSS) left the channel's rows without a VDD strap. pdngen then inserted a VDD strap of its own at x = 1,518.84 um, off the lattice, from the channel's south end upwards, and cut the straps grid's VSS strap at 1,519.46 um below it. Run 18's die was 7.56 um wider, which put the lattice elsewhere in the channel.

``flow/pdn.tcl`` now shifts the rail straps along the lattice by the least number of steps (0 to 4, here 3) for which every row stretch between macros is crossed by a strap of each net, and refuses the stage when any TopMetal1 supply shape lies off the lattice or on the other net's position:

::

   rail straps shifted by 3 lattice steps; stretches missing a net: 0
   TopMetal1 supply shapes on the lattice

With the shift forced to 0 (``tests/cases/flow_rail_shift_0.tcl``, part of ``make check-physical-bad``) the stage fails on run 20's floorplan as on run 19's:

::

   off the lattice: VDD TopMetal1 strap at x = 1518.840 to 1521.040 um, y = 324.450 to 1160.680 um
   Error: pdn.tcl, 136 FAIL 1 TopMetal1 supply shapes off the straps' lattice

The block now has 31 VDD and 30 VSS pin straps, one pair fewer than run 19.

Bad inputs of the netlist simulations
-------------------------------------

On run 19's netlist ``make sim-bad`` had failed because two of its four bad inputs passed:

- The scan bad input tied low the scan enable of the 300th flop of chain 3. That flop was ``u_timing.ring_accumulator[91]``, a ring stage whose functional input is the previous stage, which stitching by placement had also put before it on the chain, so the chain shifted correctly with its enable low. The case now takes the first flop from the 300th on whose D comes from logic rather than through buffers from a flop. On run 19's netlist that is flop 312, ``u_registers.gen_bank[4].bank_reciprocal[13]``, and the run fails with ``chain 3 broken: netlist 777 flops, pattern not recovered at any delay``.
- The switchover bad input raised channel 3's SRAM read enable once more through the gate that decodes it, and on run 19's netlist that gate did not reach the read pointer. The case now adds library cells at the data inputs of channel 3's read pointer registers, which add one to the next pointer at the first read of channel 3's first field. Two earlier versions failed for other reasons: a behavioural monitor was dropped by the simulations' netlist preparation, which keeps only library cells, and left the pointer inputs undriven, and a step at the third field fell into a frame that spans a line mode switch, which the payload check does not judge. On run 19's netlist the final case fails with ``channel 3 payload: 2 symbols lost at stream symbol 2, in the frame from 3607.699 ns``.

``make views-bad`` now derives its bad LEF from the built one (``tests/cases/views_pins_changed.py``), so the check fails on the two changed pins alone, 6 problems where the committed LEF without antenna data gave 95.

Faults
------

``signoff/dftx.toml`` registers eight faults. Four are RTL patches that the bench must catch, and run in every full sign-off: the gain wrapping past 4.0, every ring position counted as loaded from the first cycle after reset (the fault of design review R5.3), steering toward the first quadrant's corner only (before R5.1), and a FIFO repeat guard of 15 cycles. The other four are the bad inputs of the own checks, planted only at a release: the rail straps left unshifted, a scan enable tied low, the unreset strobe of the reset simulation and the skipped FIFO word. A ``signoff run --only faults`` on the working checkout found the steering fault caught by ``workload`` and not by ``phases``, where the four quadrants' pulls cancel on average and every channel still locked within 1,500 symbols, so the entry names ``workload``:

::

   FAIL  faults       3 of 4 items passed, 203 s
         fail fault_first_quadrant_corner: no item of bench:run/test=phases went from pass to fail (fail run/test=workload: BENCH FAIL: 12 errors, after: [219666.780 ns] ERROR channel 0 not aligned 1533 symbols after its reset or restart ...)
   PASS  faults       4 of 4 items passed, 198 s

Run 20, make signoff from a clean clone
---------------------------------------

The flow started at 05:35 with ``make final`` in a clean clone of commit 54b2e25 and an empty build folder, and reached GDS at 06:47 (4,028 s of stage time). The sign-off record was then renewed from that build by ``signoff run --record`` on every check but ``drc``, ``lvs``, ``faults`` and ``record``, from a second clone of the same flow files (27 passed), and committed as bdc92d4. The clean clone was moved forward to bdc92d4, which changes no flow input (``git diff --stat 54b2e25..bdc92d4 -- flow constraints rtl design.json tb`` is empty), and ``make signoff`` ran there from 06:56, found the flow's results up to date, and ran the sign-off command beside the own checks in their three lanes.

Synthesis gave 43,535 logic cells and the floorplan 51.85% starting utilization, as in run 19, and the pin move was the same:

::

   core_clk moved from x = 620.16 to 891.84 um over 5308 sinks centred at (892.05, 466.06) um
   rail straps shifted by 3 lattice steps; stretches missing a net: 0

The first repair round on the routed database started from ``setup WNS -0.282 ns, TNS -0.98 ns, hold WNS 0.008 ns`` and the second from ``setup WNS 0.117 ns, TNS 0.00 ns, hold WNS 0.018 ns``.

The sign-off command:

::

   PASS  bench        18 of 18 items passed
   PASS  coverage     8 of 8 items passed
   PASS  slack        78 of 78 items passed
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  ir           2 of 2 items passed, 580 s
   PASS  lvs          10 of 10 items passed, 768 s
   PASS  drc          3 of 3 items passed, 4875 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 142 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=2.7462e+06 core_area_um2=2.6696e+06 cell_area_um2=8.8804e+05 wire_length_um=2.0712e+06 power_mw=79.137 period_ns=8.696 setup_slack_ns=0.63139 hold_slack_ns=0.10088 ...
   SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff: every step passed

Own checks, with the tool's lines (``make paths`` quoted for line mode A, the other modes in ``build/checks/paths.rpt``):

::

   line_a      core_clk core_clk      5324   5316     8    0    1.850    2.056    2.168    0.317  PASS
   line_a      line_clock line_ref_a     923    914     8    1    1.868    2.029    2.192    0.324  PASS
   line_b      line_clock line_ref_b     923    914     8    1    1.859    2.019    2.183    0.324  PASS
   CHECK clock_tree PASS
   CHECK clock_gating PASS
   starting utilization         51.85%          52%           1%
   routed utilization            59.8%     reported
   CHECK outline PASS
   every physical check failed on its bad input
   PATHS line_a.slow worst setup path
   Startpoint: u_core_reset.u_stage2
   Endpoint: gen_channel[4].u_fifo.write_address[3]$_DFFE_PN0P_
             (recovery check against rising-edge clock core_clk)
   u_ingress.capture_i[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.931    6.560    3.371 (MET)
   frm_data[0] (output)                    9.372    7.999    1.374 (MET)
   u_ingress.capture_i[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.861    1.243    0.382 (MET)
   frm_start (output)                      1.319    2.660    1.341 (MET)
   PATHS line_a.slow worst setup slack 0.631 ns
   PATHS line_a.fast worst hold slack 0.101 ns
   CHECK paths PASS
   FIGURE scan_longest 779
   CHECK scan_shift PASS
   CHECK reset PASS
   FIGURE switch_pin_low_ns 6.290
   FIGURE switch_symbols_compared_min 750
   CHECK switchover PASS
   sim-bad: scan failed as it must
   sim-bad: reset failed as it must
   sim-bad: switchover failed as it must
   sim-bad: fifo_word failed as it must
   bench-bad: the reset run failed as it must
   bench-seeds: PASS
   views check: PASS, 9 Liberty views, LEF, netlist and GDS agree, and the LEF's antenna areas match the netlist
   views check failed as expected

The switchover runs gave a shortest line clock phase of 6.290 ns with slow SDF (low phase at the framer's clock pin) and 6.310 ns with fast SDF, with 37 frames, none corrupted, and 750 to 783 symbols a channel compared in order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - DRC markers
     - 1 (TM1.b)
     - 0
   * - Setup, worst (ns)
     - +0.671
     - +0.631
   * - Hold, worst (ns)
     - +0.101
     - +0.101
   * - Power (mW)
     - 79.13
     - 79.14
   * - Cell area (um2)
     - 888,256
     - 888,038
   * - Wire (mm)
     - 2,075
     - 2,071
   * - Core insertion max / skew (ns)
     - 2.118 / 0.273
     - 2.168 / 0.317
   * - Line insertion max / skew (ns)
     - 2.204 / 0.329
     - 2.192 / 0.324
   * - Static drop, VSS / VDD
     - 0.181% / 0.145%
     - 0.187% / 0.144%
   * - Supply pin straps, VDD / VSS
     - 32 / 31
     - 31 / 30
   * - Sign-off verdict
     - FAIL (drc, record)
     - PASS, 31 checks

The hand-off package was then collected in the same clone, moved forward to commit 09f36a4 (documents and the layout picture only):

::

   handoff_manifest: 22 files, 508.8 MB, commit 09f36a48da89, tree clean
   views check: PASS, 9 Liberty views, LEF, netlist and GDS agree, and the LEF's antenna areas match the netlist
   handoff check: PASS, 22 files in build/handoff present, not empty and as MANIFEST.txt gives them
   pin table check: PASS, 87 signal pins of build/handoff/dftx.odb as in doc/integration.rst
   sign-off  SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels (build/signoff.log, 2026-12-24 08:20 UTC, after this database)

``make handoff-bad`` failed on each of its three bad inputs, as it must.

Stricter antenna deck
---------------------

The kit's antenna deck made stricter as in runs 15 and 18 ran on run 20's GDS in 849 s and marked three nets, each on every metal layer above the one where its ratio first passed 200 (38 markers):

::

   Ant.b_Metal2   [#m2_ratio] 248.277  gates at (1452.5 to 1455.1, 973.4) um
   Ant.b_Metal3   [#sum_m1_m3] 249.183 same gates
   Ant.b_Metal5   [#sum_m1_m5] 200.587 gates at (317.3 to 321.8, 548.9 to 551.3) um
   Ant.b_Metal3   [#sum_m1_m3] 200.714 gates at (103.3, 488.2 to 490.6) um

The first net is the core clock tree leaf that drives the write clock pin (A_CLK) of SRAM 0, whose gates lie inside the macro. The flow puts antenna diodes on the SRAMs' signal pins and not on their clock pins, so this net has none. The other two are logic nets at 200.6 and 200.7, within 0.4% of the limit. The sign-off's own antenna check and the kit deck pass. This was found after run 20's layout was built, so it is not repaired in release 1.0 (design review R5.7, open).

Run 21, the release sign-off
----------------------------

``signoff run signoff/dftx.toml --release`` ran from 07:17 to 08:45 in the clean clone at commit bdc92d4, on run 20's build, with its own output folder, while ``make signoff``'s own run was still in DRC. It plants all eight faults, the four release ones included, and each command fault was also run once on a clean copy of the project, where it passed:

::

   PASS  drc          3 of 3 items passed, 776 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 4461 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels

The faults' own lines on the planted copies:

::

   rail_straps_unshifted   Error: pdn.tcl, 136 FAIL 1 TopMetal1 supply shapes off the straps' lattice
   scan_enable_tied        CHECK scan_shift FAIL: 1 chains wrong
   reset_strobe_unreset    CHECK reset FAIL: 4 unknown or wrong output values
   fifo_word_skipped       CHECK switchover FAIL: 1 errors (channel 3 payload: 2 symbols lost)

What the release left open, from its notes: the kit's extra DRC rules are not run at a release of this size (``make signoff``'s run 20 ran them and passed), the density deck is not run, the SRAM is a black box to LVS, equivalence is checked in functional mode only, and seven mutants survive within their bars. The stricter antenna reading above and the open items of the README are not seen by the sign-off.

Release 1.0
-----------

Release 1.0 is declared on the layout of run 20 and the verdicts of runs 20 and 21. The commits after bdc92d4 change only the documents, the run records, the layout picture and the README, so a clean clone of the release commit rebuilds the same layout and the recorded figures. RTL freeze stands at commit 9263373.
