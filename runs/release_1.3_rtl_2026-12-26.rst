Release 1.3 RTL, line clock multiplexer and repeated samples, 2026-12-26
=======================================================================

Simulations of release 1.2's RTL broke two rules of the interface note that the bench did not judge. A ``LINE_MODE`` change that met a returning reference cut ``line_clk_out`` phases to a fraction of a nanosecond (Design review, R8.1), and configuration words in a locked channel's slot moved its symbol timing for tens of symbols, with wrong decisions up to about 70 symbols later (R8.2). Release 1.3's RTL starts from release 1.2's with release 1.1's patches merged (commit 9917087), and each fix came with a bench test that fails on that commit.

Line clock multiplexer
----------------------

A selected reference that returned from a stop still counted as stopped for two to three core cycles, and a switch away from it in that time cleared its side through the flops' asynchronous resets while it ran. A switch to a stopped reference that was reverted as the reference returned found the reference's first stage already holding "open", so both sides opened. The 16-cycle hold counted time and did not see that a switch waiting on a stopped reference was still in progress.

Each side's enable now reaches its AND gate through a latch that is open while the reference is low (``sg13g2_dllrq_1``), so a clear acts only in the reference's low phase, and the latch is reset two core cycles into a clear, when a running reference has already closed it. The core sees each latch through a synchronizer and changes the select only after the switch in progress has finished. A stopped selected reference is cleared before a newer ``LINE_MODE`` leaves it, and a clear stays on for one cycle after the select leaves its side (DFTX block specification, Clocks and modes).

The bench's ``ref_return`` and ``pending_return`` tests (``stopped_references`` run) step the return of the stopped reference in 0.25 ns steps against the packet and judge every phase:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Release 1.2 (commit 9917087)
     - Release 1.3 RTL
   * - Switch away from a returning reference, four directions and levels, 1,361 steps each
     - 53 to 66 steps fail each (returns +2.25 to +34.75 ns), high phases down to 0.008 ns
     - every step passes, shortest phase 6.400 ns
   * - Revert of a switch to a stopped B, stopped low and high, 1,801 steps each
     - 10 and 33 steps fail (returns +141.5 to +149.75 ns), pulses of both sides 0.23 to 2.9 ns apart, high phases down to 0.006 ns
     - every step passes, shortest phase 6.400 ns

Before the bench test existed, a module-level Icarus bench of the two units (not kept) swept both sequences over 600 ns in 0.25 ns steps and ran 200 random runs of 4,000 reference stops, returns and ``LINE_MODE`` writes each. The first mended version failed one random run: a gate that a clear was closing was seen open through the new synchronizer, and the select moved while the cleared side was opening again. A gate seen open now counts only three cycles after that side's last clear, and the 200 runs pass.

Repeated samples in the timing loop
-----------------------------------

The Gardner error of a symbol whose own, mid-point or previous interpolant was formed over a repeated sample is now taken as zero, so the symbol steps at ``INCREMENT + s``. Two flags travel round the timing ring beside the stored operands, and the detector registers the use of the error at T6 from flops alone. The bench's ``slot_words`` test (``configuration`` run) places words in every channel's slot after lock and judges each decision by the exact exception of the interface note. On commit 9917087 it finds 65 wrong symbols outside the exception on 6 of 8 channels, 1.3 to 76.4 symbols after the words, and seeds 2 to 5 fail as well. On the mended RTL it passes.

The settled timing loop has a record of its own (Settled timing loop, 2026-12-26).

Function sign-off on the merged RTL
-----------------------------------

``signoff run signoff/dftx.toml --only lock,design,bench,coverage,mutants`` on commit ffeba34 (both fixes and the settled timing loop):

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     8 of 8 items passed
   PASS  mutants      2 of 2 items passed
         note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

Lines 100%, branches 98.7%. Mutants 27 of 30 and 15 of 20 (bars 26 and 14). The control draw left three survivors in ``line_mode_control``, each of which only delays a select change: the saturation constant of ``quiet_a``, ``hold_count`` without reset, and the hold counter restarting without a change. The interface note now gives the select's latency on a settled line, and the bench judges the close of the old side, the low phase at the change and the hold, from reset too, at ``line_clk_out`` (DFTX testbench). With those checks the sign-off's mutant check caught 27 of 30 and 18 of 20 on the RTL before the settled timing loop was merged; the three survivors are caught, and the five left (1, 19, 26, 104 and 105) are the ones of release 1.2. The twelve runs take 43 s, over the 40 s that the sign-off asks for, mostly in ``stopped_references`` (8 to 13 s with the two sweeps).

The same check on commit 0f25c38, with the select latency checks and the carrier hand-over stage added, passed again: bench 18 of 18 (``note: the runs took 40 s in all``), lines 100%, branches 98.5%, mutants 27 of 30 and 18 of 20. The survivors are 1, 19, 26, 104 and 105, as in release 1.2. The ``settled_draw`` test of the ``acquisition`` run came after it: it fails on commit 9917087 with three wrong decisions (channels 4, 5 and 3 at symbols 1,705, 3,117 and 3,120) and passes on the present RTL, and its bench sign-off run reported 48 s of runs on a loaded machine.

Release 1.0's routed netlist, whose line multiplexer releases 1.1 and 1.2 keep, was run through the switchover simulation with the new sweeps of returning references (``make sim-switchover`` with that netlist and its slow SDF). The sweeps fail 123 of 138 and 84 of 91 steps of 5 ns, with a shortest high phase of 1.234 ns. The run prints no reason for each failing step, and those reasons were not read. Its payload check compares the netlist with the present RTL, so its payload errors say nothing of the netlist.

Flow trial (run 40)
-------------------

``make final`` ran once on the RTL of commit 50afc21, the multiplexer fix alone, with the flow that now ends with the spare cells. It met timing with the own checks passing. Its record is Main flow with spare cells on the merged RTL, 2026-12-26.

Run 41, the whole release 1.3 RTL
---------------------------------

``make final`` was started on commit a6ba988, with all four fixes, in the working build. It had reached global routing when the work stopped, with these figures of the flow (flow constraints, estimated wires):

::

   logic cells (buffers, ties and SRAMs aside): 43719, 672801 um2
   after hold repair: setup WNS 0.000 ns, TNS 0.00 ns, hold WNS 0.051 ns      (clock trees)
   after timing repair: setup WNS -0.107 ns, TNS -0.24 ns, hold WNS 0.050 ns  (global route)
   global route: 0 gcells over capacity (after timing repair)

Detailed routing, the repair rounds, the spare cells and every check after global routing did not run on it.

Not run: the netlist simulations and every layout check on a database of the whole release 1.3 RTL, which does not exist yet.
