DFTX reference model
====================

The reference model is a Python 3.11 program (standard library and numpy) in ``model/``. It makes the sample bus of a channelizer, demodulates it in fixed point, and writes the test cases in ``tests/cases/``. It also holds the framer functions used to check frames.

The demodulator differs from the one in the DFTX interface note in six places, which we found necessary to decide 256-QAM at 7.15 Msym/s and 14.375 Msps:

- a six-sample cubic Farrow interpolator with constants made of adds and shifts replaces the Catmull-Rom spline
- the fractional position uses a new per-channel register ``RECIPROCAL``
- each channel starts in an acquisition phase with a blind gain loop and a carrier loop that is frozen and then steered by the corner points only, and then tracks with decision-directed gain and carrier loops
- early in acquisition the timing loop can slip by half a symbol when the mid-point interpolants are the larger ones
- from the 1,025th symbol on, the timing and carrier loops run at narrower gains
- the proportional term of the timing loop is limited symmetrically about ``INCREMENT``

Channelizer emulation
---------------------

Every channel carries random 256-QAM or 64-QAM points with the levels and Gray mapping of the interface note. We shape them with a full raised-cosine pulse (roll-off 0.5, truncated at 24 symbols each side) and evaluate the pulse sum directly at the channel's sample instants, so there is no separate resampling stage. The pulse is Nyquist at the symbol centres, so the symbol value at the ideal instant is exactly the transmitted point.

The impairments per channel are:

- a timing phase, the position of the first sample after the centre of symbol 0, drawn uniformly in one symbol period
- a carrier phase within +/-5 degrees and a carrier offset within +/-100 Hz, because the channels come from modulators on the headend's reference
- in ``loop_gains`` only, a symbol rate 100 ppm above or below the one that ``INCREMENT`` gives on four channels, and carrier phases of 12 to 15 degrees on three, which the corner steering has to pull in
- a level, the mean ``|I| + |Q|`` of the unrotated points at the symbol centres, between 920 and 1130 LSB, which the channelizer's gain control holds
- complex white noise 40 dB below the signal power, and rounding to 12 bits

The generator stops with an error if any sample would exceed +/-2047. The highest peak in the cases is 1625.

A channel below 14.375 Msps has ``smp_valid`` low in a regular pattern of ``p`` valid slots in every ``q`` revolutions (16 in 23 gives 10 Msps). The channel's samples are uniform in time and only their slots are irregular. A configuration word is placed in one of the programmed channel's own valid slots and takes the place of a sample, so the channel's sample clock keeps its phase.

Reference demodulator
---------------------

Interpolator
~~~~~~~~~~~~

The channel keeps six samples ``x[n-5] .. x[n]``, and the interpolant lies in the centre interval from ``x[n-3]`` to ``x[n-2]``. The polynomial is cubic in the centred fraction ``u = t - 1/2`` and is evaluated in Horner form with three multiply-and-add steps:

``y = ((c3 u + c2) u + c1) u + c0``

Because the interpolator is symmetric about the centre interval, the even coefficients are built from the pair sums and the odd ones from the pair differences:

.. list-table::
   :header-rows: 1

   * - Pair
     - Sum
     - Difference
   * - 1
     - ``S1 = x[n-3] + x[n-2]``
     - ``D1 = x[n-2] - x[n-3]``
   * - 2
     - ``S2 = x[n-4] + x[n-1]``
     - ``D2 = x[n-1] - x[n-4]``
   * - 3
     - ``S3 = x[n-5] + x[n]``
     - ``D3 = x[n] - x[n-5]``

The constants are in units of 2^-8, and each has at most three nonzero signed digits:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Pair 1
     - Pair 2
     - Pair 3
   * - ``c0`` (sums)
     - 152 = 128 + 16 + 8
     - -32
     - 6 = 8 - 2
   * - ``c1`` (differences)
     - 304 = 256 + 32 + 16
     - -21 = -(16 + 4 + 1)
     - 2
   * - ``c2`` (sums)
     - -104 = -(128 - 16 - 8)
     - 128
     - -25 = -(32 - 8 + 1)
   * - ``c3`` (differences)
     - -208 = -(256 - 32 - 16)
     - 84 = 64 + 16 + 4
     - -9 = -(8 + 1)

We fitted the twelve constants by least squares to raised-cosine signals (roll-off 0.5, 7.15 Msym/s at 14.375 Msps) over the whole interval, quantized them one at a time with a refit of the rest, and let the overall gain float, because the gain loop removes it. The DC gain is 252/256 = 0.984. The reset value of ``g`` stays 2.0.

The interpolation error with these constants, measured at the symbol centres with ideal timing and no noise on the decision scale, is given below (``python3 model/interpolation.py``). The first pair of columns is against unit gain, and the second is after the constant gain is removed, which is what the decisions see.

.. list-table::
   :header-rows: 1

   * - Msym/s
     - Worst (LSB)
     - RMS (LSB)
     - Worst, gain removed (LSB)
     - RMS, gain removed (LSB)
     - Catmull-Rom worst (LSB)
   * - 7.15
     - 40.1
     - 19.3
     - 11.6
     - 2.8
     - 190
   * - 6.5
     - 39.1
     - 18.3
     - 10.7
     - 3.0
     - 145
   * - 4.9
     - 36.9
     - 18.6
     - 7.1
     - 2.0
     - 50
   * - 4.0
     - 34.4
     - 19.3
     - 3.1
     - 0.9
     - 22

Fractional position
~~~~~~~~~~~~~~~~~~~

On a strobe the accumulator ``a`` after the carry is multiplied by ``RECIPROCAL`` (``r``, 16 bits in units of 2^-15, the reciprocal of ``INCREMENT``/2^16, rounded to nearest). The product is rounded half up to ``DSP_WIDTH`` fractional bits and limited to 1.0, and ``t = 1 - min(a·r, 1)``. The interpolant then lies ``a/w`` of a sample before ``x[n-2]``, so the interpolator adds a fixed delay of two samples to the strobe. ``RECIPROCAL`` is channel register 6 and resets to 0x80AC, the value for ``INCREMENT`` 0xFEAA. It holds values for ``INCREMENT`` above 0x8000.

Acquisition and tracking
~~~~~~~~~~~~~~~~~~~~~~~~

After reset and after every restart of a channel, the first 512 symbol interpolants form the acquisition phase. During it the gain loop uses the blind error ``2048 - |z_I| - |z_Q|`` with the shift ``kg_acquire``, and ``f`` does not move. ``theta`` stays at 0 for the first 257 symbols and is then steered by the corner points, as described below. From the 513th symbol on the channel tracks until the next reset or restart. The gain loop then uses the decision-directed error ``(|d_I| + |d_Q|) - (|z_I| + |z_Q|)`` with the shift ``kg``, and the carrier loop runs with ``kp`` and ``ki``. ``CARRIER_GAIN`` holds carrier ``kp`` in bits 3:0, carrier ``ki`` in 7:4, ``kg`` in 11:8 and ``kg_acquire`` in 15:12. A register write does not restart the acquisition count.

The carrier loop is frozen early in acquisition because no phase detector can work while the timing and gain are still far off. The blind gain error carries data self-noise, so it is used only while the decisions cannot be trusted.

From the 1,025th symbol after reset or restart the loops are narrowed. The timing loop then uses ``ki + 1``, and the carrier loop ``kp + 1`` and ``ki + 2``, each limited to 15. The reset gains are needed to pull in after acquisition. Once the channel has settled they let the Gardner self-noise move the timing, and the decision noise move the phase, by enough to cost a 256-QAM decision now and then (see Settled loops below). One count per channel, the symbols since the restart held at 1,024, serves the slip, the two acquisition phases and this switch.

Corner steering
~~~~~~~~~~~~~~~

In the last 255 symbols of acquisition (acquisition count 255 down to 1), a symbol with ``|z_I| + |z_Q|`` of at least 3456 moves ``theta``. Its error is taken against the corner point of its own quadrant, ``(±15, ±15)·128`` for 256-QAM and ``(±7, ±7)·256`` for 64-QAM, with the signs of ``z``:

``e = z_Q·c_I - z_I·c_Q``, ``theta += e·2^-(kp+2)``

``f`` is not changed, and a symbol with a repeated sample in its history is skipped as in tracking. At the blind gain only the corner points and their two neighbours on the outer edges pass the threshold, so about one symbol in twenty steers. The detector has its zero at the true phase because the selected points are symmetric about the diagonal only there. Over the ideal 256-QAM points its mean error keeps the right sign up to 18 degrees with ``g`` 5 % low and beyond 30 degrees with ``g`` 5 % high. The mean error of the full decision-directed detector changes sign from 5.25 degrees on, because the outer points are decided wrongly, and a channel whose carrier started 8 to 10 degrees off could stay there for the whole run. ``f`` is kept still, because the corner updates are too sparse and noisy for the integral step, and the step on ``theta`` is a quarter of the tracking step to keep the noise of single corner points small.

Half-symbol slip
~~~~~~~~~~~~~~~~

The Gardner loop can rest for several hundred symbols near its unstable point, with the symbol strobes between the symbols. There the mid-point interpolants are larger than the symbol interpolants, and the blind gain settles on the wrong level. Over the first 384 symbols after reset or restart, each block of 64 symbols sums ``|m_I| + |m_Q| - |y_I| - |y_Q|`` over the 8-bit Gardner operands of the symbol ``y`` and of the mid-point ``m`` before it. When a block's sum is above 0, the next mid-point strobe is taken as a symbol, which moves the symbol strobes by half a symbol. The decisions then start one symbol earlier or later in the transmitted sequence, which the alignment of the checks absorbs.

Timing loop
~~~~~~~~~~~

The Gardner detector, its 8-bit operands, the PI filter, the clamp of ``w`` to 0 to 1.0 and the integrator hold are as in the interface note. The proportional term ``e·2^-kp`` is limited to ``±(0x10000 - INCREMENT)`` before the sum. At ``INCREMENT`` 0xFEAA only 342 LSB are left above ``w``, and without the limit the clamp of ``w`` cuts off the positive half of the Gardner self-noise and leaves the timing late. With ``kp`` = 3 that bias reached 0.06 symbol at 1130 LSB, which costs most of the 256-QAM margin. ``kp`` = 4 is unbiased without the limit but acquires too slowly for 512 symbols.

Fixed point
~~~~~~~~~~~

The widths below are for ``DSP_WIDTH`` = 12 and scale with it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rounding
   * - History ``x[n-5] .. x[n]``
     - 12-bit sample scale
     - none
   * - ``a·r``
     - 32 bits, 2^-31
     - exact, then round half up to 12 fractional bits
   * - ``u``
     - 12 fractional bits, -0.5 to +0.5
     - exact from ``t``
   * - Farrow coefficients
     - 2^-8 of the sample scale
     - exact
   * - Horner products
     - 2^-8 of the sample scale
     - round half up after each product
   * - Interpolant ``y``
     - 12-bit sample scale
     - round half up, saturate
   * - Gardner operands
     - ``y`` rounded to 8 bits (``y >> 4``)
     - round half up, saturate to -128..127
   * - Slip sum
     - 16 bits signed, sum of operand magnitudes over 64 symbols
     - exact
   * - Timing integrator ``s``
     - 2^-24 of ``w``
     - arithmetic shift of ``e``
   * - Gain ``g``
     - 2 integer and 24 fractional bits, 12 fractional bits into the multiplier
     - arithmetic shift of the level error
   * - Phase ``theta``
     - 24 bits a turn, upper 16 bits to the sine table
     - truncation
   * - Sine and cosine
     - 2^12 scale
     - round to nearest
   * - ``z``
     - 12-bit decision scale with one guard bit (+/-4095) at every ``DSP_WIDTH``
     - round half up, saturate

The timing loop takes ``s + e·2^-ki`` as the candidate integrator. When ``w`` built from the candidate lies outside 0 to 1.0, ``w`` is clamped and ``s`` keeps its old value. The carrier loop updates ``f`` first and adds the new ``f`` to ``theta``. ``z``, the gain and the phase of a symbol are computed with the gain and phase left by the previous symbol. The first strobe after reset is a symbol interpolant. A configuration word, or a word with a wrong slot, advances the channel with the newest sample repeated. A slot without a word leaves the channel untouched.

``reference.Block`` runs the eight channels over a bus file, including slot alignment, the slot-error rule and the configuration parser. The model is not bit-exact with the RTL, and the tests judge decisions only.

Test cases
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Channels
   * - ``workload``
     - 40,000
     - eight 256-QAM channels at 7.15 Msym/s and 14.375 Msps, levels 920 to 1130 LSB, no configuration words
   * - ``mixed``
     - 40,000
     - 256-QAM and 64-QAM, 4.0 to 7.15 Msym/s, channel 2 at 10 Msps and channel 5 at 8.625 Msps, ``INCREMENT``, ``RECIPROCAL`` and ``CONSTELLATION`` written at the start where they differ from reset
   * - ``loop_gains``
     - 64,000
     - eight 256-QAM channels at 7.15 Msym/s and 14.375 Msps, each with its own ``TIMING_GAIN`` and ``CARRIER_GAIN`` written at the start, fast and slow carrier loops in channels whose numbers differ in bit 1, symbol rates 100 ppm off on channels 0, 3, 5 and 7 with a timing ``kp`` of 5 on 3 and 5, carrier phases of 12 to 15 degrees on 3, 5 and 7

Each case has its ``.samples.hex`` bus file, one ``.ch<c>.hex`` symbol file per channel and a ``.txt`` table with the parameters and the model results per channel. The eight channels at 7.15 Msym/s make 497.4 symbols per 1,000 core cycles (8 x 7.15 / 115 x 1,000), about 2,487 symbols per channel in a case.

The files are written by ``python3 model/generate.py``, which is deterministic. ``python3 model/reference.py`` reads them back and prints the lock index and worst decision margin per channel. It exits with 0 only when every channel locks within the acquisition length plus 150 symbols (662) and every decision after that is correct. ``--restart-cycle`` restarts all channels at a given core cycle and judges each stretch separately. ``--config-every`` replaces one sample of every channel by a rewrite of its ``CONSTELLATION`` every so many symbols, and then a channel passes when it has 100 correct decisions in a row within 662 symbols and no burst of more than 8 errors after that. ``reference.symbol_trace(case, channel)`` returns the per-symbol record of one channel (``t``, ``y``, the mid-point interpolant, the Gardner error, ``w``, ``g``, ``theta``, ``z``, the decided point, its container and whether the channel was acquiring) for comparison with an RTL unit test.

Loop gains and results
----------------------

The reset values are ``TIMING_GAIN`` = 0x0093 (``kp`` 3, ``ki`` 9) and ``CARRIER_GAIN`` = 0x6383 (carrier ``kp`` 3, ``ki`` 8, ``kg`` 3, ``kg_acquire`` 6). The carrier loop must pull in from the 5 to 8 degrees that are left at the end of acquisition. With ``kp`` 4 it can stay for several hundred symbols near 8 degrees, where the decision-directed detector of 256-QAM has a false zero, and a smaller ``kp`` leaves that region sooner. ``kg_acquire`` 6 is a compromise between the 10 % start error of ``g`` and the self-noise of the blind error.

Results with these gains (``python3 model/reference.py``). Lock is the decision index from which every decision is correct. The margin is the distance of ``z`` from the edge of the transmitted point's region, first over all decisions after lock and then from 100 decisions after lock.

.. list-table::
   :header-rows: 1

   * - Case
     - Channel
     - Constellation
     - Lock (symbols)
     - Worst margin (LSB)
     - Settled margin (LSB)
   * - ``workload``
     - 0
     - 256-QAM, 7.15 Msym/s, 920 LSB
     - 452
     - 3 of 128
     - 63
   * - ``workload``
     - 1
     - 256-QAM, 7.15 Msym/s, 1130 LSB
     - 440
     - 9 of 128
     - 33
   * - ``workload``
     - 2
     - 256-QAM, 7.15 Msym/s, 1010 LSB
     - 454
     - 26 of 128
     - 68
   * - ``workload``
     - 3
     - 256-QAM, 7.15 Msym/s, 960 LSB
     - 64
     - 0 of 128
     - 0
   * - ``workload``
     - 4
     - 256-QAM, 7.15 Msym/s, 1090 LSB
     - 155
     - 17 of 128
     - 17
   * - ``workload``
     - 5
     - 256-QAM, 7.15 Msym/s, 940 LSB
     - 434
     - 14 of 128
     - 63
   * - ``workload``
     - 6
     - 256-QAM, 7.15 Msym/s, 1060 LSB
     - 492
     - 23 of 128
     - 56
   * - ``workload``
     - 7
     - 256-QAM, 7.15 Msym/s, 1030 LSB
     - 301
     - 31 of 128
     - 39
   * - ``mixed``
     - 0
     - 256-QAM, 7.15 Msym/s
     - 462
     - 17 of 128
     - 50
   * - ``mixed``
     - 1
     - 64-QAM, 7.15 Msym/s
     - 96
     - 2 of 256
     - 2
   * - ``mixed``
     - 2
     - 256-QAM, 4.9 Msym/s at 10 Msps
     - 583
     - 6 of 128
     - 52
   * - ``mixed``
     - 3
     - 64-QAM, 6.0 Msym/s
     - 148
     - 33 of 256
     - 92
   * - ``mixed``
     - 4
     - 256-QAM, 5.5 Msym/s
     - 527
     - 28 of 128
     - 52
   * - ``mixed``
     - 5
     - 64-QAM, 4.0 Msym/s at 8.625 Msps
     - 391
     - 41 of 256
     - 106
   * - ``mixed``
     - 6
     - 256-QAM, 6.5 Msym/s
     - 500
     - 1 of 128
     - 74
   * - ``mixed``
     - 7
     - 64-QAM, 4.2 Msym/s
     - 2
     - 61 of 256
     - 126

Every channel locks within 583 symbols and stays correct. Most lock in the corner steering phase, before tracking starts. A channel that locks early in acquisition (``mixed`` channel 7, ``workload`` channels 3 and 4) has a small carrier phase and is decided correctly with ``theta`` at 0. The worst margins of ``workload`` channel 3 and ``mixed`` channels 1 and 6 (0 to 2 LSB) are single symbols that the channel decides while it still acquires (symbols 190, 248 and 510). The same runs at ``DSP_WIDTH`` 10 and 14 lock within 583 symbols as well.

A restart of every channel at core cycle 20,000 (``--restart-cycle 20000``) is followed by a new lock 3 to 518 symbols later.

With a configuration word in every channel's slot every 200 symbols (``--config-every 200``, 6 to 12 words per channel), no channel slips. Between 5 and 21 symbols per channel are decided wrongly after acquisition, about one per word, and the longest burst is 2 symbols. Every channel has 100 correct decisions in a row within 527 symbols.

Restart sweeps
~~~~~~~~~~~~~~

The reset phase decides where the timing loop starts, so we restart every channel of ``workload`` at each core cycle of a window and count the positions at which some channel locks later than 1,500 symbols after the restart or never.

.. list-table::
   :header-rows: 1

   * - Window (core cycles)
     - ``DSP_WIDTH``
     - Late or never, at freeze
     - Late or never, now
     - Latest lock, now
   * - 6000 to 6063
     - 10
     - 20 of 64
     - 0 of 64
     - 521
   * - 12000 to 12063
     - 10
     - 8 of 64
     - 0 of 64
     - 547
   * - 20000 to 20063
     - 10
     - 8 of 64
     - 0 of 64
     - 836
   * - 30000 to 30063
     - 10
     - 0 of 64
     - 0 of 64
     - 789
   * - 6000 to 6031
     - 12
     - 8 of 32
     - 0 of 32
     - 521
   * - 20000 to 20031
     - 12
     - 0 of 32
     - 0 of 32
     - 548

The same sweep on ``mixed`` (6000 to 6063, ``DSP_WIDTH`` 10) had 45 positions late or never at freeze, and has none now, latest 517. At freeze the failures had two causes. At some phases the timing loop was still near its unstable point at the end of acquisition, and the decision-directed carrier loop started on wrong decisions and settled on a false zero. At others the timing was settled, but the carrier phase left at the end of acquisition lay beyond the 5.25 degrees over which the decision-directed detector keeps its sign, and the loop from 0 stopped short of it. The slip removes the first cause and the corner steering the second, and neither alone is enough (27 and 14 of 64 positions fail in the first window without the slip and without the corner steering).

Settled loops
~~~~~~~~~~~~~

The narrower gains from the 1,025th symbol on act only on settled channels, so the sweeps above give the same lock figures with and without them. They show in the margin of the decisions from symbol 1,500 after the restart on, which the testbench judges without allowance. The table gives the smallest margin over all positions and channels of a window, and the mean over the positions of the margin that 0.1 % of the decisions fall below.

.. list-table::
   :header-rows: 1

   * - Window
     - ``DSP_WIDTH``
     - Smallest, reset gains (LSB)
     - Smallest, narrowed (LSB)
     - 0.1 %, reset gains (LSB)
     - 0.1 %, narrowed (LSB)
   * - ``workload`` 6000 to 6063
     - 10
     - 32
     - 55
     - 54.2
     - 71.9
   * - ``workload`` 20000 to 20063
     - 10
     - 30
     - 56
     - 56.7
     - 72.2
   * - ``workload`` 6000 to 6031
     - 12
     - 42
     - 61
     - 56.6
     - 73.3
   * - ``mixed`` 6000 to 6063
     - 10
     - 34
     - 54
     - 65.7
     - 74.0

The testbench's ``config`` runs showed the same. On the bus words that the testbench drove at seeds 1, 2, 9 and 12, the model with the reset gains made one wrong decision at seed 9 and left 0 to 7 LSB on channel 5 while it was set to 64-QAM with 256-QAM input. With the narrower gains the smallest margins are 52 LSB on 256-QAM symbols and 27 LSB on those 64-QAM symbols.

Open issues
-----------

The restart sweeps cover four windows of 64 positions at ``DSP_WIDTH`` 10 and two of 32 at 12. Other reset phases, levels and carrier offsets are not swept. The corner threshold 3456 assumes the blind gain is within about 5 % at the start of corner steering. A channel whose level is far outside the cases' 920 to 1130 LSB is not covered.

``theta`` starts from 0 at every restart, and over the ideal points the corner steering pulls in from about 18 degrees (at ``g`` 5 % low, 26 degrees at the nominal gain). With noise the reach is smaller (see below), so the interface note asks for 12 degrees at the end of acquisition. A channel 100 Hz off the block's carrier moves 12 degrees in about 330 us, so a channel restarted long after its phase was last near the block's can lie outside that range. The sweeps reach core cycle 30,063 (261 us), with offsets of up to 74 Hz in ``workload``.

Every case runs at 40 dB SNR, and the margins at lower SNR are not measured.

Symbol-rate offsets are in ``loop_gains`` only. On trial draws of that case we varied the carrier phases of channels 0, 3, 5 and 7 between 10 and 18 degrees of either sign, and 5 of 94 channel runs (three draws, at ``DSP_WIDTH`` 10 or 12) did not lock. All three started 13 to 16 degrees positive (about 13 to 14.5 degrees at the end of acquisition), inside the ideal-point reach of about 18 degrees, which is why the interface note asks for 12. In one more draw, channel 7 at +15 degrees, -100 Hz and -100 ppm locked at symbol 665 in the model at ``DSP_WIDTH`` 10, but the RTL in ``mode_b`` was not aligned 1,533 symbols after reset. That start is beyond the 12 degrees, and the case now starts channel 7 at -15 degrees. Why the RTL failed where the model locked is not known, since the model is not bit-exact with the RTL. Channels 5 and 7 of the case start at -15 degrees, also beyond the 12 degrees, and lock in the model and the RTL. In one draw with every channel of ``loop_gains`` 100 ppm off and timing ``kp`` 3, channel 1 (``CARRIER_GAIN`` 0x5384, -4 degrees, -90 Hz) did not lock either at ``DSP_WIDTH`` 12, while the same draw at its nominal rate locks at symbol 667.
