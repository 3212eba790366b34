// Patch netlist of the metal-only trial: an inverter pair into the D input of
// the channel 0 FIFO's read pointer bit 5, a path with 7.8 ns of setup slack
module dftx_metal_trial;
  wire trial_pair_middle;
  wire trial_pair_out;

  sg13g2_inv_1 trial_inverter_1 (.A(_078732_), .Y(trial_pair_middle));
  sg13g2_inv_1 trial_inverter_2 (.A(trial_pair_middle), .Y(trial_pair_out));
  sg13g2_sdfrbpq_1 \gen_channel[0].u_fifo.read_pointer[5]$_DFFE_PN0P_ (.D(trial_pair_out));
endmodule
