DFTX interface
==============

The DFTX block takes eight time-multiplexed QAM channels from the channelizer on the sample bus, recovers symbol timing, gain and carrier phase for each, and delivers the decided symbols in fixed-length frames on the frame bus to the optical serializer. This note gives what is seen at the ports and in the configuration registers, in enough detail to verify the block from it. Where two requests can meet on one register or resource, the outcome is stated, or the note says that the order is free.

Ports
-----

Every input is expected to be driven by a cell like ``sg13g2_buf_4`` and every output sees 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     - own
     - Core clock, 115 MHz (8.696 ns)
   * - ``rst_n``
     - in
     - 1
     - north
     - none
     - Reset, active low, asynchronous assertion
   * - ``smp_i``
     - in
     - 12
     - south
     - ``core_clk``
     - In-phase sample, two's complement, or bits 23 to 12 of a configuration word
   * - ``smp_q``
     - in
     - 12
     - south
     - ``core_clk``
     - Quadrature sample, two's complement, or bits 11 to 0 of a configuration word
   * - ``smp_slot``
     - in
     - 3
     - south
     - ``core_clk``
     - Channel number of the word on the bus
   * - ``smp_valid``
     - in
     - 1
     - south
     - ``core_clk``
     - The bus carries a word in this cycle
   * - ``smp_cfg``
     - in
     - 1
     - south
     - ``core_clk``
     - The word is a configuration word, not a sample
   * - ``line_ref_a``
     - in
     - 1
     - south
     - own
     - Line reference A, 78.125 MHz (12.8 ns)
   * - ``line_ref_b``
     - in
     - 1
     - south
     - own
     - Line reference B, 61.44 MHz (16.276 ns)
   * - ``line_clk_out``
     - out
     - 1
     - south
     - own
     - Line clock, the selected reference, forwarded with the frame bus
   * - ``frm_data``
     - out
     - 32
     - south
     - ``line_clk_out``
     - Frame word
   * - ``frm_start``
     - out
     - 1
     - south
     - ``line_clk_out``
     - High with the header word of each frame
   * - ``frm_strobe``
     - out
     - 1
     - south
     - ``line_clk_out``
     - High in the first line cycle of each word
   * - ``scan_clk``
     - in
     - 1
     - west
     - own
     - Scan shift clock, 25 MHz
   * - ``scan_en``
     - in
     - 1
     - west
     - none
     - Scan shift enable, constant in each mode (1 in shift, 0 in the line modes), not timed
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - Selects ``scan_clk`` for every register and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - west
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - ``scan_clk``
     - Scan chain outputs, low while ``test_mode`` is low

Port timing
~~~~~~~~~~~

All figures are at the pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``smp_*``
     - rising edge of ``core_clk``
     - input delay 3.9 ns max, 0.5 ns min
   * - ``frm_*``
     - rising edge of ``line_clk_out``
     - valid 40% of the period before the next rising edge (5.12 ns in line mode A, 6.511 ns in B) and held 0.4 ns after it
   * - ``scan_in``
     - rising edge of ``scan_clk``
     - input delay 10 ns max, 0 ns min
   * - ``scan_en``
     - none
     - constant in each mode (1 in shift, 0 in the line modes), not timed
   * - ``scan_out``
     - rising edge of ``scan_clk``
     - valid 10 ns before the next rising edge

``rst_n`` and ``test_mode`` are asynchronous. The frame bus is held low while ``test_mode`` is high.

Sample bus
----------

The channelizer sends one word per ``core_clk`` cycle in eight fixed round-robin slots, channel 0 to 7 in turn, and ``smp_slot`` names the channel of the slot. A channel therefore gets one slot every eight cycles, 14.375 Msps at most. A word is taken only when ``smp_valid`` is high.

.. list-table::
   :header-rows: 1

   * - ``smp_valid``
     - ``smp_cfg``
     - Meaning for the slot's channel
   * - 0
     - any
     - No word. The channel's time does not advance (a channel below 14.375 Msps)
   * - 1
     - 0
     - A new sample ``smp_i``, ``smp_q``
   * - 1
     - 1
     - A configuration word. The channel's time advances by one sample period and its previous sample is used again

Samples are signed 12-bit values. The average of ``|I| + |Q|`` at symbol centres must lie between 920 and 1130 LSB from the first sample after a reset or restart, held there by the channelizer's own gain control, and peaks must stay within the 12-bit range. The lock bound of Carrier recovery holds only within that range. At 694 LSB, which needs a gain of 3.0, about half the 256-QAM starts do not lock (Design review, R7.5).

Slot alignment
~~~~~~~~~~~~~~

The block's slot counter advances by one every ``core_clk`` cycle, whether a word is present or not. After reset the counter is not aligned. The first word taken after reset (sample or configuration) loads the counter from its ``smp_slot`` and is used for that channel.

Once aligned, a taken word whose ``smp_slot`` differs from the counter is dropped, and the sticky slot-error flag is set (header bit 14). The flag is set at the ``core_clk`` edge after the one that takes the mismatching word. For the counter's channel the dropped word counts like a configuration word: time advances and the previous sample is used again. After eight consecutive taken words that all mismatch, the eighth word realigns the counter and is dropped like the seven before it (the next cycle expects that word's ``smp_slot`` plus one), and the timing and carrier loops of all eight channels restart from their reset state. Cycles with ``smp_valid`` low neither count towards the eight nor end the run. A matching word ends the run. The slot-error flag is cleared only by reset or by the global ``STATUS`` register.

Configuration words
~~~~~~~~~~~~~~~~~~~

A configuration packet is one word of 24 bits, ``{smp_i, smp_q}``. It writes one register. Packets may come in any slot and in consecutive cycles. The slot that carries a packet has no bearing on which register is written.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:20
     - ``target``
     - 0 to 7: that channel's register bank. 15: the global bank. Others are ignored
   * - 19:16
     - ``index``
     - Register index within the bank. Unlisted indices are ignored
   * - 15:0
     - ``value``
     - Register value. Bits that the register does not hold are ignored

Writes take effect in the order in which they were taken. Two writes to one register leave the later value. A write is seen by the channel's loops from its next slot on, at most 9 cycles after it is taken. ``INCREMENT`` is the exception. A ``CONSTELLATION`` write applies to every decision made from then on, which can include the symbol strobed in the slot before the write.

``INCREMENT`` is a term of the timing loop's ``w`` (see Timing recovery), and the channel's accumulator steps with ``w``. ``w`` is formed only at these points:

- at each symbol interpolant of the channel, as ``INCREMENT + p + s``,
- after reset, in the channel's slot among the eight cycles that begin with the first word taken, and at a realignment, in the slot in which the channel restarts. ``w`` is then ``INCREMENT``, because ``s`` has been cleared.

At either point ``INCREMENT`` is read with every write taken up to four cycles after the slot, and the new ``w`` steps the accumulator from the channel's next slot on. A word in the slot of a reset or restart is itself stepped with ``INCREMENT`` as written before that slot. Between these points ``w`` holds. A later ``INCREMENT``, written to a running or an idle channel, is therefore first used in the slot after the channel's next symbol interpolant. ``RECIPROCAL`` and every other register are used from the channel's next slot on.

We keep ``INCREMENT`` at the symbol rate of the loop, and do not use it from the next slot, for these reasons:

- The two strobes of a symbol are stepped with the same ``w``, so the mid-point lies halfway between the symbol strobes, as the Gardner error assumes. The proportional term is limited by the room ``0x10000 - INCREMENT`` of the ``INCREMENT`` it is added to, so ``INCREMENT + p`` stays within 1.0. Forming ``w`` at every slot would put that sum and its limit in front of the accumulator, in the stage that closes the loop within one revolution.
- On a running channel the new value comes at most one symbol of the channel's time later. Before ``s`` integrates, a trim of 100 ppm therefore moves the timing by less than 10^-3 of a symbol, and a large rate change moves it by a fraction of a symbol, which the timing loop must pull in anyway, because the samples do not change rate at the word that writes the register.
- ``INCREMENT`` and ``RECIPROCAL`` are written by two words, so with either rule some strobes are stepped with one value and placed by ``a·r`` with the other. With both words in the channel's own slots they lie in the slots from the second word up to the channel's first symbol interpolant at or after the first word, and each interpolant is placed wrong by at most about the relative change of the rate, as a fraction of a sample. For ``w`` above one half a symbol interpolant comes at most three samples after the first word, so every one of these strobes has a repeated sample in its six-sample history. Their decisions are excused, and neither the timing loop nor ``f`` and ``θ`` take anything from them (see Timing recovery and Carrier recovery).
- A channel that is idle after reset and gets its ``INCREMENT`` after its first slot steps its first symbol with the earlier value, 0xFEAA after reset. This changes only its starting timing phase, which is arbitrary in any case, and acquisition covers it. A channel that must step with its own value from its first word needs ``INCREMENT`` written no later than four cycles after that first slot, for example by the first words after reset.

Once the channel has formed 385 symbol interpolants after reset or restart, and ``s`` integrates, a new ``INCREMENT`` does not change ``w``. In the channel's first slot that reads the new value, ``s`` is moved by the opposite of the change, so ``INCREMENT + s`` and ``w`` keep their values. A trim of a locked channel therefore leaves its timing where it is, and only the limits of ``p`` and of ``s`` follow the new value. The timing loop follows the rate of the samples, as it does without a trim. Up to then ``s`` is 0, and ``w`` takes the new value at the next symbol interpolant as given above.

Channel registers
~~~~~~~~~~~~~~~~~

One bank per channel. All are write-only, and reset to the values shown.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``INCREMENT``
     - 15:0
     - 0xFEAA
     - Nominal interpolant rate per input sample, unsigned, in units of 2^-16 (twice the symbol rate over the sample rate). 0xFEAA is 7.15 Msym/s at 14.375 Msps
   * - 1
     - ``TIMING_GAIN``
     - 3:0, 7:4
     - see :ref:`defaults`
     - Timing loop proportional shift ``kp`` (3:0) and integral shift ``ki`` (7:4)
   * - 2
     - ``CARRIER_GAIN``
     - 15:0
     - see :ref:`defaults`
     - Carrier loop proportional shift ``kp`` (3:0) and integral shift ``ki`` (7:4), gain loop shift ``kg`` while tracking (11:8) and ``kg_acquire`` while acquiring (15:12)
   * - 3
     - ``CONSTELLATION``
     - 0
     - 1
     - 0: 64-QAM. 1: 256-QAM
   * - 4
     - ``SYMBOLS_PER_FRAME``
     - 4:0
     - 24
     - Nominal symbols per frame ``N_c``, 0 to 31
   * - 5
     - ``STUFF_THRESHOLD``
     - 10:0
     - 26
     - Stuff threshold ``T_c`` in symbols, 0 to 1024
   * - 6
     - ``RECIPROCAL``
     - 15:0
     - 0x80AC
     - ``2^31 / INCREMENT``, rounded, in units of 2^-15. ``INCREMENT`` must be above 0x8000

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``LINE_MODE``
     - 0
     - 0
     - 0: line reference A. 1: line reference B
   * - 1
     - ``STATUS``
     - 0
     - 0
     - Writing 1 to bit 0 clears the slot-error flag. A slot error in the same cycle wins

``SYMBOLS_PER_FRAME``, ``STUFF_THRESHOLD`` and ``LINE_MODE`` are used by the framer in the line clock domain. They cross as one set by a handshake once 16 core cycles have passed without a write to any of them, so writes taken up to 17 core cycles apart travel together. The set takes effect at a frame start, never in the frame in progress at the first write, and at the latest in the first frame that starts 40 or more line cycles after the last write. The header's mode bit comes with the set, so it shows the configured line mode, which leads or trails the actual line clock by the few frames that a switch takes. Because the exact frame is not fixed, the status word marks where a new ``N_c`` starts (see below).

Demodulator
-----------

Every channel runs the same fixed-point algorithm, time-shared over one pipeline. Internal word lengths follow the parameter ``DSP_WIDTH`` (10 to 14) and are not visible at the ports. The tests judge decisions, not internal values.

Timing recovery
~~~~~~~~~~~~~~~

- A phase accumulator ``a`` (unsigned, 16 fractional bits) adds the increment ``w`` each time the channel's time advances. A carry out of bit 15 is a strobe, and at most one strobe can come per sample because ``w`` is clamped to at most 1.0.
- On a strobe, with ``a`` the accumulator after the carry and ``r`` the channel's ``RECIPROCAL``, the interpolant lies at ``t = 1 - min(a·r, 1)`` of the interval from ``x[n-3]`` to ``x[n-2]`` of the six-sample history ``x[n-5] .. x[n]``, two samples behind the strobe. ``a·r`` is rounded half up to ``DSP_WIDTH`` fractional bits.
- The interpolator is a cubic Farrow structure in the centred fraction ``u = t - 1/2``, evaluated in Horner form, ``y = (((c3 u + c2) u + c1) u + c0)·2^-8``. With the pair sums and differences ``S1 = x[n-3] + x[n-2]``, ``D1 = x[n-2] - x[n-3]``, ``S2 = x[n-4] + x[n-1]``, ``D2 = x[n-1] - x[n-4]``, ``S3 = x[n-5] + x[n]`` and ``D3 = x[n] - x[n-5]``, the coefficients are

  ``c0 = 152 S1 - 32 S2 + 6 S3``, ``c1 = 304 D1 - 21 D2 + 2 D3``, ``c2 = -104 S1 + 128 S2 - 25 S3``, ``c3 = -208 D1 + 84 D2 - 9 D3``.

  Every constant has at most three nonzero signed digits, so the coefficients take adds and shifts only. The DC gain is 252/256, which the gain loop absorbs.
- Strobes alternate between symbol interpolants and mid-point interpolants. On each symbol interpolant ``y_k`` the Gardner error is ``e = Re{ y_mid · conj(y_k - y_(k-1)) }``, computed from operands rounded to 8 bits. It is positive when the interpolants are late.
- The loop filter is proportional and integral: ``w = INCREMENT + p + s``, where ``p = e·2^-kp`` is limited to ``±(0x10000 - INCREMENT)`` and ``s`` accumulates ``e·2^-ki``, both in units of 2^-16 of ``w`` (``s`` carries eight more fractional bits). ``w`` is clamped to 0 to 1.0. ``s`` keeps its old value only when ``INCREMENT + s`` with the new ``s`` lies outside 0 to 1.0, so a clamp that the proportional term causes does not hold ``s``. From the 385th symbol on, a write of ``INCREMENT`` moves ``s`` by the opposite of the change (see Configuration words). ``w`` is formed at each symbol interpolant and holds between them (see Configuration words for when ``INCREMENT`` enters it). The symmetric limit keeps the clamp from cutting off one side of the detector noise near the top symbol rate, which would bias the timing late.
- An interpolant is formed over a repeated sample when its six-sample history holds a configuration word or a dropped word in the channel's slot. When any of ``y_k``, ``y_mid`` and ``y_(k-1)`` was formed over a repeated sample, ``e`` is taken as 0. ``w`` is then ``INCREMENT + s``, and ``s`` keeps its value. Such an error carries no timing information, and the settled loop would need tens of symbols to remove the few hundredths of a symbol that it can move the timing.
- Over the first 384 symbol interpolants after reset or restart, the channel checks whether its symbol strobes sit between the symbols. Each block of 64 symbols sums ``|m_I| + |m_Q| - |y_I| - |y_Q| - M`` over the 8-bit Gardner operands of the symbol interpolant ``y`` and the mid-point ``m`` before it, with the margin ``M = (|m_I| + |m_Q| + |y_I| + |y_Q| + 16) >> 5``. When a block's sum is above 0, the next mid-point strobe is taken as a symbol, which moves the symbol strobes by half a symbol. The margin of about 1/32 of the magnitudes keeps a block of random data from slipping strobes that lie within about 0.2 symbol of the symbols, where the slip would leave them near the unstable point just before ``s`` starts to integrate. Only the first block whose sum is above 0 slips, and later blocks of the same acquisition do not. This takes the loop off its unstable point, where it can otherwise rest for most of acquisition.
- Acquisition of the timing loop. Over the first 384 symbol interpolants after reset or restart, ``s`` stays at 0. Over the first 512, the proportional shift is ``min(kp, 3)``, and the written ``kp`` is used from the 513th on. ``TIMING_GAIN`` is read at every symbol, as at every other point.
- A settled channel runs a narrower loop. From the 1,025th symbol interpolant after reset or restart the proportional shift is ``max(kp, 4)`` and the integral shift ``ki + 1``. From the 2,049th a ``kp`` below 5 is raised to 5, and the integral shift is then ``ki + 2``. Each shift is at most 15. At the reset gains this gives shifts of 4 and 10, then 5 and 11, and a loop written with ``kp`` 5 or more runs at ``kp`` and ``ki + 1``.
- The whole loop closes within one revolution of the slot ring (8 core cycles), so the error of one symbol is applied before the channel's next sample.

The acquisition rules above, the single slip and the hold of ``s`` on ``INCREMENT + s`` came with release 1.1. Release 1.0 integrates from the first symbol, uses the written ``kp`` throughout, may slip in every block of the window, and holds ``s`` whenever ``w`` is clamped (Design review, R7.2 and R7.3).

Carrier recovery
~~~~~~~~~~~~~~~~

Each symbol interpolant ``y`` becomes ``z = g · y · e^(-jθ)`` on the 12-bit scale of the samples, with the gain ``g`` (0 to 4, reset 2.0) and phase ``θ`` (reset 0) that the previous symbol left. A channel acquires, hands over and then tracks.

- Acquisition covers the first 512 symbol interpolants after reset and after every restart of the channel. The gain follows the blind error, ``g += (2048 - |z_I| - |z_Q|)·2^-(kg_acquire+12)``, and ``f`` stays where it is.
- Throughout acquisition the points of the outer rings steer ``θ``. A symbol steers when ``p = a_I² + a_Q²`` reaches the threshold of its part of the window, where ``a = min(|z|, 4095) >> 4`` on each axis. In the first 257 symbols the threshold is 19,600 for 256-QAM and 18,496 for 64-QAM (radii of about 2,240 and 2,176 LSB) and the step is ``θ += e·2^-3``. In the last 255 it is 21,760 and 20,736 (about 2,360 and 2,304 LSB) and the step is ``θ += e·2^-5``. The error is ``e = z_Q c_I - z_I c_Q``, taken against the corner point ``c`` of the quadrant of ``z``, ``(±1920, ±1920)`` for 256-QAM and ``(±1792, ±1792)`` for 64-QAM, with ``θ`` in units of 2^-24 turn and ``e`` in LSB², the steps rounded down. The steps do not depend on ``CARRIER_GAIN``. Other symbols leave ``θ`` as it is. ``p`` does not change when the constellation turns, so the steering pulls ``θ`` towards the nearest multiple of 90 degrees from any start phase.
- The hand-over stage covers symbol interpolants 513 to 1,024. The gain follows the decision-directed error, ``g += ((|d_I| + |d_Q|) - (|z_I| + |z_Q|))·2^-(kg+12)``, where ``d`` is the decided point. The phase follows ``f += e·2^-ki`` and ``θ += f + e·2^-kp`` with ``e = z_Q d_I - z_I d_Q``. A symbol is doubtful when ``z_I - d_I`` or ``z_Q - d_Q`` lies outside ``-u/2`` to ``u/2 - 1`` (-64 to 63 LSB for 256-QAM and -128 to 127 LSB for 64-QAM, ``u`` as in Decisions and symbol containers). A 256-QAM symbol with ``z_I`` or ``z_Q`` outside -2,048 to 2,047, that is outside the grid of decision regions, leaves the gain as it is, and so does a doubtful 64-QAM symbol. A symbol whose ``p`` reaches the threshold of the last 255 acquisition symbols (21,760 or 20,736) takes ``e`` against the corner point of its quadrant as in steering, with ``kp + 2`` and ``ki + 2`` (each at most 15) in place of ``kp`` and ``ki``. Any other doubtful symbol moves neither ``f`` nor ``θ``.
- Tracking follows from the 1,025th symbol interpolant until the next reset or restart. The gain follows the decision-directed error on every symbol. The phase follows ``e = z_Q d_I - z_I d_Q`` on every symbol with ``f += e·2^-(ki+2)`` and ``θ += f + e·2^-(kp+1)``, where ``kp + 1`` and ``ki + 2`` are each at most 15.
- A symbol interpolant whose six-sample history holds a repeated sample (a configuration word or a dropped word in the channel's slot within its last six samples) moves neither ``f`` nor ``θ``, in steering, in the hand-over stage or in tracking. Such symbols can lie far outside the constellation, and their phase errors would otherwise drive the frequency integrator away. The symbol is still decided and delivered, and the gain loop is updated as usual.
- Both loops close within one revolution of the slot ring. Writing a register does not restart acquisition.

At the reset values of ``TIMING_GAIN`` and ``CARRIER_GAIN``, a channel is locked 1,500 symbols after reset or restart at the latest. Written gains carry no lock bound. Most channels lock within 600 symbols. Over 40,000 channels drawn at random within the conditions of this section (``DSP_WIDTH`` 10), and 10,000 at ``DSP_WIDTH`` 14, the reference model of release 1.3 locked every channel, the latest at symbol 1,207, and decided every symbol after symbol 1,500 correctly (reference model note, Drawn channels). A draw is a single channel, and 40,000 draws do not show a rarer failure. The model's sweeps over start phases and restart positions were run before the hand-over stage came in. Timing start phases are covered by neither, and at a written timing ``kp`` of 5 or more some starts lock late (reference model note, Timing start phases, and Design review, R6.1). From then on every decision is correct for input within the conditions of this section and an SNR of 40 dB or more, except for the symbols whose six-sample history holds a repeated sample (a configuration word or dropped word in the channel's slot).

``θ`` starts from 0 at reset and at every restart. The carrier phase of a channel against the block's can be anywhere on the circle, and the steering brings ``θ`` within a few degrees of the nearest multiple of 90 degrees from it, so the decided constellation can come out turned by 0, 90, 180 or 270 degrees. The turn is fixed from lock to the next reset or restart, and can differ after it. With ``m = L/2`` and the Gray-coded level indices ``g_I`` and ``g_Q`` of the channel's own constellation, the containers are then these:

.. list-table::
   :header-rows: 1

   * - Turn
     - I field
     - Q field
   * - 0
     - ``g_I``
     - ``g_Q``
   * - 90 degrees
     - ``g_Q ^ m``
     - ``g_I``
   * - 180 degrees
     - ``g_I ^ m``
     - ``g_Q ^ m``
   * - 270 degrees
     - ``g_Q``
     - ``g_I ^ m``

The remote node maps containers back to points and remodulates, so a turned constellation leaves it as a carrier phase offset of a multiple of 90 degrees at the receiver, which the coding of both annexes resolves: Annex A codes the two most significant bits of each symbol differentially (ITU-T J.83, Annex A, Differential encoding), and the trellis-coded modulation of Annex B is invariant to 90-degree turns (ITU-T J.83, Annex B, Trellis coded modulation). A change of turn at a restart costs the receiver one symbol inside the outage of the restart. The channel's frequency must be within about 100 Hz of the block's, because ``f`` only starts to move after acquisition, and its symbol rate within 100 ppm of the rate that its ``INCREMENT`` gives.

Decisions and symbol containers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decided level on each axis is ``(2k - L + 1)·u``, with ``L = 16`` and ``u = 128`` for 256-QAM and ``L = 8`` and ``u = 256`` for 64-QAM, so both constellations average 2048 in ``|I| + |Q|``. The level index is ``k = clamp((z + 2048) >> 8, 0, 15)`` for 256-QAM and ``k = clamp((z + 2048) >> 9, 0, 7)`` for 64-QAM. Each index is Gray coded, ``g = k ^ (k >> 1)``, and the symbol container is one byte:

.. list-table::
   :header-rows: 1

   * - Constellation
     - Bits 7:4
     - Bits 3:0
   * - 256-QAM
     - ``g_I``
     - ``g_Q``
   * - 64-QAM
     - ``{2'b00, g_I[2:1]}``
     - ``{g_I[0], g_Q}``

A channel yields at most one symbol per 16 core cycles. The highest supported symbol rate is 7.15 Msym/s at 14.375 Msps.

Symbol FIFOs
------------

Each channel has a FIFO of 512 words of two symbols, the earlier in bits 7:0, and the framer holds at most one more symbol, the later one of a word it has begun, so ``F`` can reach 1,025. Symbols are written on the core clock and read by the framer on the line clock. When all 512 words are full, the pair that does not fit is dropped and the channel's overflow flag is set at that ``core_clk`` edge. The flag stays set until a status word has carried it, so that no drop goes unreported:

- The flag reaches the line clock through a two-stage synchronizer. A status word carries a drop made before the rising line clock edge that lies two line cycles ahead of the word's launch, the rising edge at which ``frm_strobe`` rises with the word.
- Each flag that a status word carries is cleared through a two-stage synchronizer into the core clock. The clear takes effect at the third rising ``core_clk`` edge after the launch, unless the channel dropped another pair at that edge or at one of the 16 ``core_clk`` edges before it. The flag then stays set for the next status word.

A drop just before a status word can therefore be reported in two successive status words.

Frame bus
---------

Words and strobes
~~~~~~~~~~~~~~~~~

The framer sends one 32-bit word every fourth line cycle, without gaps. ``frm_data`` and ``frm_start`` change only at the rising edge at which ``frm_strobe`` rises, and hold for four line cycles. ``frm_strobe`` is high for the first of the four. ``frm_start`` is high during the header word.

Frame format
~~~~~~~~~~~~

A frame is 67 words, 268 line cycles (3.4304 us in mode A, 4.3620 us in mode B).

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - Header
   * - 1 to 64
     - Eight channel fields of eight words, channel 0 first
   * - 65
     - Status
   * - 66
     - CRC-32 over words 0 to 65

The header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31:16
     - 0xA5C3
   * - 15
     - Configured line mode (0: A, 1: B)
   * - 14
     - Slot-error flag, as the line domain sampled it at the rising edge two line cycles before the header's launch
   * - 13:8
     - 0
   * - 7:0
     - Frame count, 0 in the first frame after reset, then plus one each frame, modulo 256

A channel field has 32 symbol slots, four per word, the first slot of a word in bits 31:24. The framer takes the channel's fill ``F``, the symbols then in its FIFO as seen from the line side, one word before the field starts (four line cycles before its first word goes out), because the first word's symbols must be read from the SRAM by then. In the first frame after the line domain leaves reset, channel 0's ``F`` reads 0, so its field is an underflow field.

- If ``F < N_c``, the field carries no symbol. Every slot holds the fill byte 0xFF, and the channel's underflow bit is set in this frame's status word.
- Otherwise slots 0 to ``N_c - 1`` carry the next ``N_c`` symbols in order. Slot ``N_c`` carries one more symbol if ``F >= T_c`` and ``F > N_c`` (the stuff opportunity), and the channel's stuff bit is set. Every other slot holds 0xFF.

The status word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 7:0
     - Stuff bit per channel (bit ``c`` for channel ``c``)
   * - 15:8
     - Overflow flag per channel
   * - 23:16
     - Underflow bit per channel, for this frame
   * - 31:24
     - Symbol-count toggle per channel. It inverts in the first frame whose ``N_c`` differs from the previous frame's, so the remote node sees where a new count starts. All are 0 in the first frame after reset

The CRC word is the CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value and final XOR 0xFFFFFFFF) over the bytes of words 0 to 65, each word most significant byte first. It equals ``zlib.crc32`` of those 264 bytes.

Stuffing
~~~~~~~~

With ``N_c`` below the symbols that a channel makes per frame and ``T_c > N_c``, the FIFO fill settles around ``T_c`` and the stuff opportunities take up the difference. At 7.15 Msym/s a channel makes 24.53 symbols per frame in mode A and 31.19 in mode B, so ``N_c`` is 24 in A and 31 in B. The remote node is told the new ``N_c`` before a switch, and the status toggle marks the frame where it starts.

Line clock and mode switch
--------------------------

The line clock is reference A or B, chosen by ``LINE_MODE``, through a glitch-free multiplexer, and is forwarded on ``line_clk_out``. A change of ``LINE_MODE`` under traffic closes the old side on a falling edge of its own reference, one to two of its cycles after the select changes, and opens the new side only after that, so the line clock stays low for 1.5 to 2.5 cycles of the new reference, counted in reference edges. In the layout the old side's closing delay after its reference's falling edge (about 1.2 ns at the slow corner) can lengthen that low phase by up to that delay beyond 2.5 cycles. No high or low phase is then shorter than half a period of the reference that drives it, less the tree's duty-cycle distortion, and never shorter than 6.0 ns.

- The select that reaches the multiplexer holds each value for at least 16 core cycles (139 ns), and changes only once the switch in progress has finished, either with the new side open and the old one closed or with the new reference stopped and its side cleared. A newer ``LINE_MODE`` waits, and the newest value is then applied. A second change can therefore never reach the multiplexer while the first is still in progress. A ``LINE_MODE`` write taken when the select has held for 16 core cycles and no switch is in progress moves the select at the third rising edge of ``core_clk`` after the one that takes it, and the old side then closes within two cycles of its reference.
- The block watches both references from the core clock. A reference with no rising edge for 16 core cycles counts as stopped. While a stopped reference is not selected, or is selected while a newer ``LINE_MODE`` waits to leave it, its side of the multiplexer is held closed, so the line clock can switch away from a reference that has stopped. A reference held closed this way that returns while it still counts as stopped completes the phase in progress, and its side then closes in its next low phase.
- A stopped selected reference stops the line clock. The line domain keeps its state and resumes when the reference returns. The FIFOs fill meanwhile.
- The frame that spans a switch may be lost at the serializer. Every other frame is complete and correct.

Reset
-----

``rst_n`` asserts asynchronously in every clock domain, and each domain leaves reset on its own clock.

- Core domain. A word presented at the second or a later rising edge of ``core_clk`` after ``rst_n`` rises is taken. Words presented earlier are ignored. All registers return to their reset values, and all FIFOs are emptied. Every channel then acquires as after a restart (see Carrier recovery), whatever the slot phase of the release.
- Line domain. Both sides of the multiplexer close as soon as ``rst_n`` falls, which can cut one phase of ``line_clk_out`` short while every line register is held in reset, and the selected side opens after ``rst_n`` rises. The line clock is stopped during reset. ``frm_strobe``, ``frm_start`` and ``frm_data`` are low during reset. The first frame starts with its header at the third rising edge of ``line_clk_out`` after ``rst_n`` rises, and it is a whole frame.
- Settings written while the line domain is in reset cannot cross until it runs. The first frame after the line domain leaves reset uses the reset values of ``SYMBOLS_PER_FRAME``, ``STUFF_THRESHOLD`` and ``LINE_MODE``, and the written set takes effect at a later frame start within the bound given above.
- If the selected reference is absent when ``rst_n`` rises, the line domain stays in reset alone. The core domain keeps demodulating, the FIFOs fill and then drop pairs with their overflow flags set, and the first status word after the line domain leaves reset carries those flags.

.. _defaults:

Default loop gains
------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Fields
   * - ``TIMING_GAIN``
     - 0x0093
     - ``kp`` 3, ``ki`` 9
   * - ``CARRIER_GAIN``
     - 0x6383
     - ``kp`` 3, ``ki`` 8, ``kg`` 3, ``kg_acquire`` 6

The values come from the reference model's acquisition runs, which the model note records. The reset gains pull in within the lock bound, and the settled steps of the timing loop (see Timing recovery) keep the Gardner self-noise of 256-QAM out of the decisions (DFTX block specification, Settled timing loop).
