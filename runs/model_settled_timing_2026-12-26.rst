Settled timing loop, 2026-12-26
===============================

A simulation of the release RTL found a locked 256-QAM channel that decided sent symbol 4,310 wrongly (0xBA for 0xBB) at both widths: channel 3 at ``INCREMENT`` 0xCEB4 (5.8 Msym/s), 1,130 LSB, 164 degrees, -80 Hz, -48 ppm, reset gains, locked from symbol 272, with two configuration words in its slot at sent symbols 4,211.6 and 4,212.0. Over symbols 4,230 to 4,370 its decision distance rose from 12 to 63 LSB rms while the timing integrator ran from about +3,000 to 0 under large Gardner errors of alternating sign. A floating-point model of the documented algorithm also erred on it.

Replay
------

The bus of that run is not kept, so we replayed the channel alone in the reference model (``model/settled_check.py``), with its data, noise and timing phase drawn by seed as in the acquisition sweeps and the two words put in place of the samples at the same sent symbols. The other channels, mode switches and reference stops reach the demodulator only through words in the channel's slot, so the replay differs from the run only in the data, the noise and the timing phase. The failure comes back in the same form at other symbols. Seed 55 (timing phase 0.064) at ``DSP_WIDTH`` 10 is the closest. Over symbols 5,403 to 5,602 its integrator runs from about -2,400 to +1,000 (in 2^-24 of ``w``) under Gardner errors that change sign on 14 of every 19 symbols, the timing moves up to 0.041 symbol late, the decision distance rises from 15 to 66 LSB rms, and symbol 5,562 is decided wrongly, 1,350 symbols after the words. Over 400 seeds at each width, release 1.2 decides wrongly in 3 replays at ``DSP_WIDTH`` 10 (seeds 38, 51 and 55) and 3 at 14 (38, 55 and 83).

Cause
-----

The words are not the cause. Seeds 51 and 55 fail far from them, and with the Gardner error taken as zero on every symbol whose operands come from an interpolant over a repeated sample, the change planned for the words, 2 of 400 replays still fail at ``DSP_WIDTH`` 10 and 1 of 400 at 14. Seed 38 (wrong 14 to 35 symbols after the words) and seed 83 at 14 are the ones that this change mends.

The cause is the Gardner self-noise of 256-QAM, which the settled loop at ``kp`` 3 and ``ki`` 10 passes to the timing. Single channels of 100,000 symbols at 40 dB give its size. Neither the integrator's quantization nor the words is needed for it:

- the jitter is 0.0025 symbol rms at 920 LSB and 7.15 Msym/s, where no decision was wrong in eight channels (smallest margin 63 LSB), and 0.0086 symbol rms at 1,130 LSB and 5.8 Msym/s, with excursions to 0.039 symbol,
- it grows with the level, because slope and self-noise both grow with its square and the loop bandwidth with the slope,
- it is largest between 4.0 and 6.0 Msym/s at 14.375 Msps. At 7.15 Msym/s the 342 LSB limit of the proportional term clips the largest errors,
- ``ki`` alone changes little. With ``ki`` 12 and ``kp`` 3 the jitter stays at 0.0069 symbol rms over three conditions, and with ``kp`` 4 and ``ki`` 10 it falls to 0.0042,
- a limit on the Gardner error makes it worse (0.0109 symbol rms at a limit of 2,048, 0.0155 at 1,024), because the slope falls faster than the noise.

Over 48 channels of 200,000 symbols at 1,130 LSB (4.0, 5.8 and 6.0 Msym/s at 14.375 Msps, +/-100 ppm) release 1.2 decided 5 of 9.5 million settled symbols wrongly, in 4 channels whose timing reached 0.035 to 0.042 symbol.

Mend
----

A settled channel's timing loop narrows in two steps. From symbol 1,025 ``kp`` is raised to at least 4 and ``ki + 1`` is used, as before. From symbol 2,049 a ``kp`` below 5 is raised to 5 and ``ki + 2`` is used (``ki`` at most 15). At the reset gains that is ``kp`` 4 and ``ki`` 10, then ``kp`` 5 and ``ki`` 11, and a loop written with ``kp`` 5 or more keeps release 1.2's gains. The symbol count of the timing ring now stops at 2,048, and ``loop_filter`` forms both shifts in T6 from the step (bits 11 and 10 of the count) and the picked ``kp`` and ``ki``. The model (``model/demodulator.py``) and the RTL were changed alike. Driven with every count from 0 to 2,048 and every ``TIMING_GAIN``, the two shift registers of ``loop_filter`` matched the model's rule in all 524,544 settings (Icarus Verilog), and release 1.2's filter differed in 65,781 of them. Module-level synthesis of ``timing_recovery`` at ``DSP_WIDTH`` 10 (Yosys and ABC, typical corner, no placement) gives 21,946 cells (337,650 um2) against 21,877 (336,681 um2) before, 8 of them flops. At the slow corner the worst path into the T6 shift registers arrives at 5.34 ns (4.13 ns before), 2.46 ns of it from the unbuffered channel select. Placed timing was not run.

Three forms came before it:

- ``kp + 1`` and ``ki + 2`` from 1,025 and ``kp + 2`` and ``ki + 3`` from 2,049 for every written gain. ``make model-timing-phase`` then lost 99, 227 and 325 of 1,152 channels at ``TIMING_GAIN`` 0x85, 0x86 and 0x87 and 7.15 Msym/s (release 1.2: 11, 54 and 122) and 3, 113 and 215 at 4.0 Msym/s (0, 7 and 55). Those loops are already as narrow as the second step, and we did not trace the new losses. The floor on ``kp`` leaves them at release 1.2's gains, and the sweep then gives release 1.2's figures in every cell.
- The same at the reset gains (``kp`` 4 and ``ki`` 11, then ``kp`` 5 and ``ki`` 12), with a floor. In ``make model-repeats`` one draw (256-QAM, 4.0 Msym/s, -100 Hz, +100 ppm, 920 LSB, seed 2) then locked at symbol 1,253 to 1,299 instead of 522 to 788 at 18 start phases. Its integrator ended acquisition 17 LSB of ``w`` above the rate (design review, R6.2), was still ringing at symbol 1,024 and lay 15 LSB below the rate there. At ``ki`` 11 the narrower loop held that with the timing up to 0.039 symbol off (0.028 in release 1.2). Keeping ``ki + 1`` at the first step locks it as release 1.2 does.
- ``kp`` 4 and ``ki`` 10, then ``kp`` 5 and ``ki`` 12. 1 and 2 of 400 replays at ``DSP_WIDTH`` 10 and 14 decided wrongly, and over 2.4 million symbols the smallest margin fell to 18 LSB, with the largest offsets between the switch at 2,049 and symbol 3,500.

Trials at the reset gains on the worst conditions, 24 channels of 100,000 symbols (2.4 million symbols):

.. list-table::
   :header-rows: 1

   * - Settled timing loop
     - Jitter rms (symbol)
     - Largest (symbol)
     - Smallest margin (LSB)
   * - ``kp`` 3, ``ki`` 10 from 1,025 (release 1.2)
     - 0.0081
     - 0.044
     - 0
   * - ``kp`` 4, ``ki`` 10
     - 0.0055
     - 0.028
     - 32
   * - ``kp`` 4, ``ki`` 11
     - 0.0054
     - 0.028
     - 42
   * - ``kp`` 5, ``ki`` 12, from 1,025
     - 0.0037
     - 0.028
     - 38
   * - ``kp`` 4, ``ki`` 11, then ``kp`` 5, ``ki`` 13 from 2,049
     - 0.0037
     - 0.024
     - 50
   * - ``kp`` 4, ``ki`` 11, then ``kp`` 5, ``ki`` 12 from 2,049
     - 0.0038
     - 0.022
     - 54
   * - ``kp`` 4, ``ki`` 10, then ``kp`` 5, ``ki`` 12 from 2,049
     - 0.0038
     - 0.033
     - 18
   * - ``kp`` 4, ``ki`` 10, then ``kp`` 5, ``ki`` 11 from 2,049 (the design)
     - 0.0039
     - 0.021
     - 54

A single step to ``kp`` 5 at symbol 1,025 leaves its largest offsets in the 500 symbols after the switch. The integrator there holds the wander of the wide loop (9 LSB of ``w`` off the rate in one traced channel), and the narrow proportional term needs four times the timing offset to hold it. With ``ki`` 13 at 1,025 one channel decided three symbols wrongly between 1,587 and 1,613. The integral term is truncated, and the bias that this gives the mean timing doubles with each step of ``ki``: 0.0008 symbol at 1,130 LSB in release 1.2, 0.0016 at ``ki`` 12 and 0.0032 at ``ki`` 13. Over 9.5 million symbols the smallest margin was 28 LSB with ``ki`` 13 and 41 LSB with ``ki`` 12 in the second step.

RTL
---

The bench judges every settled symbol, so we drove it with bus files of its own format built from the same draws. Each file holds eight channels at the condition of the finding, one draw per slot (seeds 8k to 8k + 7, 3,333 symbols each), with ``INCREMENT`` and ``RECIPROCAL`` written by the first words in each channel's own slots as in the cases, and the testbench ran it as the ``weak_draw`` case (``+test=weak_draw``, which searches the turn). The bench binaries were release 1.2's RTL, built apart, and the design's from the sign-off bench run. Release 1.2 failed 3 of 108 files:

- seed 8140 in slot 4 (timing phase 0.159): symbol 1,705 delivered 0x92 for 0x82,
- seed 8355 in slot 3 (timing phase 0.737): symbol 3,120, 0x92 for 0x82,
- seed 8827 in slot 3: symbol 3,117, 0x51 for 0x50.

The design passes all three. A file with seeds 8000, 8001, 8002, 8355, 8140, 8005, 8006 and 8007 in slots 0 to 7 fails release 1.2 at both errors above (``BENCH FAIL: 2 errors``) and passes the design. The reference model run on such files failed 2 of 162 (seed 203 at symbol 2,009 and seed 273 at 2,072), and the RTL passes the file of seed 203. The two are not bit-exact, so a failing draw of one need not fail the other, and only the rate of such errors can be compared.

Runs
----

All model runs at ``DSP_WIDTH`` 10 unless stated::

    python3 model/settled_check.py --demodulator <release 1.2 demodulator.py>
    make model-settled
    python3 model/settled_check.py --seeds 1 ... 400 --dsp-width 10 (and 14)
    python3 model/restart_sweep.py workload 6000 64 --dsp-width 10 (and the other three windows of Settled loops)
    make cases cases-check model-check
    python3 model/reference.py --dsp-width 10 (and 14)
    make model-timing-phase (the first form), and python3 model/timing_phase_sweep.py --timing-gain 0x93 (the design)
    make model-repeats model-low-level, and both with --demodulator <release 1.2 demodulator.py>
    signoff run signoff/dftx.toml --only lock,design,bench --out build/signoff/selfnoise3
    <bench binary> +test=weak_draw, run in a folder whose tests/cases holds the generated bus file

The long single-channel runs, the bus files and the check of the T6 settings were made with scripts outside the repository. The single-channel runs draw the channels as the sweeps do and judge every decision from symbol 1,501 on.

``make model-settled`` on release 1.2 and now::

    seed 38 DSP_WIDTH 10: lock 4247, timing 0.0102 symbol rms, 0.0516 at most, smallest margin 3 LSB, wrong 4 at 4226, 4228, 4241, 4247 FAIL
    seed 51 DSP_WIDTH 10: lock 5207, timing 0.0085 symbol rms, 0.0306 at most, smallest margin 37 LSB, wrong 1 at 5207 FAIL
    seed 55 DSP_WIDTH 10: lock 5562, timing 0.0090 symbol rms, 0.0407 at most, smallest margin 24 LSB, wrong 1 at 5562 FAIL
    seed 83 DSP_WIDTH 10: lock 4214, timing 0.0084 symbol rms, 0.0354 at most, smallest margin 11 LSB, wrong 0 ok
    seed 38 DSP_WIDTH 14: lock 4247, timing 0.0099 symbol rms, 0.0443 at most, smallest margin 6 LSB, wrong 2 at 4241, 4247 FAIL
    seed 51 DSP_WIDTH 14: lock 4214, timing 0.0084 symbol rms, 0.0304 at most, smallest margin 0 LSB, wrong 0 ok
    seed 55 DSP_WIDTH 14: lock 5562, timing 0.0089 symbol rms, 0.0410 at most, smallest margin 23 LSB, wrong 1 at 5562 FAIL
    seed 83 DSP_WIDTH 14: lock 4228, timing 0.0083 symbol rms, 0.0357 at most, smallest margin 28 LSB, wrong 1 at 4228 FAIL
    6 of 8 replays with a wrong settled decision

    seed 38 DSP_WIDTH 10: lock 4214, timing 0.0072 symbol rms, 0.0234 at most, smallest margin 34 LSB, wrong 0 ok
    seed 51 DSP_WIDTH 10: lock 4214, timing 0.0050 symbol rms, 0.0152 at most, smallest margin 61 LSB, wrong 0 ok
    seed 55 DSP_WIDTH 10: lock 4214, timing 0.0052 symbol rms, 0.0153 at most, smallest margin 38 LSB, wrong 0 ok
    seed 83 DSP_WIDTH 10: lock 4214, timing 0.0044 symbol rms, 0.0169 at most, smallest margin 60 LSB, wrong 0 ok
    seed 38 DSP_WIDTH 14: lock 4214, timing 0.0071 symbol rms, 0.0236 at most, smallest margin 35 LSB, wrong 0 ok
    seed 51 DSP_WIDTH 14: lock 4214, timing 0.0049 symbol rms, 0.0138 at most, smallest margin 66 LSB, wrong 0 ok
    seed 55 DSP_WIDTH 14: lock 4214, timing 0.0053 symbol rms, 0.0150 at most, smallest margin 42 LSB, wrong 0 ok
    seed 83 DSP_WIDTH 14: lock 4214, timing 0.0043 symbol rms, 0.0166 at most, smallest margin 57 LSB, wrong 0 ok
    0 of 8 replays with a wrong settled decision

The lock of 4,214 is the decisions over the words, which the check excuses.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Now
   * - ``make model-settled``, 8 replays
     - 6 with wrong decisions, exit 1
     - none, exit 0
   * - The same channel over 400 seeds, ``DSP_WIDTH`` 10 and 14
     - 3 and 3 replays wrong
     - none, smallest margin 31 and 35 LSB
   * - 48 channels of 200,000 symbols at 1,130 LSB, 4.0 to 6.0 Msym/s
     - 5 wrong, jitter 0.0080 symbol rms, largest 0.044, smallest margin 1 LSB
     - none, 0.0038, 0.019, 48 LSB
   * - 8 channels of 100,000 symbols at 7.15 Msym/s, 920 and 1,130 LSB
     - none, 0.0036, 0.026, 39 LSB
     - none, 0.0013, 0.008, 68 LSB
   * - Restart sweeps of Settled loops (reference model note), smallest margin from symbol 1,500
     - 67, 74, 72 and 54 LSB
     - 77, 79, 79 and 72 LSB, locks unchanged
   * - ``reference.py`` at ``DSP_WIDTH`` 12, 10 and 14
     - every channel locked
     - the same locks and worst margins. Settled margins from 100 decisions after lock are the same or higher (``mixed`` channel 4 55, 54 and 52 to 75, 76 and 73 LSB)
   * - ``make model-timing-phase``
     - not locked 11, 0, 54, 7, 122, 55, 0 and 0, latest lock at 0x93 928 and 515
     - the same in every cell (0x93 rerun: 0 and 0, latest 928 and 515; 0x85 to 0x87 run at release 1.2's gains)
   * - ``make model-repeats``
     - 5,616 of 5,616 locked, median 452, latest 826
     - the same lock and error count in all 5,616 runs
   * - ``make model-low-level`` (694 LSB, outside the conditions)
     - 594 of 2,808 not locked
     - 616 not locked. Of the 244 channels that locked after symbol 1,024 in release 1.2, 47 are lost, and 25 others now lock
   * - Testbench, twelve runs on the RTL (sign-off bench check)
     - pass
     - pass, 18 of 18 items
   * - Testbench ``weak_draw`` on the three failing bus files and the file with both draws
     - 3 and 2 errors
     - pass
   * - Testbench ``reset`` and ``config`` at seeds 1 to 12 (the runs of ``make bench-seeds``, on the sign-off bench's binary)
     - 
     - 24 of 24 pass

``make cases`` changes only settled margins: ``loop_gains`` channel 1 (84 to 87 LSB), ``mixed`` channel 4 (55 to 75) and ``weak_draw`` channels 0 and 7 (87 to 89 and 71 to 78). ``make cases-check`` fails at the base commit and now on the same two files, ``metal_trial_inverter_pair.v`` and ``spares_disturbed.tcl`` in ``tests/cases``, which ``model/generate.py`` does not write and the target does not exclude. Every generated file matches.

Not done: the floating-point model of the documented algorithm that also erred on the channel is not kept, so it was not run with the change. The two configuration words themselves are left to the change that takes the Gardner error as zero over repeated samples, which was modelled here only to separate the two causes. The flow, placed timing and the sign-off beyond the bench were not run.
