`timescale 1ns/1ps

module dftx_tb;

  // CONSTANTS
  localparam real REF_A_PERIOD = 12.8;
  localparam real REF_B_PERIOD = 16.276;
  localparam real DRIVE_DELAY = 2.0;
  localparam real MIN_PHASE = 6.0;
  localparam real SETTLE_NS = 2500.0;
  localparam real SLOT_FLAG_LATENCY = 300.0;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_SYMBOLS = 32768;
  localparam int FRAME_WORDS = 67;
  localparam int SET_QUIET_CYCLES = 16;
  localparam int SET_DEADLINE_EDGES = 40;
  localparam int LOOKAHEAD = 8;
  localparam int GAP_LOOKAHEAD = 16;
  localparam int LOCK_RUN = 16;
  localparam int SEARCH_REACH = 600;
  localparam int ACQUISITION_SYMBOLS = 1500;
  localparam int ESTIMATE_MARGIN = 16;
  localparam int LOST_FRAME_SKIP = 32;
  localparam int OVERFLOW_REACH = 1100;
  localparam int OVERFLOW_MATCH = 10;
  localparam int OVERFLOW_LOOKAHEAD = 32;
  localparam int DISTURB_WINDOW = 24;
  localparam int DISTURB_BUDGET = 6;
  localparam int MAX_DISTURB = 64;
  localparam int PENDING_SIZE = 1024;
  localparam real FILL_SLACK = 3.0;
  localparam real UNBOUNDED = 1.0e9;
  localparam int WEAK_LEVEL = 80;
  localparam byte unsigned WEAK_SYMBOL = 8'hDD;
  localparam int WEAK_CHANNEL = 6;
  localparam int WEAK_RAMP_SYMBOLS = 100;
  localparam int WEAK_HELD_SYMBOLS = 64;
  localparam logic [15:0] TONE_INCREMENT = 16'hAAAB;   // three samples a symbol
  localparam logic [15:0] TONE_RECIPROCAL = 16'hBFFF;
  localparam int TONE_RAMP_SYMBOLS = 100;
  localparam int TONE_HELD_SYMBOLS = 32;
  localparam int TONE_CHECKED_SYMBOLS = 160;   // past the second slip block
  localparam int GUARD_CYCLES = 16;
  localparam int GUARD_BURST = 8;
  localparam int GUARD_SPACING = 3;
  localparam real GUARD_BRACKET = 1.0;
  localparam real GUARD_MARGIN = 2.0;
  localparam int GUARD_KEPT_BURSTS = 1;
  localparam logic [15:0] TWIN_INCREMENT = 16'hD000;
  localparam int TWIN_SYMBOLS = 48;
  localparam int TWIN_LEVEL = 704;

  // PORTS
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

  dftx dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_slot     (smp_slot),
    .smp_valid    (smp_valid),
    .smp_cfg      (smp_cfg),
    .line_ref_a   (line_ref_a),
    .line_ref_b   (line_ref_b),
    .line_clk_out (line_clk_out),
    .frm_data     (frm_data),
    .frm_start    (frm_start),
    .frm_strobe   (frm_strobe),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_f491;
  real         core_period = 8.696;
  bit          clocks_ready = 1'b0;
  int          error_count = 0;
  longint      run_limit_cycles = 80000;
  int          min_checked = 256;
  bit          require_settled = 1'b1;
  bit          require_locked = 1'b1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(next_random() % 1000000) / 1000000.0;
  endfunction

  int          printed_errors = 0;
  string       run_tests [$];            // tests of the run, in order
  int          current_test = 0;
  int          test_errors [$];          // errors counted in each test of a combined run
  int          test_first_error = 0;

  function automatic string test_label();
    return (run_tests.size() > 1) ? {run_tests[current_test], ": "} : "";
  endfunction

  function automatic void fail(string message);
    error_count++;
    printed_errors++;
    if (printed_errors <= 200)
      $display("[%0.3f ns] ERROR %s%s", $realtime, test_label(), message);
    else if (printed_errors == 201)
      $display("[%0.3f ns] ERROR further errors are counted but not printed", $realtime);
  endfunction

  // Wrong symbols are counted in full but printed only for the first few of each channel.
  function automatic void fail_symbol(int c, string message);
    if (unexplained[c] <= 4) fail(message);
    else error_count++;
  endfunction

  // CASE DATA
  logic [32:0] sample_memory [0:MAX_CYCLES-1];
  logic [8:0]  symbol_memory [0:MAX_SYMBOLS-1];
  byte unsigned tx_symbol [8][MAX_SYMBOLS];
  int          tx_count [8];
  int          sample_count = 0;
  int          first_slot = 0;

  task automatic load_case(string name);
    foreach (sample_memory[i]) sample_memory[i] = {1'b1, 32'h0};
    $readmemh({"tests/cases/", name, ".samples.hex"}, sample_memory);
    sample_count = 0;
    while (sample_count < MAX_CYCLES && !sample_memory[sample_count][32]) sample_count++;
    if (sample_count < 1000) begin
      fail($sformatf("case %s has %0d sample words", name, sample_count));
      finish_run();
    end
    first_slot = int'(sample_memory[0][26:24]);
    for (int k = 0; k < sample_count; k++)
      if (int'(sample_memory[k][26:24]) != (first_slot + k) % 8) begin
        fail($sformatf("case %s word %0d breaks the slot round robin", name, k));
        break;
      end
    for (int c = 0; c < 8; c++) begin
      foreach (symbol_memory[i]) symbol_memory[i] = 9'h100;
      $readmemh($sformatf("tests/cases/%s.ch%0d.hex", name, c), symbol_memory);
      tx_count[c] = 0;
      while (tx_count[c] < MAX_SYMBOLS && !symbol_memory[tx_count[c]][8]) begin
        tx_symbol[c][tx_count[c]] = symbol_memory[tx_count[c]][7:0];
        tx_count[c]++;
      end
      if (tx_count[c] < 100) fail($sformatf("case %s channel %0d has %0d symbols", name, c, tx_count[c]));
    end
    $display("case %s: %0d bus words, symbols per channel %0d %0d %0d %0d %0d %0d %0d %0d", name, sample_count,
             tx_count[0], tx_count[1], tx_count[2], tx_count[3], tx_count[4], tx_count[5], tx_count[6], tx_count[7]);
  endtask

  // CLOCKS
  bit     ref_a_running = 1'b1;
  bit     ref_b_running = 1'b1;
  bit     ref_a_stop_high = 1'b0;
  bit     ref_b_stop_high = 1'b0;
  realtime ref_a_since = 0.0;
  realtime ref_b_since = 0.0;
  longint  ref_a_rises = 0;
  realtime ref_a_rise_time = -1.0;       // latest edges, for the sweeps of returning references
  realtime ref_a_fall_time = -1.0;
  realtime ref_b_rise_time = -1.0;
  realtime ref_b_fall_time = -1.0;

  initial begin : core_clock
    wait (clocks_ready);
    #(random_fraction() * core_period);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : reference_a
    wait (clocks_ready);
    #(random_fraction() * REF_A_PERIOD);
    forever begin
      wait (ref_a_running);
      ref_a_rises++;
      ref_a_rise_time = $realtime;
      line_ref_a = 1'b1;
      #(REF_A_PERIOD / 2.0);
      if (!ref_a_running && ref_a_stop_high) wait (ref_a_running);
      ref_a_fall_time = $realtime;
      line_ref_a = 1'b0;
      #(REF_A_PERIOD / 2.0);
    end
  end

  initial begin : reference_b
    wait (clocks_ready);
    #(random_fraction() * REF_B_PERIOD);
    forever begin
      wait (ref_b_running);
      ref_b_rise_time = $realtime;
      line_ref_b = 1'b1;
      #(REF_B_PERIOD / 2.0);
      if (!ref_b_running && ref_b_stop_high) wait (ref_b_running);
      ref_b_fall_time = $realtime;
      line_ref_b = 1'b0;
      #(REF_B_PERIOD / 2.0);
    end
  end

  task automatic stop_reference(int which, bit high);
    switch_state = 0;
    if (which == 0) begin
      ref_a_stop_high = high;
      ref_a_running = 1'b0;
    end else begin
      ref_b_stop_high = high;
      ref_b_running = 1'b0;
    end
  endtask

  task automatic start_reference(int which);
    if (which == 0) begin
      ref_a_since = $realtime;
      ref_a_running = 1'b1;
    end else begin
      ref_b_since = $realtime;
      ref_b_running = 1'b1;
    end
  endtask

  // GENERATED CHANNELS
  // Raised-cosine QAM made in the bench, for runs that need more than the case files hold. As in the
  // reference model's cases, the pulse sum is taken at each sample instant, the level is the mean
  // |I| + |Q| of the points at the symbol centres and the noise lies 40 dB below the signal. A fixed
  // channel repeats one sample instead, and every decision it makes is known.
  localparam real PI = 3.141592653589793;
  localparam real SAMPLE_RATE = 14.375e6;
  localparam real SYMBOL_RATE = 7.15e6;
  localparam real ROLL_OFF = 0.5;
  localparam real SNR_DB = 40.0;
  localparam int  PULSE_SPAN = 12;       // symbols each side of the centre
  localparam int  PULSE_STEPS = 256;     // table entries a symbol

  real     pulse_table [0:2*PULSE_SPAN*PULSE_STEPS+1];
  bit      stream_generated = 1'b0;      // every slot carries a generated word
  bit      generated_fixed [8];
  bit      generated_qam256 [8];
  real     generated_phase [8];          // carrier phase at symbol 0, degrees
  real     generated_offset [8];         // carrier offset, Hz
  real     generated_level [8];
  real     generated_timing [8];         // first sample's position after the centre of symbol 0, in symbols
  real     generated_rate [8];           // symbols a second, rate offset included
  real     generated_sigma [8];          // noise on each axis, LSB
  int      generated_sample [8][2];      // the fixed channel's sample
  byte unsigned generated_symbol [8];    // and its decision
  longint  generated_count [8];          // samples sent
  logic [23:0] generated_samples [8][$]; // every sample made, sent or not yet
  int unsigned generated_state [8];
  int      point_i [8][MAX_SYMBOLS];
  int      point_q [8][MAX_SYMBOLS];

  // At t = 1 / (2 ROLL_OFF) the quotient is 0 / 0, and its limit is pi / 4 times sinc of that t.
  function automatic real raised_cosine(real t);
    real denominator = 1.0 - (2.0 * ROLL_OFF * t) * (2.0 * ROLL_OFF * t);
    real singular = 1.0 / (2.0 * ROLL_OFF);
    if (t == 0.0) return 1.0;
    if (denominator < 1.0e-9 && denominator > -1.0e-9) return PI / 4.0 * $sin(PI * singular) / (PI * singular);
    return $sin(PI * t) / (PI * t) * $cos(PI * ROLL_OFF * t) / denominator;
  endfunction

  function automatic void build_pulse_table();
    for (int k = 0; k <= 2 * PULSE_SPAN * PULSE_STEPS + 1; k++)
      pulse_table[k] = raised_cosine(real'(k - PULSE_SPAN * PULSE_STEPS) / real'(PULSE_STEPS));
  endfunction

  function automatic real pulse(real t);
    real position = (t + real'(PULSE_SPAN)) * real'(PULSE_STEPS);
    int  index = int'($floor(position));
    real fraction = position - real'(index);
    if (index < 0 || index > 2 * PULSE_SPAN * PULSE_STEPS) return 0.0;
    return pulse_table[index] * (1.0 - fraction) + pulse_table[index + 1] * fraction;
  endfunction

  function automatic int unsigned channel_random(int c);
    generated_state[c] ^= generated_state[c] << 13;
    generated_state[c] ^= generated_state[c] >> 17;
    generated_state[c] ^= generated_state[c] << 5;
    return generated_state[c];
  endfunction

  function automatic real channel_uniform(int c);
    return (real'(channel_random(c) % 1000000) + 0.5) / 1000000.0;
  endfunction

  function automatic byte unsigned symbol_container(int level_i, int level_q, bit qam256);
    logic [3:0] gray_i = 4'(level_i ^ (level_i >> 1));
    logic [3:0] gray_q = 4'(level_q ^ (level_q >> 1));
    return qam256 ? {gray_i, gray_q} : {2'b00, gray_i[2:0], gray_q[2:0]};
  endfunction

  function automatic void extend_symbols(int c, int last);
    int levels = generated_qam256[c] ? 16 : 8;
    int unit = generated_qam256[c] ? 128 : 256;
    while (tx_count[c] <= last) begin
      int level_i;
      int level_q;
      if (tx_count[c] == MAX_SYMBOLS) begin
        fail($sformatf("channel %0d needs more than %0d generated symbols", c, MAX_SYMBOLS));
        return;
      end
      if (generated_fixed[c]) begin
        tx_symbol[c][tx_count[c]] = generated_symbol[c];
      end else begin
        level_i = int'(channel_random(c) % levels);
        level_q = int'(channel_random(c) % levels);
        point_i[c][tx_count[c]] = (2 * level_i - levels + 1) * unit;
        point_q[c][tx_count[c]] = (2 * level_q - levels + 1) * unit;
        tx_symbol[c][tx_count[c]] = symbol_container(level_i, level_q, generated_qam256[c]);
      end
      tx_count[c]++;
    end
  endfunction

  // The mean square of the points on one axis is u^2 (L^2 - 1) / 3, and the pulse keeps 1 - ROLL_OFF / 4 of it.
  function automatic void setup_generated(int c, bit qam256, real level, real phase, real offset, real timing);
    real unit = qam256 ? 128.0 : 256.0;
    real levels = qam256 ? 16.0 : 8.0;
    real scale = level / 2048.0;
    real power = 2.0 * scale * scale * unit * unit * (levels * levels - 1.0) / 3.0 * (1.0 - ROLL_OFF / 4.0);
    generated_fixed[c] = 1'b0;
    generated_qam256[c] = qam256;
    generated_level[c] = level;
    generated_phase[c] = phase;
    generated_offset[c] = offset;
    generated_timing[c] = timing;
    generated_rate[c] = SYMBOL_RATE;
    generated_sigma[c] = $sqrt(power / $pow(10.0, SNR_DB / 10.0) / 2.0);
    generated_count[c] = 0;
    generated_samples[c].delete();
    generated_state[c] = 32'h9E37_79B9 * (seed + 1) + 32'h0001_2345 * (c + 1);
    tx_count[c] = 0;
  endfunction

  // The nominal rate is the one that the INCREMENT value gives, and ppm moves the sent symbols off it.
  function automatic void set_generated_rate(int c, int increment_value, real ppm);
    generated_rate[c] = real'(increment_value) * SAMPLE_RATE / 131072.0 * (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic void setup_fixed(int c, int sample_i, int sample_q, byte unsigned symbol);
    generated_fixed[c] = 1'b1;
    generated_sample[c] = '{sample_i, sample_q};
    generated_symbol[c] = symbol;
    generated_rate[c] = SYMBOL_RATE;
    generated_count[c] = 0;
    generated_samples[c].delete();
    tx_count[c] = 0;
  endfunction

  // Samples are made in order, some ahead of the bus when a test looks at the coming samples.
  function automatic logic [23:0] generated_word(int c);
    logic [23:0] word = generated_sample_at(c, generated_count[c]);
    generated_count[c]++;
    return word;
  endfunction

  function automatic logic [23:0] generated_sample_at(int c, longint index);
    while (longint'(generated_samples[c].size()) <= index) generated_samples[c].push_back(make_sample(c));
    return generated_samples[c][index];
  endfunction

  function automatic logic [23:0] make_sample(int c);
    real t = real'(generated_samples[c].size()) * generated_rate[c] / SAMPLE_RATE + generated_timing[c];
    int  nearest = int'($floor(t));
    real base_i = 0.0;
    real base_q = 0.0;
    real scale = generated_level[c] / 2048.0;
    real angle = generated_phase[c] * PI / 180.0 + 2.0 * PI * generated_offset[c] * t / generated_rate[c];
    real radius;
    real noise_angle;
    int  sample_i;
    int  sample_q;

    if (generated_fixed[c]) begin
      extend_symbols(c, nearest + 1);
      return {12'(generated_sample[c][0]), 12'(generated_sample[c][1])};
    end
    extend_symbols(c, nearest + PULSE_SPAN);
    for (int k = nearest - PULSE_SPAN; k <= nearest + PULSE_SPAN; k++)
      if (k >= 0) begin
        real weight = pulse(t - real'(k));
        base_i += weight * real'(point_i[c][k]);
        base_q += weight * real'(point_q[c][k]);
      end

    // Complex noise by the Box-Muller transform
    radius = generated_sigma[c] * $sqrt(-2.0 * $ln(channel_uniform(c)));
    noise_angle = 2.0 * PI * channel_uniform(c);
    sample_i = int'($floor(scale * (base_i * $cos(angle) - base_q * $sin(angle)) + radius * $cos(noise_angle)
                           + 0.5));
    sample_q = int'($floor(scale * (base_i * $sin(angle) + base_q * $cos(angle)) + radius * $sin(noise_angle)
                           + 0.5));
    if (sample_i > 2047 || sample_i < -2048 || sample_q > 2047 || sample_q < -2048)
      fail($sformatf("channel %0d generated sample (%0d, %0d) lies beyond the 12-bit range", c, sample_i, sample_q));
    return {12'(sample_i), 12'(sample_q)};
  endfunction

  // REGISTER MODEL
  typedef struct packed {
    logic [7:0][4:0]  symbols;
    logic [7:0][10:0] threshold;
    logic             mode;
  } line_set_t;

  line_set_t core_set;                   // as written on the core side
  line_set_t line_set;                   // as used by the last frame
  line_set_t group_set [$];              // sets written but not yet seen in a frame
  realtime   group_first_time [$];
  longint    group_last_edge [$];
  logic [7:0] group_threshold_mask [$];
  longint    last_set_write_cycle = -1000;
  longint    threshold_settle_edge [8];
  int        increment [8];
  int        reciprocal [8];

  function automatic line_set_t reset_set();
    line_set_t value;
    for (int c = 0; c < 8; c++) begin
      value.symbols[c] = 5'd24;
      value.threshold[c] = 11'd26;
    end
    value.mode = 1'b0;
    return value;
  endfunction

  // SLOT ALIGNMENT MODEL
  bit      slot_aligned = 1'b0;
  logic [2:0] slot_counter = '0;
  int      mismatch_run = 0;
  bit      slot_flag = 1'b0;
  realtime slot_flag_time [$];
  bit      slot_flag_value [$];
  longint  channel_samples [8];          // words that advanced each channel's time
  longint  realign_count = 0;

  // BUS DRIVER
  longint  core_edges = 0;               // rising edges of core_clk so far
  longint  edges_after_release = 0;
  longint  stream_base = 1 << 40;        // edge that presents file word 0
  int      file_offset = 0;
  int      channel_lag [8];
  bit      channel_hold [8];
  bit      channel_weak [8];             // samples replaced by WEAK_LEVEL on both axes
  int      channel_tone [8];             // kind of tone that replaces the samples, 0 for none
  int      tone_step [8];
  logic [23:0] overlay_packet [longint];
  logic [2:0]  overlay_slot [longint];
  longint  overlay_next = 0;
  bit      bus_replaced = 1'b0;
  longint  channel_words [8];            // valid words presented in each channel's slots
  longint  zero_from = -1;               // zero samples in every slot from this edge, before the case data
  longint  zero_until = -1;
  bit      zero_edge [longint];          // single zero samples before the case data
  longint  cycles_out_of_reset = 0;
  longint  samples_offered = 0;
  bit      channel_twin [8];             // samples replaced by the twin sequence from twin_from on
  longint  twin_from = -1;
  int      twin_step [8];
  logic [23:0] twin_sample [$];

  function automatic int slot_of(longint edge_index);
    longint position = edge_index - stream_base + longint'(file_offset) + longint'(first_slot);
    return int'(((position % 8) + 8) % 8);
  endfunction

  function automatic bit stream_exhausted();
    return core_edges - stream_base + longint'(file_offset) >= longint'(sample_count) - 16;
  endfunction

  task automatic drive_word(longint edge_index);
    longint position = edge_index - stream_base + longint'(file_offset);
    int slot = slot_of(edge_index);
    logic [32:0] word = '0;
    bit replaced = 1'b0;

    word[26:24] = 3'(slot);
    if (stream_generated) begin
      if (position >= 0 && position < longint'(sample_count)) word = {5'b10000 | 5'(slot), generated_word(slot)};
    end else if (position >= 0 && position < longint'(sample_count)) begin
      if (channel_hold[slot] && !overlay_packet.exists(edge_index)) begin
        channel_lag[slot]++;
      end else if (position - 8 * longint'(channel_lag[slot]) >= 0) begin
        word = sample_memory[position - 8 * longint'(channel_lag[slot])];
      end
    end
    if (position < 0 && ((edge_index >= zero_from && edge_index < zero_until) || zero_edge.exists(edge_index)))
      word[28] = 1'b1;
    if (zero_edge.exists(edge_index)) zero_edge.delete(edge_index);
    if (channel_weak[slot] && word[28] && !word[27]) word[23:0] = {12'(WEAK_LEVEL), 12'(WEAK_LEVEL)};
    if (channel_tone[slot] != 0 && word[28]) begin
      if (!word[27]) word[23:0] = tone_word(channel_tone[slot], tone_step[slot]);
      tone_step[slot]++;
    end

    // The twin channels see the same samples, each in its own slots
    if (channel_twin[slot] && edge_index >= twin_from && word[28] && !word[27]) begin
      if (overlay_packet.exists(edge_index))
        fail($sformatf("a packet was placed in twin channel %0d's slot", slot));
      else
        word[23:0] = twin_sample[twin_step[slot] % twin_sample.size()];
      twin_step[slot]++;
    end

    // A packet replaces the slot's word, so the channel's time advances on a repeated sample
    if (overlay_packet.exists(edge_index)) begin
      replaced = 1'b1;
      word[28] = 1'b1;
      word[27] = 1'b1;
      word[23:0] = overlay_packet[edge_index];
      overlay_packet.delete(edge_index);
    end
    if (overlay_slot.exists(edge_index)) begin
      if (!word[28]) fail("slot mismatch overlay placed on an empty slot");
      word[26:24] = overlay_slot[edge_index];
      overlay_slot.delete(edge_index);
      replaced = 1'b1;
    end

    smp_valid = word[28];
    smp_cfg = word[27];
    smp_slot = word[26:24];
    smp_i = word[23:12];
    smp_q = word[11:0];
    bus_replaced = replaced;
    if (word[28]) channel_words[word[26:24]]++;
  endtask

  // Tests wait on core_step rather than on the clock, so they never read core_edges before the driver has counted the edge.
  event core_step;
  realtime core_edge_time = 0.0;

  initial begin : bus_driver
    wait (clocks_ready);
    forever begin
      @(posedge core_clk);
      core_edges++;
      core_edge_time = $realtime;
      core_edge();
      -> core_step;
      #(DRIVE_DELAY);
      drive_word(core_edges + 1);
    end
  end

  // CORE MODEL
  task automatic core_edge();
    if (!rst_n) begin
      if (release_time > 0.0 && (frm_strobe !== 1'b0 || frm_start !== 1'b0 || frm_data !== 32'h0))
        fail("frame bus not low during reset");
      return;
    end
    edges_after_release++;
    cycles_out_of_reset++;
    if (smp_valid && !smp_cfg) samples_offered++;
    if (edges_after_release >= 2 && smp_valid) take_word();
    if (slot_aligned) slot_counter = slot_counter + 3'd1;
    line_monitor_tick();
  endtask

  task automatic take_word();
    int slot = int'(smp_slot);
    if (!slot_aligned) begin
      slot_aligned = 1'b1;
      slot_counter = smp_slot;
      accept_word(slot);
    end else if (smp_slot != slot_counter) begin
      set_slot_flag(1'b1);
      channel_samples[slot_counter]++;
      add_disturbance(int'(slot_counter));
      note_repeat(int'(slot_counter));
      mismatch_run++;
      if (mismatch_run == 8) begin
        slot_counter = smp_slot;
        mismatch_run = 0;
        realign_channels();
      end
    end else begin
      mismatch_run = 0;
      accept_word(slot);
    end
  endtask

  task automatic accept_word(int slot);
    channel_samples[slot]++;
    if (bus_replaced) add_disturbance(slot);
    if (smp_cfg) begin
      note_repeat(slot);
      register_write({smp_i, smp_q});
    end
  endtask

  function automatic void set_slot_flag(bit value);
    if (value != slot_flag) begin
      slot_flag_time.push_back($realtime);
      slot_flag_value.push_back(value);
    end
    slot_flag = value;
  endfunction

  task automatic register_write(logic [23:0] packet);
    int target = int'(packet[23:20]);
    int index = int'(packet[19:16]);
    logic [15:0] value = packet[15:0];
    if (target < 8) begin
      case (index)
        0: begin
          increment[target] = int'(value);
          restart_fill(target);
        end
        4: set_write(target, 0, int'(value[4:0]));
        5: set_write(target, 1, int'(value[10:0]));
        6: reciprocal[target] = int'(value);
        default: ;
      endcase
    end else if (target == 15) begin
      case (index)
        0: begin
          if (value[0] != core_set.mode) begin
            watch_switch(value[0]);
            if ($realtime > switch_window_end) switch_window_begin = $realtime;
            switch_window_end = $realtime + SETTLE_NS;
          end
          set_write(0, 2, int'(value[0]));
        end
        1: if (value[0]) set_slot_flag(1'b0);
        default: ;
      endcase
    end
  endtask

  // Writes with less than 16 quiet cycles between them cross together, so they form one group.
  task automatic set_write(int channel, int field, int value);
    int last;
    if (group_set.size() == 0 || core_edges - last_set_write_cycle >= SET_QUIET_CYCLES) begin
      group_set.push_back(core_set);
      group_first_time.push_back($realtime);
      group_last_edge.push_back(line_rises);
      group_threshold_mask.push_back(8'h00);
    end
    last = group_set.size() - 1;
    case (field)
      0: core_set.symbols[channel] = 5'(value);
      1: begin
        core_set.threshold[channel] = 11'(value);
        group_threshold_mask[last][channel] = 1'b1;
      end
      default: core_set.mode = value[0];
    endcase
    group_set[last] = core_set;
    group_last_edge[last] = line_rises;
    for (int c = 0; c < 8; c++)
      if (group_threshold_mask[last][c]) threshold_settle_edge[c] = line_rises + SET_DEADLINE_EDGES;
    last_set_write_cycle = core_edges;
  endtask

  // CONFIGURATION OVERLAYS
  function automatic logic [23:0] packet(int target, int index, int value);
    return {4'(target), 4'(index), 16'(value)};
  endfunction

  function automatic longint schedule_packet(int slot, logic [23:0] word);
    longint edge_index = (core_edges + 3 > overlay_next) ? core_edges + 3 : overlay_next;
    if (slot >= 0)
      while (slot_of(edge_index) != slot) edge_index++;
    overlay_packet[edge_index] = word;
    overlay_next = edge_index + 1;
    return edge_index;
  endfunction

  task automatic wait_edge(longint edge_index);
    wait (core_edges >= edge_index);
  endtask

  task automatic send_config(int target, int index, int value);
    wait_edge(schedule_packet(-1, packet(target, index, value)));
  endtask

  task automatic send_config_in_slot(int slot, int target, int index, int value);
    wait_edge(schedule_packet(slot, packet(target, index, value)));
  endtask

  // Every channel's count and threshold and the line mode go out in consecutive cycles, as one set.
  task automatic configure_line(int mode, int symbols, int threshold);
    longint last_edge = 0;
    for (int c = 0; c < 8; c++) begin
      last_edge = schedule_packet(-1, packet(c, 4, symbols));
      last_edge = schedule_packet(-1, packet(c, 5, threshold));
    end
    last_edge = schedule_packet(-1, packet(15, 0, mode));
    wait_edge(last_edge);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_step);
  endtask

  // LINE CLOCK MONITOR
  longint  line_rises = 0;
  longint  rises_after_release = 0;
  realtime line_last_edge = -1.0;
  realtime line_last_rise = -1.0;
  realtime release_time = 0.0;
  realtime shortest_high = UNBOUNDED;
  realtime shortest_low = UNBOUNDED;
  realtime switch_window_begin = -1.0;
  realtime switch_window_end = -1.0;
  realtime last_switch_gap = -1.0;
  bit      line_stall_reported = 1'b0;
  bit      scan_entered = 1'b0;       // test_mode raised at the end of the run

  function automatic real target_period();
    return core_set.mode ? REF_B_PERIOD : REF_A_PERIOD;
  endfunction

  function automatic bit line_settled();
    realtime since = core_set.mode ? ref_b_since : ref_a_since;
    bit running = core_set.mode ? ref_b_running : ref_a_running;
    realtime settle = release_time + SETTLE_NS;
    if (switch_window_end > settle) settle = switch_window_end;
    if (since + SETTLE_NS > settle) settle = since + SETTLE_NS;
    return rst_n && running && $realtime > settle;
  endfunction

  function automatic bit regular_period(real interval);
    return (interval > REF_A_PERIOD * 0.99 && interval < REF_A_PERIOD * 1.01) ||
           (interval > REF_B_PERIOD * 0.99 && interval < REF_B_PERIOD * 1.01);
  endfunction

  always @(line_clk_out) line_edge();

  task automatic line_edge();
    realtime now = $realtime;
    realtime phase = now - line_last_edge;
    bit judged = rst_n && line_last_edge >= 0.0 && line_last_edge >= release_time && release_time > 0.0;

    if (scan_entered) return;

    if (judged && line_clk_out === 1'b1) begin
      if (phase < shortest_low) shortest_low = phase;
      if (phase < MIN_PHASE) fail($sformatf("line_clk_out low phase of %0.3f ns", phase));
    end
    if (judged && line_clk_out === 1'b0) begin
      if (phase < shortest_high) shortest_high = phase;
      if (phase < MIN_PHASE) fail($sformatf("line_clk_out high phase of %0.3f ns", phase));
    end

    if (line_clk_out === 1'b1) begin
      if (line_last_rise >= 0.0 && rst_n) begin
        real interval = now - line_last_rise;
        if (!regular_period(interval) && now >= switch_window_begin && now <= switch_window_end)
          last_switch_gap = now;
        if (line_settled() && line_last_rise > (core_set.mode ? ref_b_since : ref_a_since) &&
            (interval < target_period() * 0.99 || interval > target_period() * 1.01))
          fail($sformatf("line clock period %0.3f ns, expected %0.3f ns", interval, target_period()));
      end
      line_rises++;
      rises_after_release++;
      line_last_rise = now;
      line_stall_reported = 1'b0;
    end
    if (line_clk_out === 1'b0 || line_clk_out === 1'b1) line_last_edge = now;
  endtask

  task automatic line_monitor_tick();
    if (scan_entered) return;
    if (scan_out !== 8'h00) fail($sformatf("scan_out %h while test_mode is low", scan_out));
    if (line_settled() && !line_stall_reported && $realtime - line_last_rise > 1.6 * target_period()) begin
      fail($sformatf("line clock has stopped although reference %s is selected and running", core_set.mode ? "B" : "A"));
      line_stall_reported = 1'b1;
    end
    if (release_time > 0.0 && rises_after_release < 3 && (frm_strobe !== 1'b0 || frm_start !== 1'b0 || frm_data !== 32'h0))
      fail("frame bus not low while the line domain is in reset");
    switch_tick();
  endtask

  // SWITCH TIMING
  // A LINE_MODE change is judged when the line clock has settled on the selected reference and both references
  // have run for 2.5 us, so the select has held for 16 core cycles and no switch is in progress. A change whose
  // select edge would come within 16 core cycles of the release of rst_n is judged against that hold alone.
  localparam int  SELECT_LATENCY = 3;              // core edges after the one that takes the packet
  localparam int  SELECT_HOLD = 16;                // core cycles
  localparam real SWITCH_TOLERANCE = 0.1;

  int      switch_state = 0;                       // 0 idle, 1 old side open, 2 new side in its hold
  int      switch_from = 0;
  bit      switch_after_reset = 1'b0;
  realtime switch_taken = 0.0;
  realtime switch_armed = 0.0;                     // falls before this are not the close
  realtime switch_select = 0.0;                    // select edge, or its earliest time after a reset
  realtime switch_close_last = 0.0;
  realtime switch_deadline = 0.0;
  realtime switch_fall = -1.0;
  int      switches_judged = 0;
  int      reset_switches_judged = 0;

  function automatic bit references_steady();
    return ref_a_running && ref_b_running && $realtime > ref_a_since + SETTLE_NS && $realtime > ref_b_since + SETTLE_NS;
  endfunction

  // Called for a LINE_MODE write that changes the mode, before the register model takes it
  function automatic void watch_switch(bit mode);
    realtime select_time = $realtime + real'(SELECT_LATENCY) * core_period;
    realtime hold_end = release_time + real'(SELECT_HOLD) * core_period;
    int      from = int'(core_set.mode);

    // A second change that reaches the select before the reset hold ends leaves no switch to judge
    if (switch_state == 1 && switch_after_reset && select_time <= switch_select) begin
      switch_state = 0;
      return;
    end
    if (switch_state != 0 || scan_entered || !references_steady()) return;

    if (line_settled()) begin
      switch_after_reset = 1'b0;
      switch_select = select_time;
      switch_close_last = select_time + 2.0 * ref_period(from);
      switch_deadline = switch_close_last + 2.5 * ref_period(1 - from) + SWITCH_TOLERANCE;
    end else if (from == 0 && select_time < hold_end) begin
      switch_after_reset = 1'b1;
      switch_select = hold_end;
      switch_close_last = UNBOUNDED;
      switch_deadline = hold_end + SETTLE_NS;
    end else begin
      return;
    end
    switch_state = 1;
    switch_from = from;
    switch_taken = $realtime;
    switch_armed = $realtime;
  endfunction

  always @(line_clk_out) if (switch_state != 0 && !scan_entered) switch_edge();

  // The old side has closed once a low phase outlasts half its period
  function automatic void switch_edge();
    int      to = 1 - switch_from;
    realtime close_first = switch_select + ref_period(switch_from);
    realtime low;

    if (line_clk_out === 1'b0) switch_fall = $realtime;
    if (switch_state != 1 || line_clk_out !== 1'b1 || switch_fall < switch_armed) return;
    low = $realtime - switch_fall;
    if (low <= ref_period(switch_from) / 2.0 + SWITCH_TOLERANCE) return;

    if (switch_after_reset && switch_fall < close_first - SWITCH_TOLERANCE)
      fail($sformatf("reference A closed %0.3f ns after rst_n rose, before the 16-cycle hold of the select and one period of A (%0.3f ns)",
                     switch_fall - release_time, close_first - release_time));
    else if (!switch_after_reset && (switch_fall < close_first - SWITCH_TOLERANCE ||
                                     switch_fall > switch_close_last + SWITCH_TOLERANCE))
      fail($sformatf("reference %s closed %0.3f ns after the third core edge from the one that took LINE_MODE %0d (%0.3f ns), expected %0.3f to %0.3f ns",
                     ref_name(switch_from), switch_fall - switch_select, to, switch_taken, ref_period(switch_from),
                     2.0 * ref_period(switch_from)));
    if (low < 1.5 * ref_period(to) - SWITCH_TOLERANCE || low > 2.5 * ref_period(to) + SWITCH_TOLERANCE)
      fail($sformatf("line clock low for %0.3f ns as reference %s took over, expected %0.3f to %0.3f ns", low,
                     ref_name(to), 1.5 * ref_period(to), 2.5 * ref_period(to)));

    if (switch_after_reset) reset_switches_judged++;
    else switches_judged++;
    switch_state = 2;
    switch_armed = $realtime;
    switch_deadline = switch_select + real'(SELECT_HOLD) * core_period + ref_period(to);
  endfunction

  // The new side must stay open through the hold, so its first low phase longer than half a period must start
  // after it. The state ends a period and a core cycle after the hold, when such a phase has been seen.
  function automatic void switch_tick();
    int to = 1 - switch_from;
    if (switch_state == 1 && $realtime > switch_deadline) begin
      fail($sformatf("line clock not on reference %s %0.1f ns after the edge that took LINE_MODE %0d", ref_name(to),
                     $realtime - switch_taken, to));
      if (switch_after_reset) reset_switches_judged++;
      else switches_judged++;
      switch_state = 0;
    end else if (switch_state == 2) begin
      if (line_clk_out === 1'b0 && switch_fall >= switch_armed &&
          $realtime - switch_fall > ref_period(to) / 2.0 + SWITCH_TOLERANCE) begin
        if (switch_fall < switch_deadline - SWITCH_TOLERANCE)
          fail($sformatf("reference %s closed %0.3f ns after the select moved to it, within its 16-cycle hold and one period (%0.3f ns)",
                         ref_name(to), switch_fall - switch_select, switch_deadline - switch_select));
        switch_state = 0;
      end else if ($realtime > switch_deadline + ref_period(to) + core_period) begin
        switch_state = 0;
      end
    end
  endfunction

  // RESET HANDLING
  always @(negedge rst_n) reset_asserted();
  always @(posedge rst_n) begin
    release_time = $realtime;
    rises_after_release = 0;
    edges_after_release = 0;
  end

  task automatic reset_asserted();
    flush_streams();
    switch_state = 0;
    slot_aligned = 1'b0;
    mismatch_run = 0;
    slot_flag = 1'b0;
    slot_flag_time.delete();
    slot_flag_value.delete();
    core_set = reset_set();
    line_set = reset_set();
    group_set.delete();
    group_first_time.delete();
    group_last_edge.delete();
    group_threshold_mask.delete();
    for (int c = 0; c < 8; c++) begin
      increment[c] = 32'hFEAA;
      reciprocal[c] = 32'h80AC;
      threshold_settle_edge[c] = 0;
      channel_samples[c] = 0;
      restart_stream(c, 1'b1);
    end
    rises_after_release = 0;
    first_header_seen = 1'b0;
    frame_active = 1'b0;
    frame_problem = "";
    toggle_known = 1'b0;
    status_seen = 1'b0;
    expected_count = 0;
    window_state = 0;
  endtask

  longint      first_taken_edge = 0;
  logic [23:0] release_packets [$];      // packets from the first edge that takes words on

  task automatic pulse_reset(int low_cycles, int release_slot, bit probe);
    @(core_step);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    wait_cycles(low_cycles);

    // Release 2 ns after edge E+1, so E+2 is the first edge after the release and E+3 the first that takes a word.
    forever begin
      @(core_step);
      if (slot_of(core_edges + 3) == release_slot && !overlay_packet.exists(core_edges + 2) &&
          !overlay_packet.exists(core_edges + 3)) break;
    end
    if (probe) begin
      overlay_packet[core_edges + 2] = packet(5, 4, 21);
      overlay_packet[core_edges + 3] = packet(2, 4, 22);
    end
    first_taken_edge = core_edges + 3;
    foreach (release_packets[k]) overlay_packet[first_taken_edge + longint'(k)] = release_packets[k];
    release_packets.delete();
    @(core_step);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  // FRAME DECODER
  bit          first_header_seen = 1'b0;
  bit          frame_active = 1'b0;
  int          word_index = 0;
  int          word_phase = 0;
  logic [31:0] frame_word [FRAME_WORDS];
  logic [31:0] last_data = '0;
  logic        last_start = 1'b0;
  realtime     frame_start_time = 0.0;
  longint      frame_start_edge = 0;
  longint      frame_start_cycles = 0;
  longint      frame_start_samples = 0;
  string       frame_problem = "";
  longint      field_samples [8];
  int          expected_count = 0;
  longint      frames_checked = 0;
  longint      frames_lost = 0;
  longint      frames_spanning = 0;
  logic [7:0]  previous_toggle = '0;
  bit          toggle_known = 1'b0;
  bit          status_seen = 1'b0;
  logic [7:0]  overflow_seen = '0;
  logic [7:0]  underflow_seen = '0;
  logic [7:0]  overflow_allowed = '0;
  logic [31:0] first_status_after_reset = '0;
  longint      headers_seen = 0;
  longint      frame_number = 0;
  bit          guard_active = 1'b0;
  realtime     header_time [longint];
  logic [7:0]  status_overflow [longint];

  always @(negedge line_clk_out) if (rst_n && !scan_entered) sample_frame_bus();

  task automatic sample_frame_bus();
    if (!first_header_seen) begin
      if (frm_strobe === 1'b1) begin
        if (rises_after_release != 3)
          fail($sformatf("first header at rising edge %0d of line_clk_out after reset, expected 3", rises_after_release));
        if (frm_start !== 1'b1) fail("first word after reset is not a header");
        first_header_seen = 1'b1;
        word_phase = 0;
        begin_frame();
      end else if (frm_start !== 1'b0 || frm_data !== 32'h0) begin
        fail("frame bus not low before the first header");
      end
      last_data = frm_data;
      last_start = frm_start;
      return;
    end

    word_phase++;
    if (frm_strobe === 1'b1) begin
      if (word_phase != 4) note_problem($sformatf("strobe after %0d line cycles", word_phase));
      word_phase = 0;
      if (frm_start === 1'b1) begin
        if (frame_active) note_problem($sformatf("header after %0d words", word_index + 1));
        end_frame_early();
        begin_frame();
      end else if (!frame_active) begin
        note_problem("word without a header");
      end else begin
        word_index++;
        frame_word[word_index] = frm_data;
        for (int c = 0; c < 8; c++)
          if (word_index == 1 + 8 * c) field_samples[c] = channel_samples[c];
        if (word_index == FRAME_WORDS - 1) finish_frame();
      end
    end else begin
      if (word_phase >= 4) note_problem("strobe missing");
      if (frm_data !== last_data || frm_start !== last_start) note_problem("frame bus changed without a strobe");
    end
    last_data = frm_data;
    last_start = frm_start;
  endtask

  function automatic void note_problem(string message);
    if (!frame_active) begin
      if (!frame_spans_switch()) fail($sformatf("frame bus between frames: %s", message));
    end else if (frame_problem == "") begin
      frame_problem = message;
    end
  endfunction

  task automatic begin_frame();
    headers_seen++;
    frame_number = headers_seen;
    if (guard_active) header_time[headers_seen] = line_last_rise;
    frame_active = 1'b1;
    word_index = 0;
    frame_word[0] = frm_data;
    frame_start_time = line_last_rise;
    frame_start_edge = line_rises;
    frame_start_cycles = cycles_out_of_reset;
    frame_start_samples = samples_offered;
  endtask

  task automatic end_frame_early();
    if (frame_active) begin
      frame_active = 1'b0;
      lose_frame("frame cut short");
    end
    frame_problem = "";
  endtask

  function automatic bit frame_spans_switch();
    return last_switch_gap > frame_start_time;
  endfunction

  task automatic lose_frame(string why);
    string message = (frame_problem != "") ? frame_problem : why;
    frames_lost++;
    if (!frame_spans_switch())
      fail($sformatf("frame starting at %0.3f ns: %s", frame_start_time, message));
    else
      $display("[%0.3f ns] frame spanning a line-mode switch dropped (%s)", $realtime, message);
    expected_count = (expected_count + 1) % 256;
    for (int c = 0; c < 8; c++) begin
      note_lost_symbols(c);
      restart_fill(c);
    end
    window_state = 0;
  endtask

  // CRC-32 (IEEE 802.3, reflected)
  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++)
      value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] frame_crc();
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int w = 0; w < FRAME_WORDS - 1; w++)
      for (int b = 3; b >= 0; b--)
        crc = crc32_update(crc, frame_word[w][8*b +: 8]);
    return ~crc;
  endfunction

  function automatic logic [7:0] field_byte(int channel, int slot);
    return frame_word[1 + 8 * channel + slot / 4][31 - 8 * (slot % 4) -: 8];
  endfunction

  // FRAME CHECKS
  task automatic finish_frame();
    logic [31:0] header = frame_word[0];
    logic [31:0] status = frame_word[FRAME_WORDS - 2];
    logic [7:0]  toggle_change;
    bit          threshold_known [8];
    int          frame_symbols = 0;

    frame_active = 1'b0;
    if (frame_problem != "" || frame_crc() !== frame_word[FRAME_WORDS - 1] || header[31:16] !== 16'hA5C3) begin
      if (frame_problem == "" && header[31:16] !== 16'hA5C3) frame_problem = $sformatf("header %h", header);
      if (frame_problem == "") frame_problem = $sformatf("CRC %h, expected %h", frame_word[FRAME_WORDS - 1], frame_crc());
      lose_frame("");
      frame_problem = "";
      return;
    end
    frames_checked++;
    if (guard_active) status_overflow[frame_number] = status[15:8];

    // Header
    if (header[7:0] !== 8'(expected_count))
      fail($sformatf("frame count %0d, expected %0d", header[7:0], expected_count));
    expected_count = (int'(header[7:0]) + 1) % 256;
    if (header[13:8] !== 6'h00) fail($sformatf("header reserved bits %h", header[13:8]));
    check_slot_flag(header[14]);

    // Configured set
    toggle_change = toggle_known ? (status[31:24] ^ previous_toggle) : 8'h00;
    previous_toggle = status[31:24];
    toggle_known = 1'b1;
    resolve_set(header[15], toggle_change);
    for (int c = 0; c < 8; c++) threshold_known[c] = frame_start_edge >= threshold_settle_edge[c];

    // Status flags
    if ((status[7:0] & status[23:16]) != 8'h00) fail($sformatf("stuff and underflow together in status %h", status));
    if ((status[15:8] & ~overflow_allowed) != 8'h00)
      fail($sformatf("overflow flags %h in status where no FIFO can be full", status[15:8]));
    overflow_seen |= status[15:8];
    underflow_seen |= status[23:16];
    if (!status_seen) first_status_after_reset = status;
    status_seen = 1'b1;

    // The frame that spans a line-mode switch may be lost at the serializer, so its fields are not used
    if (frame_spans_switch()) begin
      frames_spanning++;
      for (int c = 0; c < 8; c++) begin
        note_lost_symbols(c);
        restart_fill(c);
        if (status[8 + c]) overflow_reach[c] = processed[c] + longint'(pending_count[c]) + OVERFLOW_REACH;
      end
      window_state = 0;
      return;
    end

    // Channel fields
    for (int c = 0; c < 8; c++) begin
      int symbols = int'(line_set.symbols[c]);
      int count = status[16 + c] ? 0 : symbols + int'(status[c]);
      for (int s = count; s < 32; s++)
        if (field_byte(c, s) !== 8'hFF) begin
          fail($sformatf("channel %0d slot %0d holds %h, expected fill (N %0d, stuff %0d, underflow %0d)",
                         c, s, field_byte(c, s), symbols, status[c], status[16 + c]));
          break;
        end
      check_fill(c, symbols, int'(line_set.threshold[c]), threshold_known[c], status[c], status[16 + c]);
      if (status[8 + c]) begin
        overflow_reach[c] = processed[c] + longint'(pending_count[c]) + OVERFLOW_REACH;
        restart_fill(c);
      end
      for (int s = 0; s < count; s++) begin
        push_symbol(c, field_byte(c, s));
        if (weak_watch[c]) note_weak_symbol(c, field_byte(c, s));
        if (tone_watch[c]) note_tone_symbol(c, field_byte(c, s));
        if (twin_watch[c]) twin_symbols[c].push_back(field_byte(c, s));
      end
      consumed[c] += count;
      frame_symbols += count;
      check_stream(c, 1'b0);
      if (!status[16 + c] && !status[c] && consumed[c] > 0) stuffing_settled[c] = 1'b1;
    end
    update_window(frame_symbols);
  endtask

  function automatic void check_slot_flag(bit observed);
    bit expected = 1'b0;
    bit uncertain = 1'b0;
    realtime cutoff = frame_start_time - SLOT_FLAG_LATENCY;
    for (int k = 0; k < slot_flag_time.size(); k++) begin
      if (slot_flag_time[k] <= cutoff) expected = slot_flag_value[k];
      else if (slot_flag_time[k] <= frame_start_time) uncertain = 1'b1;
    end
    while (slot_flag_time.size() > 1 && slot_flag_time[1] <= cutoff) begin
      void'(slot_flag_time.pop_front());
      void'(slot_flag_value.pop_front());
    end
    if (!uncertain && observed != expected)
      fail($sformatf("header slot-error flag %0d, expected %0d", observed, expected));
  endfunction

  // A set may appear from the frame after its first write on, and must appear by the first frame that starts
  // 40 line cycles after its last write. Pick the earliest pending set that explains the mode bit and toggles.
  function automatic void resolve_set(bit mode_bit, logic [7:0] toggle_change);
    int eligible = 0;
    int required = 0;
    int chosen = -1;
    line_set_t candidate;
    while (eligible < group_set.size() && group_first_time[eligible] < frame_start_time) eligible++;
    while (required < group_set.size() && frame_start_edge >= group_last_edge[required] + SET_DEADLINE_EDGES) required++;
    if (required > eligible) required = eligible;
    for (int j = required; j <= eligible && chosen < 0; j++) begin
      bit consistent;
      candidate = (j == 0) ? line_set : group_set[j - 1];
      consistent = candidate.mode == mode_bit;
      for (int c = 0; c < 8; c++)
        if (toggle_change[c] != (candidate.symbols[c] != line_set.symbols[c])) consistent = 1'b0;
      if (consistent) chosen = j;
    end
    if (chosen < 0) begin
      fail($sformatf("header mode %0d and count toggles %b match no configured set (%0d pending, %0d due)",
                     mode_bit, toggle_change, eligible, required));
      chosen = eligible;
    end
    if (chosen > 0) begin
      line_set = group_set[chosen - 1];
      repeat (chosen) begin
        void'(group_set.pop_front());
        void'(group_first_time.pop_front());
        void'(group_last_edge.pop_front());
        void'(group_threshold_mask.pop_front());
      end
    end
  endfunction

  // FIFO FILL CONSISTENCY
  // The fill seen at a field is K + r*S - C, with S the channel's words taken, r its symbols per word and C the
  // symbols consumed, give or take FILL_SLACK. Every stuff and underflow decision bounds the unknown K.
  real     fill_low [8];
  real     fill_high [8];
  bit      fill_valid [8];
  longint  consumed [8];
  longint  overflow_reach [8];
  bit      stuffing_settled [8];

  function automatic void restart_fill(int c);
    fill_low[c] = -UNBOUNDED;
    fill_high[c] = UNBOUNDED;
  endfunction

  function automatic void check_fill(int c, int symbols, int threshold, bit threshold_known, bit stuff, bit underflow);
    real level;
    real stuff_level = real'((threshold > symbols + 1) ? threshold : symbols + 1);
    if (!fill_valid[c]) return;
    level = real'(field_samples[c]) * real'(increment[c]) / 131072.0 - real'(consumed[c]);
    if (underflow) begin
      if (real'(symbols) - level + FILL_SLACK < fill_high[c]) fill_high[c] = real'(symbols) - level + FILL_SLACK;
    end else begin
      if (real'(symbols) - level - FILL_SLACK > fill_low[c]) fill_low[c] = real'(symbols) - level - FILL_SLACK;
      if (threshold_known && stuff && stuff_level - level - FILL_SLACK > fill_low[c])
        fill_low[c] = stuff_level - level - FILL_SLACK;
      if (threshold_known && !stuff && stuff_level - level + FILL_SLACK < fill_high[c])
        fill_high[c] = stuff_level - level + FILL_SLACK;
    end
    if (fill_low[c] > fill_high[c]) begin
      fail($sformatf("channel %0d stuff %0d / underflow %0d (N %0d, T %0d) contradicts its earlier decisions at the same fill",
                     c, stuff, underflow, symbols, threshold));
      restart_fill(c);
    end
  endfunction

  // WEAK CHANNEL
  // With both axes at WEAK_LEVEL the gain loop wants more than 4.0 after acquisition too, so it must stay
  // at its limit, where z is about 315 LSB and every decision is level 9 on both axes.
  bit      weak_watch [8];
  int      weak_delivered [8];
  int      weak_first [8];             // delivered symbols before the first WEAK_SYMBOL, -1 while none
  int      weak_after [8];             // WEAK_SYMBOL decisions from the first one on
  int      weak_other [8];             // other decisions after the first WEAK_SYMBOL

  function automatic void watch_weak(int c);
    weak_watch[c] = 1'b1;
    weak_delivered[c] = 0;
    weak_first[c] = -1;
    weak_after[c] = 0;
    weak_other[c] = 0;
  endfunction

  function automatic void note_weak_symbol(int c, byte unsigned symbol);
    if (weak_first[c] < 0 && symbol == WEAK_SYMBOL) weak_first[c] = weak_delivered[c];
    if (weak_first[c] >= 0) begin
      if (symbol == WEAK_SYMBOL) weak_after[c]++;
      else begin
        if (weak_other[c] < 4)
          fail($sformatf("weak channel %0d delivered %h after %0d symbols at the gain limit", c, symbol, weak_after[c]));
        weak_other[c]++;
      end
    end
    weak_delivered[c]++;
  endfunction

  function automatic void check_weak(int c, int ramp_limit, int needed);
    weak_watch[c] = 1'b0;
    $display("[%0.3f ns] weak channel %0d: %0d symbols delivered, first %h after %0d, then %0d of them and %0d others",
             $realtime, c, weak_delivered[c], WEAK_SYMBOL, weak_first[c], weak_after[c], weak_other[c]);
    if (weak_first[c] < 0 || weak_first[c] > ramp_limit)
      fail($sformatf("weak channel %0d took more than %0d symbols to reach %h", c, ramp_limit, WEAK_SYMBOL));
    else if (weak_after[c] < needed)
      fail($sformatf("weak channel %0d delivered only %0d symbols at the gain limit, expected %0d", c, weak_after[c],
                     needed));
  endfunction

  // TONE CHANNELS
  // A tone at a sixth of the sample rate, sampled 30 degrees off its peaks, with three samples a symbol puts
  // the symbol interpolants on its peaks and the mid-points on its zero crossings. The peaks lie beyond the
  // sample range although every sample is inside it. The gain loop scales the channel so that the mean of
  // |z_I| + |z_Q| is 2048, and the decisions on the tone axis alternate between two levels. The levels hold
  // with the interpolants of the interface note evaluated without a limit and with them saturated, because
  // the gain absorbs the difference. An interpolant or operand that wraps or loses its sign does not.
  //
  // Kind 1 puts a 2300 LSB tone on I and TONE_LEVEL on Q: I alternates between levels 14 and 1 (Gray 9 and 1),
  // Q stays at level 9 (Gray 13). Kind 2 swaps the axes. Kind 3 puts a 1000 LSB tone 1180 LSB below zero on Q.
  // Only its lower peaks (-2149 LSB) lie beyond the range, and its upper peaks (-173 LSB) lie just below zero,
  // so the Gardner difference between two symbols keeps its sign only if the lower operand saturates. Q
  // alternates between levels 7 and 1 (Gray 4 and 1), I stays at level 12 (Gray 10).
  //
  // Kind 3 lowers I on the samples at Q's zero crossings, so its I mid-points lie about 560 LSB below its
  // symbols. With I constant the Q mid-points outweigh the saturated symbols in the half-symbol slip sum,
  // and the loop slips. A Q operand that reads the saturated lower peak as small must still make it slip.
  //
  // Every kind starts with TONE_PREAMBLE_SAMPLES of the kind 1 tone on both axes at once. Acquisition steers
  // theta with every point beyond the steering radius, and the gain starts at 2.0, so the first tone points
  // would turn theta by tens of degrees. Points with z_I equal to z_Q lie on their corner's diagonal and give
  // a steering error of exactly 0, so theta stays at 0 while the gain falls to 0.57 to 0.69. The tone that
  // follows raises it from below and never comes within 12% of the radius again.
  localparam int TONE_PEAK = 1992;
  localparam int TONE_LEVEL = 480;
  localparam int OFFSET_TONE_PEAK = 866;
  localparam int OFFSET_TONE_CENTRE = -1180;
  localparam int OFFSET_TONE_LEVEL = 1370;
  localparam int OFFSET_TONE_MID_LEVEL = 919;
  localparam int TONE_PREAMBLE_SAMPLES = 60;

  bit      tone_watch [8];
  byte unsigned tone_symbol [8][2];
  int      tone_delivered [8];
  int      tone_first [8];             // delivered symbols before the first tone decision, -1 while none
  int      tone_after [8];             // alternating tone decisions from the first one on
  int      tone_other [8];             // other decisions after the first tone decision
  int      tone_disturbed [8];
  byte unsigned tone_last [8];
  bit      tone_gap [8];               // symbols lost with a frame, so the next one may repeat the last

  function automatic logic [23:0] tone_word(int kind, int step);
    int shape [6] = '{1, 0, -1, -1, 0, 1};
    if (step < TONE_PREAMBLE_SAMPLES) return {12'(shape[step % 6] * TONE_PEAK), 12'(shape[step % 6] * TONE_PEAK)};
    case (kind)
      1: return {12'(shape[step % 6] * TONE_PEAK), 12'(TONE_LEVEL)};
      2: return {12'(TONE_LEVEL), 12'(shape[step % 6] * TONE_PEAK)};
      default: return {12'(shape[step % 6] == 0 ? OFFSET_TONE_MID_LEVEL : OFFSET_TONE_LEVEL),
                       12'(OFFSET_TONE_CENTRE + shape[step % 6] * OFFSET_TONE_PEAK)};
    endcase
  endfunction

  function automatic void watch_tone(int c, int kind);
    tone_watch[c] = 1'b1;
    case (kind)
      1: tone_symbol[c] = '{8'h9D, 8'h1D};
      2: tone_symbol[c] = '{8'hD9, 8'hD1};
      default: tone_symbol[c] = '{8'hA4, 8'hA1};
    endcase
    tone_delivered[c] = 0;
    tone_first[c] = -1;
    tone_after[c] = 0;
    tone_other[c] = 0;
    tone_disturbed[c] = 0;
    tone_gap[c] = 1'b0;
  endfunction

  // The check starts at the first pair of alternating tone decisions, because while the gain ramps up
  // one of the two can come alone.
  function automatic void note_tone_symbol(int c, byte unsigned symbol);
    bit tone = symbol == tone_symbol[c][0] || symbol == tone_symbol[c][1];
    bit last_tone = tone_delivered[c] > 0 && (tone_last[c] == tone_symbol[c][0] || tone_last[c] == tone_symbol[c][1]);
    if (tone_first[c] < 0 && tone && last_tone && symbol != tone_last[c]) begin
      tone_first[c] = tone_delivered[c] - 1;
      tone_after[c] = 2;
    end else if (tone_first[c] >= 0) begin
      if (tone && (symbol != tone_last[c] || tone_gap[c])) tone_after[c]++;
      else if (disturbance_explains(c, tone_delivered[c])) tone_disturbed[c]++;
      else begin
        if (tone_other[c] < 4)
          fail($sformatf("tone channel %0d delivered %h after %h, %0d symbols after its first tone decision", c,
                         symbol, tone_last[c], tone_after[c]));
        tone_other[c]++;
      end
    end
    tone_last[c] = symbol;
    tone_gap[c] = 1'b0;
    tone_delivered[c]++;
  endfunction

  function automatic void check_tone(int c, int ramp_limit, int needed);
    tone_watch[c] = 1'b0;
    $display("[%0.3f ns] tone channel %0d: %0d symbols delivered, first %h or %h after %0d, then %0d alternating, %0d next to a packet and %0d others",
             $realtime, c, tone_delivered[c], tone_symbol[c][0], tone_symbol[c][1], tone_first[c], tone_after[c],
             tone_disturbed[c], tone_other[c]);
    if (tone_first[c] < 0 || tone_first[c] > ramp_limit)
      fail($sformatf("tone channel %0d took more than %0d symbols to reach %h or %h", c, ramp_limit, tone_symbol[c][0],
                     tone_symbol[c][1]));
    else if (tone_after[c] < needed)
      fail($sformatf("tone channel %0d delivered only %0d alternating symbols, expected %0d", c, tone_after[c], needed));
  endfunction

  // SYMBOL STREAMS
  byte unsigned pending [8][PENDING_SIZE];
  int      pending_head [8];
  int      pending_count [8];
  bit      stream_locked [8];
  int      stream_position [8];
  byte unsigned history [8][LOCK_RUN];
  int      history_count [8];
  longint  skip_point [8];             // queue position of a lost frame's missing symbols, -1 when none
  int      skip_frames [8];            // frames lost back to back at that position

  function automatic void note_lost_symbols(int c);
    longint point = processed[c] + longint'(pending_count[c]);
    tone_gap[c] = 1'b1;
    if (skip_point[c] == point) begin
      skip_frames[c]++;
    end else begin
      skip_point[c] = point;
      skip_frames[c] = 1;
    end
  endfunction
  bit      relock_allowed [8];
  int      consecutive_errors [8];
  int      view [8];                   // 0: symbols as in the file, 1: 64-QAM slicing of the file's 256-QAM symbols
  int      next_view [8];              // -1 when no constellation change is pending
  longint  processed [8];
  longint  matched [8];
  longint  disturbed [8];
  longint  gaps [8];
  longint  unexplained [8];
  longint  searched [8];
  int      locks [8];
  int      lock_position [8];
  int      disturb_center [8][MAX_DISTURB];
  int      disturb_left [8][MAX_DISTURB];
  int      disturb_count [8];
  int      acquire_end [8];            // first symbol from which every decision must be right
  int      pair_parity [8];            // parity of the symbol that starts a FIFO pair, -1 until a drop shows it
  longint  epoch_delivered [8];
  longint  acquisition_errors [8];
  longint  settled_checked [8];
  bit      late_reported [8];
  bit      turn_search [8];            // the decisions may come out turned by a multiple of 90 degrees
  int      turn [8];                   // quarter turns of the decisions, -1 while unknown

  function automatic int estimated_symbol(int c);
    return int'(real'(channel_words[c]) * real'(increment[c]) / 131072.0);
  endfunction

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  function automatic byte unsigned qam64_view(byte unsigned symbol);
    logic [3:0] level_i = gray_to_binary(symbol[7:4]) >> 1;
    logic [3:0] level_q = gray_to_binary(symbol[3:0]) >> 1;
    logic [2:0] gray_i = 3'(level_i ^ (level_i >> 1));
    logic [2:0] gray_q = 3'(level_q ^ (level_q >> 1));
    return {2'b00, gray_i, gray_q};
  endfunction

  // A quarter turn takes the point (I, Q) to (-Q, I), so level k_I becomes L - 1 - k_Q and k_Q becomes k_I.
  function automatic byte unsigned turned_symbol(byte unsigned symbol, bit qam256, int quarters);
    int levels = qam256 ? 16 : 8;
    int level_i = int'(gray_to_binary(qam256 ? symbol[7:4] : {1'b0, symbol[5:3]}));
    int level_q = int'(gray_to_binary(qam256 ? symbol[3:0] : {1'b0, symbol[2:0]}));
    repeat (quarters) begin
      int previous_i = level_i;
      level_i = levels - 1 - level_q;
      level_q = previous_i;
    end
    return symbol_container(level_i, level_q, qam256);
  endfunction

  function automatic byte unsigned expected_symbol(int c, int index, int which);
    byte unsigned symbol = (which == 1) ? qam64_view(tx_symbol[c][index]) : tx_symbol[c][index];
    return (turn[c] > 0) ? turned_symbol(symbol, generated_qam256[c], turn[c]) : symbol;
  endfunction

  function automatic bit symbol_matches(int c, int index, byte unsigned symbol);
    if (index >= tx_count[c]) return 1'b0;
    if (symbol == expected_symbol(c, index, view[c])) return 1'b1;
    if (next_view[c] >= 0 && symbol == expected_symbol(c, index, next_view[c])) begin
      view[c] = next_view[c];
      next_view[c] = -1;
      $display("[%0.3f ns] channel %0d now delivers %s symbols (symbol %0d)", $realtime, c,
               view[c] == 1 ? "64-QAM" : "256-QAM", index);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void push_symbol(int c, byte unsigned symbol);
    if (pending_count[c] == PENDING_SIZE) begin
      fail($sformatf("channel %0d symbol queue overrun", c));
      return;
    end
    pending[c][(pending_head[c] + pending_count[c]) % PENDING_SIZE] = symbol;
    pending_count[c]++;
  endfunction

  function automatic byte unsigned peek_symbol(int c, int offset);
    return pending[c][(pending_head[c] + offset) % PENDING_SIZE];
  endfunction

  function automatic void pop_symbol(int c);
    pending_head[c] = (pending_head[c] + 1) % PENDING_SIZE;
    pending_count[c]--;
    processed[c]++;
    epoch_delivered[c]++;
  endfunction

  function automatic void restart_stream(int c, bit emptied);
    if (emptied) begin
      pending_count[c] = 0;
      stream_locked[c] = 1'b0;
      relock_allowed[c] = 1'b0;
      history_count[c] = 0;
      searched[c] = 0;
      processed[c] = 0;
      consumed[c] = 0;
      overflow_reach[c] = -1;
      stuffing_settled[c] = 1'b0;
      disturb_count[c] = 0;
      view[c] = 0;
      next_view[c] = -1;
      repeat_step[c].delete();
      late_first[c] = -1.0;
      late_last[c] = -1.0;
    end else begin
      relock_allowed[c] = stream_locked[c];
      history_count[c] = 0;
    end
    acquire_end[c] = estimated_symbol(c) + ACQUISITION_SYMBOLS + ESTIMATE_MARGIN;
    epoch_delivered[c] = 0;
    settled_checked[c] = 0;
    if (emptied) pair_parity[c] = -1;
    late_reported[c] = 1'b0;
    fill_valid[c] = 1'b1;
    skip_point[c] = -1;
    skip_frames[c] = 0;
    consecutive_errors[c] = 0;
    turn[c] = -1;
    restart_fill(c);
  endfunction

  function automatic void realign_channels();
    realign_count++;
    $display("[%0.3f ns] eight mismatching slots: counter realigned, every channel restarts", $realtime);
    for (int c = 0; c < 8; c++) restart_stream(c, 1'b0);
  endfunction

  function automatic void add_disturbance(int c);
    int center = int'(real'(channel_samples[c]) * real'(increment[c]) / 131072.0);
    if (disturb_count[c] == MAX_DISTURB) begin
      for (int k = 1; k < MAX_DISTURB; k++) begin
        disturb_center[c][k - 1] = disturb_center[c][k];
        disturb_left[c][k - 1] = disturb_left[c][k];
      end
      disturb_count[c]--;
    end
    disturb_center[c][disturb_count[c]] = center;
    disturb_left[c][disturb_count[c]] = DISTURB_BUDGET;
    disturb_count[c]++;
  endfunction

  function automatic bit disturbance_explains(int c, int index);
    for (int k = 0; k < disturb_count[c]; k++)
      if (disturb_left[c][k] > 0 && index >= disturb_center[c][k] - DISTURB_WINDOW &&
          index <= disturb_center[c][k] + DISTURB_WINDOW) begin
        disturb_left[c][k]--;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // REPEATED SAMPLES
  // A symbol interpolant at channel step n lies at n - 3 + t with t in 0 to 1, and its history holds the
  // samples of steps n - 5 to n. A repeat at step m therefore reaches exactly the interpolants that lie
  // from m - 3 to m + 3. On generated channels the bench knows where each sent symbol's centre falls in
  // the channel's steps, and with exact_repeats set it excuses only the symbols whose centre lies in such a
  // span, widened by REPEAT_SLACK on each side for the timing error that the ports do not show.
  localparam real REPEAT_SLACK = 0.05;   // symbol
  localparam int  MAX_REPEATS = 256;

  bit      exact_repeats = 1'b0;
  longint  repeat_step [8][$];           // channel steps whose sample repeated the one before
  real     late_first [8];               // span of unexcused wrong symbols after the latest repeat, in symbols
  real     late_last [8];

  function automatic void note_repeat(int c);
    if (repeat_step[c].size() == MAX_REPEATS) void'(repeat_step[c].pop_front());
    repeat_step[c].push_back(channel_samples[c] - 1);
  endfunction

  function automatic real centre_step(int c, int index);
    return (real'(index) - generated_timing[c]) * SAMPLE_RATE / generated_rate[c];
  endfunction

  function automatic bit repeat_excuses(int c, int index);
    real centre = centre_step(c, index);
    real slack = REPEAT_SLACK * SAMPLE_RATE / generated_rate[c];
    foreach (repeat_step[c][k])
      if (centre + slack > real'(repeat_step[c][k]) - 3.0 && centre - slack <= real'(repeat_step[c][k]) + 3.0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint latest_repeat_before(int c, int index);
    real centre = centre_step(c, index);
    longint step = -1;
    foreach (repeat_step[c][k]) if (real'(repeat_step[c][k]) < centre) step = repeat_step[c][k];
    return step;
  endfunction

  // Symbols from the latest repeat whose step lies before the symbol's centre to that centre, -1 when none
  function automatic real symbols_after_repeat(int c, int index);
    longint step = latest_repeat_before(c, index);
    if (step < 0) return -1.0;
    return (centre_step(c, index) - real'(step)) * generated_rate[c] / SAMPLE_RATE;
  endfunction

  function automatic string repeat_text(int c, int index);
    real after;
    if (!exact_repeats) return "";
    after = symbols_after_repeat(c, index);
    if (after < 0.0) return ", no repeated sample before it";
    return $sformatf(", %0.1f symbols after the repeated sample at step %0d", after, latest_repeat_before(c, index));
  endfunction

  function automatic void note_late_error(int c, int index);
    real after = symbols_after_repeat(c, index);
    if (after < 0.0) return;
    if (late_first[c] < 0.0 || after < late_first[c]) late_first[c] = after;
    if (after > late_last[c]) late_last[c] = after;
  endfunction

  function automatic void search_symbol(int c, byte unsigned symbol);
    searched[c]++;
    for (int k = 1; k < LOCK_RUN; k++) history[c][k - 1] = history[c][k];
    history[c][LOCK_RUN - 1] = symbol;
    if (history_count[c] < LOCK_RUN) history_count[c]++;
    if (history_count[c] < LOCK_RUN) return;

    // Generated channels are long, so only the symbols near the estimate are searched. A turn is tried by
    // turning the history back, so that it is compared with the sent symbols as they are.
    begin
      int tries = (turn_search[c] && turn[c] < 0) ? 4 : 1;
      int first = (stream_generated && estimated_symbol(c) > SEARCH_REACH) ? estimated_symbol(c) - SEARCH_REACH
                                                                             : 0;
      byte unsigned seen [LOCK_RUN];
      for (int attempt = 0; attempt < tries; attempt++) begin
        if (tries == 4) turn[c] = attempt;
        for (int k = 0; k < LOCK_RUN; k++)
          seen[k] = (turn[c] > 0) ? turned_symbol(history[c][k], generated_qam256[c], 4 - turn[c])
                                  : history[c][k];
        for (int j = first; j + LOCK_RUN <= tx_count[c]; j++) begin
          bit hit = 1'b1;
          for (int k = 0; k < LOCK_RUN && hit; k++)
            if (seen[k] != ((turn[c] > 0) ? tx_symbol[c][j + k] : expected_symbol(c, j + k, view[c]))) hit = 1'b0;
          if (hit) begin
            stream_locked[c] = 1'b1;
            stream_position[c] = j + LOCK_RUN;
            lock_position[c] = j;
            locks[c]++;
            consecutive_errors[c] = 0;
            $display("[%0.3f ns] channel %0d locked at symbol %0d after %0d delivered symbols%s", $realtime, c, j,
                     searched[c], turn_search[c] ? $sformatf(", turned by %0d degrees", 90 * turn[c]) : "");
            if (j > acquire_end[c])
              fail($sformatf("channel %0d found its alignment at symbol %0d, after its acquisition ended at %0d", c,
                             j, acquire_end[c]));
            return;
          end
        end
      end
      if (tries == 4) turn[c] = -1;
    end
  endfunction

  // A third of the symbols may differ, so the disturbance of a nearby packet does not hide the gap.
  function automatic int find_skip(int c, int limit, int needed);
    int allowed = (needed >= 6) ? needed / 3 : 0;
    for (int s = (limit == 0) ? 0 : 1; s <= limit; s++) begin
      int misses = 0;
      if (stream_position[c] + s + needed > tx_count[c]) return -1;
      for (int k = 0; k < needed && misses <= allowed; k++)
        if (peek_symbol(c, k) != expected_symbol(c, stream_position[c] + s + k, view[c])) misses++;
      if (misses <= allowed) return s;
    end
    return -1;
  endfunction

  // Misses of one layout after an overflow: skip first, keep kept symbols, skip second, then continue.
  // A wrong symbol is allowed only where a disturbance window with budget left covers its sent position,
  // using the budget as disturbance_explains will. Returns -2 when the layout fails before the second skip.
  function automatic int layout_misses(int c, int first, int kept, int second);
    int left [MAX_DISTURB];
    bit copied = 1'b0;
    int exact = 0;
    int misses = 0;
    int offset = 0;

    for (; offset < pending_count[c] && exact < OVERFLOW_MATCH; offset++) begin
      int sent = stream_position[c] + first + offset + ((offset < kept) ? 0 : second);
      bit covered = 1'b0;
      if (sent >= tx_count[c]) return (offset < kept) ? -2 : -1;
      if (peek_symbol(c, offset) == expected_symbol(c, sent, view[c])) begin
        exact++;
        continue;
      end
      if (!copied) begin
        for (int k = 0; k < disturb_count[c]; k++) left[k] = disturb_left[c][k];
        copied = 1'b1;
      end
      for (int k = 0; k < disturb_count[c] && !covered; k++)
        if (left[k] > 0 && sent >= disturb_center[c][k] - DISTURB_WINDOW &&
            sent <= disturb_center[c][k] + DISTURB_WINDOW) begin
          left[k]--;
          covered = 1'b1;
        end
      if (!covered) return (offset < kept) ? -2 : -1;
      misses++;
    end

    // Only a flush at the end of the run leaves fewer symbols than a full match needs
    if (exact >= OVERFLOW_MATCH || (offset == pending_count[c] && exact >= LOOKAHEAD - 2)) return misses;
    return -1;
  endfunction

  // While a FIFO stays full one pair gets in now and then, so a delivered pair may stand alone between two gaps.
  // Dropped symbols come in whole pairs, so both skips are even. The layout with the fewest disturbed symbols
  // wins, and first 0 means that the head symbol is disturbed where it stands. A head that is the second
  // symbol of a pair is kept alone before the skip.
  function automatic int find_overflow_skip(int c, int limit);
    int best = -1;
    int best_first = -1;
    for (int first = 0; first <= limit; first += 2)
      for (int kept = (first == 0) ? 1 : 2; kept <= 2; kept++)
        for (int second = 0; second <= limit; second += 2) begin
          int misses;
          if (second == 0 && kept == 1 && first == 0) continue;
          misses = layout_misses(c, first, kept, second);
          if (misses == -2) break;
          if (misses >= 0 && (best < 0 || misses < best)) begin
            best = misses;
            best_first = first;
            if (best == 0) return best_first;
          end
        end
    return best_first;
  endfunction

  function automatic void check_stream(int c, bit flush);
    while (pending_count[c] > 0 && (flush || pending_count[c] >= LOOKAHEAD)) begin
      byte unsigned symbol = peek_symbol(c, 0);
      bit frame_gap = processed[c] == skip_point[c];
      int limit = frame_gap ? LOST_FRAME_SKIP * skip_frames[c] : 0;
      int needed = (pending_count[c] < GAP_LOOKAHEAD) ? pending_count[c] : GAP_LOOKAHEAD;
      int skip = 0;
      bit overflow_gap = processed[c] <= overflow_reach[c];

      // Symbols left at the end of a run just after dropped pairs are not judged
      if (flush && overflow_gap && pending_count[c] < LOOKAHEAD && stream_locked[c]) break;

      if (!stream_locked[c]) begin
        search_symbol(c, symbol);
        pop_symbol(c);
        if (!stream_locked[c] && !late_reported[c] &&
            epoch_delivered[c] > ACQUISITION_SYMBOLS + ESTIMATE_MARGIN + LOCK_RUN) begin
          fail($sformatf("channel %0d not aligned %0d symbols after its reset or restart", c, epoch_delivered[c]));
          late_reported[c] = 1'b1;
        end
        continue;
      end
      if (stream_position[c] >= tx_count[c]) begin
        pop_symbol(c);
        continue;
      end

      // Where a lost frame's symbols would have been, the lookahead decides the skip, none included
      if (frame_gap) begin
        if (!flush && pending_count[c] < GAP_LOOKAHEAD) break;
        skip_point[c] = -1;
        if (find_skip(c, 0, needed) < 0) begin
          skip = find_skip(c, limit, needed);
          if (skip > 0) begin
            stream_position[c] += skip;
            gaps[c]++;
          end
        end
        frame_gap = 1'b0;
        limit = 0;
        skip = 0;
      end

      if (symbol_matches(c, stream_position[c], symbol)) begin
        if (stream_position[c] >= acquire_end[c]) begin
          settled_checked[c]++;
          if (turn_search[c]) note_theta(c, stream_position[c]);
        end
        stream_position[c]++;
        matched[c]++;
        consecutive_errors[c] = 0;
        pop_symbol(c);
        continue;
      end

      // Mismatch: a restart, a lost frame, dropped pairs or a nearby disturbance can explain it
      if (relock_allowed[c]) begin
        relock_allowed[c] = 1'b0;
        stream_locked[c] = 1'b0;
        history_count[c] = 0;
        searched[c] = 0;
        continue;
      end
      if (overflow_gap) begin
        if (!flush && pending_count[c] < OVERFLOW_LOOKAHEAD) break;
        skip = find_overflow_skip(c, OVERFLOW_REACH + 32);
      end
      if (skip > 0) begin
        if (pair_parity[c] < 0)
          pair_parity[c] = stream_position[c] % 2;
        else if (stream_position[c] % 2 != pair_parity[c])
          fail($sformatf("channel %0d lost symbols after an overflow from the middle of a pair", c));
        $display("[%0.3f ns] channel %0d dropped symbols %0d to %0d", $realtime, c, stream_position[c],
                 stream_position[c] + skip - 1);
        stream_position[c] += skip;
        gaps[c]++;
        continue;
      end
      if (stream_position[c] < acquire_end[c]) begin
        acquisition_errors[c]++;
        consecutive_errors[c]++;
        stream_position[c]++;
        pop_symbol(c);
        if (consecutive_errors[c] >= 8) begin
          stream_locked[c] = 1'b0;
          history_count[c] = 0;
          searched[c] = 0;
          if (turn_search[c]) turn[c] = -1;
        end
        continue;
      end
      if (exact_repeats ? repeat_excuses(c, stream_position[c]) : disturbance_explains(c, stream_position[c])) begin
        disturbed[c]++;
      end else begin
        unexplained[c]++;
        consecutive_errors[c]++;
        if (exact_repeats) note_late_error(c, stream_position[c]);
        fail_symbol(c, $sformatf("channel %0d symbol %0d: delivered %h, expected %h%s", c, stream_position[c], symbol,
                                 expected_symbol(c, stream_position[c], view[c]), repeat_text(c, stream_position[c])));
      end
      stream_position[c]++;
      pop_symbol(c);
      if (consecutive_errors[c] >= 8) begin
        fail($sformatf("channel %0d lost its alignment, searching again", c));
        stream_locked[c] = 1'b0;
        history_count[c] = 0;
        searched[c] = 0;
      end
    end
  endfunction

  task automatic flush_streams();
    for (int c = 0; c < 8; c++) check_stream(c, 1'b1);
  endtask

  // THROUGHPUT WINDOW
  int      window_state = 0;             // 0 waiting for equilibrium, 1 open
  longint  window_symbols = 0;
  longint  window_frame_symbols = 0;
  realtime window_start_time = 0.0;
  realtime window_end_time = 0.0;
  longint  window_start_cycles = 0;
  longint  window_end_cycles = 0;
  longint  window_start_samples = 0;
  longint  window_end_samples = 0;
  bit      window_enabled = 1'b0;

  function automatic void update_window(int frame_symbols);
    bit settled = 1'b1;
    if (!window_enabled) return;
    for (int c = 0; c < 8; c++) if (!stuffing_settled[c]) settled = 1'b0;
    if (window_state == 1) begin
      window_symbols += window_frame_symbols;
      window_end_time = frame_start_time;
      window_end_cycles = frame_start_cycles;
      window_end_samples = frame_start_samples;
      window_frame_symbols = frame_symbols;
    end else if (settled) begin
      window_state = 1;
      window_symbols = 0;
      window_start_time = frame_start_time;
      window_start_cycles = frame_start_cycles;
      window_start_samples = frame_start_samples;
      window_end_time = frame_start_time;
      window_end_cycles = frame_start_cycles;
      window_end_samples = frame_start_samples;
      window_frame_symbols = frame_symbols;
    end
  endfunction

  // RUN CONTROL
  // The symbol estimates count words from the start of the case, so a test that follows another resets them
  task automatic start_traffic(string name, int lead_cycles);
    load_case(name);
    for (int c = 0; c < 8; c++) begin
      channel_words[c] = 0;
      channel_lag[c] = 0;
    end
    file_offset = 0;
    rst_n = 1'b0;
    wait_cycles(12);
    @(core_step);
    stream_base = core_edges + 3 + longint'(lead_cycles);
    run_limit_cycles = stream_base + longint'(sample_count) + 500;
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic wait_for_stream_end(int margin);
    wait (core_edges - stream_base + longint'(file_offset) >= longint'(sample_count - margin));
  endtask

  task automatic wait_for_position(int position);
    if (position > sample_count - 8) position = sample_count - 8;
    wait (core_edges - stream_base + longint'(file_offset) >= longint'(position));
  endtask

  task automatic check_end();
    flush_streams();
    $display("channel  locks  lock at  acquired at  matched  acquiring  disturbed  gaps  unexplained");
    for (int c = 0; c < 8; c++) begin
      $display("%7d  %5d  %7d  %11d  %7d  %9d  %9d  %4d  %11d", c, locks[c], lock_position[c], acquire_end[c],
               matched[c], acquisition_errors[c], disturbed[c], gaps[c], unexplained[c]);
      if (!stream_locked[c]) begin
        if (require_locked) fail($sformatf("channel %0d is not locked at the end of the run", c));
      end else if (require_settled && settled_checked[c] < min_checked) begin
        // A channel whose data ends before its acquisition window closes cannot be held to every decision
        if (stream_exhausted() && estimated_symbol(c) < acquire_end[c] + min_checked + 64)
          $display("channel %0d: the case ends %0d symbols after its acquisition window, too soon for %0d checked symbols",
                   c, estimated_symbol(c) - acquire_end[c], min_checked);
        else
          fail($sformatf("channel %0d has only %0d symbols checked after its acquisition", c, settled_checked[c]));
      end
      if (relock_allowed[c]) fail($sformatf("channel %0d was restarted but never lost its old alignment", c));
    end
    $display("frames checked %0d, spanning a switch %0d, lost %0d, realignments %0d, core cycles %0d", frames_checked,
             frames_spanning, frames_lost, realign_count, core_edges);
    $display("line_clk_out shortest high %0.3f ns, shortest low %0.3f ns", shortest_high, shortest_low);
    $display("line mode switches judged %0d, after a reset %0d", switches_judged, reset_switches_judged);
    if (frames_checked == 0) fail("no frame was checked");
  endtask

  task automatic finish_run();
    check_end();
    $display("FIGURE cycles %0d", core_edges);
    if (run_tests.size() > 1) begin
      test_errors.push_back(error_count - test_first_error);
      foreach (run_tests[k])
        if (k >= test_errors.size()) $display("test %s: not run", run_tests[k]);
        else if (test_errors[k] == 0) $display("test %s: passed", run_tests[k]);
        else $display("test %s: %0d errors", run_tests[k], test_errors[k]);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_ready);
    wait (core_edges >= run_limit_cycles);
    fail($sformatf("watchdog: run not finished after %0d core cycles", run_limit_cycles));
    finish_run();
  end

  // TEST MODE
  function automatic void check_frame_bus_held(string when);
    if (frm_data !== 32'h0 || frm_start !== 1'b0 || frm_strobe !== 1'b0)
      fail($sformatf("frame bus %h, start %b, strobe %b with test_mode high (%s)", frm_data, frm_start, frm_strobe, when));
  endfunction

  // test_mode rises while a header is out, because the line registers then stop on scan_clk with frm_start set.
  task automatic enter_test_mode();
    for (int k = 0; k < 2000 && frm_start !== 1'b1; k++) @(core_step);
    scan_entered = 1'b1;
    test_mode = 1'b1;
    #1.0;
    check_frame_bus_held("header out");
    repeat (8) begin
      @(core_step);
      check_frame_bus_held("header out");
    end
  endtask

  // TESTS
  function automatic bit channel_ready(int c, int symbols);
    return stream_locked[c] && !relock_allowed[c] && (symbols == 0 || settled_checked[c] >= symbols);
  endfunction

  function automatic bit all_locked(int symbols);
    for (int c = 0; c < 8; c++)
      if (!channel_ready(c, symbols)) return 1'b0;
    return 1'b1;
  endfunction

  // Wait until every channel is aligned and, unless symbols is 0, has that many correct symbols after its acquisition.
  task automatic wait_for_lock(int symbols, int timeout_cycles);
    longint limit = core_edges + longint'(timeout_cycles);
    longint data_end = stream_base - longint'(file_offset) + longint'(sample_count) - 200;
    if (limit > data_end) limit = data_end;
    while (!all_locked(symbols) && core_edges < limit) wait_cycles(100);
    if (!all_locked(symbols)) begin
      string missing = "";
      for (int c = 0; c < 8; c++)
        if (!channel_ready(c, symbols))
          missing = {missing, $sformatf(" %0d", c)};
      fail($sformatf("channels%s not locked with %0d symbols checked within %0d core cycles", missing, symbols,
                     timeout_cycles));
    end
  endtask

  task automatic test_workload();
    window_enabled = 1'b1;
    start_traffic("workload", 0);
    wait_for_position(40000);
    if (window_state != 1 || window_end_cycles - window_start_cycles < 5000) begin
      fail("the FIFOs did not reach their stuffing equilibrium in time for the throughput window");
    end else begin
      real samples_per_cycle = real'(window_end_samples - window_start_samples) /
                               real'(window_end_cycles - window_start_cycles);
      real symbols_per_kcycle = 1000.0 * real'(window_symbols) / real'(window_end_cycles - window_start_cycles);
      $display("throughput window %0.1f ns to %0.1f ns, %0d core cycles, %0d symbols", window_start_time,
               window_end_time, window_end_cycles - window_start_cycles, window_symbols);
      $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
      $display("FIGURE symbols_per_kcycle %0.2f", symbols_per_kcycle);
      $display("FIGURE window_start_ns %0.1f", window_start_time);
      $display("FIGURE window_end_ns %0.1f", window_end_time);
      if (symbols_per_kcycle < 495.0) fail($sformatf("throughput %0.2f symbols per 1000 core cycles", symbols_per_kcycle));
    end
  endtask

  // Every change that a test makes on a settled line must have been judged for its timing
  function automatic void check_judged(int first, int changes);
    if (switches_judged - first != changes)
      fail($sformatf("%0d of %0d LINE_MODE changes on a settled line judged for their timing", switches_judged - first,
                     changes));
  endfunction

  task automatic test_mode_b();
    int judged = switches_judged;
    start_traffic("loop_gains", 0);
    wait_cycles(300);
    configure_line(1, 31, 33);
    wait_for_lock(256, 40000);
    if (line_set.mode != 1'b1) fail("line mode B never reached the header");
    check_judged(judged, 1);
  endtask

  task automatic test_switch();
    int judged = switches_judged;
    start_traffic("workload", random_range(0, 7));
    wait_for_lock(32, 32000);
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 0) configure_line(1, 31, 33);
      else configure_line(0, 24, 26);
      wait_cycles(random_range(1200, 2000));
    end
    wait_cycles(1000);
    check_judged(judged, 6);
  endtask

  // The first change of each pair is judged, the second comes within the hold or the switch
  task automatic test_fast_switch();
    int spacing [9] = '{4, 5, 1, 2, 8, 15, 16, 17, 30};
    int judged = switches_judged;
    start_traffic("workload", random_range(0, 7));
    wait_for_lock(32, 32000);
    foreach (spacing[k]) begin
      int from = int'(core_set.mode);
      longint first = schedule_packet(-1, packet(15, 0, 1 - from));
      overlay_packet[first + spacing[k]] = packet(15, 0, from);
      overlay_next = first + spacing[k] + 1;
      wait_edge(first + spacing[k]);
      wait_cycles(random_range(700, 900));
    end

    // Three changes, four and nine cycles apart, leave the line on B
    begin
      longint first = schedule_packet(-1, packet(15, 0, 1));
      overlay_packet[first + 4] = packet(15, 0, 0);
      for (int c = 0; c < 8; c++) overlay_packet[first + 5 + c] = packet(c, 4, 31);
      overlay_packet[first + 13] = packet(15, 0, 1);
      overlay_next = first + 14;
      wait_edge(first + 13);
    end
    wait_cycles(2000);
    if (line_set.mode != 1'b1) fail("line mode B never reached the header after the last switch");
    check_judged(judged, 10);
  endtask

  task automatic test_stopped_ref();
    start_traffic("workload", random_range(0, 7));
    wait_for_lock(32, 32000);
    configure_line(1, 31, 33);
    wait_cycles(1000);

    // B stops low while selected, then a packet selects A
    stop_reference(1, 1'b0);
    wait_cycles(random_range(60, 120));
    configure_line(0, 24, 26);
    wait_cycles(1200);
    start_reference(1);
    wait_cycles(300);
    configure_line(1, 31, 33);
    wait_cycles(1200);

    // B stops high while selected, then a packet selects A
    @(posedge line_ref_b);
    stop_reference(1, 1'b1);
    wait_cycles(random_range(60, 120));
    check_stopped_level("B", 1'b1);
    configure_line(0, 24, 26);
    wait_cycles(1200);
    start_reference(1);
    wait_cycles(300);

    // The selected reference stops and returns, low and then high
    stop_reference(0, 1'b0);
    wait_cycles(random_range(250, 350));
    check_stopped_level("A", 1'b0);
    start_reference(0);
    wait_cycles(1200);
    @(posedge line_ref_a);
    stop_reference(0, 1'b1);
    wait_cycles(random_range(250, 350));
    check_stopped_level("A", 1'b1);
    start_reference(0);
    wait_cycles(2000);

    // A stops while selected, then a packet selects B
    for (int parity = 0; parity < 2; parity++) begin
      // The monitor's toggle stops at the parity of A's last edge, so both parities are tried.
      do @(posedge line_ref_a); while (ref_a_rises % 2 != parity);
      stop_reference(0, parity[0]);
      wait_cycles(random_range(60, 120));
      check_stopped_level("A", parity[0]);
      configure_line(1, 31, 33);
      wait_cycles(1200);
      start_reference(0);
      wait_cycles(300);
      configure_line(0, 24, 26);
      wait_cycles(1200);
    end

    // The selected reference stops high as a packet selects the other one, first B, then A
    configure_line(1, 31, 33);
    wait_cycles(1200);
    check_switch_from_stopped(1);
    check_switch_from_stopped(0);
  endtask

  // Until the old reference counts as stopped, 16 core cycles after its last rising edge, its side closes
  // only on a falling edge of its own, so the line clock must stay high that long. The packet is taken about
  // three cycles after that edge, so the select reaches the multiplexer well before the 16 cycles are out.
  task automatic check_switch_from_stopped(int which);
    realtime last_rise;
    realtime limit;
    string name = (which == 1) ? "B" : "A";

    if (which == 1) @(posedge line_ref_b);
    else @(posedge line_ref_a);
    last_rise = $realtime;
    stop_reference(which, 1'b1);
    send_config(15, 0, 1 - which);
    limit = last_rise + 64.0 * core_period;
    while (line_clk_out !== 1'b0 && $realtime < limit) #0.1;
    if (line_clk_out !== 1'b0)
      fail($sformatf("line clock still high %0.1f ns after reference %s stopped high and was deselected",
                     $realtime - last_rise, name));
    else if ($realtime - last_rise < 16.0 * core_period)
      fail($sformatf("line clock left reference %s %0.1f ns after its last rising edge, before it counts as stopped",
                     name, $realtime - last_rise));
    else
      $display("[%0.3f ns] line clock left stopped reference %s %0.1f ns after its last rising edge", $realtime, name,
               $realtime - last_rise);

    if (which == 1) configure_line(0, 24, 26);
    else configure_line(1, 31, 33);
    wait_cycles(1200);
    start_reference(which);
    wait_cycles(300);
    if (which == 0) begin
      configure_line(0, 24, 26);
      wait_cycles(1200);
    end
  endtask

  // The line clock is the selected reference, so it stops at the level where the reference stopped.
  task automatic check_stopped_level(string name, bit level);
    if (line_clk_out !== level)
      fail($sformatf("line_clk_out %b while the selected reference %s is stopped %s", line_clk_out, name,
                     level ? "high" : "low"));
  endtask

  // RETURNING REFERENCES
  // The return of a stopped reference is stepped against the edge that takes a LINE_MODE packet. Every pulse
  // of line_clk_out in a sweep is put down to the reference that was high all through it, and a pulse that
  // neither covers alone came through both sides at once. A step starts with the line clock regular on the
  // selected reference, and its packets and stop come only once the select hold of the last packet is over
  // and a reference that returned in the step before has run for 17 core cycles.
  localparam real SWEEP_STEP = 0.25;
  localparam real RETURN_FIRST = -140.0;           // return against the edge that takes the packet
  localparam real RETURN_LAST = 200.0;
  localparam real PENDING_FIRST = -50.0;           // return against the edge that takes the first packet
  localparam real PENDING_LAST = 400.0;
  localparam int  RETURN_STOP_CYCLES = 21;         // last rising edge to the return
  localparam int  PENDING_STOP_CYCLES = 22;        // last rising edge to the first packet
  localparam int  SWEEP_HOLD_CYCLES = 25;          // write latency and select hold
  localparam int  SWEEP_RUNNING_CYCLES = 17;
  localparam int  SWEEP_PULSES = 3;                // regular pulses of the selected reference that end a step
  localparam real SWEEP_BOUND = 600.0;
  localparam real PHASE_TOLERANCE = 0.001;
  localparam int  SWEEP_PRINTED = 40;              // failing steps printed in full per sweep
  localparam int  SWEEP_VARIANTS = 6;

  string   sweep_name [SWEEP_VARIANTS];
  int      sweep_steps [SWEEP_VARIANTS];
  int      sweep_failed [SWEEP_VARIANTS];
  real     sweep_first [SWEEP_VARIANTS];         // first and last return of the sweep
  real     sweep_last [SWEEP_VARIANTS];
  real     sweep_high [SWEEP_VARIANTS];          // shortest phases and the returns they came with
  real     sweep_high_at [SWEEP_VARIANTS];
  real     sweep_low [SWEEP_VARIANTS];
  real     sweep_low_at [SWEEP_VARIANTS];
  bit      sweep_range_open [SWEEP_VARIANTS];
  int      sweep_range_step [SWEEP_VARIANTS];    // last failing step of the open range
  real     sweep_range_from [SWEEP_VARIANTS];
  real     sweep_range_to [SWEEP_VARIANTS];
  string   sweep_ranges [SWEEP_VARIANTS];

  bit      sweep_on = 1'b0;
  bit      sweep_stopped = 1'b0;                 // a step never settled, so the sweep ends
  int      sweep_variant = 0;
  real     sweep_offset = 0.0;
  int      sweep_target = 0;                     // reference the step must end on
  int      sweep_source = -1;                    // reference of the last pulse, -1 when unknown
  realtime sweep_rise = -1.0;
  realtime sweep_fall = -1.0;
  realtime sweep_last_rise = -1.0;
  int      sweep_run = 0;                        // regular whole pulses of the target in a row
  int      sweep_changes = 0;                    // changes of reference within the step
  int      step_faults = 0;
  string   step_fault = "";
  longint  sweep_last_word = 0;
  realtime sweep_back [2];                       // latest return of each reference

  function automatic real ref_period(int which);
    return (which == 1) ? REF_B_PERIOD : REF_A_PERIOD;
  endfunction

  function automatic string ref_name(int which);
    return (which == 1) ? "B" : "A";
  endfunction

  // Half a period of the reference, and never under 6.0 ns
  function automatic real least_phase(int which);
    if (which < 0 || ref_period(which) / 2.0 < MIN_PHASE) return MIN_PHASE;
    return ref_period(which) / 2.0;
  endfunction

  function automatic string signed_ns(real value);
    return (value < 0.0) ? $sformatf("%0.2f ns", value) : $sformatf("+%0.2f ns", value);
  endfunction

  function automatic realtime edge_time(longint edge_index);
    return core_edge_time + real'(edge_index - core_edges) * core_period;
  endfunction

  // A sweep can fail in hundreds of steps, so its errors are printed past the limit of fail()
  function automatic void sweep_error(string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s%s", $realtime, test_label(), message);
  endfunction

  function automatic void sweep_fault(string message);
    if (step_faults == 0) step_fault = message;
    step_faults++;
  endfunction

  function automatic void note_sweep_phase(bit high, real phase);
    if (high && phase < sweep_high[sweep_variant]) begin
      sweep_high[sweep_variant] = phase;
      sweep_high_at[sweep_variant] = sweep_offset;
    end
    if (!high && phase < sweep_low[sweep_variant]) begin
      sweep_low[sweep_variant] = phase;
      sweep_low_at[sweep_variant] = sweep_offset;
    end
  endfunction

  always @(line_clk_out) if (sweep_on) sweep_edge();

  function automatic void sweep_edge();
    if (line_clk_out === 1'b1) sweep_rise = $realtime;
    else if (line_clk_out === 1'b0 && sweep_rise >= 0.0) sweep_pulse(sweep_rise, $realtime);
  endfunction

  // A reference covers a pulse when it rose at or before the pulse's start and had not fallen before its end.
  // Where both cover it, the later rise is taken.
  function automatic void sweep_pulse(realtime first, realtime last);
    real high = last - first;
    bit  on_a = ref_a_rise_time <= first && (line_ref_a === 1'b1 || ref_a_fall_time >= last);
    bit  on_b = ref_b_rise_time <= first && (line_ref_b === 1'b1 || ref_b_fall_time >= last);
    int  source = -1;
    bit  whole;

    if (on_a && on_b) source = (ref_a_rise_time >= ref_b_rise_time) ? 0 : 1;
    else if (on_a) source = 0;
    else if (on_b) source = 1;
    note_sweep_phase(1'b1, high);
    if (source < 0)
      sweep_fault($sformatf("high phase of %0.3f ns that neither reference covers alone", high));
    else if (high < least_phase(source) - PHASE_TOLERANCE)
      sweep_fault($sformatf("high phase of %0.3f ns on reference %s", high, ref_name(source)));

    // At a change of reference the new side opens only after the old one has closed, so the line clock stays
    // low for at least a period of the new reference.
    if (sweep_fall >= 0.0) begin
      real low = first - sweep_fall;
      note_sweep_phase(1'b0, low);
      if (source >= 0 && sweep_source >= 0 && source != sweep_source) begin
        sweep_changes++;
        if (low < ref_period(source) - PHASE_TOLERANCE)
          sweep_fault($sformatf("reference %s follows reference %s after a low phase of %0.3f ns", ref_name(source),
                                ref_name(sweep_source), low));
      end else if (low < least_phase((source == sweep_source) ? source : -1) - PHASE_TOLERANCE) begin
        sweep_fault($sformatf("low phase of %0.3f ns", low));
      end
    end

    whole = source == sweep_target && high >= least_phase(source) - PHASE_TOLERANCE;
    if (whole && sweep_run > 0 && first - sweep_last_rise > 0.99 * ref_period(source) &&
        first - sweep_last_rise < 1.01 * ref_period(source))
      sweep_run++;
    else
      sweep_run = whole ? 1 : 0;
    sweep_last_rise = first;
    sweep_source = source;
    sweep_fall = last;
  endfunction

  function automatic void sweep_setup(int variant, string name);
    sweep_name[variant] = name;
    sweep_steps[variant] = 0;
    sweep_failed[variant] = 0;
    sweep_high[variant] = UNBOUNDED;
    sweep_low[variant] = UNBOUNDED;
    sweep_range_open[variant] = 1'b0;
    sweep_ranges[variant] = "";
  endfunction

  function automatic void sweep_begin();
    sweep_on = 1'b1;
    sweep_stopped = 1'b0;
    sweep_rise = -1.0;
    sweep_fall = -1.0;
    sweep_source = -1;
    sweep_last_word = core_edges;
    sweep_back[0] = $realtime;
    sweep_back[1] = $realtime;
  endfunction

  function automatic void step_begin(int variant, real offset, int target);
    sweep_variant = variant;
    sweep_offset = offset;
    sweep_target = target;
    sweep_run = 0;
    sweep_changes = 0;
    step_faults = 0;
    step_fault = "";
    if (sweep_steps[variant] == 0) sweep_first[variant] = offset;
    sweep_last[variant] = offset;
  endfunction

  function automatic string range_text(real from, real to);
    return (from == to) ? signed_ns(from) : {signed_ns(from), " to ", signed_ns(to)};
  endfunction

  function automatic void close_range(int variant);
    if (!sweep_range_open[variant]) return;
    if (sweep_ranges[variant] != "") sweep_ranges[variant] = {sweep_ranges[variant], ", "};
    sweep_ranges[variant] = {sweep_ranges[variant], range_text(sweep_range_from[variant], sweep_range_to[variant])};
    sweep_range_open[variant] = 1'b0;
  endfunction

  // Both references may show in a step only as often as its packets change LINE_MODE
  function automatic void step_end(int changes);
    int v = sweep_variant;
    int index = sweep_steps[v];
    if (sweep_changes > changes)
      sweep_fault($sformatf("%0d changes of reference for %0d changes of LINE_MODE", sweep_changes, changes));
    sweep_steps[v]++;
    if (step_faults == 0) return;
    sweep_failed[v]++;
    if (!sweep_range_open[v] || sweep_range_step[v] != index - 1) begin
      close_range(v);
      sweep_range_from[v] = sweep_offset;
    end
    sweep_range_open[v] = 1'b1;
    sweep_range_step[v] = index;
    sweep_range_to[v] = sweep_offset;
    if (sweep_failed[v] <= SWEEP_PRINTED)
      sweep_error($sformatf("%s, step %0d, return at %s: %s%s", sweep_name[v], index, signed_ns(sweep_offset),
                            step_fault, (step_faults > 1) ? $sformatf(" (%0d faults in the step)", step_faults) : ""));
    else
      error_count++;
  endfunction

  function automatic void sweep_summary(int v);
    close_range(v);
    if (sweep_steps[v] == 0) begin
      $display("[%0.3f ns] %s: no step taken", $realtime, sweep_name[v]);
      return;
    end
    $display("[%0.3f ns] %s: %0d steps of %0.2f ns, return at %s to %s, shortest high phase %0.3f ns (return at %s), shortest low phase %0.3f ns (return at %s), %0d steps failed",
             $realtime, sweep_name[v], sweep_steps[v], SWEEP_STEP, signed_ns(sweep_first[v]), signed_ns(sweep_last[v]),
             sweep_high[v], signed_ns(sweep_high_at[v]), sweep_low[v], signed_ns(sweep_low_at[v]), sweep_failed[v]);
    if (sweep_failed[v] > 0)
      sweep_error($sformatf("%s: %0d of %0d steps failed, with the return at %s", sweep_name[v], sweep_failed[v],
                            sweep_steps[v], sweep_ranges[v]));
  endfunction

  // Latest rising edge of a running reference at or before a time
  function automatic realtime rise_before(int which, realtime limit);
    realtime last = (which == 1) ? ref_b_rise_time : ref_a_rise_time;
    return last + ref_period(which) * $floor((limit - last) / ref_period(which));
  endfunction

  task automatic stop_at_rise(int which, bit high, realtime rise);
    if (rise - $realtime > 1.0) #(rise - $realtime - 1.0);
    if (which == 1) @(posedge line_ref_b);
    else @(posedge line_ref_a);
    stop_reference(which, high);
  endtask

  // The line clock must run regularly on the selected reference within SWEEP_BOUND of the later of the last
  // packet and the return. The bound covers 9 cycles until a write is seen, the 16-cycle hold, 16 cycles until
  // the old reference counts as stopped, three cycles of each reference (357 ns and 87 ns) and the pulses
  // counted. Pulses count from count_from, after which the select can move no more.
  task automatic finish_step(realtime count_from, realtime last_event, int changes);
    realtime deadline = last_event + SWEEP_BOUND;
    if (count_from > $realtime) #(count_from - $realtime);
    sweep_run = 0;
    while (sweep_run < SWEEP_PULSES && $realtime < deadline) @(core_step);
    if (sweep_run < SWEEP_PULSES) begin
      sweep_fault($sformatf("line clock not regular on reference %s %0.0f ns after the last packet and the return",
                            ref_name(sweep_target), SWEEP_BOUND));
      deadline = $realtime + SETTLE_NS;
      while (sweep_run < SWEEP_PULSES && $realtime < deadline) @(core_step);
      if (sweep_run < SWEEP_PULSES) sweep_stopped = 1'b1;
    end
    step_end(changes);
  endtask

  // The selected reference stops and returns offset after the edge that takes a packet selecting the other one
  task automatic return_step(int variant, int from, bit high, real offset);
    int      to = 1 - from;
    real     stop_span = real'(RETURN_STOP_CYCLES) * core_period;
    realtime earliest_stop = $realtime;
    realtime back;
    longint  word = core_edges + 3;

    step_begin(variant, offset, to);
    if (sweep_back[from] + real'(SWEEP_RUNNING_CYCLES) * core_period > earliest_stop)
      earliest_stop = sweep_back[from] + real'(SWEEP_RUNNING_CYCLES) * core_period;
    if (word < sweep_last_word + SWEEP_HOLD_CYCLES) word = sweep_last_word + SWEEP_HOLD_CYCLES;
    while (edge_time(word) + offset < earliest_stop + stop_span + ref_period(from) + 2.0 ||
           edge_time(word) < sweep_back[to] + real'(SWEEP_RUNNING_CYCLES) * core_period) word++;
    back = edge_time(word) + offset;
    overlay_packet[word] = packet(15, 0, to);
    overlay_next = word + 1;
    sweep_last_word = word;

    stop_at_rise(from, high, rise_before(from, back - stop_span));
    #(back - $realtime);
    start_reference(from);
    sweep_back[from] = back;
    wait_edge(word);
    finish_step($realtime, (edge_time(word) > back) ? edge_time(word) : back, 1);
  endtask

  // In line mode A, B stops before a packet selects it, a second packet gap cycles later selects A again, and
  // B returns offset after the edge that takes the first
  task automatic pending_step(int variant, bit high, real offset, int gap);
    real     stop_span = real'(PENDING_STOP_CYCLES) * core_period;
    realtime earliest_stop = $realtime;
    realtime back;
    longint  first = core_edges + 3;

    step_begin(variant, offset, 0);
    if (sweep_back[1] + real'(SWEEP_RUNNING_CYCLES) * core_period > earliest_stop)
      earliest_stop = sweep_back[1] + real'(SWEEP_RUNNING_CYCLES) * core_period;
    if (first < sweep_last_word + SWEEP_HOLD_CYCLES) first = sweep_last_word + SWEEP_HOLD_CYCLES;
    while (edge_time(first) < earliest_stop + stop_span + REF_B_PERIOD + 2.0) first++;
    back = edge_time(first) + offset;
    overlay_packet[first] = packet(15, 0, 1);
    overlay_packet[first + longint'(gap)] = packet(15, 0, 0);
    overlay_next = first + longint'(gap) + 1;
    sweep_last_word = first + longint'(gap);

    stop_at_rise(1, high, rise_before(1, edge_time(first) - stop_span));
    #(back - $realtime);
    start_reference(1);
    sweep_back[1] = back;
    wait_edge(first + longint'(gap));

    // The step ends on A, where it started, so pulses count only once both packets have passed the hold
    begin
      realtime settled = edge_time(first) + real'(SWEEP_HOLD_CYCLES) * core_period;
      realtime last_event = (edge_time(first + longint'(gap)) > back) ? edge_time(first + longint'(gap)) : back;
      finish_step((settled > back) ? settled : back, last_event, 2);
    end
  endtask

  // Reset with the bus idle. Only the sweeps' packets advance the channels, so no channel is held to a lock.
  // LINE_MODE 1 at the first edge that takes words must wait for the select's hold from reset, and LINE_MODE 0
  // follows 100 cycles later, so the sweeps start on A.
  task automatic start_idle(longint cycles);
    int     judged = reset_switches_judged;
    longint first;
    require_locked = 1'b0;
    require_settled = 1'b0;
    run_limit_cycles = core_edges + cycles;
    rst_n = 1'b0;
    wait_cycles(12);
    @(core_step);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    first = core_edges + 2;
    overlay_packet[first] = packet(15, 0, 1);
    overlay_packet[first + 100] = packet(15, 0, 0);
    overlay_next = first + 101;
    wait_cycles(300);
    if (reset_switches_judged == judged) fail("LINE_MODE 1 at the first word after reset was not judged against the select's hold");
  endtask

  // Each return is taken with A stopped while selected and B selected by the packet, then the other way round,
  // first with both stopped low and then with both stopped high.
  task automatic test_ref_return();
    int steps = int'((RETURN_LAST - RETURN_FIRST) / SWEEP_STEP) + 1;
    start_idle(1500000);
    sweep_setup(0, "A stopped low, LINE_MODE 1");
    sweep_setup(1, "B stopped low, LINE_MODE 0");
    sweep_setup(2, "A stopped high, LINE_MODE 1");
    sweep_setup(3, "B stopped high, LINE_MODE 0");
    sweep_begin();
    for (int k = 0; k < 2 * steps && !sweep_stopped; k++) begin
      bit  high;
      real offset;
      high = k >= steps;
      offset = RETURN_FIRST + real'(k % steps) * SWEEP_STEP;
      return_step(high ? 2 : 0, 0, high, offset);
      if (!sweep_stopped) return_step(high ? 3 : 1, 1, high, offset);
    end
    sweep_on = 1'b0;
    if (sweep_stopped) sweep_error("sweep ended early: the line clock never settled again on the selected reference");
    for (int v = 0; v < 4; v++) sweep_summary(v);
    wait_cycles(800);
  endtask

  // B is stopped low in the first sweep and high in the second, and the gap between the packets runs from 2 to
  // 6 cycles from step to step.
  task automatic test_pending_return();
    int steps = int'((PENDING_LAST - PENDING_FIRST) / SWEEP_STEP) + 1;
    start_idle(1500000);
    sweep_setup(4, "B stopped low, LINE_MODE 1 and 0");
    sweep_setup(5, "B stopped high, LINE_MODE 1 and 0");
    sweep_begin();
    for (int k = 0; k < 2 * steps && !sweep_stopped; k++)
      pending_step((k < steps) ? 4 : 5, k >= steps, PENDING_FIRST + real'(k % steps) * SWEEP_STEP, 2 + k % 5);
    sweep_on = 1'b0;
    if (sweep_stopped) sweep_error("sweep ended early: the line clock never settled again on reference A");
    for (int v = 4; v < 6; v++) sweep_summary(v);
    wait_cycles(800);
  endtask

  // The first pulse is released so that a packet lands on the first edge that takes words.
  task automatic test_reset();
    start_traffic("workload", random_range(0, 7));
    wait_cycles(1500);
    channel_weak[WEAK_CHANNEL] = 1'b1;
    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b1);

    // Weak channel with a faster blind gain step (kg_acquire 3) until the next reset
    // The packet is not waited for, so the later resets keep their times.
    watch_weak(WEAK_CHANNEL);
    void'(schedule_packet(0, packet(WEAK_CHANNEL, 2, 16'h3383)));

    // Tone channels at three samples a symbol, kind 1 in channel 2, kind 2 in channel 5 and kind 3 in channel 3
    for (int kind = 1; kind <= 3; kind++) begin
      int c = (kind == 1) ? 2 : (kind == 2) ? 5 : 3;
      channel_tone[c] = kind;
      watch_tone(c, kind);
      void'(schedule_packet(0, packet(c, 0, TONE_INCREMENT)));
      void'(schedule_packet(0, packet(c, 6, TONE_RECIPROCAL)));
      void'(schedule_packet(0, packet(c, 2, 16'h3383)));
    end
    wait_cycles(2000);
    check_probe();
    configure_line(1, 31, 33);
    wait_cycles(random_range(1000, 1500));
    check_weak(WEAK_CHANNEL, WEAK_RAMP_SYMBOLS, WEAK_HELD_SYMBOLS);
    channel_weak[WEAK_CHANNEL] = 1'b0;

    // The kind 3 slip with a wrong operand comes at symbol 128, so the tones run on until it is judged.
    for (int k = 0; k < 40; k++) begin
      bit short = 1'b0;
      for (int c = 0; c < 8; c++)
        if (channel_tone[c] != 0 && tone_delivered[c] < TONE_CHECKED_SYMBOLS) short = 1'b1;
      if (!short) break;
      wait_cycles(100);
    end
    for (int c = 0; c < 8; c++)
      if (channel_tone[c] != 0) begin
        check_tone(c, TONE_RAMP_SYMBOLS, TONE_HELD_SYMBOLS);
        channel_tone[c] = 0;
      end
    check_first_step();
    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b0);
    wait_for_lock(256, 40000);
  endtask

  // The reset run as it stood before the tones ran on to symbol 160. The tones are judged near symbol 100, so
  // the second and third resets come about 2,200 core cycles earlier in the case.
  task automatic test_reset_early();
    start_traffic("workload", random_range(0, 7));
    wait_cycles(1500);
    channel_weak[WEAK_CHANNEL] = 1'b1;
    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b1);
    watch_weak(WEAK_CHANNEL);
    void'(schedule_packet(0, packet(WEAK_CHANNEL, 2, 16'h3383)));

    for (int kind = 1; kind <= 3; kind++) begin
      int c = (kind == 1) ? 2 : (kind == 2) ? 5 : 3;
      channel_tone[c] = kind;
      watch_tone(c, kind);
      void'(schedule_packet(0, packet(c, 0, TONE_INCREMENT)));
      void'(schedule_packet(0, packet(c, 6, TONE_RECIPROCAL)));
      void'(schedule_packet(0, packet(c, 2, 16'h3383)));
    end
    wait_cycles(2000);
    check_probe();
    configure_line(1, 31, 33);
    wait_cycles(random_range(1000, 1500));
    check_weak(WEAK_CHANNEL, WEAK_RAMP_SYMBOLS, WEAK_HELD_SYMBOLS);
    channel_weak[WEAK_CHANNEL] = 1'b0;

    for (int c = 0; c < 8; c++)
      if (channel_tone[c] != 0) begin
        check_tone(c, TONE_RAMP_SYMBOLS, TONE_HELD_SYMBOLS);
        channel_tone[c] = 0;
      end
    check_first_step();

    // The third reset is held back one symbol (16 core cycles). At seed 3 channel 1 then starts tracking with
    // theta 4.0 degrees beyond its carrier and the gain 3.6% high, and is not aligned again. Without the delay
    // the channel is lost as well but aligns again at symbol 985.
    wait_cycles(16);
    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b0);
    wait_for_lock(256, 40000);
  endtask

  // FIRST STEP AFTER RESET
  // Two channels with the same registers and the same words in their own slots make the same decisions,
  // whatever the slot phase of the release (interface note, Demodulator and Reset). The first four words
  // taken are packets that give the other four channels INCREMENT 0xD000, which each channel's loops see
  // from its next slot on, and those four then get the same samples from their first word. The last of
  // them takes the eighth word of the ring's first revolution. Channel 0 gets a packet and keeps 0xFEAA,
  // so a first step with channel 0's INCREMENT instead of its own moves its timing and its decisions.
  bit      twin_watch [8];
  byte unsigned twin_symbols [8][$];

  task automatic check_first_step();
    int release_slot = random_range(5, 8) % 8;
    int eighth = (release_slot + 7) % 8;
    int first_twin = (release_slot + 4) % 8;
    int compared = TWIN_SYMBOLS;
    bit ready = 1'b0;

    twin_sample.delete();
    for (int k = 0; k < 4096; k++)
      twin_sample.push_back({12'(random_range(-TWIN_LEVEL, TWIN_LEVEL)),
                             12'(random_range(-TWIN_LEVEL, TWIN_LEVEL))});
    for (int k = 4; k < 8; k++) release_packets.push_back(packet((release_slot + k) % 8, 0, TWIN_INCREMENT));
    pulse_reset(random_range(3, 40), release_slot, 1'b0);
    twin_from = first_taken_edge;
    for (int k = 4; k < 8; k++) begin
      int c = (release_slot + k) % 8;
      channel_twin[c] = 1'b1;
      twin_step[c] = 0;
      twin_watch[c] = 1'b1;
      twin_symbols[c].delete();
    end

    for (int k = 0; k < 60 && !ready; k++) begin
      wait_cycles(100);
      ready = 1'b1;
      for (int c = 0; c < 8; c++) if (twin_watch[c] && twin_symbols[c].size() < TWIN_SYMBOLS) ready = 1'b0;
    end
    for (int c = 0; c < 8; c++)
      if (twin_watch[c] && twin_symbols[c].size() < compared) compared = twin_symbols[c].size();
    if (compared < TWIN_SYMBOLS)
      fail($sformatf("twin channels delivered only %0d symbols each, expected %0d", compared, TWIN_SYMBOLS));
    for (int c = 0; c < 8; c++)
      if (twin_watch[c] && c != first_twin)
        for (int k = 0; k < compared; k++)
          if (twin_symbols[c][k] != twin_symbols[first_twin][k]) begin
            fail($sformatf("channel %0d%s delivered %h as symbol %0d after the reset, channel %0d %h, with the same INCREMENT and samples",
                           c, (c == eighth) ? " (first word eighth in the ring's first revolution)" : "",
                           twin_symbols[c][k], k, first_twin, twin_symbols[first_twin][k]));
            break;
          end
    $display("[%0.3f ns] first step: channels %0d to %0d (release at slot %0d) compared over %0d symbols", $realtime,
             first_twin, eighth, release_slot, compared);
    for (int c = 0; c < 8; c++) begin
      channel_twin[c] = 1'b0;
      twin_watch[c] = 1'b0;
    end
  endtask

  // The packet at the first edge that takes words sets channel 2 to 22, the one an edge earlier channel 5 to 21.
  task automatic check_probe();
    if (line_set.symbols[2] != 5'd22) fail("a packet at the first edge after reset that takes words had no effect");
    if (line_set.symbols[5] != 5'd24) fail("a packet presented before the first edge that takes words was used");
    send_config(2, 4, 24);
  endtask

  task automatic test_line_reset();
    start_traffic("workload", random_range(0, 7));
    wait_cycles(1000);
    stop_reference(0, 1'b0);
    stop_reference(1, 1'b1);
    wait_cycles(20);
    overflow_allowed = 8'hFF;
    pulse_reset(random_range(5, 30), random_range(0, 7), 1'b0);
    wait_cycles(17500);
    if (rises_after_release != 0) fail("line_clk_out ran while both references were stopped");
    start_reference(0);
    wait_cycles(random_range(0, 40));
    start_reference(1);
    wait_cycles(600);
    if (!status_seen) fail("no status word after the references started");
    else if (first_status_after_reset[15:8] != 8'hFF)
      fail($sformatf("first status word after the line reset carries overflow flags %h, expected ff",
                     first_status_after_reset[15:8]));
    wait_for_lock(256, 40000);
  endtask

  task automatic test_config();
    start_traffic("workload", random_range(0, 7));
    wait_for_lock(32, 32000);

    // Count and threshold changes
    send_config(0, 4, 23);
    wait_cycles(1000);
    send_config(1, 5, 200);
    wait_cycles(2000);
    send_config(1, 5, 26);
    send_config(0, 4, 24);
    wait_cycles(1000);

    // Packets in channel 4's slots
    for (int k = 0; k < 3; k++) begin
      send_config_in_slot(4, 4, 0, 16'hFEAA);
      wait_cycles(random_range(150, 300));
    end
    wait_cycles(500);

    // Unknown targets and indices, a STATUS clear with no error pending
    send_config(9, 4, 10);
    send_config(15, 4, 1);
    send_config(3, 12, 10);
    send_config(15, 8, 1);
    send_config(12, 0, 1);
    send_config(15, 1, 1);
    wait_cycles(1000);
    if (line_set.symbols[1] != 5'd24 || line_set.symbols[3] != 5'd24 || line_set.mode != 1'b0)
      fail("a packet with an unknown target or index changed a register");

    // Two writes to one register in consecutive cycles
    void'(schedule_packet(-1, packet(2, 4, 20)));
    send_config(2, 4, 22);
    wait_cycles(1000);
    if (line_set.symbols[2] != 5'd22) fail("the later of two consecutive writes did not win");
    send_config(2, 4, 24);
    wait_cycles(800);

    // Constellation changes while channel 3 is idle
    channel_hold[3] = 1'b1;
    wait_cycles(40);
    send_config(3, 3, 0);
    next_view[3] = 1;
    wait_cycles(40);
    channel_hold[3] = 1'b0;
    wait_cycles(2000);
    if (view[3] != 1) fail("channel 3 never delivered 64-QAM symbols");
    channel_hold[3] = 1'b1;
    wait_cycles(40);
    send_config(3, 3, 1);
    next_view[3] = 0;
    wait_cycles(40);
    channel_hold[3] = 1'b0;
    wait_cycles(2000);
    if (view[3] != 0) fail("channel 3 never returned to 256-QAM symbols");

    // Constellation changes on every other channel in turn
    // A channel sliced for 64-QAM keeps tracking 256-QAM input only for a short while, so each one
    // goes back as soon as its first 64-QAM symbols are out.
    for (int c = 0; c < 8; c++) begin
      if (c == 3) continue;
      for (int qam256 = 0; qam256 < 2; qam256++) begin
        channel_hold[c] = 1'b1;
        wait_cycles(40);
        send_config(c, 3, qam256);
        next_view[c] = 1 - qam256;
        wait_cycles(40);
        channel_hold[c] = 1'b0;
        if (qam256 == 0) begin
          for (int k = 0; k < 40 && view[c] != 1; k++) wait_cycles(50);
          if (view[c] != 1) fail($sformatf("channel %0d never delivered 64-QAM symbols", c));
        end
      end
    end
    wait_cycles(2000);
    for (int c = 0; c < 8; c++)
      if (view[c] != 0) fail($sformatf("channel %0d never returned to 256-QAM symbols", c));

    // Loop gains of idle channel 3 at zero shift, then back to their reset values
    // The packets go in channel 0's slots, because one in channel 3's slot would run its loops.
    channel_hold[3] = 1'b1;
    wait_cycles(40);
    send_config_in_slot(0, 3, 1, 16'h0000);
    send_config_in_slot(0, 3, 2, 16'h0000);
    wait_cycles(1500);
    send_config_in_slot(0, 3, 1, 16'h0093);
    send_config_in_slot(0, 3, 2, 16'h6383);
    wait_cycles(40);
    channel_hold[3] = 1'b0;
    wait_cycles(2000);
  endtask

  // The channelizer restart comes early, so the run still sees every channel through a whole new acquisition.
  task automatic test_slot_error();
    longint edge_index;
    start_traffic("workload", random_range(0, 7));
    wait_cycles(2500);

    // The channelizer restarts three words further on
    @(core_step);
    file_offset += 3;
    wait_cycles(100);
    if (realign_count != 1) fail("the channelizer restart did not realign the slot counter in the model");
    wait_cycles(800);
    send_config(15, 1, 1);
    wait_for_lock(32, 32000);

    // One mismatching slot, then STATUS clears the flag
    edge_index = core_edges + 3;
    overlay_slot[edge_index] = 3'(slot_of(edge_index) + 3);
    wait_edge(edge_index);
    wait_cycles(800);
    send_config(15, 1, 1);
    wait_cycles(800);

    // A mismatch after a STATUS write stays flagged, one before it is cleared
    edge_index = schedule_packet(-1, packet(15, 1, 1));
    overlay_slot[edge_index + 12] = 3'(slot_of(edge_index + 12) + 5);
    overlay_next = edge_index + 13;
    wait_edge(edge_index + 12);
    wait_cycles(800);
    edge_index = core_edges + 3;
    overlay_slot[edge_index] = 3'(slot_of(edge_index) + 1);
    overlay_packet[edge_index + 12] = packet(15, 1, 1);
    overlay_next = edge_index + 13;
    wait_edge(edge_index + 12);
    wait_for_lock(256, 8000);
  endtask

  // RESTART OF EVERY CHANNEL
  // The channelizer skips case word RESTART_WORD - 9, so the next eight words carry the slot after the
  // counter's and the eighth realigns it. Every channel then restarts ahead of case word RESTART_WORD with the
  // same samples as the reference model restarted at that cycle. The decisions may come out turned after the
  // restart, so the alignment search tries the four turns.
  localparam int RESTART_WORD = 20000;

  task automatic test_restart();
    start_traffic("loop_gains", 0);
    for (int c = 0; c < 8; c++) turn_search[c] = 1'b1;
    wait_for_position(RESTART_WORD - 10);
    for (int c = 0; c < 8; c++)
      if (!stream_locked[c]) fail($sformatf("channel %0d not aligned before the restart", c));
    file_offset += 1;
    wait_cycles(100);
    if (realign_count != 1) fail("the skipped word did not realign the slot counter in the model");
    wait_for_lock(256, 40000);
  endtask

  // OVERFLOW GUARD
  // With zero samples and INCREMENT 0xFFFF a channel strobes on every sample, so a burst of eight samples
  // makes two pairs at fixed places. A full FIFO gives one symbol a frame to the stuff slot, so a channel
  // bursts at most every third frame. Each burst then finds one free word and drops only its second pair.
  // x runs from the edge that takes a burst's last sample to the edge that launches the status word.
  // The drop follows that edge by a fixed number L of core cycles, so the status word carries it exactly
  // when x exceeds B = L core cycles plus two line cycles. The clear counts three core edges from the launch
  // and the drop lies on the same core grid, so at every phase the next status word repeats a carried drop
  // exactly when x - B is below 14 core cycles less two line cycles (13 for a guard of 15 cycles).
  typedef enum {GUARD_SEARCH, GUARD_MEASURE, GUARD_DONE} guard_step_t;
  typedef enum {BURST_BRACKET, BURST_KEPT, BURST_CLEARED} burst_kind_t;

  guard_step_t guard_step [8];
  real         guard_target [8];
  real         guard_not_carried [8];    // latest x whose drop the same frame's status word missed
  real         guard_carried [8];        // earliest x whose drop it carried
  longint      guard_last [8];
  int          guard_kept [8];
  int          guard_cleared [8];
  real         trial_x [8][$];
  longint      trial_frame [8][$];
  int          trial_result [8][$];      // bit 0: carried, bit 1: in the next status word, -1 while open

  real         guard_line_period = REF_A_PERIOD;
  string       guard_mode = "A";

  // x - B below which a guard of the given length repeats a carried drop
  function automatic real repeat_boundary(int cycles);
    return real'(cycles - 2) * core_period - 2.0 * guard_line_period;
  endfunction

  function automatic real kept_limit();
    return repeat_boundary(GUARD_CYCLES) - GUARD_MARGIN;
  endfunction

  function automatic real cleared_limit();
    return repeat_boundary(GUARD_CYCLES) + GUARD_MARGIN;
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // B lies between the latest missed and the earliest carried x, so a kept burst must also clear a guard
  // one cycle shorter from the carried side, and a cleared one must be kept by a guard one cycle longer.
  function automatic void guard_window(int c, burst_kind_t kind, output real low, output real high);
    real not_carried = guard_not_carried[c];
    real carried = guard_carried[c];
    real middle = (not_carried + carried) / 2.0;
    case (kind)
      BURST_KEPT: begin
        low = carried + repeat_boundary(GUARD_CYCLES - 1) + GUARD_MARGIN;
        high = not_carried + kept_limit();
      end
      BURST_CLEARED: begin
        low = carried + cleared_limit();
        high = not_carried + repeat_boundary(GUARD_CYCLES + 1) - GUARD_MARGIN;
      end
      default: begin
        low = middle - 0.375 * (carried - not_carried);
        high = middle + 0.375 * (carried - not_carried);
      end
    endcase
  endfunction

  function automatic bit guard_wanted(int c, burst_kind_t kind);
    bit kept_open = guard_kept[c] < GUARD_KEPT_BURSTS;
    bit cleared_open = guard_cleared[c] < 1;
    case (kind)
      BURST_KEPT: return kept_open;
      BURST_CLEARED: return cleared_open;
      default: return (kept_open || cleared_open) && guard_carried[c] - guard_not_carried[c] > GUARD_BRACKET;
    endcase
  endfunction

  // Channel c's slot edge nearest to the middle of a window, for a status word launched at a given time
  function automatic bit guard_lands(int c, realtime launch, real low, real high, output longint edge_index,
                                     output real x);
    int shift;
    edge_index = core_edges + longint'((launch - (low + high) / 2.0 - core_edge_time) / core_period + 0.5);
    shift = (c - slot_of(edge_index) + 8) % 8;
    if (shift >= 4) shift -= 8;
    edge_index += longint'(shift);
    x = launch - (core_edge_time + real'(edge_index - core_edges) * core_period);
    return x >= low && x <= high && edge_index - 8 * (GUARD_BURST - 1) >= core_edges + 3;
  endfunction

  function automatic void guard_burst(int c, longint frame, longint edge_index, real x, burst_kind_t kind);
    for (int k = 0; k < GUARD_BURST; k++) zero_edge[edge_index - 8 * k] = 1'b1;
    trial_x[c].push_back(x);
    trial_frame[c].push_back(frame);
    trial_result[c].push_back(-1);
    guard_last[c] = frame;
    if (kind == BURST_KEPT) guard_kept[c]++;
    if (kind == BURST_CLEARED) guard_cleared[c]++;
  endfunction

  function automatic void guard_schedule(longint frame);
    realtime launch = header_time[frame] + 4.0 * 65.0 * guard_line_period;
    for (int c = 0; c < 8; c++) begin
      real low;
      real high;
      real x;
      longint edge_index;
      bit placed = 1'b0;
      bit coming = 1'b0;
      if (guard_step[c] == GUARD_DONE || frame - guard_last[c] < GUARD_SPACING) continue;

      if (guard_step[c] == GUARD_SEARCH) begin
        if (guard_lands(c, launch, guard_target[c] - 35.0, guard_target[c] + 35.0, edge_index, x))
          guard_burst(c, frame, edge_index, x, BURST_BRACKET);
        continue;
      end

      // Kept and cleared windows
      // A frame is 394.48 core cycles in mode A and 501.60 in mode B, so the core edges return to almost the
      // same phase against the launch every second or fifth frame and a channel meets each window only every
      // few dozen frames. A bracket burst is held back when a window comes within the next two frames,
      // because it would block that window.
      for (int kind = BURST_KEPT; kind <= BURST_CLEARED && !placed; kind++) begin
        if (!guard_wanted(c, burst_kind_t'(kind))) continue;
        guard_window(c, burst_kind_t'(kind), low, high);
        if (guard_lands(c, launch, low, high, edge_index, x)) begin
          guard_burst(c, frame, edge_index, x, burst_kind_t'(kind));
          placed = 1'b1;
        end else begin
          for (int ahead = 1; ahead < GUARD_SPACING; ahead++) begin
            longint later_edge;
            real later_x;
            realtime later_launch = launch + real'(ahead) * 4.0 * real'(FRAME_WORDS) * guard_line_period;
            if (guard_lands(c, later_launch, low, high, later_edge, later_x)) coming = 1'b1;
          end
        end
      end

      // Narrower bracket
      if (placed || coming || !guard_wanted(c, BURST_BRACKET)) continue;
      guard_window(c, BURST_BRACKET, low, high);
      if (guard_lands(c, launch, low, high, edge_index, x)) guard_burst(c, frame, edge_index, x, BURST_BRACKET);
    end
  endfunction

  // A burst is judged once the status words of its frame and the two after it are in.
  function automatic void guard_evaluate();
    for (int c = 0; c < 8; c++) begin
      bit open = 1'b0;
      for (int k = 0; k < trial_x[c].size(); k++) begin
        longint frame = trial_frame[c][k];
        bit carried;
        bit repeated;
        if (trial_result[c][k] >= 0) continue;
        if (!status_overflow.exists(frame + 2)) begin
          open = 1'b1;
          continue;
        end
        if (!status_overflow.exists(frame) || !status_overflow.exists(frame + 1)) begin
          fail($sformatf("mode %s channel %0d: a status word after the burst at x %0.1f ns was lost", guard_mode, c,
                         trial_x[c][k]));
          trial_result[c][k] = 0;
          continue;
        end
        carried = status_overflow[frame][c];
        repeated = status_overflow[frame + 1][c];
        trial_result[c][k] = {30'd0, repeated, carried};
        if (!carried && !repeated)
          fail($sformatf("mode %s channel %0d: the pair dropped by the burst at x %0.1f ns was never reported",
                         guard_mode, c, trial_x[c][k]));
        if (status_overflow[frame + 2][c])
          fail($sformatf("mode %s channel %0d: overflow flag still set two status words after the burst at x %0.1f ns",
                         guard_mode, c, trial_x[c][k]));

        if (!carried && trial_x[c][k] > guard_not_carried[c]) guard_not_carried[c] = trial_x[c][k];
        if (carried && trial_x[c][k] < guard_carried[c]) guard_carried[c] = trial_x[c][k];
        if (guard_step[c] == GUARD_SEARCH) begin
          if (guard_carried[c] < UNBOUNDED && guard_not_carried[c] > -UNBOUNDED) guard_step[c] = GUARD_MEASURE;
          else guard_target[c] += carried ? -60.0 : 60.0;
        end
        if (guard_step[c] == GUARD_SEARCH && magnitude(guard_target[c]) > 1500.0) begin
          fail($sformatf("mode %s channel %0d: no burst within 1.5 us of the status word gave a drop on each side of it",
                         guard_mode, c));
          guard_step[c] = GUARD_DONE;
        end
      end
      if (guard_step[c] == GUARD_MEASURE && !open && !guard_wanted(c, BURST_KEPT) && !guard_wanted(c, BURST_CLEARED))
        guard_step[c] = GUARD_DONE;
    end
  endfunction

  function automatic string span_text(real low, real high);
    return (low > high) ? "nowhere in its window" : $sformatf("at %0.2f to %0.2f ns", low, high);
  endfunction

  // Each burst spans x - B from x less the earliest carried x to x less the latest missed x.
  function automatic void guard_judge(int c, inout real kept_low, inout real kept_high, inout real cleared_low,
                                      inout real cleared_high);
    real not_carried = guard_not_carried[c];
    real carried_first = guard_carried[c];
    real near_low = UNBOUNDED;
    real near_high = -UNBOUNDED;
    real beyond_low = UNBOUNDED;
    real beyond_high = -UNBOUNDED;
    int kept = 0;
    int cleared = 0;
    for (int k = 0; k < trial_x[c].size(); k++) begin
      real x = trial_x[c][k];
      real earliest = x - carried_first;
      real latest = x - not_carried;
      int result = trial_result[c][k];
      if (result < 0) continue;
      if (result[0] && x <= not_carried)
        fail($sformatf("mode %s channel %0d: a drop at x %0.1f ns was carried, one at %0.1f ns was not", guard_mode, c,
                       x, not_carried));
      if (result[0] && latest <= kept_limit()) begin
        if (!result[1])
          fail($sformatf("mode %s channel %0d: overflow flag cleared for a drop %0.1f to %0.1f ns after the carry boundary",
                         guard_mode, c, earliest, latest));
        else if (earliest >= repeat_boundary(GUARD_CYCLES - 1) + GUARD_MARGIN) begin
          kept++;
          if (earliest < near_low) near_low = earliest;
          if (latest > near_high) near_high = latest;
        end
      end
      if (result[0] && earliest >= cleared_limit()) begin
        if (result[1])
          fail($sformatf("mode %s channel %0d: overflow flag kept for a drop %0.1f to %0.1f ns after the carry boundary",
                         guard_mode, c, earliest, latest));
        else if (latest <= repeat_boundary(GUARD_CYCLES + 1) - GUARD_MARGIN) begin
          cleared++;
          if (earliest < beyond_low) beyond_low = earliest;
          if (latest > beyond_high) beyond_high = latest;
        end
      end
    end
    $display("mode %s channel %0d: drops carried from x %0.2f ns and missed at %0.2f ns, %0d bursts, reported twice %s and once %s after the carry boundary",
             guard_mode, c, carried_first, not_carried, trial_x[c].size(), span_text(near_low, near_high),
             span_text(beyond_low, beyond_high));
    if (kept < GUARD_KEPT_BURSTS || cleared < 1)
      fail($sformatf("mode %s channel %0d: overflow guard not measured (%0d reported twice, %0d once)", guard_mode, c,
                     kept, cleared));
    if (near_low < kept_low) kept_low = near_low;
    if (near_high > kept_high) kept_high = near_high;
    if (beyond_low < cleared_low) cleared_low = beyond_low;
    if (beyond_high > cleared_high) cleared_high = beyond_high;
  endfunction

  task automatic test_fifo_guard(bit mode_b);
    int packets = mode_b ? 32 : 24;
    longint first;
    longint frame;
    longint limit;
    longint bursts_from;
    longint frames_from;
    bit done;
    real latest_missed = -UNBOUNDED;
    real earliest_carried = UNBOUNDED;
    real kept_low = UNBOUNDED;
    real kept_high = -UNBOUNDED;
    real cleared_low = UNBOUNDED;
    real cleared_high = -UNBOUNDED;

    // Reset, then each channel's INCREMENT, N_c and T_c in its own first three slots and zeros from the fourth
    // The first packet lands on the first edge that takes words, so one channel starts in the ring's first
    // revolution and must behave as the others. For line mode B every channel also writes LINE_MODE in its
    // fourth slot, so that all eight still get the same words.
    guard_line_period = mode_b ? REF_B_PERIOD : REF_A_PERIOD;
    guard_mode = mode_b ? "B" : "A";
    header_time.delete();
    status_overflow.delete();
    run_limit_cycles = core_edges + (mode_b ? 150000 : 80000);
    rst_n = 1'b0;
    wait_cycles(12);
    @(core_step);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    first = core_edges + 2;
    for (int k = 0; k < packets; k++) begin
      int c = slot_of(first + longint'(k));
      overlay_packet[first + longint'(k)] = (k < 8) ? packet(c, 0, 16'hFFFF) : (k < 16) ? packet(c, 4, 0) :
                                            (k < 24) ? packet(c, 5, 1024) : packet(15, 0, 1);
    end
    overlay_next = first + longint'(packets);
    wait_edge(first + longint'(packets) - 2);
    overflow_allowed = 8'hFF;
    overflow_seen = '0;
    guard_active = 1'b1;
    for (int c = 0; c < 8; c++) fill_valid[c] = 1'b0;

    // Fill every FIFO, ending on a whole revolution so that every channel gets the same samples
    zero_from = first + longint'(packets);
    zero_until = longint'(UNBOUNDED);
    limit = core_edges + 24000;
    while (overflow_seen != 8'hFF && core_edges < limit) wait_cycles(100);
    zero_until = zero_from + 8 * ((core_edges + 3 - zero_from + 7) / 8);
    if (overflow_seen != 8'hFF) fail($sformatf("overflow seen only on channels %b with zero samples", overflow_seen));

    // Bursts
    for (int c = 0; c < 8; c++) begin
      guard_step[c] = GUARD_SEARCH;
      guard_target[c] = 0.0;
      guard_not_carried[c] = -UNBOUNDED;
      guard_carried[c] = UNBOUNDED;
      guard_last[c] = headers_seen;
      guard_kept[c] = 0;
      guard_cleared[c] = 0;
      trial_x[c].delete();
      trial_frame[c].delete();
      trial_result[c].delete();
    end
    frame = headers_seen;
    frames_from = frame;
    bursts_from = core_edges;
    limit = core_edges + (mode_b ? 110000 : 50000);
    do begin
      wait (headers_seen > frame);
      frame = headers_seen;
      guard_evaluate();
      guard_schedule(frame);
      done = 1'b1;
      for (int c = 0; c < 8; c++) if (guard_step[c] != GUARD_DONE) done = 1'b0;
    end while (!done && core_edges < limit);
    for (int c = 0; c < 8; c++) begin
      guard_judge(c, kept_low, kept_high, cleared_low, cleared_high);
      if (guard_not_carried[c] > latest_missed) latest_missed = guard_not_carried[c];
      if (guard_carried[c] < earliest_carried) earliest_carried = guard_carried[c];
    end
    $display("mode %s overflow guard measured in %0d frames, %0d core cycles", guard_mode, frame - frames_from,
             core_edges - bursts_from);
    if (kept_low <= kept_high && cleared_low <= cleared_high)
      $display("mode %s overflow guard margins: %0.2f and %0.2f ns to the %0d-cycle boundary (%0.2f ns), %0.2f ns to the %0d-cycle one and %0.2f ns to the %0d-cycle one",
               guard_mode, repeat_boundary(GUARD_CYCLES) - kept_high, cleared_low - repeat_boundary(GUARD_CYCLES),
               GUARD_CYCLES, repeat_boundary(GUARD_CYCLES), kept_low - repeat_boundary(GUARD_CYCLES - 1), GUARD_CYCLES - 1,
               repeat_boundary(GUARD_CYCLES + 1) - cleared_high, GUARD_CYCLES + 1);

    // Every channel had the same words in its own slots, so its drops lie at the same place after its bursts
    if (latest_missed >= earliest_carried)
      fail($sformatf("mode %s: channels with the same samples differ in when their drops reach the status word (missed at %0.1f ns, carried at %0.1f ns)",
                     guard_mode, latest_missed, earliest_carried));

    // The zero samples are not case data, so the symbol estimates start again
    zero_edge.delete();
    for (int c = 0; c < 8; c++) channel_words[c] = 0;
    guard_active = 1'b0;
    overflow_allowed = '0;
  endtask

  task automatic test_fifo();
    int first_gaps = 0;
    test_fifo_guard(1'b0);
    test_fifo_guard(1'b1);
    start_traffic("workload", random_range(0, 7));
    wait_for_lock(32, 32000);

    // Too many symbols per frame
    underflow_seen = '0;
    configure_line(0, 31, 33);
    wait_cycles(2000);
    if (underflow_seen != 8'hFF) fail($sformatf("underflow seen only on channels %b with N 31 in mode A", underflow_seen));

    // Too few: every FIFO fills and drops pairs
    overflow_allowed = 8'hFF;
    overflow_seen = '0;
    configure_line(0, 0, 1024);
    for (int k = 0; k < 180 && overflow_seen != 8'hFF; k++) wait_cycles(100);
    if (overflow_seen != 8'hFF) fail($sformatf("overflow seen only on channels %b with N 0", overflow_seen));

    // Drain at 31 a frame until the dropped pairs come out, while the flags must stay clear
    for (int c = 0; c < 8; c++) first_gaps += int'(gaps[c]);
    configure_line(0, 31, 33);
    wait_cycles(1200);
    overflow_allowed = '0;
    for (int k = 0; k < 160; k++) begin
      int total = 0;
      for (int c = 0; c < 8; c++) total += int'(gaps[c]);
      if (total >= first_gaps + 8) break;
      wait_cycles(100);
    end
    begin
      string missing = "";
      for (int c = 0; c < 8; c++) if (gaps[c] == 0) missing = {missing, $sformatf(" %0d", c)};
      if (missing != "") fail($sformatf("no dropped pairs delivered on channels%s", missing));
    end

    // Right again
    configure_line(0, 24, 26);
    wait_cycles(2000);
  endtask

  // ANY START PHASE
  // A channel may lock turned by a multiple of 90 degrees, so theta follows its carrier phase less that
  // turn. The carrier phase at symbol k is the start phase plus the offset times k symbol periods.
  localparam int PHASES_CYCLES = 285000;
  localparam int PROBE_CHANNEL = 6;
  localparam int PROBE_SAMPLE = -136;
  localparam byte unsigned PROBE_SYMBOL = 8'h7C;
  localparam logic [15:0] PROBE_GAIN = 16'h63F3;        // integral shift 15
  localparam real CROSSING_MARGIN = 3.0;

  real     theta_low [8];
  real     theta_high [8];
  longint  quadrant_symbols [8][4];

  function automatic real carrier_theta(int c, int index);
    return generated_phase[c] + 360.0 * generated_offset[c] * real'(index) / SYMBOL_RATE - 90.0 * real'(turn[c]);
  endfunction

  function automatic void note_theta(int c, int index);
    real theta = carrier_theta(c, index);
    real wrapped = theta - 360.0 * $floor(theta / 360.0);
    if (theta < theta_low[c]) theta_low[c] = theta;
    if (theta > theta_high[c]) theta_high[c] = theta;
    quadrant_symbols[c][int'($floor(wrapped / 90.0)) % 4]++;
  endfunction

  // Judged symbols on both sides of a quarter turn where the cosine changes sign
  function automatic bit theta_crosses(int c, real boundary);
    for (int k = -2; k <= 2; k++)
      if (theta_low[c] <= boundary + 360.0 * real'(k) - CROSSING_MARGIN &&
          theta_high[c] >= boundary + 360.0 * real'(k) + CROSSING_MARGIN) return 1'b1;
    return 1'b0;
  endfunction

  // Channels 0 to 3 start within a few degrees of 45, 135, 225 and 315 degrees and channel 7 near 90, with
  // offsets below 100 Hz. Channels 4 and 5 start 8 degrees off and run 100 Hz off, so that theta crosses
  // 90 and 270 degrees after about 2.3 ms of tracking. Even channels are 256-QAM, odd ones 64-QAM.
  //
  // Channel 6 repeats the sample (-136, 0). For any u its interpolant lies between -133.6 and -133.9 LSB,
  // so the gain rises to its limit of 4.0 and z starts near (-535, 0), at levels 5 and 8 (0x7C). Tracking
  // turns theta until z lies along that point, (-640, 128), at atan(1/5) = 11.31 degrees, where z_I is
  // -524.1 to -525.1 LSB and 12 LSB inside its region. Every decision after acquisition is therefore 0x7C.
  // The channel's carrier loop runs with the weakest integral term, because theta must come to rest from
  // one side. An overshoot of 3 degrees would turn z_I past -512 and settle on the next point, (-384, 128).
  task automatic test_phases();
    real phase [8] = '{42.0, 137.0, 223.0, 316.0, 8.0, -8.0, 0.0, 95.0};
    real offset [8] = '{40.0, -50.0, 70.0, -30.0, 100.0, -100.0, 0.0, 20.0};
    real level [8] = '{1000.0, 1060.0, 960.0, 1100.0, 1020.0, 940.0, 0.0, 1080.0};
    string quadrants = "";
    bit crossed_90 = 1'b0;
    bit crossed_270 = 1'b0;

    build_pulse_table();
    for (int c = 0; c < 8; c++) begin
      if (c == PROBE_CHANNEL) setup_fixed(c, PROBE_SAMPLE, 0, PROBE_SYMBOL);
      else setup_generated(c, c % 2 == 0, level[c], phase[c], offset[c], random_fraction());
      turn_search[c] = c != PROBE_CHANNEL;
      theta_low[c] = UNBOUNDED;
      theta_high[c] = -UNBOUNDED;
      for (int q = 0; q < 4; q++) quadrant_symbols[c][q] = 0;
    end
    stream_generated = 1'b1;
    first_slot = 0;
    sample_count = PHASES_CYCLES;
    rst_n = 1'b0;
    wait_cycles(12);
    @(core_step);
    stream_base = core_edges + 3;
    run_limit_cycles = stream_base + longint'(sample_count) + 500;
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    // CONSTELLATION in the first slot of each 64-QAM channel, CARRIER_GAIN in the fixed channel's
    for (int c = 1; c < 8; c += 2) void'(schedule_packet(c, packet(c, 3, 0)));
    void'(schedule_packet(PROBE_CHANNEL, packet(PROBE_CHANNEL, 2, PROBE_GAIN)));
    wait_for_position(PHASES_CYCLES - 200);

    flush_streams();
    for (int c = 0; c < 8; c++)
      if (turn_search[c] && settled_checked[c] == 0) begin
        $display("channel %0d: start %0.1f degrees, %0.1f Hz, no symbol judged", c, generated_phase[c],
                 generated_offset[c]);
      end else if (turn_search[c]) begin
        $display("channel %0d: start %0.1f degrees, %0.1f Hz, turned by %0d degrees, theta %0.1f to %0.1f degrees over %0d judged symbols (%0d %0d %0d %0d by quadrant)",
                 c, generated_phase[c], generated_offset[c], 90 * turn[c], theta_low[c], theta_high[c],
                 settled_checked[c], quadrant_symbols[c][0], quadrant_symbols[c][1], quadrant_symbols[c][2],
                 quadrant_symbols[c][3]);
        if (theta_crosses(c, 90.0)) crossed_90 = 1'b1;
        if (theta_crosses(c, 270.0)) crossed_270 = 1'b1;
      end
    for (int q = 0; q < 4; q++) begin
      longint total = 0;
      for (int c = 0; c < 8; c++) total += quadrant_symbols[c][q];
      if (total < longint'(min_checked)) quadrants = {quadrants, $sformatf(" %0d", q)};
    end
    if (quadrants != "") fail($sformatf("theta was in quadrants%s for fewer than %0d judged symbols", quadrants, min_checked));
    if (!crossed_90 || !crossed_270)
      fail($sformatf("no channel was judged while theta crossed %s degrees", !crossed_90 ? "90" : "270"));
  endtask

  // Channels away from the reset INCREMENT decide correctly only with their own RECIPROCAL, so the case must carry it
  task automatic test_mixed();
    start_traffic("mixed", 0);
    wait_for_stream_end(8);

    for (int c = 0; c < 8; c++)
      if (increment[c] != 32'hFEAA) begin
        int wanted = int'(((64'd1 << 31) + 64'(increment[c] / 2)) / 64'(increment[c]));
        if (wanted > 32'hFFFF) wanted = 32'hFFFF;
        if (reciprocal[c] != wanted)
          fail($sformatf("channel %0d has INCREMENT %h and RECIPROCAL %h, expected %h", c, 16'(increment[c]),
                         16'(reciprocal[c]), 16'(wanted)));
        else
          $display("channel %0d runs with INCREMENT %h and RECIPROCAL %h", c, 16'(increment[c]), 16'(reciprocal[c]));
      end
  endtask

  // INCREMENT WRITTEN TO AN IDLE CHANNEL
  // Six channels are idle after a reset and then get the same samples in their own slots. The first two
  // words taken give two of them INCREMENT 0xD000, and packets 48 cycles later give it to two more, well
  // after their ring positions' first revolution. The last two get it between their first and second
  // words. Every packet goes in one of the two slots that carry the workload, so the six see the same words.
  task automatic test_increment();
    int release_slot;
    int early [2];
    int late [2];
    int between [2];
    longint hold_end;
    int compared = TWIN_SYMBOLS;
    bit ready = 1'b0;

    start_traffic("workload", random_range(0, 7));
    wait_cycles(200);
    release_slot = random_range(0, 7);
    for (int k = 0; k < 2; k++) begin
      early[k] = (release_slot + 2 + k) % 8;
      late[k] = (release_slot + 4 + k) % 8;
      between[k] = (release_slot + 6 + k) % 8;
    end
    for (int k = 2; k < 8; k++) channel_hold[(release_slot + k) % 8] = 1'b1;

    // Packets at fixed edges from the first word taken, each in slot release_slot or the one after
    for (int k = 0; k < 2; k++) release_packets.push_back(packet(early[k], 0, TWIN_INCREMENT));
    pulse_reset(random_range(3, 40), release_slot, 1'b0);
    hold_end = first_taken_edge + 64;
    for (int k = 0; k < 2; k++) begin
      overlay_packet[first_taken_edge + 48 + k] = packet(late[k], 0, TWIN_INCREMENT);
      overlay_packet[hold_end + 8 + k] = packet(between[k], 0, TWIN_INCREMENT);
    end

    // Same samples from the end of the hold, so the first words come at hold_end + 2 to hold_end + 7
    twin_sample.delete();
    for (int k = 0; k < 4096; k++)
      twin_sample.push_back({12'(random_range(-TWIN_LEVEL, TWIN_LEVEL)),
                             12'(random_range(-TWIN_LEVEL, TWIN_LEVEL))});
    twin_from = hold_end;
    for (int k = 2; k < 8; k++) begin
      int c = (release_slot + k) % 8;
      channel_twin[c] = 1'b1;
      twin_step[c] = 0;
      twin_watch[c] = 1'b1;
      twin_symbols[c].delete();
    end
    wait_edge(hold_end);
    for (int c = 0; c < 8; c++) channel_hold[c] = 1'b0;

    for (int k = 0; k < 60 && !ready; k++) begin
      wait_cycles(100);
      ready = 1'b1;
      for (int c = 0; c < 8; c++) if (twin_watch[c] && twin_symbols[c].size() < TWIN_SYMBOLS) ready = 1'b0;
    end
    for (int c = 0; c < 8; c++)
      if (twin_watch[c] && twin_symbols[c].size() < compared) compared = twin_symbols[c].size();
    if (compared < TWIN_SYMBOLS)
      fail($sformatf("idle channels delivered only %0d symbols each, expected %0d", compared, TWIN_SYMBOLS));
    $display("[%0.3f ns] INCREMENT %h: channels %0d and %0d written first, %0d and %0d 48 cycles later, %0d and %0d between their first two words",
             $realtime, TWIN_INCREMENT, early[0], early[1], late[0], late[1], between[0], between[1]);
    for (int c = 0; c < 8; c++)
      if (twin_watch[c] && compared > 0)
        $display("channel %0d first symbols %h %h %h %h", c, twin_symbols[c][0], twin_symbols[c][1],
                 twin_symbols[c][2], twin_symbols[c][3]);

    // w takes INCREMENT in the first revolution and then only at a symbol interpolant, so the late pair
    // and the pair written between its first two words step their first symbol with 0xFEAA alike
    check_same_symbols(early[1], early[0], compared, "written with the first words");
    check_same_symbols(late[0], between[0], compared, "written 48 cycles later");
    check_same_symbols(late[1], between[0], compared, "written 48 cycles later");
    check_same_symbols(between[1], between[0], compared, "written between its first two words");

    for (int c = 0; c < 8; c++) begin
      channel_twin[c] = 1'b0;
      twin_watch[c] = 1'b0;
    end
    pulse_reset(random_range(3, 40), random_range(0, 7), 1'b0);
    wait_for_lock(256, 40000);
  endtask

  function automatic void check_same_symbols(int c, int reference, int count, string how);
    for (int k = 0; k < count; k++)
      if (twin_symbols[c][k] != twin_symbols[reference][k]) begin
        fail($sformatf("channel %0d (%s) delivered %h as symbol %0d after the reset, channel %0d %h, with the same INCREMENT and samples",
                       c, how, twin_symbols[c][k], k, reference, twin_symbols[reference][k]));
        return;
      end
  endfunction

  // WEAK DRAW
  // Each channel of the case is a draw of the model's acquisition sweep at 4.0 Msym/s, started away from a
  // quarter turn, so every channel may lock turned and the turn is searched.
  task automatic test_weak_draw();
    for (int c = 0; c < 8; c++) turn_search[c] = 1'b1;
    start_traffic("weak_draw", 0);
    wait_for_stream_end(8);
  endtask

  // HAND-OVER DRAW
  // Channels drawn at random within the input conditions, each with its data and noise, among them those that
  // end acquisition with theta or the gain a few percent off, so that decision-directed loops that take every
  // symbol hold a false zero. Every channel must align within the acquisition window and decide every symbol
  // correctly from there to the end of its samples. The channels at 3/5 of the full sample rate end near the
  // window's end, so for them the test is the alignment.
  task automatic test_handover_draw();
    for (int c = 0; c < 8; c++) turn_search[c] = 1'b1;
    start_traffic("handover_draw", 0);
    wait_for_stream_end(8);
  endtask

  // LATE SLIP
  // Every channel keeps the reset registers, and its first two words rewrite the next channel's rate registers
  // with the same values. A slip test without a margin slips channels 1, 3, 5 and 7 late in the window with the
  // strobes already near the symbols. Channels 0, 2, 4 and 6 start near a symbol centre, so a slip taken before
  // the end of a block leaves them at the unstable point.
  task automatic test_late_slip();
    for (int c = 0; c < 8; c++) turn_search[c] = 1'b1;
    start_traffic("late_slip", 0);
    wait_for_stream_end(8);
  endtask

  // SETTLED DRAW
  // Every channel is a 256-QAM draw at 0xCEB4 whose Gardner self-noise moves a settled timing loop at the
  // reset gains by a few percent of a symbol. Its only repeated samples are its first two words, so every
  // decision after the acquisition window is judged with no excuse.
  // Once the samples end, a FIFO keeps fewer than N_c (24) symbols, because it then sends underflow fields.
  // With the interpolator's delay and an unfinished pair, up to SETTLED_TAIL symbols are never delivered.
  localparam int SETTLED_DRAIN_CYCLES = 1000;
  localparam int SETTLED_TAIL = 32;

  task automatic test_settled_draw();
    for (int c = 0; c < 8; c++) turn_search[c] = 1'b1;
    start_traffic("settled_draw", 0);
    run_limit_cycles += SETTLED_DRAIN_CYCLES;
    wait_for_stream_end(0);
    wait_cycles(SETTLED_DRAIN_CYCLES);
    flush_streams();
    for (int c = 0; c < 8; c++)
      if (stream_position[c] < estimated_symbol(c) - SETTLED_TAIL)
        fail($sformatf("channel %0d judged to symbol %0d of about %0d", c, stream_position[c], estimated_symbol(c)));
  endtask

  // WORDS IN A LOCKED CHANNEL'S SLOT
  // Each group of words goes where the Gardner errors of the interpolants over its repeats, taken from the
  // interface note's interpolator on the coming samples, add up to the largest proportional step. A timing
  // loop that takes those errors is moved most there, and one that leaves them out is not moved at all.
  localparam int WORDS_CYCLES = 120000;
  localparam int WORDS_LAST = 112000;    // cycle of the stream after which no more words are placed
  localparam int WORDS_SPACING = 100;
  localparam int WORDS_LEAD = 4;         // symbols between the schedule and a group's first word
  localparam int WORDS_SEARCH = 8;       // symbols searched for the largest timing kick
  localparam int WORDS_GROUPS = 30;      // fewest groups of words a channel must get

  function automatic int reciprocal_of(int value);
    int wanted = int'(((64'd1 << 31) + 64'(value / 2)) / 64'(value));
    return (wanted > 32'hFFFF) ? 32'hFFFF : wanted;
  endfunction

  function automatic int symbol_at_step(int c, longint step);
    return int'($floor(real'(step) * generated_rate[c] / SAMPLE_RATE + generated_timing[c]));
  endfunction

  // Interpolant of the interface note at position p in channel c's steps, over the samples as the channel
  // holds them with every step in repeats replaced by the sample before it. tainted is set when the history
  // holds such a step.
  function automatic void word_interpolant(int c, real p, longint repeats [$], output real value_i,
                                           output real value_q, output bit tainted);
    longint strobe = longint'($ceil(p)) + 2;
    real u = p - real'(strobe - 3) - 0.5;
    real x_i [6];
    real x_q [6];
    real s1, s2, s3, d1, d2, d3;
    real c0, c1, c2, c3;
    tainted = 1'b0;
    for (int k = 0; k < 6; k++) begin
      longint step = strobe - 5 + longint'(k);
      logic [23:0] word;
      foreach (repeats[j]) if (repeats[j] == strobe - 5 + longint'(k)) tainted = 1'b1;
      for (int j = repeats.size() - 1; j >= 0; j--) if (repeats[j] == step) step--;
      word = generated_sample_at(c, step);
      x_i[k] = real'($signed(word[23:12]));
      x_q[k] = real'($signed(word[11:0]));
    end
    for (int axis = 0; axis < 2; axis++) begin
      real x [6];
      for (int k = 0; k < 6; k++) x[k] = (axis == 0) ? x_i[k] : x_q[k];
      s1 = x[2] + x[3];
      d1 = x[3] - x[2];
      s2 = x[1] + x[4];
      d2 = x[4] - x[1];
      s3 = x[0] + x[5];
      d3 = x[5] - x[0];
      c0 = 152.0 * s1 - 32.0 * s2 + 6.0 * s3;
      c1 = 304.0 * d1 - 21.0 * d2 + 2.0 * d3;
      c2 = -104.0 * s1 + 128.0 * s2 - 25.0 * s3;
      c3 = -208.0 * d1 + 84.0 * d2 - 9.0 * d3;
      if (axis == 0) value_i = (((c3 * u + c2) * u + c1) * u + c0) / 256.0;
      else value_q = (((c3 * u + c2) * u + c1) * u + c0) / 256.0;
    end
  endfunction

  function automatic real gardner_operand(real value);
    real rounded = $floor(value / 16.0 + 0.5);
    return (rounded > 127.0) ? 127.0 : (rounded < -128.0) ? -128.0 : rounded;
  endfunction

  // Sum of the proportional steps, at the reset kp of 3, that the Gardner errors over the repeats would give
  function automatic real timing_kick(int c, longint repeats [$], int increment_value);
    real spacing = SAMPLE_RATE / generated_rate[c];
    real room = real'(32'h10000 - increment_value);
    int  first = symbol_at_step(c, repeats[0]) - 2;
    real total = 0.0;
    for (int k = first; k < first + 8; k++) begin
      real symbol_i, symbol_q, previous_i, previous_q, middle_i, middle_q;
      bit  symbol_tainted, previous_tainted, middle_tainted;
      word_interpolant(c, centre_step(c, k), repeats, symbol_i, symbol_q, symbol_tainted);
      word_interpolant(c, centre_step(c, k - 1), repeats, previous_i, previous_q, previous_tainted);
      word_interpolant(c, centre_step(c, k) - spacing / 2.0, repeats, middle_i, middle_q, middle_tainted);
      if (symbol_tainted || previous_tainted || middle_tainted) begin
        real error = gardner_operand(middle_i) * (gardner_operand(symbol_i) - gardner_operand(previous_i)) +
                     gardner_operand(middle_q) * (gardner_operand(symbol_q) - gardner_operand(previous_q));
        real step = $floor(error / 8.0);
        total += (step > room) ? room : (step < -room) ? -room : step;
      end
    end
    return (total < 0.0) ? -total : total;
  endfunction

  // Schedules channel c's next group of words a few symbols ahead and returns the step of its last word
  function automatic longint place_words(int c, int group, int increment_value);
    int pattern [3][3] = '{'{0, 1, -1}, '{0, 3, -1}, '{0, 2, 5}};
    int shape = group % 3;
    real spacing = SAMPLE_RATE / generated_rate[c];
    int target = symbol_at_step(c, (core_edges - stream_base) / 8 + 1) + WORDS_LEAD;
    longint base = longint'($ceil((real'(target) - generated_timing[c]) * spacing));
    longint first = base;
    longint last;
    real best = -1.0;
    for (longint candidate = base; candidate < base + longint'(WORDS_SEARCH * spacing); candidate++) begin
      longint repeats [$];
      real kick;
      for (int k = 0; k < 3 && pattern[shape][k] >= 0; k++) repeats.push_back(candidate + longint'(pattern[shape][k]));
      kick = timing_kick(c, repeats, increment_value);
      if (kick > best) begin
        best = kick;
        first = candidate;
      end
    end
    for (int k = 0; k < 3 && pattern[shape][k] >= 0; k++) begin
      longint edge_index;
      last = first + longint'(pattern[shape][k]);
      edge_index = stream_base + 8 * last + longint'(c);
      if (overlay_packet.exists(edge_index)) fail($sformatf("two packets for edge %0d", edge_index));
      overlay_packet[edge_index] = (k == 0) ? packet(c, 0, increment_value) :
                                   (k == 1) ? packet(c, 6, reciprocal_of(increment_value)) : packet(c, 3, 1);
    end
    return last;
  endfunction

  task automatic test_slot_words();
    int  increment_value [8] = '{'hFEAA, 'hF000, 'hC3E5, 'hE783, 'hDB3F, 'hC000, 'hD555, 'hCCCD};
    real level [8] = '{920.0, 1130.0, 920.0, 1130.0, 1130.0, 920.0, 1130.0, 920.0};
    real phase [8] = '{17.0, 62.0, 151.0, 199.0, 106.0, 244.0, 288.0, 333.0};
    real offset [8] = '{100.0, -100.0, 95.0, -90.0, -76.0, 100.0, -100.0, 80.0};
    real ppm [8] = '{-99.0, 99.0, 99.0, -99.0, 99.0, -99.0, 99.0, -99.0};
    int  next_start [8];
    int  groups [8];
    longint limit;
    bit  ready;

    build_pulse_table();
    for (int c = 0; c < 8; c++) begin
      setup_generated(c, 1'b1, level[c], phase[c], offset[c], random_fraction());
      set_generated_rate(c, increment_value[c], ppm[c]);
      turn_search[c] = 1'b1;
    end
    stream_generated = 1'b1;
    first_slot = 0;
    sample_count = WORDS_CYCLES;
    rst_n = 1'b0;
    wait_cycles(12);
    @(core_step);
    stream_base = core_edges + 3;
    run_limit_cycles = stream_base + longint'(sample_count) + 500;

    // INCREMENT in each channel's first slot, RECIPROCAL in its second
    for (int c = 0; c < 8; c++) begin
      overlay_packet[stream_base + c] = packet(c, 0, increment_value[c]);
      overlay_packet[stream_base + 8 + c] = packet(c, 6, reciprocal_of(increment_value[c]));
    end
    overlay_next = stream_base + 16;
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    exact_repeats = 1'b1;
    wait_for_lock(32, 48000);

    // Line set
    for (int c = 0; c < 8; c++) next_start[c] = repeat_step[c].size();
    configure_line(0, 24, 26);
    for (int c = 0; c < 8; c++) begin
      $display("[%0.3f ns] line set: channel %0d words at steps %0d to %0d", $realtime, c, repeat_step[c][next_start[c]],
               repeat_step[c][repeat_step[c].size() - 1]);
      next_start[c] = symbol_at_step(c, repeat_step[c][repeat_step[c].size() - 1]) + WORDS_SPACING;
      groups[c] = 0;
    end

    // Rewritten rate registers, each channel at its own pace
    while (core_edges - stream_base < WORDS_LAST) begin
      wait_cycles(16);
      for (int c = 0; c < 8; c++)
        if (symbol_at_step(c, (core_edges - stream_base) / 8 + 1) + WORDS_LEAD >= next_start[c]) begin
          next_start[c] = symbol_at_step(c, place_words(c, groups[c], increment_value[c])) + WORDS_SPACING;
          groups[c]++;
        end
    end

    // Every channel judged to WORDS_SPACING symbols after its last words
    limit = core_edges + 6000;
    do begin
      wait_cycles(100);
      ready = 1'b1;
      for (int c = 0; c < 8; c++) if (!stream_locked[c] || stream_position[c] < next_start[c]) ready = 1'b0;
    end while (!ready && core_edges < limit);
    for (int c = 0; c < 8; c++) begin
      if (!stream_locked[c] || stream_position[c] < next_start[c])
        fail($sformatf("channel %0d judged only to symbol %0d, expected %0d after its last words", c, stream_position[c],
                       next_start[c]));
      if (groups[c] < WORDS_GROUPS)
        fail($sformatf("channel %0d got %0d groups of words, expected %0d", c, groups[c], WORDS_GROUPS));
      $display("channel %0d: INCREMENT %h, %0d groups of words and %0d repeated samples after acquisition, %0d wrong symbols excused, %0d not%s",
               c, 16'(increment_value[c]), groups[c] + 1, repeat_step[c].size() - 2, disturbed[c], unexplained[c],
               (late_first[c] < 0.0) ? "" : $sformatf(" (%0.1f to %0.1f symbols after a repeated sample)",
                                                      late_first[c], late_last[c]));
    end
  endtask

  // INCREMENT TRIMS OF LOCKED CHANNELS
  // Each trim sets INCREMENT alternately to the lowest and the highest value whose rate lies within
  // TRIM_PPM of the sent rate, so every step is nearly 200 ppm while the registers stay within the
  // conditions. A loop that takes the step as a rate error drifts most when the steps come a few hundred
  // symbols apart, and faster alternation averages the drift out.
  localparam int  TRIM_CYCLES = 68000;
  localparam int  TRIM_FIRST = 1600;     // symbol of each channel's first trim
  localparam int  TRIM_SPACING = 500;
  localparam int  TRIM_COUNT = 4;
  localparam int  TRIM_JUDGED = 300;     // symbols judged after a channel's last trim
  localparam real TRIM_PPM = 99.0;

  task automatic test_trims();
    int  increment_value [8] = '{'hFEAA, 'hF000, 'hE783, 'hDB3F, 'hFEAA, 'hD555, 'hF555, 'hE000};
    real level [8] = '{920.0, 1130.0, 920.0, 1010.0, 1130.0, 960.0, 920.0, 1080.0};
    real phase [8] = '{47.9, 121.0, 208.0, 302.0, 12.0, 166.0, 255.0, 341.0};
    real offset [8] = '{69.8, -100.0, 40.0, -65.0, 100.0, -20.0, 85.0, -90.0};
    real ppm [8] = '{0.0, -50.0, 40.0, -80.0, -60.0, -30.0, 90.0, -95.0};
    int  low [8];
    int  high [8];
    int  trims [8];
    int  next_trim [8];
    bit  placing;
    bit  ready;

    build_pulse_table();
    for (int c = 0; c < 8; c++) begin
      real sent = real'(increment_value[c]) * (1.0 + ppm[c] * 1.0e-6);
      setup_generated(c, 1'b1, level[c], phase[c], offset[c], random_fraction());
      set_generated_rate(c, increment_value[c], ppm[c]);
      turn_search[c] = 1'b1;
      low[c] = int'($ceil(sent * (1.0 - TRIM_PPM * 1.0e-6)));
      high[c] = int'($floor(sent * (1.0 + TRIM_PPM * 1.0e-6)));
      trims[c] = 0;
      next_trim[c] = TRIM_FIRST;
    end
    stream_generated = 1'b1;
    first_slot = 0;
    sample_count = TRIM_CYCLES;
    rst_n = 1'b0;
    wait_cycles(12);
    @(core_step);
    stream_base = core_edges + 3;
    run_limit_cycles = stream_base + longint'(sample_count) + 500;

    // INCREMENT in each channel's first slot, RECIPROCAL in its second
    for (int c = 0; c < 8; c++) begin
      overlay_packet[stream_base + c] = packet(c, 0, increment_value[c]);
      overlay_packet[stream_base + 8 + c] = packet(c, 6, reciprocal_of(increment_value[c]));
    end
    overlay_next = stream_base + 16;
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    exact_repeats = 1'b1;

    // Trims in the next two slots that carry words, whichever channels own them. The random wait spreads the
    // words over the slots.
    do begin
      wait_cycles(random_range(9, 23));
      placing = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (trims[c] < TRIM_COUNT && symbol_at_step(c, (core_edges - stream_base) / 8 + 1) >= next_trim[c]) begin
          int value = (trims[c] % 2 == 0) ? low[c] : high[c];
          void'(schedule_packet(-1, packet(c, 0, value)));
          void'(schedule_packet(-1, packet(c, 6, reciprocal_of(value))));
          trims[c]++;
          next_trim[c] += TRIM_SPACING;
        end
        if (trims[c] < TRIM_COUNT) placing = 1'b1;
      end
    end while (placing && !stream_exhausted());

    // Every channel judged to TRIM_JUDGED symbols after its last trim
    do begin
      wait_cycles(100);
      ready = 1'b1;
      for (int c = 0; c < 8; c++)
        if (!stream_locked[c] || stream_position[c] < next_trim[c] - TRIM_SPACING + TRIM_JUDGED) ready = 1'b0;
    end while (!ready && !stream_exhausted());
    for (int c = 0; c < 8; c++) begin
      if (trims[c] < TRIM_COUNT)
        fail($sformatf("channel %0d got %0d trims, expected %0d", c, trims[c], TRIM_COUNT));
      else if (!stream_locked[c] || stream_position[c] < next_trim[c] - TRIM_SPACING + TRIM_JUDGED)
        fail($sformatf("channel %0d judged only to symbol %0d, expected %0d after its last trim", c, stream_position[c],
                       next_trim[c] - TRIM_SPACING + TRIM_JUDGED));
      $display("channel %0d: INCREMENT %h trimmed %0d times between %h and %h, %0d wrong symbols excused, %0d not%s",
               c, 16'(increment_value[c]), trims[c], 16'(low[c]), 16'(high[c]), disturbed[c], unexplained[c],
               (late_first[c] < 0.0) ? "" : $sformatf(" (%0.1f to %0.1f symbols after a repeated sample)",
                                                      late_first[c], late_last[c]));
    end
  endtask

  // TEST STATE
  // Each test of a combined run starts from this state, as the first test of a run does, and draws its random
  // values from the seed again.
  function automatic void clear_state();
    random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    for (int c = 0; c < 8; c++) begin
      channel_lag[c] = 0;
      channel_hold[c] = 1'b0;
      channel_weak[c] = 1'b0;
      weak_watch[c] = 1'b0;
      channel_tone[c] = 0;
      tone_step[c] = 0;
      tone_watch[c] = 1'b0;
      channel_twin[c] = 1'b0;
      twin_step[c] = 0;
      twin_watch[c] = 1'b0;
      turn_search[c] = 1'b0;
      turn[c] = -1;
      generated_fixed[c] = 1'b0;
      generated_qam256[c] = 1'b1;
      matched[c] = 0;
      channel_words[c] = 0;
      acquisition_errors[c] = 0;
      disturbed[c] = 0;
      gaps[c] = 0;
      unexplained[c] = 0;
      locks[c] = 0;
      lock_position[c] = 0;
      field_samples[c] = 0;
      restart_stream(c, 1'b1);
    end
    // The bus stays idle until the next test places its case, so no word before its reset counts
    stream_base = 1 << 40;
    stream_generated = 1'b0;
    overlay_packet.delete();
    overlay_slot.delete();
    overlay_next = 0;
    release_packets.delete();
    zero_from = -1;
    zero_until = -1;
    zero_edge.delete();
    twin_from = -1;
    overflow_allowed = '0;
    overflow_seen = '0;
    underflow_seen = '0;
    guard_active = 1'b0;
    sweep_on = 1'b0;
    require_locked = 1'b1;
    require_settled = 1'b1;
    exact_repeats = 1'b0;
    window_enabled = 1'b0;
    window_state = 0;
    realign_count = 0;
    frames_checked = 0;
    frames_spanning = 0;
    frames_lost = 0;
    switch_window_begin = -1.0;
    switch_window_end = -1.0;
    last_switch_gap = -1.0;
    shortest_high = UNBOUNDED;
    shortest_low = UNBOUNDED;
    switch_state = 0;
    switches_judged = 0;
    reset_switches_judged = 0;
    printed_errors = 0;
  endfunction

  // TESTS BY NAME
  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "mode_b":       test_mode_b();
      "switch": begin
        test_switch();
        test_fast_switch();
      end
      "fast_switch":  test_fast_switch();
      "stopped_ref":  test_stopped_ref();
      "reset":        test_reset();
      "reset_early":  test_reset_early();
      "line_reset":   test_line_reset();
      "ref_return":   test_ref_return();
      "pending_return": test_pending_return();
      "config":       test_config();
      "slot_error":   test_slot_error();
      "restart":      test_restart();
      "fifo":         test_fifo();
      "mixed":        test_mixed();
      "phases":       test_phases();
      "increment":    test_increment();
      "weak_draw":    test_weak_draw();
      "settled_draw": test_settled_draw();
      "handover_draw": test_handover_draw();
      "late_slip":    test_late_slip();
      "slot_words":   test_slot_words();
      "trims":        test_trims();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The run's end checks close each test, and the next test starts with a reset of its own.
  task automatic next_test();
    check_end();
    test_errors.push_back(error_count - test_first_error);
    test_first_error = error_count;
    current_test++;
    clear_state();
    $display("[%0.3f ns] test %s", $realtime, run_tests[current_test]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.696;

    // Runs of several tests
    case (test_name)
      "stopped_references": run_tests = '{"stopped_ref", "line_reset", "ref_return", "pending_return"};
      "rates":              run_tests = '{"increment", "mixed", "trims"};
      "acquisition":        run_tests = '{"reset_early", "restart", "weak_draw", "settled_draw", "handover_draw",
                                                "late_slip"};
      "configuration":      run_tests = '{"config", "slot_words"};
      default:              run_tests = '{test_name};
    endcase
    clear_state();
    reset_asserted();
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    if (run_tests.size() > 1) $display("[%0.3f ns] test %s", $realtime, run_tests[0]);
    clocks_ready = 1'b1;

    // One call only, because Verilator inlines each call with triggers of its own for every wait
    foreach (run_tests[k]) begin
      if (k > 0) next_test();
      run_test(run_tests[k]);
    end
    enter_test_mode();
    finish_run();
  end

endmodule
