Functional ECO 1 toward release 1.1, runs 22 to 26, 2026-12-24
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

Not run in this session: the ECO's DRC and LVS, its faults, its own netlist simulations (scan shift, reset, switchover at both corners), a clean-clone ``make signoff`` and ``signoff run --release`` on the ECO configuration, and the hand-off package of 1.1.
