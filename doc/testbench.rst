DFTX testbench
==============

The top-level testbench (``tb/dftx_tb.sv``, module ``dftx_tb``) drives ``dftx`` at its ports and judges every frame on the frame bus against the DFTX interface note. Only the ports are used, so the same bench runs on the RTL and on the netlists. Each run is chosen by ``+test=<name>``, takes an optional ``+seed=<n>`` and reads the core period from ``+period_ns``. A run executes one test or several tests one after another (see Runs). It ends with ``BENCH PASS`` only when no check has failed.

Stimulus
--------

The sample bus is driven from the reference model's cases in ``tests/cases``. ``<case>.samples.hex`` holds one bus word per core cycle and ``<case>.ch<c>.hex`` the symbol containers that channel ``c`` transmits. We use three cases:

- ``workload``: eight 256-QAM channels at 7.15 Msym/s and 14.375 Msps, every slot valid, 64,000 core cycles (the run uses the first 40,000).
- ``mixed``: 64- and 256-QAM channels at several symbol rates, some at lower sample rates, with their configuration words at the start, 64,000 core cycles.
- ``loop_gains``: eight 256-QAM channels at 7.15 Msym/s as in ``workload``, each with its own ``TIMING_GAIN`` and ``CARRIER_GAIN`` written by configuration words at the start, 64,000 core cycles. Channels whose numbers differ only in bit 1 get carrier loops of very different speed. Channels 0 and 6 have a fast loop (``kp`` 3 and 2, ``ki`` 5) and carrier offsets of 60 Hz, and channels 2 and 4 a slow one (``kp`` 7 and 6, ``ki`` 15) and almost no carrier offset. Channels 0, 3, 5 and 7 run 100 ppm above or below the symbol rate that ``INCREMENT`` gives, and channels 3 and 5 have a timing ``kp`` of 5, so that only the timing integrator keeps their decisions correct. Channels 3, 5 and 7 start 12 to 15 degrees off in carrier phase. In the reference model every channel locks within 785 symbols at ``DSP_WIDTH`` 10 and 12, while channels 0 and 6 never lock with the ``kp`` of their partner, and channel 6 never locks with bit 6 of its ``CARRIER_GAIN`` inverted (``ki`` 1).

The clocks run at their nominal periods, each from a random start phase drawn from the seed. Inputs change 2 ns after the rising edge of ``core_clk`` and the frame bus is sampled on the falling edge of ``line_clk_out``. ``scan_clk``, ``scan_en``, ``test_mode`` and ``scan_in`` are held low, because scan is tested elsewhere. The only exception is the end of every run, where ``test_mode`` is raised (see below).

The file starts one edge after the first edge that takes words after ``rst_n`` rises, so every word of it is taken. On top of the file the bench can:

- replace a slot's word by a configuration packet, as the channelizer would (``smp_slot`` stays the slot's channel),
- present a word with a wrong ``smp_slot``,
- hold a channel idle (``smp_valid`` low in its slots) and resume its samples where they stopped,
- replace a channel's samples by a weak constant, 80 LSB on both axes,
- replace a channel's samples by a tone at a sixth of the sample rate (see Tone channels below),
- restart the channelizer's round robin a few words further on,
- stop either reference, held low or high, and start it again,
- present zero samples before the case data, in every slot or in chosen slots only,
- give four channels the same random samples in their own slots from the first word taken after a reset (see First step after reset below).

The ``phases`` run needs more than the 64,000 cycles of a case file, so the bench makes its own stimulus there, in every slot. Each channel carries random 256-QAM or 64-QAM points at 7.15 Msym/s and 14.375 Msps, shaped as in the reference model's cases: a raised-cosine pulse (roll-off 0.5, here truncated at 12 symbols each side) summed at the sample instants, the level given as the mean ``|I| + |Q|`` of the points at the symbol centres, the channel's own carrier phase and offset, and complex noise 40 dB below the signal. A generated sample beyond the 12-bit range fails the run. One channel repeats a fixed sample instead (see Derotator probe below). ``slot_words`` and ``trims`` use the same generator with every channel at the symbol rate of its own ``INCREMENT``, moved by a rate offset (see Words in a locked channel's slot and Trims of a locked channel below).

Checks
------

The bench keeps its own model of the slot counter and of the registers, written from the interface note. Every word the model takes updates it, so the bench knows which packets count, when the slot-error flag is set or cleared and which writes form one set.

Frame bus:

- ``frm_strobe`` is high in every fourth line cycle without gaps, and ``frm_data`` and ``frm_start`` change only with it.
- ``frm_start`` marks word 0 of every 67-word frame. The header carries 0xA5C3, zero reserved bits and the frame count (0 after reset, then plus one modulo 256).
- The CRC word equals the reflected CRC-32 (as ``zlib.crc32``) of words 0 to 65, each word most significant byte first.
- In a field, slots from ``N_c`` (plus one with the stuff bit) to 31 hold 0xFF. An underflow field holds 0xFF in all 32 slots, and its stuff bit is clear.
- Overflow flags are an error unless the run lets a FIFO fill.
- The bus is low during reset, and the first header comes at the third rising edge of ``line_clk_out`` after the line domain can leave reset.
- ``scan_out`` is low in every core cycle while ``test_mode`` is low.
- At the end of every run ``test_mode`` is raised while a header word is on the bus, and ``frm_data``, ``frm_start`` and ``frm_strobe`` must be low at once and for eight core cycles after that. ``scan_clk`` and ``scan_en`` stay low, so every register stops on ``scan_clk`` with ``frm_start`` set, and an output that ignores ``test_mode`` stays high. Nothing else is judged after that point.

Configuration sets:

- A write to ``SYMBOLS_PER_FRAME``, ``STUFF_THRESHOLD`` or ``LINE_MODE`` joins the previous one when fewer than 16 core cycles lie between them.
- For each frame, the bench picks the earliest pending set that explains the header's mode bit and the count toggles. A set may appear from the first frame that starts after its first write. It must appear by the first frame that starts 40 line cycles after its last write.
- ``N_c`` in the field check is the chosen set's value, so a count that changes without its toggle, or a toggle without a change, fails.
- The slot-error flag must match the model in every header whose start lies more than 300 ns from a change of the flag.

Stuffing. ``F`` is not visible, so we check that the decisions agree with one fill. For channel ``c`` the fill at a field is ``K + r S - C``. Here ``S`` is the number of words that advanced the channel, ``r`` is ``INCREMENT`` / 2^17 symbols per word and ``C`` is the number of symbols consumed so far. Each stuff, non-stuff, underflow and non-underflow decision bounds the unknown ``K`` from one side, with 3 symbols of slack for the pointer crossing, pairing and timing jitter. A decision that leaves no ``K`` fails. The bounds hold from reset on, because the symbols made follow the words taken within about a symbol even while a channel acquires. They restart after an overflow flag, a frame that spans a switch, a realignment and an ``INCREMENT`` write. They are not used while a ``STUFF_THRESHOLD`` write is within its 40-cycle bound.

Symbols. Each channel's delivered symbols are compared with its transmitted sequence. The interface note lets a channel acquire for up to 1,500 symbols after a reset or restart, and requires every decision after that to be correct, except for the symbols whose six-sample history holds a repeated sample (a packet or dropped word in the channel's slot).

- Alignment is the first place where 16 delivered symbols in a row match the sequence.
- A reset or realignment opens an acquisition window. It ends 1,500 symbols after the symbol that the channel was receiving at that moment, plus 16 for the estimate, which is taken from the words presented times ``INCREMENT`` / 2^17. Inside the window wrong symbols are counted apart, and after 8 in a row the channel searches for a new alignment. A channel that is still not aligned 1,500 symbols after its reset or restart, or that finds its alignment beyond its window, fails.
- After the window every symbol must match the next transmitted one. A mismatch is explained, and counted apart, only in these cases:

  - at most 6 wrong symbols within 24 symbols of a packet or dropped word in the channel's slot (no skip). ``slot_words`` replaces this allowance by the exact rule of the interface note (see Words in a locked channel's slot),
  - a skip of up to 32 symbols for each frame that spanned a line-mode switch. Those frames may be lost at the serializer, so their fields are not used, and the skip is chosen from the next 16 symbols, of which a third may be disturbed,
  - within 1,100 symbols of a status word that carried the channel's overflow flag, whole pairs skipped from a pair boundary. A single pair may stand between two skips, because a full FIFO takes a pair now and then. The skip is chosen from the next 32 delivered symbols, and each of them is judged at its position in the sent sequence. A wrong symbol is allowed there only under the packet rule above, so a packet whose window lies in or after the dropped run is judged where its symbols were sent. At least 10 compared symbols must match exactly, and where several skips fit, the one with the fewest wrong symbols is taken.

- Any other mismatch fails. After 8 in a row the channel searches for a new alignment, and that search also fails the run.
- At the end every channel must be aligned, with at least 256 symbols checked after its acquisition window. A channel whose case data ends too soon for that is reported and not failed.

Weak channel. With 80 LSB on both axes the interpolant is about 79 LSB, and the gain loop wants more than 4.0 in acquisition and in tracking alike. The gain must therefore stay at its limit, where ``z`` is about 315 LSB and every decision is level 9 on both axes (0xDD). From reset on, the channel's first 0xDD must come within 100 delivered symbols, every later symbol must be 0xDD, and at least 64 of them must be delivered. A gain that wraps at 4.0 instead of holding falls back to about 0 and delivers 0xCC. With ``kg_acquire`` 3 the ramp from 2.0 takes about 25 symbols. With the reset value 6 it takes about 200, so the 100-symbol bound also shows that the ``CARRIER_GAIN`` write reached the channel. The symbol stream check still runs beside this, inside the channel's acquisition window.

Tone channels. The interface note gives the interpolant by its formula and states that internal word lengths are not visible at the ports (section Demodulator), so an interpolant that lies beyond the sample range must give the decisions of that formula. We replace a channel's samples by a tone at a sixth of the sample rate whose samples lie 30 degrees off its peaks, and write ``INCREMENT`` 0xAAAB (three samples a symbol), ``RECIPROCAL`` 0xBFFF and ``CARRIER_GAIN`` 0x3383. The symbol interpolants then sit on the peaks and the mid-points on the zero crossings, and the peaks lie beyond the 12-bit range while every sample is inside it. The gain loop scales the channel so that the mean of ``|z_I| + |z_Q|`` is 2048, so the decisions on the tone axis alternate between two levels. The levels are the same with the formula evaluated without a limit and with the interpolant saturated, because the gain absorbs the difference.

.. list-table::
   :header-rows: 1

   * - Kind
     - I (LSB)
     - Q (LSB)
     - Peak interpolants (LSB)
     - Decisions
   * - 1
     - tone of 2300
     - 480
     - +/-2272 on I
     - 0x9D and 0x1D
   * - 2
     - 480
     - tone of 2300
     - +/-2272 on Q
     - 0xD9 and 0xD1
   * - 3
     - 1370, and 919 on the samples at the Q zero crossings
     - tone of 1000 about -1180
     - -173 and -2149 on Q, about 1460 on I
     - 0xA4 and 0xA1

In kind 3 only the lower peaks lie beyond the range and the upper peaks lie just below zero, so the Gardner difference between two symbols keeps its sign only if the lower operand saturates.

The I samples of kind 3 are needed because of the half-symbol slip of the interface note (section Timing recovery). With I constant, the Q mid-points at the tone centre (-1180) are larger than the mean of the symbols, because the lower peak saturates, so every 64-symbol block of the slip sum ends above zero. The reference model then slips at symbols 64, 128 and so on, and the decisions leave the pair for about 30 symbols after each slip. With I at 919 on the mid-point samples and 1,370 on the others, the I symbols lie near 1,460 LSB and the I mid-points near 900, about 560 LSB lower, as with the former levels of 450 and 0. The model gives block sums of -1,933 to -2,109 from the second block on (the first block also holds the preamble, see below, and ends between -4,782 and -6,243). A Q operand that reads the saturated lower peak as a small value raises the sum by about 4,000 a block, so the loop slips at symbol 128. The I symbols do not depend on the timing to first order, because they lie on the peaks of a component at a third of the sample rate, so the timing loop is still driven by Q alone.

Acquisition steers theta from its first symbol with every point whose ``p`` reaches the threshold (21,760 for 256-QAM, a radius of about 2,360 LSB), and the gain starts at 2.0. The tone peaks alone would then give ``z`` of 4,095 LSB on the tone axis and steps of more than 15 degrees. In the reference model, run with the threshold of the interface note in every acquisition symbol (its code still uses 19,600 before symbol 257), theta then ends 5 or 47 degrees off in kinds 1 and 2, depending on the start phase, and in kind 3 it keeps moving. Two measures keep theta at exactly 0:

- Every kind starts with 60 samples (20 symbols) of the kind 1 tone on both axes at once. Its interpolants are the same on I and Q, so ``z_I`` equals ``z_Q`` exactly, and a point on its corner's diagonal gives a steering error of exactly 0 however large it is. The gain meanwhile falls from 2.0 to between 0.57 and 0.69, below the 0.75 to 0.82 at which the tones settle, so the tone that follows raises it from below.
- After the preamble the tone points stay inside the steering radius. The largest ``p`` is 11,720 in kinds 1 and 2 and 16,420 in kind 3, so the gain would have to be 36% or 15% above its settled value for a tone point to steer. This is why kind 3 carries 1,460 LSB on I. With the former 580 LSB its gain settles near 1.05 and the lower peak, at about 2,440 LSB, steers theta at every other symbol.

The decisions in the table are therefore those of the formula with theta at 0, as before the change of acquisition. The preamble's own decisions (0x00, 0x88 and others) are no tone decisions and count against the 100-symbol bound. In the reference model at ``DSP_WIDTH`` 10 and 12, with the interpolant saturated and unlimited and at the six start phases of the tone against the reset, the first alternating pair comes at symbol 28 to 35. From 16 symbols after it to symbol 200, the tone decisions lie at least 88 LSB inside their regions in kinds 1 and 2. In kind 3 the margins are 60 LSB on I (level 12, edge at 1,024), 103 LSB on the upper Q level and 80 LSB on the lower one (level 1, edge at -1,536).

We checked in the model, over 200 symbols, that the check still catches what it is for:

- With the interpolant wrapped at the top of its range instead of saturated, kinds 1 and 2 leave their pair within 2 to 4 symbols at every start phase, and kind 3 within 7 symbols.
- With the interpolant unlimited and the Gardner operand wrapped to 8 bits, kinds 1 and 2 leave their pair within 2 to 10 symbols. Kind 3 catches it only at some start phases.
- With the Q operand of the negative rail at -1 instead of -128 (the sign of the saturated value lost), kind 3 leaves its pair at symbol 128, when the second slip block ends, at every start phase. Kinds 1 and 2 do not catch it.

The tone channels are therefore checked until each has delivered 160 symbols, which moves the check about 19 us later in the ``reset`` runs.

Every tone channel must reach an alternating pair of its two decisions within 100 delivered symbols, and from there on every symbol must be the other one of the pair than the symbol before it, with at least 32 of them delivered. A symbol that breaks the alternation is allowed under the packet rule of the symbol check (at most 6 within 24 symbols of a packet in the channel's slot), and after the fields of a lost frame the alternation starts again. The tone channels run inside their acquisition windows, where the symbol stream check still runs beside them.

First step after reset. Two channels with the same register values and the same words in their own slots must make the same decisions, because every channel runs the same algorithm and acquires as after a restart whatever the slot phase of the release (interface note, sections Demodulator and Reset). The second of the three resets in the ``reset`` runs is released so that the first word taken lies in slot 5, 6, 7 or 0, drawn from the seed. The first four words taken are packets that write ``INCREMENT`` 0xD000 to the four channels whose slots follow, and each of these sees the write from its next slot on. Those four channels then get the same random samples (up to 704 LSB on each axis) from their first word, and the last of them takes the eighth word of the ring's first revolution. Channel 0 carries one of the packets and keeps 0xFEAA. The first 48 symbols that each of the four delivers after the reset must be equal. A first step with channel 0's ``INCREMENT`` moves that channel's timing phase by at least 0.18 of a sample and changes its first decisions. The check replaces the fixed wait of 800 to 1,200 cycles between the second and third resets, and waits until each of the four has delivered 48 symbols.

On the RTL before the timing ring fix (commit 88db87d) both ``reset`` runs failed on this check, each only on the channel that takes the eighth word, for example at seed 1:

::

   ERROR channel 6 (first word eighth in the ring's first revolution) delivered cc as symbol 0 after the reset, channel 3 4c, with the same INCREMENT and samples

At seeds 1 to 12, which release at all four slots, every run failed in the same way and with no other error. On the fixed RTL (commit 5853491) all 12 pass.

Increment on an idle channel. The interface note (section Configuration words) lets a new ``INCREMENT`` into ``w`` only in the channel's first slot after reset and at its symbol interpolants, with every write taken up to four cycles after that slot. The ``increment`` run holds six channels idle after a reset, released at a slot drawn from the seed, and gives them the same random samples (up to 704 LSB on each axis) from 64 cycles after the first word taken. The two packets at the first two words write ``INCREMENT`` 0xD000 to the first pair, two packets 48 cycles later write it to the second pair, and two packets 2 cycles after their first words write it to the third pair. Every packet goes in the two slots that carry the workload, so the six channels see the same words. With 0xFEAA the accumulator carries at the second word, so the second and third pairs must both step two words with 0xFEAA and use 0xD000 from the third. The first 48 symbols of the two channels in each pair must be equal, and those of the second pair must equal those of the third.

The first form of the run judged the note as it was, with every write seen from the next slot, and required the second pair to equal the first. On the release 1.0 RTL it failed at seeds 1 to 12, each time on the second pair only, for example at seed 1:

::

   ERROR channel 4 (written 48 cycles later) delivered cc as symbol 0 after the reset, channel 2 c4, with the same INCREMENT and samples
   ERROR channel 5 (written 48 cycles later) delivered cc as symbol 0 after the reset, channel 2 c4, with the same INCREMENT and samples

In every one of those runs the second and third pairs delivered the same symbols. The present form passes at seeds 1 to 12. A copy of the RTL outside the repository that forms ``w`` again whenever ``INCREMENT`` changes, as the former note asked, fails it at seeds 1 to 3, with the second pair equal to the first and the third pair apart (``channel 4 (written 48 cycles later) delivered a2 as symbol 1 after the reset, channel 6 e2`` at seed 1).

Overflow flag. The interface note (section Symbol FIFOs) sets a channel's overflow flag at the ``core_clk`` edge of the drop. A status word carries a drop made before the rising line clock edge two line cycles ahead of its launch. The flag is cleared at the third rising ``core_clk`` edge after the launch, unless the channel dropped another pair at that edge or at one of the 16 edges before it. The ``fifo`` run measures when drops reach the status word before its traffic starts. After a reset every channel gets ``INCREMENT`` 0xFFFF, ``N_c`` 0 and ``T_c`` 1024 in its first three slots and zero samples after them, until every FIFO has overflowed. With zero samples the loops stay still and the channel strobes on every sample, so a burst of eight samples makes two pairs at the same places within the burst. A full FIFO gives up one symbol a frame to the stuff slot. With one burst at most every third frame, each burst therefore finds one free word and drops only its second pair. The run does this twice, first in line mode A and then, after another reset, in line mode B. In mode B every channel also writes ``LINE_MODE`` 1 in its fourth slot, so that all eight still get the same words.

For each burst the bench takes x, the time from the edge that takes the burst's last sample to the edge that launches the status word, and reads the channel's flag there and in the next two status words. The drop follows the burst's last sample by a number of core cycles L, which is not known but is the same in every burst. The status word therefore carries a drop exactly when x is larger than B, which is L core cycles plus two line cycles. The clear is counted in core edges from the launch, and the drop lies on the same core grid as the burst. The flag is kept for the next status word exactly when the drop comes no earlier than 14 core cycles before the first core edge after the launch, that is when x is below L plus 14 core cycles. A carried drop is therefore repeated exactly when x - B is below 14 core cycles less two line cycles, at every phase of the two clocks. The line cycle is that of the mode in use, so every boundary lies 6.95 ns lower in mode B.

.. list-table::
   :header-rows: 1

   * - Guard
     - Repeat boundary (x - B), mode A
     - Margin on the RTL, mode A
     - Repeat boundary (x - B), mode B
     - Margin on the RTL, mode B
   * - 15 core cycles
     - 87.4 ns
     - 3.05 ns below the kept burst
     - 80.5 ns
     - 3.31 ns below the kept burst
   * - 16 core cycles
     - 96.1 ns
     - 2.90 ns above the kept burst, 3.44 ns below the cleared burst
     - 89.2 ns
     - 4.30 ns above the kept burst, 2.28 ns below the cleared burst
   * - 17 core cycles
     - 104.8 ns
     - 2.50 ns above the cleared burst
     - 97.9 ns
     - 5.33 ns above the cleared burst

B is only known to lie between the latest missed x and the earliest carried x, so each burst is judged from the side of this bracket that is least favourable. Each channel first searches for B and narrows the bracket (to 1 ns at most, or until its kept and cleared bursts are placed). It then needs one kept burst and one cleared burst. In mode A the kept burst's x lies at least 89.4 ns after the earliest carried x and at most 94.1 ns after the latest missed one, and the cleared burst's at least 98.1 ns and at most 102.8 ns. In mode B these windows are 82.5 to 87.2 ns and 91.2 to 95.9 ns. A frame lasts 394.48 core cycles in mode A, so the core edges come back to almost the same phase against the launch every second frame (0.34 ns apart), and 501.61 core cycles in mode B, where they come back every fifth frame (0.28 ns apart). A channel therefore meets these windows only every few dozen frames. A bracket burst is held back when a window comes within the next two frames, because it would block that window. On the RTL the bursts take 80 frames (31,509 core cycles) in mode A and 145 frames (72,659 core cycles) in mode B, and the run reaches 197,938 core cycles.

- Every drop shows in the status word or in the next one, and the flag is clear in the one after.
- A burst that the status word carries never has a smaller x than one that it misses.
- A carried drop up to 2 ns short of the boundary of 16 cycles, counted from the latest missed x, shows in the next status word too, and one from 2 ns beyond it, counted from the earliest carried x, does not.
- Every channel has a kept and a cleared burst in each mode. A guard of 15 cycles clears the kept burst and one of 17 keeps the cleared burst, each with at least 2 ns to spare.
- Every channel had the same words in its own slots, so every channel's drops lie at the same x. The first of these words is the first that the block takes after reset, so this also holds the channel that starts in the ring's first revolution to the others (interface note, section Reset).

We built copies of the RTL outside the repository with the guard at 15 and at 17 core cycles. The run failed on every channel in both modes. In mode B the 15-cycle guard cleared the flag for the kept bursts, 83.8 to 84.9 ns after the carry boundary, and the 17-cycle guard kept it for the cleared bursts, 91.5 to 92.6 ns after it.

Line clock. Every high and low phase of ``line_clk_out`` whose start and end lie outside reset must be at least 6.0 ns. While the selected reference is stopped, ``line_clk_out`` must rest at the level where the reference stopped, because it is the forwarded reference and a held-closed side would pull it low. From 2.5 us after a ``LINE_MODE`` write, a reset or a restart of the selected reference, every period must be that reference's (within 1%). The clock must not stop while its reference runs. Only a frame whose line clock had an irregular period inside that 2.5 us window may be lost. When the selected reference stops high as a packet selects the other one, ``line_clk_out`` must stay high for at least 16 core cycles after that reference's last rising edge. Until then the reference does not count as stopped, so its side can close only on a falling edge of its own (interface note, section Line clock and mode switch).

Switch timing. The interface note (section Line clock and mode switch) fixes when a ``LINE_MODE`` change reaches the multiplexer and how the two sides then close and open. We judge every change whose packet is taken on a settled line, which the bench takes to mean that the line clock is regular on the selected reference and that both references have run for 2.5 us since the last change, reset or restart. The select has then held for 16 core cycles and no switch is in progress, so it moves at the third rising edge of ``core_clk`` after the edge that takes the packet (``t_s``). The old side closes on the second falling edge of its reference after ``t_s``, and the new side opens on the second falling edge of its own reference after the close and passes the rising edge that follows. The select then holds for 16 core cycles, so the new side cannot close before ``t_s`` plus 16 core cycles and one of its periods. The RTL has no delays, so every bound applies to ``line_clk_out`` directly:

.. list-table::
   :header-rows: 1

   * - Bound
     - A to B
     - B to A
   * - Close of the old side (its last falling edge), after ``t_s``
     - 12.8 to 25.6 ns
     - 16.276 to 32.552 ns
   * - Low phase from the close to the first rising edge of the new side
     - 24.414 to 40.690 ns
     - 19.2 to 32.0 ns
   * - First close of the new side, after ``t_s``, no earlier than
     - 155.412 ns
     - 151.936 ns

The close is the falling edge before the first low phase that lasts longer than half a period of the old reference. Each bound has 0.1 ns of tolerance for edges that coincide. A line clock that has not reached the new side by the latest close and low phase fails at once.

After a reset the select is A and holds for 16 core cycles from the rise of ``rst_n`` (``t_r``). A change to B whose third edge would come before ``t_r`` plus 16 core cycles is judged against that hold alone. A must not close before ``t_r`` plus 151.936 ns (16 core cycles and one period of A), the low phase is judged as above, and the line clock must reach B within 2.5 us. ``ref_return`` and ``pending_return`` write ``LINE_MODE`` 1 in the first word taken after their reset and 0 a hundred cycles later, before their sweeps start.

A reset or a stopped reference ends the judgment of a switch without a verdict. Each test that places switches on a settled line must judge all of them, so a check that cannot run fails:

.. list-table::
   :header-rows: 1

   * - Test
     - Changes judged
   * - ``switch``
     - 6
   * - ``fast_switch``
     - 10, the first change of each pair and of the last three
   * - ``mode_b``
     - 1
   * - ``ref_return``, ``pending_return``
     - 1 after the reset each

``stopped_ref`` judges six changes and the ``reset`` runs and ``reset_early`` one each, without a required count. At seeds 1 to 12 the ``reset``, ``config``, ``switch`` and ``mode_b`` runs pass, and so do ``stopped_references`` at seeds 2 to 4.

We checked the checks on a copy of the RTL outside the repository, with each fault below selected by a plusarg. Every fault fails at least one run of the list, and the table gives the first ERROR line of the run named:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First ERROR line
   * - ``quiet_a`` cycles 3, 1, 2 instead of holding at 3
     - ``mode_b``, ``switch``
     - ``reference A closed 41.403 ns after the third core edge from the one that took LINE_MODE 1 (2882.489 ns), expected 12.800 to 25.600 ns`` (``mode_b``)
   * - Hold counter not reset
     - ``stopped_references``
     - ``ref_return: reference A closed 71.352 ns after rst_n rose, before the 16-cycle hold of the select and one period of A (151.936 ns)``
   * - Hold counter restarts every 16 cycles without a change
     - ``switch``, ``stopped_references``, ``reset`` (both seeds), ``acquisition``
     - ``line clock not on reference B 95.7 ns after the edge that took LINE_MODE 1`` (``reset +seed=1``)
   * - Hold of 8 cycles
     - ``switch``, ``stopped_references``
     - ``reference B closed 93.981 ns after the select moved to it, within its 16-cycle hold and one period (155.412 ns)`` (``switch``)
   * - Side B opens on the first falling edge of B
     - ``mode_b``, ``switch``, ``stopped_references``, ``reset`` (both seeds), ``acquisition``
     - ``line clock low for 19.564 ns as reference B took over, expected 24.414 to 40.690 ns`` (``mode_b``)

A select that is one core cycle late is seen only when the old reference falls within that cycle, about half the time. The ``switch`` run judges 13 changes from A to B, and the first fault fails it at seeds 1 to 12.

Returning references. The interface note (section Line clock and mode switch) lets the line clock switch away from a stopped reference, and a stopped selected reference resumes when it returns. Every phase must still last half a period of its reference and never less than 6.0 ns. The ``ref_return`` and ``pending_return`` tests step the return of a stopped reference against the edge that takes a ``LINE_MODE`` packet, in steps of 0.25 ns. The bus is idle apart from the packets, so no channel is held to a lock, and the frame checks run as in every test.

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence of one step
     - Return, against the packet's edge
     - Steps
   * - ``ref_return``
     - In line mode A, A stops 21 core cycles before its return, and a packet selects B. Then the same the other way round, B stopped in line mode B and a packet selecting A. One sweep with both references stopped low, then one with both stopped high
     - -140 to +200 ns
     - 1,361 in each of the four sweeps
   * - ``pending_return``
     - In line mode A, B stops 22 core cycles before a packet selects it, and a second packet 2 to 6 cycles later selects A again. One sweep with B stopped low, one with B stopped high
     - -50 to +400 ns after the first packet
     - 1,801 in each sweep

The windows follow from the latencies of the interface note. The note gives the latency of the select only for a write taken with no switch in progress, so we take the 9 cycles within which any write is seen (section Configuration words). The select then reaches the multiplexer at most 78 ns after its packet, and the slowest switch takes about 100 ns, so a return up to 178 ns after the packet can meet a switch. A return before the packet matters as long as the block may still count the reference as stopped, which we bound by the 16 cycles (139 ns) of the stop rule. In ``pending_return`` the second packet waits out the 16-cycle hold, so the select moves back to A at most 25 cycles (217 ns) after the first packet, and that switch is over about 100 ns later. A return 50 ns before the first packet still comes after B has been without a rising edge for 16 cycles.

No reset is needed between steps. Each step starts settled: the line clock has made three regular periods of the selected reference, both references run, the packet comes at least 25 cycles after the last one (9 cycles of latency and the 16-cycle hold), and a reference that returned in the step before has run for 17 cycles before it stops again or is selected. Each direction of a ``ref_return`` step takes about 38 core cycles, and a ``pending_return`` step about 65.

Every pulse of ``line_clk_out`` in a sweep is put down to the reference that was high all through it. The RTL has no delays, so a whole pulse starts and ends with its reference's edges.

- A high phase must last half a period of its reference (6.4 ns for A, 8.138 ns for B). A pulse that neither reference covers alone came through both sides at once and fails.
- A low phase between two pulses of one reference must last half its period. At a change of reference the new side opens only after the old one has closed, so the low phase must last at least one period of the new reference.
- The reference of the pulses may change only as often as the step's packets change ``LINE_MODE`` (once in ``ref_return``, twice in ``pending_return``), so pulses of both references never interleave.
- Each step must end with three regular periods of the selected reference within 600 ns of the later of its last packet and the return. That is 9 cycles of latency, the 16-cycle hold and 16 cycles until the old reference counts as stopped (357 ns), three cycles of each reference (87 ns) and the three periods. A step of ``pending_return`` ends on A, where it started, so its periods count only from 25 cycles after the first packet. A design that stops the line clock fails here. A step that has not settled 2.5 us later ends the sweep, which then fails.

Each failing step is printed with its return and its first fault, the first 40 of each sweep in full. At the end of each sweep the bench prints the shortest high and low phase with the return they came with, and the failing returns as ranges.

On the RTL of commit 9917087 both tests fail (run ``stopped_references``):

.. list-table::
   :header-rows: 1

   * - Sweep
     - Failing steps
     - Returns that fail
     - Shortest phase and fault
   * - A stopped low, B selected
     - 53 of 1,361
     - +8.75 to +34.75 ns, in three ranges
     - high 0.034 ns on A
   * - B stopped low, A selected
     - 66 of 1,361
     - +10.50 to +34.75 ns, in two ranges
     - high 0.008 ns on B
   * - A stopped high, B selected
     - 54 of 1,361
     - +2.50 to +28.25 ns, in three ranges
     - high 0.034 ns on A
   * - B stopped high, A selected
     - 65 of 1,361
     - +2.25 to +26.50 ns, in two ranges
     - high 0.120 ns on B
   * - B stopped low, A selected again
     - 10 of 1,801
     - +141.75 to +147.75 ns
     - An A pulse 0.232 to 2.860 ns after a B pulse, and two pulses of 12.8 and 14.3 ns through both sides at once
   * - B stopped high, A selected again
     - 33 of 1,801
     - +141.50 to +149.50 ns
     - high 0.006 ns on B

We checked the checks on two copies of the RTL outside the repository, each with a behavioural multiplexer in place of ``line_clock_mux``. One follows the interface note, with an ideal stop monitor and a new select applied only once the previous switch is over, and passes all six sweeps. The other stops the line clock for good when a switch meets a reference that returned less than 50 ns earlier. It fails ``ref_return`` with ``line clock not regular on reference A 600 ns after the last packet and the return``, and the sweep ends there.

Any start phase. The ``phases`` run starts every channel from reset on generated stimulus and judges it by the lock rule of the interface note (section Carrier recovery): locked 1,500 symbols after reset at the latest, and every decision correct from then on. A channel may lock with its decided constellation turned by a multiple of 90 degrees. The alignment search therefore tries the four turns, and the turn that first gives 16 matching symbols in a row is held. While the channel is still in its acquisition window, eight wrong symbols in a row open the turn again with the search. After the window the turn stays fixed, so a later slip by a quarter turn fails, and a reset or restart opens it again.

.. list-table::
   :header-rows: 1

   * - Channel
     - QAM
     - Start phase (degrees)
     - Offset (Hz)
     - Level (LSB)
   * - 0
     - 256
     - 42
     - +40
     - 1000
   * - 1
     - 64
     - 137
     - -50
     - 1060
   * - 2
     - 256
     - 223
     - +70
     - 960
   * - 3
     - 64
     - 316
     - -30
     - 1100
   * - 4
     - 256
     - 8
     - +100
     - 1020
   * - 5
     - 64
     - -8
     - -100
     - 940
   * - 6
     - 256
     - fixed sample (-136, 0)
     - none
     - none
   * - 7
     - 64
     - 95
     - +20
     - 1080

Theta is not visible at the ports. With every decision correct and the constellation turned by q quarter turns, theta follows the carrier phase less q quarter turns, within the few degrees that the loop leaves. For each judged symbol the bench takes that value from the channel's start phase and offset and counts the symbol in its quadrant. Over all channels every quadrant must hold at least 256 judged symbols, and one channel must be judged from 3 degrees before to 3 degrees after 90 degrees and one over the same span around 270 degrees, where the cosine changes sign. Channels 4 and 5 do this. They start 8 degrees off, inside the pull-in of the corner steering, and run 100 Hz off, which moves their carrier phase by 36 degrees a millisecond, so theta passes 90 and 270 degrees about 2.3 ms after reset. The run therefore lasts 285,000 core cycles, 5 to 9 s of Verilator time.

On the RTL of commit 5853491, whose acquisition still steers from theta 0 against the old threshold, the run fails on channels 0 and 2, the 256-QAM channels that start 42 and 223 degrees off, 43 degrees from the nearest quarter turn. Channel 0 is not aligned 1,533 symbols after reset and first aligns at symbol 5,690, turned by 270 degrees. Channel 2 aligns at symbol 685 and loses it again before its window ends. Every other channel passes. The 64-QAM channels near 135 and 315 degrees lock at symbols 678 and 598, turned by 90 and 270 degrees, with theta 43 to 44 degrees from 0 at the end of acquisition. Channel 7 locks turned by 90 degrees. Channels 4 and 5 lock at symbols 510 and 427 and are judged while theta runs from 15.6 to 97.0 degrees and from -15.6 to -97.0 degrees, with 1,381 and 1,383 judged symbols beyond the crossing.

Derotator probe. Channel 6 of the ``phases`` run repeats the sample (-136, 0) and writes ``CARRIER_GAIN`` 0x63F3 (integral shift 15) in its first slot. Its decisions follow from the interface note alone:

- For a constant input the Farrow coefficients reduce to c0 = 252 x and c2 = -2 x, so the interpolant is (252 - 2 u^2) / 256 of the sample, -133.6 to -133.9 LSB for any u.
- ``|z_I| + |z_Q|`` stays below 2048 in acquisition and below the 768 of the decided point in tracking, so the gain rests at its limit of 4.0, and z starts near (-535, 0). That is levels 5 and 8 (0x7C).
- Tracking turns theta until z lies along that point, (-640, 128), at atan(1/5) = 11.31 degrees. There z_I is -524.1 to -525.1 LSB, 12 LSB inside its region.

Every decision after the acquisition window must therefore be 0x7C. The carrier loop runs with its weakest integral term because theta must come to rest from one side. With the reset gains theta overshot by more than 3 degrees, z_I passed -512, and the channel settled on the next point, (-384, 128), at 18.43 degrees, which is a rest point too.

At ``DSP_WIDTH`` 10 the RTL rounds the sample to -34 steps of 4 LSB and the interpolant to -33 steps, so its z_I lies near -517, 5 LSB inside the edge. At 11.3 degrees the sine magnitude is 100, which has bit 5 set, and the gain-corrected Q is 0, so the derotator partial product with bit 5 inverted adds 8 LSB to z_I and the channel decides level 6 on I. A copy of the RTL outside the repository with that partial product inverted failed the run on channel 6 (not aligned 1,533 symbols after reset, and not locked at the end), and the sign-off's mutant check catches it in ``phases`` (see Mutants not caught).

Restart of every channel. The ``restart`` run drives the ``loop_gains`` case in line mode A and restarts every channel as the block does after a realignment (interface note, section Slot alignment). Before case word 19,991 is presented, the channelizer moves one word on. Words 19,992 to 19,999 then carry the slot after the counter's, the eighth of them realigns the counter, and every channel restarts ahead of word 20,000. Each channel thus restarts on the same samples as in the reference model restarted at core cycle 20,000 (DFTX reference model, Loop gains and results), and the model fed with the run's bus words decides exactly as with that restart. Every channel must be aligned before the restart. After it the alignment search tries the four turns, as in ``phases``, and the common rules apply: aligned within 1,500 symbols of the restart, and every decision correct after the window.

The test fails on the release 1.0 RTL, on channels 3 and 5 only, and is kept as a listed miss in the ``acquisition`` run (see Runs). Run on its own (``+test=restart``) it gives ``BENCH FAIL: 66 errors`` with seven ERROR lines in 60,384 core cycles, 2.1 s of Verilator time after a build of about 2.5 minutes:

::

   ERROR channel 3 not aligned 1533 symbols after its reset or restart
   ERROR channel 5 symbol 2760: delivered 71, expected 70
   ERROR channels 3 not locked with 256 symbols checked within 40000 core cycles
   ERROR channel 3 is not locked at the end of the run

The other six channels align again 103 to 310 delivered symbols after the restart, unturned, and are correct after their windows. Channel 0 loses its first alignment inside the window and finds it again 45 symbols later. Channel 3 aligns three times inside its window and loses the alignment each time. Channel 5 finds its last alignment at symbol 2,634, 125 symbols before its window ends, and then decides 63 symbols wrongly, of which the first four are printed. The reference model gives the cause (DFTX reference model, Restart at a timing kp of 5).

Weak draw. The ``weak_draw`` run drives the case of that name from reset in line mode A and judges every channel by the lock rule, with the turn searched as in ``phases``. Each channel is a draw of the reference model's acquisition sweep at 4.0 Msym/s and 8.625 Msps, with the sweep's data, noise and timing phase (DFTX reference model, Weak draw):

.. list-table::
   :header-rows: 1

   * - Channel
     - Offset (Hz)
     - Rate (ppm)
     - Level (LSB)
     - Sweep seed
     - Start phase (degrees)
   * - 0, 3
     - +100
     - -100
     - 920
     - 2 (the weak draw)
     - 135, 250
   * - 1, 2
     - +100
     - -100
     - 920
     - 3, 7
     - 15, 250
   * - 4, 5
     - +100
     - +100, 0
     - 920
     - 2
     - 135
   * - 6
     - +100
     - -100
     - 1130
     - 2
     - 135
   * - 7
     - +100
     - -100
     - 920
     - 1
     - 135

In the sweep the weak draw starts with its own ``INCREMENT``. On the bus its two configuration words take its first two samples, and its first step uses the reset ``INCREMENT``, so its timing starts elsewhere, and the model locks it at symbols 703 and 676 here. The model loses channel 1 (seed 3), whose timing integrator ends acquisition at -14,051 as the weak draw's does in the sweep, and locks the others by symbol 703. The release RTL locks channel 1 at symbol 237, and it aligns channel 2 (seed 7) at symbol 234 and loses it again, where the model locks channel 2 at symbol 518. The model is not bit-exact with the RTL, so each loses a different draw of the same condition. On the release RTL the run fails with:

::

   ERROR channel 2 not aligned 1533 symbols after its reset or restart
   ERROR channel 2 is not locked at the end of the run

It is kept as a failing test in the ``acquisition`` run. That the RTL loses channel 2 through its timing integrator was not checked on internal RTL signals.

Settled draw. The ``settled_draw`` test drives the case of that name from reset in line mode A and judges every channel as ``weak_draw`` does. Each channel is 256-QAM at ``INCREMENT`` 0xCEB4 (5.80 Msym/s) and 14.375 Msps, 1,130 LSB, 164 degrees, -80 Hz and -48 ppm, at the reset gains. It is a draw of 3,300 symbols made as in the reference model's acquisition sweep, with seeds 8000, 8001, 8002, 8355, 8140, 8827, 8006 and 8007 in channels 0 to 7. ``INCREMENT`` and ``RECIPROCAL`` take each channel's first two samples, and the case holds no other repeated sample, so no decision after the acquisition window is excused. This is the condition where the Gardner self-noise of 256-QAM moves a settled timing loop most (DFTX block specification, Settled timing loop). In the reference model every channel locks by symbol 513 and decides every later symbol correctly, with at least 13 LSB to spare from 100 decisions after lock.

After the case's 64,000 words the bus stays idle for 1,000 core cycles, so that the last fields go out. Every channel must then be judged to within 32 symbols of the symbol count that its words give (``INCREMENT`` / 2^17 per word). A FIFO that holds fewer than ``N_c`` (24) symbols sends underflow fields, so those symbols are never delivered, and the interpolator's delay and a FIFO pair left unfinished add a few more. A symbol file cut to 3,100 symbols fails this check (``channel 2 judged to symbol 3100 of about 3230``).

On release 1.2's RTL (commit 9917087), whose settled timing loop keeps ``kp`` 3 and ``ki`` 10 from symbol 1,025, channels 3, 4 and 5 each decide one symbol wrongly, and the ``acquisition`` run ends with these lines:

::

   [1595647.830 ns] ERROR settled_draw: channel 4 symbol 1705: delivered 92, expected 82
   [1839206.230 ns] ERROR settled_draw: channel 5 symbol 3117: delivered 51, expected 50
   [1842636.630 ns] ERROR settled_draw: channel 3 symbol 3120: delivered 92, expected 82
   test reset_early: passed
   test restart: passed
   test weak_draw: passed
   test settled_draw: 3 errors
   BENCH FAIL: 3 errors

On the present RTL the test passes. In a trial with a pause of 3,000 cycles the channels were judged to symbols 3,208 to 3,212 of about 3,230.

Hand-over draw. The ``handover_draw`` test drives the case of that name from reset in line mode A and judges every channel as ``weak_draw`` does. Its channels are the reference model's drawn channels (reference model note, Drawn channels) with their data and noise. Channels 0 to 6 are seeds 2442, 4492, 9915, 15369, 18720, 31851 and 37020, the draws of 40,000 at ``DSP_WIDTH`` 10 that the algorithm without the hand-over stage locks after symbol 1,500 or never, because acquisition leaves ``theta`` or the gain a few percent off at symbol 512 and the decision-directed loops then hold a false zero (DFTX interface, Carrier recovery). Channel 7 is seed 18692, which acquisition leaves with the gain 7 % high, and which the first form of the stage, holding the gain on every symbol a quarter of the level spacing from its decision, never locks. The case is 42,000 core cycles long, as long as the drawn samples of channel 1 reach, so the three channels at 3/5 of the full sample rate end near symbol 1,500, and for them the test judges the alignment and the decisions up to there. ``INCREMENT`` and ``RECIPROCAL`` take each channel's first two samples. In the reference model at ``DSP_WIDTH`` 12 every channel locks by symbol 1,078 (``tests/cases/handover_draw.txt``).

With the present bench, ``+test=handover_draw`` ends on release 1.2's RTL (commit 9917087) with these lines:

::

   [264261.980 ns] ERROR channel 3 not aligned 1533 symbols after its reset or restart
   [326009.180 ns] ERROR channel 5 not aligned 1533 symbols after its reset or restart
   [367288.369 ns] ERROR channel 0 is not locked at the end of the run
   [367288.369 ns] ERROR channel 2 is not locked at the end of the run
   [367288.369 ns] ERROR channel 3 is not locked at the end of the run
   [367288.369 ns] ERROR channel 4 is not locked at the end of the run
   [367288.369 ns] ERROR channel 5 is not locked at the end of the run
   BENCH FAIL: 7 errors

Channels 3, 4 and 5 align early there and lose the alignment, and channel 6 aligns at symbol 1,425. On the RTL with the first form of the stage (commit fddd495) it ends with:

::

   [332869.980 ns] ERROR channel 7 not aligned 1533 symbols after its reset or restart
   [367288.369 ns] ERROR channel 7 is not locked at the end of the run
   BENCH FAIL: 2 errors

On the present RTL every channel aligns, channel 0 last at symbol 1,072, and the test passes in 42,237 core cycles (1.8 s alone).

Words in a locked channel's slot. From lock on, the interface note (section Carrier recovery) requires every decision to be correct except for the symbols whose six-sample history holds a repeated sample, that is a configuration word or dropped word in the channel's slot within its last six samples. ``slot_words`` judges exactly that. A symbol interpolant formed at channel step ``n`` lies at ``n - 3 + t`` with ``t`` from 0 to 1, and its history holds the samples of steps ``n - 5`` to ``n``. A repeat at step ``m`` therefore reaches the interpolants that lie from ``m - 3`` to ``m + 3``, six samples. On generated channels the bench knows where the centre of each sent symbol falls in the channel's steps, and it excuses a wrong symbol only when that centre lies in such a span, widened by 0.05 symbol on each side for the timing error, which the ports do not show. In the reference model, replayed on the test's bus words with the Gardner errors over repeated samples left out (see below), every locked channel's symbol interpolants stay within 0.03 symbol of their median place, and within 0.053 symbol with those errors taken. Every other wrong symbol after the acquisition window fails, and its ERROR line gives the symbols from the latest repeat before it.

The channels are generated 256-QAM at the edges of the input conditions, at 40 dB SNR, each at the rate of its own ``INCREMENT`` and 99 ppm off it. ``INCREMENT`` goes in each channel's first slot after the release and ``RECIPROCAL`` in its second, so every channel steps with its own rate from its second sample on.

.. list-table::
   :header-rows: 1

   * - Channel
     - ``INCREMENT`` (Msym/s)
     - Level (LSB)
     - Start phase (degrees)
     - Offset (Hz)
     - Rate (ppm)
   * - 0
     - 0xFEAA (7.15)
     - 920
     - 17
     - +100
     - -99
   * - 1
     - 0xF000 (6.74)
     - 1130
     - 62
     - -100
     - +99
   * - 2
     - 0xC3E5 (5.50)
     - 920
     - 151
     - +95
     - +99
   * - 3
     - 0xE783 (6.50)
     - 1130
     - 199
     - -90
     - -99
   * - 4
     - 0xDB3F (6.16)
     - 1130
     - 106
     - -76
     - +99
   * - 5
     - 0xC000 (5.39)
     - 920
     - 244
     - +100
     - -99
   * - 6
     - 0xD555 (6.00)
     - 1130
     - 288
     - -100
     - +99
   * - 7
     - 0xCCCD (5.75)
     - 920
     - 333
     - +80
     - -99

Once every channel has 32 correct symbols after its window, a line set of 17 words in consecutive cycles rewrites every ``N_c``, ``T_c`` and ``LINE_MODE`` with the values in use, as a mode switch would write them. That puts words into two consecutive slots of every channel and into three of one. Each channel then gets groups of words at its own pace, the next group at least 100 symbols after its previous one, which rewrite its ``INCREMENT`` and ``RECIPROCAL`` unchanged in two consecutive slots, in two slots three revolutions apart, or together with ``CONSTELLATION`` 1 at steps ``m``, ``m + 2`` and ``m + 5``, in turn. The test stops placing words at cycle 112,000 of the stream and then waits until every channel is judged 100 symbols past its last words. Every channel must get at least 30 groups besides the line set. In the committed run each gets 36 to 47 with the line set, 326 in all, with 756 repeated samples.

A group is placed within 8 symbols of its earliest position, at the step where the timing loop would be moved most by the Gardner errors that use interpolants over its repeats. The bench computes those interpolants with the Farrow formula of the interface note on the coming samples, forms the errors from the 8-bit operands at the symbol centres and mid-points, and sums their proportional steps at the reset ``kp`` of 3 within the room of ``INCREMENT``. A loop that leaves those errors out is not moved by the words at all. With the words at fixed fractions of a symbol instead, 335 groups at seed 1 gave no wrong symbol on the release 1.1 RTL (commit 9917087), although the distance of ``z`` from its decided level rose to 60 to 70 LSB RMS after the worst of them.

On that RTL the test fails at seed 1 with 65 wrong symbols on channels 1, 2, 4, 5, 6 and 7, 1.3 to 76.4 symbols after the last repeated sample. Channel 0 is hardly moved, because its proportional term is limited to 342 LSB of ``w``. The first lines are these:

::

   [804740.818 ns] ERROR slot_words: channel 7 symbol 2040: delivered 59, expected 5b, 39.4 symbols after the repeated sample at step 5001
   [845905.618 ns] ERROR slot_words: channel 4 symbol 2431: delivered b9, expected 99, 2.3 symbols after the repeated sample at step 5669
   [849336.018 ns] ERROR slot_words: channel 4 symbol 2438: delivered a3, expected b3, 9.3 symbols after the repeated sample at step 5669
   channel 4: INCREMENT db3f, 41 groups of words and 95 repeated samples after acquisition, 71 wrong symbols excused, 11 not (2.3 to 48.3 symbols after a repeated sample)
   test config: passed
   test slot_words: 65 errors
   BENCH FAIL: 65 errors

Seeds 2 to 5 fail with 76, 29, 38 and 25 wrong symbols, on five to seven channels each, and never on channel 0.

We checked the rule and the test outside the repository in three ways:

- A probe of the carrier loop's held flag in the RTL marks the symbols that the RTL treats as formed over a repeated sample. Over the 36,786 judged symbols of seed 1 the spans above, without the 0.05-symbol widening, agree with it on all but 8 symbols, each within 0.017 symbol of a span's edge.
- The bus words of the failing run, replayed in the reference model at ``DSP_WIDTH`` 10, give the RTL's decision at 60 of its 65 wrong symbols. Outside the spans the model decides like the RTL on all judged symbols but 9, four of which it decides wrongly where the RTL is right.
- The same replay with the model's Gardner error set to 0 for every symbol whose own, mid-point or previous interpolant was formed over a repeated sample differs from the RTL at exactly the 65 failing symbols and nowhere else outside the spans, and its largest distance of ``z`` from the decided level is 96 LSB on one axis. At seeds 2 to 5 the number of differences equals the RTL's number of wrong symbols on every channel that the model and the RTL lock alike (three do not), except one channel with one more, on the symbol just after a span. At seed 5 the largest distance is 127 LSB, 40 symbols after a group, so the margin after the mend is thin.

Late slip. The ``late_slip`` test drives the case of that name from reset in line mode A and judges every channel as ``weak_draw`` does: aligned by symbol 1,500 and every decision correct from there, with the turn searched. All eight channels are 256-QAM at the reset registers (``INCREMENT`` 0xFEAA, ``RECIPROCAL`` 0x80AC, the reset gains) with a sample in every slot (14.375 Msps). Each is a channel in the format of the drawn-channel sweep with its data and noise, and the case is 40,000 core cycles long. The first 16 words after the release are configuration words. Each channel's first two slots carry packets that rewrite ``INCREMENT`` and ``RECIPROCAL`` of the next channel with their reset values, so every channel starts with two repeated samples and no register changes.

.. list-table::
   :header-rows: 1

   * - Channel
     - Level (LSB)
     - Start phase (degrees)
     - Offset (Hz)
     - Rate (ppm)
     - Timing phase (symbol)
     - Seed
     - Model lock, no slip margin
     - Model lock, slip block end inverted
   * - 0
     - 992
     - 158.04
     - +19.2
     - -73.8
     - 0.0105
     - 248
     - 147
     - never
   * - 1
     - 920
     - 326.50
     - -24.6
     - -97.1
     - 0.2800
     - 3990
     - 1,679 (slip at 256)
     - 471
   * - 2
     - 933
     - 197.37
     - -74.9
     - -8.7
     - 0.9898
     - 65
     - 201
     - never
   * - 3
     - 933
     - 143.61
     - +57.8
     - +92.6
     - 0.7673
     - 209339
     - 1,755 (slip at 256)
     - 535
   * - 4
     - 977
     - 269.72
     - +53.0
     - +77.1
     - 0.9783
     - 203
     - 296
     - never
   * - 5
     - 947
     - 53.66
     - -52.0
     - -80.1
     - 0.3215
     - 220619
     - 2,381 (slip at 192)
     - 381
   * - 6
     - 1122
     - 287.90
     - +83.5
     - -92.2
     - 0.9787
     - 331
     - 431
     - never
   * - 7
     - 923
     - 145.76
     - -23.7
     - -83.3
     - 0.2137
     - 259361
     - 1,856 (slip at 320)
     - 437

The model locks are at ``DSP_WIDTH`` 10, in decisions. A block of the half-symbol slip (interface note, Timing recovery) slips only when its sum of ``|m| - |y|`` exceeds a margin of 1/32 of the block's operand magnitudes. Without the margin, a block of random 256-QAM symbols can end just above zero while the strobes lie about a tenth of a symbol from the symbols. Such a late slip leaves the strobes near the unstable point when the integrator is released at symbol 385, and the timing then rings for a thousand symbols and more. Channels 1, 3, 5 and 7 are channels where this happens (``SLIP_MARGIN_SHIFT`` 0 in the model). Seed 3990 was found by a search over seeds at its own parameters. The other three are the only channels locked after symbol 1,500 among 60,000 drawn at 0xFEAA with the parameters where a late slip is most likely: 920 to 960 LSB, a rate offset of 80 to 100 ppm, and a start 0.20 to 0.36 symbol after a centre for a negative offset or as far before one for a positive offset. A search of about 25,000 channels drawn over the whole input range at 0xFEAA found none. The late slip depends on the data and the noise, so at ``DSP_WIDTH`` 12 the model without the margin locks only channels 3 and 7 late.

Channels 0, 2, 4 and 6 start within 0.03 symbol of a symbol centre. They are there for a slip test that runs at every symbol instead of at the end of each 64-symbol block (the timing ring's slip block end inverted). Such a test slips at the first symbol whose own ``|m| - |y|`` exceeds the margin, which on these channels comes at symbol 4 to 7. The strobes, which already lay on the symbols, then sit at the unstable point, and with its one slip spent the loop stays near it. In the model with that fault none of the four locks within the case at ``DSP_WIDTH`` 10, and at 12 only channel 2 does, 29 decisions before the end. With the fault, 71 of 400 channels drawn at 0xFEAA with starts within 0.08 symbol of a centre locked after symbol 1,500, and these four are among the ten that did not lock within 2,500 symbols. A first form of the case gave channels 0, 2, 4 and 6 rates of their own (6.0 to 6.9 Msym/s), with ``INCREMENT`` written in the cycle after their first slot, and the model with the fault locked none of them either. The mutant RTL locked all four within their windows. The interface note lets a write up to four cycles after the first slot step that slot, where the model steps it with 0xFEAA, so the present case keeps every register at its reset value. Whether that first step was the whole difference was not traced.

The model with the present slip locks every channel of the case by symbol 471 at ``DSP_WIDTH`` 10 and 12 (``tests/cases/late_slip.txt``), and none of them slips.

On release 1.3's RTL (commit b00a6e9) ``+test=late_slip`` fails on channels 1, 3, 5 and 7 and nowhere else, with 73 errors. Channels 1 and 7 lose their first alignments and align again at symbols 1,214 and 1,449, channel 3 aligns only at symbol 1,376, and the three then decide 4, 36 and 30 symbols wrongly after the window. Channel 5 aligns only at symbol 2,359. The first lines are these:

::

   [219666.780 ns] ERROR channel 5 not aligned 1533 symbols after its reset or restart
   [223097.180 ns] ERROR channel 3 symbol 1556: delivered e3, expected e1
   [226527.580 ns] ERROR channel 1 symbol 1562: delivered 7f, expected 5f
   [229957.980 ns] ERROR channel 7 symbol 1612: delivered 37, expected 17
   [336300.380 ns] ERROR channel 5 found its alignment at symbol 2359, after its acquisition ended at 1516
   [350139.857 ns] ERROR channel 5 has only 89 symbols checked after its acquisition
   BENCH FAIL: 73 errors

A copy of the present RTL outside the repository with the slip block end inverted fails on channels 0, 2 and 4 with 49 errors. Channel 0 aligns at symbol 1,288 and decides 4 symbols wrongly after its window, channel 2 aligns only at symbol 2,013, and channel 4 aligns at symbol 1,464 and loses the alignment again. Channel 6 aligns at symbol 1,205 and passes. The first lines are these:

::

   [219666.780 ns] ERROR channel 2 not aligned 1533 symbols after its reset or restart
   [219666.780 ns] ERROR channel 4 symbol 1523: delivered 9e, expected 8e
   [226527.580 ns] ERROR channel 4 lost its alignment, searching again
   [229957.980 ns] ERROR channel 0 symbol 1590: delivered 4a, expected 4b
   [288274.780 ns] ERROR channel 2 found its alignment at symbol 2013, after its acquisition ended at 1516
   BENCH FAIL: 49 errors

The model and the RTL thus differ in how long these channels stay near the unstable point, and a fault of this kind is judged only where the RTL happens to stay there past the window. On the present RTL every channel aligns by symbol 420 and the test passes in 40,265 core cycles (0.9 to 1.6 s alone).

Trims of a locked channel. The interface note (section Carrier recovery) asks for a symbol rate within 100 ppm of the rate that ``INCREMENT`` gives, requires every decision from lock on to be correct except over a repeated sample, and does not restart acquisition at a register write. A locked channel must therefore decide through any trim of ``INCREMENT`` that stays within those 100 ppm. The ``trims`` test generates eight 256-QAM channels as ``slot_words`` does, at the reset gains. ``INCREMENT`` goes in each channel's first slot and ``RECIPROCAL`` in its second.

.. list-table::
   :header-rows: 1

   * - Channel
     - ``INCREMENT`` (Msym/s)
     - Level (LSB)
     - Start phase (degrees)
     - Offset (Hz)
     - Rate (ppm)
     - Trims between
   * - 0
     - 0xFEAA (7.15)
     - 920
     - 47.9
     - +69.8
     - 0
     - 0xFEA4 and 0xFEB0
   * - 1
     - 0xF000 (6.74)
     - 1130
     - 121
     - -100
     - -50
     - 0xEFF7 and 0xF003
   * - 2
     - 0xE783 (6.50)
     - 920
     - 208
     - +40
     - +40
     - 0xE780 and 0xE78B
   * - 3
     - 0xDB3F (6.16)
     - 1010
     - 302
     - -65
     - -80
     - 0xDB35 and 0xDB40
   * - 4
     - 0xFEAA (7.15)
     - 1130
     - 12
     - +100
     - -60
     - 0xFEA0 and 0xFEAC
   * - 5
     - 0xD555 (5.99)
     - 960
     - 166
     - -20
     - -30
     - 0xD54E and 0xD558
   * - 6
     - 0xF555 (6.89)
     - 920
     - 255
     - +85
     - +90
     - 0xF555 and 0xF560
   * - 7
     - 0xE000 (6.29)
     - 1080
     - 341
     - -90
     - -95
     - 0xDFF5 and 0xE000

From its sent symbol 1,600 on, each channel gets four trims 500 symbols apart. They set ``INCREMENT`` alternately to the lowest and the highest value whose rate lies within 99 ppm of the sent rate, 85 to 99 ppm off it, so every trim after the first is a step of 175 to 196 ppm. Channel 6's first trim writes its value unchanged. Each trim is the ``INCREMENT`` packet and the ``RECIPROCAL`` packet (2^31 / ``INCREMENT``, rounded) in the next two slots that carry words, whichever channels those slots belong to, after a wait of 9 to 23 cycles drawn from the seed. The symbols over those repeats are excused by the rule of ``slot_words``. Every other decision after the window must be correct, and every channel must be judged to 300 symbols after its last trim. The generated stream is 68,000 core cycles long, about 3,540 symbols on channel 5, and the test ends once every channel is judged that far.

A loop that takes the new ``INCREMENT`` into ``w`` while ``s`` still holds the correction for the old one turns the trim into a step of rate error, which only the integrator removes, over hundreds of symbols. Meanwhile the strobes drift by about the step times the symbols elapsed. The spacing of 500 symbols comes from the reference model with the old rule (``TRIM_KEEPS_RATE`` 0) at 0xFEAA, 920 LSB and the sent rate of 0xFEAA, with the same alternating trims from symbol 1,600. It decided symbols wrongly after the trims in 8 of 8 draws with trims 500, 600 or 800 symbols apart, in 5 of 6 at 400 and in none at 250 or 300, where the alternation averages the drift out. For the channels of the table, three draws each and without repeated samples, its last wrong decision came after symbol 3,000 in 23 of the 24 with the old rule, and with the present rule none decided wrongly after lock.

On release 1.3's RTL ``+test=trims`` fails on all eight channels with 303 errors, 14 to 102 wrong symbols a channel, up to 709 symbols after the latest repeat before them. The first lines are these:

::

   [363736.404 ns] ERROR channel 7 symbol 2252: delivered 69, expected 29, 151.9 symbols after the repeated sample at step 4800
   [367166.804 ns] ERROR channel 7 symbol 2261: delivered 4e, expected 5e, 160.9 symbols after the repeated sample at step 4800
   [370597.204 ns] ERROR channel 7 symbol 2296: delivered c2, expected c3, 195.9 symbols after the repeated sample at step 4800
   channel 0: INCREMENT feaa trimmed 4 times between fea4 and feb0, 6 wrong symbols excused, 47 not (11.4 to 708.6 symbols after a repeated sample)
   BENCH FAIL: 303 errors

In the ``rates`` run it fails with 263 errors, because the waits are drawn from another point of the sequence. On the present RTL it passes with 5 to 9 excused symbols a channel and ends after 66,300 core cycles (1.2 s alone).

Runs
----

A run that needs settled channels first waits until every channel has 32 correct symbols after its acquisition window, for at most 32,000 core cycles. With acquisition taking up to 1,500 symbols, that is about 25,000 core cycles into the run. After a reset or realignment a run waits for 256 correct symbols after the new window, until the end of the case data at the latest. A channel not settled when a wait ends fails the run. The resets and the channelizer restart therefore come early in their runs, and the other events come after acquisition. The runs get shorter when acquisition gets faster.

The sign-off allows twelve runs at most. Release 1.0 lists twelve, and the ECO's four tests, the two tests of returning references and ``slot_words`` would make nineteen, so four runs execute several tests one after another:

- ``stopped_references`` runs ``stopped_ref``, ``line_reset``, ``ref_return`` and ``pending_return``. All four stop the line references, while selected, across a reset and as a switch meets their return.
- ``rates`` runs ``increment``, ``mixed`` and ``trims``. All three judge the rate registers, ``INCREMENT`` on idle channels, ``INCREMENT`` with ``RECIPROCAL`` on running ones and trims of both on locked ones.
- ``acquisition`` runs ``reset_early``, ``restart``, ``weak_draw``, ``settled_draw``, ``handover_draw`` and ``late_slip``. The first three are the failing cases of the open acquisition items of release 1.0, ``settled_draw`` and ``handover_draw`` are those of the settled timing loop and the carrier hand-over of release 1.2, and ``late_slip`` is that of the half-symbol slip of release 1.3. Each fails on its release's RTL and must pass on the fixed one.
- ``configuration`` runs ``config`` and then ``slot_words``. Both put configuration words into the slots of running channels. ``make bench-seeds`` still runs ``config`` alone.

Each test starts with its own reset and from the bench state that the start of a run gives. Before a later test the checker state of every channel, pending packets and slot overlays, overflow permissions, the realignment and frame counts and the generated stimulus are cleared, and the bus stays idle until the new case is placed. The random sequence starts again from the seed. The end checks of a run (every channel aligned with 256 symbols checked after its window, at least one frame checked) close each test before the next one starts. Only the test-mode check comes once, after the last test. Every ERROR line of a combined run names its test, and the run ends with a line per test that gives its error count, so the run fails when any of its tests fails.

The first test of a run gets exactly the stimulus of a run of its own, so ``reset_early`` at seed 3 and ``increment`` at seed 1 run as before. A later test draws the same random sequence, but a run of its own takes the clock start phases out of it after the first draw, so its values differ. ``restart``, ``weak_draw``, ``settled_draw``, ``handover_draw`` and ``mixed`` draw none. Every test can still be run on its own by its name, which is how the failing cases are traced.

We ran the list on the RTL of commit 9917087, built with Verilator as the ECO's case targets build it (one thread, with ``--output-split 20000``), one run at a time on a shared machine. The times are Verilator's wall times, the median of three passes:

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
     - Result
     - Core cycles
     - Time (s)
   * - ``workload``
     - ``workload``
     - pass
     - 40,265
     - 0.9
   * - ``mode_b``
     - ``mode_b``
     - pass
     - 29,540
     - 0.7
   * - ``switch +seed=1``
     - ``switch``, ``fast_switch``
     - pass
     - 71,571
     - 1.5
   * - ``stopped_references``
     - ``stopped_ref``, ``line_reset``, ``ref_return``, ``pending_return``
     - fails (0, 0, 438 and 77 errors)
     - 534,858
     - 8.4
   * - ``reset +seed=1``
     - ``reset``
     - pass
     - 37,923
     - 1.0
   * - ``reset +seed=2``
     - ``reset``
     - pass
     - 37,931
     - 1.3
   * - ``config`` (now ``configuration``)
     - ``config``
     - pass
     - 51,310
     - 1.3
   * - ``slot_error``
     - ``slot_error``
     - pass
     - 32,375
     - 1.0
   * - ``fifo``
     - ``fifo``
     - pass
     - 197,938
     - 3.6
   * - ``rates +seed=1``
     - ``increment``, ``mixed``
     - pass
     - 95,470
     - 1.9
   * - ``phases``
     - ``phases``
     - pass
     - 284,843
     - 5.0
   * - ``acquisition +seed=3``
     - ``reset_early``, ``restart``, ``weak_draw``
     - pass
     - 149,480
     - 3.9

The twelve runs take 1,563,504 core cycles. The medians add up to 30.4 s, and the three passes took 30.4 to 34.5 s in total, within the sign-off's 40 s. ``stopped_references``, ``phases`` and ``fifo`` take more than half of it. The sweeps of ``ref_return`` and ``pending_return`` take 207,258 and 235,620 core cycles, and run at about 15 us of wall time per core cycle, against 20 us with traffic. The other eleven runs print the same as before the two tests were added. The ``line_reset`` test no longer ends its run, so its end checks come before the test-mode check, a few hundred cycles earlier.

On the release 1.0 RTL ``acquisition`` fails with the ERROR lines of its three tests run alone, each with its test's name:

::

   [276467.030 ns] ERROR reset_early: channel 1 not aligned 1533 symbols after its reset or restart
   [404750.141 ns] ERROR reset_early: channels 1 not locked with 256 symbols checked within 40000 core cycles
   [404750.141 ns] ERROR reset_early: channel 1 is not locked at the end of the run
   [792511.830 ns] ERROR restart: channel 3 not aligned 1533 symbols after its reset or restart
   [795942.230 ns] ERROR restart: channel 5 symbol 2760: delivered 71, expected 70
   [795942.230 ns] ERROR restart: channel 5 symbol 2761: delivered b6, expected b7
   [795942.230 ns] ERROR restart: channel 5 symbol 2766: delivered 38, expected 28
   [795942.230 ns] ERROR restart: channel 5 symbol 2767: delivered 96, expected 92
   [927431.917 ns] ERROR restart: channels 3 not locked with 256 symbols checked within 40000 core cycles
   [927431.917 ns] ERROR restart: channel 3 is not locked at the end of the run
   [1318617.430 ns] ERROR weak_draw: channel 2 not aligned 1533 symbols after its reset or restart
   [1486828.205 ns] ERROR weak_draw: channel 2 is not locked at the end of the run
   test reset_early: 3 errors
   test restart: 66 errors
   test weak_draw: 2 errors
   BENCH FAIL: 71 errors

With ``slot_words`` added, we ran the twelve runs five times on the RTL of commit 9917087, built as before but with ``--output-split 20000``, timing whole processes on a machine with a load of 15 to 20 from other work. ``configuration`` takes 165,534 core cycles and 2.9 to 3.5 s (``slot_words`` alone 2.1 s), the five passes took 27.6 to 31.2 s, and the medians add up to 28.4 s. The other eleven runs print the same as with the bench before ``slot_words``, and so does ``config`` run alone. ``acquisition`` passes on that RTL.

With ``settled_draw`` added, ``acquisition`` takes 214,276 core cycles, 64,796 more than before, and the twelve runs take 1,743,495, about 4 % more. We ran the twelve twice on the present RTL, built as above, on a machine with a load of 12 to 14. All passed, and the passes took 50.1 and 53.2 s in all, with ``acquisition`` at 7.2 and 8.9 s and ``stopped_references`` at 13.9 and 13.4 s. ``settled_draw`` alone took about 2.4 s. The sign-off's bench check passed all twelve runs twice and both times noted 48 s of runs, over its 40 s, with ``acquisition`` at 6.0 s in the second. The twelve runs were not timed on a quieter machine, so we do not know whether they still fit in 40 s there.

With ``late_slip`` and ``trims`` added, ``acquisition`` takes 296,447 core cycles and ``rates`` 161,449, 40,035 and 65,979 more than before. We ran the twelve runs once on the present RTL, built as above with two compile jobs, one run at a time on a machine with a load of about 20. All passed, in 41.3 s in all, with ``acquisition`` at 7.7 s, ``rates`` at 3.5 s and ``stopped_references`` at 9.9 s. The sign-off's bench check was not run with the new tests.

The sign-off requires every run to pass with no mutant on, so its bench check fails on the release 1.0 RTL and on the RTL of commit 9917087, and its coverage and mutant checks can be judged only on the fixed RTL. ``reset`` and ``config`` still pass at seeds 1 to 12 (see Seeded runs).

The tests:

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checks beyond the common ones
     - Rule or risk covered
   * - ``workload``
     - Workload case in line mode A, no packets added
     - ``FIGURE samples_per_cycle`` and ``FIGURE symbols_per_kcycle`` over the frames after every FIFO has made a field without stuffing
     - Throughput of one sample per cycle and 497 symbols per 1,000 cycles, stuffing at 7.15 Msym/s, power activity (DR7)
   * - ``mode_b``
     - Loop-gains case, line mode B with ``N_c`` 31 and ``T_c`` 33 after 300 cycles
     - Header mode bit reaches B, frames on reference B, every channel correct with its own loop gains
     - Mode B frame timing and stuffing, per-channel ``TIMING_GAIN`` and ``CARRIER_GAIN``, timing integrator against a symbol-rate offset, carrier pull-in from 12 to 15 degrees
   * - ``switch +seed=1``
     - Six switches between A (24, 26) and B (31, 33) at random times. Then, after another reset and acquisition, a second ``LINE_MODE`` change 1, 2, 4, 5, 8, 15, 16, 17 and 30 cycles after the first, and three changes ending on B
     - Phases of at least 6.0 ns, only spanning frames lost, count toggles with each switch. Clock keeps running and returns to the configured reference, frames resume. Close, low phase and hold of every change on a settled line (see Switch timing)
     - Line mode switch, glitch-free multiplexer (DR1), select latency and hold of 16 core cycles
   * - ``stopped_ref``
     - B stopped low, then high, while selected, and a packet selects A. A stopped low and high while selected, then restarted. A stopped while selected and a packet selects B, once after an even and once after an odd count of A edges. At the end B and then A stopped high at a rising edge, with a packet selecting the other reference about three cycles later
     - Line clock back on A, frames complete and contiguous after a selected reference returns, line clock at rest at the stopped level, line clock on B after A stops, line clock held high for 16 core cycles after the last rising edge of a reference that stops as it is deselected
     - Stopped reference detection and its 16-cycle threshold, the held-closed side
   * - ``reset +seed=1``, ``reset +seed=2``
     - Three ``rst_n`` pulses in traffic, each released at a slot phase drawn from the seed, one of them from mode B. Packets at the first edge that takes words and one edge earlier. Between the first two pulses channel 6 gets the weak constant and ``CARRIER_GAIN`` 0x3383, and channels 2, 5 and 3 get tones of kinds 1, 2 and 3. The second pulse's first four words write ``INCREMENT`` 0xD000 to the next four channels, which then get the same samples
     - Relock of every channel, defaults after reset, first header edge, only the later packet used, weak channel decisions at the gain limit, alternating tone decisions, the same first 48 symbols on the four channels with the same samples
     - Reset in mid-traffic, first access after reset (DR2), gain limit of 4.0, ``kg_acquire``, interpolants and Gardner operands beyond the sample range, each channel's first step with its own ``INCREMENT`` (R5.3)
   * - ``reset_early +seed=3``
     - As ``reset``, but the tones are judged near symbol 100 as in an earlier form of the run, so the second and third pulses come about 19 us earlier, and the third pulse is held back one more symbol (16 core cycles)
     - As ``reset``
     - Relock of a 256-QAM channel at the top of the level range after a reset. Fails on the release 1.0 RTL (channel 1)
   * - ``line_reset``
     - Both references stopped across a reset for 17,500 core cycles, then started
     - Frame bus low, first status word carries every overflow flag, first frame whole, dropped pairs and relock in the delivered symbols
     - Line domain in reset alone (DR6)
   * - ``ref_return``
     - Idle bus. ``LINE_MODE`` 1 in the first word after the reset and 0 a hundred cycles later. Then the selected reference stops for 21 core cycles and returns from 140 ns before to 200 ns after a packet that selects the other one, in steps of 0.25 ns, both ways and at both stop levels
     - A open for the 16-cycle hold after the reset. Every phase half a period of its reference, a period of the new reference at a change, one change per step, three regular periods of the selected reference within 600 ns (see Returning references)
     - Select hold from reset, switch away from a returning reference, stale stop detection
   * - ``pending_return``
     - Idle bus. After the reset as ``ref_return``. Then B stops for 22 core cycles, a packet selects it and one 2 to 6 cycles later selects A, and B returns from 50 ns before to 400 ns after the first packet, in steps of 0.25 ns, stopped low and high
     - As ``ref_return``, with two changes per step and the line clock back on A
     - Second change while a switch to a stopped reference waits, both sides open
   * - ``config``
     - ``N_c`` and ``T_c`` changes, packets in channel 4's slots, unknown targets and indices, ``STATUS`` write, two writes in consecutive cycles, constellation changes on idle channel 3, then on every other channel in turn, and at the end ``TIMING_GAIN`` and ``CARRIER_GAIN`` of idle channel 3 at zero shifts for 1,500 cycles and back to their reset values
     - New count used from its toggle on, threshold through the fill check, no slip, unknown packets ignored, later write wins, 64-QAM symbols after the change and 256-QAM symbols after the change back, on every channel, every other channel correct while channel 3 has zero shifts, channel 3 correct after the gains are restored
     - Configuration crossing (DR8), register decoding, one bank per channel
   * - ``slot_error``
     - A channelizer restart three words on, then after acquisition one wrong ``smp_slot`` and ``STATUS`` writes 12 cycles before and after a mismatch
     - Flag set, cleared and kept as the order of the words says, realignment and relock of all channels
     - Slot alignment (DR2)
   * - ``restart``
     - Loop-gains case in line mode A. The channelizer moves one word on before case word 20,000, so eight words mismatch and the eighth realigns the counter
     - Every channel aligned before the restart, aligned again within 1,500 symbols of it with its turn found again, and correct from then on
     - Restart of every channel at a realignment with the loop gains kept, relock of channels 100 ppm off at a timing ``kp`` of 5. Fails on the release 1.0 RTL (channels 3 and 5)
   * - ``fifo``
     - Zero samples with ``INCREMENT`` 0xFFFF, ``N_c`` 0 and ``T_c`` 1024 until every FIFO overflows, then bursts of eight samples near status words, once in line mode A and once in mode B. After a third reset the workload case, and after acquisition ``N_c`` 31 in mode A, then ``N_c`` 0 with ``T_c`` 1024 until every channel overflows, then 31 until the dropped pairs come out, then 24 and 26
     - Overflow flag carried, repeated and cleared as in Overflow flag above in both modes, the same drop timing on every channel. Underflow and overflow on every channel, flags clear while draining, only whole pairs dropped, symbols contiguous otherwise
     - FIFO overflow and underflow, the 16-cycle guard of the overflow flag in both line modes (DR6, R5.8)
   * - ``mixed``
     - Mixed case in line mode A
     - Every channel locks and stays correct. Every channel with its own ``INCREMENT`` gets the matching ``RECIPROCAL`` from the case
     - 64-QAM containers, lower sample rates, configuration at start, ``RECIPROCAL`` writes
   * - ``phases``
     - Generated channels from reset for 285,000 core cycles, at start phases round the circle, 256- and 64-QAM, offsets up to 100 Hz, and the fixed probe sample in channel 6
     - Every channel locked by symbol 1,500 and correct from then on with its turn held, every quadrant of theta judged, theta judged across 90 and 270 degrees, the probe's decisions all 0x7C
     - Any start phase (R5.1), every derotator quadrant and a crossing while tracking (R5.2)
   * - ``increment``
     - A reset with six channels idle, ``INCREMENT`` 0xD000 written to two of them at the first two words, to two 48 cycles later and to two between their first two words, then the same samples on all six. Another reset and the workload case
     - The same first 48 symbols within each pair, and on the pair written 48 cycles later and the pair written between its first words
     - When a new ``INCREMENT`` enters ``w`` on a channel that is idle after reset
   * - ``weak_draw``
     - Weak-draw case in line mode A, eight 4.0 Msym/s channels from the model's acquisition sweep, no packets added
     - Every channel locked by symbol 1,500 and correct from then on, turn searched. Fails on the release RTL (channel 2)
     - Timing integrator wound up at the end of acquisition, the acquisition sweep's weak draw
   * - ``settled_draw``
     - Settled-draw case in line mode A, eight 256-QAM channels at 5.80 Msym/s and 1,130 LSB from draws of the model's acquisition sweep, no packets added, then 1,000 idle core cycles
     - Every channel locked by symbol 1,500 and correct from then on, turn searched, every channel judged to within 32 symbols of its last word. Fails on release 1.2's RTL (channels 3, 4 and 5)
     - Settled timing loop at the reset gains against the Gardner self-noise of 256-QAM (interface note, Carrier recovery)
   * - ``handover_draw``
     - Hand-over-draw case in line mode A, eight 256-QAM channels drawn within the input conditions by the model's drawn-channel sweep, no packets added, 42,000 core cycles
     - Every channel locked by symbol 1,500 and correct from then on, turn searched. Fails on release 1.2's RTL (channels 0, 2, 3, 4 and 5) and on the first form of the hand-over stage (channel 7)
     - Carrier hand-over from the steering to the decision-directed loops (interface note, Carrier recovery; R7.1)
   * - ``late_slip``
     - Late-slip case in line mode A, eight 256-QAM channels at the reset registers and 14.375 Msps, whose first two words rewrite the next channel's rate registers with the same values, 40,000 core cycles
     - Every channel locked by symbol 1,500 and correct from then on, turn searched. Fails on release 1.3's RTL (channels 1, 3, 5 and 7) and with the slip block end inverted (channels 0, 2 and 4)
     - Half-symbol slip margin, one slip at a block end only (interface note, Timing recovery and Carrier recovery)
   * - ``slot_words``
     - Eight generated 256-QAM channels at eight rates, 920 or 1,130 LSB, 76 to 100 Hz and 99 ppm off. After acquisition a line set of 17 words in consecutive cycles, then at least 30 groups of two or three unchanged rate-register writes in each channel's slot, every 100 symbols or more, placed for the largest timing kick
     - Every decision after the window correct except those whose six-sample history holds a repeated sample, at least 100 judged symbols after every group. Fails on the release 1.1 RTL (65 wrong symbols at seed 1)
     - Decisions next to configuration words (interface note, Carrier recovery), timing loop moved by interpolants over repeated samples
   * - ``trims``
     - Eight generated 256-QAM channels at seven rates, 920 to 1,130 LSB, 0 to 95 ppm off. From symbol 1,600 four trims of each channel's ``INCREMENT`` and ``RECIPROCAL`` 500 symbols apart, alternately to the lowest and highest values within 99 ppm of the sent rate, in the next slots that carry words
     - Every decision after the window correct except those whose six-sample history holds a repeated sample, 300 judged symbols after every channel's last trim. Fails on release 1.3's RTL (all channels)
     - Trims of a locked channel within the 100 ppm of the input conditions (interface note, Carrier recovery and Configuration words)

Seeded runs
-----------

``make bench-seeds`` builds the testbench with Verilator and runs ``reset`` and ``config`` at seeds 1 to 12. The seeds move the reset phases against the slot counter and the reference phases. On the RTL at freeze, 6 of the 24 runs failed. With the acquisition change and the narrower settled loops of the DFTX reference model note (Acquisition and tracking), all 24 pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds that failed at freeze
     - First error at freeze
     - Now
   * - ``reset``
     - 6, 10, 11
     - a channel (1, or 2 at seed 11) not aligned 1,533 symbols after its reset
     - 12 of 12 pass
   * - ``config``
     - 2, 9, 12
     - one wrong symbol of channel 5 or 6 while it tracks
     - 12 of 12 pass

The reference model, restarted at the same stream positions, also failed to lock for some reset phases, so the ``reset`` failures came from the acquisition scheme and not from state that a reset leaves behind.

The ``config`` failures came from the tracking margin, not from the RTL. We fed the reference model with the bus words that the bench had driven. At seed 9 it made the same error as the RTL, a corner point of channel 6 decided one level in (symbol 2015), 33 symbols after a packet in the channel's slot and so outside the 24-symbol allowance. Without that packet the model decided the symbol with 36 LSB to spare, so the packet only moved the loops onto a path with less margin. At seeds 2 and 12 channel 5 was set to 64-QAM while its input was still 256-QAM. The decision-directed loops then take the mismatch as noise, and the model decided the symbols that failed in the RTL (2691, 2700 and 2701) with 0 to 7 LSB to spare and erred at symbol 2702. That input is outside the conditions of the interface note, but the run judges those symbols as tracked. The acquisition change alone moved these failures to seeds 1, 2 and 9 and failed the committed ``config`` run, because the channel's path through the constellation change differs by seed. The narrower settled loops raise the model's margins on those bus words to at least 52 LSB at seed 9 and at least 27 LSB on the 64-QAM symbols.

With ``SEEDS`` set to 13 to 40 and ``SEED_TESTS`` to ``reset config switch slot_error``, 19 of the 112 runs failed at freeze and 9 with the acquisition change alone, and none fail now.

The ``config`` failures were traced by feeding the bus words of each failing run to the reference model:

- At seed 9 the model makes the same wrong decision as the RTL (channel 6, symbol 2015). The symbol comes 33 symbols after a packet in that channel's slot, beyond the bench's allowance of 24, and without the packet the model decides it with 36 LSB to spare. The cause is thin tracking margin after a packet, not an RTL fault.
- At seeds 2 and 12 channel 5 is sliced for 64-QAM while its input is still 256-QAM, which is outside the interface note's conditions, and the model has 0 to 7 LSB of margin on the same symbols (2691 to 2701) and errs itself at 2702. The bench judges these symbols as tracking, which it should not.

The acquisition change first failed ``reset`` at every seed on the kind-3 tone channel. The reference model, fed with the same tone, fails in the same way, because the old stimulus makes the half-symbol slip fire at every 64-symbol block (see Tone channels). The kind-3 stimulus was changed, and the check was not.

Steering from the first symbol of acquisition then failed ``reset`` at seeds 1 and 2 on all three tone channels, none of which reached its pair within 100 symbols (``ERROR tone channel 2 took more than 100 symbols to reach 9d or 1d`` at seed 1, and channels 3 and 5 likewise). The tone points beyond the new steering radius turned theta during the gain ramp. The tone stimulus now starts with a preamble on the diagonals and kind 3 carries more on I (see Tone channels), so the judged decisions are again those with theta at 0.

On the RTL with steering from the first symbol and the present bench, all 24 seeded runs pass. With an earlier form of the tone stimulus, which ended the tone check near symbol 100 and so placed the later resets about 19 us earlier, ``reset +seed=3`` failed on channel 1 after the third reset, and it failed in the same way with the former tone stimulus:

::

   ERROR channel 1 not aligned 1533 symbols after its reset or restart
   ERROR channel 1 found its alignment at symbol 2780, after its acquisition ended at 1919

The channel aligned at symbol 583, lost the alignment before its window ended and found it again, unturned, at symbol 2,780. Channel 1 of the workload case runs 70 Hz off with the thinnest margin of the case in the reference model (2 LSB at lock).

``reset_early`` brings that case back. It is ``reset`` with the tones judged near symbol 100, as in the earlier form, so the second and third pulses come 19.1 us earlier (first-step check at 56,527 ns against 75,658 ns). At seed 3 that form alone passes on the release 1.0 RTL, and so does the ``reset`` run of commit 18c0e7a at the same reset times, but channel 1 behaves as recorded up to its loss: it aligns at symbol 583, loses the alignment and aligns again at symbol 985, inside its window. We do not know what else differed in the recorded run. Holding the third pulse back by one symbol (16 core cycles) gives the recorded failure on the release 1.0 RTL, and the run keeps that delay:

::

   [276467.030 ns] ERROR channel 1 not aligned 1533 symbols after its reset or restart
   [404750.141 ns] ERROR channels 1 not locked with 256 symbols checked within 40000 core cycles
   [406941.533 ns] ERROR channel 1 is not locked at the end of the run
   BENCH FAIL: 3 errors

The channel aligns at symbol 583 and is not aligned again before the end of the run, at about symbol 2,900 (46,797 core cycles, 2.1 s with the Verilator build of ``make bench-seeds``). ``reset_early`` passes at seeds 1 and 2, and ``reset +seed=3`` still passes. With the third pulse moved in steps of 8 core cycles from 0 to 392 cycles later (a scratch plusarg, not committed), the RTL lost channel 1 at 3 of the 50 positions (16, 48 and 168 cycles).

The cause lies in the acquisition scheme, not in the RTL (DFTX reference model, Reset at seed 3). The bus record of a run holds ``rst_n`` and the bus word of every core edge. The sign-off's bench must not write files, so the record is made by ``tb/bus_record.sv``, which is bound into the testbench only by ``make bench-record``. That target builds the testbench with it and runs ``reset_early +seed=3``, or the plusargs given in ``RECORD_RUN``, with ``+bus_record=build/bench_record/bus.hex``. ``python3 model/reference.py workload --bus-record build/bench_record/bus.hex --dsp-width 10`` then replays the words with the resets. The record is taken from a run of one test, because the replay reads one case. On the bus words of the failing run the model and the RTL end acquisition in the same state and both carry theta 9.4 degrees beyond the carrier by symbol 575. The model then escapes at symbol 589 and locks at symbol 597, while the RTL stays on the false rest point.

Switchover on the routed netlist
--------------------------------

``sim/switchover_tb.sv`` drives the workload case through eight ``LINE_MODE`` switches on the routed netlist in Icarus, once with slow and once with fast SDF (``make sim-switchover sim-switchover-fast``). It measures every high and low phase at ``line_clk_out`` and at the clock pin of a framer register, and it checks the format, count and CRC of every frame. A glitch that moves a FIFO read pointer, disturbs an SRAM read or upsets the stuffing state can still give a well-formed frame with a correct CRC, so the run also compares each channel's symbols with the stream that the channel wrote.

The core domain runs the same cycle for cycle in the RTL and in the netlist, and the symbols that a FIFO takes do not depend on the line clock. ``sim/run_netsim.py`` therefore first runs the same bench on the RTL, with the same plusargs and ``RTL_REFERENCE`` defined. Icarus cannot elaborate the RTL, so this run is built with Verilator and ``tb/kit_cells.sv``, as the bench targets are. It records every decision as the FIFOs take it and writes the record with its seed, switch count and reference B period. The two simulators draw the clock start phases in a different order, which does not matter because the stimulus is given in core cycles. The netlist run reads the record and fails before its clocks start if the record is missing, was made with other settings, lacks a channel or lacks its count line. The RTL run also judges its own frames against its record, and ``run_netsim.py`` prints that verdict and the RTL run's times.

The payload rules:

- In every intact frame that does not span a switch, a field carries ``N_c`` symbols, one more with its stuff bit and none with its underflow bit. They must be the channel's next symbols, and every later slot must hold 0xFF. ``N_c`` follows the header's mode bit (24 in A, 31 in B), because the bench writes counts, thresholds and mode as one set.
- The first symbols delivered after reset must be the first that the channel wrote.
- Frames that span a switch and corrupted frames are not judged. An intact spanning frame whose field follows the stream counts with its own length. Otherwise each such frame may have taken 0, 24, 25, 31 or 32 of the channel's symbols, and the next judged field must continue the stream after one of those sums. A word lost inside a spanning frame is therefore still seen.
- Within 1,100 symbols of a status word that carried the channel's overflow flag, whole pairs may be missing (a full FIFO holds 1,024 symbols, and the framer one more).
- A mismatch is decided on at least 8 delivered symbols. It is reported as symbols lost or repeated when the delivered symbols continue the stream within 64 symbols either way, and as a wrong symbol otherwise.
- Every channel must have at least 512 symbols compared.

Results on the routed netlist, seed 1, from before the returning-reference sweeps were added:

.. list-table::
   :header-rows: 1

   * - Run
     - Frames (spanning a switch)
     - Symbols compared per channel
     - Shortest phase at ``line_clk_out`` / framer pin
     - Simulated in
   * - RTL record (Verilator)
     - 37 (8)
     - 750 to 783
     - 6.400 / 6.400 ns
     - 0.2 s, after a 25 s build
   * - Slow SDF
     - 37 (8)
     - 750 to 783
     - 6.290 / 6.310 ns
     - 2,838 s
   * - Fast SDF
     - 37 (8)
     - 750 to 783
     - 6.360 / 6.340 ns
     - 2,927 s

Each channel wrote 1,036 or 1,037 symbols. Those not compared were in the eight spanning frames, in the frame that the end of the run cut off, or still in the FIFO. Of the 64 fields of those frames, 61 followed the stream and 3 were underflow fields, so their count was taken from the next field. No frame was corrupted and no overflow flag was carried.

The failing case ``tests/cases/netsim_fifo_word_skipped.py`` adds library cells to the netlist at the data inputs of channel 3's FIFO read pointer registers. At the first read of channel 3's first field, which it finds as a read of the SRAM after eight idle line cycles, they add one to the pointer's next value, so the word after the one read is skipped and every frame keeps its format and CRC. The edit does not depend on how synthesis decoded the read enable. ``make sim-bad`` requires the run to fail with ``channel 3 payload: 2 symbols lost``. On run 19's netlist with the slow SDF it fails with ``2 symbols lost at stream symbol 2, in the frame from 3607.699 ns``. The first version of the case raised the read enable through the decode gate instead, and on run 19's netlist that gate did not reach the pointer, so the run passed.

Returning references on the netlist. Once the frames are judged, the run steps the two sequences of ``ref_return`` and ``pending_return`` (see Returning references) on the netlist, with the same windows, stops, settled state and 600 ns bound. The slow run above took about 0.17 s of Icarus time per core cycle, so the return moves in steps of 5 ns (``+sweep_step_ns``), and the stop level alternates from step to step. That gives 69 steps of A stopped and 69 of B stopped in the first sequence and 91 steps in the second, about 11,000 core cycles in all. ``+sweeps=0`` leaves the sweeps out. The frames before them, and so the record and the payload check, are unchanged.

With SDF the line clock lags its reference. On release 1.3's layout ``line_clk_out`` rises 2.08 to 2.10 ns and falls 1.96 to 1.98 ns after the selected reference at the slow corner, and 0.85 and 0.81 ns after it at the fast corner. A pulse at ``line_clk_out`` follows a reference when it rises within 4 ns after a rise of that reference and falls within 4 ns after the next fall, with no other rise of the reference between. When the two references rise within the lag of each other, a pulse can follow both, and it is then put down to the reference whose rise and fall delays agree, because the two half periods differ by 1.738 ns. The sweeps judge the rules of the interface note (section Line clock and mode switch):

- every high and low phase at ``line_clk_out`` and at the framer clock pin against 6.0 ns, as in the frames before, and a step also fails on such a phase at ``line_clk_out``,
- every pulse that follows no reference, which must start with a rise of a reference that is still high when the pulse ends and must last 16 core cycles, as a reference stopped high whose side is closed once it counts as stopped,
- at a change of reference, a low phase of at least 1.5 periods of the new reference,
- changes of reference no more often than the packets change ``LINE_MODE``, and three regular periods of the selected reference within 600 ns.

The note bounds the low phase at a change by 2.5 periods of the new reference only for a switch under traffic. Every step meets a reference that the block may still count as stopped (see the windows under Returning references), so the sweeps do not judge that bound. The note also gives half a period less the tree's duty-cycle distortion as a floor for each phase, but no figure for the distortion, so only the 6.0 ns is judged.

The first version of the sweeps put a pulse down to the reference that rose last within the 4 ns, and at a change it asked for one period of the new reference less 1 ns. Neither is a rule of the note. On release 1.3's routed netlist it failed most steps, while no phase was under 6.0 ns and no pulse was cut. Each failure came from a pulse given to the wrong reference, because the other reference had risen in the 2.1 ns between the selected reference's rise and the line clock's. The present sweeps differ only in how a pulse is put down and in stricter rules, and they pass the same stimulus. In the short form of the slow run below, A rose at 29,986.419 ns, B at 29,987.407 ns and ``line_clk_out`` at 29,988.499 ns, and the line clock fell 1.960 ns after A did. The pulse went to B, which fell 0.766 ns after the line clock, and it failed as a pulse of 6.280 ns that is no whole pulse of either reference. ``reference A follows reference B after a low phase of 8.258 ns`` is the same fault on a pulse of B, so the low phase was B's own. The first version failed on the RTL too, where the two references can rise at the same instant, in 26 of 2,722 and 2 of 1,801 steps with ``+switches=1 +sweep_step_ns=0.25``. The present sweeps pass there.

.. list-table::
   :header-rows: 1

   * - Run on release 1.3's routed netlist
     - Failed steps, switch away / switch back
     - Shortest high / low phase in the sweeps
     - Simulated in
   * - First version, slow SDF
     - 114 of 138 / 84 of 91
     - 6.280 / 6.520 ns
     - 5,020 s
   * - First version, fast SDF
     - 73 of 138 / 54 of 91
     - 6.360 / 6.440 ns
     - 5,026 s
   * - Slow SDF
     - 0 of 138 / 0 of 91
     - 6.280 / 6.520 ns
     - 4,785 s
   * - Fast SDF
     - 0 of 138 / 0 of 91
     - 6.360 / 6.440 ns
     - 4,229 s

Both present runs end with ``CHECK switchover PASS``. Before the sweeps each gives 37 good frames (8 spanning a switch, none corrupted) and 750 to 783 symbols compared per channel, and the shortest phase at either probe is 6.280 ns with slow SDF and 6.350 ns with fast SDF. A short form of each run (``+switches=1 +sweep_step_ns=20``, about 1,080 s) passes all 36 and 24 steps. In edge dumps of the short forms, the shortest low phase at a change of reference was 1.56 periods of the new reference at the slow corner (25.376 ns to B) and 1.53 at the fast corner (19.588 ns to A).

The sweeps fail on these bad inputs:

- The RTL of commit 9917087, built with Verilator as ``run_netsim.py`` builds it and run with the default plusargs, fails 7 of 138 steps of the first sequence, with returns from +10 to +30 ns and high phases down to 0.370 ns at both probes, and 1 of 91 of the second (return +145 ns, B stopped high, a high phase of 4.506 ns). The first version failed the same steps. On the synthesized netlist of the same RTL, without delays, a short form of the first version (``+switches=1 +sweep_step_ns=40``, 2,794 s in Icarus) failed at the return +20 ns with a pulse of 1.984 ns at both probes.
- ``tests/cases/netsim_switchover_fast_ref_b.args`` of ``make sim-bad`` fails 138 of 138 and 37 of 91 steps with slow SDF, with phases of 4.880 ns (2,506 s).
- Release 1.3's netlist with the ``GATE_N`` pins of both gate latches tied low, so that the latches stay open as in the multiplexer before them (a scratch edit, not kept as a case), fails 6 of 138 steps in a short form with 5 ns steps (``+switches=1``), with returns from -5 to +25 ns and high phases down to 0.450 ns.

A switch under traffic can stay low longer than the 2.5 periods of the note. In the short form of the slow run, A came back 100 ns before the packet that selects B, and the block closed side A on a falling edge of A, as in a switch under traffic. A fell at 32,203.912 ns and ``gate_a`` followed 1.100 ns later, through the second synchronizer stage and the gate latch. B fell at 32,204.682 ns, between the two, so the first stage of side B still saw side A open and side B opened one period of B later. The line clock stayed low for 41.600 ns, 0.910 ns more than 2.5 periods of B (40.690 ns). The fast short form gave 32.046 ns for a change to A, 0.046 ns over, with B back 120 ns before its packet. The 2.5 periods count reference edges only, so on the routed netlist a switch in which the new reference falls just after the edge on which the old side closes, within the closing delay of the old side (1.10 to 1.16 ns slow, 0.47 ns fast), overshoots them by up to about that delay. Neither these sweeps nor the eight switches before them judge the bound.

Limits of the run:

- The record comes from the RTL in the checkout, so a netlist built from other RTL fails the payload check.
- The symbols inside frames that span a switch are not judged, only the stream on either side.
- The cells that the failing case adds have no SDF delays.
- No overflow flag is carried in this run, so the pair rule is not exercised.
- The sweeps judge the line clock only, and the 5 ns step can pass over a window of a few nanoseconds that the bench's 0.25 ns step finds on the RTL. On the RTL of commit 9917087 it finds one failing step of the 43 that the bench finds in ``pending_return``.

Limits
------

- The exact frame in which a set takes effect is not fixed, so only the window between its first write and the 40-cycle bound is checked.
- The stuffing check only compares decisions with each other. A constant error in the threshold moves every bound by the same amount, so it is seen only where underflow and stuffing decisions alternate (after each reset, and in ``fifo``), and only beyond the 6-symbol band. A threshold that is off by one is not seen.
- A word with a wrong ``smp_slot`` that is used as a sample, and not dropped, shows only as a disturbance of the slot's channel, which the allowance for packets covers.
- Only ``slot_words`` judges the exact exception of the interface note, because only on generated channels does the bench know where the sent symbols fall in the channel's steps. Every other test keeps the allowance of 6 wrong symbols within 24 symbols of a packet or dropped word, which is looser than the note.
- ``slot_words`` excuses a symbol whose centre lies up to 0.05 symbol outside a span, so a fault that moves the span by less than that is not seen. It uses configuration words only, no dropped words, 256-QAM only and the reset loop gains, and it runs at the default ``DSP_WIDTH`` of 10.
- The placement of each group in ``slot_words`` aims at a timing loop that takes the Gardner errors of interpolants over repeated samples. A fault that disturbs the channel after the words in another way is seen only where it happens to break a decision.
- Before the end of its acquisition window a channel's decisions are not judged, so a slip there is only seen as a later failure to settle.
- ``RECIPROCAL`` is not visible at the ports, so a write is seen only through the decisions in ``mixed``. In the reference model with every ``RECIPROCAL`` write ignored, channel 4 (256-QAM at 5.5 Msym/s) makes wrong decisions to the end of the case, while the other channels still lock within their windows. A lost write on any channel but 4 is therefore not seen.
- Both parities of the A edge count are tried in ``stopped_ref`` because the reference monitor in the core sees a divided reference, which stops at either level.
- A channel sliced for 64-QAM with 256-QAM input is outside the conditions of the interface note. In ``config`` each channel therefore goes back to 256-QAM as soon as its first 64-QAM symbols are delivered, about 60 symbols later.
- Zero shifts in both loops break a running channel within the 1,500 cycles of the ``config`` phase, so a gain write that reaches another bank is seen. The gain packets for channel 3 go in channel 0's slots, because one in channel 3's own slot would run its loops with those shifts.
- Loop gains are not visible at the ports, so a gain is seen only where it breaks a loop. In ``loop_gains`` that holds for the carrier ``kp`` of channels 0 and 6 when it comes from their partners 2 and 4, and for the carrier ``ki`` of channel 6 when it is four times too strong. The timing gains of that case differ between channels in ``ki`` (8 to 10) and in ``kp`` (3 or 5), and ``kg`` and ``kg_acquire`` only by one step, so a swap of those fields between channels is not seen. Each gain is written once, at the start.
- The tone channels lie outside the signal levels that the interface note is designed for, as the weak channel does, and are judged only against the decisions that the loop equations give for them. Their decisions are exact only while theta stays at 0, which holds because no tone point reaches the steering radius after the preamble. A fault that turns theta on a tone channel is therefore seen as a broken pair and is not told apart from an interpolant fault. The check ends at about symbol 160 after reset, so only the first two slip blocks of the tone channels are judged, and the end of acquisition and the settled loops are never reached with a tone.
- The derotator probe catches the partial product with bit 5 inverted only at ``DSP_WIDTH`` 10. Its expected decision comes from the interface note with 12 LSB to spare, while the RTL's rounding at ``DSP_WIDTH`` 10 leaves 5 LSB, less than the 8 LSB that the mutant adds. At ``DSP_WIDTH`` 12 the interpolant rounds to -134 LSB, z_I lies near -526 and the mutant changes no decision. The probe holds theta at 11.3 degrees with Q at 0. The same mutant at phases of 3.6 to 7.2 degrees, or with bit 5 of the gain-corrected Q set, is not judged. Settled channels on random data keep margins of 50 LSB and more, so it changes none of their decisions.
- The overflow flag check measures B and does not judge it, because the interface note does not give the delay from a sample to its drop. Only the repeat boundary taken from B is judged, with 2 ns to spare on each side, in both line modes. A guard or a synchronizer one cycle longer or shorter moves that boundary by a whole core or line cycle, so it fails. Of these, only guards of 15 and 17 cycles were simulated, and both fail in both modes.
- The first-step check compares four channels with each other, so a fault that gives all four the same wrong first step is not seen. Every release it makes takes a word at the first edge that can take one. With idle slots after the release, more ring positions pass the first stage before the first word, and the RTL before the fix stepped up to seven channels with another's ``INCREMENT`` (Design review, R5.3). Those releases are not made, and with three or more idle cycles all four compared channels would be affected alike. In the overflow flag stimulus every channel writes 0xFFFF, so the check of equal drop timing there does not see a wrong first step either.
- ``increment`` judges when ``INCREMENT`` enters ``w`` only on idle channels after reset, with one value, and with the packets in other channels' slots. A write to a running channel, the bound of four cycles after the slot, the first slot after a realignment and the mismatch of ``INCREMENT`` and ``RECIPROCAL`` are not judged. The pairs are compared with each other, so a fault that moves all six alike is not seen.
- The stop of a reference as it is deselected is placed about three core cycles after its last rising edge. A threshold that is too short is seen only when the select reaches the multiplexer before the early detection, and a threshold that is too long only as a later switch, which the 2.5 us window covers.
- Only ``loop_gains`` has symbol-rate offsets, and ``mode_b`` judges it for about 256 symbols after the acquisition windows. With the reset timing ``kp`` of 3 the proportional term alone holds a 100 ppm offset. In one draw of the case with all eight channels 100 ppm off and timing ``kp`` 3, the reference model with the integrator held still decided every symbol after acquisition correctly, so a held timing integrator is seen only on channels 3 and 5. In the reference model with the integrator held, channel 5 makes wrong decisions from symbol 1,525 at ``DSP_WIDTH`` 10 and 12, and channel 3 is wrong at almost every symbol after acquisition at 10 and from symbol 1,647 at 12.
- Theta is not observed. The quadrant counts and the crossing in ``phases`` show where theta must lie if every decision is correct, and the sign-off coverage check shows that the derotator's negative-cosine rows are reached.
- ``phases`` judges one set of start phases at one seed, with four starts within 3 degrees of an odd multiple of 45 degrees, where either turn is allowed. The bench makes no sweep of the circle. Its generated channels have no symbol-rate offset and no configuration words after the start.
- ``phases`` does not see steering that pulls toward no corner. With every steering point steered toward the corner of the first quadrant (``tests/cases/fault_first_quadrant_corner.patch``), the four quadrants' pulls cancel on average, yet every channel of ``phases`` still locked, at symbols 487 to 903 against 0 to 417 on the RTL, within the 1,500-symbol rule. The ``workload`` run catches the fault (channel 0 not aligned 1,533 symbols after its reset), and the sign-off plants it with that run as the catch.
- ``restart`` restarts the channels at one position of the case. In the reference model channels 3 and 5 fail at 125 and 127 of 200 restart positions and relock wherever they start within 0.1 symbol of a symbol centre (DFTX reference model, Restart at a timing kp of 5), so the same RTL can pass the run with the restart moved.
- The interface note gives the latency of the select only for a write taken with no switch in progress, so ``ref_return`` and ``pending_return`` take the 9 cycles within which any write is seen. Their windows and the 600 ns bound rest on that figure, and a select path some cycles slower moves the returns that meet a switch towards the end of the windows.
- In the bench's sweeps a change of reference is judged against one period of the new reference, and in the netlist sweeps against 1.5 periods. The upper bound of 2.5 periods is judged only on a settled line and after a reset, by the bench (see Switch timing).
- Switch timing is judged only for changes on a settled line and for the first change after a reset. A switch that meets a stopped or returning reference, or a change that waits for the one before it, is judged only by the phase checks and the 2.5 us window of the period check.
- The bench's sweeps put a pulse down to the reference that was high all through it, which holds only without delays, so they judge the RTL and netlists without delays. The netlist sweeps match both edges of a pulse within 4 ns (see Switchover on the routed netlist).
- Every return in the sweeps comes 21 or 22 core cycles after the reference's last rising edge, so a return close to the 16-cycle threshold itself is not stepped.
- The sweeps run on an idle bus, so a runt that upsets a FIFO read pointer or the framer is seen in the phases and the frame format, not in the payload.
- The corner steering is not needed for the carrier phases of ``loop_gains``. With it removed, the reference model still locks channels 5 and 7 (within 829 symbols) and, at ``DSP_WIDTH`` 10, channel 3, because the decision-directed loop pulls in from 12 to 15 degrees in most draws. The case shows the pull-in range, not the need for the steering.

Coverage
--------

The twelve runs of release 1.0 together reach every line of the RTL and all branches but two. The points below cannot be reached from the ports in functional mode, and the sign-off configuration leaves them out of the count with these reasons:

- the bank and held-set clock gates of the channel registers, which open without a write only through their test enable (``scan_en``),
- the default item of the channel bank decode, because the configuration parser passes on only indices 0 to 6,
- the CRC clear branch, which is dead (see the mutant table below),
- the low clamp of the timing loop's ``w``, because the proportional limit keeps ``INCREMENT`` plus that term at or above twice ``INCREMENT`` less 1.0.

The tone channels in the ``reset`` runs reach the interpolant saturation in the timing recovery on both sides. Channels 4 and 5 of ``phases`` reach the derotator's negative cosine after their crossings, and the probe's integral shift of 15 reaches the limit of the settled carrier loop's ``ki + 2``.

One of the branches left is the limit at 15 of the settled carrier loop's ``kp + 1``. It needs a written carrier ``kp`` of 15, and the runs write only the reset values, zero shifts, ``kg_acquire`` 3 and the probe's ``ki`` of 15. The other is the low clamp of the gain (below 0). A step larger than the gain needs ``|y|`` above 2^(k+12) for a shift ``k``, which 12-bit samples cannot give for any shift of 1 or more. It is not left out, because the same line holds the high clamp, which the weak channel in the ``reset`` runs reaches and checks.

Mutants not caught
------------------

The sign-off draws mutants from the RTL, so the draw changes with the RTL. The following survive the bench. We take them as equivalent, as not observable at the ports within the interface note, or as not observable with the cases that we have.

On the RTL of commit 5853491 the ``phases`` run fails (see Any start phase), and the sign-off's coverage and mutant checks then stop, because every run must pass with no mutant on. We therefore ran them on a copy of the project outside the repository in which only channels 0 and 2 of ``phases`` start at 12 and 183 degrees, inside the present pull-in. Coverage passed with the exclusions above, and the mutant check caught 27 of 30 in the general draw and 16 of 20 in the control draw. ``phases`` caught the derotator partial product with bit 5 inverted. The seven survivors are those in the table.

On the RTL with steering from the first symbol of acquisition, the present bench passes coverage, and the mutant check catches 27 of 30 in the general draw and 16 of 20 in the control draw, with the same seven survivors. ``phases`` still catches the derotator partial product, and ``reset +seed=1`` catches the interpolator's Q operand with the sign of its saturated value lost. That mutant survived a first form of the present tone stimulus, whose kind 3 held I at 0 on the mid-point samples and was checked only to symbol 100 (see Tone channels).

With the switch timing checks (see Switch timing) the mutant check catches 27 of 30 in the general draw and 18 of 20 in the control draw. ``quiet_a`` cycling through 1 fails ``mode_b``, the hold counter without reset fails ``stopped_references`` and the hold that restarts every 16 cycles fails ``reset +seed=1``. The five survivors are those in the table.

On release 1.3's RTL (commit b00a6e9, run 44), with the gain of the hand-over stage held only outside the grid and ``handover_draw`` added, the mutant check catches 27 of 30 in the general draw and 17 of 20 in the control draw. The sixth survivor was the timing ring's slip block end inverted, which ``late_slip`` now catches (see Late slip). A copy of the present RTL outside the repository with that change fails ``acquisition +seed=3`` in ``late_slip`` alone, with 49 errors on channels 0, 2 and 4. The sign-off's mutant check has not been run with ``late_slip`` and ``trims``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - Scan output gate with ``test_mode`` inverted
     - The chain tail is tied low in the RTL until the scan stitcher connects it, so ``scan_out`` is low either way.
   * - CRC clear branch stuck off
     - The clear comes with the header, when the CRC is always enabled, and the enabled update already starts from 0xFFFFFFFF. The branch is dead.
   * - Drop-age count of a FIFO with bit 2 held at 1 while no drop is recent
     - The count holds only while it is 16 or more, and setting bit 2 keeps it there. Only the test for a count below 16 reads it, so the mutant is equivalent. The sign-off's proof does not settle it in its time.
   * - One stage of the timing ring's loaded flag without reset
     - Stages 2 to 7 take the stage before them, which reset holds low, and the synchronized core reset stays low for at least one core edge after any ``rst_n`` pulse. Such a stage is therefore low when reset ends, and the mutant is equivalent. Since the fix of R5.3 the first stage holds its own value, so it must be reset. In a copy of the RTL without the reset of every stage, ``reset +seed=1`` failed (channels 2 and 3 not locked after the third reset). The sign-off's mutant gave the same locks as the unchanged RTL in that run, so it is taken to be one of stages 2 to 7, which the report does not name.
   * - Settings capture inverted for the pending mode
     - It differs only when a second set reaches the line side in the two or three line cycles between its data and its request, just before a frame start. The bench cannot place a write that precisely from the ports.
