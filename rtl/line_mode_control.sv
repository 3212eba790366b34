// Line clock select with minimum hold time, switch tracking and stopped-reference detection.
module line_mode_control (
  input  logic clk,
  input  logic rst_n,
  input  logic line_mode,
  input  logic ref_a_toggle,
  input  logic ref_b_toggle,
  input  logic gate_a,             // line domain, side A gate latch
  input  logic gate_b,
  output logic select_b,
  output logic clear_a,
  output logic clear_b,
  output logic force_a,
  output logic force_b
);

  logic [3:0] hold_count;   // cycles since the select last changed, up to 15

  // REFERENCE ACTIVITY

  logic toggle_a;
  logic toggle_b;
  logic toggle_a_last;
  logic toggle_b_last;
  logic [4:0] idle_a;   // core cycles since reference A last toggled
  logic [4:0] idle_b;
  logic stopped_a;
  logic stopped_b;

  synchronizer u_sync_a (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ref_a_toggle),
    .q    (toggle_a)
  );

  synchronizer u_sync_b (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ref_b_toggle),
    .q    (toggle_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_a_last <= 1'b0;
      toggle_b_last <= 1'b0;
    end else begin
      toggle_a_last <= toggle_a;
      toggle_b_last <= toggle_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_a <= 5'd0;
    end else if (toggle_a != toggle_a_last) begin
      idle_a <= 5'd0;
    end else if (!stopped_a) begin
      idle_a <= idle_a + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_b <= 5'd0;
    end else if (toggle_b != toggle_b_last) begin
      idle_b <= 5'd0;
    end else if (!stopped_b) begin
      idle_b <= idle_b + 5'd1;
    end
  end

  assign stopped_a = idle_a == 5'd16;
  assign stopped_b = idle_b == 5'd16;

  // SIDE CLEARS
  // A stopped side is cleared while it is not selected, and also while it is selected but a
  // new select waits to leave it, so that an open still waiting for that reference cannot
  // follow the select away. A clear that was on when the select left its side stays on for
  // the next cycle too, so the side's flops leave reset only after the new select has
  // settled at the multiplexer. The force closes the gate latch two cycles into the clear.
  logic clear_a_next;
  logic clear_b_next;
  logic cleared_a;
  logic cleared_b;
  logic switched;

  assign switched = hold_count == 4'd0;
  assign clear_a_next = stopped_a & (select_b | line_mode) | clear_a & select_b & switched;
  assign clear_b_next = stopped_b & (~select_b | ~line_mode) | clear_b & ~select_b & switched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_a   <= 1'b0;
      clear_b   <= 1'b0;
      cleared_a <= 1'b0;
      cleared_b <= 1'b0;
      force_a   <= 1'b0;
      force_b   <= 1'b0;
    end else begin
      clear_a   <= clear_a_next;
      clear_b   <= clear_b_next;
      cleared_a <= clear_a_next & clear_a;
      cleared_b <= clear_b_next & clear_b;
      force_a   <= clear_a_next & cleared_a;
      force_b   <= clear_b_next & cleared_b;
    end
  end

  // SWITCH STATE
  // The selected side has finished its switch once its gate is seen open, or once it has
  // been cleared and forced as stopped, and the other gate is seen closed. An open gate
  // counts only three cycles after the side's last clear, because a gate that the clear
  // is closing can still be seen open through the synchronizer.
  logic open_a;
  logic open_b;
  logic [1:0] quiet_a;   // cycles since side A's last clear, up to 3
  logic [1:0] quiet_b;
  logic running_a;
  logic running_b;
  logic settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_a <= 2'd0;
      quiet_b <= 2'd0;
    end else begin
      quiet_a <= clear_a ? 2'd0 : (quiet_a == 2'd3) ? 2'd3 : quiet_a + 2'd1;
      quiet_b <= clear_b ? 2'd0 : (quiet_b == 2'd3) ? 2'd3 : quiet_b + 2'd1;
    end
  end

  assign running_a = open_a & ~clear_a & (quiet_a == 2'd3);
  assign running_b = open_b & ~clear_b & (quiet_b == 2'd3);

  synchronizer u_sync_gate_a (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (gate_a),
    .q    (open_a)
  );

  synchronizer u_sync_gate_b (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (gate_b),
    .q    (open_b)
  );

  assign settled = select_b ? (running_b | force_b) & ~open_a : (running_a | force_a) & ~open_b;

  // SELECT HOLD
  // A new select is applied only after the present one has held for 16 cycles and its
  // switch has finished. Any newer line mode written meanwhile simply waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_b   <= 1'b0;
      hold_count <= 4'd0;
    end else if (hold_count != 4'd15) begin
      hold_count <= hold_count + 4'd1;
    end else if (line_mode != select_b && settled) begin
      select_b   <= line_mode;
      hold_count <= 4'd0;
    end
  end

endmodule
