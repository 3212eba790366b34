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

Review of the signed-off layout
-------------------------------

After run 17 gave SIGNOFF PASS, the layout, the run records, the constraints, the scripts, the tests and the documents were read again as a chip team reads a block before it accepts it. No flow was run for this reading. R5.1 and R5.2 reopened the RTL freeze for themselves and R5.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5.1
     - The carrier phase of a channel against the block's is set by the oscillators and the coax, so after a reset it can be anywhere on the circle. Corner steering picked points by ``|z_I| + |z_Q| >= 3456``, which a corner turned by more than about 15 to 30 degrees no longer reaches, and beyond that the decision-directed loop starts outside its pull-in. A channel starting 30, 50, 60 or 135 degrees off never locks.
     - high
     - Steering points picked by a measure that does not change with rotation, steered against the corner of their quadrant, so that every start pulls to the nearest multiple of 90 degrees. The decided constellation can then come out turned by a multiple of 90 degrees, fixed until the next reset or restart (DFTX interface, Carrier recovery)
     - The model's sweep over the whole circle, the testbench's any-phase run, and the case review R5.1a to R5.1h below
   * - R5.2
     - The exclusion of the derotator's negative-cosine row from coverage said that theta stays within about 12 degrees of 0. A channel 100 Hz off drifts 90 degrees in 2.5 ms and theta follows it, so every quadrant is used in normal operation. A derotator partial-product mutant survived.
     - high
     - Exclusion removed. The bench covers all four quadrants and a quadrant crossing while tracking, and a run places symbols where the surviving mutant moves a decision
     - Sign-off coverage and mutant checks, testbench runs of R5.1 and the crossing run
   * - R5.3
     - After a reset, a ring position that passed the first timing stage before the first word became started, so the channel of the eighth word of the first revolution stepped once with channel 0's ``INCREMENT``. A directed probe over 144 resets (first word in each slot phase, delayed 0 to 17 cycles) found up to seven channels of eight affected when the first word came late, 812 wrong steps in all.
     - medium
     - A ring position counts as loaded only once a word has passed the first stage. The probe finds no wrong step after the change
     - ``test=reset``, with distinct ``INCREMENT`` values, checks that each channel's first step uses its own
   * - R5.4
     - The die was 2,333.28 x 1,179.36 um (1.978:1) because margins were added round a 2:1 core, and both outline checks took the core's aspect and accepted 45 to 75% utilization on the placed or routed database, so a floorplan drawn at 60% passed.
     - medium
     - A 2:1 die, long edge south, with the core inside it, sized for 52% starting utilization. The CI floorplan check and the outline check hold the die's aspect and the starting utilization on the floorplan database within one point, and report the routed figure
     - ``make check-bad`` and ``make check-physical-bad``: a square die and a floorplan at 60% each fail
   * - R5.5
     - The switchover simulation judged frame format and CRC only. A glitch that disturbs a FIFO read pointer, an SRAM read or the stuffing state gives a well-formed frame over the wrong symbols, and the run passed.
     - medium
     - The run compares each channel's symbols in the frames with the expected stream, in order
     - ``make sims`` (slow and fast SDF), and ``make sim-bad`` with channel 3's read pointer stepped once at its registers' inputs, which skips one FIFO word
   * - R5.6
     - Each crossing was bounded by the period of the sampling clock, so the core-to-line Gray write pointers got 12.8 or 16.276 ns, longer than the 8.696 ns in which they can change.
     - low
     - A synchronizer input is bounded by the shorter of the launching and sampling periods
     - Sign-off timing and crossing checks in every mode
   * - R5.7
     - The kit's antenna deck made stricter marked one band net at 200.6 against 200, with no diode.
     - low
     - Antenna repair starts 10% under the kit's ratio, and its first round always runs
     - The stricter deck on the final GDS. It found nothing on run 18's GDS, but on run 20's it marks three nets: the clock tree leaf into SRAM 0's write clock pin at a ratio of 249.2, which has no diode, and two logic nets at 200.6 and 200.7, so the finding is open again for release 1.0. The trace of R7.6 puts the first of them on SRAM 0's ``A_ADDR[1]``; release 1.1's ECO clears all three (R7.6, run 31)
   * - R5.8
     - The ``fifo`` run judged its repeat boundary in line mode A only.
     - low
     - The boundary is judged in line mode B too
     - ``test=fifo``
   * - R5.9
     - ``core_clk`` stood at x = 600 um on the north edge while the core tree's root ended near (1,248, 412) um, so about 1.4 mm of root wire preceded the tree.
     - low
     - After global placement the pin moves along the north edge over the centroid of the placed core sinks, with the core test multiplexer under it
     - Own clock tree check, insertion before and after in the run record
   * - R5.10
     - The latest run records carried no path lines.
     - low
     - ``make paths`` reports the worst setup and hold path of each mode at its corner and the worst slack of the sample bus and the frame bus, and the record quotes it
     - The sign-off run record

Case review of the carrier change
---------------------------------

Before the RTL of R5.1 was written, the requirements, the interface note's carrier recovery section and the proposed change alone were worked through with a floating-point model built from the note, over 7,200 resets per row with start phases spread over a quarter turn. The gain of one steering step is given as the step that a corner 90 degrees off would make.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5.1a
     - With the steering step left at ``e·2^-(kp+2)`` (about 2 to 3 degrees for a corner 90 degrees off), starts 40 to 45 degrees off fail in all 256-QAM resets and in 74 to 99% of 64-QAM ones, because a few corners per window cannot move theta by 30 degrees. Tying the step to ``kp`` also makes acquisition depend on the tracking setting.
     - high
     - The steering step no longer follows ``kp``: ``e·2^-3`` in the first 257 symbols and ``e·2^-5`` in the last 255 (DFTX interface, Carrier recovery)
     - Model sweep over the circle
   * - R5.1b
     - 256-QAM with the threshold between the outer ring and the next: only the four corners pass, about four steering events per window, so 1.5 to 4% of resets fail even with a large step.
     - high
     - The first 257 symbols steer from a lower power threshold (19,600 for 256-QAM, radius about 2,240 LSB), which takes in the next rings, and the last 255 from 21,760
     - Model sweep over the circle
   * - R5.1c
     - A power measure for the blind gain as well raises the 256-QAM failures from 14% to 38% in the same case.
     - medium
     - The blind gain keeps ``|z_I| + |z_Q|``. It reads 6.5% (256-QAM) and 7.75% (64-QAM) high at 45 degrees, which the threshold allows for
     - Model sweep over the circle
   * - R5.1d
     - Symbols over repeated samples still move the gain in acquisition and drag it down by about 1.5%, so corners fall under the threshold (4.5% of 256-QAM resets fail with one such symbol every 64).
     - medium
     - Not changed. Steering itself skips such symbols, and the model's sweeps with configuration words every 200 symbols lock. Listed as open
     - Model runs with configuration words in the steering window
   * - R5.1e
     - An input that needs a gain of 3.0 with ``kg_acquire`` 6 has not settled when steering starts, and about half the resets fail (72% before the change).
     - medium
     - Not changed. The input level is held to 920 to 1,130 LSB by the channelizer (DFTX interface, Sample bus), where the model's sweeps lock
     - Model sweep at the edges of the input level
   * - R5.1f
     - The note had no rule for a turned constellation, and starts near 90, 180 or 270 degrees already locked turned with the old steering, against "every decision is correct".
     - medium
     - The note gives the container of each turn, and the bench finds the turn once and holds it
     - Testbench any-phase run
   * - R5.1g
     - The finding's own figures: the old threshold reaches 15.4 degrees for 64-QAM at nominal gain and about 30 degrees for 256-QAM.
     - low
     - Noted here
     - 
   * - R5.1h
     - The note did not say whether a restart clears theta, so whether the turn can change at a restart was open.
     - low
     - The note states that a restart clears theta and the turn can change there
     - ``test=slot_error`` (restart of all channels)

Open items of release 1.0
-------------------------

After release 1.0, each open item that can lose a channel in normal operation got a failing case on the release RTL or the release model first, and its cause was then traced symbol by symbol in the model and, where the bench fails, in the RTL. The fixes go into release 1.1 as a functional ECO on release 1.0's routed database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case and cause
     - Severity
     - Fix
     - Covered by
   * - R7.1
     - ``test=reset_early +seed=3`` loses channel 1 after its third reset. Fed the same bus words, the model hands over to tracking in the same state (theta 4 degrees beyond the carrier, the gain 3.5 % high) and loses the channel the same way, so the acquisition scheme is at fault and not the RTL. The failure hangs on one placement of the reset (3 of 50 nearby placements fail).
     - medium
     - Hand-over stage over symbols 513 to 1,024 (DFTX interface, Carrier recovery). A symbol whose ``z`` lies a quarter of the level spacing or more from its decision on an axis is doubtful. A 256-QAM symbol outside the grid, or a doubtful 64-QAM symbol, leaves the gain alone. The symbols that pass the fine ring threshold keep steering against their corner through the loop filter at ``kp + 2`` and ``ki + 2``, and any other doubtful symbol moves neither ``f`` nor ``theta``. The traces of the lost channels show ``theta`` 4 to 7 degrees or the blind gain 4 to 7 % off at symbol 512, and both decision-directed loops then holding each other at a false zero (reference model note, Hand-over stage). Of 40,000 channels drawn within the input conditions release 1.2 loses 7 that way, 5 of them among the first 30,000, where the change loses none (``make model-drawn``, ``DSP_WIDTH`` 10). The RTL with the change passes the twelve bench runs and locks the lost channels on the bus where release 1.2 loses one of them (Carrier hand-over stage, 2026-12-26). ``make model-replay`` runs those 7 at ``DSP_WIDTH`` 10 and 14, and fails on release 1.2 (``--set HANDOVER_STAGE=0``). Closed
     - ``make model-drawn``, ``make model-replay``, the ``reset_early`` part of ``acquisition +seed=3`` (DFTX testbench) and the model's bus-record replay (reference model note, Reset at seed 3)
   * - R7.2
     - The weak draw of the acquisition sweep (256-QAM, 4.0 Msym/s, +100 Hz, -100 ppm, 920 LSB) locks at 0 of 18 start phases. The timing integrator winds up during the pull-in and the slips, and ``w`` ends acquisition about 700 ppm off, so the timing runs off in early tracking.
     - high
     - Release 1.1 timing acquisition (DFTX interface, Timing recovery): ``s`` held over the slip window, one slip per acquisition, ``s`` held only when ``INCREMENT + s`` leaves 0 to 1.0
     - ``model/weak_draw.py`` and the ``weak_draw`` part of ``acquisition +seed=3``
   * - R7.3
     - After a restart at core cycle 20,000, channels 3 and 5 of ``loop_gains`` (timing ``kp`` 5, ``ki`` 8) do not lock again. The loop is too lightly damped to settle within acquisition from most start phases (178 of 200 restart positions late or never).
     - high
     - Release 1.1 timing acquisition: the proportional shift is at most 3 over the first 512 symbols
     - The ``restart`` part of ``acquisition +seed=3`` and the 200-position restart sweep of ``loop_gains``
   * - R7.4
     - A new ``INCREMENT`` enters ``w`` at the next symbol interpolant, where the note said from the next slot.
     - low
     - The note now states the RTL's rule and its reasons. No silicon change
     - The ``increment`` part of ``rates +seed=1`` (it failed at every seed when it judged the old note)
   * - R7.5
     - R5.1d does not fail in the fixed-point model: configuration words every 64 symbols through acquisition raise the gain by 0.16 % on average. R5.1e fails (737 of 2,808 channels at 694 LSB, which needs a gain of 3.0), but that level lies outside the 920 to 1,130 LSB that the channelizer holds.
     - low
     - R5.1d needs none. R5.1e: the interface note makes the level range a condition from the first sample after a reset or restart
     - ``make model-repeats`` and ``make model-low-level``
   * - R7.6
     - R5.7 on release 1.0's layout: a marker at 249.2 inside SRAM 0, first read from its position as the write clock leaf (the flow puts no diode on SRAM clock pins), which the trace puts on ``A_ADDR[1]``, and two buffer inputs at 200.6 and 200.7 (``scan_in[4]`` and net ``_052435_``), whose cell LEF gate areas let the flow's own antenna check pass them.
     - low
     - Run 29's ECO put a diode on every SRAM clock pin and on the nets of the marked logic gates; it cleared the two logic nets, and the third marker stayed at 248.3. A trace of the marked gates through the SRAM's polysilicon, Metal1 and Metal2 to its pin labels, now done by ``eco/antenna_markers.py`` on release 1.0's GDS, puts them on SRAM 0's ``A_ADDR[1]`` (net16203), not on its write clock: the net reaches the pin down a 97 um Metal2 run in the macro's halo, and the flow's diode on it joins through Metal3 only. Run 31 leaves the clock pin diodes out and drives that pin from an ``sg13g2_buf_8`` beside it, outside the halo, so that the pin's Metal1 and Metal2 join the buffer's output diffusion over a short hop. Run 31's GDS carries no marker of the stricter reading. Closed
     - ``make eco1-antenna`` on the ECO's GDS (0 markers, run 31; failed on that net alone in run 29), with release 1.0's GDS as its failing case

Case review of the timing acquisition change
--------------------------------------------

Before the RTL of R7.2 and R7.3 was written, the requirements, the interface note's Timing recovery section and the proposed rules alone were worked through with the reference model, one channel at a time, with the timing start phase set by presetting the accumulator at a restart.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6.1
     - ``TIMING_GAIN`` 0x85, 256-QAM, 7.15 Msym/s, +100 ppm, 920 LSB, +50 Hz, timing start 0.268 symbol: the timing is still 0.09 symbol off when ``s`` is released at symbol 385, ``s`` integrates that as a rate (55.5 LSB at symbol 512 against 6.5 needed), and at symbol 513 the written ``kp`` of 5 leaves a loop that rings, so lock comes at symbol 1,858. Over 40 draws 1 fails at 0x85, 3 at 0x86 and 12 at 0x87. Release 1.0 fails 35 to 38 of the 40.
     - high
     - Not changed in releases 1.1 and 1.2. The proposed direction was tried in the reference model (runs, Model trial of R6.1). As proposed, with ``ki + 2`` over symbols 385 to 512 and ``kp`` stepped up from 4, the timing start phase sweep loses 93 or 70 of 9,216 channels against release 1.1's 249, but 67 or 51 of them are new losses. Holding ``ki + 2`` to symbol 1,024 while ``kp`` steps up every 128 symbols loses 5, none of them new, with no new register and about 18 more cells by a module-level synthesis. Those five still ring after symbol 1,024, where ``kp`` reaches 6 or 7 with ``s`` wound up the other way. Holding ``kp`` at 4 to symbol 1,024 loses none of the 9,216 in the model, but loses one draw of R6.1 by a carrier loss that was not traced. Release 1.2's spare cells near the loop filter are sized for that change. The RTL change is not made, so this stays open
     - ``make model-timing-phase`` (start phases set directly)
   * - R6.2
     - At the reset gains the same draw ends acquisition with ``s`` 47 LSB where 6.5 is needed (620 ppm), and still locks (latest 685).
     - medium
     - As R6.1. The note does not claim that the rate error at the end of acquisition is removed
     - ``make model-timing-phase``
   * - R6.3
     - The acquisition sweep takes its timing start phase from the draw, and the restart sweeps restart the accumulator at 0, so neither covers timing start phases. Neither reached R6.1.
     - medium
     - A sweep over timing start phases
     - ``make model-timing-phase``
   * - R6.4
     - A configuration word in the channel's slot every 2 symbols through acquisition makes the first block slip falsely, and with one slip allowed 13 of 50 draws never lock (24 of 50 with six, as in release 1.0). Every 5 symbols, 1 of 50.
     - low
     - Not changed. Such a word rate is far above any configuration use; leaving symbols over repeated samples out of the slip sum is the fix if needed
     - ``model/acquisition_sweep.py --config-every 2`` and ``--config-every 5``

Open items of release 1.2
-------------------------

Simulations of release 1.2's RTL at ``DSP_WIDTH`` 10 and 14 broke four rules of the interface note. Each got a failing case on that RTL or on its model first, and the fixes go into release 1.3, a new layout run from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case and cause
     - Severity
     - Fix
     - Covered by
   * - R8.1
     - A ``LINE_MODE`` change that meets a returning reference cuts line clock phases. Switching away from a selected reference that has just returned from a stop, the core's stopped flag still lags the return by two to three cycles, and the clear it drives resets the side's enable while the reference runs (high phases down to 0.2 ns). Reverting a switch to a stopped reference as it returns, the first stage of its side already holds "open", so both sides open (pulses 1.2 ns apart) or the late clear cuts a phase (0.125 ns). The 16-cycle hold counted time, not the switch.
     - high
     - Each side's enable reaches its gate through a latch open in the reference's low phase, so a clear takes effect only there, and the latch is reset two core cycles into a clear, which can end only a phase that has stayed high. The core applies a new select only once the switch in progress has finished, seen through a synchronizer on each gate latch, and clears a stopped selected side before a newer ``LINE_MODE`` leaves it (DFTX block specification, Clocks and modes)
     - ``ref_return`` and ``pending_return`` in the ``stopped_references`` run (0.25 ns steps, both stop levels; 438 and 77 errors on release 1.2), and the same sequences in 5 ns steps in the switchover simulation on the routed netlist
   * - R8.2
     - Configuration words in a locked channel's slot move its symbol timing for tens of symbols, and decisions up to about 70 symbols after the words are wrong. The timing loop took the Gardner error of every symbol, including errors whose symbol, mid-point or previous interpolant was formed over a repeated sample.
     - high
     - Such an error is taken as 0, so the symbol steps at ``INCREMENT + s`` (DFTX interface, Timing recovery). The interface's exception now names exactly the symbols whose six-sample history holds a repeated sample
     - ``slot_words`` in the ``configuration`` run (65 wrong symbols outside the exception on release 1.2, none after)
   * - R8.3
     - A channel within the lock conditions locks late or never (R7.1). At symbol 512 the steering can leave theta 5 to 7 degrees off or the blind gain 5 to 7% off, and the two decision-directed loops then hold each other at a false zero. Over 40,000 channels drawn within the conditions the model of release 1.2 loses 10, seven of them this way.
     - high
     - Hand-over stage over symbols 513 to 1,024 (DFTX interface, Carrier recovery; R7.1). The stage first held the gain on every doubtful symbol, which lost drawn seed 18,692 (gain 7 % high at symbol 513) on the model with the settled timing loop; the 256-QAM gain is now held only outside the grid, and 40,000 drawn channels at ``DSP_WIDTH`` 10 all lock
     - ``handover_draw`` in the ``acquisition`` run (the eight draws on the bus: 7 errors on release 1.2, channels 0 and 2 to 5 not aligned; 2 errors with the gain held on every doubtful symbol, channel 7 not aligned; none now), ``make model-replay`` (the eight draws at widths 10 and 14; fails with the stage off and with the first form of the stage), ``make model-drawn`` and ``make model-pullin``
   * - R8.4
     - A locked 256-QAM channel decides a symbol wrongly during a timing excursion. The settled timing loop at ``kp`` 3 and ``ki`` 10 passes enough Gardner self-noise to move the timing by up to 0.044 symbol, about one wrong decision in 2 million symbols at 1,130 LSB and 4.0 to 6.0 Msym/s.
     - high
     - The settled timing loop narrows in two steps, from symbol 1,025 and 2,049 (DFTX block specification, Settled timing loop)
     - ``settled_draw`` in the ``acquisition`` run (3 wrong decisions on release 1.2, none now) and ``make model-settled`` (6 of 8 replays wrong on release 1.2, none now)

Status of the covering tests
----------------------------

After the first full pass to GDS, the testbench's twelve runs pass on the RTL and on both netlists (sign-off bench and gatesim checks), and the own checks have run on the final database of that pass. The runs and figures are recorded in the runs folder, under First full pass to GDS.

.. list-table::
   :header-rows: 1

   * - Id
     - Result so far
     - Not run yet
   * - DR1, R2.1
     - ``test=switch`` (which now also runs the fast-switch sequence) passes, shortest ``line_clk_out`` phase 6.400 ns on the RTL. The switchover simulation on the routed netlist with slow-corner delays passes (8 switches, shortest phase 6.320 ns at ``line_clk_out`` and 6.330 ns at a line flop, no frame corrupted outside a switch). The clock gating check finds a positive check at both side gates in line_a and line_b once ``line_clock`` is created on the merge gate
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
