Carrier hand-over stage, 2026-12-26
===================================

A review finding showed three 256-QAM channels within the lock conditions that the RTL locks after symbol 1,500 or never, and named the hand-over from the steering to the decision-directed loops as the cause (design review R7.1). We reproduced the fault in the reference model on channels drawn at random within the input conditions, traced it, and mended it in the model and the RTL together. The timing loop was not touched.

Cause
-----

``model/drawn_sweep.py`` draws single channels from a seed (reference model note, Drawn channels). Over seeds 1 to 40,000 at ``DSP_WIDTH`` 10 the release 1.2 model lost 10 channels. Seven of them end acquisition with ``theta`` or the gain off and never settle. The other three lock early and decide one to four symbols wrong after symbol 1,500 during timing excursions of 0.026 to 0.038 symbol, which is the timing self-noise finding and not this one.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``INCREMENT``, Msps, level
     - ``theta`` and gain at symbol 512
     - Release 1.2, symbols 1,500 to 2,000
     - Hand-over stage, lock
   * - 2442
     - 0xF64A, 8.625, 967
     - +7.4 deg, -3.2 %
     - wanders, gain -17 %, 116 LSB rms
     - 577
   * - 4492
     - 0xF099, 14.375, 1095
     - +5.2 deg, +3.9 %
     - +9.3 deg, -2.5 %, 107 LSB rms
     - 591
   * - 9915
     - 0xF71B, 8.625, 1072
     - -6.0 deg, +4.1 %
     - -7.6 deg, -2.1 %, 112 LSB rms
     - 572
   * - 15369
     - 0xD24F, 14.375, 935
     - +0.8 deg, -6.6 %
     - +5.2 deg, -15.8 %, 104 LSB rms
     - 543
   * - 18720
     - 0xF032, 8.625, 1056
     - -4.9 deg, +1.1 %
     - -10.2 deg, -11.2 %, 103 LSB rms
     - 574
   * - 31851
     - 0xF497, 10.0, 924
     - +1.7 deg, -4.8 %
     - +4.7 deg, -5.2 %, 90 LSB rms
     - 537
   * - 37020
     - 0xBC42, 14.375, 1063
     - +5.0 deg, +2.0 %
     - +8.4 deg, -1.2 %, 109 LSB rms
     - 554

The gain is given against the gain that the mended model settles at, and the last column of release 1.2 is the rms distance of ``z`` from its decision (15 to 25 LSB in lock). In 4492 the last coarse step, on a (15, 9) point at symbol 257, moved ``theta`` by 5 degrees, and the fine stage steered on only 19 symbols in the 255 left, several of them (11, 15) points whose corner error pointed the wrong way. ``theta`` ended acquisition 5 degrees off. At the false zero the outer decisions are wrong, the phase error changes sign between about 5 and 9 degrees, and the gain error in ``|I| + |Q|`` reads the turned points as too large and pulls the gain down, which turns more decisions wrong.

To see the pull-in range rather than the rare draws, we set ``theta`` and the gain at symbol 513 of 40 drawn 256-QAM channels and counted those not locked within 1,500 symbols (scripts not committed, the model's ``phase`` and ``gain`` written at symbol 513). The table in the reference model note gives the result. Release 1.2 is safe only within about 3 degrees and 2 %.

Change
------

- ``model/demodulator.py``: the hand-over stage (reference model note, Hand-over stage), with ``HANDOVER_STAGE`` (1, and 0 gives release 1.2 for a comparison), ``RING_KP_STEP``, ``RING_KI_STEP``, ``DOUBT_256`` and ``DOUBT_64``. The symbol trace records whether a symbol was skipped.
- ``rtl/slicer.sv``: the doubt flag at C4 from bits 7 and 6 (256-QAM) or 8 and 7 (64-QAM) of ``z + 2048`` per axis, and always set outside the grid.
- ``rtl/carrier_recovery.sv``: the hand-over stage is neither acquiring nor narrow. There the fine threshold picks the ring symbols, which take the corner levels and the shifts ``kp + 2`` and ``ki + 2`` at C5, a doubtful other symbol sets the hold tag at C5, and a doubtful symbol sets the gain hold, which gates the gain update at C6.
- ``rtl/phase_detector.sv``: the fixed steering step has its own input, since the corner levels are now also used with the loop's shifts.
- ``model/drawn_sweep.py`` and the ``model-drawn`` and ``model-replay`` targets.
- ``tests/cases``: ``make cases`` changed only the model's result columns of ``workload``, ``loop_gains`` and ``weak_draw``.

Runs
----

::

    python3 model/drawn_sweep.py --out build/model/drawn_before --count 40000 --processes 3      # base commit's model
    python3 model/drawn_sweep.py --out build/model/drawn_after --count 30000 --processes 3
    make model-replay      # and the same command with --set HANDOVER_STAGE=0
    make cases cases-check model-check
    make model-timing-phase
    the commands of model-repeats and model-low-level, with --processes 4 and 1

The release 1.2 sweep ran on the model of the base commit. With the change, ``--set HANDOVER_STAGE=0`` gave the same locks on the six seeds we compared. The release 1.2 figures of the existing sweeps are those of the reference model note and the R6.1 trial record, since the timing loop has not changed since.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Hand-over stage
   * - Drawn channels, seeds 1 to 30,000, ``DSP_WIDTH`` 10
     - 7 of 30,000 not locked (5 after the hand-over, 2 at timing excursions), median 274, latest 1,456
     - 2 not locked (the same 2 timing excursions), median 275, latest 1,119
   * - Drawn channels, seeds 1 to 4,000, ``DSP_WIDTH`` 14
     - all locked, latest 1,206
     - all locked, latest 1,206
   * - Drawn channels, seeds 1 to 40,000, ``DSP_WIDTH`` 10
     - 10 of 40,000 not locked (7 hand-over, 3 timing), median 274, latest 1,456
     - not run past 30,000
   * - ``make model-replay``, 7 draws at ``DSP_WIDTH`` 10 and 14
     - exit 1, 10 of 14 not locked (all 7 at 10, seeds 18720, 31851 and 37020 at 14)
     - exit 0, 14 of 14, latest lock 618
   * - ``make model-check``
     - not run
     - 24 channels, 0 failed
   * - ``make model-timing-phase``
     - 11, 0, 54, 7, 122, 55, 0 and 0 not locked (0x85 to 0x93, 7.15 and 4.0 Msym/s), latest at 0x93 928 and 515
     - the same counts, latest at 0x93 776 and 717
   * - ``make model-repeats``
     - all 5,616 locked, latest 826 (Model trial of the timing acquisition of R6.1)
     - all 5,616 locked, median 452, latest 826
   * - ``make model-low-level``
     - 737 of 2,808 not locked (698 256-QAM, 39 64-QAM)
     - 663 of 2,808 not locked (628 256-QAM, 35 64-QAM)

The finding's three channels were run in the model with their parameters and 150 data seeds each (the finding's data and noise are not known), at ``DSP_WIDTH`` 10 and 14. Release 1.2 locked all 900 runs, the latest at symbol 937, so the model does not reproduce those exact channels, and we rely on the drawn ones for the fault.

RTL and bench
-------------

The bench was built with Verilator (``--output-split 20000``) on the changed RTL, and its twelve runs pass:

::

    +test=workload 0.9 s, +test=mode_b 0.7 s, +test=switch +seed=1 1.5 s, +test=stopped_references 2.0 s,
    +test=reset +seed=1 1.0 s, +test=reset +seed=2 1.4 s, +test=config 1.0 s, +test=slot_error 1.3 s,
    +test=fifo 4.3 s, +test=rates +seed=1 2.4 s, +test=phases 4.8 s, +test=acquisition +seed=3 4.7 s: BENCH PASS

For a check of the RTL on the fault itself, the seven draws above and the finding's channel 3 (seed 1) were put on the bus as the eight channels of a scratch copy of the ``weak_draw`` case, with their ``INCREMENT`` and ``RECIPROCAL`` written by the first words, and run with ``+test=weak_draw`` from that folder. On the bus the first symbols step at the reset ``INCREMENT``, so the timing starts differ from the single-channel runs. The release 1.2 RTL fails channel 5 (seed 31851, not aligned 1,533 symbols after the reset), as the release 1.2 model does on the same words, and the changed RTL and model lock all eight. The case files are not committed, so this is not a standing test.

A synthesis of ``carrier_recovery`` alone at ``DSP_WIDTH`` 10 (yosys with slang, ``abc -D 8696`` on the slow library, unplaced, no wires) gives 9,232 cells and 135,256 um2 against 9,213 and 134,936 before, 2 flops more. In OpenSTA on that netlist the new path from the threshold select through the ring compare and the corner levels into the phase detector's tree at C5 has 2.28 ns of slack. The worst path of the ring stays the C4 power sum (0.82 ns here, 1.02 ns before, with the same logic, so the difference is the mapping).

Bench test
----------

The scratch check above became the standing test ``handover_draw`` in the ``acquisition`` run. ``model/cases.py`` builds its case from the drawn sweep's own samples for seeds 2442 to 37020 (the draw of 2,500 symbols, cut to the case's 42,000 core cycles) and, in its first form, a channel at 0xFEAA, 927 LSB, 38 degrees, -45 Hz, -14 ppm, drawn for the case's length (replaced by seed 18692 below). The results in this section are those of the first form. The bench was built with Verilator (``--output-split 20000``) once on the RTL of commit 9917087 (release 1.2) and once on the present RTL, each with the present testbench and cases:

::

    python3 model/generate.py handover_draw
    verilator --binary --timing --threads 1 -j 4 --output-split 20000 -O2 ... tb/kit_cells.sv <kit SRAM models>
    obj/Vdftx_tb +test=handover_draw
    obj/Vdftx_tb +test=acquisition +seed=3     # present RTL only

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=handover_draw``
     - Alignment (symbol)
   * - Release 1.2 (9917087)
     - ``BENCH FAIL: 7 errors``: channels 3 and 5 not aligned 1,533 symbols after the reset, channels 0, 2, 3, 4 and 5 not locked at the end
     - 1: 714, 6: 1,425, 7: 523; 3, 4 and 5 aligned at 175 to 211 and lost it
   * - Present RTL
     - ``BENCH PASS``, 42,237 core cycles, 1.2 s
     - 0: 604, 1: 336, 2: 571, 3: 175, 4: 211, 5: 167, 6: 554, 7: 555

``+test=acquisition +seed=3`` with all five tests passed on the present RTL in 8.3 s.

Gain held only outside the grid
-------------------------------

``make model-drawn`` on the model with all four fixes of release 1.3 (commit fddd495) lost one channel of the 40,000 at ``DSP_WIDTH`` 10, a draw that release 1.2 locks:

::

    seed 18692: 256-QAM INCREMENT 0xA90F (4.747 Msym/s at 14.375 Msps), 1062 LSB, 42.57 deg, +20.7 Hz, -99.0 ppm,
    timing phase 0.6708, DSP_WIDTH 10: never, theta +1.6 deg at symbol 513, decision distance 120 LSB rms over 513 to 768

With ``--set HANDOVER_STAGE=0`` it locks at widths 10, 12 and 14 (at symbol 510 at width 10), and with the stage it does not lock at 10 and 14 (1,901 at 12). The trace shows the gain 7.4 % above its settled value at symbol 513 (2.105 against 1.96) and ``theta`` 1.6 degrees off. Through the stage 70 to 94 % of the symbols in each block of 100 are doubtful, and the mean gain error of the others is -26 to +10 LSB, so the gain stays between 2.09 and 2.11 up to symbol 1,024 while ``theta`` wanders from +5.5 to -5.6 degrees. A point of a gain 7 % high lies about 0.07 times its level off, so every point beyond the fourth level is doubtful, and of the inner points only those whose noise pulls them back within the bound are used, which leaves the mean error near 0.

Trials, each on the eight draws at widths 10 and 14 and then on 40,000 drawn channels at width 10:

.. list-table::
   :header-rows: 1

   * - Trial (``--set``)
     - Eight draws, widths 10 and 14
     - 40,000 drawn, width 10
     - Pull-in table, lost of 1,400
   * - First form of the stage (``GAIN_DOUBT_256=64``, as in fddd495)
     - 18692 lost at both widths
     - 1 lost (18692)
     - 55
   * - Doubt bound 96 for both loops (``DOUBT_256=96``)
     - all locked
     - 1 lost (27098)
     - 106
   * - Doubt bound 128 for both loops (``DOUBT_256=128``)
     - all locked
     - 1 lost (21544, ``theta`` 6.2 degrees off at 513)
     - 51
   * - Gain held only outside the grid (``GAIN_DOUBT_256=128``), carrier bound 64
     - all locked, latest 1,181
     - 0 lost, median 275, latest 1,207 (644 s with 12 processes)
     - 45
   * - Release 1.2 (``HANDOVER_STAGE=0``)
     -
     - 10 lost (before the settled timing loop)
     - 116

The last trial went into the model and the RTL (commit b00a6e9): the slicer registers a second flag at C4, set for a 256-QAM symbol outside the grid on an axis and equal to the doubt flag for 64-QAM, and the carrier ring's gain hold takes it. The carrier's doubt flag is unchanged. On that model:

::

    python3 model/drawn_sweep.py --out build/model/drawn_gain128 --count 40000 --processes 12    # 0 of 40,000 lost
    python3 model/drawn_sweep.py --out build/model/drawn_gain128_w14 --count 10000 --dsp-width 14 --processes 10   # 0 of 10,000, latest 1,073
    make model-replay          # 16 of 16, latest 1,181; with --set GAIN_DOUBT_256=64 seed 18692 fails at 10 and 14
    make model-check           # 24 channels, 0 failed
    make model-settled         # 0 of 8 replays with a wrong settled decision
    python3 model/pullin_sweep.py --out ... --processes 4     # 45 of 1,400 (make model-pullin)
    make cases                 # model columns of handover_draw, loop_gains, mixed, settled_draw and weak_draw

``handover_draw`` now carries seed 18692 as channel 7 in place of a channel at 0xFEAA that no RTL lost. With the present bench and cases, on release 1.2's RTL it fails as above (7 errors, channel 7 aligns), on the RTL of fddd495 it fails on channel 7 alone (not aligned 1,533 symbols after the reset, 2 errors), and on the RTL of b00a6e9 it passes, with channel 0 aligned last at symbol 1,072 (604 on fddd495). The twelve bench runs pass on b00a6e9, built with Verilator as above.

Seeds 40,001 to 80,000
----------------------

::

    python3 model/drawn_sweep.py --out build/model/drawn_1.3_40k_80k --first 40001 --count 40000 --processes 10
    python3 model/drawn_sweep.py --out build/model/drawn_form64_40k_80k --first 40001 --count 40000 --processes 6 --set GAIN_DOUBT_256=64

Release 1.3's model lost one channel, seed 46224 (256-QAM, ``INCREMENT`` 0xFB5F at 14.375 Msps, 955 LSB, 252.37 degrees, +91.2 Hz, +29.5 ppm), with ``theta`` 4.9 degrees off at symbol 513: never locked at widths 10 and 12, locked at 14. Median lock 276, latest 1,152 for the others. The first form of the stage (``GAIN_DOUBT_256=64``) locked all 40,000 (latest 1,152), and so do release 1.2 (``HANDOVER_STAGE=0``) and the first form on seed 46224 at widths 10, 12 and 14. Over seeds 1 to 80,000 each form of the stage therefore loses one channel. A trial that let a doubtful symbol move the gain when its offsets on the two axes point the same way from the origin (``theta`` turns them opposite ways) still lost seed 46224 at one width and was not taken further.

Seed 46224 is in ``make model-replay``'s list, which now fails on it at ``DSP_WIDTH`` 10. In a scratch copy of ``handover_draw`` with it as channel 7 (channels 0 to 6 the list's seeds 4492 to 18692), the RTL of b00a6e9 locked it at symbol 217 on the bus and the test passed, so no bench test carries it.

Not done
--------

- The flow, the sign-off and its bench check were not run on the changed RTL, and ``signoff run --only lock,design,bench`` was not run.
- ``make cases-check`` fails only on ``metal_trial_inverter_pair.v`` and ``spares_disturbed.tcl``, committed inputs of other checks that the target does not exclude. Both are in the base commit, so the target fails there as well (not run there). Every generated file matches.
- The drawn sweep ran at ``DSP_WIDTH`` 14 on 4,000 seeds only and not at 12, and the acquisition sweeps, the restart sweeps and the bus-record replay of ``reset_early +seed=3`` were not run again.
- The pull-in table still loses channels whose gain is set 4 to 7 % below the settled point, and 5 of 280 set 7 % above it (release 1.2: 1). Two of release 1.2's lost channels had the gain 4.8 and 6.6 % low at symbol 512 and lock with the stage, but the margin there is thin.
