`timescale 1ns / 1ps

module apb_regs_tb;

  localparam [62:0] CARRIER_DEFAULT = {18'h00001, 8'hD0, 4'hB, 8'hF3, 8'hB3, 17'h10000};

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  wire  [31:0] prdata;
  wire  pready;
  wire  pslverr;
  wire  core_reset_n;
  wire  apb_reset_n;

  always #4.3475 clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #10.0 clk_apb = ~clk_apb;
  end

  reset_sync u_core_reset (.clk(clk_core), .reset_in_n(rst_core_n), .scan_mode(1'b0), .reset_out_n(core_reset_n));
  reset_sync u_apb_reset (.clk(clk_apb), .reset_in_n(rst_apb_n), .scan_mode(1'b0), .reset_out_n(apb_reset_n));

  wire [129:0] transfer;
  wire         transfer_request;
  wire         transfer_ack;
  wire [159:0] status;
  wire         status_request;
  wire         status_ack;
  wire [127:0] shadow;
  wire [1:0]   drop_clear;

  logic [1:0]  running = 2'b00;
  logic [3:0]  member = 4'd0;
  logic [3:0]  lock = 4'd0;
  logic [31:0] drop_count = 32'd0;
  logic [31:0] frame_count = 32'd0;
  logic [27:0] last_pls = 28'd0;
  logic [63:0] last_len = 64'd0;
  logic [19:0] last_weight = 20'd0;
  logic [47:0] last_phase = 48'd0;
  logic [79:0] freq = 80'd0;

  apb_regs #(.CARRIER_DEFAULT(CARRIER_DEFAULT)) u_apb (
    .clk              (clk_apb),
    .reset_n          (apb_reset_n),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .core_reset_n     (core_reset_n),
    .transfer         (transfer),
    .transfer_request (transfer_request),
    .transfer_ack     (transfer_ack),
    .status_request   (status_request),
    .status           (status),
    .status_ack       (status_ack)
  );

  core_shadow #(.CARRIER_DEFAULT(CARRIER_DEFAULT)) u_core (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .transfer         (transfer),
    .transfer_request (transfer_request),
    .transfer_ack     (transfer_ack),
    .shadow           (shadow),
    .drop_clear       (drop_clear),
    .running          (running),
    .member           (member),
    .lock             (lock),
    .drop_count       (drop_count),
    .frame_count      (frame_count),
    .last_pls         (last_pls),
    .last_len         (last_len),
    .last_weight      (last_weight),
    .last_phase       (last_phase),
    .freq             (freq),
    .status_request   (status_request),
    .status           (status),
    .status_ack       (status_ack)
  );

  string test;
  int errors = 0;
  int clears [2];

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("BENCH FAIL %s", text);
    end
    errors++;
  endtask

  always @(posedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (drop_clear[c]) begin
        clears[c]++;
      end
    end
  end

  // one APB transfer, which waits while pready is low
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    @(posedge clk_apb);
    paddr <= address;
    pwdata <= data;
    pwrite <= write;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge clk_apb);
    penable <= 1'b1;
    do @(posedge clk_apb); while (!pready);
    value = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] value;
    logic error;
    access(1'b0, address, 32'd0, value, error);
    if (value !== expected || error !== error_expected) begin
      fail($sformatf("read %h: %h error %b, expected %h error %b", address, value, error, expected, error_expected));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] value;
    logic error;
    access(1'b1, address, data, value, error);
    if (error !== error_expected) begin
      fail($sformatf("write %h: error %b, expected %b", address, error, error_expected));
    end
  endtask

  // register fields in the shadow's layout
  function automatic logic [62:0] carrier_value(input int seed);
    logic [62:0] value;
    value = {18'h2A5A5 ^ seed[17:0], 8'h3C + seed[7:0], 4'h5 ^ seed[3:0], 8'h96 ^ seed[7:0],
             8'h69 + seed[7:0], 17'h0FF7D - seed[16:0]};
    return value;
  endfunction

  task automatic write_carrier(input int c, input logic [62:0] value);
    logic [11:0] block;
    block = 12'h100 + 12'h040 * c;
    write(block + 12'h000, {15'd0, value[16:0]}, 1'b0);
    write(block + 12'h004, {24'd0, value[24:17]}, 1'b0);
    write(block + 12'h008, {24'd0, value[32:25]}, 1'b0);
    write(block + 12'h00C, {28'd0, value[36:33]}, 1'b0);
    write(block + 12'h010, {24'd0, value[44:37]}, 1'b0);
    write(block + 12'h014, {14'd0, value[62:45]}, 1'b0);
  endtask

  task automatic read_carrier(input int c, input logic [62:0] value);
    logic [11:0] block;
    block = 12'h100 + 12'h040 * c;
    expect_read(block + 12'h000, {15'd0, value[16:0]}, 1'b0);
    expect_read(block + 12'h004, {24'd0, value[24:17]}, 1'b0);
    expect_read(block + 12'h008, {24'd0, value[32:25]}, 1'b0);
    expect_read(block + 12'h00C, {28'd0, value[36:33]}, 1'b0);
    expect_read(block + 12'h010, {24'd0, value[44:37]}, 1'b0);
    expect_read(block + 12'h014, {14'd0, value[62:45]}, 1'b0);
  endtask

  // waits until the shadow holds a value, and gives the clk_core cycles that took
  task automatic expect_shadow(input logic [127:0] expected, input int limit);
    int cycles = 0;
    while (shadow !== expected && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (shadow !== expected) begin
      fail($sformatf("shadow %h, expected %h", shadow, expected));
    end
  endtask

  task automatic set_status(input int seed);
    running = seed[1:0];
    member = seed[5:2];
    lock = seed[9:6];
    drop_count = {16'h1234 + seed[15:0], 16'h4321 + seed[15:0]};
    frame_count = {16'h0F0F ^ seed[15:0], 16'hF0F0 ^ seed[15:0]};
    last_pls = {7'h11, 7'h22, 7'h33, 7'h44} ^ seed[27:0];
    last_len = {16'd3402, 16'd8370, 16'd3330, 16'd13338} + seed;
    last_weight = {5'd1, 5'd7, 5'd19, 5'd31} ^ seed[19:0];
    last_phase = {12'h7FF, 12'h800, 12'h123, 12'hABC} ^ seed[47:0];
    freq = {20'hFFFFF, 20'h00001, 20'h12345, 20'hABCDE} ^ seed;
  endtask

  task automatic check_status(input bit zero);
    logic [31:0] want;
    want = zero ? 32'd0 : {22'd0, running, member, lock};
    expect_read(12'h008, want, 1'b0);
    for (int c = 0; c < 2; c++) begin
      expect_read(12'h118 + 12'h040 * c, zero ? 32'd0 : {16'd0, drop_count[16*c +: 16]}, 1'b0);
      expect_read(12'h11C + 12'h040 * c, zero ? 32'd0 : {16'd0, frame_count[16*c +: 16]}, 1'b0);
    end
    for (int b = 0; b < 4; b++) begin
      logic [11:0] block;
      block = 12'h200 + 12'h010 * b;
      expect_read(block, zero ? 32'd0 : {19'd0, last_weight[5*b +: 5], last_pls[7*b +: 7], lock[b]}, 1'b0);
      expect_read(block + 12'h004, zero ? 32'd0 : {12'd0, freq[20*b +: 20]}, 1'b0);
      expect_read(block + 12'h008, zero ? 32'd0 : {20'd0, last_phase[12*b +: 12]}, 1'b0);
      expect_read(block + 12'h00C, zero ? 32'd0 : {16'd0, last_len[16*b +: 16]}, 1'b0);
    end
  endtask

  task automatic status_settles();
    repeat (16) @(posedge clk_apb);
  endtask

  logic [62:0] values [2];
  int core_edges;
  int shadow_edge;

  initial begin
    clears[0] = 0;
    clears[1] = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "access";
    end
    repeat (3) @(posedge clk_apb);
    rst_apb_n <= 1'b1;
    rst_core_n <= 1'b1;
    repeat (6) @(posedge clk_apb);

    if (test == "access") begin
      expect_read(12'h000, 32'h53440001, 1'b0);
      expect_read(12'h003, 32'h53440001, 1'b0);
      expect_read(12'h004, 32'd0, 1'b0);
      expect_read(12'h008, 32'd0, 1'b0);
      read_carrier(0, CARRIER_DEFAULT);
      read_carrier(1, CARRIER_DEFAULT);
      for (int r = 0; r < 16; r++) begin
        expect_read(12'h200 + 12'h004 * r, 32'd0, 1'b0);
      end
      // all ones reach only the fields
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 6; r++) begin
          write(12'h100 + 12'h040 * c + 12'h004 * r, 32'hFFFF_FFFF, 1'b0);
        end
      end
      read_carrier(0, {63{1'b1}});
      read_carrier(1, {63{1'b1}});
      write(12'h004, 32'hFFFF_FFFF, 1'b0);
      expect_read(12'h004, 32'd3, 1'b0);
      values[0] = carrier_value(5);
      values[1] = carrier_value(99);
      write_carrier(0, values[0]);
      write_carrier(1, values[1]);
      read_carrier(0, values[0]);
      read_carrier(1, values[1]);
      // read-only and unmapped addresses
      write(12'h000, 32'h1, 1'b1);
      write(12'h008, 32'h1, 1'b1);
      write(12'h11C, 32'h1, 1'b1);
      write(12'h15C, 32'h1, 1'b1);
      write(12'h200, 32'h1, 1'b1);
      write(12'h23C, 32'h1, 1'b1);
      write(12'h00C, 32'h1, 1'b1);
      write(12'h120, 32'h1, 1'b1);
      write(12'h240, 32'h1, 1'b1);
      write(12'hFFC, 32'h1, 1'b1);
      expect_read(12'h00C, 32'd0, 1'b1);
      expect_read(12'h120, 32'd0, 1'b1);
      expect_read(12'h180, 32'd0, 1'b1);
      expect_read(12'h240, 32'd0, 1'b1);
      expect_read(12'h800, 32'd0, 1'b1);
      expect_read(12'h000, 32'h53440001, 1'b0);
      read_carrier(0, values[0]);
      read_carrier(1, values[1]);
      expect_read(12'h11C, 32'd0, 1'b0);

    end else if (test == "handshake") begin
      // configuration reaches the shadow, back-to-back writes end with the last values
      values[0] = carrier_value(17);
      values[1] = carrier_value(4242);
      write_carrier(0, values[0]);
      write_carrier(1, values[1]);
      write(12'h004, 32'd2, 1'b0);
      expect_shadow({2'b10, values[1], values[0]}, 40);
      for (int k = 0; k < 30; k++) begin
        values[k % 2] = carrier_value(k * 77);
        write_carrier(k % 2, values[k % 2]);
      end
      write(12'h004, 32'd1, 1'b0);
      expect_shadow({2'b01, values[1], values[0]}, 40);
      // status copies, at most 16 clk_apb cycles old
      set_status(32'h0000_0155);
      status_settles();
      check_status(1'b0);
      set_status(32'h0A5A_52AA);
      status_settles();
      check_status(1'b0);
      // a DROP_COUNT write clears the count in clk_core and reads 0 at once
      write(12'h118, 32'd0, 1'b0);
      expect_read(12'h118, 32'd0, 1'b0);
      repeat (40) @(posedge clk_core);
      if (clears[0] != 1 || clears[1] != 0) begin
        fail($sformatf("%0d and %0d clears in clk_core", clears[0], clears[1]));
      end
      drop_count[15:0] = 16'd0;
      status_settles();
      expect_read(12'h118, 32'd0, 1'b0);
      drop_count[15:0] = 16'd7;
      status_settles();
      expect_read(12'h118, 32'd7, 1'b0);
      write(12'h158, 32'd5, 1'b0);
      repeat (40) @(posedge clk_core);
      if (clears[1] != 1) begin
        fail("no clear of carrier 1's count");
      end

    end else if (test == "core_reset") begin
      // clk_core alone in reset: configuration kept, status reads 0, DROP_COUNT writes ignored
      values[0] = carrier_value(3);
      values[1] = carrier_value(4);
      write_carrier(0, values[0]);
      write_carrier(1, values[1]);
      write(12'h004, 32'd3, 1'b0);
      expect_shadow({2'b11, values[1], values[0]}, 40);
      set_status(32'h0123_4567);
      status_settles();
      check_status(1'b0);
      @(negedge clk_core);
      rst_core_n <= 1'b0;
      repeat (8) @(posedge clk_apb);
      check_status(1'b1);
      write(12'h118, 32'd0, 1'b0);
      values[1] = carrier_value(11);
      write_carrier(1, values[1]);
      read_carrier(1, values[1]);
      repeat (8) @(posedge clk_apb);
      // the shadow loads at a fixed clk_core edge after the release
      @(negedge clk_core);
      rst_core_n <= 1'b1;
      core_edges = 0;
      shadow_edge = -1;
      while (core_edges < 40) begin
        @(posedge clk_core);
        #0.1;
        if (shadow_edge < 0 && shadow === {2'b11, values[1], values[0]}) begin
          shadow_edge = core_edges;
        end
        core_edges++;
      end
      $display("FIGURE shadow_load_edge %0d", shadow_edge);
      if (shadow_edge != 4) begin
        fail($sformatf("shadow loaded at edge %0d after the release, expected 4", shadow_edge));
      end
      if (clears[0] != 0) begin
        fail("a DROP_COUNT write during the reset reached clk_core");
      end
      // an access in the first cycle after the reset ends
      status_settles();
      check_status(1'b0);

    end else if (test == "apb_reset") begin
      // clk_apb alone in reset: pready low, registers and then the shadow back to reset values
      values[0] = carrier_value(8);
      values[1] = carrier_value(9);
      write_carrier(0, values[0]);
      write_carrier(1, values[1]);
      write(12'h004, 32'd3, 1'b0);
      expect_shadow({2'b11, values[1], values[0]}, 40);
      set_status(32'h0765_4321);
      @(negedge clk_apb);
      rst_apb_n <= 1'b0;
      repeat (2) @(posedge clk_apb);
      if (pready !== 1'b0) begin
        fail("pready high during rst_apb_n");
      end
      repeat (4) @(posedge clk_apb);
      @(negedge clk_apb);
      rst_apb_n <= 1'b1;
      // the first access starts in the first cycle after the release and waits for pready
      expect_read(12'h004, 32'd0, 1'b0);
      read_carrier(0, CARRIER_DEFAULT);
      read_carrier(1, CARRIER_DEFAULT);
      expect_shadow({2'b00, CARRIER_DEFAULT, CARRIER_DEFAULT}, 60);
      status_settles();
      check_status(1'b0);

    end else begin
      fail({"unknown test ", test});
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
