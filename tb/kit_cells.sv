// Zero-delay models of the kit cells that the RTL instantiates, for bench builds outside the sign-off.

module sg13g2_and2_1 (output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule

module sg13g2_or2_1 (output wire X, input wire A, input wire B);
  assign X = A | B;
endmodule

module sg13g2_inv_1 (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_buf_8 (output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dfrbpq_1 (output logic Q, input wire CLK, input wire D, input wire RESET_B);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

// Latch open while CLK is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// Latch open while GATE_N is low
module sg13g2_dllrq_1 (output logic Q, input wire D, input wire GATE_N, input wire RESET_B);
  always_latch
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
endmodule
