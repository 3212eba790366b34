Model trial of the timing acquisition of R6.1, 2026-12-25
==========================================================

Release 1.1 acquires the timing with the proportional shift at most 3 up to symbol 512, ``s`` held over the slip window and integrated at the written ``ki`` from symbol 385, the written ``kp`` from symbol 513 and ``ki + 1`` from symbol 1,025. Design review R6.1 proposes ``ki + 2`` over symbols 385 to 512 and ``kp`` brought up to its written value over several blocks instead of at symbol 513. We tried that direction in the reference model only, against release 1.1 as the base. Neither the RTL nor the generated cases were changed.

Trial settings
--------------

``model/demodulator.py`` has three new constants. At their defaults the model is release 1.1, and every sweep script reaches them by ``--set``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Default
     - Meaning
   * - ``TIMING_KI_EXTRA``
     - 0
     - added to the timing ``ki`` (at most 15) from symbol 385
   * - ``TIMING_KI_EXTRA_LAST``
     - 512
     - last symbol that integrates at ``ki + TIMING_KI_EXTRA``, 1,024 at most
   * - ``TIMING_KP_STEP_SYMBOLS``
     - 0
     - from symbol 513 the ``kp`` limit is 4 and rises by 1 every so many symbols until symbol 1,024; 0 gives the written ``kp`` from symbol 513

``kp`` is the right shift of the Gardner error in the proportional term, so one step of it halves the proportional gain, and a finer step would need a second adder. We therefore step the shift by 1 at block boundaries. The blocks are 64 or 128 symbols, because those boundaries are bits 6 and 7 of the symbol count that the timing ring already carries, and the ramp ends at symbol 1,024, where the settled ``ki + 1`` takes over. With 64-symbol steps the limit is 4 from symbol 513, 5 from 577 and 7 from 705; with 128-symbol steps it is 4 from 513, 5 from 641, 6 from 769 and 7 from 897. A written ``kp`` above the limit at symbol 1,024 comes in at symbol 1,025.

Three trials were run:

- as written, 64-symbol steps: ``--set TIMING_KI_EXTRA=2 --set TIMING_KP_STEP_SYMBOLS=64``
- as written, 128-symbol steps: ``--set TIMING_KI_EXTRA=2 --set TIMING_KP_STEP_SYMBOLS=128``
- ``ki + 2`` kept to symbol 1,024, 128-symbol steps: ``--set TIMING_KI_EXTRA=2 --set TIMING_KI_EXTRA_LAST=1024 --set TIMING_KP_STEP_SYMBOLS=128``

Runs
----

The runs, all with 4 processes::

    python3 model/timing_phase_sweep.py --out build/model/timing_phase_default --seeds 1 2 3 4 5 6 7 8 9 --processes 4
    python3 model/timing_phase_sweep.py --out build/model/timing_phase_<trial> --seeds 1 2 3 4 5 6 7 8 9 --processes 4 <trial settings>
    python3 model/timing_phase_sweep.py --out build/model/r61_draws_<trial> --rates 7.15 --ppm 100 --levels 920 \
      --timing-gain 0x85 0x86 0x87 --seeds 1 ... 40 --start-phases 15 --processes 4 <trial settings>
    python3 model/timing_phase_sweep.py --out build/model/r61_draws_phases_<trial> --rates 7.15 --ppm 100 --levels 920 \
      --timing-gain 0x85 0x86 0x87 --seeds 1 ... 40 --processes 4 <trial settings>
    python3 model/reference.py <trial settings>
    python3 model/acquisition_sweep.py --out build/model/repeats_<trial> --seeds 1 2 3 --phases <REVIEW_PHASES> \
      --config-every 64 --processes 4 <trial settings>
    python3 model/restart_sweep.py loop_gains 20000 200 --step 8 --processes 4 <trial settings>
    make cases-check

The first run is the grid of ``make model-timing-phase`` at the defaults. Its run list is byte for byte that of the committed model before the change, run with the Makefile's 3 processes, so the new constants leave release 1.1 as it was. A full timing phase sweep took 330 to 363 s.

Timing start phases
-------------------

The grid of ``make model-timing-phase``, 1,152 channels per gain and rate. Each cell gives the channels not locked within 1,500 symbols, those of them that release 1.1 locks in brackets, and the latest lock.

.. list-table::
   :header-rows: 1

   * - ``TIMING_GAIN``, Msym/s
     - Release 1.1
     - As written, 64
     - As written, 128
     - ``ki + 2`` to 1,024, 128
   * - 0x85, 7.15
     - 11, 1,495
     - 6 (6), 928
     - 6 (6), 1,195
     - 0, 959
   * - 0x85, 4.0
     - 0, 1,148
     - 1 (1), 515
     - 1 (1), 515
     - 0, 780
   * - 0x86, 7.15
     - 54, 1,495
     - 22 (17), 1,244
     - 15 (11), 1,195
     - 1 (0), 1,304
   * - 0x86, 4.0
     - 7, 1,438
     - 7 (7), 1,241
     - 7 (7), 515
     - 0, 906
   * - 0x87, 7.15
     - 122, 1,495
     - 41 (21), 1,192
     - 31 (16), 1,494
     - 4 (0), 1,006
   * - 0x87, 4.0
     - 55, 1,422
     - 16 (15), 1,337
     - 10 (10), 515
     - 0, 906
   * - 0x93, 7.15
     - 0, 928
     - 0, 681
     - 0, 681
     - 0, 804
   * - 0x93, 4.0
     - 0, 515
     - 0, 537
     - 0, 537
     - 0, 537
   * - All 9,216
     - 249
     - 93 (67)
     - 70 (51)
     - 5 (0)

The largest distance of ``s`` from the rate offset at symbol 512 is the same in the three trials, which agree up to symbol 512: 22.7 and 18.8 LSB at 7.15 and 4.0 Msym/s at the written gains, 15.2 and 12.8 LSB at 0x93, against 65.1, 46.4, 41.1 and 32.5 LSB in release 1.1.

The trial as written loses far fewer channels, but it loses 67 (64-symbol steps) or 51 (128-symbol steps) that release 1.1 locks, all at ``kp`` 5 to 7 and all but 5 at 920 LSB. One of them, 4.0 Msym/s, +100 ppm, 920 LSB, seed 9, start phase 4, at 0x87, traced with the sweep's own draw:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - As written, 64
     - ``ki + 2`` to 1,024, 128
   * - Mean timing error, symbols 449 to 512
     - +0.009
     - +0.033
     - +0.033
   * - ``s`` at symbols 512, 576 and 1,024 (LSB, 6.1 needed)
     - 33.1, 14.3, 19.4
     - 12.7, 31.6, 32.1
     - 12.7, 18.5, -3.7
   * - Largest timing error, symbols 1,500 to 2,500
     - 0.026
     - 0.047
     - 0.020
   * - Lock
     - 420
     - 2,418
     - 422

``ki + 2`` leaves less in ``s`` at symbol 512, but it also pulls the timing in more slowly, so the channel enters tracking further off. At the written ``ki`` from symbol 513, ``s`` then winds up again while ``kp`` is still coming in, and the loop at ``kp`` 7 and ``ki`` 8, whose damping is about 0.07 (DFTX reference model, Restart at a timing kp of 5), keeps ringing by almost 0.05 symbol, which at 920 LSB gives wrong decisions past symbol 2,000. Keeping ``ki + 2`` over the whole ramp about doubles the loop's damping there (linear loop), and the channel locks as in release 1.1. That form lost 5 channels, none of which release 1.1 locks.

Draws of R6.1
-------------

The review's 40 draws at 256-QAM, 7.15 Msym/s, +100 ppm, 920 LSB and +50 Hz are not produced by any committed script, and we could not reproduce its failing counts of 1, 3 and 12. The nearest are seeds 1 to 40 of the timing phase sweep at start phase 15, the plain restart. Its seed 9 is the draw of R6.1 as the reference model note gives it (0.275 symbol off at symbol 1, where the review gives 0.268, lock at 1,858 at 0x85, ``s`` 55.5 LSB at symbol 512 against 6.6). Release 1.0 (``--set ACQUISITION_TIMING_KP=15 --set TIMING_HOLD_SYMBOLS=0 --set SLIPS_PER_ACQUISITION=6 --set INTEGRATOR_HOLD_ALONE=0``) loses 32, 34 and 36 of these 40, where the review gives 35 to 38. We also ran the 40 seeds from all 32 start phases.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - As written, 64
     - As written, 128
     - ``ki + 2`` to 1,024, 128
   * - Not locked of 40 at start phase 15, 0x85, 0x86, 0x87
     - 1, 4, 8
     - 0, 0, 3
     - 0, 0, 1
     - 0, 0, 1
   * - Latest lock of those, 0x85, 0x86, 0x87
     - 1,440, 1,410, 1,487
     - 862, 1,195, 862
     - 862, 1,195, 862
     - 1,060, 1,060, 1,060
   * - Not locked of 1,280 over 32 start phases, 0x85, 0x86, 0x87
     - 27, 119, 223
     - 6, 36, 78
     - 6, 22, 51
     - 1, 5, 10
   * - Seed 9 at start phase 15, lock at 0x85, 0x86, 0x87
     - 1,858, 2,428, never
     - 505, 1,195, 1,923
     - 505, 1,195, 1,923
     - 923, 923, 2,257
   * - Seed 9 at start phase 15, ``s`` at symbol 512 (6.6 needed)
     - 55.5
     - 21.7
     - 21.7
     - 21.7

The draw of R6.1 itself now locks at 0x85 and 0x86 but still not at 0x87. ``s`` at symbol 512 falls from 55.5 to 21.7 LSB, still far from the 6.6 LSB needed, so the trial does not remove the rate error at the end of acquisition (R6.2).

Other checks
------------

``ki + 2`` to 1,024 with 128-symbol steps was also run through the other model checks. The reset gains have ``kp`` 3, so there only the ``ki`` change acts.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ``ki + 2`` to 1,024, 128
   * - ``python3 model/reference.py``, 24 channels
     - 0 failed
     - 0 failed (also 0 as written with 128-symbol steps)
   * - ``make model-repeats`` grid, 5,616 channels
     - all locked, latest 826
     - all locked, latest 815
   * - Restart sweep of ``loop_gains``, 200 positions
     - 0 late, latest 829
     - 0 late, latest 777
   * - ``make cases-check``
     - pass
     - not applicable (cases are generated at the defaults)

In ``model/reference.py`` the locks are unchanged except ``loop_gains`` channels 2 and 4 (459 to 477 and 411 to 445). The worst margin of channel 2 falls from 11 to 2 of 128, while its settled margin rises from 25 to 43.

RTL estimate
------------

The form with ``ki + 2`` to symbol 1,024 and 128-symbol steps needs only the T6 settings of ``loop_filter``. The loop filter takes bits 10 to 7 of the symbol count in T5 (the 128-symbol block) in place of its ``acquiring`` and ``narrow`` inputs and derives both shift limits from them. No register is added and none is removed. The change below applies to release 1.0's RTL after the ECO's RTL patch. It is a trial and not part of the design. Driven with every count from 0 to 1,024 and every ``TIMING_GAIN`` from 0x00 to 0xFF, its two shift registers matched the model's schedule in all 262,400 settings (Icarus Verilog), while the form as written with 64-symbol steps, driven by count / 64, differed in 127,040 of them. Verilator lint of ``timing_recovery`` with the change gives no warning.

::

   --- a/rtl/loop_filter.sv
   +++ b/rtl/loop_filter.sv
   @@ -6,8 +6,7 @@
      input  logic signed [17:0] error,               // T6
      input  logic               error_valid,
      input  logic               refresh,             // T6, reload the increment after a restart
   -  input  logic               acquiring,           // T5, kp at most 3
   -  input  logic               narrow,              // T5, settled channel, ki + 1
   +  input  logic [3:0]         block,               // T5, count / 128, 8 once settled
      input  logic               integrate,           // T6, integrator past the slip window
      input  logic signed [25:0] integrator,          // T6, LSB 2^-24
      input  logic [16:0]        step_held,           // T6, LSB 2^-16
   @@ -21,7 +20,11 @@
      // T6 SETTINGS
      // The gains and the increment are picked a stage early, so the shifters
      // and adders in T7 start from flops. The room left above the increment is
   -  // the limit of the proportional term in both directions.
   +  // the limit of the proportional term in both directions. The shift of
   +  // the proportional term is at most 3 up to symbol 512 and at most 4 to 7
   +  // in the four blocks of 128 symbols after it. Symbols 385 to 1,024
   +  // integrate at ki + 2, so the loop stays damped while kp comes in, and
   +  // settled symbols at ki + 1.
      localparam logic [3:0] ACQUISITION_KP = 4'd3;

      logic [3:0]  shift_proportional;
   @@ -31,11 +34,18 @@
      logic [15:0] nominal;
      logic [3:0]  proportional_gain;
      logic [3:0]  integral_gain;
   +  logic [3:0]  proportional_limit;
   +  logic [1:0]  integral_extra;
   +  logic [4:0]  integral_sum;

      assign nominal = increment[channel * 16 +: 16];
      assign proportional_gain = timing_kp[channel * 4 +: 4];
      assign integral_gain = timing_ki[channel * 4 +: 4];

   +  assign proportional_limit = block[3] ? 4'd15 : block[2] ? {2'b01, block[1:0]} : ACQUISITION_KP;
   +  assign integral_extra = block[3] ? 2'd1 : (block[2] || block[1:0] == 2'b11) ? 2'd2 : 2'd0;
   +  assign integral_sum = {1'b0, integral_gain} + {3'b000, integral_extra};
   +
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          shift_proportional <= '0;
   @@ -43,8 +53,8 @@
          nominal_t7 <= '0;
          room_t7 <= '0;
        end else begin
   -      shift_proportional <= (acquiring && proportional_gain > ACQUISITION_KP) ? ACQUISITION_KP : proportional_gain;
   -      shift_integral <= (narrow && integral_gain != 4'd15) ? integral_gain + 4'd1 : integral_gain;
   +      shift_proportional <= (proportional_gain > proportional_limit) ? proportional_limit : proportional_gain;
   +      shift_integral <= integral_sum[4] ? 4'd15 : integral_sum[3:0];
          nominal_t7 <= nominal;
          room_t7 <= 17'h10000 - {1'b0, nominal};
        end
   --- a/rtl/timing_recovery.sv
   +++ b/rtl/timing_recovery.sv
   @@ -243,8 +243,7 @@
        .error             (error),
        .error_valid       (error_valid),
        .refresh           (!ring_started[6]),
   -    .acquiring         (ring_count[5] < 11'd512),
   -    .narrow            (ring_count[5][10]),
   +    .block             (ring_count[5][10:7]),
        .integrate         (ring_count[6] > SLIP_SYMBOLS),
        .integrator        (ring_integrator[6]),
        .step_held         (ring_step[6]),

The modules were synthesized alone with Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the typical 1.20 V Liberty), before and after the change. ABC maps the unchanged logic differently in each run, so the module totals move by more than the change itself. The T6 settings logic was therefore also synthesized on its own, from the T5 count and the picked ``kp`` and ``ki`` to the two shift registers' inputs. There the release 1.1 form includes the ``count < 512`` test, which the RTL shares with ``out_acquiring``.

.. list-table::
   :header-rows: 1

   * - Cells
     - T6 settings alone
     - ``loop_filter``
     - ``timing_recovery``, flattened
   * - Release 1.1
     - 19
     - 1,151
     - 24,923
   * - Trial
     - 37
     - 1,135
     - 24,960
   * - Flip-flops (``dfrbpq_1``), both
     - none
     - 204
     - 2,710
   * - Area change (um2)
     - +181.4
     - -36.7
     - +319.9

The settings logic alone gains 18 cells: INV +4, NAND2 +3, NOR2 +2, MUX2 +2, O21AI +2, one more each of A21O, A221OI, A22OI, AND3, NAND3B, NOR3, OR2 and XNOR2, and one fewer each of A21OI, NAND3 and NOR2B. This is an estimate from a module-level synthesis, and the timing of the T5 to T6 path was not analysed. There is one loop filter in the block, shared by the eight channels on the ring, so the estimate applies once.

The five channels still lost
----------------------------

We ran the timing phase sweep again with ``ki + 2`` to symbol 1,024 and 128-symbol steps. It gives the counts and latest locks of the table above (5 lost, 399 s with 4 processes)::

    0x86        7.15      1152           1         1304                             22.7
    0x87        7.15      1152           4         1006                             22.7
    0x87 7.15 Msym/s -100 ppm 920 LSB seed 1 start phase 10: lock 1608, timing +0.275 at symbol 1 and -0.085 at symbol 384, s -20.0 at symbol 512 against -6.4, slips [64]
    0x86 7.15 Msym/s +100 ppm 920 LSB seed 9 start phase 29: lock 1950, timing -0.287 at symbol 1 and +0.102 at symbol 384, s +27.0 at symbol 512 against +6.6, slips [64]
    0x87 7.15 Msym/s +100 ppm 920 LSB seed 9 start phase 15: lock 2257, timing +0.275 at symbol 1 and +0.080 at symbol 384, s +21.7 at symbol 512 against +6.6, slips []
    0x87 7.15 Msym/s +100 ppm 920 LSB seed 9 start phase 28: lock 2311, timing -0.318 at symbol 1 and +0.084 at symbol 384, s +22.2 at symbol 512 against +6.6, slips [64]
    0x87 7.15 Msym/s +100 ppm 920 LSB seed 9 start phase 29: lock 2313, timing -0.287 at symbol 1 and +0.102 at symbol 384, s +27.0 at symbol 512 against +6.6, slips [64]

All five are 256-QAM at 7.15 Msym/s and 920 LSB, with the carrier at 20 degrees and +50 Hz. Four are the draw of R6.1 (seed 9, +100 ppm), and the fifth is seed 1 at -100 ppm. Each was traced with the sweep's own draw and start phase, in the same way as the example channel above. ``model/trace_channel.py`` rebuilds the draw with the sweep's ``sweep_draw`` and ``preset`` and reads the channel's trace (for example ``python3 model/trace_channel.py 4.0,100,920,0x87,9,4 --set TIMING_KI_EXTRA=2 --set TIMING_KI_EXTRA_LAST=1024 --set TIMING_KP_STEP_SYMBOLS=128``, with ``--also-default`` for release 1.1 on the same draw). On that example it gives exactly the figures of the table above (+0.033, ``s`` 12.7, 18.5 and -3.7 LSB, 0.020, lock 422). Timing errors are in symbols and ``s`` in LSB of ``w``, where +6.6 LSB is needed at +100 ppm and -6.4 LSB at -100 ppm. All figures are model figures.

.. list-table:: ``ki + 2`` to 1,024, 128-symbol steps
   :header-rows: 1

   * - ``TIMING_GAIN``, ppm, seed, start phase
     - Mean timing error, symbols 449 to 512
     - ``s`` at symbols 512, 576 and 1,024
     - Largest timing error, symbols 513 to 1,024
     - Largest timing error, symbols 1,500 to 2,500
     - Wrong decisions after symbol 1,024
     - Lock
   * - 0x87, -100, 1, 10
     - -0.052
     - -20.0, -25.5, +12.2
     - 0.051
     - 0.034
     - 4
     - 1,608
   * - 0x86, +100, 9, 29
     - +0.048
     - +27.0, +32.0, -12.2
     - 0.053
     - 0.044
     - 22
     - 1,950
   * - 0x87, +100, 9, 15
     - +0.040
     - +21.7, +26.6, -7.3
     - 0.041
     - 0.042
     - 12
     - 2,257
   * - 0x87, +100, 9, 28
     - +0.043
     - +22.2, +27.5, -8.6
     - 0.044
     - 0.045
     - 20
     - 2,311
   * - 0x87, +100, 9, 29
     - +0.048
     - +27.0, +32.0, -12.4
     - 0.053
     - 0.053
     - 48
     - 2,313

.. list-table:: Release 1.1 on the same draws
   :header-rows: 1

   * - ``TIMING_GAIN``, ppm, seed, start phase
     - Mean timing error, symbols 449 to 512
     - ``s`` at symbols 512, 576 and 1,024
     - Largest timing error, symbols 1,500 to 2,500
     - Lock
   * - 0x87, -100, 1, 10
     - -0.027
     - -52.6, -47.4, -54.1
     - 0.092
     - never
   * - 0x86, +100, 9, 29
     - +0.015
     - +71.7, +46.9, +84.0
     - 0.092
     - never
   * - 0x87, +100, 9, 15
     - +0.011
     - +55.5, +39.9, +70.0
     - 0.084
     - never
   * - 0x87, +100, 9, 28
     - +0.012
     - +59.0, +39.9, +69.7
     - 0.081
     - 2,496
   * - 0x87, +100, 9, 29
     - +0.015
     - +71.7, +46.7, +87.7
     - 0.112
     - 2,500

The five lose in the same way, by the ringing of the timing loop at ``kp`` 6 or 7 after the hand-over. Each starts 0.27 to 0.32 symbol off, well short of half a symbol. Four slip once at symbol 64 and seed 9 from start phase 15 does not slip. At 920 LSB the pull-in at ``kp`` 3 with ``s`` held is slow, and they are still 0.080 to 0.102 symbol off at symbol 384. Of the 288 channels at 0x87, 7.15 Msym/s and 920 LSB for each sign of the rate offset, only 7 (+100 ppm) and 8 (-100 ppm) are more than 0.07 symbol off there. ``ki + 2`` from symbol 385 still takes that error for a rate, so ``s`` ends acquisition 14 to 20 LSB past the rate offset and winds up further to symbol 576 while ``kp`` 4 pulls the timing in. The timing then swings through the centre to 0.041 to 0.053 symbol on the other side between symbols 700 and 1,000, where ``kp`` reaches 6 and 7, and the first wrong decisions come there (8 to 32 per channel). At symbol 1,024 ``s`` is 14 to 19 LSB on the other side of the rate offset. The settled loop, at ``kp`` 6 or 7 and ``ki`` 9, rings from there with a period of about 640 symbols and hardly decays by symbol 2,500. The last wrong decisions of every channel fall near ring peaks, at 0.032 to 0.043 symbol. Seed 1 is the mildest, and a single wrong decision at symbol 1,608, at +0.032 symbol, puts its lock past 1,500.

None of the five is a carrier or decision-directed loss. The decisions stay upright, and from symbol 513 on the mean phase error of every 64-symbol block against the sent points stays within 2.4 degrees. The strobes keep their symbol from 513 on, so there is no late slip either. Release 1.1 loses the same channels, with ``s`` 46 to 65 LSB off at symbol 512 and a ring of 0.08 to 0.11 symbol late in the run.

Two variants
~~~~~~~~~~~~

The decay rate of a PI loop's ring is set by its proportional gain alone, so the ring at ``kp`` 7 decays about four times more slowly than at ``kp`` 5 (linear loop). A further ``ki`` step therefore does not help after symbol 1,024. The count is held at 1,024 in the model and in the RTL, so the only freedom left in this schedule is to keep ``kp`` low for longer before symbol 1,025. We tried two block lengths through ``TIMING_KP_STEP_SYMBOLS``, both with ``ki + 2`` kept to symbol 1,024:

- 512 symbols: ``kp`` at most 4 from symbol 513 to 1,024 and the written ``kp`` from 1,025
- 256 symbols: ``kp`` at most 4 from symbol 513, 5 from 769 and the written ``kp`` from 1,025

No model code was changed, so the defaults were not run again, and the release 1.1 column is that of the table above. The same cells as there, each giving the channels not locked within 1,500 symbols, those of them that release 1.1 locks in brackets, and the latest lock:

.. list-table::
   :header-rows: 1

   * - ``TIMING_GAIN``, Msym/s
     - Release 1.1
     - ``ki + 2`` to 1,024, 128
     - ``ki + 2`` to 1,024, 256
     - ``ki + 2`` to 1,024, 512
   * - 0x85, 7.15
     - 11, 1,495
     - 0, 959
     - 0, 959
     - 0, 923
   * - 0x85, 4.0
     - 0, 1,148
     - 0, 780
     - 0, 515
     - 0, 515
   * - 0x86, 7.15
     - 54, 1,495
     - 1 (0), 1,304
     - 0, 959
     - 0, 923
   * - 0x86, 4.0
     - 7, 1,438
     - 0, 906
     - 0, 515
     - 0, 515
   * - 0x87, 7.15
     - 122, 1,495
     - 4 (0), 1,006
     - 1 (0), 923
     - 0, 923
   * - 0x87, 4.0
     - 55, 1,422
     - 0, 906
     - 0, 515
     - 0, 515
   * - 0x93, 7.15
     - 0, 928
     - 0, 804
     - 0, 804
     - 0, 804
   * - 0x93, 4.0
     - 0, 515
     - 0, 537
     - 0, 537
     - 0, 537
   * - All 9,216
     - 249
     - 5 (0)
     - 1 (0)
     - 0

The 256-symbol run took 421 s and the 512-symbol run 409 s. The channel that the 256-symbol form still loses is 0x87, +100 ppm, seed 9, start phase 29 (lock 1,950), which release 1.1 also loses (lock 2,500). At 0x93 the ``kp`` limit does not act, so those cells are the same in all three forms. With 512-symbol blocks every channel written with ``kp`` 5 to 7 runs the same up to symbol 1,024, so 0x85, 0x86 and 0x87 give the same lock for every channel that locks by then.

With 512-symbol blocks the five traced channels lock at 847, 923, 505, 923 and 923. Up to symbol 640 they run as in the 128-symbol form, and the swing between symbols 700 and 1,000 is still there (largest 0.037 to 0.048 symbol, up to 13 wrong decisions). ``s`` at symbol 1,024 is +5.5 against -6.4 for seed 1 and -1.8 to -4.9 against +6.6 for seed 9, and the ring from symbol 1,500 on is at most 0.020 to 0.028 symbol with no wrong decision after symbol 1,024.

The 512-symbol form was also run through the other checks that the 128-symbol form had, and both forms were run on the draws of R6.1.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ki + 2`` to 1,024, 128
     - ``ki + 2`` to 1,024, 512
   * - ``python3 model/reference.py``, 24 channels
     - 0 failed
     - 0 failed, every line as with 128
   * - Restart sweep of ``loop_gains``, 200 positions
     - 0 late, latest 777, smallest margin from symbol 1,500 on 71 LSB
     - 0 late, latest 694, smallest margin 72 LSB
   * - Not locked of 40 at start phase 15, 0x85, 0x86, 0x87
     - 0, 0, 1, latest 1,060 (see Draws of R6.1)
     - 0, 0, 0, latest 1,060
   * - Not locked of 1,280 over 32 start phases, 0x85, 0x86, 0x87
     - 1, 5, 10, latest 1,203, 1,060, 1,461
     - 1, 1, 1, latest 1,060

The one draw that the 512-symbol form loses over the 32 start phases is seed 28 from start phase 4 (never at 0x85 and 0x86, 2,504 at 0x87), and it is a carrier loss. Its timing swings to -0.047 symbol between symbols 705 and 960, as in the 128-symbol form, and gives 25 wrong decisions in the block from symbol 705. The carrier loop follows them to about 24 degrees off in the blocks from symbol 897 to 1,024. ``f`` swings from -8,650 to +6,700 and at the ends of the later 64-symbol blocks stays between 2,600 and 6,700, where +50 Hz needs about 117, so ``theta`` turns by about 0.1 degree a symbol to the end of the run while the timing stays within 0.023 symbol. The 128-symbol form goes through the same excursion but recovers and locks at 1,203 at 0x85, and loses the draw at 0x86 and 0x87 (2,449 and 2,469). Release 1.1 never locks it at 0x85.

Holding ``kp`` at 4 to symbol 1,024 therefore removes the five timing losses without a new loss in the grid. It does not remove the swing inside the ramp, which comes from ``s`` wound up at symbol 576 and can still start a carrier loss, so R6.2 stays as it is. In the RTL form of the trial the limit would take bit 9 of the symbol count in place of the 128-symbol block. No RTL was written for it.

The runs, all with 4 processes, in addition to ``model/trace_channel.py``::

    python3 model/timing_phase_sweep.py --out build/model/timing_phase_ki2to1024_<steps> --seeds 1 2 3 4 5 6 7 8 9 --processes 4 \
      --set TIMING_KI_EXTRA=2 --set TIMING_KI_EXTRA_LAST=1024 --set TIMING_KP_STEP_SYMBOLS=<steps>       # 128, 256, 512
    python3 model/reference.py <settings>                                                             # 128 and 512, and the defaults
    python3 model/restart_sweep.py loop_gains 20000 200 --step 8 --processes 4 <settings>              # 128 and 512
    python3 model/timing_phase_sweep.py --out build/model/r61_draws_ki2to1024_512 --rates 7.15 --ppm 100 --levels 920 \
      --timing-gain 0x85 0x86 0x87 --seeds 1 ... 40 --start-phases 15 --processes 4 <settings, 512>
    python3 model/timing_phase_sweep.py --out build/model/r61_draws_phases_ki2to1024_<steps> --rates 7.15 --ppm 100 --levels 920 \
      --timing-gain 0x85 0x86 0x87 --seeds 1 ... 40 --processes 4 <settings>                          # 128 and 512

Not done:

- The defaults were not run again, since no model code changed.
- The 256-symbol form was run through the timing phase sweep only, and its lost channel was traced only for its lock, ``s`` at symbol 1,024 (-8.5 LSB) and largest late timing error (0.041 symbol).
- Release 1.1 was traced on seed 28 from start phase 4 at 0x85 only.
- ``make model-repeats``, ``make model-low-level``, the weak draw, the acquisition sweep and 64-QAM were not run with either variant, and the settled margins at 920 LSB were not compared.
- The carrier loss of seed 28 and the reason ``f`` stays near 5,000 were not traced further.
- No RTL was changed or simulated.

Not run or open
---------------

- The review's own 40 draws are not reproduced, and the substitute set is described above.
- The 5 channels that the last form still loses are traced under The five channels still lost, and the carrier loss of the 512-symbol form on seed 28 is open.
- ``make model-low-level``, the weak draw and the acquisition sweep over the whole circle were not run with the trial settings, and the timing phase sweep covers 256-QAM only.
- No bench run, gate-level simulation or timing analysis was made on the changed RTL, and the ECO flow was not tried with it.
