Functional ECO 1 toward release 1.1, runs 22 to 30, 2026-12-24
================================================================

Release 1.0 stays as its commit has it. The open items that lose a channel in normal operation got failing cases first, then causes from the model's and the RTL's traces, then a fix of the timing acquisition, which goes into release 1.0's routed database as a functional ECO (flow README, Functional ECO). Release 1.1 is not declared: the ECO's sign-off has not passed yet, and no clean clone has run ``make signoff`` on both configurations.

Run 22, release 1.0 rebuilt
---------------------------

``make final`` at commit 663b5d3, whose flow inputs are those of release 1.0, rebuilt the routed database in 64 minutes on an empty build folder. Synthesis gave the same 43,535 logic cells. The ECO starts from this database and its extraction.

Failing cases on release 1.0
----------------------------

``make eco1-cases-before`` builds the ECO's testbench on release 1.0's RTL. The three new failing cases run as one run, because the sign-off allows twelve runs (DFTX testbench):

::

   +test=acquisition +seed=3: BENCH FAIL: 71 errors
   ERROR reset_early: channel 1 not aligned 1533 symbols after its reset or restart
   ERROR restart: channel 3 not aligned 1533 symbols after its reset or restart
   ERROR restart: channel 5 symbol 2760: delivered 71, expected 70
   ERROR weak_draw: channel 2 not aligned 1533 symbols after its reset or restart
   test reset_early: 3 errors / test restart: 66 errors / test weak_draw: 2 errors
   +test=rates +seed=1: BENCH PASS

``rates`` holds the ``increment`` test. Judged by the interface note as it stood, it failed at every seed (two channels written 48 cycles late delivered 0xCC where those written first delivered 0xC4). The note now gives the RTL's rule, so no silicon changes for it. The model cases are ``model/weak_draw.py`` (0 of 18 phases lock), the restart at core cycle 20,000 of ``loop_gains`` (channels 3 and 5 never relock, 178 of 200 restart positions late or never), ``make model-repeats`` (R5.1d, no failure caused by the repeats) and ``make model-low-level`` (R5.1e, 737 of 2,808 channels at 694 LSB, outside the note's level range).

Causes and fix
--------------

The traces are in the reference model note (Reset at seed 3, Restart at a timing kp of 5, Weak draw, Release 1.1 timing acquisition). In short:

- The weak draw: the timing integrator winds up during the pull-in and the slips, so ``w`` ends acquisition about 700 ppm off and the timing runs off in early tracking.
- The restart: at a written ``kp`` of 5 the timing loop is too lightly damped to settle in 512 symbols from most start phases.
- Reset at seed 3: the acquisition hands over with theta 4 degrees beyond the carrier and the gain 3.5 % high. The model fed the bench's bus words does the same, so the scheme is at fault. No fix of the hand-over was found.

The change, after a case review (Design review, R6.1 to R6.4): ``s`` stays at 0 over the 384 symbols of the slip window, the proportional shift is at most 3 over the 512 of acquisition, only the first slip of an acquisition fires, and ``s`` holds only when ``INCREMENT + s`` leaves 0 to 1.0. In the model the acquisition sweep then locks 20,304 of 20,304 channels (20,282 before, latest lock 713 against 1,400) and the restart sweeps have no late position. ``make eco1-cases-after`` passes both runs on the patched RTL, and the sign-off's bench check passes all twelve runs there. The review's R6.1 stays open: at a written ``kp`` of 5 to 7 some timing start phases still lock late (``make model-timing-phase``: 11 to 122 of 1,152 channels at 7.15 Msym/s, against 743 to 1,027 on release 1.0).

Run 23, the ECO with diodes only
--------------------------------

With the test patch alone the patched netlist equals the frozen one (``compare_netlists: 0 sink pins changed``), so the ECO put in only the diodes: one on each of the 16 SRAM clock pins and one each on ``scan_in[4]`` and net ``_052435_``, the two buffer inputs that the stricter antenna reading of run 22's GDS marks. 10 nets were routed again and 51,823 kept their wires. ``signoff run signoff/dftx_eco1.toml`` on every check but the bench's, coverage, mutants, gatesim, drc, lvs and faults passed all but an unneeded fill exception of the frozen check (since removed): setup +0.631 ns, hold +0.101 ns, no cell moved or removed.

The stricter antenna reading of run 23's GDS (``make eco1-antenna``, 15 minutes) no longer marks the two logic nets. It still marks SRAM 0's write clock, with the same Metal2 ratio of 248.3 as before: the marked gates lie 40 um inside the macro, the Metal2 island that reaches them is the macro's own wiring and a short stub, and the new diode joins the net only through Metal3, so this reading does not count it. The kit's deck and the sign-off's antenna check pass.

Run 24, the ECO with the timing change
--------------------------------------

The patched copy synthesizes to 43,777 logic cells (242 more). ``eco/compare_netlists.py`` found 73 register inputs changed, 993 gates and one register (``u_timing.u_filter.hold_t8``) to add and 951 gates of the frozen netlist left dead, 434 of which the routed database still held. With repair buffers, ties and diodes 1,107 cells went in and 456 start cells came out. 1,398 nets were routed again, 51,070 kept their wires, global routing had no overflow, and detailed routing and antenna repair ended clean.

``signoff run signoff/dftx_eco1.toml`` on every check but drc, lvs and faults: 22 passed, six failed.

::

   FAIL  slack        setup/line_a/slow_1p08V_125C: -1.0295 ns, u_timing.u_filter.shift_integral[0]$_DFF_PN0_/Q to u_timing.u_filter.hold_t8$_DFF_PN0_/D
   FAIL  equiv        registers: 1 of 6233 registers' next states differ from the synthesised netlist: u_timing.ring_parity[2]
   FAIL  gatesim      final/test=mode_b: ERROR channel 3 not aligned 1533 symbols after its reset or restart (and five more runs)
   FAIL  frozen       clock_tree: 1 changes: u_timing.u_filter.hold_t8$_DFF_PN0_ (added)
   FAIL  electrical   fanout: clkbuf_leaf_432_u_core_clock_mux_u_mux_tap_west_net15686_regs/X 9 (at most 8); port_buffers: rst_n
   PASS  bench, coverage, mutants (same seven survivors as release 1.0), routing, antenna, placement, grid, ir, power 79.8 mW

Causes, each read from the netlists and reports:

- Frozen clock tree: an added register is a new sink. ``eco/frozen_except.tcl`` now lists added registers with the removed and moved start cells.
- Fanout: the new register took its sibling's clock leaf, which already had 8 loads. It now moves to the nearest leaf of the same tree with room.
- Slack: the RTL's new integrator hold test compares the sum of the T7 integrator add, so it runs after the add, not beside it. ``eco/rtl.patch`` now compares the registered sum in T8 against copies of the increment and its room (32 more flip-flops). A Yosys miter with induction proves the two forms equal, and every bench run passes.
- Equivalence and gatesim: first read as a repair on a stale timing graph, because a fanout buffer on ``u_timing.ring_slip_sum[58]`` appeared in the failing cone. Run 25 read the extracted wires after the edits and failed the same way, and a probe of the load in question showed it on the right net before and after the repair, so that reading was wrong. Reading the patched RTL gives the cause instead. The register that the synthesized netlist names ``u_timing.ring_parity[2]`` is the ring position that the slip clears, and its next state does change: once a channel has slipped, the patched RTL parks the slip sum at -32768, where an input of the old slip test wraps the 16-bit sum above 0 and would clear the parity again. The random words of ``eco/compare_netlists.py`` reach that sum with a chance that we estimate far below one in 130,000 patterns, so the register was taken as unchanged and kept its old cone. A register that random words call unchanged must therefore also be proved unchanged, for example by a SAT proof of its cone, before the ECO keeps its old logic. That is not written yet.
- ``rst_n``: the new register's reset is the test-mode reset multiplexer of the patched netlist, which synthesis duplicated, so the sibling's reset net was not taken and the multiplexer was copied next to the port. The sibling's net must be taken whenever its function is equal, not only when the bit is the same.

Run 25
------

Run 25 repeated the ECO with the first three fixes on the first RTL patch. ``signoff run signoff/dftx_eco1.toml`` (every check but coverage, mutants, size, drc, lvs and faults): 20 passed. The frozen check now passes (458 exceptions: removed and moved start cells and the added register), and so does the fanout limit. Setup still fails at -0.765 ns on the first RTL form of the hold test, the equivalence of ``u_timing.ring_parity[2]`` and the six gatesim runs that follow from it fail, and ``rst_n`` still meets logic without a buffer. Hold +0.100 ns, power 79.8 mW, wire 2,130 mm.

Run 26
------

Run 26 is the ECO with ``eco/rtl.patch`` as committed, the hold test in T8, built in a second checkout from the same release database. 979 gates and 32 registers went in (the copies of the increment and its room, each stitched into a scan chain and moved to a clock leaf with room), 1,127 cells in all with repair buffers and diodes, 456 start cells out. ``signoff run signoff/dftx_eco1.toml`` on the same checks as run 25: 20 passed, with frozen (489 exceptions), fanout and routing clean.

::

   FAIL  slack        setup/line_a/slow_1p08V_125C: -0.51974 ns, u_timing.u_filter.shift_integral[1]$_DFF_PN0_/Q to u_timing.u_filter.integrator_t8[25]$_DFF_PN0_/D; 5 of 12827 endpoints miss, by 1.742 ns in all
   FAIL  equiv        registers: 1 of 6264 registers' next states differ from the synthesised netlist: u_timing.ring_parity[2]
   FAIL  electrical   port_buffers: rst_n
   figures: setup_slack_ns=-0.51974 hold_slack_ns=0.096475 cell_area_um2=8.9534e+05 wire_length_um=2.1395e+06 power_mw=80.041

The hold test is off the critical path now. The worst path is the T7 integrator add itself, which release 1.0 met: the ECO copies the register's whole input cone as synthesis mapped it, places each gate at the mean of its neighbours and repairs it with pin swaps, cloning and buffer removal left out. The next ECO round has to give the copied cones the flow's own timing repair on their nets.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 22 database)
     - Run 23 (diodes)
     - Run 24 (timing change)
     - Run 26 (hold test in T8)
   * - Cells changed
     - 
     - 18 diodes added
     - 1,107 added, 456 removed
     - 1,127 added, 456 removed
   * - Setup, worst
     - +0.631 ns
     - +0.631 ns
     - -1.030 ns (new hold test path)
     - -0.520 ns (T7 integrator add)
   * - Hold, worst
     - +0.101 ns
     - +0.101 ns
     - +0.100 ns
     - +0.096 ns
   * - Stricter antenna reading
     - 3 nets
     - 1 net (SRAM 0 write clock, inside the macro)
     - not run
     - not run
   * - Failing bench cases (``acquisition +seed=3``)
     - 3 of 3 parts fail
     - 
     - 0 of 3 on the patched RTL
     - 0 of 3 on the patched RTL
   * - Equivalence with the patched synthesis
     - 
     - pass
     - fails on u_timing.ring_parity[2]
     - fails on u_timing.ring_parity[2]
   * - DRC, LVS
     - pass (run 20)
     - not run
     - not run
     - not run

After run 26, not run in that session: the ECO's DRC and LVS, its faults, its own netlist simulations (scan shift, reset, switchover at both corners), a clean-clone ``make signoff`` and ``signoff run --release`` on the ECO configuration, and the hand-off package of 1.1.


Run 27, kept registers proved
-----------------------------

Three fixes went into the ECO scripts before run 27:

- ``eco/compare_netlists.py`` now proves every register input and port that the random words leave unchanged, with ABC's combinational equivalence check on both netlists cut at their registers. On the committed patches it found the one that run 26 missed and proved the rest: ``proof finds u_timing.ring_parity[2]$_DFF_PN0_/D changed, which the random words did not``, ``20164 kept sink pins proved equal by ABC cec``, 74 sink pins changed, 980 gates and 32 registers added. The check ran twice: once to find that register, once to prove the rest.
- A port's logic is taken behind any buffer on the port (``rst_n`` carries fanout buffers and no port buffer, so run 26 fell back to the port itself), and a new register takes its sibling's reset net wherever both pins' logic is the same gates on the same leaves.
- One repair round on the routed ECO (``eco/repair.tcl``): the sign-off extracts the routed database, the ECO's cells are repaired on that extraction with every other cell and net held, and the touched nets are routed again.

Placement estimates and the sign-off's extraction had read run 26's routed database 0.58 ns apart on the integrator add (+0.059 against -0.520 ns, the same database read both ways), so the repair in the first session had been judged on figures that were too good. On run 27 the first round read -0.590 ns on the extraction, sized 24 cells to -0.025 ns by its own reading, and the routed result gave -0.183 ns. ``signoff run signoff/dftx_eco1.toml`` on every check but coverage, mutants, size, drc, lvs and faults:

::

   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  slack        setup/line_a/slow_1p08V_125C: -0.1833 ns (at least 0), u_timing.u_interpolator.operand[1]$_DFF_PN0_/Q to u_timing.ring_slip_sum[47]$_DFF_PN0_/D; 2 of 12827 endpoints miss, by 0.364 ns in all
   PASS  frozen       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF FAIL dftx_eco1 (not signed off): 23 passed; failed: slack, record

Equivalence, gatesim and the port buffers pass from here on. The worst path is the copied slip-sum add and its compare (35 gates, most of drive 1), which release 1.0 met with the flow's whole repair.

Run 28, stopped twice
---------------------

A second repair round stopped in ``repair_timing`` with ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco1_842/Y'``: buffering builds its trees from the global routes, which the rerouted nets lack (the first round had logged RSZ-0075, ``makeBufferedNet failed``, on every net it tried). Placement estimates loaded before the extraction, so that a net that the repair changes would keep an estimated wire, stopped ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``. The rounds now size only. A first session with setup repaired at a margin of 0.6 ns, the gap measured above, routed at -0.202 ns, but its setup repair had upsized 27 of release 1.0's hold buffers, and the flow's constraints read hold at -0.204 ns on ``frm_start``. Release 1.0's hold buffers now keep their size in every repair.

Run 29, the ECO of release 1.1
------------------------------

``make eco1-final`` with the committed scripts. The first session put in 1,145 cells (980 gates, 32 registers, 18 diodes, the rest repair buffers) and took out 728 of the 53,305 start cells, in 81 s; 1,473 nets were routed again and 50,761 kept their wires. The routing sessions took 499, 251 and 248 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, worst (ns)
     - Hold, worst (ns)
     - Changes
   * - First session, placement estimates
     - +0.078
     - +0.018
     - 1,145 cells in, 728 out, 7 start cells resized, 27 hold buffers restored
   * - Routed, sign-off's extraction (first round's reading)
     - -0.177
     - +0.021
     - 
   * - First round, after sizing (its own reading)
     - +0.103
     - +0.021
     - 6 cells in, 17 resized, 56 nets routed again
   * - Routed, sign-off's extraction (second round's reading)
     - +0.077
     - +0.021
     - 
   * - Second round, after sizing
     - +0.103
     - +0.021
     - 3 resized, 8 nets routed again
   * - Final database, flow's SDF step (slow setup, fast hold)
     - +0.113
     - +0.100
     - 

The ECO changes 1,151 cells against the 53,305 of the start database (2.2%), and routes 1,473 nets again while 50,761 keep their wires: an ECO, not an RTL revision. ``make eco1-frozen-except`` lists 766 removed or moved start cells and added registers.

The flow's ``sdf.tcl`` and ``image.tcl`` source the flow's settings themselves, so the ECO's SDF step had read and rewritten release 1.0's SDF files from release 1.0's own database and SPEF, and never written the ECO's. ``eco/flow_step.tcl`` now runs them on ``build/eco1``. The make lanes of ``make signoff`` shared the hash files' temporary names, and three lanes started side by side failed on them (``mv: cannot stat 'build/flow/synth.hash.new'``); each make now writes its own.

The figures were recorded by ``signoff run signoff/dftx_eco1.toml --only lock,design,bench,slack,power,placement,routing,goals,exceptions,constrained --record`` and ``--only size --record``, since a release run compares with the record and may not write it:

::

   figures: cell_area_um2=8.9283e+05 wire_length_um=2.1334e+06 power_mw=79.715 period_ns=8.696 setup_slack_ns=0.11339 hold_slack_ns=0.10015 timed_endpoints=51014
   figures: synth_cells=89414

.. image:: images/final_run29.png
   :alt: Routed layout of run 29, the ECO of release 1.1 on release 1.0's layout, drawn by flow/image.tcl through eco/flow_step.tcl

Own checks on run 29
--------------------

Run in lanes beside the release sign-off below (``make eco1-…``):

::

   eco1-cases-before   acquisition +seed=3 fails in all three parts on release 1.0 (reset_early 3, restart 66, weak_draw 2 errors)
   eco1-cases-after    +test=acquisition +seed=3: BENCH PASS, +test=rates +seed=1: BENCH PASS
   eco1-check-physical CHECK clock_tree, clock_gating and outline PASS; core insertion 2.170 ns, skew 0.313 ns; line 2.192 / 0.324 ns (line_a)
   eco1-paths          CHECK paths PASS (worst hold 0.100 ns)
   eco1-bench-seeds    bench-seeds: PASS (24 of 24)
   eco1-sims           scan shift PASS (6,262 flops and latches, all on the chains), reset PASS, switchover PASS at both
                       corners: shortest phase 6.290 ns (slow SDF) and 6.310 ns (fast SDF), 37 frames, none corrupted
   eco1-sim-bad        each bad netlist fails as it must (last: switchover FAIL, channel 3 payload)
   eco1-views          views check: PASS, 9 Liberty views, LEF, netlist and GDS agree
   eco1-views-bad      views check failed as expected
   eco1-view-changes   1 port change, 0 constraint files changed, 181 arc tables moved by 10 ps or more, 923 by 1 to 10 ps
   eco1-view-changes-bad  fails on the LEF without smp_valid's antenna areas, as it must
   eco1-antenna        FAIL: 12 markers, all on two gates inside SRAM 0 near (1,453 to 1,455, 973.4) um (Ant.b Metal2 to TopMetal2)
   eco1-antenna-bad    fails on release 1.0's layout, as it must

The stricter antenna reading clears the two logic nets of release 1.0 (``scan_in[4]`` and ``_052435_``). The third marker stays, at 248.3 from Metal2 up. Since run 18 it had been taken from its position for SRAM 0's write clock pin, and the ECO put diodes on every SRAM clock pin for it. A trace of the marked gates in run 29's GDS (KLayout, Metal1, Via1 and Metal2 merged in a window round the macro's east edge) shows otherwise: the gates' Metal1 and Metal2 leave the macro at the pin at y = 975.885 um and join a Metal2 wire that runs from (1,497.6, 974.0) north to y = 1,072.8 um, 17.1 um2 of Metal2 inside the window alone, with no diffusion contact on it. In the DEF that wire is net16203, SRAM 0's ``A_ADDR[1]``, driven by ``wire16205`` at (1,261.5, 1,158.7) um; the flow's diode on that pin, ``sram_diode_148``, joins it through Metal3. The clock pin diodes therefore do not serve it, and the other fifteen clock pins were never marked. Repairing it needs a diode or a driver joined to that run below Metal3, or the run moved to Metal3; not done in this session. The kit's antenna deck and the sign-off's antenna check pass. This item stays open (Design review, R7.6), and ``make eco1-antenna`` fails on it.

The list of changes (``build/eco1/view_changes.rst``, into the hand-off package) shows no change at the ports but ``scan_in[4]``'s new diffusion area (its diode), the same SDC files, ``rst_n``'s setup against the line references up by 0.44 ns at the slow corner (the new registers' resets load its buffers), and frame bus arcs within 0.12 ns. The shift mode's ``line_clk_out`` arc from ``scan_clk`` moves by 2.3 ns at the slow corner and by -1.4 ns at the typical one; in release 1.0's views its typical value (2.09 ns) already lay above its slow one (1.13 ns), so that arc of the abstract is not stable from one build of the views to the next. It is listed, and not judged.

Run 30, the release sign-off of the ECO configuration
-----------------------------------------------------

``signoff run signoff/dftx_eco1.toml --release`` ran from 23:29 to 01:06 on run 29's build in the working checkout (commit 428996e and the record's figures), beside the own checks above. It plants the four bench faults in the patched RTL and the three netlist faults in the ECO's routed netlist, each command fault also run once on a clean copy, where it passed:

::

   PASS  frozen       7 of 7 items passed (clock_tree: 32 changes allowed; placement: 734)
   PASS  equiv        6 of 6 items passed
   PASS  slack        78 of 78 items passed
   PASS  mutants      2 of 2 items passed (27 of 30 and 16 of 20 caught)
   PASS  lvs          10 of 10 items passed, 848 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  faults       7 of 7 items passed, 5024 s
   PASS  record       20 of 20 items passed
   figures: synth_cells=89414 cell_area_um2=8.9283e+05 wire_length_um=2.1334e+06 power_mw=79.715 setup_slack_ns=0.11339 hold_slack_ns=0.10015
   SIGNOFF PASS dftx_eco1: 32 passed; not applicable: rebuilt, levels

The netlist faults' own lines on the planted copies:

::

   eco_scan_enable_tied       CHECK scan_shift FAIL: 1 chains wrong
   eco_reset_strobe_unreset   CHECK reset FAIL: 4 unknown or wrong output values
   eco_fifo_word_skipped      CHECK switchover FAIL: 1 errors

What the release left open, from its notes: as for release 1.0, the kit's extra DRC rules are not run at this size, the SRAM is a black box to DRC and LVS, and equivalence is checked in functional mode only. The stricter antenna reading is not the sign-off's and still marks SRAM 0's write clock pin.

Before and after, runs 27 to 30
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 20)
     - Run 26
     - Run 27
     - Runs 29 and 30
   * - Cells changed
     - 
     - 1,127 added, 456 removed
     - 1,120 added, 728 removed
     - 1,151 added, 728 removed (2.2% of 53,305)
   * - Setup, worst
     - +0.631 ns
     - -0.520 ns
     - -0.183 ns
     - +0.113 ns
   * - Hold, worst
     - +0.101 ns
     - +0.096 ns
     - +0.101 ns
     - +0.100 ns
   * - Equivalence with the patched synthesis
     - 
     - fails (ring_parity[2])
     - passes
     - passes
   * - DRC, LVS
     - pass
     - not run
     - not run
     - pass
   * - Stricter antenna reading
     - 3 nets
     - not run
     - 1 net (SRAM 0 ``A_ADDR[1]``)
     - 1 net (SRAM 0 ``A_ADDR[1]``)
   * - Failing cases (``acquisition +seed=3``)
     - 3 of 3 parts fail
     - 
     - 
     - pass (``make eco1-cases-after``)

Release 1.1 is not declared: ``make eco1-antenna`` fails on SRAM 0's ``A_ADDR[1]``, so ``make signoff`` cannot pass, and no clean clone has run it on both configurations. ``make eco1-handoff RUN=run29 ECO_SIGNOFF_LOG=build/signoff_eco1_release.log`` then collected run 29's package in the working checkout at commit 6a18ee6, for the record only:

::

   handoff_manifest: 23 files, 513.7 MB, commit 6a18ee6d3339, tree clean
   views check: PASS, 9 Liberty views, LEF, netlist and GDS agree, and the LEF's antenna areas match the netlist
   handoff check: PASS, 23 files in build/handoff_eco1 present, not empty and as MANIFEST.txt gives them
   pin table check: PASS, 87 signal pins of build/handoff_eco1/dftx.odb as in doc/integration.rst

Not run in this session: ``make signoff`` from a clean clone on both configurations, and a release package from such a clone.
