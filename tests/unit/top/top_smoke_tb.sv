`timescale 1ns / 1ps

module top_smoke_tb;

  localparam int MAX_LINES = 1 << 17;
  localparam int D_START = 21;

  logic clk_core = 1'b0;
  logic clk_fec = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fec_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [11:0] adc_i = 12'd0;
  logic [11:0] adc_q = 12'd0;
  logic [11:0] apb_paddr = 12'd0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  wire  [31:0] fec0_data;
  wire  [31:0] fec1_data;
  wire  fec0_valid;
  wire  fec1_valid;
  wire  [19:0] scan_out;

  always #4.3475 clk_core = ~clk_core;
  always #5.0 clk_fec = ~clk_fec;
  always #10.0 clk_apb = ~clk_apb;

  sicuani_demod dut (
    .clk_core    (clk_core),
    .clk_fec     (clk_fec),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_fec_n   (rst_fec_n),
    .rst_apb_n   (rst_apb_n),
    .adc0_i      (adc_i),
    .adc0_q      (adc_q),
    .adc1_i      (adc_i),
    .adc1_q      (adc_q),
    .adc2_i      (adc_i),
    .adc2_q      (adc_q),
    .adc3_i      (adc_i),
    .adc3_q      (adc_q),
    .fec0_data   (fec0_data),
    .fec0_valid  (fec0_valid),
    .fec0_ready  (1'b1),
    .fec1_data   (fec1_data),
    .fec1_valid  (fec1_valid),
    .fec1_ready  (1'b1),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  logic [23:0] adc [0:MAX_LINES-1];
  logic [31:0] meta [0:3];
  logic [19:0] cfg [0:5];
  logic [63:0] sym [0:MAX_LINES-1];
  logic [31:0] hdr [0:63];
  logic [31:0] expected [0:MAX_LINES-1];
  int expected_count;
  int errors = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_apb);
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pwrite <= 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do @(posedge clk_apb); while (!apb_pready);
    if (apb_pslverr) begin
      $display("BENCH FAIL write to %h ends with an error", address);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // expected words: data symbols of each reported frame, with the frame's PLS
  // all four partitions take the same samples, so both antennas of a carrier agree
  task automatic expect_words();
    int frame = -1;
    logic [6:0] pls;
    expected_count = 0;
    for (int k = 0; k < meta[1]; k++) begin
      logic [2:0] flags = sym[k][42:40];
      if (flags[0]) begin
        frame++;
      end
      if (frame >= 0 && frame < meta[2] && hdr[frame][31:16] != 16'd0) begin
        pls = hdr[frame][6:0];
        if (!flags[2] && pls[6:2] != 5'd0) begin
          expected[expected_count] = {pls[1], pls[6:2], flags[1:0], sym[k][11:0], sym[k][23:12]};
          expected_count++;
        end
      end
    end
  endtask

  int edge_count = -1;
  int first_partition_edge = -1;
  int symbols_seen = 0;
  int received [2];
  string case_dir;

  // ADC samples after the release of rst_core_n, shifted by D_START
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      edge_count <= edge_count + 1;
    end
  end

  always @(negedge clk_core) begin
    int line;
    line = edge_count + 1 - D_START;
    if (rst_core_n && line >= 0 && line < meta[0]) begin
      adc_i <= adc[line][23:12];
      adc_q <= adc[line][11:0];
    end else begin
      adc_i <= 12'd0;
      adc_q <= 12'd0;
    end
  end

  // the first edge at which partition 0 is out of reset takes its sample 0
  always @(posedge dut.clk_partition[0]) begin
    if (first_partition_edge < 0 && rst_core_n && dut.partition_reset_n[0]) begin
      first_partition_edge = edge_count + 1;
    end
  end

  // the partition's own output against the case
  always @(posedge dut.clk_partition[0]) begin
    if (dut.u_branch0.sym_valid && symbols_seen < meta[1]) begin
      logic [63:0] got;
      got = {dut.u_branch0.sym_index, 5'd0, dut.u_branch0.sym_flags, 3'd0,
             dut.u_branch0.sym_weight, 8'd0, dut.u_branch0.sym_i, dut.u_branch0.sym_q};
      if (got !== sym[symbols_seen] && errors < 10) begin
        $display("BENCH FAIL partition symbol %0d: %h, expected %h", symbols_seen, got, sym[symbols_seen]);
        errors++;
      end
      symbols_seen++;
    end
  end

  always @(posedge clk_fec) begin
    // the partitions go on past the end of the case, so only the case's words are compared
    if (fec0_valid && received[0] < expected_count) begin
      if (fec0_data !== expected[received[0]] && errors < 10) begin
        $display("BENCH FAIL fec0 word %0d: %h, expected %h", received[0], fec0_data, expected[received[0]]);
        errors++;
      end
      received[0]++;
    end
    if (fec1_valid && received[1] < expected_count) begin
      if (fec1_data !== expected[received[1]] && errors < 10) begin
        $display("BENCH FAIL fec1 word %0d: %h, expected %h", received[1], fec1_data, expected[received[1]]);
        errors++;
      end
      received[1]++;
    end
  end

  initial begin
    received[0] = 0;
    received[1] = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/branch_acq_32apsk";
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/adc.hex"}, adc);
    $readmemh({case_dir, "/cfg.hex"}, cfg);
    $readmemh({case_dir, "/sym.hex"}, sym);
    $readmemh({case_dir, "/hdr.hex"}, hdr);
    expect_words();

    repeat (3) @(posedge clk_apb);
    rst_apb_n <= 1'b1;
    rst_fec_n <= 1'b1;
    repeat (3) @(posedge clk_apb);
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 6; r++) begin
        apb_write(12'h100 + 12'h040 * c + 12'h004 * r, {12'd0, cfg[r]});
      end
    end
    apb_write(12'h004, 32'd3);
    repeat (4) @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n <= 1'b1;

    repeat (meta[0] + 2000) @(posedge clk_core);

    $display("FIGURE d_start %0d", first_partition_edge);
    $display("partition symbols %0d of %0d, fec words %0d and %0d of %0d", symbols_seen, meta[1],
             received[0], received[1], expected_count);
    if (first_partition_edge != D_START) begin
      $display("BENCH FAIL first partition edge %0d, expected %0d", first_partition_edge, D_START);
      errors++;
    end
    if (symbols_seen != meta[1] || received[0] != expected_count || received[1] != expected_count) begin
      $display("BENCH FAIL counts differ");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
