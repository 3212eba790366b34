// Gardner timing error from 8-bit operands, ring stages T5 and T6.
module gardner_detector (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [1:0][7:0]         previous_early,    // T4, stored operands
  input  logic signed [1:0][7:0]         midpoint_early,
  input  logic                           symbol,            // T5, symbol strobe
  input  logic                           midpoint,          // T5, mid-point strobe
  input  logic signed [1:0][7:0]         operand,           // T5, from the new interpolant
  input  logic signed [1:0][7:0]         previous_stored,   // T5
  input  logic signed [1:0][7:0]         midpoint_stored,
  input  logic                           held,              // T5, new interpolant over a repeated sample
  input  logic                           previous_held,     // T5, flags of the stored operands
  input  logic                           midpoint_held,
  output logic signed [17:0]             error,             // T6
  output logic                           error_valid,
  output logic                           error_used,        // T6, error enters the loop filter
  output logic signed [1:0][7:0]         previous_next,     // T6 logic, registered by the ring
  output logic signed [1:0][7:0]         midpoint_next,
  output logic                           previous_held_next,
  output logic                           midpoint_held_next
);

  // T5 STORED PRODUCTS
  // The error is the sum of mid-point times new operand less mid-point times
  // previous operand. The second half is known a stage early, so T6 is one
  // sum of two products and a registered term.
  logic signed [16:0] stored_sum;
  logic signed [16:0] stored_sum_t6;

  assign stored_sum = 17'($signed(midpoint_early[0]) * $signed(previous_early[0])) + 17'($signed(midpoint_early[1]) * $signed(previous_early[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_sum_t6 <= '0;
    end else begin
      stored_sum_t6 <= stored_sum;
    end
  end

  // T6 PRODUCTS
  logic signed [1:0][15:0] product;

  for (genvar r = 0; r < 2; r++) begin : gen_rail
    logic signed [7:0] operand_rail;
    logic signed [7:0] midpoint_rail;

    assign operand_rail = operand[r];
    assign midpoint_rail = midpoint_stored[r];
    assign product[r] = midpoint_rail * operand_rail;
  end

  // T6 ERROR
  // An error with any operand from an interpolant over a repeated sample is not used, so the
  // loop filter steps at INCREMENT + s for it. The flag is kept apart from the error sum to
  // leave the product path of T6 as it is.
  logic signed [17:0] error_sum;

  assign error_sum = 18'($signed(product[0])) + 18'($signed(product[1])) - 18'(stored_sum_t6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      error_valid <= 1'b0;
      error_used <= 1'b0;
    end else begin
      error <= error_sum;
      error_valid <= symbol;
      error_used <= symbol && !held && !previous_held && !midpoint_held;
    end
  end

  // STORED OPERANDS
  assign previous_next = symbol ? operand : previous_stored;
  assign midpoint_next = midpoint ? operand : midpoint_stored;
  assign previous_held_next = symbol ? held : previous_held;
  assign midpoint_held_next = midpoint ? held : midpoint_held;

endmodule
