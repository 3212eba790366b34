`timescale 1ns/1ps

module bus_record (
  input logic        core_clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        smp_cfg,
  input logic [2:0]  smp_slot,
  input logic [11:0] smp_i,
  input logic [11:0] smp_q
);

  int file = 0;

  // One line per rising core_clk edge: {rst_n, valid, cfg, slot, I, Q} as 9 hex digits
  initial begin
    string name;
    if ($value$plusargs("bus_record=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) $fatal(1, "cannot write the bus record %s", name);
      forever begin
        @(posedge core_clk);
        $fwrite(file, "%h\n", {3'b000, rst_n, 3'b000, smp_valid, smp_cfg, smp_slot, smp_i, smp_q});
      end
    end
  end

  final if (file != 0) $fclose(file);

endmodule

// The sign-off's bench must not write files, so the record is bound in only for a replay in the reference model.
bind dftx_tb bus_record recorder (
  .core_clk  (core_clk),
  .rst_n     (rst_n),
  .smp_valid (smp_valid),
  .smp_cfg   (smp_cfg),
  .smp_slot  (smp_slot),
  .smp_i     (smp_i),
  .smp_q     (smp_q)
);
