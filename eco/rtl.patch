diff --git a/rtl/loop_filter.sv b/rtl/loop_filter.sv
index 8cfc708..775f223 100644
--- a/rtl/loop_filter.sv
+++ b/rtl/loop_filter.sv
@@ -6,7 +6,9 @@ module loop_filter (
   input  logic signed [17:0] error,               // T6
   input  logic               error_valid,
   input  logic               refresh,             // T6, reload the increment after a restart
+  input  logic               acquiring,           // T5, kp at most 3
   input  logic               narrow,              // T5, settled channel, ki + 1
+  input  logic               integrate,           // T6, integrator past the slip window
   input  logic signed [25:0] integrator,          // T6, LSB 2^-24
   input  logic [16:0]        step_held,           // T6, LSB 2^-16
   input  logic [8*16-1:0]    increment,
@@ -20,14 +22,18 @@ module loop_filter (
   // The gains and the increment are picked a stage early, so the shifters
   // and adders in T7 start from flops. The room left above the increment is
   // the limit of the proportional term in both directions.
+  localparam logic [3:0] ACQUISITION_KP = 4'd3;
+
   logic [3:0]  shift_proportional;
   logic [3:0]  shift_integral;
   logic [15:0] nominal_t7;
   logic [16:0] room_t7;
   logic [15:0] nominal;
+  logic [3:0]  proportional_gain;
   logic [3:0]  integral_gain;
 
   assign nominal = increment[channel * 16 +: 16];
+  assign proportional_gain = timing_kp[channel * 4 +: 4];
   assign integral_gain = timing_ki[channel * 4 +: 4];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -37,7 +43,7 @@ module loop_filter (
       nominal_t7 <= '0;
       room_t7 <= '0;
     end else begin
-      shift_proportional <= timing_kp[channel * 4 +: 4];
+      shift_proportional <= (acquiring && proportional_gain > ACQUISITION_KP) ? ACQUISITION_KP : proportional_gain;
       shift_integral <= (narrow && integral_gain != 4'd15) ? integral_gain + 4'd1 : integral_gain;
       nominal_t7 <= nominal;
       room_t7 <= 17'h10000 - {1'b0, nominal};
@@ -60,7 +66,7 @@ module loop_filter (
   logic               limit_low;
 
   assign proportional_term = error_valid ? error >>> shift_proportional : 18'sd0;
-  assign integral_term = error_valid ? (27'(error) <<< 8) >>> shift_integral : 27'sd0;
+  assign integral_term = (error_valid && integrate) ? (27'(error) <<< 8) >>> shift_integral : 27'sd0;
   assign integrator_sum = 27'(integrator) + integral_term;
   assign nominal_sum = $signed({3'b000, nominal_t7}) + 19'(proportional_term);
   assign room_sum = $signed({2'b00, room_t7}) + 19'(proportional_term);
@@ -74,6 +80,8 @@ module loop_filter (
   logic signed [25:0] integrator_held_t8;
   logic [16:0]        step_held_t8;
   logic               update_t8;
+  logic [15:0]        nominal_t8;
+  logic [16:0]        room_t8;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -82,27 +90,40 @@ module loop_filter (
       integrator_held_t8 <= '0;
       step_held_t8 <= '0;
       update_t8 <= 1'b0;
+      nominal_t8 <= '0;
+      room_t8 <= '0;
     end else begin
       nominal_sum_t8 <= nominal_limited;
       integrator_t8 <= integrator_sum;
       integrator_held_t8 <= integrator;
       step_held_t8 <= step_held;
       update_t8 <= error_valid || refresh;
+      nominal_t8 <= nominal_t7;
+      room_t8 <= room_t7;
     end
   end
 
   // T8 INCREMENT AND CLAMP
   // The increment changes only on a symbol or a refresh and is held between
-  // them. The integrator keeps its old value whenever the sum is clamped, so
-  // it cannot wind up against the 1.0 limit.
+  // them. The integrator is held when increment plus the new integrator,
+  // without the proportional term, lies outside 0 to 1.0. Its test compares
+  // the registered sum with -INCREMENT and the room here in T8, beside the
+  // step add, because after the T7 add it would not meet setup.
   logic signed [19:0] step_sum;
   logic               clamp_low;
   logic               clamp_high;
+  logic signed [18:0] integrator_whole;
+  logic               hold_low;
+  logic               hold_high;
 
   assign step_sum = 20'(nominal_sum_t8) + 20'(integrator_t8 >>> 8);
   assign clamp_low = step_sum < 0;
   assign clamp_high = step_sum > 20'sh10000;
 
+  assign integrator_whole = integrator_t8[26:8];
+  assign hold_low = integrator_whole <= $signed(~{3'b000, nominal_t8});
+  assign hold_high = integrator_whole > $signed({2'b00, room_t8});
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       step <= '0;
@@ -117,7 +138,7 @@ module loop_filter (
       end else begin
         step <= step_sum[16:0];
       end
-      integrator_next <= (clamp_low || clamp_high) ? integrator_held_t8 : integrator_t8[25:0];
+      integrator_next <= (hold_low || hold_high) ? integrator_held_t8 : integrator_t8[25:0];
     end
   end
 
diff --git a/rtl/timing_recovery.sv b/rtl/timing_recovery.sv
index 485e4e6..de787c5 100644
--- a/rtl/timing_recovery.sv
+++ b/rtl/timing_recovery.sv
@@ -39,7 +39,7 @@ module timing_recovery #(
   // its channel. Stale counts the samples still to come before the channel's
   // six-sample history is free of a repeated sample. Count holds the
   // symbols since the restart, up to 1024, and the sum belongs to the
-  // half-symbol slip.
+  // half-symbol slip, which also marks a channel that has slipped.
   localparam logic [2:0] HISTORY = 3'd6;
 
   logic [2:0]                    ring_slot [1:8];
@@ -204,7 +204,10 @@ module timing_recovery #(
   // are the larger interpolants. Over the first 384 symbols after a restart,
   // each block of 64 symbols sums |mid-point| - |symbol| on the Gardner
   // operands. A positive sum clears the parity, so the next mid-point
-  // strobe is taken as a symbol.
+  // strobe is taken as a symbol. Only the first such block slips.
+  // A slip parks the sum at -32768 and stops it, which serves as the
+  // channel's slipped flag. A live sum holds at most 63 symbols of at most
+  // 256 each, so its bits 15 and 14 are always equal.
   localparam logic [10:0] SLIP_SYMBOLS = 11'd384;
 
   function automatic logic [8:0] magnitude(input logic signed [1:0][7:0] value);
@@ -215,17 +218,24 @@ module timing_recovery #(
     return {1'b0, magnitude_i} + {1'b0, magnitude_q};
   endfunction
 
+  logic               slipped;
   logic               slip_active;
   logic               slip_block_end;
   logic signed [15:0] slip_sum_next;
+  logic               slip_positive;
   logic               slip;
 
-  assign slip_active = ring_symbol[5] && ring_count[5] < SLIP_SYMBOLS;
+  assign slipped = ring_slip_sum[5][15] && !ring_slip_sum[5][14];
+  assign slip_active = ring_symbol[5] && ring_count[5] < SLIP_SYMBOLS && !slipped;
   assign slip_block_end = ring_count[5][5:0] == 6'd63;
   assign slip_sum_next = ring_slip_sum[5] + 16'(magnitude(ring_midpoint[5])) - 16'(magnitude(operand));
-  assign slip = slip_active && slip_block_end && slip_sum_next > 0;
+  assign slip_positive = slip_sum_next > 0;
+  assign slip = slip_active && slip_block_end && slip_positive;
 
   // T7 AND T8 LOOP FILTER
+  // The integrator is held over the slip window. Its test reads the count in
+  // T6, which already includes the symbol in flight, so the 385th symbol is
+  // the first to integrate.
   loop_filter u_filter (
     .clk               (clk),
     .rst_n             (rst_n),
@@ -233,7 +243,9 @@ module timing_recovery #(
     .error             (error),
     .error_valid       (error_valid),
     .refresh           (!ring_started[6]),
+    .acquiring         (ring_count[5] < 11'd512),
     .narrow            (ring_count[5][10]),
+    .integrate         (ring_count[6] > SLIP_SYMBOLS),
     .integrator        (ring_integrator[6]),
     .step_held         (ring_step[6]),
     .increment         (increment),
@@ -305,7 +317,7 @@ module timing_recovery #(
         ring_count[6] <= ring_count[5] + 11'd1;
       end
       if (slip_active) begin
-        ring_slip_sum[6] <= slip_block_end ? '0 : slip_sum_next;
+        ring_slip_sum[6] <= slip_block_end ? {slip_positive, 15'd0} : slip_sum_next;
       end
       if (slip) begin
         ring_parity[6] <= 1'b0;
