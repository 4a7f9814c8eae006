`timescale 1ns / 1ps

module top_case_tb;

  localparam int MAX_LINES = 1 << 18;
  localparam int RTL_START = 21;

  logic clk_core = 1'b0;
  logic clk_fec = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fec_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [95:0] adc = '0;
  logic [11:0] apb_paddr = 12'd0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  wire  [31:0] fec_data [2];
  wire  [1:0] fec_valid;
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
    .adc0_i      (adc[23:12]),
    .adc0_q      (adc[11:0]),
    .adc1_i      (adc[47:36]),
    .adc1_q      (adc[35:24]),
    .adc2_i      (adc[71:60]),
    .adc2_q      (adc[59:48]),
    .adc3_i      (adc[95:84]),
    .adc3_q      (adc[83:72]),
    .fec0_data   (fec_data[0]),
    .fec0_valid  (fec_valid[0]),
    .fec0_ready  (1'b1),
    .fec1_data   (fec_data[1]),
    .fec1_valid  (fec_valid[1]),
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

  logic [95:0] samples [0:MAX_LINES-1];
  logic [43:0] writes [0:63];
  logic [31:0] words_zero [0:MAX_LINES-1];
  logic [31:0] words_one [0:MAX_LINES-1];
  logic [31:0] meta [0:7];
  int errors = 0;
  int received [2];
  int edge_count = -1;
  int shift;
  string case_dir;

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
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      edge_count <= edge_count + 1;
    end
  end

  always @(negedge clk_core) begin
    int line;
    line = edge_count + 1 + shift;
    adc <= (rst_core_n && line >= 0 && line < meta[0]) ? samples[line] : '0;
  end

  always @(posedge clk_fec) begin
    for (int c = 0; c < 2; c++) begin
      // the model's words end with the case's samples, the partitions' symbols a little later
      if (fec_valid[c] && received[c] < meta[1 + c]) begin
        logic [31:0] want;
        want = (received[c] >= meta[1 + c]) ? 32'hx : (c == 0) ? words_zero[received[c]] : words_one[received[c]];
        if (fec_data[c] !== want && errors < 10) begin
          $display("BENCH FAIL fec%0d word %0d: %h, expected %h", c, received[c], fec_data[c], want);
          errors++;
        end
        received[c]++;
      end
    end
  end

  initial begin
    received[0] = 0;
    received[1] = 0;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no case");
      $finish;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/adc.hex"}, samples);
    $readmemh({case_dir, "/cfg.hex"}, writes);
    $readmemh({case_dir, "/fec0.hex"}, words_zero);
    $readmemh({case_dir, "/fec1.hex"}, words_one);
    // the partitions take line D_START as their sample 0, whatever the start delay of the RTL
    shift = meta[7] - RTL_START;

    repeat (3) @(posedge clk_apb);
    rst_apb_n <= 1'b1;
    rst_fec_n <= 1'b1;
    repeat (3) @(posedge clk_apb);
    for (int k = 0; k < 64 && writes[k] !== 44'bx; k++) begin
      apb_write(writes[k][43:32], writes[k][31:0]);
    end
    repeat (4) @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n <= 1'b1;

    repeat (meta[0] + 3000) @(posedge clk_core);
    $display("fec words %0d of %0d and %0d of %0d", received[0], meta[1], received[1], meta[2]);
    if (received[0] != meta[1] || received[1] != meta[2]) begin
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
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
