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
  // drive the bus 1 ns after each edge, because the simulator can let the RTL see a value that the
  // bench assigns at the edge itself, and every transfer then completed one edge early
  realtime access_edge;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic error);
    @(posedge clk_apb);
    #1;
    paddr <= address;
    pwdata <= data;
    pwrite <= write;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge clk_apb);
    #1;
    penable <= 1'b1;
    do @(posedge clk_apb); while (!pready);
    access_edge = $realtime;
    value = prdata;
    error = pslverr;
    #1;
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

  // first shadow load after a core reset, counted from the first clk_core edge with rst_core_n high
  localparam int FIRST_LOAD_EDGE = 18;

  // the copy must hold still from this long before a shadow load to this long after it
  localparam real STILL_BEFORE = 15.0;
  localparam real STILL_AFTER = 1.0;

  // shadow loads
  // a load shows as a toggle of transfer_ack and is picked up at the next falling clk_core edge, by
  // which time every change of the copy up to STILL_AFTER past the load has been seen
  localparam logic [127:0] SHADOW_RESET = {2'b00, CARRIER_DEFAULT, CARRIER_DEFAULT};

  realtime transfer_changes [$];
  realtime core_edge_time = 0.0;
  realtime still_margin = 1.0e9;
  int core_edge = 0;
  logic ack_before = 1'b0;
  logic [127:0] shadow_before;
  int load_edges [$];
  logic [127:0] load_values [$];
  logic [127:0] first_load_prior;
  int loads_checked = 0;

  always @(transfer) begin
    transfer_changes.push_back($realtime);
    while (transfer_changes.size() > 64) begin
      void'(transfer_changes.pop_front());
    end
  end

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_edge++;
  end

  always @(negedge clk_core) begin
    if (core_reset_n === 1'b1 && transfer_ack !== ack_before) begin
      realtime latest;
      latest = -1.0e9;
      foreach (transfer_changes[i]) begin
        if (transfer_changes[i] >= core_edge_time - STILL_BEFORE && transfer_changes[i] <= core_edge_time + STILL_AFTER) begin
          fail($sformatf("copy changed at %0.3f ns, %0.3f ns from the shadow load at %0.3f ns (edge %0d)",
                         transfer_changes[i], transfer_changes[i] - core_edge_time, core_edge_time, core_edge));
        end
        if (transfer_changes[i] <= core_edge_time) begin
          latest = transfer_changes[i];
        end
      end
      if (load_edges.size() == 0) begin
        first_load_prior = shadow_before;
        if (core_edge_time - latest < still_margin) begin
          still_margin = core_edge_time - latest;
        end
      end
      load_edges.push_back(core_edge);
      load_values.push_back(shadow);
      loads_checked++;
    end
    ack_before = transfer_ack;
    shadow_before = shadow;
  end

  // edges at which the APB side sees the core reset released
  realtime core_released_time = 0.0;
  realtime core_seen_time = 0.0;

  always @(posedge core_reset_n) begin
    core_released_time = $realtime;
  end

  always @(posedge u_apb.core_ready) begin
    core_seen_time = $realtime;
  end

  // configuration registers as one index: 0 is CONTROL, then carrier c register r at 1 + 6 c + r
  function automatic logic [11:0] config_address(input int index);
    if (index == 0) begin
      return 12'h004;
    end
    return 12'h100 + 12'h040 * ((index - 1) / 6) + 12'h004 * ((index - 1) % 6);
  endfunction

  function automatic logic [127:0] config_mask(input int index);
    logic [62:0] field;
    int c;
    int r;
    if (index == 0) begin
      return {2'b11, 126'd0};
    end
    c = (index - 1) / 6;
    r = (index - 1) % 6;
    case (r)
      0: field = {46'd0, 17'h1FFFF};
      1: field = {38'd0, 8'hFF, 17'd0};
      2: field = {30'd0, 8'hFF, 25'd0};
      3: field = {26'd0, 4'hF, 33'd0};
      4: field = {18'd0, 8'hFF, 37'd0};
      default: field = {18'h3FFFF, 45'd0};
    endcase
    return c == 0 ? {65'd0, field} : {2'b00, field, 63'd0};
  endfunction

  // the register's data word for a shadow value
  function automatic logic [31:0] config_data(input int index, input logic [127:0] value);
    logic [127:0] bits;
    logic [127:0] mask;
    int low;
    mask = config_mask(index);
    bits = value & mask;
    low = 0;
    while (low < 127 && !mask[low]) begin
      low++;
    end
    return 32'(bits >> low);
  endfunction

  task automatic write_shadow_value(input logic [127:0] value);
    write_carrier(0, value[62:0]);
    write_carrier(1, value[125:63]);
    write(12'h004, {30'd0, value[127:126]}, 1'b0);
  endtask

  // status registers as one index: STATUS, DROP_COUNT and FRAME_COUNT per carrier, then branch b register r at 5 + 4 b + r
  localparam int STATUS_REGISTERS = 21;

  function automatic logic [11:0] status_address(input int index);
    if (index == 0) begin
      return 12'h008;
    end else if (index < 5) begin
      return 12'h118 + 12'h040 * ((index - 1) % 2) + 12'h004 * ((index - 1) / 2);
    end
    return 12'h200 + 12'h010 * ((index - 5) / 4) + 12'h004 * ((index - 5) % 4);
  endfunction

  function automatic logic [31:0] status_value(input int index);
    int b;
    if (index == 0) begin
      return {22'd0, running, member, lock};
    end else if (index < 3) begin
      return {16'd0, drop_count[16*(index-1) +: 16]};
    end else if (index < 5) begin
      return {16'd0, frame_count[16*(index-3) +: 16]};
    end
    b = (index - 5) / 4;
    case ((index - 5) % 4)
      0: return {19'd0, last_weight[5*b +: 5], last_pls[7*b +: 7], lock[b]};
      1: return {12'd0, freq[20*b +: 20]};
      2: return {20'd0, last_phase[12*b +: 12]};
      default: return {16'd0, last_len[16*b +: 16]};
    endcase
  endfunction

  // next value of a status field, with carries across bit boundaries and zero, and whole inversions
  function automatic logic [31:0] next_value(input logic [31:0] value, input int width);
    logic [31:0] mask;
    logic [31:0] result;
    int boundary;
    mask = width == 32 ? 32'hFFFF_FFFF : (32'd1 << width) - 32'd1;
    boundary = $urandom_range(1, width - 1);
    case ($urandom_range(0, 6))
      0: result = value + 32'd1;
      1: result = value - 32'd1;
      2: result = ~value;
      3: result = $urandom;
      4: result = (32'd1 << boundary) - 32'd1;
      5: result = 32'd1 << boundary;
      default: result = 32'($urandom_range(0, 4)) - 32'd2;
    endcase
    return result & mask;
  endfunction

  // the last HISTORY values of each status register, with the time each was first held
  localparam int HISTORY = 128;

  bit status_moving = 1'b0;
  logic [31:0] status_history [STATUS_REGISTERS][HISTORY];
  realtime status_since [STATUS_REGISTERS][HISTORY];
  int status_entries [STATUS_REGISTERS];

  task automatic record_status();
    for (int i = 0; i < STATUS_REGISTERS; i++) begin
      logic [31:0] value;
      value = status_value(i);
      if (status_entries[i] == 0 || status_history[i][(status_entries[i] - 1) % HISTORY] !== value) begin
        status_history[i][status_entries[i] % HISTORY] = value;
        status_since[i][status_entries[i] % HISTORY] = $realtime;
        status_entries[i]++;
      end
    end
  endtask

  // the core side changes at falling edges, so every rising edge samples a settled value
  always @(negedge clk_core) begin
    if (status_moving) begin
      if ($urandom_range(0, 3) == 0) running = 2'(next_value(32'(running), 2));
      if ($urandom_range(0, 3) == 0) member = 4'(next_value(32'(member), 4));
      if ($urandom_range(0, 2) == 0) lock = 4'(next_value(32'(lock), 4));
      for (int c = 0; c < 2; c++) begin
        if ($urandom_range(0, 2) == 0) drop_count[16*c +: 16] = 16'(next_value(32'(drop_count[16*c +: 16]), 16));
        if ($urandom_range(0, 2) == 0) frame_count[16*c +: 16] = 16'(next_value(32'(frame_count[16*c +: 16]), 16));
      end
      for (int b = 0; b < 4; b++) begin
        if ($urandom_range(0, 2) == 0) last_pls[7*b +: 7] = 7'(next_value(32'(last_pls[7*b +: 7]), 7));
        if ($urandom_range(0, 2) == 0) last_weight[5*b +: 5] = 5'(next_value(32'(last_weight[5*b +: 5]), 5));
        if ($urandom_range(0, 2) == 0) last_len[16*b +: 16] = 16'(next_value(32'(last_len[16*b +: 16]), 16));
        if ($urandom_range(0, 2) == 0) last_phase[12*b +: 12] = 12'(next_value(32'(last_phase[12*b +: 12]), 12));
        if ($urandom_range(0, 1) == 0) freq[20*b +: 20] = 20'(next_value(32'(freq[20*b +: 20]), 20));
      end
      record_status();
    end
  end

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
      if (shadow_edge != FIRST_LOAD_EDGE) begin
        fail($sformatf("shadow loaded at edge %0d after the release, expected %0d", shadow_edge, FIRST_LOAD_EDGE));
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

    end else if (test == "status_reads") begin
      // every read is one whole value that its register held at most 16 clk_apb cycles earlier
      int order [STATUS_REGISTERS];
      int reads;
      int older;
      real oldest;
      reads = 0;
      older = 0;
      // 16 cycles of copy age and the cycle from taking prdata to the end of the transfer
      oldest = 17 * 20.0;
      for (int i = 0; i < STATUS_REGISTERS; i++) begin
        status_entries[i] = 0;
      end
      record_status();
      status_moving = 1'b1;
      repeat (40) @(posedge clk_apb);
      for (int round = 0; round < 150; round++) begin
        for (int i = 0; i < STATUS_REGISTERS; i++) begin
          order[i] = i;
        end
        for (int i = STATUS_REGISTERS - 1; i > 0; i--) begin
          int other;
          int kept;
          other = $urandom_range(0, i);
          kept = order[i];
          order[i] = order[other];
          order[other] = kept;
        end
        for (int k = 0; k < STATUS_REGISTERS; k++) begin
          logic [31:0] value;
          logic error;
          realtime read_time;
          int index;
          bit found;
          index = order[k];
          repeat ($urandom_range(0, 2)) @(posedge clk_apb);
          access(1'b0, status_address(index), 32'd0, value, error);
          read_time = access_edge;
          found = 1'b0;
          for (int h = status_entries[index] - 1; h >= 0 && h >= status_entries[index] - HISTORY; h--) begin
            realtime held_until;
            held_until = h == status_entries[index] - 1 ? read_time : status_since[index][(h + 1) % HISTORY];
            if (held_until < read_time - oldest) begin
              break;
            end
            if (h == status_entries[index] - HISTORY && status_since[index][h % HISTORY] > read_time - oldest) begin
              fail($sformatf("read %h: history too short", status_address(index)));
            end
            if (status_history[index][h % HISTORY] === value && status_since[index][h % HISTORY] <= read_time) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("read %h at %0.3f ns: %h, a value the register did not hold in the last 16 clk_apb cycles",
                           status_address(index), read_time, value));
          end
          if (error !== 1'b0) begin
            fail($sformatf("read %h: error", status_address(index)));
          end
          if (value !== status_history[index][(status_entries[index] - 1) % HISTORY]) begin
            older++;
          end
          reads++;
        end
      end
      status_moving = 1'b0;
      $display("FIGURE status_reads %0d", reads);
      $display("FIGURE status_reads_behind_core %0d", older);

    end else if (test == "reset_copy") begin
      // a configuration write swept across the release of rst_core_n, at several clk_core phases
      localparam int PHASES = 8;
      localparam real CORE_PERIOD = 8.695;
      int iteration;
      int first_copies;
      int next_copies;
      iteration = 0;
      first_copies = 0;
      next_copies = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int landing = -3; landing <= 7; landing++) begin
          logic [127:0] earlier;
          logic [127:0] later;
          realtime anchor;
          realtime offset;
          realtime reference_edge;
          realtime write_time;
          int index;
          int copy_of_later;
          bit in_first;
          string label;
          label = $sformatf("phase %0d landing %0d", phase, landing);
          earlier = {$urandom, $urandom, $urandom, $urandom};
          index = iteration % 13;
          later = earlier ^ config_mask(index);
          write_shadow_value(earlier);
          expect_shadow(earlier, 80);

          @(negedge clk_core);
          rst_core_n <= 1'b0;
          repeat (4) @(posedge clk_apb);

          // an anchor clk_apb edge whose next clk_core edge falls in this phase's slice of the period
          do begin
            @(posedge clk_apb);
            anchor = $realtime;
            @(posedge clk_core);
            offset = $realtime - anchor;
          end while ($rtoi(offset * PHASES / CORE_PERIOD) != phase);

          // reference edge 6 after the anchor, release at the next falling clk_core edge, write completing at edge 6 + landing
          fork
            begin
              repeat (6) @(posedge clk_apb);
              reference_edge = $realtime;
              @(negedge clk_core);
              rst_core_n <= 1'b1;
              core_edge = -1;
              load_edges.delete();
              load_values.delete();
            end
            begin
              repeat (landing + 3) @(posedge clk_apb);
              write(config_address(index), config_data(index, later), 1'b0);
              write_time = access_edge;
            end
          join
          while (core_edge < 120) begin
            @(posedge clk_core);
          end

          if ($rtoi((write_time - reference_edge + 100.5) / 20.0) != landing + 5) begin
            fail($sformatf("%s: write landed %0.3f ns from the reference edge", label, write_time - reference_edge));
          end
          if (core_seen_time - core_released_time <= 20.0 || core_seen_time - core_released_time > 60.0 ||
              core_released_time < reference_edge) begin
            fail($sformatf("%s: APB side saw the release %0.3f ns after it", label, core_seen_time - core_released_time));
          end

          // first load at the stated edge, from the reset value
          if (load_edges.size() == 0) begin
            fail($sformatf("%s: no shadow load", label));
          end else begin
            if (load_edges[0] != FIRST_LOAD_EDGE) begin
              fail($sformatf("%s: first shadow load at edge %0d, expected %0d", label, load_edges[0], FIRST_LOAD_EDGE));
            end
            if (first_load_prior !== SHADOW_RESET) begin
              fail($sformatf("%s: shadow %h before its first load", label, first_load_prior));
            end
          end

          // the write rides in the first copy if it completed before the APB side saw the release
          in_first = write_time < core_seen_time - 1.0;
          if (in_first) begin
            first_copies++;
          end else begin
            next_copies++;
          end
          copy_of_later = -1;
          foreach (load_values[i]) begin
            if (load_values[i] !== earlier && load_values[i] !== later) begin
              fail($sformatf("%s: load %0d brought %h, neither %h nor %h", label, i, load_values[i], earlier, later));
            end
            if (copy_of_later < 0 && load_values[i] === later) begin
              copy_of_later = i;
            end
          end
          if (copy_of_later != (in_first ? 0 : 1)) begin
            fail($sformatf("%s: write %0.3f ns and APB side seeing the release %0.3f ns after the reference edge, value came with copy %0d, expected %0d",
                           label, write_time - reference_edge, core_seen_time - reference_edge, copy_of_later + 1, in_first ? 1 : 2));
          end
          if (shadow !== later) begin
            fail($sformatf("%s: shadow ends %h, expected %h", label, shadow, later));
          end
          iteration++;
        end
      end
      if (first_copies == 0 || next_copies == 0) begin
        fail($sformatf("sweep missed an outcome: %0d in the first copy, %0d in the next", first_copies, next_copies));
      end
      $display("FIGURE reset_copy_resets %0d", iteration);
      $display("FIGURE reset_copy_first_copy %0d", first_copies);
      $display("FIGURE reset_copy_next_copy %0d", next_copies);
      $display("FIGURE shadow_loads_checked %0d", loads_checked);
      $display("FIGURE copy_still_before_first_load_ns %0.3f", still_margin);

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
