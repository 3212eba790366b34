`timescale 1ns/1ps

module switchover_tb;

  localparam real CORE_PERIOD = 8.696;
  localparam real REF_A_PERIOD = 12.8;
  localparam real REF_B_PERIOD = 16.276;
  localparam real DRIVE_DELAY = 2.0;
  localparam real MIN_PHASE = 6.0;
  localparam int MAX_CYCLES = 50000;
  localparam int MAX_WORDS = 65536;
  localparam int FRAME_WORDS = 67;
  localparam int SWITCHES = 8;
  localparam int WARM_CYCLES = 1500;
  localparam int TAIL_CYCLES = 1500;
  localparam int SYMBOLS_A = 24;
  localparam int THRESHOLD_A = 26;
  localparam int SYMBOLS_B = 31;
  localparam int THRESHOLD_B = 33;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic [2:0]  smp_slot = '0;
  logic        smp_valid = 1'b0;
  logic        smp_cfg = 1'b0;
  logic        line_ref_a = 1'b0;
  logic        line_ref_b = 1'b0;
  wire         line_clk_out;
  wire  [31:0] frm_data;
  wire         frm_start;
  wire         frm_strobe;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  dftx dut (.*);

  wire line_flop_clk = `LINE_FLOP_CLK;

  string   sdf_file;
  real     ref_b_period = REF_B_PERIOD;
  int      switch_count = SWITCHES;
  bit      sweep_wanted = 1'b1;            // +sweeps=0 leaves out the returning references
  realtime watchdog_ns = 1.2 * MAX_CYCLES * CORE_PERIOD;
  int      errors = 0;
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 50) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // CLOCKS
  bit clocks_ready = 1'b0;

  initial begin : core_clock
    wait (clocks_ready);
    #(real'(next_random() % 1000) / 1000.0 * CORE_PERIOD);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // A reference stops after a rising edge, held low after its high phase or held high, and starts again
  // with its next edge.
  bit      ref_running [2];
  bit      ref_stop_high [2];
  realtime ref_rise [2];
  realtime ref_fall [2];

  initial begin : reference_a
    ref_running[0] = 1'b1;
    wait (clocks_ready);
    #(real'(next_random() % 1000) / 1000.0 * REF_A_PERIOD);
    #(REF_A_PERIOD / 2.0);
    forever begin
      wait (ref_running[0]);
      ref_rise[0] = $realtime;
      line_ref_a = 1'b1;
      #(REF_A_PERIOD / 2.0);
      if (!ref_running[0] && ref_stop_high[0]) wait (ref_running[0]);
      ref_fall[0] = $realtime;
      line_ref_a = 1'b0;
      #(REF_A_PERIOD / 2.0);
    end
  end

  initial begin : reference_b
    ref_running[1] = 1'b1;
    wait (clocks_ready);
    #(real'(next_random() % 1000) / 1000.0 * ref_b_period);
    #(ref_b_period / 2.0);
    forever begin
      wait (ref_running[1]);
      ref_rise[1] = $realtime;
      line_ref_b = 1'b1;
      #(ref_b_period / 2.0);
      if (!ref_running[1] && ref_stop_high[1]) wait (ref_running[1]);
      ref_fall[1] = $realtime;
      line_ref_b = 1'b0;
      #(ref_b_period / 2.0);
    end
  end

  // SAMPLE BUS
  // Words come from the workload case, in its slot order, from the third edge after the release.
  // A configuration packet replaces the word of its edge.
  logic [32:0] sample_memory [0:MAX_WORDS-1];
  int          sample_count = 0;
  longint      core_edges = 0;
  realtime     core_edge_time = 0.0;
  longint      stream_base = 1 << 40;
  longint      packet_edge [$];          // in order, one a cycle
  logic [23:0] packet_word [$];
  longint      next_free = 0;
  int          first_slot = 0;

  always @(posedge core_clk) begin
    longint position;
    logic [32:0] word;
    core_edges++;
    core_edge_time = $realtime;
    #(DRIVE_DELAY);
    position = core_edges + 1 - stream_base;
    word = '0;
    word[26:24] = 3'((position + longint'(first_slot)) % 8);
    if (position >= 0 && position < longint'(sample_count)) word = sample_memory[position];
    if (packet_edge.size() > 0 && packet_edge[0] == core_edges + 1) begin
      word[28] = 1'b1;
      word[27] = 1'b1;
      word[23:0] = packet_word[0];
      void'(packet_edge.pop_front());
      void'(packet_word.pop_front());
    end
    smp_valid = word[28] && position >= 0;
    smp_cfg = word[27];
    smp_slot = word[26:24];
    smp_i = word[23:12];
    smp_q = word[11:0];
  end

  function automatic longint schedule(int target, int index, int value);
    longint edge_index = (core_edges + 3 > next_free) ? core_edges + 3 : next_free;
    packet_edge.push_back(edge_index);
    packet_word.push_back({4'(target), 4'(index), 16'(value)});
    next_free = edge_index + 1;
    return edge_index;
  endfunction

  // Counts, thresholds and the mode go out in consecutive cycles, so they cross as one set
  realtime switch_time [SWITCHES];
  int      switch_mode [SWITCHES];
  int      switches = 0;

  task automatic configure_line(int mode);
    longint last;
    for (int c = 0; c < 8; c++) begin
      last = schedule(c, 4, mode ? SYMBOLS_B : SYMBOLS_A);
      last = schedule(c, 5, mode ? THRESHOLD_B : THRESHOLD_A);
    end
    last = schedule(15, 0, mode);
    wait (core_edges >= last);
    switch_time[switches] = $realtime;
    switch_mode[switches] = mode;
    switches++;
    $display("[%0.3f ns] LINE_MODE %0d taken (switch %0d)", $realtime, mode, switches);
    $fflush();
  endtask

  // PHASE MONITORS
  // Every high and low phase after the release is judged at line_clk_out and at the
  // clock pin of one framer register on the line tree.
  bit      judging = 1'b0;
  bit      sweeping = 1'b0;                // returning references, after the frames are judged
  realtime out_last_edge = -1.0;
  realtime out_last_rise = -1.0;
  realtime out_high = 1.0e9;
  realtime out_low = 1.0e9;
  realtime out_high_at = 0.0;
  realtime out_low_at = 0.0;
  realtime pin_last_edge = -1.0;
  realtime pin_high = 1.0e9;
  realtime pin_low = 1.0e9;
  realtime pin_high_at = 0.0;
  realtime pin_low_at = 0.0;
  longint  out_phases = 0;
  longint  pin_phases = 0;
  longint  line_rises = 0;
  realtime gaps [$];                     // rising edges that end an irregular line period

  function automatic bit regular_period(real interval);
    return (interval > REF_A_PERIOD * 0.99 && interval < REF_A_PERIOD * 1.01) ||
           (interval > REF_B_PERIOD * 0.99 && interval < REF_B_PERIOD * 1.01);
  endfunction

  always @(line_clk_out) begin
    realtime now, phase;
    now = $realtime;
    if ((judging || sweeping) && line_clk_out !== 1'b0 && line_clk_out !== 1'b1)
      fail($sformatf("line_clk_out is %b", line_clk_out));
    if ((judging || sweeping) && out_last_edge >= 0.0) begin
      phase = now - out_last_edge;
      out_phases++;
      if (line_clk_out === 1'b0) begin
        if (phase < out_high) begin out_high = phase; out_high_at = now; end
      end else begin
        if (phase < out_low) begin out_low = phase; out_low_at = now; end
      end
      if (phase < MIN_PHASE) fail($sformatf("line_clk_out %s phase of %0.3f ns", line_clk_out ? "low" : "high", phase));
    end
    if (line_clk_out === 1'b1) begin
      if (judging && out_last_rise >= 0.0 && !regular_period(now - out_last_rise)) gaps.push_back(now);
      out_last_rise = now;
      line_rises++;
    end
    if (judging || sweeping) out_last_edge = now;
  end

  always @(line_flop_clk) begin
    realtime now, phase;
    now = $realtime;
    if ((judging || sweeping) && line_flop_clk !== 1'b0 && line_flop_clk !== 1'b1)
      fail($sformatf("framer clock pin is %b", line_flop_clk));
    if ((judging || sweeping) && pin_last_edge >= 0.0) begin
      phase = now - pin_last_edge;
      pin_phases++;
      if (line_flop_clk === 1'b0) begin
        if (phase < pin_high) begin pin_high = phase; pin_high_at = now; end
      end else begin
        if (phase < pin_low) begin pin_low = phase; pin_low_at = now; end
      end
      if (phase < MIN_PHASE) fail($sformatf("framer clock pin %s phase of %0.3f ns", line_flop_clk ? "low" : "high", phase));
    end
    if (judging || sweeping) pin_last_edge = now;
  end

  // FRAME RECEIVER
  // The bus is taken at each rising edge of line_clk_out, as the serializer takes it, so the
  // values seen are those launched one edge earlier.
  logic [31:0] frame_word [FRAME_WORDS];
  bit          frame_active = 1'b0;
  int          word_index = 0;
  int          word_phase = 0;
  string       frame_problem = "";
  realtime     frame_start_time = 0.0;
  logic [31:0] last_data = '0;
  logic        last_start = 1'b0;
  bit          header_seen = 1'b0;
  int          expected_count = -1;
  longint      frames_good = 0;
  longint      frames_spanning = 0;
  longint      frames_bad = 0;
  longint      frames_spanning_bad = 0;
  int          mode_frames [2];
  int          interval_frames [SWITCHES + 1]; // good frames ending before each switch and after the last

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] frame_crc();
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int w = 0; w < FRAME_WORDS - 1; w++)
      for (int b = 3; b >= 0; b--) crc = crc32_update(crc, frame_word[w][8*b +: 8]);
    return ~crc;
  endfunction

  function automatic bit spans_switch(realtime from, realtime to);
    foreach (gaps[k]) if (gaps[k] > from && gaps[k] <= to) return 1'b1;
    return 1'b0;
  endfunction

  // SYMBOL STREAMS
  // The core domain is the same cycle for cycle in the RTL and the netlist, and a channel's
  // decisions do not depend on the line clock. The RTL run therefore records every symbol
  // that each FIFO takes, and the netlist run reads that record as the expected stream.
  localparam int MAX_SYMBOLS = 4096;
  localparam int MIN_COMPARED = 512;
  localparam int EVIDENCE = 8;
  localparam int SEARCH = 64;
  localparam int OVERFLOW_REACH = 1100;
  localparam int MAX_OFFSET = 255;

  logic [7:0]          stream [8][MAX_SYMBOLS];
  int                  stream_length [8];
  string               expected_file = "";
  int                  position [8];             // next stream symbol due
  logic [7:0]          held [8][64];             // delivered, not yet judged
  realtime             held_time [8][64];
  int                  held_count [8];
  logic [MAX_OFFSET:0] open_offsets [8];         // symbols that unjudged frames may have taken
  realtime             open_since [8];
  int                  overflow_end [8];
  int                  overflow_flags [8];
  int                  skipped_pairs [8];
  int                  compared [8];
  int                  spanning_matched = 0;
  int                  spanning_unconfirmed = 0;

  function automatic void record_symbol(int channel, logic [7:0] symbol);
    if (stream_length[channel] < MAX_SYMBOLS) stream[channel][stream_length[channel]] = symbol;
    stream_length[channel]++;
  endfunction

`ifdef RTL_REFERENCE
  always @(posedge core_clk) if (dut.dec_valid === 1'b1) record_symbol(int'(dut.dec_channel), dut.dec_symbol);

  function automatic void write_expected();
    int fd;
    int total = 0;
    if (!$value$plusargs("reference=%s", expected_file)) return;
    fd = $fopen(expected_file, "w");
    if (fd == 0) begin
      fail($sformatf("cannot write %s", expected_file));
      return;
    end
    $fwrite(fd, "%0d %0d %0d\n", seed, switch_count, int'(ref_b_period * 1000.0));
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < stream_length[c] && k < MAX_SYMBOLS; k++) begin
        $fwrite(fd, "%0d %02h\n", c, stream[c][k]);
        total++;
      end
    $fwrite(fd, "8 %0h\n", total);
    $fclose(fd);
  endfunction
`else
  // A missing, foreign or truncated record stops the run
  function automatic string read_expected();
    int fd, items, channel, value, total;
    int file_seed, file_switches, file_period;
    if (!$value$plusargs("expected=%s", expected_file)) return "no expected symbol stream (+expected)";
    fd = $fopen(expected_file, "r");
    if (fd == 0) return $sformatf("cannot read the expected symbol stream %s", expected_file);
    items = $fscanf(fd, "%d %d %d\n", file_seed, file_switches, file_period);
    if (items != 3) return $sformatf("%s has no header line", expected_file);
    if (file_seed != int'(seed) || file_switches != switch_count || file_period != int'(ref_b_period * 1000.0))
      return $sformatf("%s was recorded with seed %0d, %0d switches and reference B at %0d ps", expected_file,
                       file_seed, file_switches, file_period);
    total = -1;
    while ($fscanf(fd, "%d %h\n", channel, value) == 2) begin
      if (channel == 8) begin
        total = value;
        break;
      end
      if (channel < 0 || channel > 7 || value < 0 || value > 255) return $sformatf("%s: bad line %0d %0h", expected_file, channel, value);
      record_symbol(channel, 8'(value));
    end
    $fclose(fd);
    if (total < 0) return $sformatf("%s ends without its count line", expected_file);
    foreach (stream_length[c]) begin
      if (stream_length[c] == 0) return $sformatf("%s holds no symbol of channel %0d", expected_file, c);
      if (stream_length[c] > MAX_SYMBOLS) return $sformatf("%s holds over %0d symbols of channel %0d", expected_file, MAX_SYMBOLS, c);
      total -= stream_length[c];
    end
    if (total != 0) return $sformatf("%s does not hold the count of symbols that its last line gives", expected_file);
    return "";
  endfunction
`endif

  function automatic logic [7:0] field_symbol(int channel, int slot);
    return frame_word[1 + 8 * channel + slot / 4][31 - 8 * (slot % 4) -: 8];
  endfunction

  // The header's mode bit gives N_c, since counts, thresholds and mode cross as one set
  function automatic int field_length(int channel);
    logic [31:0] status = frame_word[FRAME_WORDS - 2];
    if (status[16 + channel]) return 0;
    return (frame_word[0][15] ? SYMBOLS_B : SYMBOLS_A) + int'(status[channel]);
  endfunction

  function automatic bit fill_only(int channel, int length);
    for (int k = length; k < 32; k++) if (field_symbol(channel, k) !== 8'hFF) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit field_follows(int channel, int length);
    if (position[channel] + length > stream_length[channel]) return 1'b0;
    for (int k = 0; k < length; k++)
      if (field_symbol(channel, k) !== stream[channel][position[channel] + k]) return 1'b0;
    return 1'b1;
  endfunction

  // Held symbols from index start on against the stream from index first
  function automatic bit held_matches(int channel, int start, int first);
    if (first < 0 || first + held_count[channel] - start > stream_length[channel]) return 1'b0;
    for (int k = start; k < held_count[channel]; k++)
      if (held[channel][k] !== stream[channel][first + k - start]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void release_held(int channel, int count);
    for (int k = count; k < held_count[channel]; k++) begin
      held[channel][k - count] = held[channel][k];
      held_time[channel][k - count] = held_time[channel][k];
    end
    held_count[channel] -= count;
  endfunction

  function automatic void hold_field(int channel, int length);
    for (int k = 0; k < length; k++) begin
      if (held_count[channel] == 64) judge_held(channel, 1'b1);
      held[channel][held_count[channel]] = field_symbol(channel, k);
      held_time[channel][held_count[channel]] = frame_start_time;
      held_count[channel]++;
    end
  endfunction

  // Nearest offset from the due symbol at which all held symbols follow the stream
  function automatic int nearest_offset(int channel, int limit);
    for (int d = 1; d <= limit; d++) begin
      if (held_matches(channel, 0, position[channel] + d)) return d;
      if (held_matches(channel, 0, position[channel] - d)) return -d;
    end
    return 0;
  endfunction

  // A carried overflow flag lets whole pairs go missing. Pairs start at even stream
  // indices, so an odd due symbol is only skipped with the pair it belongs to.
  function automatic bit skip_pairs(int channel);
    int first = position[channel];
    for (int pairs = 1; 2 * pairs <= OVERFLOW_REACH && first + 2 * pairs < stream_length[channel]; pairs++) begin
      if (first % 2 == 1 && stream[channel][first - 1] !== stream[channel][first - 1 + 2 * pairs]) continue;
      if (held_matches(channel, 0, first + 2 * pairs)) begin
        $display("[%0.3f ns] channel %0d: %0d pairs missing at stream symbol %0d, after a carried overflow flag",
                 held_time[channel][0], channel, pairs, first);
        skipped_pairs[channel] += pairs;
        position[channel] = first + 2 * pairs;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A mismatch waits for EVIDENCE held symbols, unless the stream is cut there
  function automatic void judge_held(int channel, bit cut);
    int due, offset;
    while (held_count[channel] > 0) begin
      due = position[channel];
      if (due < stream_length[channel] && held[channel][0] === stream[channel][due]) begin
        position[channel]++;
        compared[channel]++;
        release_held(channel, 1);
        continue;
      end
      if (held_count[channel] < EVIDENCE && !cut) break;
      if (due >= stream_length[channel]) begin
        fail($sformatf("channel %0d payload: %0d symbols delivered beyond the %0d of the expected stream, in the frame from %0.3f ns",
                       channel, held_count[channel], stream_length[channel], held_time[channel][0]));
        held_count[channel] = 0;
        break;
      end
      if (due < overflow_end[channel] && held_count[channel] >= 4 && skip_pairs(channel)) continue;
      offset = held_count[channel] >= 4 ? nearest_offset(channel, SEARCH) : 0;
      if (offset > 0) begin
        fail($sformatf("channel %0d payload: %0d symbols lost at stream symbol %0d, in the frame from %0.3f ns",
                       channel, offset, due, held_time[channel][0]));
        position[channel] += offset;
      end else if (offset < 0) begin
        fail($sformatf("channel %0d payload: %0d symbols repeated at stream symbol %0d, in the frame from %0.3f ns",
                       channel, -offset, due, held_time[channel][0]));
        position[channel] += offset;
      end else begin
        fail($sformatf("channel %0d payload: stream symbol %0d delivered as %02h, expected %02h, in the frame from %0.3f ns",
                       channel, due, held[channel][0], stream[channel][due], held_time[channel][0]));
        position[channel]++;
        release_held(channel, 1);
      end
    end
  endfunction

  function automatic logic [MAX_OFFSET:0] spread(logic [MAX_OFFSET:0] offsets);
    return offsets | (offsets << SYMBOLS_A) | (offsets << (SYMBOLS_A + 1)) | (offsets << SYMBOLS_B) | (offsets << (SYMBOLS_B + 1));
  endfunction

  // After frames that were not judged, the first field with symbols picks the smallest
  // count those frames could have taken (0, N_c or N_c + 1 each, in either mode).
  function automatic void rejoin(int channel);
    int offset = -1;
    for (int d = 0; d <= MAX_OFFSET; d++)
      if (offset < 0 && open_offsets[channel][d] && held_matches(channel, 0, position[channel] + d)) offset = d;
    if (offset < 0) begin
      fail($sformatf("channel %0d payload: the field in the frame from %0.3f ns does not follow the frames from %0.3f ns with any symbol count they could carry",
                     channel, frame_start_time, open_since[channel]));
      offset = nearest_offset(channel, MAX_OFFSET + SEARCH);
      if (offset != 0) $display("  it continues the stream %0d symbols from the last judged one", offset);
    end
    position[channel] += offset;
    open_offsets[channel] = 1;
  endfunction

  // Frames that span a switch and corrupted frames are not judged. An intact spanning frame
  // whose field follows the stream is taken at its own count.
  function automatic void judge_payload(bit intact, bit spanning);
    logic [31:0] status = frame_word[FRAME_WORDS - 2];
    int          length;
    for (int c = 0; c < 8; c++) begin
      length = field_length(c);
      if (intact && !spanning) begin
        if (!fill_only(c, length))
          fail($sformatf("channel %0d payload: a slot after the %0d symbols of the field in the frame from %0.3f ns is not 0xFF",
                         c, length, frame_start_time));
        if (length > 0) begin
          hold_field(c, length);
          if (open_offsets[c] != 1) rejoin(c);
          judge_held(c, 1'b0);
        end
      end else begin
        judge_held(c, 1'b1);
        if (intact && open_offsets[c] == 1 && length > 0 && fill_only(c, length) && field_follows(c, length)) begin
          spanning_matched++;
          position[c] += length;
        end else begin
          if (intact) spanning_unconfirmed++;
          if (open_offsets[c] == 1) open_since[c] = frame_start_time;
          open_offsets[c] = spread(open_offsets[c]);
        end
      end
      if (intact && status[8 + c]) begin
        overflow_flags[c]++;
        overflow_end[c] = position[c] + held_count[c] + OVERFLOW_REACH;
      end
    end
  endfunction

  function automatic void close_frame(string problem);
    bit spanning = spans_switch(frame_start_time, $realtime);
    judge_payload(problem == "", spanning);
    if (spanning) frames_spanning++;
    if (problem == "") begin
      frames_good++;
      mode_frames[frame_word[0][15]]++;
      interval_frames[switches]++;
      return;
    end
    if (spanning) begin
      frames_spanning_bad++;
      $display("[%0.3f ns] frame from %0.3f ns spans a switch and is corrupted: %s", $realtime, frame_start_time, problem);
    end else begin
      frames_bad++;
      fail($sformatf("frame from %0.3f ns corrupted: %s", frame_start_time, problem));
    end
  endfunction

  always @(posedge line_clk_out) if (judging) receive_word();

  task automatic receive_word();
    logic [31:0] data = frm_data;
    logic        start = frm_start;
    logic        strobe = frm_strobe;

    // Icarus 13 takes every concatenation in $isunknown as unknown, so the bits are reduced first
    if ((^{data, start, strobe}) === 1'bx) begin
      if (header_seen) frame_problem = $sformatf("unknown bus value %h %b %b", data, start, strobe);
      return;
    end
    if (!header_seen) begin
      if (!(strobe && start)) return;
      header_seen = 1'b1;
      word_phase = 0;
    end else begin
      word_phase++;
    end

    if (strobe) begin
      if (word_phase != 0 && word_phase != 4 && frame_problem == "")
        frame_problem = $sformatf("strobe after %0d line cycles", word_phase);
      word_phase = 0;
      if (start) begin
        if (frame_active) close_frame($sformatf("header after %0d words", word_index + 1));
        frame_active = 1'b1;
        frame_problem = "";
        word_index = 0;
        frame_word[0] = data;
        frame_start_time = $realtime;
        if (expected_count >= 0 && data[7:0] != 8'(expected_count))
          frame_problem = $sformatf("frame count %0d, expected %0d", data[7:0], expected_count);
        expected_count = (int'(data[7:0]) + 1) % 256;
      end else if (frame_active) begin
        word_index++;
        frame_word[word_index] = data;
        if (word_index == FRAME_WORDS - 1) begin
          if (frame_problem == "" && frame_word[0][31:16] != 16'hA5C3)
            frame_problem = $sformatf("header %h", frame_word[0]);
          if (frame_problem == "" && frame_crc() != frame_word[FRAME_WORDS - 1])
            frame_problem = $sformatf("CRC %h, expected %h", frame_word[FRAME_WORDS - 1], frame_crc());
          close_frame(frame_problem);
          frame_active = 1'b0;
          frame_problem = "";
        end
      end else begin
        fail("word without a header");
      end
    end else if (frame_active && frame_problem == "") begin
      if (word_phase >= 4) frame_problem = "strobe missing";
      else if (data !== last_data || start !== last_start) frame_problem = "bus changed without a strobe";
    end
    last_data = data;
    last_start = start;
  endtask

  // RETURNING REFERENCES
  // Once the frames are judged, the return of a stopped reference is stepped against the edge that takes a
  // LINE_MODE packet, in the two sequences of the bench's ref_return and pending_return tests but with a
  // coarser step and the stop level alternating from step to step. The rules are those of the DFTX
  // interface note, section Line clock and mode switch:
  // - every high and low phase lasts at least MIN_PHASE,
  // - a pulse is a whole pulse of one reference, or the high phase of a reference stopped high that its
  //   side cuts once the reference counts as stopped, so it starts with that reference and lasts 16 core cycles,
  // - at a change of reference the new side opens only after the old one has closed, so the line clock stays
  //   low for at least 1.5 periods of the new reference,
  // - the reference changes no more often than LINE_MODE does, and each step ends with three regular pulses
  //   of the selected reference within SWEEP_BOUND of its last packet and return.
  // The note bounds the low phase at a change by 2.5 periods only for a switch under traffic. Every step here
  // meets a reference that the block may still count as stopped, so that bound is not judged.
  //
  // A pulse follows a reference when it rises within EDGE_REACH after the reference rises and falls within
  // EDGE_REACH after it falls. The reference that rose last is not always the source, because the other one
  // can rise within the tree delay (about 2.1 ns at the slow corner). Where a pulse follows both, the one
  // whose rise and fall delays agree is taken, since the two half periods differ by 1.7 ns.
  localparam real EDGE_REACH = 4.0;
  localparam real RETURN_FIRST = -140.0;
  localparam real RETURN_LAST = 200.0;
  localparam real PENDING_FIRST = -50.0;
  localparam real PENDING_LAST = 400.0;
  localparam int  RETURN_STOP_CYCLES = 21;
  localparam int  PENDING_STOP_CYCLES = 22;
  localparam int  SWEEP_HOLD_CYCLES = 25;
  localparam int  SWEEP_RUNNING_CYCLES = 17;
  localparam int  SWEEP_PULSES = 3;
  localparam real SWEEP_BOUND = 600.0;
  localparam real CHANGE_LEAST = 1.5;         // periods of the new reference

  real     sweep_step = 5.0;
  string   sweep_name = "";
  real     sweep_offset = 0.0;
  int      sweep_target = 0;
  int      sweep_source = -1;
  realtime sweep_rise_at = -1.0;
  realtime sweep_fall_at = -1.0;
  realtime sweep_last_rise = -1.0;
  realtime start_rise [2];                 // each reference's rise within EDGE_REACH before the pulse, or -1
  int      sweep_run = 0;
  int      sweep_changes = 0;
  int      step_faults = 0;
  string   step_fault = "";
  int      sweep_steps = 0;
  int      sweep_failed = 0;
  string   sweep_failures = "";
  realtime sweep_high = 1.0e9;
  realtime sweep_low = 1.0e9;
  longint  sweep_last_word = 0;
  realtime sweep_back [2];
  bit      sweep_stopped = 1'b0;

  function automatic real ref_period(int which);
    return (which == 1) ? ref_b_period : REF_A_PERIOD;
  endfunction

  function automatic string ref_name(int which);
    return (which == 1) ? "B" : "A";
  endfunction

  function automatic realtime edge_time(longint edge_index);
    return core_edge_time + real'(edge_index - core_edges) * CORE_PERIOD;
  endfunction

  function automatic void sweep_fault(string message);
    if (step_faults == 0) step_fault = message;
    step_faults++;
  endfunction

  always @(line_clk_out) if (sweeping) sweep_edge();

  function automatic void sweep_edge();
    realtime now = $realtime;
    if (line_clk_out === 1'b1) begin
      sweep_rise_at = now;
      foreach (start_rise[r]) start_rise[r] = (ref_rise[r] <= now && ref_rise[r] >= now - EDGE_REACH) ? ref_rise[r] : -1.0;
      if (sweep_fall_at >= 0.0 && now - sweep_fall_at < sweep_low) sweep_low = now - sweep_fall_at;
    end else if (line_clk_out === 1'b0 && sweep_rise_at >= 0.0) begin
      sweep_pulse(sweep_rise_at, now);
    end
  endfunction

  // A reference still high at the end of the pulse can only be one stopped high
  function automatic void sweep_pulse(realtime first, realtime last);
    int  which = -1;
    real high = last - first;
    real low = first - sweep_fall_at;
    bit  whole = 1'b0;
    bit  started, ended;
    real skew;
    real best = 0.0;

    for (int r = 0; r < 2; r++) begin
      started = start_rise[r] >= 0.0 && ref_rise[r] == start_rise[r];
      ended = started && ref_fall[r] >= start_rise[r] && ref_fall[r] >= last - EDGE_REACH;
      skew = (first - start_rise[r]) - (last - ref_fall[r]);
      if (skew < 0.0) skew = -skew;
      if (ended && (!whole || skew < best)) begin
        which = r;
        whole = 1'b1;
        best = skew;
      end else if (started && !ended && ref_fall[r] < start_rise[r] && !whole) begin
        which = r;
      end
    end

    if (high < sweep_high) sweep_high = high;
    if (high < MIN_PHASE) sweep_fault($sformatf("high phase of %0.3f ns from %0.3f ns", high, first));
    if (sweep_fall_at >= 0.0 && low < MIN_PHASE) sweep_fault($sformatf("low phase of %0.3f ns before %0.3f ns", low, first));
    if (!whole && (which < 0 || high < 16.0 * CORE_PERIOD))
      sweep_fault($sformatf("pulse of %0.3f ns from %0.3f ns that is no whole pulse of either reference", high, first));
    if (which >= 0 && sweep_source >= 0 && which != sweep_source) begin
      sweep_changes++;
      if (low < CHANGE_LEAST * ref_period(which))
        sweep_fault($sformatf("reference %s follows reference %s after a low phase of %0.3f ns, under %0.1f of its periods",
                              ref_name(which), ref_name(sweep_source), low, CHANGE_LEAST));
    end
    if (whole && which == sweep_target && sweep_run > 0 && first - sweep_last_rise > 0.99 * ref_period(which) &&
        first - sweep_last_rise < 1.01 * ref_period(which))
      sweep_run++;
    else
      sweep_run = (whole && which == sweep_target) ? 1 : 0;
    sweep_last_rise = first;
    sweep_source = which;
    sweep_fall_at = last;
  endfunction

  function automatic void step_begin(string name, real offset, int target);
    sweep_name = name;
    sweep_offset = offset;
    sweep_target = target;
    sweep_run = 0;
    sweep_changes = 0;
    step_faults = 0;
    step_fault = "";
  endfunction

  function automatic void step_end(int changes);
    if (sweep_changes > changes)
      sweep_fault($sformatf("%0d changes of reference for %0d changes of LINE_MODE", sweep_changes, changes));
    sweep_steps++;
    if (step_faults == 0) return;
    sweep_failed++;
    fail($sformatf("%s, return at %0.2f ns: %s", sweep_name, sweep_offset, step_fault));
  endfunction

  function automatic realtime rise_before(int which, realtime limit);
    return ref_rise[which] + ref_period(which) * $floor((limit - ref_rise[which]) / ref_period(which));
  endfunction

  task automatic stop_at_rise(int which, bit high, realtime rise);
    if (rise - $realtime > 1.0) #(rise - $realtime - 1.0);
    if (which == 1) @(posedge line_ref_b);
    else @(posedge line_ref_a);
    ref_stop_high[which] = high;
    ref_running[which] = 1'b0;
  endtask

  task automatic place_packet(longint edge_index, int mode);
    packet_edge.push_back(edge_index);
    packet_word.push_back({4'd15, 4'd0, 16'(mode)});
    next_free = edge_index + 1;
  endtask

  task automatic finish_step(realtime count_from, realtime last_event, int changes);
    realtime deadline = last_event + SWEEP_BOUND;
    if (count_from > $realtime) #(count_from - $realtime);
    sweep_run = 0;
    while (sweep_run < SWEEP_PULSES && $realtime < deadline) @(posedge core_clk);
    if (sweep_run < SWEEP_PULSES) begin
      sweep_fault($sformatf("line clock not regular on reference %s %0.0f ns after the last packet and the return",
                            ref_name(sweep_target), SWEEP_BOUND));
      deadline = $realtime + 2500.0;
      while (sweep_run < SWEEP_PULSES && $realtime < deadline) @(posedge core_clk);
      if (sweep_run < SWEEP_PULSES) sweep_stopped = 1'b1;
    end
    step_end(changes);
  endtask

  task automatic return_step(string name, int from, bit high, real offset);
    int      to = 1 - from;
    real     stop_span = real'(RETURN_STOP_CYCLES) * CORE_PERIOD;
    realtime earliest_stop = $realtime;
    realtime back;
    longint  word = core_edges + 3;

    step_begin(name, offset, to);
    if (sweep_back[from] + real'(SWEEP_RUNNING_CYCLES) * CORE_PERIOD > earliest_stop)
      earliest_stop = sweep_back[from] + real'(SWEEP_RUNNING_CYCLES) * CORE_PERIOD;
    if (word < next_free) word = next_free;
    if (word < sweep_last_word + SWEEP_HOLD_CYCLES) word = sweep_last_word + SWEEP_HOLD_CYCLES;
    while (edge_time(word) + offset < earliest_stop + stop_span + ref_period(from) + 2.0 ||
           edge_time(word) < sweep_back[to] + real'(SWEEP_RUNNING_CYCLES) * CORE_PERIOD) word++;
    back = edge_time(word) + offset;
    place_packet(word, to);
    sweep_last_word = word;

    stop_at_rise(from, high, rise_before(from, back - stop_span));
    #(back - $realtime);
    ref_running[from] = 1'b1;
    sweep_back[from] = back;
    wait (core_edges >= word);
    finish_step($realtime, (edge_time(word) > back) ? edge_time(word) : back, 1);
  endtask

  task automatic pending_step(string name, bit high, real offset, int gap);
    real     stop_span = real'(PENDING_STOP_CYCLES) * CORE_PERIOD;
    realtime earliest_stop = $realtime;
    realtime back;
    realtime settled;
    longint  first = core_edges + 3;

    step_begin(name, offset, 0);
    if (sweep_back[1] + real'(SWEEP_RUNNING_CYCLES) * CORE_PERIOD > earliest_stop)
      earliest_stop = sweep_back[1] + real'(SWEEP_RUNNING_CYCLES) * CORE_PERIOD;
    if (first < next_free) first = next_free;
    if (first < sweep_last_word + SWEEP_HOLD_CYCLES) first = sweep_last_word + SWEEP_HOLD_CYCLES;
    while (edge_time(first) < earliest_stop + stop_span + ref_b_period + 2.0) first++;
    back = edge_time(first) + offset;
    place_packet(first, 1);
    place_packet(first + longint'(gap), 0);
    sweep_last_word = first + longint'(gap);

    stop_at_rise(1, high, rise_before(1, edge_time(first) - stop_span));
    #(back - $realtime);
    ref_running[1] = 1'b1;
    sweep_back[1] = back;
    wait (core_edges >= first + longint'(gap));
    settled = edge_time(first) + real'(SWEEP_HOLD_CYCLES) * CORE_PERIOD;
    finish_step((settled > back) ? settled : back,
                (edge_time(first + longint'(gap)) > back) ? edge_time(first + longint'(gap)) : back, 2);
  endtask

  task automatic sweep_report(string title, int failed_before);
    $display("%s: %0d steps of %0.2f ns, %0d failed, shortest high phase %0.3f ns, shortest low phase %0.3f ns",
             title, sweep_steps, sweep_step, sweep_failed - failed_before, sweep_high, sweep_low);
    sweep_steps = 0;
    sweep_high = 1.0e9;
    sweep_low = 1.0e9;
  endtask

  task automatic returning_references();
    int steps_a = int'((RETURN_LAST - RETURN_FIRST) / sweep_step) + 1;
    int steps_b = int'((PENDING_LAST - PENDING_FIRST) / sweep_step) + 1;
    int failed_a;
    watchdog_ns = $realtime + real'(2 * steps_a + steps_b + 10) * 200.0 * CORE_PERIOD;

    // Both sequences start in line mode A
    if (switches > 0 && switch_mode[switches - 1] == 1) begin
      place_packet((core_edges + 3 > next_free) ? core_edges + 3 : next_free, 0);
      repeat (400) @(posedge core_clk);
    end
    sweeping = 1'b1;
    sweep_source = -1;
    sweep_rise_at = -1.0;
    sweep_fall_at = -1.0;
    sweep_last_word = core_edges;
    sweep_back[0] = $realtime;
    sweep_back[1] = $realtime;
    for (int k = 0; k < steps_a && !sweep_stopped; k++) begin
      real offset;
      offset = RETURN_FIRST + real'(k) * sweep_step;
      if (k % 2 == 0) begin
        return_step("A stopped low, LINE_MODE 1", 0, 1'b0, offset);
        if (!sweep_stopped) return_step("B stopped high, LINE_MODE 0", 1, 1'b1, offset);
      end else begin
        return_step("A stopped high, LINE_MODE 1", 0, 1'b1, offset);
        if (!sweep_stopped) return_step("B stopped low, LINE_MODE 0", 1, 1'b0, offset);
      end
    end
    failed_a = sweep_failed;
    sweep_report("switch away from a returning reference", 0);
    for (int k = 0; k < steps_b && !sweep_stopped; k++) begin
      real offset;
      offset = PENDING_FIRST + real'(k) * sweep_step;
      if (k % 2 == 0) pending_step("B stopped low, LINE_MODE 1 and 0", 1'b0, offset, 2 + k % 5);
      else pending_step("B stopped high, LINE_MODE 1 and 0", 1'b1, offset, 2 + k % 5);
    end
    sweep_report("switch back while B is pending", failed_a);
    if (sweep_stopped) fail("returning references: the line clock never settled again, so the sweep ended");
    sweeping = 1'b0;
  endtask

  // RUN
  initial begin
    longint spacing;
    string  text;
    int     least;
    int     sweeps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ref_b_period_ns=%f", ref_b_period));
    void'($value$plusargs("switches=%d", switch_count));
    void'($value$plusargs("sweep_step_ns=%f", sweep_step));
    if ($value$plusargs("sweeps=%d", sweeps)) sweep_wanted = sweeps != 0;
    if (switch_count < 1 || switch_count > SWITCHES) switch_count = SWITCHES;
    random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);

    foreach (sample_memory[i]) sample_memory[i] = {1'b1, 32'h0};
    $readmemh("tests/cases/workload.samples.hex", sample_memory);
    while (sample_count < MAX_WORDS && !sample_memory[sample_count][32]) sample_count++;
    if (sample_count < 1000) begin
      $display("CHECK switchover FAIL: workload case has %0d bus words", sample_count);
      $finish;
    end
    first_slot = int'(sample_memory[0][26:24]);
`ifndef RTL_REFERENCE
    text = read_expected();
    if (text != "") begin
      $display("CHECK switchover FAIL: %s", text);
      $finish;
    end
`endif
    foreach (open_offsets[c]) open_offsets[c] = 1;

    clocks_ready = 1'b1;
    repeat (12) @(posedge core_clk);
    stream_base = core_edges + 3;
    #(DRIVE_DELAY) rst_n = 1'b1;
    judging = 1'b1;
    $display("[%0.3f ns] reset released", $realtime);
    $fflush();

    // Eight switches under traffic, alternating B and A, 1,800 to 2,200 core cycles apart (four to six frames)
    repeat (WARM_CYCLES) @(posedge core_clk);
    for (int k = 0; k < switch_count; k++) begin
      configure_line(k % 2 == 0 ? 1 : 0);
      spacing = (k == switch_count - 1) ? TAIL_CYCLES : 1800 + next_random() % 401;
      repeat (spacing) @(posedge core_clk);
    end
    judging = 1'b0;

    // RESULTS
    $display("core cycles %0d, switches %0d, line clock gaps seen %0d", core_edges, switches, gaps.size());
    foreach (gaps[k]) $display("  line clock gap ending at %0.3f ns", gaps[k]);
    $display("line_clk_out: %0d phases, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns",
             out_phases, out_high, out_high_at, out_low, out_low_at);
    $display("framer clock pin: %0d phases, shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns",
             pin_phases, pin_high, pin_high_at, pin_low, pin_low_at);
    text = "good frames between switches:";
    foreach (interval_frames[k]) text = {text, $sformatf(" %0d", interval_frames[k])};
    $display("%s", text);
    $display("frames: %0d good (%0d in mode A, %0d in mode B), %0d corrupted outside a switch, %0d spanning a switch of which %0d corrupted",
             frames_good, mode_frames[0], mode_frames[1], frames_bad, frames_spanning, frames_spanning_bad);
    $display("FIGURE switch_out_high_ns %0.3f", out_high);
    $display("FIGURE switch_out_low_ns %0.3f", out_low);
    $display("FIGURE switch_pin_high_ns %0.3f", pin_high);
    $display("FIGURE switch_pin_low_ns %0.3f", pin_low);
    $display("FIGURE switch_frames %0d", frames_good + frames_bad + frames_spanning_bad);
    least = MAX_SYMBOLS;
    for (int c = 0; c < 8; c++) begin
      judge_held(c, 1'b1);
      $display("channel %0d: %0d symbols compared, up to stream symbol %0d of %0d, %0d overflow flags carried, %0d pairs missing after them",
               c, compared[c], position[c], stream_length[c], overflow_flags[c], skipped_pairs[c]);
      if (compared[c] < least) least = compared[c];
      if (compared[c] < MIN_COMPARED) fail($sformatf("channel %0d payload: only %0d symbols compared", c, compared[c]));
      if (stream_length[c] > MAX_SYMBOLS) fail($sformatf("channel %0d made %0d symbols, over %0d", c, stream_length[c], MAX_SYMBOLS));
    end
    $display("fields of intact frames spanning a switch: %0d followed the stream, %0d not confirmed",
             spanning_matched, spanning_unconfirmed);
    $display("FIGURE switch_symbols_compared_min %0d", least);
`ifdef RTL_REFERENCE
    write_expected();
`endif
    if (core_edges > MAX_CYCLES) fail($sformatf("the run took %0d core cycles", core_edges));
    if (switches != SWITCHES) fail($sformatf("%0d switches made", switches));
    if (gaps.size() < SWITCHES) fail($sformatf("only %0d line clock gaps for %0d switches", gaps.size(), SWITCHES));
    if (mode_frames[0] == 0 || mode_frames[1] == 0) fail("no good frame in one of the line modes");
    // Switches are three to five frames apart, so two good frames must come between any two
    foreach (interval_frames[k])
      if (interval_frames[k] < 2) fail($sformatf("%0d good frames after switch %0d", interval_frames[k], k));
    if (pin_phases < 1000) fail($sformatf("only %0d phases at the framer clock pin", pin_phases));
    if (sweep_wanted) returning_references();
    if (errors == 0) $display("CHECK switchover PASS");
    else $display("CHECK switchover FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog in simulated time, moved on when the sweeps start
  initial begin
    #(watchdog_ns);
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    $display("CHECK switchover FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
