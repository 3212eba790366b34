DFTX block specification
========================

The DFTX block demodulates eight broadcast QAM channels to symbols and frames them for the optical serializer of the headend digital-forward chip, which carries four copies. It is hardened in IHP SG13G2 as one flat level named ``dftx``, with eight two-port 512x16 SRAMs, and a single layout serves line mode A (3.125 Gb/s optics), line mode B (2.4576 Gb/s) and scan shift. The core runs at 115 MHz. Synthesis gives about 43,500 logic cells at ``DSP_WIDTH`` 10, against the 32,000 first planned, because 256-QAM at 7.15 Msym/s needs a six-sample interpolator where the plan had four samples.

Ports, registers, the frame format and the behaviour at reset and mode switches are given in the DFTX interface note. This document covers the architecture, clocking, floorplan and the budgets behind them.

Data path
---------

Samples arrive one per core cycle in eight fixed round-robin slots. Every unit of the demodulator is time-shared over the channels. A channel's state travels round a ring of eight pipeline registers and is back at the head of the ring when the channel's slot comes round again, so there are no per-channel copies of the arithmetic and no state memory.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Work
   * - Sample ingress
     - ``sample_ingress``
     - Captures the sample bus in flops next to the pins, aligns the slot counter to ``smp_slot`` and splits configuration words from samples
   * - Configuration
     - ``config_parser``, ``channel_registers``
     - Decodes configuration words into the per-channel and global registers, and hands the line-domain settings across by handshake
   * - Timing recovery
     - ``timing_recovery`` with ``cubic_interpolator``, ``gardner_detector``, ``loop_filter``
     - Phase accumulator, cubic interpolator in Horner form, Gardner detector and PI filter, two interpolants per symbol
   * - Carrier recovery
     - ``carrier_recovery`` with ``gain_control``, ``derotator``, ``phase_detector``, ``slicer``, ``demapper``
     - Gain loop, derotation by a sine and cosine table, decision-directed phase loop, slicer and Gray demapper
   * - Symbol FIFOs
     - ``symbol_fifo``, ``sram_2p_512x16``
     - Two symbols per word, one SRAM per channel, written on the core clock and read on the line clock
   * - Framer
     - ``framer``, ``crc32``
     - Builds the 67-word frames and drives the frame bus
   * - Clocking and reset
     - ``line_clock_mux``, ``line_mode_control``, ``clock_mux``, ``clock_gate``, ``clock_buffer``, ``synchronizer``, ``reset_synchronizer``, ``scan_output``
     - Wrappers around instantiated kit cells, so that synthesis keeps them intact, and the control of the line clock multiplexer

``DSP_WIDTH`` sets the interpolator and derotator datapath width. It may be 10 to 14 and was chosen once, after the first synthesis, to bring the cell count nearest 32,000. The first synthesis gave 48,866 logic cells at 12 and 42,798 at 10, so the width is 10. The count is above the plan because the reference model showed that 256-QAM at 7.15 Msym/s needs a six-sample interpolator where the plan had four samples (DFTX design review, section Model runs).

Timing loop budget
~~~~~~~~~~~~~~~~~~

The timing loop runs from the phase accumulator through the interpolator, the detector and the filter back to the accumulator. It closes within one revolution of the ring, eight core cycles, and no stage holds more than one multiply and one add.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - T1
     - Accumulator update and strobe, sample into the six-sample history, the channel's reciprocal picked
   * - T2
     - Fractional position from the accumulator and the reciprocal (one multiply), and the two highest interpolator coefficients as carry-save sums of the samples
   * - T3 to T5
     - Three Horner steps, one multiply and one add each, for I and Q, with the two lower coefficients formed alongside. T5 rounds the interpolant and its 8-bit Gardner operand, and multiplies the mid-point by the previous symbol's operand
   * - T6
     - Gardner error: the mid-point times the new operand, less the stored product from T5, and whether the filter takes it. It is not taken when the new interpolant, the stored mid-point or the stored previous operand was formed over a repeated sample, which the ring marks with a flag beside each stored operand. The count of symbols since the restart. In the first 384 symbols, the half-symbol slip sum of mid-point less symbol operand magnitudes less a margin of 1/32 of both and, at the end of each block of 64 symbols, the parity clear. From the 385th symbol, the integrator moved by the opposite of a change of ``INCREMENT``
   * - T7
     - Proportional and integral terms, both zero for an error that is not taken
   * - T8
     - Next increment, clamped to 1.0, written back in time for T1

The plan first put the difference to the previous symbol into T5 as a second add, which made T5 two carry adds in series. Forming the product with the previous operand in T5 instead, and the difference of two products in T6, gives the same error with one add per stage.

The stage budget at the slow corner is the core period of 8.696 ns less 0.261 ns setup uncertainty, about 0.37 ns clock-to-output, 0.35 ns scan-flop setup and 0.6 ns of allowed skew, which leaves 7.11 ns, or 6.78 ns of logic after the 5% derate. A 12x12 multiply and an add take an estimated 5 to 6 ns there, and about 0.4 ns more at ``DSP_WIDTH`` 14. The plan must close at every width, because the width is chosen by cell count. A stage that misses is fixed in its multiplier structure, never by a ninth stage.

The carrier loop and the gain loop close within one revolution in the same way. Each channel starts with 512 symbols of acquisition, in which the gain loop uses a blind error, hands over in the next 512 and then tracks with decision-directed errors. Throughout acquisition a symbol whose power ``a_I² + a_Q²`` (``a = |z| >> 4``, 8 bits) reaches the threshold moves theta by a fixed step, with its error taken against the corner point of its quadrant, and f stays at 0. The power does not change when the constellation turns, so a channel that starts anywhere on the circle is pulled to the nearest multiple of 90 degrees, and its decisions come out turned by that multiple (DFTX interface, Carrier recovery). The first 257 symbols steer from the lower threshold with the step ``e·2^-3``, the last 255 from the higher one with ``e·2^-5``. In the hand-over stage, symbols 513 to 1,024, a decision is doubtful when z lies a quarter of the level spacing or more from it on an axis. A 256-QAM symbol outside the grid on an axis, or a doubtful 64-QAM symbol, leaves the gain alone. A symbol that passes the higher threshold still steers against its corner, now through the loop filter with ``kp + 2`` and ``ki + 2``, and any other doubtful symbol leaves theta and f alone. This keeps the decision-directed loops off their false zeros when acquisition leaves theta or the gain several degrees or percent off (Design review, R7.1). From the 1,025th symbol on, the carrier loop runs with ``kp + 1`` and ``ki + 2``, and the timing loop narrows in two steps, from the 1,025th and the 2,049th symbol (see Settled timing loop). A channel yields at most one symbol per 16 core cycles because interpolants alternate between symbol and mid-point and at most one comes per input sample.

The slip and the corner steering keep lock within 1,500 symbols of a reset at every reset position of the restart sweeps in the reference model note. Without them the timing loop can rest near its unstable point for most of acquisition, and a carrier that starts 8 to 10 degrees off can stop at a false zero of the decision-directed detector. The narrower loops keep the settled 256-QAM decisions clear of the Gardner self-noise and of the decision noise, which cost single symbols with the reset gains. The timing ring keeps the one count per channel and tags each symbol on its way to the carrier ring as acquiring, fine steering or settled, so the carrier ring needs no count of its own. The cost is small, because the additions are sums and compares on values that the rings already hold:

- timing ring, a 12-bit symbol count held at 2,048 and a 17-bit slip sum per stage (232 flops), two 9-bit magnitude sums, the 5-bit margin, a 17-bit add and the slip compare at T6, the tag compares at the output register, and two 4-bit compares and a saturating add for the settled steps in front of the shift registers that T7 uses
- carrier ring, the fine-steering and settled tags through C1 to C4 and the steer tag to C6 (10 flops), the carrier shifts registered in C5 with the settled step (8 flops), two 8-bit squares and a 17-bit sum at C4 with a 17-bit compare at C5, two 4-bit level muxes in front of the phase detector, a 2-bit wider shift and a 32-bit select at C6, and a second enable on the theta register at C7. The 10-bit acquisition count per stage (80 flops) is gone
- hand-over stage, a doubt flag from two bits of z + 2048 per axis and a gain doubt flag from the grid's edge (256-QAM) registered at C4 and a gain hold tag at C5 (3 flops), the higher threshold selected at C5 also after acquisition, a third case of the carrier shifts at C5 driven by the ring compare that is already there, an OR into the hold tag at C5 and an enable on the gain update at C6

Synthesis gives 43,535 logic cells (667,602 um2) with the steering of any start phase (run 19 in the runs folder). Before that change it gave 43,380. A synthesis of ``carrier_recovery`` alone at ``DSP_WIDTH`` 10 puts the hand-over stage at 19 cells, 2 of them flops (9,232 against 9,213, unplaced), and its new path at C5, from the threshold select through the ring compare and the corner levels into the phase detector's tree, kept 2.28 ns of slack in that netlist.

The trim of ``INCREMENT`` keeps, per stage of the timing ring, the 16-bit ``INCREMENT`` that ``s`` is relative to (128 flops), and takes a 17-bit difference and an 18-bit subtract on the integrator at T6. The flags of the stored Gardner operands add 17 flops, 16 in the timing ring and the registered use of the error at T6, and a few gates but no adder. A module-level synthesis of ``timing_recovery`` at ``DSP_WIDTH`` 10 puts them at about 780 um2. The full synthesis above does not include them yet.

Settled timing loop
~~~~~~~~~~~~~~~~~~~

The Gardner error of 256-QAM carries data self-noise, and a settled timing loop passes part of it to the symbol timing. A timing offset adds intersymbol interference to ``z`` of about 1,300 LSB rms per axis and symbol of offset, on top of about 12 LSB rms of noise and interpolation error. The half spacing is 128 LSB, and the data patterns with the most interference cost a decision from about 0.025 symbol of offset. A settled channel must therefore hold its timing within about 0.02 symbol at every symbol.

The slope of the detector and its self-noise both grow with the square of the level, so the jitter in symbols grows with the loop bandwidth and is largest at 1,130 LSB. It is also largest between 4.0 and 6.0 Msym/s at 14.375 Msps. At 7.15 Msym/s the proportional term is held to the 342 LSB of room above ``INCREMENT``, and there and at the lower sample rates the jitter is 0.3 to 0.7 times as large. With ``ki + 1`` alone from symbol 1,025, a settled channel at 1,130 LSB and 4.0 to 6.0 Msym/s wandered up to 0.044 symbol and made a wrong decision about once in 2 million symbols.

At the reset gains each settled step halves the loop bandwidth, to ``kp`` 4 and ``ki`` 10 from symbol 1,025 and ``kp`` 5 and ``ki`` 11 from symbol 2,049. A step cannot be taken while the integrator is still far from the channel's rate, because the narrower proportional term then needs a larger timing offset to hold the integrator's error until the integrator has removed it. This sets the schedule:

- The first step keeps ``ki + 1``, so the integrator removes what remains of the rate error of acquisition (DFTX design review, R6.2) at least as fast as before. With ``ki`` 11 there, one draw of the reference model's sweep with repeated samples (4.0 Msym/s, -100 Hz, +100 ppm, 920 LSB, seed 2) locked at symbol 1,253 to 1,299 instead of 522 to 788 at 18 start phases, with the timing up to 0.039 symbol off.
- The two steps cannot both be taken at symbol 1,025. The integrator then holds the wander that the reset gains gave it (9 LSB of ``w`` off the rate in one trial channel), and at ``kp`` 5 the timing ran 0.035 symbol off for about 400 symbols after the switch.
- The second step takes ``ki`` 11. With ``ki`` 12 there, after ``ki`` 10, 1 and 2 of 400 replays of the channel of ``make model-settled`` decided a symbol wrongly at ``DSP_WIDTH`` 10 and 14, and the largest offsets of the long runs came after the switch.

The steps raise ``kp`` only up to 4 and 5, so a loop written with ``kp`` 5 or more keeps its gains (``ki + 1`` as before). Such a loop is already as narrow as the second step. Raising its ``kp`` as well made the timing start-phase sweep (reference model note, Timing start phases) lose 99 to 325 of 1,152 channels at ``TIMING_GAIN`` 0x85 to 0x87 and 7.15 Msym/s, against 11 to 122, because such loops are often still pulling in at symbol 1,025 (DFTX design review, R6.1) and a narrower loop pulls in more slowly. We did not trace those losses further. The steps are two compares and an add on the gains that T6 already picks, and the symbol count grows by one bit.

A channel that locks after symbol 1,024 meets the first step before it locks. Within the conditions of the interface note the model's sweeps lock the same channels at the same symbols as before. At 694 LSB, outside them, 616 of 2,808 channels of ``make model-low-level`` do not lock, against 594.

The table gives the reference model at ``DSP_WIDTH`` 10 and the reset gains over 48 channels of 200,000 symbols (1,130 LSB, 4.0, 5.8 and 6.0 Msym/s at 14.375 Msps, +/-100 ppm, 40 dB SNR), judged from symbol 1,501 on, 9.5 million symbols in all (runs folder, Settled timing loop). ``make model-settled`` replays four draws that release 1.2 decided wrongly.

.. list-table::
   :header-rows: 1

   * - Settled timing loop
     - Jitter rms (symbol)
     - Largest offset (symbol)
     - Smallest margin (LSB)
     - Wrong decisions
   * - ``kp`` 3, ``ki`` 10 from 1,025 (release 1.2)
     - 0.0080
     - 0.044
     - 1
     - 5
   * - ``kp`` 4, ``ki`` 11 from 1,025
     - 0.0053
     - 0.030
     - 22
     - 0
   * - and ``kp`` 5, ``ki`` 12 from 2,049
     - 0.0037
     - 0.023
     - 41
     - 0
   * - ``kp`` 4, ``ki`` 10 from 1,025, ``kp`` 5, ``ki`` 11 from 2,049 (the design)
     - 0.0038
     - 0.019
     - 48
     - 0

Throughput
~~~~~~~~~~

At 14.375 Msps per channel the interpolant rate limit gives 7.1875 Msym/s, an increment of exactly 1.0, at which the loop could not speed up to pull in. We therefore support 7.15 Msym/s at most, 0.5% below that cap. With all eight channels there the block delivers 8 x 7.15 / 115 x 1000 = 497.4 symbols per 1,000 core cycles, and the locked goal is 495 to allow for the edges of the measurement window. The sample input takes one word per core cycle without back-pressure.

Frames and FIFOs
~~~~~~~~~~~~~~~~

A frame is 67 words of four line cycles, 3.4304 us in mode A and 4.3620 us in mode B. At the 7.1875 Msym/s cap a channel needs 24.65 slots per frame in A and 31.35 in B, so the 32 slots of a field leave 2.1% headroom in B. At 7.15 Msym/s the counts are 24.53 and 31.19, and ``N_c`` is 24 in A and 31 in B.

Each FIFO holds 512 words of two symbols, and the framer holds at most one more symbol, the later one of a word it has begun, so the fill can reach 1,025. With the stuff threshold a few symbols above ``N_c`` the fill settles near the threshold, and a full FIFO covers 143 us of a stopped line clock at 7.15 Msym/s before it overflows.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk`` (north)
     - 8.696 ns
     - 0.261 / 0.05 ns
   * - ``line_ref_a``
     - ``line_ref_a`` (south)
     - 12.800 ns
     - 0.384 / 0.05 ns
   * - ``line_ref_b``
     - ``line_ref_b`` (south)
     - 16.276 ns
     - 0.489 / 0.05 ns
   * - forwarded clock
     - generated on ``line_clk_out``
     - as its reference
     - as its reference
   * - ``scan_clk``
     - ``scan_clk`` (west)
     - 40.000 ns
     - 1.200 / 0.05 ns

Setup uncertainty is 3% of each period. Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

The line clock is a glitch-free multiplexer of the two references in the cross-coupled form. Each side has a two-flop synchronizer on the falling edge of its own reference, whose input is that side's select AND NOT the other side's enable or gate latch. The enable reaches the side's AND gate through a latch that is open while the reference is low, as in a clock-gating cell, so each gate changes only in its reference's low phase, and one side opens only after the other has closed. An OR gate joins the two, and a test multiplexer behind it selects ``scan_clk`` while ``test_mode`` is high. The core clock has a test multiplexer of its own.

The core changes the select only after it has held for 16 core cycles and the switch in progress has finished, which it sees through a two-flop synchronizer on each gate latch. A switch has finished when the selected side's gate is open and the other's closed, or when the selected reference counts as stopped and its side has been cleared. A side whose reference counts as stopped is cleared while it is not selected, and also while it is selected and a newer ``LINE_MODE`` waits to leave it, so that an open still waiting for that reference is removed before the select moves. The clear resets the side's two flops asynchronously. Its gate latch passes that only in the reference's low phase, so a clear from a stopped flag that lags a returning reference closes the side at its next low phase and cuts no phase. Two core cycles into the clear the latch is reset as well. A reference that still runs has had a low phase by then, since both half periods (6.4 and 8.14 ns) are shorter than a core cycle, so this reset ends only a high phase that has lasted at least two core cycles. The one hazard left is a returning reference whose rising edge meets a clear within the latch's setup and hold window, which can leave the latch metastable as at any asynchronous input.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Case analysis inside
     - Port budgets
   * - ``line_a``
     - 0
     - 0
     - B-side enable held at 0
     - ``smp_*`` in, ``frm_*`` out against the forwarded clock from A
   * - ``line_b``
     - 0
     - 0
     - A-side enable held at 0
     - ``smp_*`` in, ``frm_*`` out against the forwarded clock from B
   * - ``shift``
     - 1
     - 1
     - ``rst_n`` held at 1
     - ``scan_in`` in, ``scan_out`` out against ``scan_clk``

Both references are clocks in every mode, because the multiplexer's own flops run on them. The kit's scan flops check D and SCD whatever ``scan_en`` holds, so ``scan_in`` has a false path in the line modes and ``smp_*`` one in shift, each with its reason in the constraints. In shift every functional path, the crossings between the two trees included, is timed at the scan period and gets hold repair.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - FIFO write pointer (Gray)
     - line
     - two-flop synchronizer
   * - FIFO read pointer (Gray)
     - core
     - two-flop synchronizer
   * - ``N_c``, ``T_c`` and mode bit
     - line
     - held data, qualified by a synchronized request toggle
   * - Acknowledge of that handshake
     - core
     - two-flop synchronizer
   * - Overflow flags, slot-error flag
     - line
     - level through a two-flop synchronizer
   * - Overflow clear toggles
     - core
     - two-flop synchronizer per channel
   * - Reference toggles
     - core
     - two-flop synchronizer
   * - Line-mode select and side clears
     - ``line_ref_a``, ``line_ref_b``
     - synchronizers inside ``line_clock_mux``
   * - ``rst_n``
     - every domain
     - ``reset_synchronizer`` with asynchronous assertion

Every crossing keeps a bound (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``) of the destination period, or of the launching clock's period where that is shorter. A Gray pointer can change at every launching edge, so its bits must arrive within one launching period of each other: the core-to-line write pointers are bounded by 8.696 ns rather than 12.8 or 16.276 ns. The write rate (one pair per channel at most every 32 core cycles) would allow more, but the bound does not rest on it. The only clock groups are the exclusive ones behind the line multiplexer. The SRAM itself carries the data of each FIFO across.

Port budgets
~~~~~~~~~~~~

Every input is driven by ``sg13g2_buf_4`` and every output sees 20 fF. The sample inputs arrive 3.9 ns after the core clock edge at the pin at the latest and 0.5 ns at the earliest. Because the core clock reaches the capture flops about 2.2 ns after the pin, hold at those flops needs about 1.8 ns of padding at the slow corner, so the capture stage contains no logic. The frame bus must be valid 40% of the line period before the next edge of ``line_clk_out`` (5.12 ns in A, 6.511 ns in B) and held 0.4 ns after it. In mode A that leaves 12.8 - 5.12 - 0.384 = 7.30 ns from the launching edge at ``line_clk_out`` to the data at the pins. The frame outputs are launched from flops next to their pins, and hold at the pins is met by delay in the data path, never by moving the forwarded clock outside the skew window.

Floorplan
---------

The outline is a 2:1 rectangle with its long edge south, sized for 52% utilization at the start: synthesized standard-cell area plus 8 x 88,482 um2 of SRAM over the core area. At the estimated 500,000 um2 of logic that is (500,000 + 707,856) / 0.52 = 2.32 mm2, a core of about 2,155 x 1,078 um. The final size follows the synthesized area. The die, not the core, is the 2:1 rectangle: the core keeps margins of 10.08 um west and east and 11.34 um south and north inside it, the core height is solved for the target area and rounded to whole rows, and the east margin takes the rest of the die width on the site grid.

- The SRAMs (402.61 x 219.77 um, every signal pin on one long edge, Metal1 to Metal4 blocked) form a cluster in the north-east, turned so that their pin edges are vertical. There are four columns and two rows, paired face to face across two 80 um pin channels and back to back in the middle: 4 x 219.77 + 2 x 80 = 1,039 um wide and 2 x 402.61 = 805 um high, about 1,060 x 825 um with halos, flush with the north and east core edges.
- The pin channels open south onto a band about 230 um high under the cluster, which holds the framer, the FIFO read logic and the line multiplexer. The write bus enters the channels from the same band.
- The demodulator fills the west half, about 1,100 x 1,078 um. Samples enter at its south-west corner, and the symbol stream leaves at its south-east corner towards the band.
- ``line_ref_a``, ``line_ref_b`` and ``line_clk_out`` sit at the west end of the band with ``line_clock_mux`` right at them. The frame bus pins run east from there under the framer, and the sample pins lie under the demodulator.
- ``rst_n`` sits on the north edge at x = 600 um. ``core_clk`` is on the north edge too, moved after global placement to above the centroid of the placed core sinks (about x = 890 um), with the core test multiplexer moved under it, so that the root wire runs straight down to the tree. The scan pins are spread over the west edge.

Power and routing
~~~~~~~~~~~~~~~~~

The grid uses Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical straps, with the block's supply pins on TopMetal1. TopMetal2 belongs to the chip. The turned SRAMs' Metal4 supply bars are joined by TopMetal1 straps through via stacks where they cross, each bar at least twice. For the drop analysis the chip is assumed to feed the block from TopMetal2 straps crossing ours every 200 um. The 3% limit per rail covers the whole path from the chip's bumps, so the block's own drop, computed with ideal supplies at its pins, is its share, and the chip keeps the rest (DFTX integration notes, Supplies). All TopMetal1 straps stand on one lattice of 7.56 um, the pin straps on every fifth position. The pin straps are shifted along the lattice so that every row stretch between the SRAMs is crossed by a strap of each net, because pdngen otherwise inserts a strap of its own off the lattice, beside a trimmed strap of the other net. Signals route on Metal2 to Metal5, and over the SRAMs only Metal5, running east and west, is free.

Clock trees
~~~~~~~~~~~

Insertion is counted from the clock pins. The line tree is rooted at the line test multiplexer beside the references, and its farthest sink, a read clock pin of the north SRAM row in the east channel, is about 1.64 mm away. The core tree's longest path, from ``core_clk`` through its root to a write clock pin in the same place, is about 2.14 mm. With ``sg13g2_buf_16`` repeaters every 200 um (0.60 to 0.67 ns/mm at the slow corner), fanout-8 levels of about 0.15 ns and the fixed cells, we estimate 2.06 ns for the line clock and 2.22 ns for the core clock, against the 2.7 ns limit. Repeaters closer together cost about 1.1 ns/mm and would break the limit. Each tree is split by region below its root, west of the SRAM cluster, the band south of it and each pin channel, so that no tree net has to cross an SRAM column, because the router takes such a net round the cluster. The forwarded clock leaves the line tree through a buffer chain sized after tree synthesis to land within the skew window of the line sinks. The line tree and the forwarded chain use buffers with matched rise and fall rather than delay cells, because the duty-cycle distortion of the tree (an estimated 0.27 ns at the slow corner) eats into the 6.0 ns phase limit at a mode switch.

Scan
----

Every flop on the core and line trees is a scan flop. The line multiplexer's own flops and the reference-domain flops that watch the references run on the references and are left out. Eight chains are stitched by placement, with lengths within 10% of each other. A chain that passes from one tree to the other gets a lockup latch (``sg13g2_dllrq_1``) at the change, because in shift the two trees reach their flops with different insertion. No chain ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``, and the reset synchronizers are bypassed while ``test_mode`` is high.

Spare cells
-----------

From release 1.2 the layout holds spare cells, so that a later fix of the control logic can be made in the metal layers alone. They stand in clusters, and each cluster of the grid holds the gates that a small fix of this design's logic most often needs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Why
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - the two-input gates that the synthesized logic uses most
   * - ``sg13g2_inv_1``
     - 2
     - an inverted term, a constant 1, or an inverter pair as a delay
   * - ``sg13g2_xor2_1``
     - 1
     - a parity or compare bit (with an inverter, XNOR)
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold term
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - the and-or forms that synthesis uses for enables and next-state terms
   * - ``sg13g2_buf_4``
     - 1
     - drives 200 um of wire (release 1.1 put this buffer behind single-size gates on nets of that length)
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register of the design's own kind, with asynchronous reset and scan input
   * - ``sg13g2_tielo``
     - 1
     - holds every input of the cluster low

A grid cluster is 42.72 um of cell width (161.5 um2). The clusters stand on a staggered grid over the core, with rows 143.6 um apart and points 178.7 um apart along a row, every other row shifted by half a point. Points inside an SRAM or its halo are left out, and a cluster is added at each logic cell that is still more than 103 um from every point, the furthest first. This covers the SRAM channels and the north and south edges of the core. Every logic cell then lies within about 100 um of a cluster (the cells' placed centres are checked against 110 um). A flip-flop that finds no free site near its point, as in the SRAM channels, pulls its cluster's centre away, so once the clusters are legalized one more is added at each logic cell that lies more than 105 um from the centre of every placed cluster.

One more cluster stands at the centre of the timing loop filter's registers. It is sized against the one change that is known to be coming: the timing acquisition of design review R6.1, which the reference model trial found to work when ``ki + 2`` is held to symbol 1,024 while ``kp`` steps up every 128 symbols. A module-level synthesis puts that change at about 18 more cells of the filter's settings logic and no register. Written in the clusters' gates it takes about 36, among them 11 NAND2, 8 NOR2 and 11 inverters, where the grid's clusters within 200 um of the filter hold 5, 5 and 11. The filter cluster adds 6 NAND2, 4 NOR2, 2 inverters and its tie cell.

In release 1.3 (run 48) there are 102 clusters, with 1,022 spare gates and 102 tie cells, 1,124 cells and 16,400 um2. That is 2.1% of the 52,817 logic cells that the layout holds before the spares. Every logic cell lies within 104.7 um of a placed cluster's centre, and the legalizer put one spare flip-flop (``spare_c08r04_flop_1``) 302.7 um from its cluster's point, where free sites are short.

Every input of a spare is tied to its cluster's tie cell, including the flip-flop's clock, reset, scan input and scan enable, so the flip-flop is held in reset. Every output is open. Spares are ``dont_touch``, so that no repair sizes, buffers or removes them. They are named by cluster and type, so that a change can find them by query. For example, ``spare_c03r05_nand2_1`` is the first NAND2 of cluster ``c03r05`` (column 3, row 5 of the grid), and ``spare_filter_nor2_4`` is the fourth NOR2 of the filter cluster.

The spares give logic, not connections. A spare flip-flop is on no scan chain and no clock tree until a change connects it. Its clock must then come from a leaf of the tree beside it, where it adds an unbalanced sink, and it stays out of scan unless the change also splices it into a chain. The tie cell gives only a 0, so a spare that needs a constant 1 takes it from a spare inverter. A change larger than a few clusters, or one that needs many gates of one type in one place, still needs the base layers.

Sign-off and own checks
-----------------------

The sign-off configuration for the level is kept in the repository's signoff folder and includes the locked limits. The modes are ``line_a`` (main), ``line_b`` and ``shift``. The testbench's workload prints ``FIGURE samples_per_cycle`` and ``FIGURE symbols_per_kcycle``, with locked goals of 1.0 and 495. Our own scripts measure what the sign-off command does not: clock insertion and skew for the core and line clocks including the forwarded pin, utilization and outline, chain lengths, a scan shift simulation through every chain, a four-state reset simulation, the clock-gating slack at every multiplexer cell in every mode, and the switchover simulation of eight switches under traffic within 50,000 core cycles on the routed netlist with delays.
