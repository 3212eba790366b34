DFTX reference model
====================

The reference model is a Python 3.11 program (standard library and numpy) in ``model/``. It makes the sample bus of a channelizer, demodulates it in fixed point, and writes the test cases in ``tests/cases/``. It also holds the framer functions used to check frames.

The demodulator differs from the one in the DFTX interface note in four places, which we found necessary to decide 256-QAM at 7.15 Msym/s and 14.375 Msps:

- a six-sample cubic Farrow interpolator with constants made of adds and shifts replaces the Catmull-Rom spline
- the fractional position uses a new per-channel register ``RECIPROCAL``
- each channel starts in an acquisition phase with a blind gain loop and a frozen carrier loop, and then tracks with decision-directed gain and carrier loops
- the proportional term of the timing loop is limited symmetrically about ``INCREMENT``

Channelizer emulation
---------------------

Every channel carries random 256-QAM or 64-QAM points with the levels and Gray mapping of the interface note. We shape them with a full raised-cosine pulse (roll-off 0.5, truncated at 24 symbols each side) and evaluate the pulse sum directly at the channel's sample instants, so there is no separate resampling stage. The pulse is Nyquist at the symbol centres, so the symbol value at the ideal instant is exactly the transmitted point.

The impairments per channel are:

- a timing phase, the position of the first sample after the centre of symbol 0, drawn uniformly in one symbol period
- a carrier phase within +/-5 degrees and a carrier offset within +/-100 Hz, because the channels come from modulators on the headend's reference
- a level, the mean ``|I| + |Q|`` of the unrotated points at the symbol centres, between 920 and 1130 LSB, which the channelizer's gain control holds
- complex white noise 40 dB below the signal power, and rounding to 12 bits

The generator stops with an error if any sample would exceed +/-2047. The highest peak in the cases is 1596.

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

After reset and after every restart of a channel, the first 512 symbol interpolants form the acquisition phase. During it the gain loop uses the blind error ``2048 - |z_I| - |z_Q|`` with the shift ``kg_acquire``, and ``theta`` and ``f`` do not move. From the 513th symbol on the channel tracks until the next reset or restart. The gain loop then uses the decision-directed error ``(|d_I| + |d_Q|) - (|z_I| + |z_Q|)`` with the shift ``kg``, and the carrier loop runs with ``kp`` and ``ki``. ``CARRIER_GAIN`` holds carrier ``kp`` in bits 3:0, carrier ``ki`` in 7:4, ``kg`` in 11:8 and ``kg_acquire`` in 15:12. A register write does not restart the acquisition count.

The carrier loop is frozen during acquisition because the decision-directed detector cannot pull in while the timing and gain are still far off. The blind gain error carries data self-noise, so it is used only while the decisions cannot be trusted.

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
     - eight 256-QAM channels at 7.15 Msym/s and 14.375 Msps, each with its own ``TIMING_GAIN`` and ``CARRIER_GAIN`` written at the start, fast and slow carrier loops in channels whose numbers differ in bit 1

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
     - 739, late
     - 8 of 128
     - 31
   * - ``workload``
     - 1
     - 256-QAM, 7.15 Msym/s, 1130 LSB
     - 556
     - 5 of 128
     - 41
   * - ``workload``
     - 2
     - 256-QAM, 7.15 Msym/s, 1010 LSB
     - 787, late
     - 17 of 128
     - 60
   * - ``workload``
     - 3
     - 256-QAM, 7.15 Msym/s, 960 LSB
     - 646
     - 26 of 128
     - 26
   * - ``workload``
     - 4
     - 256-QAM, 7.15 Msym/s, 1090 LSB
     - 173
     - 20 of 128
     - 20
   * - ``workload``
     - 5
     - 256-QAM, 7.15 Msym/s, 940 LSB
     - 625
     - 5 of 128
     - 63
   * - ``workload``
     - 6
     - 256-QAM, 7.15 Msym/s, 1060 LSB
     - 543
     - 5 of 128
     - 39
   * - ``workload``
     - 7
     - 256-QAM, 7.15 Msym/s, 1030 LSB
     - 719, late
     - 3 of 128
     - 56
   * - ``mixed``
     - 0
     - 256-QAM, 7.15 Msym/s
     - 256
     - 4 of 128
     - 7
   * - ``mixed``
     - 1
     - 64-QAM, 7.15 Msym/s
     - 231
     - 6 of 256
     - 63
   * - ``mixed``
     - 2
     - 256-QAM, 4.9 Msym/s at 10 Msps
     - 668, late
     - 2 of 128
     - 63
   * - ``mixed``
     - 3
     - 64-QAM, 6.0 Msym/s
     - 357
     - 91 of 256
     - 148
   * - ``mixed``
     - 4
     - 256-QAM, 5.5 Msym/s
     - 555
     - 11 of 128
     - 53
   * - ``mixed``
     - 5
     - 64-QAM, 4.0 Msym/s at 8.625 Msps
     - 347
     - 2 of 256
     - 142
   * - ``mixed``
     - 6
     - 256-QAM, 6.5 Msym/s
     - 489
     - 11 of 128
     - 67
   * - ``mixed``
     - 7
     - 64-QAM, 4.2 Msym/s
     - 2
     - 72 of 256
     - 107

Every channel locks and stays correct, but four of the sixteen lock later than 662 symbols, and the command exits with 1. A channel that locks during acquisition (``mixed`` channel 7, ``workload`` channel 4) has a small carrier phase and is decided correctly with the frozen carrier. The same runs at ``DSP_WIDTH`` 10 and 14 give the same picture (two and five late channels, latest 823 and 787).

A restart of every channel at core cycle 20,000 (``--restart-cycle 20000``) is followed by a new lock 1 to 749 symbols later. ``mixed`` channels 2 and 6 relock late (749 and 710).

With a configuration word in every channel's slot every 200 symbols (``--config-every 200``, 6 to 12 words per channel), no channel slips. Between 2 and 15 symbols per channel are decided wrongly after acquisition, about one per word, and the longest burst is 2 symbols. Three channels (``workload`` 2 and 7, ``mixed`` 2) fail only on the 662-symbol acquisition limit.

Open issues
-----------

The late channels are limited by the timing loop. At 7.15 Msym/s the Gardner slope at these levels allows a time constant of about 250 symbols with ``kp`` 3, and a start near half a symbol from the centre, or the overshoot of the PI loop, can leave 0.02 to 0.1 symbol of timing error at the end of acquisition. The decision-directed carrier loop then pulls in more slowly or in the wrong direction for a while. We have not found loop gains within the present structure that keep every channel within 662 symbols, and a shorter lock needs a faster timing acquisition than the Gardner loop gives at these gains.

The settled margin of ``mixed`` channel 0 (256-QAM at 7.15 Msym/s) is 7 LSB, so 256-QAM at the top rate has little room left for noise beyond 40 dB SNR.
