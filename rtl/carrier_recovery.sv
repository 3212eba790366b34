// Time-shared gain and carrier phase recovery for eight channels.
module carrier_recovery #(
    parameter int DSP_WIDTH = 12
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [2:0]                  in_slot,
    input  logic                        in_restart,
    input  logic                        in_valid,
    input  logic                        in_held,
    input  logic                        in_acquiring,
    input  logic                        in_corner,
    input  logic                        in_narrow,
    input  logic signed [DSP_WIDTH-1:0] in_i,
    input  logic signed [DSP_WIDTH-1:0] in_q,
    input  logic [8*4-1:0]              carrier_kp,
    input  logic [8*4-1:0]              carrier_ki,
    input  logic [8*4-1:0]              gain_shift,
    input  logic [8*4-1:0]              acquire_shift,
    input  logic [7:0]                  qam256,
    output logic                        dec_valid,
    output logic [2:0]                  dec_channel,
    output logic [7:0]                  dec_symbol
);

    // STAGE TAGS
    // Index k holds the register at the end of stage Ck. The timing ring counts the symbols since
    // the restart and tags each one. Through acquisition theta follows the points of the outer
    // rings, picked by their power, which a turn of the constellation leaves unchanged, so every
    // start phase pulls to the nearest multiple of 90 degrees. The steering step does not follow
    // kp, and the last 255 symbols of acquisition steer with a quarter of it and a higher threshold.
    // In the hand-over stage, symbols 513 to 1,024, a decision is doubtful when z lies a quarter
    // of the level spacing or more from it on an axis. Theta and the gain can still be far enough
    // off there for the decisions to hold both loops at a false zero. The symbols that pass the
    // fine threshold keep steering against their corner, now through the loop filter at kp + 2
    // and ki + 2, and any other doubtful symbol leaves f and theta alone. A 256-QAM symbol outside
    // the grid on an axis, or a doubtful 64-QAM symbol, leaves the gain alone. A 256-QAM gain held
    // on every doubtful symbol would see only the inner points when it is several percent high,
    // and those read it about right, so it would stay high.
    localparam logic [16:0] COARSE_POWER_256 = 17'd19600;
    localparam logic [16:0] COARSE_POWER_64 = 17'd18496;
    localparam logic [16:0] FINE_POWER_256 = 17'd21760;
    localparam logic [16:0] FINE_POWER_64 = 17'd20736;

    logic       stage_valid [1:7];
    logic       stage_acquiring [1:7];
    logic       stage_held [1:7];       // no carrier update: repeated sample, or from C5 a doubtful decision
    logic       stage_corner [1:4];     // last 255 symbols of acquisition, quarter steering step
    logic       stage_steer [5:6];      // outer-ring symbol that moves theta
    logic [16:0] steer_power;
    logic [13:0] magnitude;             // C4, |zI| + |zQ|
    logic [16:0] power;                 // C4, |zI|^2 + |zQ|^2 on the top 8 bits of each
    logic       doubtful;               // C4, z a quarter of the level spacing or more from d
    logic       gain_doubtful;          // C4, z outside the grid (256-QAM), or doubtful (64-QAM)
    logic       ring;                   // C5, outer-ring symbol
    logic       handover;               // C5, symbols 513 to 1,024
    logic       gain_held;              // C5 register, gain-doubtful symbol of the hand-over stage
    logic       stage_narrow [1:4];     // from symbol 1,025 on, kp + 1 and ki + 2
    logic [2:0] stage_channel [1:5];
    logic       stage_qam256;           // C4 register

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 7; stage++) begin
                stage_valid[stage] <= 1'b0;
                stage_acquiring[stage] <= 1'b1;
                stage_held[stage] <= 1'b0;
            end
            for (int stage = 1; stage <= 5; stage++) begin
                stage_channel[stage] <= '0;
            end
            for (int stage = 1; stage <= 4; stage++) begin
                stage_corner[stage] <= 1'b0;
                stage_narrow[stage] <= 1'b0;
            end
            stage_steer[5] <= 1'b0;
            stage_steer[6] <= 1'b0;
            gain_held <= 1'b0;
            stage_qam256 <= 1'b0;
        end else begin
            stage_valid[1] <= in_valid;
            stage_acquiring[1] <= in_acquiring;
            stage_held[1] <= in_held;
            stage_channel[1] <= in_slot;
            for (int stage = 2; stage <= 7; stage++) begin
                stage_valid[stage] <= stage_valid[stage-1];
                stage_acquiring[stage] <= stage_acquiring[stage-1];
                stage_held[stage] <= stage_held[stage-1];
            end
            for (int stage = 2; stage <= 5; stage++) begin
                stage_channel[stage] <= stage_channel[stage-1];
            end
            stage_corner[1] <= in_corner;
            stage_narrow[1] <= in_narrow;
            for (int stage = 2; stage <= 4; stage++) begin
                stage_corner[stage] <= stage_corner[stage-1];
                stage_narrow[stage] <= stage_narrow[stage-1];
            end
            stage_held[5] <= stage_held[4] || (handover && !ring && doubtful);
            gain_held <= handover && gain_doubtful;
            stage_steer[5] <= stage_acquiring[4] && ring;
            stage_steer[6] <= stage_steer[5];
            stage_qam256 <= qam256[stage_channel[3]];
        end
    end

    assign steer_power = (stage_acquiring[4] && !stage_corner[4]) ? (stage_qam256 ? COARSE_POWER_256 : COARSE_POWER_64)
                                                                  : (stage_qam256 ? FINE_POWER_256 : FINE_POWER_64);
    assign ring = power >= steer_power;
    assign handover = !stage_acquiring[4] && !stage_narrow[4];

    // LOOP SHIFTS
    // A settled channel runs the carrier loop at kp + 1 and ki + 2, and an outer-ring symbol of the
    // hand-over stage at kp + 2 and ki + 2, each at most 15. The shifts are registered in C5, so the
    // C6 shifters start from flops.
    logic [3:0] proportional_gain;
    logic [3:0] integral_gain;
    logic [3:0] proportional_shift;         // C5 register, 15 - kp
    logic [3:0] integral_shift;             // C5 register, 15 - ki

    assign proportional_gain = carrier_kp[stage_channel[4]*4 +: 4];
    assign integral_gain = carrier_ki[stage_channel[4]*4 +: 4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proportional_shift <= '0;
            integral_shift <= '0;
        end else if (stage_narrow[4]) begin
            proportional_shift <= (proportional_gain == 4'd15) ? 4'd0 : ~proportional_gain - 4'd1;
            integral_shift <= (integral_gain >= 4'd13) ? 4'd0 : ~integral_gain - 4'd2;
        end else if (handover && ring) begin
            proportional_shift <= (proportional_gain >= 4'd13) ? 4'd0 : ~proportional_gain - 4'd2;
            integral_shift <= (integral_gain >= 4'd13) ? 4'd0 : ~integral_gain - 4'd2;
        end else begin
            proportional_shift <= ~proportional_gain;
            integral_shift <= ~integral_gain;
        end
    end

    // C1 TO C3 GAIN AND DEROTATION
    logic [31:0]                phase [1:8];        // theta, 2^-32 turn
    logic [31:0]                frequency [1:8];    // f, 2^-32 turn a symbol
    logic signed [DSP_WIDTH:0]  gain_i;
    logic signed [DSP_WIDTH:0]  gain_q;
    logic signed [13:0]         rotated_i;
    logic signed [13:0]         rotated_q;
    logic [13:0]                decided;

    gain_control #(
        .DSP_WIDTH  (DSP_WIDTH)
    ) u_gain_control (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_restart (in_restart),
        .in_i       (in_i),
        .in_q       (in_q),
        .magnitude  (magnitude),
        .decided    (decided),
        .acquiring  (stage_acquiring[4]),
        .acquire_shift(acquire_shift[stage_channel[4]*4 +: 4]),
        .track_shift(gain_shift[stage_channel[4]*4 +: 4]),
        .update     (stage_valid[5] && !gain_held),
        .out_i      (gain_i),
        .out_q      (gain_q)
    );

    derotator #(
        .DSP_WIDTH  (DSP_WIDTH)
    ) u_derotator (
        .clk        (clk),
        .rst_n      (rst_n),
        .restart    (in_restart),
        .phase      (phase[8][31:21]),
        .in_i       (gain_i),
        .in_q       (gain_q),
        .out_i      (rotated_i),
        .out_q      (rotated_q)
    );

    // C4 TO C6 DECISION AND PHASE ERROR
    logic [3:0]         level_i;
    logic [3:0]         level_q;
    logic signed [13:0] sliced_i;
    logic signed [13:0] sliced_q;
    logic [31:0]        integral;
    logic [31:0]        proportional;

    slicer u_slicer (
        .clk        (clk),
        .rst_n      (rst_n),
        .qam256     (qam256[stage_channel[3]]),
        .in_i       (rotated_i),
        .in_q       (rotated_q),
        .level_i    (level_i),
        .level_q    (level_q),
        .magnitude  (magnitude),
        .power      (power),
        .decided    (decided),
        .doubtful   (doubtful),
        .gain_doubtful (gain_doubtful),
        .out_i      (sliced_i),
        .out_q      (sliced_q)
    );

    phase_detector u_phase_detector (
        .clk                (clk),
        .rst_n              (rst_n),
        .qam256             (stage_qam256),
        .in_i               (sliced_i),
        .in_q               (sliced_q),
        .level_i            (level_i),
        .level_q            (level_q),
        .corner             (stage_acquiring[4] || (handover && ring)),
        .steering           (stage_acquiring[4]),
        .fine               (stage_corner[4]),
        .integral_shift     (integral_shift),
        .proportional_shift (proportional_shift),
        .integral           (integral),
        .proportional       (proportional)
    );

    demapper u_demapper (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (stage_valid[4]),
        .in_channel (stage_channel[4]),
        .qam256     (stage_qam256),
        .level_i    (level_i),
        .level_q    (level_q),
        .dec_valid  (dec_valid),
        .dec_channel(dec_channel),
        .dec_symbol (dec_symbol)
    );

    // C7 AND C8 LOOP FILTER
    // C7 adds the integral step to f and the proportional step to theta, and C8 adds the new f
    // to theta. Theta and f wrap at one turn, which leaves theta unchanged modulo a turn.
    // Both hold while the symbol is in acquisition, for a symbol whose interpolant was formed over
    // a repeated sample, because such an interpolant can lie far outside the constellation, and
    // for a doubtful decision in the hand-over stage.
    // An outer-ring symbol in acquisition moves theta by its fixed steering step only, a quarter
    // of it in the last 255 symbols.
    // Kogge-Stone adder, written out because the generic mapping gives a ripple carry.
    function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
        logic [31:0] carry_generate;
        logic [31:0] carry_propagate;
        carry_generate = a & b;
        carry_propagate = a ^ b;
        for (int span = 1; span < 32; span = span * 2) begin
            carry_generate = carry_generate | (carry_propagate & (carry_generate << span));
            carry_propagate = carry_propagate & (carry_propagate << span);
        end
        return a ^ b ^ (carry_generate << 1);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 1; stage <= 8; stage++) begin
                phase[stage] <= '0;
                frequency[stage] <= '0;
            end
        end else begin
            phase[1] <= in_restart ? '0 : phase[8];
            frequency[1] <= in_restart ? '0 : frequency[8];
            for (int stage = 2; stage <= 8; stage++) begin
                phase[stage] <= phase[stage-1];
                frequency[stage] <= frequency[stage-1];
            end
            if (stage_valid[6] && !stage_acquiring[6] && !stage_held[6]) begin
                phase[7] <= add(phase[6], proportional);
                frequency[7] <= add(frequency[6], integral);
            end
            if (stage_valid[6] && stage_steer[6] && !stage_held[6]) begin
                phase[7] <= add(phase[6], proportional);
            end
            if (stage_valid[7] && !stage_acquiring[7] && !stage_held[7]) begin
                phase[8] <= add(phase[7], frequency[7]);
            end
        end
    end

endmodule
