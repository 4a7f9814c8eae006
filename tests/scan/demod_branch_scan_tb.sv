`timescale 1ns/1ps

module demod_branch_scan_tb;

  wire       clk;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  demod_branch dut (
    .clk_core          (clk),
    .rst_core_n        (1'b1),
    .adc_i             (12'd0),
    .adc_q             (12'd0),
    .cfg_nco_step      (17'd0),
    .cfg_timing_gain   (8'd0),
    .cfg_phase_gain    (8'd0),
    .cfg_freq_shift    (4'd0),
    .cfg_sof_threshold (8'd0),
    .cfg_scramble_seed (18'd0),
    .sym_valid         (),
    .sym_i             (),
    .sym_q             (),
    .sym_index         (),
    .sym_flags         (),
    .sym_weight        (),
    .snr_valid         (),
    .snr_phase         (),
    .sts_lock          (),
    .sts_hdr_valid     (),
    .sts_pls           (),
    .sts_frame_len     (),
    .sts_freq          (),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
