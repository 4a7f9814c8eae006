`timescale 1ns/1ps

module sicuani_demod_scan_tb;

  wire        clk;
  wire [19:0] scan_in;
  wire [19:0] scan_out;

  scan_shift_driver #(.CHAINS(20)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // scan_mode takes the FIFO read sides and the registers onto clk_core
  sicuani_demod dut (
    .clk_core    (clk),
    .clk_fec     (1'b0),
    .clk_apb     (1'b0),
    .rst_core_n  (1'b1),
    .rst_fec_n   (1'b1),
    .rst_apb_n   (1'b1),
    .adc0_i      (12'd0),
    .adc0_q      (12'd0),
    .adc1_i      (12'd0),
    .adc1_q      (12'd0),
    .adc2_i      (12'd0),
    .adc2_q      (12'd0),
    .adc3_i      (12'd0),
    .adc3_q      (12'd0),
    .fec0_data   (),
    .fec0_valid  (),
    .fec0_ready  (1'b0),
    .fec1_data   (),
    .fec1_valid  (),
    .fec1_ready  (1'b0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
