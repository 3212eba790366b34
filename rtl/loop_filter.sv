// Proportional and integral timing loop filter, ring stages T7 and T8.
module loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         channel,             // channel at T5, settings picked in T6
  input  logic signed [17:0] error,               // T6
  input  logic               error_valid,
  input  logic               error_used,          // T6, error_valid without an operand over a repeated sample
  input  logic               refresh,             // T6, reload the increment after a restart
  input  logic               acquiring,           // T5, kp at most 3
  input  logic [1:0]         narrow,              // T5, settled step, 1 from symbol 1,025, 2 from 2,049
  input  logic               integrate,           // T6, integrator past the slip window
  input  logic signed [25:0] integrator,          // T6, LSB 2^-24
  input  logic signed [25:0] integrator_early,    // T5, the same channel's integrator one stage earlier
  input  logic [15:0]        base,                // T5, INCREMENT that integrator_early is relative to
  input  logic               trim,                // T5, integrator running
  output logic signed [25:0] integrator_trimmed,  // integrator_early for T6, relative to the current INCREMENT
  output logic [15:0]        base_next,           // INCREMENT that integrator_trimmed is relative to
  input  logic [16:0]        step_held,           // T6, LSB 2^-16
  input  logic [8*16-1:0]    increment,
  input  logic [8*4-1:0]     timing_kp,
  input  logic [8*4-1:0]     timing_ki,
  output logic [16:0]        step,                // T8, LSB 2^-16, at most 1.0
  output logic signed [25:0] integrator_next
);

  // T6 SETTINGS
  // The gains and the increment are picked a stage early, so the shifters
  // and adders in T7 start from flops. The room left above the increment is
  // the limit of the proportional term in both directions. A settled channel
  // runs at kp of at least 4 and ki + 1, and from symbol 2,049 a kp below 5
  // is raised to 5 with ki + 2 (ki at most 15).
  localparam logic [3:0] ACQUISITION_KP = 4'd3;

  logic [3:0]  shift_proportional;
  logic [3:0]  shift_integral;
  logic [15:0] nominal_t7;
  logic [16:0] room_t7;
  logic [15:0] nominal;
  logic [3:0]  proportional_gain;
  logic [3:0]  integral_gain;
  logic [3:0]  proportional_floor;
  logic        proportional_low;
  logic [4:0]  integral_narrow;

  assign nominal = increment[channel * 16 +: 16];

  // T6 TRIM
  // Once the integrator runs, w = INCREMENT + p + s keeps its value when
  // INCREMENT is written: s takes the opposite of the change in the pass
  // where the new value is first picked, so only the limits of p and of s
  // follow the new INCREMENT. Before that s is 0 and w takes the new value.
  // INCREMENT + s stays within 0 to 1.0, so the result fits.
  logic signed [16:0] trim_change;

  assign trim_change = $signed({1'b0, nominal}) - $signed({1'b0, base});
  assign integrator_trimmed = trim ? integrator_early - (26'(trim_change) <<< 8) : integrator_early;
  assign base_next = nominal;
  assign proportional_gain = timing_kp[channel * 4 +: 4];
  assign integral_gain = timing_ki[channel * 4 +: 4];
  assign proportional_floor = ACQUISITION_KP + {2'b00, narrow};
  assign proportional_low = proportional_gain < proportional_floor;
  assign integral_narrow = {1'b0, integral_gain} + 5'd1 + {4'b0000, narrow[1] && proportional_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_proportional <= '0;
      shift_integral <= '0;
      nominal_t7 <= '0;
      room_t7 <= '0;
    end else begin
      if (acquiring && proportional_gain > ACQUISITION_KP) begin
        shift_proportional <= ACQUISITION_KP;
      end else if (narrow != 2'b00 && proportional_low) begin
        shift_proportional <= proportional_floor;
      end else begin
        shift_proportional <= proportional_gain;
      end
      if (narrow == 2'b00) begin
        shift_integral <= integral_gain;
      end else begin
        shift_integral <= integral_narrow[4] ? 4'd15 : integral_narrow[3:0];
      end
      nominal_t7 <= nominal;
      room_t7 <= 17'h10000 - {1'b0, nominal};
    end
  end

  // T7 PROPORTIONAL AND INTEGRAL TERMS
  // Both terms are zero without a symbol, so a refresh loads the nominal
  // increment plus the integrator. A symbol whose error is not used gets the
  // same step. Limiting the proportional term to the room is the same as
  // limiting increment plus term to 2*INCREMENT - 1.0 and 1.0, so the limit
  // tests run beside the one add.
  logic signed [17:0] proportional_term;
  logic signed [26:0] integral_term;
  logic signed [26:0] integrator_sum;
  logic signed [18:0] nominal_sum;
  logic signed [18:0] room_sum;
  logic signed [18:0] nominal_floor;
  logic signed [18:0] nominal_limited;
  logic               limit_high;
  logic               limit_low;

  assign proportional_term = error_used ? error >>> shift_proportional : 18'sd0;
  assign integral_term = (error_used && integrate) ? (27'(error) <<< 8) >>> shift_integral : 27'sd0;
  assign integrator_sum = 27'(integrator) + integral_term;
  assign nominal_sum = $signed({3'b000, nominal_t7}) + 19'(proportional_term);
  assign room_sum = $signed({2'b00, room_t7}) + 19'(proportional_term);
  assign nominal_floor = $signed({2'b00, nominal_t7, 1'b0}) - 19'sh10000;
  assign limit_high = nominal_sum > 19'sh10000;
  assign limit_low = room_sum < 0;
  assign nominal_limited = limit_high ? 19'sh10000 : limit_low ? nominal_floor : nominal_sum;

  logic signed [18:0] nominal_sum_t8;
  logic signed [26:0] integrator_t8;
  logic signed [25:0] integrator_held_t8;
  logic [16:0]        step_held_t8;
  logic               update_t8;
  logic [15:0]        nominal_t8;
  logic [16:0]        room_t8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_sum_t8 <= '0;
      integrator_t8 <= '0;
      integrator_held_t8 <= '0;
      step_held_t8 <= '0;
      update_t8 <= 1'b0;
      nominal_t8 <= '0;
      room_t8 <= '0;
    end else begin
      nominal_sum_t8 <= nominal_limited;
      integrator_t8 <= integrator_sum;
      integrator_held_t8 <= integrator;
      step_held_t8 <= step_held;
      update_t8 <= error_valid || refresh;
      nominal_t8 <= nominal_t7;
      room_t8 <= room_t7;
    end
  end

  // T8 INCREMENT AND CLAMP
  // The increment changes only on a symbol or a refresh and is held between
  // them. The integrator is held when increment plus the new integrator,
  // without the proportional term, lies outside 0 to 1.0. Its test compares
  // the registered sum with -INCREMENT and the room here in T8, beside the
  // step add, because after the T7 add it would not meet setup.
  logic signed [19:0] step_sum;
  logic               clamp_low;
  logic               clamp_high;
  logic signed [18:0] integrator_whole;
  logic               hold_low;
  logic               hold_high;

  assign step_sum = 20'(nominal_sum_t8) + 20'(integrator_t8 >>> 8);
  assign clamp_low = step_sum < 0;
  assign clamp_high = step_sum > 20'sh10000;

  assign integrator_whole = integrator_t8[26:8];
  assign hold_low = integrator_whole <= $signed(~{3'b000, nominal_t8});
  assign hold_high = integrator_whole > $signed({2'b00, room_t8});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      integrator_next <= '0;
    end else begin
      if (!update_t8) begin
        step <= step_held_t8;
      end else if (clamp_low) begin
        step <= '0;
      end else if (clamp_high) begin
        step <= 17'h10000;
      end else begin
        step <= step_sum[16:0];
      end
      integrator_next <= (hold_low || hold_high) ? integrator_held_t8 : integrator_t8[25:0];
    end
  end

endmodule
