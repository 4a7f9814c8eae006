`timescale 1ns/1ps

module sicuani_demod_reset_tb;

  reg         clk_core = 1'b0;
  reg         clk_fec = 1'b0;
  reg         clk_apb = 1'b0;
  reg         rst_core_n = 1'b1;
  reg         rst_fec_n = 1'b1;
  reg         rst_apb_n = 1'b1;
  reg  [95:0] adc = 96'd0;
  wire [31:0] fec0_data;
  wire        fec0_valid;
  wire [31:0] fec1_data;
  wire        fec1_valid;
  reg  [11:0] apb_paddr = 12'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [19:0] scan_out;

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

  // each domain is checked from its first rising edge after its own pin is first released
  reg core_checking = 1'b0;
  reg fec_checking = 1'b0;
  reg apb_checking = 1'b0;
  reg core_reset_seen = 1'b0;
  reg fec_reset_seen = 1'b0;
  reg apb_reset_seen = 1'b0;

  always @(negedge rst_core_n) core_reset_seen = 1'b1;
  always @(negedge rst_fec_n) fec_reset_seen = 1'b1;
  always @(negedge rst_apb_n) apb_reset_seen = 1'b1;
  always @(posedge clk_core) if (core_reset_seen && rst_core_n === 1'b1) core_checking <= 1'b1;
  always @(posedge clk_fec) if (fec_reset_seen && rst_fec_n === 1'b1) fec_checking <= 1'b1;
  always @(posedge clk_apb) if (apb_reset_seen && rst_apb_n === 1'b1) apb_checking <= 1'b1;

  wire apb_read = apb_psel & apb_penable & ~apb_pwrite & apb_pready;

  x_watch #(.NAME("fec0_valid"))  u_fec0_valid  (.clk(clk_fec), .checking(fec_checking), .value(fec0_valid), .qualified(1'b1));
  x_watch #(.NAME("fec1_valid"))  u_fec1_valid  (.clk(clk_fec), .checking(fec_checking), .value(fec1_valid), .qualified(1'b1));
  x_watch #(.NAME("apb_pready"))  u_apb_pready  (.clk(clk_apb), .checking(apb_checking), .value(apb_pready), .qualified(1'b1));
  x_watch #(.NAME("apb_pslverr")) u_apb_pslverr (.clk(clk_apb), .checking(apb_checking), .value(apb_pslverr), .qualified(1'b1));

  x_watch #(.NAME("fec0_data"), .KIND("data"), .WIDTH(32))  u_fec0_data  (.clk(clk_fec), .checking(fec_checking), .value(fec0_data), .qualified(fec0_valid));
  x_watch #(.NAME("fec1_data"), .KIND("data"), .WIDTH(32))  u_fec1_data  (.clk(clk_fec), .checking(fec_checking), .value(fec1_data), .qualified(fec1_valid));
  x_watch #(.NAME("apb_prdata"), .KIND("data"), .WIDTH(32)) u_apb_prdata (.clk(clk_apb), .checking(apb_checking), .value(apb_prdata), .qualified(apb_read));
  x_watch #(.NAME("scan_out"), .KIND("test"), .WIDTH(20))   u_scan_out   (.clk(clk_core), .checking(core_checking), .value(scan_out), .qualified(1'b0));

  // APB master, changing its outputs 1 ns after the edge
  task automatic apb_access(input reg write, input reg [11:0] address, input reg [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1) begin
      @(posedge clk_apb);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // stimulus from a top case
  reg [95:0] lines [0:262143];
  reg [43:0] writes [0:63];
  reg [31:0] counts [0:7];
  string     case_path;
  integer    cycles;
  integer    line;
  integer    index;
  reg        sending = 1'b0;
  reg        polling = 1'b0;

  // line m is driven for the cycle that ends with rising edge m, edge 0 being the first with rst_core_n high
  initial begin
    wait (sending);
    line = 0;
    adc = lines[0];
    forever begin
      @(posedge clk_core);
      if (rst_core_n === 1'b1) begin
        line = line + 1;
      end
      #1;
      adc = line < counts[0] ? lines[line] : 96'd0;
    end
  end

  // status reads between the resets, so that apb_prdata is read while valid
  initial begin
    wait (polling);
    while (polling) begin
      apb_access(1'b0, 12'h008, 32'd0);
      apb_access(1'b0, 12'h200, 32'd0);
      repeat (40) @(posedge clk_apb);
      #1;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 12000;
    end
    $readmemh({case_path, "/meta.hex"}, counts);
    $readmemh({case_path, "/adc.hex"}, lines, 0, counts[0] - 1);
    for (index = 0; index < 64; index = index + 1) begin
      writes[index] = 44'hFFF_FFFFFFFF;
    end
    $readmemh({case_path, "/cfg.hex"}, writes);

    // every reset asserted from an unknown start
    #1;
    rst_core_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_apb_n = 1'b0;
    repeat (4) @(posedge clk_apb);

    // APB first, with an access in its first cycle and the configuration before the core leaves reset
    #3;
    rst_apb_n = 1'b1;
    apb_access(1'b0, 12'h000, 32'd0);
    for (index = 0; index < 64 && writes[index] !== 44'hFFF_FFFFFFFF; index = index + 1) begin
      apb_access(1'b1, writes[index][43:32], writes[index][31:0]);
    end
    @(posedge clk_fec);
    #2;
    rst_fec_n = 1'b1;
    @(posedge clk_core);
    #2.5;
    rst_core_n = 1'b1;
    sending = 1'b1;
    polling = 1'b1;
    repeat (cycles) @(posedge clk_core);

    // each reset alone in mid-traffic
    #3;
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #3;
    rst_core_n = 1'b1;
    repeat (400) @(posedge clk_core);
    #2;
    rst_fec_n = 1'b0;
    repeat (10) @(posedge clk_fec);
    #2;
    rst_fec_n = 1'b1;
    repeat (400) @(posedge clk_core);
    polling = 1'b0;
    repeat (10) @(posedge clk_apb);
    #5;
    rst_apb_n = 1'b0;
    repeat (5) @(posedge clk_apb);
    #5;
    rst_apb_n = 1'b1;
    apb_access(1'b0, 12'h000, 32'd0);
    apb_access(1'b0, 12'h004, 32'd0);
    repeat (200) @(posedge clk_apb);
    $display("RESET RUN END");
    $finish;
  end

endmodule
