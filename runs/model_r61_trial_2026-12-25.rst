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

Not run or open
---------------

- The review's own 40 draws are not reproduced, and the substitute set is described above.
- The 5 channels that the last form still loses (7.15 Msym/s, 920 LSB, 0x86 and 0x87, seeds 1 and 9) were not traced. The R6.1 draw is one of them at 0x87.
- ``make model-low-level``, the weak draw and the acquisition sweep over the whole circle were not run with the trial settings, and the timing phase sweep covers 256-QAM only.
- No bench run, gate-level simulation or timing analysis was made on the changed RTL, and the ECO flow was not tried with it.
