Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row below is a fault that was shown with a failing case, the change made to the plan, and the test or run that covers it. The second group came from a later reading of the plan and was settled in the specification before the RTL was written. Runs of the testbench are named by their plusargs, and their results are in the runs folder.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With the two sides interlocked inside the AND gates and only the select synchronized, an A-to-B switch with A high from 17.4 ns cut A's gate when B's enable rose at 20.276 ns, a 2.88 ns high phase. In shift, A's gate also had a gating check against a B-launched enable.
     - high
     - Cross-coupled form: each synchronizer input is its own select AND NOT the other enable, each AND gate takes only its own reference and enable
     - Testbench ``test=switch`` (random reference phases, shortest phase measured), the switchover run on the routed netlist, the gating-slack script in every mode
   * - DR2
     - ``rst_n`` pulses in mid-traffic while the channelizer keeps its round-robin. At release ``smp_slot`` shows 5 while the counter starts at 0, so every channel runs on another channel's state until the next reset (7 of 8 phases).
     - high
     - The counter loads from ``smp_slot`` on the first word taken after reset. A later mismatch drops the word and sets a sticky flag
     - Testbench ``test=reset`` (several slot phases) and ``test=slot_error``
   * - DR3
     - With ``core_clk`` beside the SRAM cluster and the line root in a pin channel, pin-to-sink paths were 2.62 mm and 2.69 mm plus the way back to ``line_clk_out``, 2.53 to 2.73 ns against 2.7 ns.
     - high
     - ``core_clk`` on the north edge at about x = 600 um, the line tree rooted at the test multiplexer beside the references, budgets counted from the pins
     - The clock tree check on the routed database (``checks/clock_tree.tcl``)
   * - DR4
     - Stage T6 held a subtract, two 12x12 products and an add, 6.8 to 7.8 ns against 6.8 ns of logic per stage.
     - high
     - The difference is formed in T5 by a parallel add, and T6 multiplies operands rounded to 8 bits
     - Placed slow-corner timing per ring stage, and the symbol checks after lock in every testbench run
   * - DR5
     - ``scan_in`` in the line modes and the sample inputs in shift reach scan-flop pins with no input delay, so the flow reports unconstrained endpoints.
     - medium
     - Commented false paths, ``scan_in`` in the line modes and ``smp_*`` in shift. Functional paths stay timed in shift
     - ``signoff run --early`` in CI in every mode, and the CI flow stage that fails on an unconstrained endpoint
   * - DR6
     - With the selected reference absent for 2 ms a channel drops 488 words. A toggle per dropped word leaves the flag where it started after an even count, so the first status word after the line reset shows no overflow.
     - medium
     - Overflow is a level per channel, cleared only by a clear toggle after a status word has carried it
     - Testbench ``test=line_reset``
   * - DR7
     - At 7.1875 Msym/s the nominal increment is exactly the 1.0 clamp, so a late channel cannot speed up and the integrator winds up.
     - medium
     - 7.15 Msym/s at most, and the integrator holds while the increment is clamped
     - Testbench ``test=workload`` (all channels at 7.15 Msym/s, spread start phases, every symbol checked after lock)
   * - DR8
     - Only the request of the settings handshake had a crossing. The acknowledge would be timed as a synchronous path between unrelated clocks.
     - low
     - The acknowledge toggle goes through a two-flop synchronizer with the same bound as the other crossings
     - Sign-off crossings check, and testbench ``test=config`` (``N_c`` and ``T_c`` changed under traffic)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2.1
     - A second mode change about 5 core cycles after the first lets both sides' first flops capture 1 before either enable has moved, so both gates open and the line clock shows a 1.0 ns low phase.
     - high
     - The select reaching the multiplexer holds each value for at least 16 core cycles (139 ns, against about 100 ns for the slowest switch), then takes the newest value. Reset closes both sides and restarts from line A
     - Testbench ``test=fast_switch``
   * - R2.2
     - A switch must change ``N_c`` (31 in B, 24 in A), but the frame does not say which frame first uses the new count, so the remote node takes fill bytes as symbols or drops real ones while the CRC stays correct.
     - high
     - Status bits 31:24 hold a toggle per channel that inverts in the first frame with a new ``N_c``. The node is given the new count beforehand
     - Testbench ``test=config`` and ``test=switch``
   * - R2.3
     - If the channelizer alone restarts, its slots stay offset from ours. Every word then mismatches and is dropped, and all channels stay dead until this block is reset.
     - high
     - After eight consecutive mismatching words the counter realigns to ``smp_slot`` and all channel loops restart
     - Testbench ``test=slot_error``
   * - R2.4
     - At full rate a configuration word takes a sample's slot. If the channel's time stood still, the next sample would come one period later than the loop assumes, a jump of half a symbol onto the Gardner detector's unstable point.
     - medium
     - A configuration word (or a dropped word) advances the channel's time by one sample period and repeats the previous sample
     - Testbench ``test=config`` (no slip of a channel whose slot carries configuration words) and the model's acquisition runs
   * - R2.5
     - If the selected reference B stops and a packet then selects A, B's enable flops get no clock and stay set, so A never opens and the line clock stays dead.
     - medium
     - The core clock watches both references. A stopped reference that is not selected has its side cleared asynchronously, so the other side can open
     - Testbench ``test=stopped_ref``

Model runs
----------

The reference model's first acquisition runs broke the demodulator algorithm of the plan. The architecture change below went through the same kind of review, by case, before the RTL followed it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3.1
     - At 7.15 Msym/s and 14.375 Msps the four-sample cubic interpolator erred by up to 202 LSB (rms 41) with ideal timing and no noise, against a 256-QAM half spacing of 128. No roll-off of the channel brought it under.
     - high
     - Six-sample cubic Farrow interpolator, still three Horner steps, with constant coefficients of at most three signed digits. Worst error 11.6 LSB
     - ``python3 model/reference.py``, and every symbol check of the testbench
   * - R3.2
     - The blind gain error has data self-noise of 0.405 of its mean, so error-free 256-QAM needed a gain time constant of about 1,000 symbols and thousands of symbols to pull in.
     - high
     - Blind gain error for the first 512 symbols, then the decision-directed gain error. The input level is held to 920 to 1130 LSB by the channelizer
     - Model acquisition runs and testbench ``test=workload`` and ``test=mixed``
   * - R3.3
     - The decision-directed carrier loop, running while the timing loop still acquired, settled at a quarter turn or at a false point about 8 degrees off, after which every decision was wrong.
     - high
     - The carrier loop is held during acquisition. Channels come from the headend's own modulators, within 5 degrees and 100 Hz. At 5 degrees and 100 Hz of the same sign the decision-directed loop still pulls in slowly (up to about 1,200 symbols in the model), so the lock bound is 1,500 symbols
     - Model acquisition runs at the corners of phase, frequency and level, and the testbench's symbol checks
   * - R3.4
     - At 7.15 Msym/s the increment sits 342 LSB below the 1.0 clamp, so the clamp cut off one side of the Gardner self-noise and left the timing 0.015 to 0.06 symbol late.
     - medium
     - The proportional term is limited symmetrically to the room left above the nominal increment
     - Model runs (late bias 0.002 to 0.004 symbol after the change)
   * - R3.5
     - The fractional position ``1 - a`` ignores the division by the increment, which moves the interpolant by up to 0.12 symbol at 4 Msym/s.
     - medium
     - ``t = 1 - min(a·r, 1)`` with a per-channel ``RECIPROCAL`` register
     - Testbench ``test=mixed`` (channels at 4.0 Msym/s and at lower sample rates)
   * - R3.6
     - A set of 17 configuration words in consecutive cycles put three repeated samples in a row into channel 7. The next two symbols came out beyond the constellation, with phase errors 1.5 times the largest seen in lock, and the frequency integrator ran away, so every later decision of the channel was wrong. The reference model lost the channel in the same way for that burst start, one of 80 starts tried.
     - high
     - The carrier loop does not update frequency and phase on a symbol whose six-sample history holds a repeated sample
     - Testbench ``test=stopped_ref``, and model runs with bursts at 80 start cycles

Seeded bench runs
-----------------

After the first full pass to GDS, the reset and configuration runs of the testbench were repeated at twelve seeds each (``make bench-seeds``). Two faults were found, and both led to changes of the demodulator algorithm in the reference model and the RTL together.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4.1
     - ``test=reset`` at seeds 6, 10 and 11 leaves one channel unaligned 1,533 symbols after the last reset, against the 1,500-symbol lock rule. The reference model restarted at the same stream positions fails the same way, at 20 of 64 restart positions from core cycle 6,000. At some reset phases the timing loop rests near its unstable point for most of acquisition, and the decision-directed carrier loop then settles on a false zero. At others the carrier phase left at the end of acquisition lies beyond the 5.25 degrees over which the decision-directed detector of 256-QAM keeps its sign.
     - high
     - A half-symbol slip in the first 384 symbols, taken when the mid-point interpolants are the larger ones, and corner steering of theta in the last 255 acquisition symbols, from the points with ``|z_I| + |z_Q|`` of at least 3456 against their quadrant's corner
     - ``make bench-seeds`` (``test=reset`` at seeds 1 to 12), ``test=reset`` at seeds 13 to 40, and the model's restart sweeps (reference model note, Restart sweeps)
   * - R4.2
     - ``test=config`` at seeds 2, 9 and 12 delivers one wrong 256-QAM symbol of a tracking channel. The model fed with the same bus words has 0 to 7 LSB of margin or the same error there. The reset gains leave too much Gardner self-noise and decision noise in a settled channel, most visibly after a packet in the channel's slot and while a channel set to 64-QAM receives 256-QAM. With R4.1 alone the failures moved to seeds 1, 2 and 9, and the committed ``test=config`` run failed.
     - medium
     - From the 1,025th symbol after a reset or restart, the timing loop uses ``ki + 1`` and the carrier loop ``kp + 1`` and ``ki + 2``
     - ``make bench-seeds`` (``test=config`` at seeds 1 to 12), ``test=config`` at seeds 13 to 40, and the committed ``test=config`` run

Status of the covering tests
----------------------------

After the first full pass to GDS, the testbench's twelve runs pass on the RTL and on both netlists (sign-off bench and gatesim checks), and the own checks have run on the final database of that pass. The runs and figures are recorded in the runs folder, under First full pass to GDS.

.. list-table::
   :header-rows: 1

   * - Id
     - Result so far
     - Not run yet
   * - DR1, R2.1
     - ``test=switch`` and ``test=fast_switch`` pass, shortest ``line_clk_out`` phase 6.400 ns on the RTL. The switchover simulation on the routed netlist with slow-corner delays passes (8 switches, shortest phase 6.320 ns at ``line_clk_out`` and 6.330 ns at a line flop, no frame corrupted outside a switch). The clock gating check finds a positive check at both side gates in line_a and line_b once ``line_clock`` is created on the merge gate
     - The switchover simulation with fast-corner delays
   * - DR2, R2.3
     - ``test=reset`` (two seeds) and ``test=slot_error`` pass. At twelve seeds, ``test=reset`` failed at seeds 6, 10 and 11 until the change of R4.1
     - 
   * - DR3
     - On run 15's routed database, insertion from the pins is at most 2.166 ns (core) and 2.246 ns (line), skew 0.221 and 0.185 ns, slow corner, own clock tree check on extracted parasitics. Run 14 had missed both limits (2.899 and 3.384 ns, skew 0.955 and 1.360 ns) until each tree was split by region
     - 
   * - DR4
     - Placed slow-corner slack per ring stage +0.60 ns or more, T6 +1.39 ns. In the routed sign-off, the seven failing setup paths are all SRAM reads into the framer, and no ring-stage path fails
     - 
   * - DR5
     - ``signoff run --early`` passes in every mode, the CI flow stage passes and fails on constraints without the core clock
     - 
   * - DR6
     - ``test=line_reset`` passes
     - 
   * - DR7, R3.1 to R3.5
     - ``test=workload`` and ``test=mixed`` pass, ``python3 model/reference.py`` locks all 16 channels
     - 
   * - DR8
     - ``test=config`` passes, and the sign-off crossings check passes on the final netlist
     - 
   * - R2.2, R2.4
     - ``test=config`` and ``test=switch`` pass
     - 
   * - R2.5, R3.6
     - ``test=stopped_ref`` passes
     - 
   * - R4.1, R4.2
     - On the changed RTL, ``make bench-seeds`` passes 24 of 24, ``test=reset``, ``test=config``, ``test=switch`` and ``test=slot_error`` pass at seeds 13 to 40, and the twelve committed runs pass in the sign-off bench check. The model's restart sweeps find no late lock (reference model note). Synthesis gives 43,380 logic cells, 342 more than at freeze
     - The flow to GDS and the netlist runs on the changed RTL
