`timescale 1ns/1ps

module demod_branch_reset_tb;

  reg         clk_core = 1'b0;
  reg         rst_core_n = 1'b1;
  reg  [11:0] adc_i = 12'd0;
  reg  [11:0] adc_q = 12'd0;
  reg  [16:0] cfg_nco_step;
  reg  [7:0]  cfg_timing_gain;
  reg  [7:0]  cfg_phase_gain;
  reg  [3:0]  cfg_freq_shift;
  reg  [7:0]  cfg_sof_threshold;
  reg  [17:0] cfg_scramble_seed;
  wire        sym_valid;
  wire [11:0] sym_i;
  wire [11:0] sym_q;
  wire [15:0] sym_index;
  wire [2:0]  sym_flags;
  wire [4:0]  sym_weight;
  wire        snr_valid;
  wire [11:0] snr_phase;
  wire        sts_lock;
  wire        sts_hdr_valid;
  wire [6:0]  sts_pls;
  wire [15:0] sts_frame_len;
  wire [19:0] sts_freq;
  wire [3:0]  scan_out;

  always #4.3475 clk_core = ~clk_core;

  demod_branch dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .adc_i             (adc_i),
    .adc_q             (adc_q),
    .cfg_nco_step      (cfg_nco_step),
    .cfg_timing_gain   (cfg_timing_gain),
    .cfg_phase_gain    (cfg_phase_gain),
    .cfg_freq_shift    (cfg_freq_shift),
    .cfg_sof_threshold (cfg_sof_threshold),
    .cfg_scramble_seed (cfg_scramble_seed),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_index         (sym_index),
    .sym_flags         (sym_flags),
    .sym_weight        (sym_weight),
    .snr_valid         (snr_valid),
    .snr_phase         (snr_phase),
    .sts_lock          (sts_lock),
    .sts_hdr_valid     (sts_hdr_valid),
    .sts_pls           (sts_pls),
    .sts_frame_len     (sts_frame_len),
    .sts_freq          (sts_freq),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  // checking starts at the first rising edge after the first release
  reg checking = 1'b0;
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      checking <= 1'b1;
    end
  end

  x_watch #(.NAME("sym_valid"))     u_sym_valid     (.clk(clk_core), .checking(checking), .value(sym_valid), .qualified(1'b1));
  x_watch #(.NAME("snr_valid"))     u_snr_valid     (.clk(clk_core), .checking(checking), .value(snr_valid), .qualified(1'b1));
  x_watch #(.NAME("sts_lock"))      u_sts_lock      (.clk(clk_core), .checking(checking), .value(sts_lock), .qualified(1'b1));
  x_watch #(.NAME("sts_hdr_valid")) u_sts_hdr_valid (.clk(clk_core), .checking(checking), .value(sts_hdr_valid), .qualified(1'b1));

  x_watch #(.NAME("sym_i"), .KIND("data"), .WIDTH(12))         u_sym_i         (.clk(clk_core), .checking(checking), .value(sym_i), .qualified(sym_valid));
  x_watch #(.NAME("sym_q"), .KIND("data"), .WIDTH(12))         u_sym_q         (.clk(clk_core), .checking(checking), .value(sym_q), .qualified(sym_valid));
  x_watch #(.NAME("sym_index"), .KIND("data"), .WIDTH(16))     u_sym_index     (.clk(clk_core), .checking(checking), .value(sym_index), .qualified(sym_valid));
  x_watch #(.NAME("sym_flags"), .KIND("data"), .WIDTH(3))      u_sym_flags     (.clk(clk_core), .checking(checking), .value(sym_flags), .qualified(sym_valid));
  x_watch #(.NAME("sym_weight"), .KIND("data"), .WIDTH(5))     u_sym_weight    (.clk(clk_core), .checking(checking), .value(sym_weight), .qualified(sym_valid));
  x_watch #(.NAME("snr_phase"), .KIND("data"), .WIDTH(12))     u_snr_phase     (.clk(clk_core), .checking(checking), .value(snr_phase), .qualified(snr_valid));
  x_watch #(.NAME("sts_pls"), .KIND("data"), .WIDTH(7))        u_sts_pls       (.clk(clk_core), .checking(checking), .value(sts_pls), .qualified(sts_hdr_valid));
  x_watch #(.NAME("sts_frame_len"), .KIND("data"), .WIDTH(16)) u_sts_frame_len (.clk(clk_core), .checking(checking), .value(sts_frame_len), .qualified(sts_hdr_valid));
  x_watch #(.NAME("sts_freq"), .KIND("data"), .WIDTH(20))      u_sts_freq      (.clk(clk_core), .checking(checking), .value(sts_freq), .qualified(1'b1));
  x_watch #(.NAME("scan_out"), .KIND("test"), .WIDTH(4))       u_scan_out      (.clk(clk_core), .checking(checking), .value(scan_out), .qualified(1'b0));

  // stimulus from a partition case
  reg [23:0] samples [0:65535];
  reg [19:0] settings [0:5];
  reg [31:0] counts [0:3];
  string     case_path;
  integer    cycles;
  integer    sample;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 9500;
    end
    $readmemh({case_path, "/meta.hex"}, counts);
    $readmemh({case_path, "/cfg.hex"}, settings);
    $readmemh({case_path, "/adc.hex"}, samples, 0, counts[0] - 1);
    cfg_nco_step = settings[0];
    cfg_timing_gain = settings[1];
    cfg_phase_gain = settings[2];
    cfg_freq_shift = settings[3];
    cfg_sof_threshold = settings[4];
    cfg_scramble_seed = settings[5];

    // reset from an unknown start, released between edges
    #1;
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    {adc_i, adc_q} = samples[0];

    // sample n is driven for the rising edge that the input register takes it on
    for (sample = 1; sample < cycles; sample = sample + 1) begin
      @(posedge clk_core);
      #1;
      {adc_i, adc_q} = sample < counts[0] ? samples[sample] : 24'd0;
    end

    // the reset again in mid-traffic
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
    repeat (300) @(posedge clk_core);
    $display("RESET RUN END");
    $finish;
  end

endmodule
