// Hard decision and magnitude of the derotated symbol.
module slicer (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                qam256,         // C4, 0 for 64-QAM
    input  logic signed [13:0]  in_i,           // C4, 12-bit sample scale
    input  logic signed [13:0]  in_q,
    output logic [3:0]          level_i,        // C4, level index k
    output logic [3:0]          level_q,
    output logic [13:0]         magnitude,      // C4, |zI| + |zQ|
    output logic [16:0]         power,          // C4, |zI|^2 + |zQ|^2 on the top 8 bits of each
    output logic [13:0]         decided,        // C4, |dI| + |dQ|
    output logic                doubtful,       // C4, z - d outside -u/4 to u/4 - 1 on an axis
    output logic                gain_doubtful,  // C4, z outside the grid on an axis (256-QAM), or doubtful (64-QAM)
    output logic signed [13:0]  out_i,          // C4, the symbol passed on
    output logic signed [13:0]  out_q
);

    function automatic logic [3:0] level(input logic signed [13:0] value, input logic dense);
        logic signed [14:0] offset;
        offset = value + 15'sd2048;
        if (offset < 0) begin
            return 4'd0;
        end
        if (offset >= 4096) begin
            return dense ? 4'd15 : 4'd7;
        end
        return dense ? offset[11:8] : {1'b0, offset[11:9]};
    endfunction

    // The decided level sits in the middle of its region, so z - d is the offset in the region
    // less half a region. Outside the grid z lies at least half a region from d.
    function automatic logic outside_grid(input logic signed [13:0] value);
        logic signed [14:0] offset;
        offset = value + 15'sd2048;
        return offset < 0 || offset >= 4096;
    endfunction

    function automatic logic outside_middle(input logic signed [13:0] value, input logic dense);
        logic signed [14:0] offset;
        offset = value + 15'sd2048;
        if (outside_grid(value)) begin
            return 1'b1;
        end
        return dense ? offset[7] == offset[6] : offset[8] == offset[7];
    endfunction

    // |d| / 128 of the decided level, 2k - 15 (256-QAM) or 4k - 14 (64-QAM) folded about the origin
    function automatic logic [3:0] folded(input logic [3:0] index, input logic dense);
        if (dense) begin
            return {index[3] ? index[2:0] : ~index[2:0], 1'b1};
        end
        return {index[2] ? index[1:0] : ~index[1:0], 2'b10};
    endfunction

    function automatic logic [13:0] absolute(input logic signed [13:0] value);
        return value < 0 ? -value : value;
    endfunction

    logic [13:0] absolute_i;
    logic [13:0] absolute_q;
    logic [7:0]  operand_i;
    logic [7:0]  operand_q;

    // |z| >> 4, held at 255 as the model clamps z at 4095
    assign absolute_i = absolute(in_i);
    assign absolute_q = absolute(in_q);
    assign operand_i = (absolute_i[13:12] != 2'b00) ? 8'hFF : absolute_i[11:4];
    assign operand_q = (absolute_q[13:12] != 2'b00) ? 8'hFF : absolute_q[11:4];

    logic [3:0] next_level_i;
    logic [3:0] next_level_q;
    logic [4:0] decided_sum;

    assign next_level_i = level(in_i, qam256);
    assign next_level_q = level(in_q, qam256);
    assign decided_sum = 5'(folded(next_level_i, qam256)) + 5'(folded(next_level_q, qam256));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_i <= '0;
            level_q <= '0;
            magnitude <= '0;
            power <= '0;
            decided <= '0;
            doubtful <= 1'b0;
            gain_doubtful <= 1'b0;
            out_i <= '0;
            out_q <= '0;
        end else begin
            level_i <= next_level_i;
            level_q <= next_level_q;
            magnitude <= absolute_i + absolute_q;
            power <= 17'(operand_i * operand_i) + 17'(operand_q * operand_q);
            decided <= {2'b0, decided_sum, 7'b0};
            doubtful <= outside_middle(in_i, qam256) || outside_middle(in_q, qam256);
            gain_doubtful <= qam256 ? outside_grid(in_i) || outside_grid(in_q)
                                    : outside_middle(in_i, 1'b0) || outside_middle(in_q, 1'b0);
            out_i <= in_i;
            out_q <= in_q;
        end
    end

endmodule
