DFTX reference model
====================

The reference model is a Python 3.11 program (standard library and numpy) in ``model/``. It makes the sample bus of a channelizer, demodulates it in fixed point, and writes the test cases in ``tests/cases/``. It also holds the framer functions used to check frames.

The demodulator differs from the one in the DFTX interface note in six places, which we found necessary to decide 256-QAM at 7.15 Msym/s and 14.375 Msps:

- a six-sample cubic Farrow interpolator with constants made of adds and shifts replaces the Catmull-Rom spline
- the fractional position uses a new per-channel register ``RECIPROCAL``
- each channel starts in an acquisition phase with a blind gain loop and a carrier phase that only the points on the outer rings steer, hands over to decision-directed gain and carrier loops in a stage where doubtful decisions are left out and the outer rings still steer, and then tracks
- early in acquisition the timing loop can slip by half a symbol when the mid-point interpolants are larger than the symbol interpolants by a margin
- from the 1,025th symbol on, the timing and carrier loops run at narrower gains, and the timing loop narrows again from the 2,049th
- the proportional term of the timing loop is limited symmetrically about ``INCREMENT``

Channelizer emulation
---------------------

Every channel carries random 256-QAM or 64-QAM points with the levels and Gray mapping of the interface note. We shape them with a full raised-cosine pulse (roll-off 0.5, truncated at 24 symbols each side) and evaluate the pulse sum directly at the channel's sample instants, so there is no separate resampling stage. The pulse is Nyquist at the symbol centres, so the symbol value at the ideal instant is exactly the transmitted point.

The impairments per channel are:

- a timing phase, the position of the first sample after the centre of symbol 0, drawn uniformly in one symbol period
- a carrier phase within +/-5 degrees and a carrier offset within +/-100 Hz, because the channels come from modulators on the headend's reference
- in ``loop_gains`` only, a symbol rate 100 ppm above or below the one that ``INCREMENT`` gives on four channels, and carrier phases of 12 to 15 degrees on three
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

After reset and after every restart of a channel, the first 512 symbol interpolants form the acquisition phase. During it the gain loop uses the blind error ``2048 - |z_I| - |z_Q|`` with the shift ``kg_acquire``, ``f`` does not move, and only the points on the outer rings move ``theta``, as described below. From the 513th symbol on the gain loop uses the decision-directed error ``(|d_I| + |d_Q|) - (|z_I| + |z_Q|)`` with the shift ``kg``, and the carrier loop runs with ``kp`` and ``ki``. Symbols 513 to 1,024 form the hand-over stage, in which doubtful decisions are left out (see Hand-over stage). From the 1,025th symbol on the channel tracks on every decision until the next reset or restart. ``CARRIER_GAIN`` holds carrier ``kp`` in bits 3:0, carrier ``ki`` in 7:4, ``kg`` in 11:8 and ``kg_acquire`` in 15:12. A register write does not restart the acquisition count.

The decision-directed carrier loop waits for the end of acquisition, because its detector cannot work while the timing, gain and phase are still far off. The blind gain error carries data self-noise, so it is used only while the decisions cannot be trusted.

From the 1,025th symbol after reset or restart the loops are narrowed. The carrier loop then uses ``kp + 1`` and ``ki + 2``, each limited to 15. The timing loop raises ``kp`` to at least 4 and uses ``ki + 1``, and from the 2,049th symbol it raises a ``kp`` below 5 to 5 and uses ``ki + 2`` (limited to 15). At the reset gains that is ``kp`` 4 and ``ki`` 10, then ``kp`` 5 and ``ki`` 11. The reset gains are needed to pull in during the hand-over stage. Once the channel has settled they let the Gardner self-noise move the timing, and the decision noise move the phase, by enough to cost a 256-QAM decision now and then (see Settled loops below). One count per channel, the symbols since the restart held at 2,048, serves the slip, the two steering stages, the hand-over stage and both steps.

Ring steering
~~~~~~~~~~~~~

Every symbol of acquisition (acquisition count 512 down to 1) whose ``z`` lies on one of the outer rings moves ``theta``. The ring test uses the squared magnitude of ``z`` from operands truncated to 8 bits:

``a_I = |z_I| >> 4``, ``a_Q = |z_Q| >> 4``, the symbol steers when ``a_I^2 + a_Q^2 >= P``

Its error is taken against the corner point of its own quadrant, ``(±15, ±15)·128`` for 256-QAM and ``(±7, ±7)·256`` for 64-QAM, with the signs of ``z`` (a zero counts as positive), and moves ``theta`` by an arithmetic right shift of it:

``e = z_Q·c_I - z_I·c_Q``, ``theta += e >> s``

.. list-table::
   :header-rows: 1

   * - Stage
     - Acquisition count
     - ``P``, 256-QAM
     - ``P``, 64-QAM
     - ``s``
   * - Coarse, symbols 1 to 257
     - 512 to 256
     - 19,600
     - 18,496
     - 3
   * - Fine, symbols 258 to 512
     - 255 to 1
     - 21,760
     - 20,736
     - 5

``theta`` has 24 bits a turn, and the shifted error is added modulo a turn. ``f`` is not changed, and a symbol with a repeated sample in its history is skipped as in tracking. ``z`` is limited to ±4095 at every ``DSP_WIDTH``, so ``a_I`` and ``a_Q`` lie in 0 to 255 and the sum fits in 17 bits.

The squared magnitude does not depend on ``theta``, so the same points steer at every phase, and the set that passes is symmetric about the diagonals. The mean error is therefore zero where the constellation is upright and where it is turned by 45 degrees, and everywhere else it turns ``theta`` towards the nearest multiple of 90 degrees. A channel pulls in from any start phase, and its decisions can come out turned by 90, 180 or 270 degrees. The decision-directed loop that follows has its zeros at the same multiples of 90 degrees, so the turn stays until the next reset or restart. The corner steering used before picked its points by ``|z_I| + |z_Q| >= 3456``. A corner point turned by more than about 26 degrees fell below that sum, so no symbol steered, and the decision-directed loop started outside its pull-in.

A gain error changes only which rings pass, because each ring passes as a whole. The table gives the gain, relative to the nominal one, from which each ring passes with the truncated operands.

.. list-table::
   :header-rows: 1

   * - Ring (level pairs)
     - Points
     - Radius (LSB)
     - Coarse from
     - Fine from
   * - 256-QAM (15, 15)
     - 4
     - 2715
     - 0.825
     - 0.875
   * - 256-QAM (15, 13)
     - 8
     - 2541
     - 0.885
     - 0.933
   * - 256-QAM (15, 11)
     - 8
     - 2381
     - 0.943
     - 1.000
   * - 256-QAM (13, 13)
     - 4
     - 2353
     - 0.952
     - 1.010
   * - 256-QAM (15, 9)
     - 8
     - 2239
     - 1.008
     - 1.058
   * - 64-QAM (7, 7)
     - 4
     - 2534
     - 0.866
     - 0.911
   * - 64-QAM (7, 5)
     - 8
     - 2202
     - 0.991
     - 1.050

At a level of 920 LSB the gain starts 11.6 % low, is still 5 to 9 % low after 128 symbols and 2 to 6 % low at the end of the coarse stage, which is why the coarse thresholds are lower. The blind error reads about 6 % low when a 256-QAM constellation is turned by 45 degrees (7 % for 64-QAM), so the gain then settles high and more rings pass. That adds steering symbols and self-noise but no bias, so the blind gain error is left as it is.

The coarse stage takes the full step of the reset ``kp`` to cover up to 45 degrees in its 257 symbols. The fine stage takes a quarter of it, because the (15, 11) points lie 8.75 degrees off the diagonal and a coarse step on one of them moves ``theta`` by about 2.6 degrees. The steps are fixed rather than derived from ``kp``, so that a channel set to a narrow tracking loop still pulls in within acquisition. The step is proportional only, so a carrier offset leaves ``theta`` behind the carrier. At 4.0 Msym/s a 100 Hz offset moves the carrier by 0.009 degrees a symbol, and ``theta`` ends acquisition 1.4 to 1.7 degrees behind it on average (0.8 to 1.1 degrees at 7.15 Msym/s). ``f`` is kept still, because the steering symbols are too sparse and noisy for the integral step.

Hand-over stage
~~~~~~~~~~~~~~~

The steering and the blind gain leave ``theta`` and ``g`` a little off at symbol 512, and release 1.2 then switched both loops to every decision at once. A 256-QAM channel whose ``theta`` was 4 to 7 degrees off, or whose gain was 4 to 7 % off, could then settle on a false zero of the decision-directed loops, with ``theta`` 5 to 10 degrees off, the gain several percent low and the decisions 100 to 120 LSB rms from ``z`` (15 to 25 LSB when locked), and tracking had no way back. The decisions of the outer rings are wrong beyond about 5 degrees, which turns the sign of the phase error between about 5 and 9 degrees, and the decision-directed gain error in ``|I| + |Q|`` reads a turned constellation as too large, so the gain drops and turns more decisions wrong. The two errors hold each other. The drawn channels below lost 7 of 40,000 channels this way (``DSP_WIDTH`` 10), and design review R7.1 is the same fault.

Symbols 513 to 1,024 therefore form a hand-over stage. A symbol is doubtful there when ``z_I - d_I`` or ``z_Q - d_Q`` lies outside -64 to 63 (-128 to 127 for 64-QAM), which in the RTL is two bits of ``z + 2048`` per axis. In lock nearly every decision passes, and at the false zero the wrong ones mostly fail.

- A 256-QAM symbol with ``z_I - d_I`` or ``z_Q - d_Q`` outside -128 to 127, which is a symbol outside the grid of decision regions, leaves the gain as it is, and so does a doubtful 64-QAM symbol (``GAIN_DOUBT_256`` and ``GAIN_DOUBT_64``).
- A symbol whose ``a_I^2 + a_Q^2`` reaches the fine ring threshold (21,760 for 256-QAM, 20,736 for 64-QAM), doubtful or not, takes its error against the corner of its quadrant, as in steering, and goes through the loop filter with ``kp + 2`` and ``ki + 2``, each limited to 15. The corner error keeps its sign up to 45 degrees, and ``f`` learns the carrier offset from it as well.
- Any other doubtful symbol moves neither ``f`` nor ``theta``.

The remaining symbols drive both loops as in tracking. From symbol 1,025 every decision counts and the carrier loop narrows to ``kp + 1`` and ``ki + 2``, as before.

``make model-pullin`` (``model/pullin_sweep.py``) sets ``theta`` and ``g`` at symbol 513 of 40 drawn 256-QAM channels (the drawn sweep's 256-QAM draws from seed 200,001 on, ``DSP_WIDTH`` 10) and counts the channels not locked within 1,500 symbols. Each cell of the table gives the channels of 40 not locked, for release 1.2 (``--set HANDOVER_STAGE=0``), for the first form of the stage (``--set GAIN_DOUBT_256=64``) and for release 1.3, all three on the model with the settled timing loop. Release 1.2 loses 116 of the 1,400, among them 1 to 6 in most cells 4 degrees or 4 % off. The first form of the stage loses 55, three of them with the gain set 7 % high, and release 1.3 loses 45: one at the settled gain (``theta`` set 8 degrees low) and none with the gain set 4 or 7 % high. All three lose most where the gain is set 7 % low. The gain at symbol 513 of the eight draws that the drawn sweeps lost at the hand-over lay between 6.6 % low and 7.4 % high, and how often acquisition leaves a gain 7 % low was not counted.

.. list-table::
   :header-rows: 1

   * - Gain, ``theta`` set off (degrees)
     - -12
     - -8
     - -4
     - 0
     - +4
     - +8
     - +12
   * - 0.93
     - 13, 4, 3
     - 11, 11, 5
     - 13, 9, 5
     - 5, 3, 2
     - 5, 6, 6
     - 10, 7, 9
     - 9, 5, 2
   * - 0.96
     - 4, 0, 1
     - 6, 1, 4
     - 3, 2, 3
     - 1, 0, 1
     - 2, 1, 1
     - 4, 0, 0
     - 5, 1, 2
   * - 1.00
     - 6, 1, 0
     - 4, 1, 1
     - 3, 0, 0
     - 1, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 2, 0, 0
   * - 1.04
     - 2, 0, 0
     - 3, 0, 0
     - 2, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - 1.07
     - 0, 1, 0
     - 2, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 1, 0
     - 0, 1, 0

The table was first made with a script that was not committed, on the model without the settled timing loop, and gave 109 for release 1.2 and 62 for the first form of the stage.

The slip margin (see Half-symbol slip) raises the count from 45 to 51. It changes acquisition in 8 of the 40 channels, whose first block no longer slips, and with ``--set SLIP_MARGIN_SHIFT=0 --set TRIM_KEEPS_RATE=0`` the run gives 45 again. In those channels 8 cells are lost that release 1.3 locks and 2 are locked that it loses. Four of the new losses have the gain set 7 % low, two 4 % low, and two are one channel at the settled gain (seed 200,023 with ``theta`` set 8 degrees low and 4 degrees high), which without the offsets locks at symbol 305. None is lost with the gain set 4 or 7 % high.

The blind gain through the stage, which locked every cell of this table, lost drawn channels that release 1.2 locks, all near the highest symbol rate for their sample rate: 14,095 (4.1 Msym/s at 8.625 Msps) with the fine ring threshold, whose blind gain ran 7 % high while its timing wandered, and 2,853, 3,264 and 3,526 with the coarse one, where the (15, 9) ring passes and its corner errors swung ``f`` by up to 120 millidegrees a symbol. The decision-directed gain with the doubtful symbols held locks all of them and every channel that release 1.2 lost, so we took it. Release 1.3 holds the 256-QAM gain only for symbols outside the grid, after the first form lost seed 18,692 (see Drawn channels).

Half-symbol slip
~~~~~~~~~~~~~~~~

The Gardner loop can rest for several hundred symbols near its unstable point, with the symbol strobes between the symbols. There the mid-point interpolants are larger than the symbol interpolants, and the blind gain settles on the wrong level. Over the first 384 symbols after reset or restart, each block of 64 symbols sums

``|m_I| + |m_Q| - |y_I| - |y_Q| - round((|m_I| + |m_Q| + |y_I| + |y_Q|) / 32)``

over the 8-bit Gardner operands of the symbol ``y`` and of the mid-point ``m`` before it. When a block's sum is above 0, the next mid-point strobe is taken as a symbol, which moves the symbol strobes by half a symbol. A block therefore slips only when its mid-points exceed its symbols by more than 1/32 of the sum of both, about 6 %. The decisions then start one symbol earlier or later in the transmitted sequence, which the alignment of the checks absorbs. Only the first such block slips. After it the timing lies within about 0.3 symbol of a centre, and with ``s`` held over the window (see Timing loop) the proportional term pulls it in without help, while a second slip would only undo that pull-in.

The margin keeps a block whose strobes already sit near the symbols from slipping. Release 1.3 compared the plain sum with 0 (``--set SLIP_MARGIN_SHIFT=0``), and a block of random 256-QAM data could pass that test with the strobes a tenth of a symbol from the symbols. A slip that late leaves the strobes near the unstable point with too few symbols of the window left to pull in, and the integrator released at symbol 385 takes the leftover error as a rate. The first draw of the slip replay list (see Slip sweep) slips at symbol 256 with its strobes 0.10 symbol off, is still 0.36 symbol off over symbols 321 to 384 and locks at symbol 1,679. With the margin it does not slip and locks at symbol 403.

Timing loop
~~~~~~~~~~~

The Gardner detector, its 8-bit operands, the PI filter, the clamp of ``w`` to 0 to 1.0 and the integrator hold are as in the interface note. The proportional term ``e·2^-kp`` is limited to ``±(0x10000 - INCREMENT)`` before the sum. At ``INCREMENT`` 0xFEAA only 342 LSB are left above ``w``, and without the limit the clamp of ``w`` cuts off the positive half of the Gardner self-noise and leaves the timing late. With ``kp`` = 3 that bias reached 0.06 symbol at 1130 LSB, which costs most of the 256-QAM margin. ``kp`` = 4 is unbiased without the limit but acquires too slowly for 512 symbols.

A configuration word or dropped word in the channel's slot repeats the newest sample, and every interpolant whose six-sample history holds that sample is flagged. The mid-point and the previous symbol keep their flags as long as they are stored for the Gardner error. When the symbol, the stored mid-point or the previous symbol is flagged, the error counts as 0, so ``w`` is ``INCREMENT + s`` and ``s`` does not change. Such an error carries no timing information. Taken as it comes, it can move the timing of a settled channel by up to 0.05 symbol, which the loop at the narrowed gains needs tens of symbols to remove, and it can cost decisions up to about 60 symbols after the words. Holding ``w`` at its last value instead keeps the last proportional term for these symbols and loses far more decisions. The gain loop still runs on them (see Repeated samples in acquisition).

A write of ``INCREMENT`` that the loop takes at the 386th symbol or later, once ``s`` has started to integrate, moves ``s`` by the opposite of the change, so ``INCREMENT + s`` and ``w`` stay as they were. Only the limit of ``p`` and the hold test on ``INCREMENT + s`` follow the new value. The samples do not change rate at the write. In release 1.3 (``--set TRIM_KEEPS_RATE=0``) ``w`` took the new ``INCREMENT`` while ``s`` still held the correction for the old one, so a trim was a step of rate error that only the integrator could take out, and the settled loop needs several hundred symbols for that. Up to the 385th symbol ``s`` holds no rate yet, and a write enters ``w`` directly, which the loop pulls in with the rest of acquisition. See Trims of INCREMENT for the sweep.

The timing loop acquires as follows:

- Over the first 384 symbols after reset or restart, the slip window, ``s`` is held at 0 and only the proportional term pulls in.
- Over the first 512 symbols the proportional shift is ``min(kp, 3)``. The written ``kp`` is used from the 513th symbol on, and ``ki`` as written from the 385th.
- ``s`` keeps its old value only when ``INCREMENT + s``, built from the candidate, lies outside 0 to 1.0. A ``w`` clamped at 1.0 because of the proportional term no longer holds ``s``.

The PI loop at the reset gains has a damping of about 0.3, and at ``kp`` 5 and ``ki`` 8 about 0.07 (estimates, linear loop). From a start error of 0.3 symbol the integrator charges during the pull-in and then swings the timing past the centre, so ``s`` can end acquisition far from the rate offset (see Weak draw and Restart at a timing kp of 5). With ``s`` held, the pull-in has no overshoot, and ``s`` learns the rate offset from symbol 385 with the timing near the centre. The limit of ``kp`` gives every channel the pull-in speed that acquisition was designed for, as the fixed steering steps do for ``theta``. The hold test on ``INCREMENT + s`` removes a late bias at 7.15 Msym/s. There ``p`` at ``kp`` 3 often reaches its limit of 342 LSB, and the integral step on the same symbol then takes ``w`` over 1.0. The release 1.0 test held ``s`` on exactly those symbols, which carry the largest positive errors, so ``s`` missed them and the loop settled late until the mean error made up for them.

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
   * - Ring test operands ``a_I``, ``a_Q``
     - 8 bits unsigned, ``|z| >> 4``
     - truncation
   * - Ring test sum ``a_I^2 + a_Q^2``
     - 17 bits unsigned
     - exact

The timing loop takes ``s + e·2^-ki`` as the candidate integrator, or ``s`` over the first 384 symbols, with ``e`` at 0 for a symbol whose error uses a flagged interpolant. ``w`` built from the candidate is clamped to 0 to 1.0, and ``s`` keeps its old value when ``INCREMENT`` plus the candidate lies outside that range. The carrier loop updates ``f`` first and adds the new ``f`` to ``theta``. ``z``, the gain and the phase of a symbol are computed with the gain and phase left by the previous symbol. The first strobe after reset is a symbol interpolant. A configuration word, or a word with a wrong slot, advances the channel with the newest sample repeated. A slot without a word leaves the channel untouched.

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

The files are written by ``python3 model/generate.py``, which is deterministic. ``python3 model/reference.py`` reads them back and prints the lock index and worst decision margin per channel. It finds each channel's alignment and its turn by a multiple of 90 degrees once, on the last 200 decisions of each stretch between restarts, and judges every decision against the sent symbols turned by it. It exits with 0 only when every channel locks within 1,500 symbols and every decision after that is correct. ``--restart-cycle`` restarts all channels at a given core cycle and judges each stretch separately. ``--config-every`` replaces one sample of every channel by a rewrite of its ``CONSTELLATION`` every so many symbols, and then a channel passes when it has 100 correct decisions in a row within 1,500 symbols and no burst of more than 8 errors after that. ``reference.symbol_trace(case, channel)`` returns the per-symbol record of one channel (``t``, ``y``, the mid-point interpolant, the Gardner error, ``w``, the timing integrator ``s``, ``g``, ``theta``, ``f``, ``z``, the decided point, its container, whether the channel was acquiring, whether the symbol steered ``theta`` and whether its slip block ended in a slip) for comparison with an RTL unit test, with an optional ``restart_cycle``. ``--set NAME=VALUE`` sets a constant of the demodulator for a trial, in ``reference.py`` and in both sweeps.

Loop gains and results
----------------------

The reset values are ``TIMING_GAIN`` = 0x0093 (``kp`` 3, ``ki`` 9) and ``CARRIER_GAIN`` = 0x6383 (carrier ``kp`` 3, ``ki`` 8, ``kg`` 3, ``kg_acquire`` 6). The carrier loop must pull in from the few degrees that are left at the end of acquisition. With ``kp`` 4 it can stay for several hundred symbols near 8 degrees, where the decision-directed detector of 256-QAM has a false zero, and a smaller ``kp`` leaves that region sooner. ``kg_acquire`` 6 is a compromise between the 10 % start error of ``g`` and the self-noise of the blind error.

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
     - 447
     - 54 of 128
     - 63
   * - ``workload``
     - 1
     - 256-QAM, 7.15 Msym/s, 1130 LSB
     - 469
     - 2 of 128
     - 33
   * - ``workload``
     - 2
     - 256-QAM, 7.15 Msym/s, 1010 LSB
     - 454
     - 43 of 128
     - 68
   * - ``workload``
     - 3
     - 256-QAM, 7.15 Msym/s, 960 LSB
     - 257
     - 7 of 128
     - 34
   * - ``workload``
     - 4
     - 256-QAM, 7.15 Msym/s, 1090 LSB
     - 314
     - 16 of 128
     - 46
   * - ``workload``
     - 5
     - 256-QAM, 7.15 Msym/s, 940 LSB
     - 219
     - 3 of 128
     - 13
   * - ``workload``
     - 6
     - 256-QAM, 7.15 Msym/s, 1060 LSB
     - 224
     - 21 of 128
     - 21
   * - ``workload``
     - 7
     - 256-QAM, 7.15 Msym/s, 1030 LSB
     - 294
     - 9 of 128
     - 42
   * - ``mixed``
     - 0
     - 256-QAM, 7.15 Msym/s
     - 370
     - 4 of 128
     - 32
   * - ``mixed``
     - 1
     - 64-QAM, 7.15 Msym/s
     - 252
     - 9 of 256
     - 96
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
     - 6 of 256
     - 75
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
     - 36 of 256
     - 106
   * - ``mixed``
     - 6
     - 256-QAM, 6.5 Msym/s
     - 302
     - 11 of 128
     - 12
   * - ``mixed``
     - 7
     - 64-QAM, 4.2 Msym/s
     - 2
     - 45 of 256
     - 45

Every channel locks within 583 symbols with its constellation upright and stays correct. Most lock while ``theta`` is still steered, before tracking starts. The worst margins below 10 LSB are decisions made before symbol 513, while the steering still moves ``theta``, except the 6 LSB of ``mixed`` channel 2 at symbol 641. From symbol 513 on, every other channel keeps at least 28 LSB. The same runs at ``DSP_WIDTH`` 10 and 14 lock within 583 symbols as well, and ``loop_gains`` locks within 524 symbols.

A restart of every channel at core cycle 20,000 (``--restart-cycle 20000``) is followed by a new lock 29 to 510 symbols later in ``workload`` and ``mixed``. In ``loop_gains`` the channels lock again within 479 symbols, except channels 3 and 5 (timing ``kp`` 5, 100 ppm off), which do not lock again within 1,500 symbols (see Restart at a timing kp of 5). The corner steering used before fails on the same two channels.

With a configuration word in every channel's slot every 200 symbols (``--config-every 200``, 6 to 12 words per channel), no channel slips. In ``workload`` and ``mixed`` between 3 and 21 symbols per channel are decided wrongly from symbol 513 on, about one per word, and the longest burst is 2 symbols. Every channel has 100 correct decisions in a row within 527 symbols.

Restart sweeps
~~~~~~~~~~~~~~

The reset phase decides where the timing loop starts, so we restart every channel of ``workload`` at each core cycle of a window and count the positions at which some channel locks later than 1,500 symbols after the restart or never (``python3 model/restart_sweep.py workload 6000 64 --dsp-width 10``). The columns for now give the model with the ring steering.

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
     - 528
   * - 30000 to 30063
     - 10
     - 0 of 64
     - 0 of 64
     - 865
   * - 6000 to 6031
     - 12
     - 8 of 32
     - 0 of 32
     - 523
   * - 20000 to 20031
     - 12
     - 0 of 32
     - 0 of 32
     - 537

The same sweep on ``mixed`` (6000 to 6063, ``DSP_WIDTH`` 10) had 45 positions late or never at freeze, and has none now, latest 513. At freeze the failures had two causes. At some phases the timing loop was still near its unstable point at the end of acquisition, and the decision-directed carrier loop started on wrong decisions and settled on a false zero. At others the timing was settled, but the carrier phase left at the end of acquisition lay beyond the 5.25 degrees over which the decision-directed detector keeps its sign, and the loop from 0 stopped short of it. The slip removes the first cause and the steering of ``theta`` the second, and neither alone is enough (27 and 14 of 64 positions fail in the first window without the slip and without the corner steering).

Settled loops
~~~~~~~~~~~~~

The narrower gains from the 1,025th symbol on act only on settled channels, so the sweeps above give the same lock figures with and without them. They show in the margin of the decisions from symbol 1,500 after the restart on, which the testbench judges without allowance. The table gives the smallest margin over all positions and channels of a window, and the mean over the positions of the margin that 0.1 % of the decisions fall below (``restart_sweep.py``). Release 1.2 narrowed the timing loop to ``ki + 1`` only. With the reset gains throughout, the smallest margins of these windows were 30 to 42 LSB.

.. list-table::
   :header-rows: 1

   * - Window
     - ``DSP_WIDTH``
     - Smallest, release 1.2 (LSB)
     - Smallest, now (LSB)
     - 0.1 %, release 1.2 (LSB)
     - 0.1 %, now (LSB)
   * - ``workload`` 6000 to 6063
     - 10
     - 67
     - 77
     - 83.4
     - 86.7
   * - ``workload`` 20000 to 20063
     - 10
     - 74
     - 79
     - 82.0
     - 86.3
   * - ``workload`` 6000 to 6031
     - 12
     - 72
     - 79
     - 85.6
     - 88.3
   * - ``mixed`` 6000 to 6063
     - 10
     - 54
     - 72
     - 75.3
     - 85.2

The locks of every window are unchanged.

The testbench's ``config`` runs showed the same. On the bus words that the testbench drove at seeds 1, 2, 9 and 12, the model with the reset gains made one wrong decision at seed 9 and left 0 to 7 LSB on channel 5 while it was set to 64-QAM with 256-QAM input. With the narrower gains of release 1.2 the smallest margins were 52 LSB on 256-QAM symbols and 27 LSB on those 64-QAM symbols. These bus words were not replayed with the two timing steps.

Settled timing jitter
~~~~~~~~~~~~~~~~~~~~~

The Gardner error of 256-QAM carries data self-noise, and a settled timing loop passes part of it to the timing. We measured it on single channels of 100,000 symbols at ``DSP_WIDTH`` 10, 40 dB SNR, -100 ppm, 20 degrees and +50 Hz. The timing of each symbol interpolant is taken against the nearest sent symbol centre, its mean removed, from symbol 1,501 on. The table gives the channels at 1,130 LSB, where the jitter is largest. At 920 LSB it was about 0.75 of that in release 1.2 (0.53 at 7.15 Msym/s) and is 0.75 to 0.9 of it now, because the slope of the detector falls with the square of the level.

.. list-table::
   :header-rows: 1

   * - Msym/s at Msps
     - Jitter rms, release 1.2 (symbol)
     - Jitter rms, now (symbol)
     - Largest, release 1.2
     - Largest, now
     - Smallest margin, release 1.2 (LSB)
     - Smallest margin, now (LSB)
   * - 4.0 at 8.625
     - 0.0057
     - 0.0028
     - 0.023
     - 0.011
     - 44
     - 71
   * - 4.0 at 14.375
     - 0.0077
     - 0.0035
     - 0.031
     - 0.013
     - 36
     - 71
   * - 4.9 at 10
     - 0.0038
     - 0.0019
     - 0.020
     - 0.008
     - 64
     - 76
   * - 5.0 at 14.375
     - 0.0055
     - 0.0023
     - 0.025
     - 0.010
     - 48
     - 72
   * - 5.8 at 14.375
     - 0.0086
     - 0.0044
     - 0.039
     - 0.021
     - 18
     - 51
   * - 6.0 at 14.375
     - 0.0081
     - 0.0040
     - 0.033
     - 0.017
     - 22
     - 65
   * - 6.5 at 14.375
     - 0.0065
     - 0.0031
     - 0.029
     - 0.014
     - 36
     - 66
   * - 7.0 at 14.375
     - 0.0041
     - 0.0020
     - 0.017
     - 0.009
     - 62
     - 67
   * - 7.15 at 14.375
     - 0.0047
     - 0.0013
     - 0.021
     - 0.006
     - 51
     - 76

At 7.15 Msym/s the proportional term is limited to the 342 LSB of room above ``INCREMENT``, which clips the largest self-noise errors, so the lowest level at the highest rate is among the quietest channels. At 920 LSB and 7.15 Msym/s release 1.2 made no wrong decision in eight channels of 100,000 symbols (jitter 0.0024 symbol rms, smallest margin 63 LSB). Its wrong decisions came at 1,130 LSB between 4.0 and 6.0 Msym/s at 14.375 Msps, about one in 2 million symbols, and the DFTX block specification (Settled timing loop) gives the long runs there.

The decision distance grows with the timing offset. Over one channel of release 1.2 at 5.8 Msym/s and 1,130 LSB the error of ``z`` per axis was 12 LSB rms within 0.005 symbol of the mean timing, 20 LSB at 0.010 to 0.015, 32 LSB at 0.020 to 0.025 and 38 LSB at 0.025 to 0.030. A few data patterns take much more. With ``kp`` 4 and ``ki`` 11 from symbol 1,025 and no second step, seed 55 of ``make model-settled`` kept 8 LSB of margin at 0.023 symbol.

The integral term is truncated, which biases the settled timing late by about 0.001 symbol, as in release 1.2. The bias doubles with each further step of ``ki``. With ``ki`` 12 and 13 in the second step it was 0.0016 and 0.0032 symbol at 1,130 LSB, and at ``ki`` 13 the smallest margin of the long runs was 28 LSB against 41 at ``ki`` 12.

``make model-settled`` (``model/settled_check.py``) replays the channel of a wrong decision found in simulation: ``INCREMENT`` 0xCEB4 (5.8 Msym/s), 256-QAM, 1,130 LSB, 164 degrees, -80 Hz, -48 ppm, reset gains, with configuration words in place of the samples at sent symbols 4,211.6 and 4,212.0. Its data and noise are drawn by seed as in the acquisition sweeps, and four seeds are replayed at ``DSP_WIDTH`` 10 and 14 over 8,000 symbols. It judges every decision from symbol 1,501 on, less those whose six-sample history holds a repeated sample, and exits with 1 on any wrong one. Release 1.2 decides wrongly in 6 of the 8 replays: seed 38 at both widths between symbols 4,226 and 4,247 (14 to 35 symbols after the words), 55 at both widths at 5,562, 51 at 5,207 at ``DSP_WIDTH`` 10 and 83 at 4,228 at 14. Over 400 seeds each, release 1.2 made wrong decisions in 3 replays at both widths, and the design in none, with smallest margins of 31 and 35 LSB.

Acquisition sweeps
~~~~~~~~~~~~~~~~~~

``python3 model/acquisition_sweep.py --out <folder> --seeds <n>`` runs single channels without the bus over a grid of start phases and judges each as ``reference.py`` does. The grid has 94 start phases (every 5 degrees, every degree from 40 to 50, and 0.5 and 1 degree either side of 45, 135, 225 and 315 degrees), 256-QAM and 64-QAM, 7.15 Msym/s at 14.375 Msps and 4.0 Msym/s at 8.625 Msps, carrier offsets of -100, 0 and +100 Hz, symbol-rate offsets of -100, 0 and +100 ppm and levels of 920 and 1130 LSB. That makes 6,768 channels of 2,500 symbols per seed, at 40 dB SNR and the reset gains. The data, noise and timing phase of a grid point do not depend on the start phase, so a weakness of one draw shows at many phases. The script also reports how far ``theta`` is from the carrier at the end of acquisition, modulo 90 degrees, the gain against its settled value at symbols 257 and 512, and the steering symbols of each stage. No sample of these sweeps reached the 12-bit limit.

.. list-table::
   :header-rows: 1

   * - Result
     - Corner steering
     - Ring steering
   * - Locked within 1,500 symbols, ``DSP_WIDTH`` 12, seeds 1 to 3
     - 18,083 of 20,304
     - 20,282 of 20,304
   * - Of these, start within 10 degrees of a quarter turn
     - 2,584 of 2,592
     - 2,588 of 2,592
   * - Of these, start 35 to 45 degrees from a quarter turn
     - 7,148 of 9,072
     - 9,064 of 9,072
   * - Median and latest lock (symbols)
     - 601, 1,495
     - 354, 1,400
   * - ``theta`` at the end of acquisition, seed 1 (degrees rms)
     - 28.8
     - 1.57, at most 4.5
   * - Locked within 1,500 symbols, ``DSP_WIDTH`` 10, seed 1
     - 5,979 of 6,768
     - 6,764 of 6,768

Of the 22 channels that did not lock at ``DSP_WIDTH`` 12, 18 are one draw (256-QAM, 4.0 Msym/s, +100 Hz, -100 ppm, 920 LSB, seed 2) at 18 of its 94 start phases. Its ``theta`` ends acquisition 0.5 to 5 degrees behind the carrier, and the decision-directed loop loses the channel within the first 100 tracking symbols. The corner steering loses the same draw at 2 of the 20 start phases within 10 degrees of a quarter turn, where little steering is needed. The cause lies in the timing loop (see Weak draw below). Two more are a draw at 7.15 Msym/s, -100 Hz, +100 ppm and 1130 LSB that locks by symbol 380 and then loses lock in tracking at the start phases 85 and 90 degrees, as it does with the corner steering. The last two start 190 and 215 degrees off with -100 Hz and -100 ppm and end acquisition 3.5 degrees off, from where the decision-directed loop did not pull in. At ``DSP_WIDTH`` 10 the four that did not lock are the 90-degree start of the draw that loses lock in tracking, one 90-degree start with a single wrong decision at symbol 1,631, and starts of 185 and 200 degrees that end acquisition 3.6 degrees off.

With ``CARRIER_GAIN`` 0x6382, 0x6384 and 0x6385 (carrier ``kp`` 2, 4 and 5, start phases 0 to 85 degrees, seed 1), 1, 2 and 4 of 1,872 channels each did not lock, and ``theta`` ended acquisition within 4.5 degrees in every run. With steps of ``e >> kp`` and ``e >> (kp + 2)`` instead of the fixed ones, ``kp`` 5 left 67 of 1,872 channels unlocked.

Reset at seed 3
~~~~~~~~~~~~~~~

The testbench's ``reset_early +seed=3`` run loses channel 1 of ``workload`` (256-QAM, 1130 LSB, -70.4 Hz) after its third reset on the RTL (DFTX testbench, Seeded runs). We replayed the run's bus words with its resets (``--bus-record``, ``DSP_WIDTH`` 10) and traced theta, ``g`` and the steering events symbol by symbol, in the model and in the RTL through hierarchical references. Theta is given against the carrier phase of the case at the sent symbol, and ``g`` against 2048 / (1130 x 252/256) = 1.842.

.. list-table::
   :header-rows: 1

   * - Symbol after the reset
     - Theta off, RTL (degrees)
     - ``g`` off, RTL
     - Theta off, model (degrees)
     - ``g`` off, model
   * - 257, end of the coarse stage
     - -5.7
     - +5.4 %
     - -5.6
     - +5.1 %
   * - 511, end of acquisition
     - -4.0
     - +3.6 %
     - -4.0
     - +3.4 %
   * - 575
     - -9.4
     - +1.3 %
     - -9.4
     - +0.9 %
   * - 700
     - -9.5
     - -2.6 %
     - -0.2
     - +0.2 %
   * - 1,000
     - -14.0
     - -5.5 %
     - +0.2
     - +0.1 %

The two agree within 0.1 degree and 0.5 % until symbol 588. Both hand over to tracking 4 degrees beyond the carrier with the gain 3.5 % high, and the decision-directed loops then carry theta to 9.4 degrees, near the false zero of the 256-QAM detector (see Loop gains and results). At symbol 589 the model's theta turns back, and it locks at symbol 597. The RTL stays near -16 degrees while its gain falls to 1.72, and it is not locked 2,500 symbols after the reset. The model is not bit-exact, so which side of this point a channel takes differs between the two, but the channel is lost the same way. With the third reset moved in steps of 8 core cycles over 0 to 392 cycles, the model locked channel 1 later than 1,500 symbols at 1 of 50 positions (200 cycles, symbol 1,803) and after symbol 880 at 10 others, and the RTL lost it at 3 positions (16, 48 and 168 cycles). The acquisition scheme is therefore at fault.

The errors at the hand-over come from two sources:

- The blind gain error carries the self-noise of the data, and on the symbols of this stretch it holds ``g`` 2 to 3.6 % high. It is not the start value of 2.0. With ``g`` started at 1.842, the model still ended acquisition 2.1 to 2.4 % high at the late positions.
- Theta ends the coarse stage where its last few steps leave it. While ``g`` is 5 to 8 % high and the timing is still settling, the power test also takes inner-ring points and points raised by intersymbol interference, 17 to 72 degrees from their quadrant's diagonal, and each moves theta by 4 to 9 degrees. In the fine stage, about 20 points at 0.35 degree of pull each, against about 0.8 degree of noise each, brought theta only from -5.6 to -4.0 degrees.

Either error alone is tolerated. At the three late positions of the model (0, 168 and 200 cycles), setting theta to the carrier at the first tracking symbol gave locks at symbols 533, 512 and 511. Setting only ``g`` to 1.842 there gave locks at 595, 518 and 525.

We tried one change of the scheme in the model, the decision-directed gain error in the fine stage instead of the blind one. Over the same 50 positions no channel locked later than 1,500 symbols (2 positions before, channel 1 at 200 cycles and channel 2 at 32), but channel 1 still locked after symbol 880 at 9 positions, its theta at the hand-over was still -2.7 to -4.5 degrees there, with the gain 2.3 to 4.6 % high. It does not remove the cause, and it was not run on the restart or acquisition sweeps. The fix must bring theta closer to the carrier by the end of acquisition, for instance with fine-stage steering that points far from their quadrant's diagonal cannot move. No such change has been run yet.

Restart at a timing kp of 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channels 3 and 5 of ``loop_gains`` run 100 ppm off with ``TIMING_GAIN`` 0x0085 (``kp`` 5, ``ki`` 8). From reset they lock at symbols 340 and 447, but after the restart at core cycle 20,000 channel 3 never locks again and channel 5 only at symbol 2,187. We traced both with ``reference.symbol_trace("loop_gains", c, restart_cycle=20000)`` and compared them with their first acquisition and with channel 7, which runs 100 ppm off at ``kp`` 3 and locks again at symbol 254. The timing error is the position of the symbol strobe against the centre of the nearest sent symbol, in symbols, taken from the channel's timing phase and rate in the case table. ``s`` is in LSB of ``w`` (2^-16), where a 100 ppm offset needs about 6.5. Each cell gives the timing error and ``s`` at ``DSP_WIDTH`` 12.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Channel 3, from reset
     - Channel 3, after the restart
     - Channel 5, after the restart
     - Channel 7, after the restart
   * - 0
     - +0.480, 0
     - -0.166, 0
     - -0.350, 0
     - -0.462, 0
   * - 62
     - +0.457, +23
     - -0.084, -148
     - -0.239, -193
     - -0.412, -70
   * - 66
     - -0.042, +11
     - -0.074, -146
     - +0.272, -201
     - +0.095, -75
   * - 95
     - -0.044, -9
     - -0.005, -168
     - +0.332, -112
     - +0.113, -38
   * - 195
     - +0.012, -48
     - +0.142, -7
     - -0.000, -153
     - +0.041, +48
   * - 295
     - +0.032, +15
     - -0.002, +124
     - +0.159, -26
     - -0.010, +12
   * - 445
     - -0.028, +9
     - -0.028, -133
     - -0.030, +141
     - +0.004, -17
   * - 512
     - -0.020, -18
     - +0.093, -99
     - -0.123, +62
     - +0.006, -4
   * - 770
     - -0.006, +16
     - -0.098, 0
     - +0.124, -1
     - +0.017, 0
   * - 1,020
     - +0.019, +1
     - +0.064, +23
     - -0.088, -40
     - +0.003, +2

With ``kp`` 5 and ``ki`` 8 the timing loop is lightly damped. After the restart the integrator of channel 3 rings with a period of about 375 symbols and loses about a fifth of its swing every half period. A detector gain fitted to that period gives a damping factor of about 0.07 and a decay time of about 900 symbols, against 0.27 and about 220 symbols at ``kp`` 3 and ``ki`` 8 (estimates, linear loop). A channel therefore still carries about half its start error when tracking begins at symbol 513. From reset, channel 5 started 0.05 symbol off, and channel 3 started at 0.48, near the unstable point, where the integrator stays still until the slip at symbol 64 takes it to 0.04. Both rings stayed within 0.05 symbol. After the restart channel 3 starts 0.17 symbol off and channel 5 0.35. Channel 5 slips at symbols 64 and 128 with its integrator near -200, which still pushes the strobes the same way, so each slip leaves it on the other side of the symbol centre. Channel 7 slips once from -0.41 and is within 0.02 symbol by symbol 250.

The two channels enter tracking 0.09 and 0.12 symbol off, and the decision-directed carrier loop starts on wrong decisions. ``f`` of channel 3 (``CARRIER_GAIN`` 0x6373, ``ki`` 7) reaches -16,567 at symbol 645 and -42,700 at symbol 770, about 0.9 degree a symbol, and ``theta`` turns for good. ``theta`` of channel 5 wanders up to 11 degrees from the carrier by symbol 1,500 while its timing still rings by 0.07 to 0.12 symbol.

The restart itself is not at fault. In the model a restart and a reset run the same code. In the RTL, a copy of the ``restart`` bench run with hierarchical probes (not committed) showed every ring position passing T1 at the restart with the accumulator at ``INCREMENT`` after the first word, the integrator, symbol count, slip sum, parity, hold count and stored operands at 0 and a history holding only the new sample, and the first symbol of every channel after it entering the carrier loop with theta 0, f 0 and g 2.0. The RTL integrator of channel 3 (``DSP_WIDTH`` 10) then swung to -165, +132, -142, +114 and -94 at symbols 93, 293, 468, 693 and 868, against -168, +124, -133, +124 and -97 at about the same symbols in the model, and its theta turned away in tracking as well.

The failure follows the start phase, not the restart. ``python3 model/restart_sweep.py loop_gains 20000 200 --step 8`` restarts every channel at 200 positions 8 core cycles apart. Each step moves a channel's first sample by one sample, so the start phases cover the symbol in steps of about 0.005 symbol. The table counts the positions where a channel is late or never locks, grouped by its start error.

.. list-table::
   :header-rows: 1

   * - Start error (symbol)
     - Channel 3, ``DSP_WIDTH`` 12
     - Channel 5, ``DSP_WIDTH`` 12
     - Channel 3, ``DSP_WIDTH`` 10
     - Channel 5, ``DSP_WIDTH`` 10
   * - 0 to 0.1
     - 0 of 38
     - 0 of 39
     - 0 of 38
     - 0 of 39
   * - 0.1 to 0.2
     - 26 of 44
     - 25 of 41
     - 30 of 44
     - 26 of 41
   * - 0.2 to 0.3
     - 37 of 38
     - 39 of 39
     - 36 of 38
     - 39 of 39
   * - 0.3 to 0.4
     - 42 of 43
     - 40 of 42
     - 43 of 43
     - 41 of 42
   * - 0.4 to 0.5
     - 20 of 37
     - 23 of 39
     - 20 of 37
     - 25 of 39

The other channels, all at ``kp`` 3, fail at 6 of the 1,200 channel restarts at ``DSP_WIDTH`` 12 (channel 0 at 3, channel 6 at 2, channel 1 at 1) and at 2 at ``DSP_WIDTH`` 10 (channel 0). We did not trace those.

Proposed change. The timing loop should acquire with a proportional shift of at most 3, the reset ``kp``, and take the written ``kp`` from the 513th symbol on. ``ki`` stays as written. The steering of ``theta`` already takes fixed steps so that a channel set to a narrow tracking loop still pulls in (see Ring steering), and the change does the same for the timing loop, which then acquires with the damping for which acquisition was designed and swept. A channel written with ``kp`` 3 or less runs exactly as before, so ``workload``, ``mixed``, the other channels of ``loop_gains``, the restart sweeps above and the acquisition sweeps, which all run at ``kp`` 3, are unchanged. The model holds the limit as ``ACQUISITION_TIMING_KP``, 15 as in release 1.0, and the trial sets it with ``--set ACQUISITION_TIMING_KP=3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Proposed
   * - ``loop_gains`` from reset, channels 3 and 5, lock (settled margin)
     - 340 (15 LSB), 447 (32 LSB)
     - 382 (31 LSB), 472 (22 LSB)
   * - ``loop_gains`` restart at 20,000, channels 3 and 5, lock, ``DSP_WIDTH`` 12
     - never, 2,187
     - 279, 530
   * - ``loop_gains`` restart at 20,000, channels 3 and 5, lock, ``DSP_WIDTH`` 10
     - never, 2,140
     - 279, 530
   * - ``loop_gains`` restart sweep, 200 positions every 8 cycles, ``DSP_WIDTH`` 12
     - 178 positions late or never (258 channels), smallest margin from symbol 1,500 on 1 LSB
     - 4 positions (6 channels, none of them 3 or 5), latest lock of channels 3 and 5 509 and 1,491, smallest margin 20 LSB
   * - The same at ``DSP_WIDTH`` 10
     - 180 positions (262 channels), smallest margin 4 LSB
     - 2 positions (2 channels, both channel 0), latest lock of channels 3 and 5 491 and 1,460, smallest margin 22 LSB

With the change channel 3 is within 0.01 symbol of the centre from symbol 400 to the end of acquisition after the restart at 20,000, and channel 5 within 0.05. Channel 5 still slips twice with its integrator near -200, as before. We tried clearing ``s`` at a slip alone, and channels 3 and 5 still did not lock after the restart at 20,000 (never and 2,622), so that is not proposed.

The change leaves a weakness at channel 5. At ``kp`` 3 both channels end acquisition 0.02 to 0.05 symbol late, with ``w`` at its clamp of 1.0 now and then, where ``s`` holds. From reset, over symbols 300 to 512, channels 3 and 5 average +0.023 and +0.034 symbol with 5 and 9 clamped symbols, against -0.008 and +0.019 symbol and none clamped at ``kp`` 5. From symbol 513 the ``kp`` 5 loop removes that error with its decay time of about 900 symbols, and its ring of up to 0.05 symbol costs channel 5 a wrong decision now and then. Over the 200 positions channel 5 locks after symbol 1,000 at 56 of them at ``DSP_WIDTH`` 12 and at 59 at 10 (median 758 and 756). At the 73 and 69 positions where release 1.0 relocks it as well, the median lock moves from 624 to 758 and from 641 to 756, and the latest from 1,497 to 1,261 and from 1,495 to 1,216. Channel 3 locks by symbol 509 at every position, with a median of 290 (``DSP_WIDTH`` 12). From reset the settled margin of channel 5 falls from 32 to 22 LSB (``DSP_WIDTH`` 12) and from 33 to 23 LSB (10), while that of channel 3 rises from 15 to 31 and from 26 to 38 LSB. The late timing at ``kp`` 3 near the clamp was not traced further.

Weak draw
~~~~~~~~~

``python3 model/weak_draw.py`` runs the draw that the sweep lost most often (256-QAM, 4.0 Msym/s at 8.625 Msps, +100 Hz, -100 ppm, 920 LSB, seed 2) at the 18 start phases where it failed, and exits with 1 unless every one locks within 1,500 symbols. On the release model it returns 1 with 18 of 18 not locked. ``--trace PHASE`` prints the symbol trace of one start phase: ``theta`` less the carrier phase it should follow (turn and alignment found at the end of acquisition), ``f`` in millidegrees a symbol, ``g``, ``w``, ``s``, the distance of the symbol interpolant from the symbol centre, ``z``, the decision and its margin, and whether the symbol steered or slipped. ``--set NAME=VALUE`` changes a constant of the demodulator, as in the sweep.

The channel is lost through the timing loop. Its first symbol interpolant lies 0.32 symbol late. At 920 LSB the Gardner detector has its smallest slope, and at 8.625 Msps ``w`` has 4,749 LSB of room above ``INCREMENT`` 0xED73, so the clamp that holds ``s`` during a pull-in at 7.15 Msym/s never acts. ``s`` therefore winds up during the pull-in, in one of two ways. The start phase chooses between them only through the slip test, whose ``|I| + |Q|`` sums change with the turn:

- Without a slip (10 of the 18 phases) the timing swings through -0.15 symbol at symbol 300, and ``s`` ends acquisition near -13,900, where the draw settles near -1,400.
- With slips (8 phases) the slip fires at symbols 64, 128 and 192, and at most of these phases at 256, 320 and 384 too. At 0.25 symbol the symbol and mid-point interpolants are equally large, so a block that spans the pull-in through 0.25 symbol can slip, and the slip puts the timing 0.25 to 0.3 symbol off on the other side. The charge in ``s`` then pushes the wrong way and the pull-in starts again. ``s`` ends acquisition between +15,000 and +18,500.

The excess of ``s`` holds ``w`` 40 to 55 LSB (about 700 ppm) away from the draw's rate, and the proportional term cancels only part of it, so the timing runs off after acquisition: 0.019 symbol at symbol 512 and 0.072 at symbol 613 without a slip, 0.11 symbol with slips. The margins shrink, the first wrong 256-QAM decisions come, and the decision-directed carrier loop, which has just started from ``f`` = 0, takes their phase errors into ``f``. ``f`` runs to -165 millidegrees a symbol against the carrier's +9, and ``theta`` leaves the 5.25 degrees over which the detector keeps its sign. The trace at 135 degrees (``--trace 135``, turn 180 degrees):

::

    symbol  state  theta-carrier  f mdeg/sym  g       w      s       timing  z            decided      right margin
       512  A--      -0.43         +0.00  2.2164  60789  -13944  +0.019   -642,+1896   -640,+1920  ok    +104
       513  T--      -0.44         +2.47  2.2161  60572  -14576  +0.019  -1138, -152  -1152, -128  ok    +104
       540  T--      +1.19        +38.99  2.2405  60782  -13826  +0.040   +929,+1106   +896,+1152  ok     +82
       560  T--      +1.03        +22.94  2.2501  60890  -12840  +0.055  +1427,-1222  +1408,-1152  ok     +58
       575  T--      -0.43        -20.96  2.2512  60674  -11926  +0.057  +1239, -501  +1152, -384  ok     +11
       576  T--      -0.73        -31.18  2.2438  60794  -11714  +0.059  +1531, -504  +1408, -384  XX      -9
       584  T--      -1.55        -47.66  2.2352  60778  -11620  +0.062   +761,+1181   +640,+1152  XX      -7
       590  T--      -2.33        -55.47  2.2365  60829  -11264  +0.065  +1291, +546  +1408, +640  XX     -35
       600  T--      -6.09       -133.51  2.2259  60734  -10113  +0.066  +1500, +707  +1408, +640  ok     +35
       610  T--      -8.59       -165.25  2.2249  60850   -9852  +0.071   +143,-1452   +128,-1408  XX    -144
       620  T--      -9.31       -136.36  2.2188  60971   -8662  +0.070  -1190,-1208  -1152,-1152  XX     -91

``theta`` is within 0.5 degrees of the carrier at the end of acquisition, and ``g`` is 2 % below its settled 2.26 at symbol 513 and within 0.5 % of it from symbol 560 on, so neither the steering nor the gain is the cause. The narrowing at symbol 1,025 comes after the channel is lost.

Two trials on copies of the model show that ``s`` is the cause. With ``s`` set to -1,425, the draw's settled value, at symbol 512 and nothing else changed, all 18 start phases lock, at symbols 444 to 809. With the same excess (about -12,600) added to ``s`` at symbol 512 of neighbouring draws, they lock about 200 symbols later at 12 start phases, and seed 3 of the weak draw's condition does not lock at 3 of them. The neighbouring draws end acquisition with ``s`` near its settled value (start phase 135 degrees, seed 2 unless given):

.. list-table::
   :header-rows: 1

   * - Draw
     - ``s`` at symbol 512
     - ``s`` settled
     - Largest timing offset, symbols 513 to 900
     - Lock
   * - +100 Hz, -100 ppm, 920 LSB (weak draw)
     - -13,944
     - about -1,400
     - +0.072
     - never
   * - +100 Hz, +100 ppm, 920 LSB
     - +220
     - +953
     - +0.016
     - 500
   * - +100 Hz, 0 ppm, 920 LSB
     - -2,157
     - +333
     - -0.039
     - 515
   * - +100 Hz, -100 ppm, 1130 LSB
     - -3,042
     - -1,120
     - +0.023
     - 291
   * - +100 Hz, -100 ppm, 920 LSB, seed 1
     - +3,256
     - -1,278
     - -0.022
     - 447

The same condition also locks late where it locks (median 952 symbols over its 94 start phases at seed 2), because the swing is there at every phase.

``TIMING_HOLD_SYMBOLS`` (0 in the release model) holds ``s`` over the first so many symbols after reset or restart. With ``--set TIMING_HOLD_SYMBOLS=384``, the slip window, only the proportional term pulls in, and ``s`` starts to learn the rate offset with the timing near the centre:

.. list-table::
   :header-rows: 1

   * - Run
     - Release model
     - ``s`` held over 384 symbols
   * - ``weak_draw.py``, 18 start phases
     - 0 of 18 locked
     - 18 of 18, symbols 444 to 502
   * - The weak draw's condition, 94 start phases, seeds 1 to 3
     - 264 of 282, latest 1,400
     - 282 of 282, latest 505
   * - Whole sweep, ``DSP_WIDTH`` 12, seeds 1 to 3
     - 20,282 of 20,304, median 354, latest 1,400
     - 20,301 of 20,304, median 253, latest 1,066
   * - ``reference.py``, three cases
     - every channel, latest 583
     - every channel, latest 585

The hold is not yet the fix, because it loses two channels that the release model locks: 4.0 Msym/s, -100 Hz, -100 ppm, 1130 LSB, seed 2 at 175 and 180 degrees (the release model locks all 94 phases of that draw by symbol 506). With the proportional term alone the pull-in from 0.3 symbol is slower, the slip fires in five blocks, and ``s`` winds up from symbol 385 to -24,000 at symbol 512, which is the same mechanism later. The third channel left is the 7.15 Msym/s draw that loses lock in tracking, now at 85 degrees only. Clearing ``s`` at each slip instead locks the 8 slipping phases of the weak draw and none of the 10 others (272 of 282 over the three seeds). A slip rule that does not fire while the pull-in passes 0.25 symbol, together with the hold, was not tried. ``DSP_WIDTH`` 10 and the restart sweeps were not run with the hold.

Release 1.1 timing acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model now acquires as given under Timing loop. The restart case and the weak draw had one cause, the integrator of a lightly damped PI loop charging during a pull-in from up to 0.35 symbol, and a second cause made the ``kp`` limit of the proposed change leave channel 5 late.

We traced that late timing in ``loop_gains`` from reset with ``--set ACQUISITION_TIMING_KP=3``. Over symbols 300 to 512, ``w`` of channel 5 reached its clamp at 9 symbols and that of channel 3 at 5, and the Gardner error on those symbols averaged +3,460 and +3,645. At ``ki`` 8 each such symbol withholds about 13 LSB of ``w`` from ``s``, about 150 LSB·2^-8 a symbol on average, and the mean error over the same symbols was +133 (channel 5), which makes up for it with the timing about 0.03 symbol late. At ``kp`` 5 ``p`` stays below 150 LSB and ``w`` never reaches the clamp. A limit of ``p`` to the room left above ``INCREMENT + s`` did not help (channel 5 then locked after the restart at 20,000 never), because the integral step itself takes ``w`` over 1.0.

We first tried the hold and the ``kp`` limit together, which left the two channels of the hold trial that slip in five blocks unlocked (never at 175 and 180 degrees). The slip fired on a proportional pull-in that crossed 0.25 symbol within the block (0.295 to 0.178 symbol in the first block) and set the timing 0.33 symbol off on the other side, five times over. With one slip per acquisition both lock at symbol 485. Last, the hold test on ``INCREMENT + s`` removed the late timing. All figures below are at ``DSP_WIDTH`` 12 unless stated, and the release 1.0 figures are those of the sections above.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Release 1.1
   * - ``weak_draw.py``, 18 start phases
     - 0 of 18 locked
     - 18 of 18, symbols 444 to 502
   * - The weak draw's condition, 94 start phases, seeds 1 to 3
     - 264 of 282, latest 1,400
     - 282 of 282, median 466, latest 505
   * - Acquisition sweep, seeds 1 to 3
     - 20,282 of 20,304, median 354, latest 1,400
     - 20,304 of 20,304, median 253, latest 713
   * - ``theta`` at the end of acquisition, seeds 1 to 3
     - (seed 1) 1.57 degrees rms, at most 4.5
     - 1.41 degrees rms, at most 5.0
   * - ``loop_gains`` restart at 20,000, channels 3 and 5, lock, ``DSP_WIDTH`` 12 and 10
     - never and 2,187, never and 2,140
     - 258 and 430, 258 and 468
   * - ``loop_gains`` restart sweep, 200 positions, ``DSP_WIDTH`` 12
     - 178 positions late or never
     - 0, latest lock of channels 3 and 5 557 and 829, smallest margin from symbol 1,500 on 49 LSB
   * - The same at ``DSP_WIDTH`` 10
     - 180 positions
     - 0, latest 557 and 835, smallest margin 51 LSB
   * - ``reference.py``, three cases, ``DSP_WIDTH`` 12 and 10
     - every channel, latest 583
     - every channel, latest 480 and 477

The workload restart sweeps of Restart sweeps give no position late or never in any window. The latest locks are 487, 504, 528 and 517 in the four windows at ``DSP_WIDTH`` 10 and 448 and 528 in the two at 12, and the smallest margins from symbol 1,500 on are 67 to 74 LSB, with the 0.1 % quantile at 82.0 to 85.6 LSB (55 to 61 and 72.1 to 73.4 LSB narrowed in release 1.0, see Settled loops). The acquisition sweep at ``DSP_WIDTH`` 10, the ``reset_early`` bus record and the sweeps with configuration words and low levels were not run with the change.

The change costs margin from reset in ``loop_gains``. Channel 5 settles with 13 LSB instead of 32, and channel 6 (``kp`` 3) with 13 instead of 26. We did not trace these.

Timing start phases
~~~~~~~~~~~~~~~~~~~

The acquisition sweeps take the timing phase from the draw, and a restart always starts the accumulator at 0, so neither covers the timing start phase on purpose. ``make model-timing-phase`` runs ``model/timing_phase_sweep.py``, which sets the start phase of every channel directly. For start phase k (0 to 31) the accumulator is preset to ``0x10000 - 0x1000·(k mod 16 + 1)`` when the channel is built, and for k of 16 or more the first strobe is taken as a mid-point. The first symbol strobe then lies (k + 1)/32 symbol later than after a plain restart, which is start phase 15. The grid is:

- 32 start phases, seeds 1 to 9
- 256-QAM at 7.15 and 4.0 Msym/s, +100 and -100 ppm, 920 and 1130 LSB
- ``TIMING_GAIN`` 0x85, 0x86, 0x87 and 0x93
- carrier at 20 degrees and +50 Hz, 40 dB SNR

That makes 1,152 channels per gain and rate, and the run takes about 9 minutes with 3 processes. For each gain and rate it prints the channels not locked within 1,500 symbols, the latest lock and the largest distance of ``s`` at symbol 512 from the rate offset, in LSB of ``w``. The rate offset is ``2·f_sym·(1 + ppm·10^-6)/f_s·65536 - INCREMENT``, which is +6.6 and -6.4 LSB at 7.15 Msym/s and ±6.1 LSB at 4.0 Msym/s. The run exits with 1 if any channel does not lock. Release 1.0 was run with ``--set ACQUISITION_TIMING_KP=15 --set TIMING_HOLD_SYMBOLS=0 --set SLIPS_PER_ACQUISITION=6 --set INTEGRATOR_HOLD_ALONE=0``.

.. list-table::
   :header-rows: 1

   * - ``TIMING_GAIN``, Msym/s
     - Not locked, release 1.1
     - Not locked, release 1.0
     - Latest lock, release 1.1 and 1.0
     - Largest ``s`` error at symbol 512 (LSB), release 1.1 and 1.0
   * - 0x85, 7.15
     - 11
     - 743
     - 1,495 and 1,493
     - 65.1 and 236.9
   * - 0x85, 4.0
     - 0
     - 693
     - 1,148 and 1,499
     - 46.4 and 246.4
   * - 0x86, 7.15
     - 54
     - 967
     - 1,495 and 1,500
     - 65.1 and 300.4
   * - 0x86, 4.0
     - 7
     - 956
     - 1,438 and 1,489
     - 46.4 and 302.9
   * - 0x87, 7.15
     - 122
     - 1,027
     - 1,495 and 1,456
     - 65.1 and 301.5
   * - 0x87, 4.0
     - 55
     - 1,027
     - 1,422 and 1,435
     - 46.4 and 313.6
   * - 0x93, 7.15
     - 0
     - 13
     - 928 and 1,220
     - 41.1 and 61.7
   * - 0x93, 4.0
     - 0
     - 2
     - 515 and 1,454
     - 32.5 and 95.3

Both runs exit with 1. Release 1.1 loses 249 of the 6,912 channels written with ``kp`` 5 to 7 and none at the reset gains. With the hand-over stage every count of the table is the same, and the latest locks at 0x93 are 776 and 717 symbols. At the plain restart's start phase alone it loses 1, 3 and 9 of 144 channels at 0x85, 0x86 and 0x87.

0x85, 0x86 and 0x87 all have ``ki`` 8 and acquire at ``kp`` 3, so they run identically through symbol 512 and differ only in the ``kp`` written for tracking. The 187 failures at 7.15 Msym/s all start 0.15 to 0.44 symbol off. The timing is then still up to 0.10 symbol off when ``s`` is released at symbol 385, ``s`` takes that error as a rate and ends acquisition 25 to 65 LSB off (148 of the 187), and with the written ``kp`` the channel locks after symbol 1,500 or never (see Restart at a timing kp of 5 for the damping). The draw at 7.15 Msym/s, +100 ppm, 920 LSB and seed 9 at 0x85 is not locked from 3 of its 32 start phases (locks at 1,745 to 1,888). From the plain restart it starts 0.275 symbol off, is 0.080 symbol off at symbol 384 and ends acquisition with ``s`` at 55.5 LSB against 6.6, and it locks at 1,858. One draw at 4.0 Msym/s (+100 ppm, 1130 LSB, seed 5) is not locked at 0x87 from 25 of its 32 start phases with ``s`` within 14 LSB of the rate offset, so its loss is not the wind-up of ``s``. We did not trace it.

At the reset gains every channel locks, by symbol 928, but ``s`` still ends acquisition up to 41 LSB from the rate offset (47.7 LSB against 6.6 at 7.15 Msym/s, +100 ppm, 1130 LSB, seed 2, start phase 20), about 630 ppm. Release 1.1 is far better than release 1.0 over start phases, but it does not lock every channel written with ``kp`` 5 to 7, and no change of the acquisition has been run against this grid yet.

The slip margin makes this grid worse at the written gains. ``make model-timing-phase`` loses 14, 0, 67, 11, 137 and 57 channels at 0x85 to 0x87 (286 of 6,912) and none at 0x93, where the latest locks are 836 and 515 symbols. With ``--set SLIP_MARGIN_SHIFT=0 --set TRIM_KEEPS_RATE=0`` the run repeats the release 1.1 column above, with latest locks of 764 and 515 at 0x93. The margin loses 106 channels that release 1.3 locks and locks 69 that it loses. In all but one of these 175 release 1.3 slipped in the first block, where the margin slips later or not at all. The new losses start 0.25 to 0.38 symbol off. Without the slip the proportional term alone leaves them 0.02 to 0.12 symbol off at symbol 384 (median 0.069), against 0.001 to 0.064 (median 0.030) after the slip, and ``s`` takes the rest as a rate. The largest ``s`` error at symbol 512 becomes 75.6 LSB at 7.15 Msym/s and 42.4 at 4.0 with the written gains, and 48.6 and 27.9 at 0x93. The run took 10 minutes with 3 processes.

A margin of 1/64 (``--set SLIP_MARGIN_SHIFT=6``) was tried on this grid and loses 238 channels at 0x85 to 0x87. It also locks both draws of the slip replay at ``DSP_WIDTH`` 10 and 14 and all 20,000 of ``make model-slip``, where no block slips with its strobes closer than 0.21 symbol to the centres and the 99.9th percentile lock is 597. It was not run on the other sweeps.

Drawn channels
~~~~~~~~~~~~~~

The acquisition sweeps hold the symbol rate, level and offsets to a few grid values and draw the data per grid point, so a weakness that needs an unusual mix of them shows rarely. ``make model-drawn`` runs ``model/drawn_sweep.py`` over 40,000 single channels, each drawn from its own seed within the input conditions:

- 256-QAM in three draws of four, 64-QAM otherwise
- 14.375 Msps in half the draws, 10 and 8.625 Msps in a quarter each
- a symbol rate uniform from 4.0 Msym/s up to 7.15 Msym/s or to ``INCREMENT`` 0xFEAA at the sample rate, with its ``RECIPROCAL``
- a carrier phase of 0 to 360 degrees, an offset within +/-100 Hz, a symbol-rate offset within +/-100 ppm, a level of 920 to 1,130 LSB and a timing phase of 0 to 1 symbol
- 40 dB SNR, the reset gains, 2,500 symbols and ``DSP_WIDTH`` 10

A channel passes when every decision from symbol 1,500 on is correct, judged as ``reference.py`` does. The run took 49 minutes with 3 processes, and 11 minutes with 12. The run list also gives ``theta`` against the carrier at the first symbol after acquisition and the decision distance over symbols 513 to 768, which show a false lock long before the lock test does. Each failing draw is printed as a line that ``--draw`` runs again, and ``make model-replay`` runs the list of draws that release 1.2 lost after the hand-over, and the one that the first form of the hand-over stage lost (seed 18,692), at ``DSP_WIDTH`` 10 and 14. It exits with 1 when one of them is not locked by symbol 1,500.

.. list-table::
   :header-rows: 1

   * - Result, ``DSP_WIDTH`` 10
     - Release 1.2
     - Hand-over stage, gain held on every doubtful symbol
     - Release 1.3: gain held only outside the grid, settled timing loop
   * - Not locked, seeds 1 to 30,000 (22,456 of them 256-QAM)
     - 7, of which 5 after the hand-over
     - 2 (without the settled timing loop)
     - 0
   * - Not locked, seeds 1 to 40,000
     - 10, of which 7 after the hand-over
     - 1 with the settled timing loop (seed 18,692)
     - 0
   * - Median, 99.9th percentile and latest lock (symbols), seeds 1 to 40,000
     - 274, 619, 1,456
     - 275, 665, 1,207 (with the settled timing loop)
     - 275, 612, 1,207
   * - ``make model-replay``, ``DSP_WIDTH`` 10 and 14
     - 10 of 14 not locked, exit 1
     - 14 of 14, latest lock 618, exit 0 (seven draws); seed 18,692 not locked at either width
     - 16 of 16 (eight draws), latest lock 1,181, exit 0
   * - Seeds 1 to 4,000 at ``DSP_WIDTH`` 14
     - all locked, latest 1,206
     - all locked, latest 1,206
     - seeds 1 to 10,000 all locked, latest 1,073

``theta`` at the first symbol after acquisition is the same in both (1.31 degrees rms, 122 channels beyond 4 degrees), since acquisition did not change. The two channels still lost (seeds 7,927 and 8,697, 256-QAM at 4.0 and 4.8 Msym/s and 14.375 Msps) lock early and decide one and four symbols wrong after symbol 1,500, each at a timing excursion of 0.032 to 0.038 symbol against 0.009 to 0.015 rms from symbol 1,025 on. Release 1.2 loses them the same way, and so does seed 38,267 among seeds 30,001 to 40,000. The stage shows in the decisions of symbols 513 to 768, which the outer-ring steering and the skipped symbols leave noisier in some channels, but not in the lock. The finding's three channels, run with their own parameters and 150 data seeds each at ``DSP_WIDTH`` 10 and 14, all lock in release 1.2 (latest 937), so their data must differ from these draws.

With the settled timing loop the first form of the stage, which held the gain on every doubtful symbol, lost one other channel of the 40,000, seed 18,692 (256-QAM, ``INCREMENT`` 0xA90F at 14.375 Msps, 1,062 LSB, -99 ppm), which release 1.2 locks. Acquisition leaves its gain 7.4 % high with ``theta`` 1.6 degrees off. Then most points beyond the fourth level lie a quarter of the spacing or more from their decision, about 80 % of the stage's symbols are doubtful, and the inner points that remain read the gain about right, because only those whose noise pulls them back inside the bound are used. The gain stays 7 % high through the stage, ``theta`` wanders 5 degrees either way, and the channel never locks at widths 10 and 14. Release 1.3 therefore holds the 256-QAM gain only for a symbol outside the grid. Its stage bound for the carrier is unchanged. A bound of three eighths of the spacing for both loops, or of half of it for both, locks seed 18,692 but loses one other draw each (27,098 and 21,544) in the 40,000.

With the slip margin and the trim rule ``make model-drawn`` locks all 40,000 channels in 38 minutes with 4 processes. The median, 99.9th percentile and latest lock are 275, 628 and 1,207 symbols. The margin changes the slip of 4,672 of the draws and moves their locks by up to 422 symbols earlier and 482 later, none of them to after symbol 1,000. Those draws rerun with ``--set SLIP_MARGIN_SHIFT=0 --set TRIM_KEEPS_RATE=0``, and the others taken as they are, give 275, 612 and 1,207 as before. ``theta`` at the first symbol after acquisition is 1.31 degrees rms with 152 channels beyond 4 degrees, against 1.30 and 153 without the margin.

``make model-replay`` locks all 18 runs (latest 1,181) and exits with 0. Seed 46,224, which release 1.3 loses at ``DSP_WIDTH`` 10 with ``theta`` 4.9 degrees off at symbol 513, no longer slips in its first block but at symbol 192, reaches symbol 513 with ``theta`` 3.7 degrees off and locks at symbol 681 (730 at ``DSP_WIDTH`` 14). The loss of the hand-over stage from 4.9 degrees off is not mended by this, and the draw stays in the list.

Slip sweep
~~~~~~~~~~

Whether a block slips depends on the data and the noise as well as on where the strobes sit, so the slip test is checked over drawn channels with their timing phases drawn. ``make model-slip`` runs ``model/slip_sweep.py`` over 20,000 channels drawn as in Drawn channels (seeds 100,001 to 120,000, ``DSP_WIDTH`` 10). Configuration words take the place of the first two samples in the channel's slot, as after a reset whose first words configure the other channels. A channel passes when it is locked by symbol 1,500 and decides every symbol right from there, judged as ``reference.py`` does. The run list gives the symbol of the slip, if any, the mean distance of the strobes from the sent symbol centres over the block that slipped, and the same distance over symbols 321 to 384. ``--fix NAME=VALUE`` holds one field in every draw, for searches in a corner of the conditions.

``make model-slip-replay`` runs the list of draws that the test without the margin loses, at ``DSP_WIDTH`` 10 and 14, and exits with 1 if one of them is not locked by symbol 1,500. The first is the channel of the finding (0xFEAA at 14.375 Msps, 920 LSB, 326.5 degrees, -24.6 Hz, -97.1 ppm, timing phase 0.28, data seed 3,990). The second, seed 107,367, came from a search with the constellation, ``INCREMENT``, sample rate, level and timing phase held at those values (``--fix qam256=1 --fix increment=0xFEAA --fix numerator=1 --fix denominator=1 --fix level=920 --fix timing_phase=0.28``), where the strobes start about 0.27 symbol late and at ``kp`` 3 are pulled in to 0.1 symbol only by the fourth block.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3 (``--set SLIP_MARGIN_SHIFT=0``)
     - Slip with margin
   * - ``make model-slip``, not locked of 20,000
     - 0
     - 0
   * - Channels that slipped, in blocks 1, 2 and 3 or later
     - 8,011, 31, 0
     - 5,677, 103, 0
   * - Slips with the strobes of the block within 0.2 symbol of the centres, closest
     - 15, 0.12 symbol
     - 0, 0.25 symbol
   * - Median, 99.9th percentile and latest lock (symbols)
     - 276, 612, 976
     - 276, 646, 976
   * - ``make model-slip-replay``, ``DSP_WIDTH`` 10 and 14
     - 2 of 4 not locked (seed 3,990 at symbol 1,679, seed 107,367 never, both at ``DSP_WIDTH`` 10), exit 1
     - 4 of 4 locked, latest 450, exit 0

The margin run took 17 minutes with 4 processes. Drawn over the whole of the conditions, most channels have their strobes near the symbols by the third block, and the test without the margin loses none of the 20,000. Its wrong slips show only as the 15 blocks that slipped with the strobes within 0.2 symbol of the centres, all of them in the first two blocks. The two searches with the finding's channel held took 10,000 draws each: with every field held but the data seed (seeds 10,001 to 20,000) no channel was lost, and with the carrier phase, offset and rate offset drawn (seeds 100,001 to 110,000) seed 107,367 was lost, after a slip at symbol 192 with its strobes 0.18 symbol off.

The margin also stops 2,231 of the 8,011 first-block slips, those of strobes 0.24 to 0.35 symbol off (5th to 95th percentile), which the proportional term then pulls in alone. That changes the lock symbol of many channels by a few hundred symbols either way, and so the 99.9th percentile. It also changes 8 of the 40 channels of ``make model-pullin`` (see Hand-over stage).

Trims of INCREMENT
~~~~~~~~~~~~~~~~~~

A running channel's rate is trimmed by writing ``INCREMENT`` and ``RECIPROCAL``, and within the conditions the sent rate stays within 100 ppm of the written one. ``make model-trims`` runs ``model/trim_sweep.py`` over 2,000 channels drawn as in Drawn channels (seeds 300,001 to 302,000, 1,500 of them 256-QAM) at ``DSP_WIDTH`` 10 and 14, over 6,000 symbols:

- the first trim at a random symbol from 1,600 to 2,400, and the next ones at random intervals of 50 to 800 symbols up to symbol 5,000, 4 to 14 trims a channel
- ``INCREMENT`` 80 to 100 ppm above or below the sent rate, the sign drawn for each trim, and ``RECIPROCAL`` = 2^31 / ``INCREMENT`` rounded
- the two words one to four samples apart, in either order, from a random sample of the symbol

At the lowest ``INCREMENT`` (about 36,500) one step is 27 ppm, and where no value lies in the band the one nearest 100 ppm inside it is taken. The largest trim of every channel lies between 75 and 100 ppm from the sent rate. A channel passes when it is locked by symbol 1,500 and decides every symbol right from there to the end, so every decision after the trims is judged. The run list also gives the largest distance of the strobes from their mean over symbols 1,501 to the first trim, both before the first trim and after it.

.. list-table::
   :header-rows: 1

   * - Result, 4,000 runs, 30,890 trims
     - Release 1.3 (``--set TRIM_KEEPS_RATE=0``)
     - Trim moves ``s``
   * - Runs with a wrong decision after a trim, ``DSP_WIDTH`` 10 and 14
     - 550 and 534, every one 256-QAM
     - 0 and 0
   * - Wrong decisions in all
     - 27,696
     - 0
   * - Strobe excursion after the first trim, median and largest (symbol)
     - 0.034, 0.072
     - 0.009, 0.029
   * - Runs whose strobes moved more than 0.02 symbol after the first trim
     - 3,851
     - 56
   * - Run time, 4 processes
     - 7.3 minutes
     - 7.2 minutes

Before the first trim the excursion is 0.007 symbol in the median run and 0.026 at most, which is the Gardner self-noise of the settled loop. With the trim rule the excursion after the trims is the same noise over a longer stretch. In release 1.3 a failing run decided its first symbol wrong a median of 211 symbols after the last trim before it at ``DSP_WIDTH`` 10 and 206 at 14, and 1 to 497 symbols after it in all.

Repeated samples in acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration word in a channel's slot repeats the newest sample. The symbols with that sample in their history do not steer ``theta``, but they still move the blind gain. With a floating-point model the case review of the carrier change found that they drag the gain down by about 1.5 %, so that corners fall under the ring thresholds (Design review, R5.1d). ``make model-repeats`` runs the acquisition sweep with a word every 64 symbols up to symbol 512 (``--config-every 64``), which puts 14 to 21 symbols over a repeated sample into every acquisition. The grid is that of Acquisition sweeps with 26 start phases round the circle (every 15 degrees, and 40 and 50), at seeds 1 to 3. The run now locks every channel and exits with 0, latest at symbol 771 with the slip margin and at 606 with ``--set SLIP_MARGIN_SHIFT=0 --set TRIM_KEEPS_RATE=0`` (10 minutes with 2 processes). The table was taken on an earlier state of the model, which lost 7 channels with words and 7 without.

.. list-table::
   :header-rows: 1

   * - Result, 5,616 channels
     - No words
     - Word every 64 symbols
   * - Not locked within 1,500 symbols
     - 7
     - 7
   * - Of these, starts of the weak draw listed above (seed 2)
     - 6
     - 4
   * - Gain at symbol 512 against its settled value, mean and lowest
     - 1.005, 0.956
     - 1.007, 0.959
   * - Steering symbols per acquisition, mean
     - 49.8
     - 48.3
   * - Median and latest lock (symbols)
     - 354, 1,088
     - 466, 1,253

The gain is not dragged down in the fixed-point model. In the first 512 symbols of ``workload`` and ``mixed`` with a word every 64 symbols (``reference.symbol_trace(case, channel, config_every=64)``), the 340 symbols over a repeated sample have a mean blind error of +106 LSB, against +17 for the other symbols, so they read low and raise the gain a little. Per grid point the words change the gain at symbol 512 by +0.16 % on average and by -2.0 % to +3.2 % at most, well within the ranges of the ring table. Of the six channels that fail only with words, three are other starts of the weak draw. The other three end acquisition 2.7 to 4.0 degrees off and are lost in early tracking, like the failures listed above, and without words they lock at symbols 546 to 826. The median lock is later mainly because symbols next to the words, the last of them near symbol 450, are decided wrongly.

We therefore keep the gain loop running on these symbols. A hold, as in the steering, would only remove a small upward bias that the ring thresholds allow for. The floating-point model of the review is not kept, so we do not know why it found a downward drag.

Input level
~~~~~~~~~~~

The blind gain settles where the mean ``|z_I| + |z_Q|`` is 2048. With the interpolator's DC gain of 252/256 that makes ``g`` about 2,080/L at a level of L LSB (2.26 at 920 LSB, 1.84 at 1,130), and the time constant of the blind loop at ``kg_acquire`` 6 is 128·``g`` symbols. A gain of 3.0 (Design review, R5.1e) therefore needs 694 LSB. ``make model-low-level`` runs the grid of ``make model-repeats`` at that level without words and exits with 1: 381 of 2,808 channels do not lock, and 388 with release 1.3's slip test and trims (``--set SLIP_MARGIN_SHIFT=0 --set TRIM_KEEPS_RATE=0``). Release 1.2 lost 594, the settled timing loop alone 616, the hand-over stage alone 663 and the first form of the stage 683. Channels that lock after symbol 1,024 at this level meet the hand-over stage's end and the settled steps of the timing loop before they lock. The traces and the table below were taken before the hand-over stage.

The traces show three loops away from their design point:

- The gain starts a third low and settles with a time constant of 384 symbols (289 at 920 LSB). At symbols 257 and 512 it is 0.851 and 0.936 of its settled value on average, against 0.967 and 0.989 at 920 LSB.
- With the gain that low, few points reach the ring thresholds. A channel steers on 0.7 symbols in the coarse stage and 4.6 in the fine one, against 15.8 and 14.6 at 920 LSB, so ``theta`` ends acquisition 16.0 degrees rms off (1.5 degrees at 920 LSB).
- The Gardner detector works on ``y`` before the gain, so its slope falls with the square of the level, to 0.57 of that at 920 LSB. Measured in the traces against the sent symbol centres, with the 108 draws of the grid at start phase 0, the median timing error over symbols 385 to 512 is 0.071 symbol rms, against 0.020 at 920 LSB, and 0.034 against 0.013 over symbols 513 to 768.

The decision-directed loops of 256-QAM then lose half of the channels even from starts within 10 degrees of a quarter turn (110 of 216), where no steering is needed. In a trial on a copy of the model with ``g`` reset to 3.0 (``--demodulator``), 62 of the 936 channels of seed 1 did not lock instead of 287, and ``theta`` ended acquisition 1.55 degrees rms off. The slow timing loop is the likely cause of the rest, which we did not show.

The table gives the same grid at seed 1 over a range of levels (``--levels 800 860 1250 1400``, 936 channels each, and 920 and 1,130 LSB from the run without words above).

.. list-table::
   :header-rows: 1

   * - Level (LSB)
     - Settled ``g``
     - Not locked, 256-QAM
     - Not locked, 64-QAM
     - Gain at symbol 512
     - Steering symbols
   * - 694
     - 3.00
     - 269 of 468
     - 18 of 468
     - 0.933
     - 5.5
   * - 800
     - 2.60
     - 45 of 468
     - 2 of 468
     - 0.962
     - 17.3
   * - 860
     - 2.42
     - 1 of 468
     - 0 of 468
     - 0.976
     - 23.7
   * - 920
     - 2.26
     - 0 of 468
     - 0 of 468
     - 0.989
     - 29.4
   * - 1,130
     - 1.84
     - 1 of 468
     - 0 of 468
     - 1.026
     - 67.8
   * - 1,250
     - 1.66
     - 35 of 468
     - 0 of 468
     - 1.028
     - 92.2
   * - 1,400
     - 1.49
     - 51 of 468
     - 0 of 468
     - 1.030
     - 119.3

A level that needs a gain near 3.0 is outside the conditions of the interface note (DFTX interface, Sample bus), so R5.1e needs no change of the demodulator, and the lock bound holds only within 920 to 1,130 LSB. The range has little margin on either side. At 1,250 LSB all 35 failures are at 7.15 Msym/s, 24 of them one draw (+100 Hz, +100 ppm) at most start phases, and ``theta`` ends acquisition 0.7 degrees off on average, so they are lost in tracking. At 1,400 LSB samples reach the 12-bit limit in 519 of the 936 runs.

Open issues
-----------

The restart sweeps cover four windows of 64 positions at ``DSP_WIDTH`` 10 and two of 32 at 12, and the acquisition sweeps single channels at the lowest and highest symbol rates of the cases, two levels and three seeds. Outside the cases' 920 to 1130 LSB, 256-QAM channels fail from 800 and from 1,250 LSB on (see Input level), and we did not find why the draws at 1,250 LSB are lost in tracking. The ring thresholds hold while the gain lies within the ranges of the table in Ring steering.

The decisions of a channel can come out turned by a multiple of 90 degrees until its next reset or restart. Every comparison of decisions with sent symbols must find that turn once, as ``reference.py`` does. The DFTX interface note (Carrier recovery) and the RTL must use the thresholds and steps of Ring steering.

The remaining failures of the acquisition sweeps (22 of 20,304 channels at ``DSP_WIDTH`` 12, 4 of 6,768 at 10) are listed under Acquisition sweeps. 18 of them are one draw that the decision-directed loop loses in early tracking, because the timing integrator ends acquisition wound up and the timing runs off by 0.07 to 0.11 symbol (see Weak draw). The release 1.1 timing acquisition locks every channel of the sweep (see Release 1.1 timing acquisition). The steering is proportional only, so a carrier offset of 100 Hz leaves ``theta`` up to about 1.7 degrees behind the carrier on average at the end of acquisition, and the two starts that ended 3.5 degrees off combined that lag with the steering noise.

Every case runs at 40 dB SNR, and the margins at lower SNR are not measured.

On trial draws of ``loop_gains`` with the corner steering, we varied the carrier phases of channels 0, 3, 5 and 7 between 10 and 18 degrees of either sign, and 5 of 94 channel runs did not lock. These draws were not repeated with the ring steering. In one more draw, channel 7 at +15 degrees, -100 Hz and -100 ppm locked at symbol 665 in the model at ``DSP_WIDTH`` 10, but the RTL with the corner steering in ``mode_b`` was not aligned 1,533 symbols after reset. The case now starts channel 7 at -15 degrees. With the ring steering the model locks that draw at symbol 308 at ``DSP_WIDTH`` 10 and 512 at 12. Why the RTL failed where the model locked is not known, since the model is not bit-exact with the RTL. In one draw with every channel of ``loop_gains`` 100 ppm off and timing ``kp`` 3, channel 1 (``CARRIER_GAIN`` 0x5384, -4 degrees, -90 Hz) did not lock at ``DSP_WIDTH`` 12 with the corner steering, while the same draw at its nominal rate locked at symbol 667. This draw was not repeated either. Channels 3 and 5 of ``loop_gains`` do not lock again after a restart at core cycle 20,000, because their timing loop at ``kp`` 5 is too lightly damped to settle within acquisition from most start phases. The release 1.0 RTL, whose ``restart`` bench run fails on those two channels, does not have the release 1.1 timing acquisition.
