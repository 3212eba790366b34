// Glitch-free multiplexer between the two line references, with a divide-by-two monitor output per reference.
module line_clock_mux (
  input  logic line_ref_a,
  input  logic line_ref_b,
  input  logic select_b,
  input  logic clear_a,
  input  logic clear_b,
  input  logic force_a,
  input  logic force_b,
  input  logic rst_n,
  input  logic scan_clk,
  input  logic test_mode,
  output logic line_clk,
  output logic gate_a,            // side A passes its reference
  output logic gate_b,
  output logic ref_a_toggle,
  output logic ref_b_toggle
);

  logic ref_a_n;
  logic ref_b_n;
  logic side_a_rst_n;
  logic side_b_rst_n;
  logic latch_a_rst_n;
  logic latch_b_rst_n;
  logic open_a;          // stage 1 input, side A
  logic open_b;          // stage 1 input, side B
  logic sync_a;
  logic sync_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic selected_clk;
  logic toggle_a_rst_n;
  logic toggle_b_rst_n;

  // SIDE CONTROL
  // A clear from the core resets a side's enable at any time. The gate latch passes that
  // only while the side's reference is low, so a clear never cuts a phase of a running
  // reference. The latch itself is forced closed only after two core cycles of clear,
  // by which time a running reference has had a low phase, so the force can end only a
  // reference that has stayed high.
  assign side_a_rst_n = rst_n & ~clear_a;
  assign side_b_rst_n = rst_n & ~clear_b;
  assign latch_a_rst_n = rst_n & ~force_a;
  assign latch_b_rst_n = rst_n & ~force_b;

  // A side opens only once the other side's enable and gate latch are both low.
  assign open_a = ~select_b & ~enable_b & ~gate_b;
  assign open_b = select_b & ~enable_a & ~gate_a;

  // SIDE A, FALLING EDGE OF LINE_REF_A
  sg13g2_inv_1 u_inv_a (
    .Y(ref_a_n),
    .A(line_ref_a)
  );

  sg13g2_dfrbpq_1 u_sync_a1 (
    .Q      (sync_a),
    .CLK    (ref_a_n),
    .D      (open_a),
    .RESET_B(side_a_rst_n)
  );

  sg13g2_dfrbpq_1 u_sync_a2 (
    .Q      (enable_a),
    .CLK    (ref_a_n),
    .D      (sync_a),
    .RESET_B(side_a_rst_n)
  );

  sg13g2_dllrq_1 u_latch_a (
    .Q      (gate_a),
    .D      (enable_a),
    .GATE_N (line_ref_a),
    .RESET_B(latch_a_rst_n)
  );

  // SIDE B, FALLING EDGE OF LINE_REF_B
  sg13g2_inv_1 u_inv_b (
    .Y(ref_b_n),
    .A(line_ref_b)
  );

  sg13g2_dfrbpq_1 u_sync_b1 (
    .Q      (sync_b),
    .CLK    (ref_b_n),
    .D      (open_b),
    .RESET_B(side_b_rst_n)
  );

  sg13g2_dfrbpq_1 u_sync_b2 (
    .Q      (enable_b),
    .CLK    (ref_b_n),
    .D      (sync_b),
    .RESET_B(side_b_rst_n)
  );

  sg13g2_dllrq_1 u_latch_b (
    .Q      (gate_b),
    .D      (enable_b),
    .GATE_N (line_ref_b),
    .RESET_B(latch_b_rst_n)
  );

  // GATES AND MERGE
  sg13g2_and2_1 u_gate_a (
    .X(gated_a),
    .A(line_ref_a),
    .B(gate_a)
  );

  sg13g2_and2_1 u_gate_b (
    .X(gated_b),
    .A(line_ref_b),
    .B(gate_b)
  );

  sg13g2_or2_1 u_or (
    .X(selected_clk),
    .A(gated_a),
    .B(gated_b)
  );

  sg13g2_mux2_2 u_test_mux (
    .X (line_clk),
    .A0(selected_clk),
    .A1(scan_clk),
    .S (test_mode)
  );

  // REFERENCE MONITORS
  reset_synchronizer u_toggle_reset_a (
    .clk      (line_ref_a),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(toggle_a_rst_n)
  );

  reset_synchronizer u_toggle_reset_b (
    .clk      (line_ref_b),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(toggle_b_rst_n)
  );

  always_ff @(posedge line_ref_a or negedge toggle_a_rst_n) begin
    if (!toggle_a_rst_n) begin
      ref_a_toggle <= 1'b0;
    end else begin
      ref_a_toggle <= ~ref_a_toggle;
    end
  end

  always_ff @(posedge line_ref_b or negedge toggle_b_rst_n) begin
    if (!toggle_b_rst_n) begin
      ref_b_toggle <= 1'b0;
    end else begin
      ref_b_toggle <= ~ref_b_toggle;
    end
  end

endmodule
