// Eight-channel QAM demodulator and fiber framer, top level.
module dftx #(
  parameter int DSP_WIDTH = 10
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [2:0]  smp_slot,
  input  logic        smp_valid,
  input  logic        smp_cfg,
  input  logic        line_ref_a,
  input  logic        line_ref_b,
  output logic        line_clk_out,
  output logic [31:0] frm_data,
  output logic        frm_start,
  output logic        frm_strobe,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,        // connected by the scan stitcher
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS

  logic core_clock;
  logic core_rst_n;
  logic line_clock;
  logic line_rst_n;

  logic select_b;
  logic clear_a;
  logic clear_b;
  logic force_a;
  logic force_b;
  logic gate_a;
  logic gate_b;
  logic ref_a_toggle;
  logic ref_b_toggle;

  clock_mux u_core_clock_mux (
    .a0     (core_clk),
    .a1     (scan_clk),
    .select (test_mode),
    .clk_out(core_clock)
  );

  reset_synchronizer u_core_reset (
    .clk      (core_clock),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // The line multiplexer takes the raw port reset so that both sides close as soon as
  // rst_n falls, even while the selected reference is absent.
  line_clock_mux u_line_clock_mux (
    .line_ref_a  (line_ref_a),
    .line_ref_b  (line_ref_b),
    .select_b    (select_b),
    .clear_a     (clear_a),
    .clear_b     (clear_b),
    .force_a     (force_a),
    .force_b     (force_b),
    .rst_n       (rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .line_clk    (line_clock),
    .gate_a      (gate_a),
    .gate_b      (gate_b),
    .ref_a_toggle(ref_a_toggle),
    .ref_b_toggle(ref_b_toggle)
  );

  reset_synchronizer u_line_reset (
    .clk      (line_clock),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(line_rst_n)
  );

  clock_buffer u_line_clock_out (
    .clk_in (line_clock),
    .clk_out(line_clk_out)
  );

  // SAMPLE INGRESS AND CONFIGURATION

  logic [2:0]  slot;
  logic        advance;
  logic        sample_new;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        restart;
  logic        cfg_valid;
  logic [23:0] cfg_word;
  logic        slot_error;
  logic        status_clear;

  logic        wr_en;
  logic [3:0]  wr_target;
  logic [3:0]  wr_index;
  logic [15:0] wr_value;

  logic [127:0] increment;
  logic [127:0] reciprocal;
  logic [31:0]  timing_kp;
  logic [31:0]  timing_ki;
  logic [31:0]  carrier_kp;
  logic [31:0]  carrier_ki;
  logic [31:0]  gain_shift;
  logic [31:0]  acquire_shift;
  logic [7:0]   qam256;
  logic         line_mode;
  logic [39:0]  set_symbols;
  logic [87:0]  set_threshold;
  logic         set_mode;
  logic         set_request;
  logic         set_acknowledge;

  sample_ingress u_ingress (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_slot    (smp_slot),
    .smp_valid   (smp_valid),
    .smp_cfg     (smp_cfg),
    .status_clear(status_clear),
    .slot        (slot),
    .advance     (advance),
    .sample_new  (sample_new),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .restart     (restart),
    .cfg_valid   (cfg_valid),
    .cfg_word    (cfg_word),
    .slot_error  (slot_error)
  );

  config_parser u_parser (
    .clk      (core_clock),
    .rst_n    (core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_word (cfg_word),
    .wr_en    (wr_en),
    .wr_target(wr_target),
    .wr_index (wr_index),
    .wr_value (wr_value)
  );

  channel_registers u_registers (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .wr_en          (wr_en),
    .wr_target      (wr_target),
    .wr_index       (wr_index),
    .wr_value       (wr_value),
    .increment      (increment),
    .reciprocal     (reciprocal),
    .timing_kp      (timing_kp),
    .timing_ki      (timing_ki),
    .carrier_kp     (carrier_kp),
    .carrier_ki     (carrier_ki),
    .gain_shift     (gain_shift),
    .acquire_shift  (acquire_shift),
    .qam256         (qam256),
    .line_mode      (line_mode),
    .status_clear   (status_clear),
    .set_symbols    (set_symbols),
    .set_threshold  (set_threshold),
    .set_mode       (set_mode),
    .set_request    (set_request),
    .set_acknowledge(set_acknowledge)
  );

  line_mode_control u_mode_control (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .line_mode   (line_mode),
    .ref_a_toggle(ref_a_toggle),
    .ref_b_toggle(ref_b_toggle),
    .gate_a      (gate_a),
    .gate_b      (gate_b),
    .select_b    (select_b),
    .clear_a     (clear_a),
    .clear_b     (clear_b),
    .force_a     (force_a),
    .force_b     (force_b)
  );

  // DEMODULATOR

  logic [2:0]           timing_slot;
  logic                 timing_restart;
  logic                 timing_valid;
  logic                 timing_held;
  logic                 timing_acquiring;
  logic                 timing_corner;
  logic                 timing_narrow;
  logic [DSP_WIDTH-1:0] timing_i;
  logic [DSP_WIDTH-1:0] timing_q;

  logic       dec_valid;
  logic [2:0] dec_channel;
  logic [7:0] dec_symbol;

  timing_recovery #(
    .DSP_WIDTH(DSP_WIDTH)
  ) u_timing (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .slot       (slot),
    .advance    (advance),
    .sample_new (sample_new),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .restart    (restart),
    .increment  (increment),
    .reciprocal (reciprocal),
    .timing_kp  (timing_kp),
    .timing_ki  (timing_ki),
    .out_slot   (timing_slot),
    .out_restart(timing_restart),
    .out_valid  (timing_valid),
    .out_held   (timing_held),
    .out_acquiring(timing_acquiring),
    .out_corner (timing_corner),
    .out_narrow (timing_narrow),
    .out_i      (timing_i),
    .out_q      (timing_q)
  );

  carrier_recovery #(
    .DSP_WIDTH(DSP_WIDTH)
  ) u_carrier (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .in_slot    (timing_slot),
    .in_restart (timing_restart),
    .in_valid   (timing_valid),
    .in_held    (timing_held),
    .in_acquiring(timing_acquiring),
    .in_corner  (timing_corner),
    .in_narrow  (timing_narrow),
    .in_i       (timing_i),
    .in_q       (timing_q),
    .carrier_kp (carrier_kp),
    .carrier_ki (carrier_ki),
    .gain_shift (gain_shift),
    .acquire_shift(acquire_shift),
    .qam256     (qam256),
    .dec_valid  (dec_valid),
    .dec_channel(dec_channel),
    .dec_symbol (dec_symbol)
  );

  // SYMBOL FIFOS

  logic [7:0]   fifo_rd_en;
  logic [127:0] fifo_rd_data;
  logic [87:0]  fifo_fill_words;
  logic [7:0]   fifo_overflow_flag;
  logic [7:0]   fifo_overflow_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   fifo_overflow;      // core-side view, kept for debug
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < 8; c++) begin : gen_channel
    logic symbol_write;

    assign symbol_write = dec_valid & (dec_channel == 3'(c));

    symbol_fifo u_fifo (
      .core_clk      (core_clock),
      .core_rst_n    (core_rst_n),
      .wr_valid      (symbol_write),
      .wr_symbol     (dec_symbol),
      .overflow      (fifo_overflow[c]),
      .line_clk      (line_clock),
      .line_rst_n    (line_rst_n),
      .rd_en         (fifo_rd_en[c]),
      .rd_data       (fifo_rd_data[c*16 +: 16]),
      .fill_words    (fifo_fill_words[c*11 +: 11]),
      .overflow_flag (fifo_overflow_flag[c]),
      .overflow_clear(fifo_overflow_clear[c])
    );
  end

  // FRAMER

  logic [31:0] frame_data;
  logic        frame_start;
  logic        frame_strobe;

  framer u_framer (
    .clk            (line_clock),
    .rst_n          (line_rst_n),
    .rd_en          (fifo_rd_en),
    .rd_data        (fifo_rd_data),
    .fill_words     (fifo_fill_words),
    .overflow_flag  (fifo_overflow_flag),
    .overflow_clear (fifo_overflow_clear),
    .set_symbols    (set_symbols),
    .set_threshold  (set_threshold),
    .set_mode       (set_mode),
    .set_request    (set_request),
    .set_acknowledge(set_acknowledge),
    .slot_error     (slot_error),
    .frame_data     (frame_data),
    .frame_start    (frame_start),
    .frame_strobe   (frame_strobe)
  );

  // Frame bus is held low in test mode
  assign frm_data   = frame_data & {32{~test_mode}};
  assign frm_start  = frame_start & ~test_mode;
  assign frm_strobe = frame_strobe & ~test_mode;

  // SCAN OUTPUTS

  for (genvar i = 0; i < 8; i++) begin : gen_scan
    scan_output u_scan_out (
      .test_mode (test_mode),
      .chain_tail(1'b0),
      .scan_out  (scan_out[i])
    );
  end

endmodule
