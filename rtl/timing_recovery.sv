// Symbol timing recovery for eight channels on one eight-stage ring.
module timing_recovery #(
  parameter int DSP_WIDTH = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  slot,
  input  logic                        advance,
  input  logic                        sample_new,
  input  logic signed [11:0]          sample_i,
  input  logic signed [11:0]          sample_q,
  input  logic                        restart,
  input  logic [8*16-1:0]             increment,
  input  logic [8*16-1:0]             reciprocal,
  input  logic [8*4-1:0]              timing_kp,
  input  logic [8*4-1:0]              timing_ki,
  output logic [2:0]                  out_slot,
  output logic                        out_restart,
  output logic                        out_valid,
  output logic                        out_held,
  output logic                        out_acquiring,
  output logic                        out_corner,
  output logic                        out_narrow,
  output logic signed [DSP_WIDTH-1:0] out_i,
  output logic signed [DSP_WIDTH-1:0] out_q
);

  localparam int W = DSP_WIDTH;

  // RING REGISTERS
  // Index k holds the channel that has passed stage Tk. Fields that a
  // subunit rewrites are absent from the ring at the stages it owns.
  // Parity set means the next strobe is a mid-point. Started is clear from a
  // restart or reset until T8 has loaded the nominal increment. Loaded marks
  // a position that has passed T1 at or after the first word since reset.
  // Only such a position can set started, because the loop filter picks the
  // increment by ring_slot in T6, and a position that passed T1 before the
  // first word carries the reset slot or the unaligned slot count instead of
  // its channel. Stale counts the samples still to come before the channel's
  // six-sample history is free of a repeated sample. The held flags mark a
  // stored Gardner operand taken from an interpolant over such a history.
  // Count holds the symbols since the restart, up to 2048, and the sum
  // belongs to the half-symbol slip, which also marks a channel that has
  // slipped. Base is the INCREMENT that the integrator is relative to.
  localparam logic [2:0] HISTORY = 3'd6;

  logic [2:0]                    ring_slot [1:8];
  logic                          ring_restart [1:5];
  logic                          ring_started [1:8];
  logic                          ring_strobe [1:5];
  logic                          ring_symbol [1:5];
  logic                          ring_parity [1:8];
  logic [2:0]                    ring_stale [1:8];
  logic [15:0]                   ring_accumulator [1:8];
  logic signed [1:0][5:0][11:0]  ring_history [1:8];
  logic signed [1:0][7:0]        ring_previous [1:8];
  logic signed [1:0][7:0]        ring_midpoint [1:8];
  logic                          ring_previous_held [1:8];
  logic                          ring_midpoint_held [1:8];
  logic [11:0]                   ring_count [1:8];
  logic signed [16:0]            ring_slip_sum [1:8];
  logic [15:0]                   ring_base [1:8];
  logic signed [25:0]            ring_integrator [1:6];
  logic [16:0]                   ring_step [1:6];

  logic                          ring_loaded [1:7];
  logic [16:0]                   step;
  logic signed [25:0]            integrator_next;

  // T1 ACCUMULATOR AND HISTORY
  // A restart replaces the channel's state by its reset state before the
  // word is applied, and the word then advances the fresh channel at its
  // nominal increment. The nominal increment is also used until T8 has
  // loaded it after reset.
  logic [15:0]                   accumulator_base;
  logic [16:0]                   step_base;
  logic signed [1:0][5:0][11:0]  history_base;
  logic                          parity_base;
  logic [2:0]                    stale_base;
  logic [2:0]                    stale_next;
  logic [16:0]                   accumulator_sum;
  logic                          strobe;
  logic signed [1:0][11:0]       sample_in;
  logic signed [1:0][11:0]       sample_shifted;

  assign accumulator_base = restart ? 16'd0 : ring_accumulator[8];
  assign step_base = (restart || !ring_started[8]) ? {1'b0, increment[slot * 16 +: 16]} : step;
  assign history_base = restart ? '0 : ring_history[8];
  assign parity_base = restart ? 1'b0 : ring_parity[8];
  assign stale_base = restart ? 3'd0 : ring_stale[8];
  assign accumulator_sum = {1'b0, accumulator_base} + step_base;
  assign strobe = advance && accumulator_sum[16];

  // Below DSP_WIDTH 12 the history holds samples already rounded to the
  // working scale. They need W+1 bits, because a sample can round up to
  // +2^(W-1).
  if (W < 12) begin : gen_round
    localparam logic signed [12:0] HALF = 13'sd1 <<< (11 - W);

    assign sample_in[0] = 12'((13'(sample_i) + HALF) >>> (12 - W));
    assign sample_in[1] = 12'((13'(sample_q) + HALF) >>> (12 - W));
  end else begin : gen_raw
    assign sample_in[0] = sample_i;
    assign sample_in[1] = sample_q;
  end

  // A configuration word in the slot repeats the newest sample.
  assign sample_shifted[0] = sample_new ? sample_in[0] : history_base[0][0];
  assign sample_shifted[1] = sample_new ? sample_in[1] : history_base[1][0];
  assign stale_next = !sample_new ? HISTORY : (stale_base == 3'd0) ? 3'd0 : stale_base - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_slot[1] <= '0;
      ring_restart[1] <= 1'b0;
      ring_started[1] <= 1'b0;
      ring_strobe[1] <= 1'b0;
      ring_symbol[1] <= 1'b0;
      ring_parity[1] <= 1'b0;
      ring_stale[1] <= '0;
      ring_accumulator[1] <= '0;
      ring_history[1] <= '0;
      ring_previous[1] <= '0;
      ring_midpoint[1] <= '0;
      ring_previous_held[1] <= 1'b0;
      ring_midpoint_held[1] <= 1'b0;
      ring_count[1] <= '0;
      ring_slip_sum[1] <= '0;
      ring_base[1] <= '0;
      ring_integrator[1] <= '0;
      ring_step[1] <= '0;
    end else begin
      ring_slot[1] <= slot;
      ring_restart[1] <= restart;
      ring_step[1] <= step;
      ring_started[1] <= !restart && ring_started[8];
      ring_strobe[1] <= strobe;
      ring_symbol[1] <= strobe && !parity_base;
      ring_parity[1] <= parity_base ^ strobe;
      ring_previous[1] <= restart ? '0 : ring_previous[8];
      ring_midpoint[1] <= restart ? '0 : ring_midpoint[8];
      ring_previous_held[1] <= !restart && ring_previous_held[8];
      ring_midpoint_held[1] <= !restart && ring_midpoint_held[8];
      ring_count[1] <= restart ? '0 : ring_count[8];
      ring_slip_sum[1] <= restart ? '0 : ring_slip_sum[8];
      ring_base[1] <= ring_base[8];
      ring_integrator[1] <= restart ? '0 : integrator_next;
      if (advance) begin
        ring_stale[1] <= stale_next;
        ring_accumulator[1] <= accumulator_sum[15:0];
        ring_history[1][0] <= {history_base[0][4:0], sample_shifted[0]};
        ring_history[1][1] <= {history_base[1][4:0], sample_shifted[1]};
      end else begin
        ring_stale[1] <= stale_base;
        ring_accumulator[1] <= accumulator_base;
        ring_history[1] <= history_base;
      end
    end
  end

  // The channel's reciprocal is picked here, so the T2 multiply starts from flops.
  logic [15:0] reciprocal_t2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_t2 <= '0;
    end else begin
      reciprocal_t2 <= reciprocal[slot * 16 +: 16];
    end
  end

  // T2 TO T5 INTERPOLATOR
  logic signed [1:0][W:0]  interpolant;
  logic signed [1:0][7:0]  operand;

  cubic_interpolator #(
    .DSP_WIDTH (W)
  ) u_interpolator (
    .clk         (clk),
    .rst_n       (rst_n),
    .position    (ring_accumulator[1]),
    .reciprocal  (reciprocal_t2),
    .history_t2  (ring_history[1]),
    .history_t3  (ring_history[2]),
    .history_t4  (ring_history[3]),
    .interpolant (interpolant),
    .operand     (operand)
  );

  // T6 GARDNER DETECTOR
  logic                    held;
  logic signed [17:0]      error;
  logic                    error_valid;
  logic                    error_used;
  logic signed [1:0][7:0]  previous_next;
  logic signed [1:0][7:0]  midpoint_next;
  logic                    previous_held_next;
  logic                    midpoint_held_next;

  assign held = ring_stale[5] != 3'd0;

  gardner_detector u_detector (
    .clk                (clk),
    .rst_n              (rst_n),
    .previous_early     (ring_previous[4]),
    .midpoint_early     (ring_midpoint[4]),
    .symbol             (ring_symbol[5]),
    .midpoint           (ring_strobe[5] && !ring_symbol[5]),
    .operand            (operand),
    .previous_stored    (ring_previous[5]),
    .midpoint_stored    (ring_midpoint[5]),
    .held               (held),
    .previous_held      (ring_previous_held[5]),
    .midpoint_held      (ring_midpoint_held[5]),
    .error              (error),
    .error_valid        (error_valid),
    .error_used         (error_used),
    .previous_next      (previous_next),
    .midpoint_next      (midpoint_next),
    .previous_held_next (previous_held_next),
    .midpoint_held_next (midpoint_held_next)
  );

  // T6 HALF-SYMBOL SLIP
  // The Gardner loop can rest for hundreds of symbols near its unstable
  // point, where the symbol strobes fall between symbols and the mid-points
  // are the larger interpolants. Over the first 384 symbols after a restart,
  // each block of 64 symbols sums |mid-point| - |symbol| on the Gardner
  // operands, less a margin of (|mid-point| + |symbol|) / 32 rounded, so
  // that random data cannot slip strobes that sit within about 0.2 symbol
  // of the symbols. A positive sum clears the parity, so the next mid-point
  // strobe is taken as a symbol. Only the first such block slips.
  // A slip parks the sum at -65536 and stops it, which serves as the
  // channel's slipped flag. A live sum holds at most 63 symbols of -264 to
  // +248 each, so its bits 16 and 15 are always equal.
  localparam logic [11:0] SLIP_SYMBOLS = 12'd384;

  function automatic logic [8:0] magnitude(input logic signed [1:0][7:0] value);
    logic [7:0] magnitude_i;
    logic [7:0] magnitude_q;
    magnitude_i = value[0][7] ? 8'(-value[0]) : 8'(value[0]);
    magnitude_q = value[1][7] ? 8'(-value[1]) : 8'(value[1]);
    return {1'b0, magnitude_i} + {1'b0, magnitude_q};
  endfunction

  logic               slipped;
  logic               slip_active;
  logic               slip_block_end;
  logic [8:0]         magnitude_midpoint;
  logic [8:0]         magnitude_symbol;
  logic [9:0]         magnitude_total;
  logic [4:0]         slip_margin;
  logic signed [16:0] slip_sum_next;
  logic               slip_positive;
  logic               slip;

  assign slipped = ring_slip_sum[5][16] && !ring_slip_sum[5][15];
  assign slip_active = ring_symbol[5] && ring_count[5] < SLIP_SYMBOLS && !slipped;
  assign slip_block_end = ring_count[5][5:0] == 6'd63;
  assign magnitude_midpoint = magnitude(ring_midpoint[5]);
  assign magnitude_symbol = magnitude(operand);
  assign magnitude_total = {1'b0, magnitude_midpoint} + {1'b0, magnitude_symbol} + 10'd16;
  assign slip_margin = 5'(magnitude_total >> 5);
  assign slip_sum_next = ring_slip_sum[5] + 17'(magnitude_midpoint) - 17'(magnitude_symbol) - 17'(slip_margin);
  assign slip_positive = slip_sum_next > 0;
  assign slip = slip_active && slip_block_end && slip_positive;

  // T6 TO T8 LOOP FILTER
  // The integrator is held over the slip window. Its test reads the count in
  // T6, which already includes the symbol in flight, so the 385th symbol is
  // the first to integrate. From then on a changed INCREMENT moves the
  // integrator by the opposite amount in T6 of the channel's next pass. That
  // test reads the count before the symbol in flight, like the model.
  logic signed [25:0] integrator_trimmed;
  logic [15:0]        base_next;

  loop_filter u_filter (
    .clk               (clk),
    .rst_n             (rst_n),
    .channel           (ring_slot[5]),
    .error             (error),
    .error_valid       (error_valid),
    .error_used        (error_used),
    .refresh           (!ring_started[6]),
    .acquiring         (ring_count[5] < 12'd512),
    .narrow            (ring_count[5][11:10]),
    .integrate         (ring_count[6] > SLIP_SYMBOLS),
    .integrator        (ring_integrator[6]),
    .integrator_early  (ring_integrator[5]),
    .base              (ring_base[5]),
    .trim              (ring_count[5] > SLIP_SYMBOLS),
    .integrator_trimmed(integrator_trimmed),
    .base_next         (base_next),
    .step_held         (ring_step[6]),
    .increment         (increment),
    .timing_kp         (timing_kp),
    .timing_ki         (timing_ki),
    .step              (step),
    .integrator_next   (integrator_next)
  );

  // RING CARRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 7; k++) begin
        ring_loaded[k] <= 1'b0;
      end
      for (int k = 2; k <= 8; k++) begin
        ring_slot[k] <= '0;
        ring_started[k] <= 1'b0;
        ring_parity[k] <= 1'b0;
        ring_stale[k] <= '0;
        ring_accumulator[k] <= '0;
        ring_history[k] <= '0;
        ring_previous[k] <= '0;
        ring_midpoint[k] <= '0;
        ring_previous_held[k] <= 1'b0;
        ring_midpoint_held[k] <= 1'b0;
        ring_count[k] <= '0;
        ring_slip_sum[k] <= '0;
        ring_base[k] <= '0;
      end
      for (int k = 2; k <= 5; k++) begin
        ring_restart[k] <= 1'b0;
        ring_strobe[k] <= 1'b0;
        ring_symbol[k] <= 1'b0;
      end
      for (int k = 2; k <= 6; k++) begin
        ring_integrator[k] <= '0;
        ring_step[k] <= '0;
      end
    end else begin
      ring_loaded[1] <= ring_loaded[1] || advance;
      for (int k = 2; k <= 7; k++) begin
        ring_loaded[k] <= ring_loaded[k-1];
      end
      for (int k = 2; k <= 7; k++) begin
        ring_started[k] <= ring_started[k-1];
      end
      ring_started[8] <= ring_loaded[7];
      for (int k = 2; k <= 8; k++) begin
        ring_slot[k] <= ring_slot[k-1];
        ring_parity[k] <= ring_parity[k-1];
        ring_count[k] <= ring_count[k-1];
        ring_slip_sum[k] <= ring_slip_sum[k-1];
        ring_stale[k] <= ring_stale[k-1];
        ring_accumulator[k] <= ring_accumulator[k-1];
        ring_history[k] <= ring_history[k-1];
      end
      for (int k = 2; k <= 5; k++) begin
        ring_restart[k] <= ring_restart[k-1];
        ring_strobe[k] <= ring_strobe[k-1];
        ring_symbol[k] <= ring_symbol[k-1];
        ring_previous[k] <= ring_previous[k-1];
        ring_midpoint[k] <= ring_midpoint[k-1];
        ring_previous_held[k] <= ring_previous_held[k-1];
        ring_midpoint_held[k] <= ring_midpoint_held[k-1];
      end
      for (int k = 2; k <= 5; k++) begin
        ring_integrator[k] <= ring_integrator[k-1];
      end
      for (int k = 2; k <= 6; k++) begin
        ring_step[k] <= ring_step[k-1];
      end
      ring_integrator[6] <= integrator_trimmed;
      for (int k = 2; k <= 5; k++) begin
        ring_base[k] <= ring_base[k-1];
      end
      ring_base[6] <= base_next;
      for (int k = 7; k <= 8; k++) begin
        ring_base[k] <= ring_base[k-1];
      end
      ring_previous[6] <= previous_next;
      ring_midpoint[6] <= midpoint_next;
      ring_previous_held[6] <= previous_held_next;
      ring_midpoint_held[6] <= midpoint_held_next;
      if (ring_symbol[5] && !ring_count[5][11]) begin
        ring_count[6] <= ring_count[5] + 12'd1;
      end
      if (slip_active) begin
        ring_slip_sum[6] <= slip_block_end ? {slip_positive, 16'd0} : slip_sum_next;
      end
      if (slip) begin
        ring_parity[6] <= 1'b0;
      end
      for (int k = 7; k <= 8; k++) begin
        ring_previous[k] <= ring_previous[k-1];
        ring_midpoint[k] <= ring_midpoint[k-1];
        ring_previous_held[k] <= ring_previous_held[k-1];
        ring_midpoint_held[k] <= ring_midpoint_held[k-1];
      end
    end
  end

  // OUTPUT
  // The interpolator result carries the Gardner rounding bias, which is
  // removed here. Interpolants can overshoot the sample range by half,
  // so they are saturated to DSP_WIDTH bits on the way out.
  localparam logic signed [W:0] BIAS = (W + 1)'(1 <<< (W - 9));
  localparam logic signed [W:0] HIGH = (W + 1)'((1 <<< (W - 1)) - 1);
  localparam logic signed [W:0] LOW = -(W + 1)'(1 <<< (W - 1));

  logic signed [1:0][W-1:0] saturated;

  for (genvar r = 0; r < 2; r++) begin : gen_output
    logic signed [W:0] unbiased;

    assign unbiased = $signed(interpolant[r]) - BIAS;
    assign saturated[r] = (unbiased > HIGH) ? HIGH[W-1:0] : (unbiased < LOW) ? LOW[W-1:0] : unbiased[W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_slot <= '0;
      out_restart <= 1'b0;
      out_valid <= 1'b0;
      out_held <= 1'b0;
      out_acquiring <= 1'b0;
      out_corner <= 1'b0;
      out_narrow <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_slot <= ring_slot[5];
      out_restart <= ring_restart[5];
      out_valid <= ring_symbol[5];
      out_held <= held;
      out_acquiring <= ring_count[5] < 12'd512;
      out_corner <= ring_count[5] > 12'd256 && ring_count[5] < 12'd512;
      out_narrow <= ring_count[5][11:10] != 2'b00;
      out_i <= saturated[0];
      out_q <= saturated[1];
    end
  end

endmodule
