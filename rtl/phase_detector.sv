// Decision-directed carrier phase error, scaled for the loop filter.
module phase_detector (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                qam256,                 // C5
    input  logic signed [13:0]  in_i,                   // C5, derotated symbol z
    input  logic signed [13:0]  in_q,
    input  logic [3:0]          level_i,                // C5, decided level index k
    input  logic [3:0]          level_q,
    input  logic                corner,                 // C5, decide on the quadrant's corner
    input  logic                steering,               // C5, fixed step in place of e 2^-kp
    input  logic                fine,                   // C5, fine steering step e 2^-5, else e 2^-3
    input  logic [3:0]          integral_shift,         // C6, 15 - ki
    input  logic [3:0]          proportional_shift,     // C6, 15 - kp
    output logic [31:0]         integral,               // C6, e 2^-ki in 2^-32 turn
    output logic [31:0]         proportional            // C6, e 2^-kp (steering e 2^-3 or e 2^-5) in 2^-32 turn
);

    localparam int TERM_WIDTH = 18;
    localparam int ROWS = 11;

    // Decided point d = 128 n, with n = 2k - 15 (256-QAM) or 4k - 14 (64-QAM), and its negation.
    function automatic logic signed [4:0] point(input logic [3:0] level, input logic dense);
        return dense ? {~level[3], level[2:0], 1'b1} : {~level[2], level[1:0], 2'b10};
    endfunction

    function automatic logic signed [4:0] negated_point(input logic [3:0] level, input logic dense);
        return dense ? {level[3], ~level[2:0], 1'b1} : {level[2], ~level[1:0], 2'b10};
    endfunction

    // Partial products of x a + y b for 5-bit a and b, as in the derotator.
    function automatic logic [ROWS-1:0][TERM_WIDTH-1:0] partial_products(input logic signed [13:0] x,
                                                                         input logic signed [4:0] a,
                                                                         input logic signed [13:0] y,
                                                                         input logic signed [4:0] b);
        logic [ROWS-1:0][TERM_WIDTH-1:0] rows;
        for (int j = 0; j < 4; j++) begin
            rows[j] = a[j] ? TERM_WIDTH'(x) << j : '0;
            rows[5+j] = b[j] ? TERM_WIDTH'(y) << j : '0;
        end
        rows[4] = a[4] ? TERM_WIDTH'(~x) << 4 : '0;
        rows[9] = b[4] ? TERM_WIDTH'(~y) << 4 : '0;
        rows[10] = TERM_WIDTH'({a[4] & b[4], a[4] ^ b[4]}) << 4;
        return rows;
    endfunction

    function automatic logic [1:0][TERM_WIDTH-1:0] compress(input logic [ROWS-1:0][TERM_WIDTH-1:0] rows);
        logic [3*ROWS-5:0][TERM_WIDTH-1:0] node;
        node[ROWS-1:0] = rows;
        for (int n = 0; n < ROWS - 2; n++) begin
            node[ROWS+2*n] = node[3*n] ^ node[3*n+1] ^ node[3*n+2];
            node[ROWS+2*n+1] = ((node[3*n] & node[3*n+1]) | (node[3*n] & node[3*n+2]) | (node[3*n+1] & node[3*n+2])) << 1;
        end
        return node[3*ROWS-5 -: 2];
    endfunction

    // C5 CORNER LEVELS
    logic [3:0] outer;
    logic [3:0] steer_i;
    logic [3:0] steer_q;

    assign outer = qam256 ? 4'd15 : 4'd7;
    assign steer_i = corner ? (in_i[13] ? 4'd0 : outer) : level_i;
    assign steer_q = corner ? (in_q[13] ? 4'd0 : outer) : level_q;

    // C5 CROSS PRODUCT TREE
    // zQ dI - zI dQ in carry-save form. |z| stays below 5800 and |n| below 22, so 18 bits hold it.
    logic [1:0][TERM_WIDTH-1:0] tree;
    logic                       steering_t6;
    logic                       fine_t6;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree <= '0;
            steering_t6 <= 1'b0;
            fine_t6 <= 1'b0;
        end else begin
            tree <= compress(partial_products(in_q, point(steer_i, qam256), in_i, negated_point(steer_q, qam256)));
            steering_t6 <= steering;
            fine_t6 <= fine;
        end
    end

    // C6 ERROR AND SCALING
    // The error is e 2^-7 with e in 2^-24 turn, so e 2^-k in 2^-32 turn is the error shifted left by 15 - k.
    logic signed [TERM_WIDTH-1:0] error;
    logic [33:0]                  scaled;

    assign error = tree[1] + tree[0];
    assign scaled = 34'(error) << proportional_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= '0;
            proportional <= '0;
        end else begin
            integral <= 32'(error) << integral_shift;
            if (steering_t6) begin
                proportional <= fine_t6 ? 32'(error) << 10 : 32'(error) << 12;
            end else begin
                proportional <= scaled[31:0];
            end
        end
    end

endmodule
