`timescale 1ns / 1ps

module sicuani_demod_tb;

  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_POINTS = 1 << 19;
  localparam int MAX_WRITES = 64;
  localparam int REPORT_LIMIT = 20;

  localparam real FEC_PERIOD_NS = 10.0;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real CORE_MHZ = 115.0;

  // A fresh lock delivers no word for 190 symbols of two cycles: 25 before
  // the first possible SOF hit and 165 more up to the header report, which
  // the combiner waits for.
  localparam int FRESH_LOCK_CYCLES = 380;
  localparam int DRAIN_CYCLES = 3000;
  localparam int FIFO_DEPTH = 512;
  localparam int OFF_CYCLES = 2000;
  localparam int MAX_GAPS = 8;
  localparam int FILL_CYCLES = 60;

  // An access in the first cycle after rst_apb_n may wait while the reset
  // synchronizer still holds the slave.
  localparam int RELEASE_WAITS = 3;
  localparam int STATUS_CROSSING = 4;

  // a symbol component counts as clean from this size and half the magnitude
  localparam int CLEAN_LEVEL = 128;
  localparam int WINDOW = 360;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_ONCE = 3;

  // Words of a carrier that goes off have all left the combiner and the FIFO
  // by this many clk_core cycles, at the random ready rate.
  localparam int DRAIN_BOUND = 200;
  localparam int RELEASE_AFTER_ON = 100;

  // drops that a DROP_COUNT read may miss: 16 clk_apb cycles of copy age and
  // the write that follows, at one push every two clk_core cycles
  localparam int CLEAR_SLACK = 24;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] NCO_STEP = 12'h100;
  localparam logic [11:0] TIMING_GAIN = 12'h104;
  localparam logic [11:0] PHASE_GAIN = 12'h108;
  localparam logic [11:0] FREQ_SHIFT = 12'h10C;
  localparam logic [11:0] SOF_THRESHOLD = 12'h110;
  localparam logic [11:0] SCRAMBLE_SEED = 12'h114;
  localparam logic [11:0] DROP_COUNT = 12'h118;
  localparam logic [11:0] FRAME_COUNT = 12'h11C;
  localparam logic [11:0] BRANCH_STATUS = 12'h200;
  localparam logic [11:0] BRANCH_FREQ = 12'h204;
  localparam logic [11:0] BRANCH_PHASE = 12'h208;
  localparam logic [11:0] BRANCH_FRAME_LEN = 12'h20C;
  localparam logic [31:0] ID_VALUE = 32'h5344_0001;

  real core_period_ns = 8.695;
  string test_name = "workload";
  string case_list = "top_workload";

  // design ports
  logic clk_core = 1'b0;
  logic clk_fec = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fec_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [11:0] adc_i [4];
  logic [11:0] adc_q [4];
  logic [31:0] fec0_data;
  logic fec0_valid;
  logic fec0_ready = 1'b0;
  logic [31:0] fec1_data;
  logic fec1_valid;
  logic fec1_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  sicuani_demod dut (
    .clk_core(clk_core),
    .clk_fec(clk_fec),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_fec_n(rst_fec_n),
    .rst_apb_n(rst_apb_n),
    .adc0_i(adc_i[0]),
    .adc0_q(adc_q[0]),
    .adc1_i(adc_i[1]),
    .adc1_q(adc_q[1]),
    .adc2_i(adc_i[2]),
    .adc2_q(adc_q[2]),
    .adc3_i(adc_i[3]),
    .adc3_q(adc_q[3]),
    .fec0_data(fec0_data),
    .fec0_valid(fec0_valid),
    .fec0_ready(fec0_ready),
    .fec1_data(fec1_data),
    .fec1_valid(fec1_valid),
    .fec1_ready(fec1_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [31:0] meta [0:7];
  logic [43:0] cfg_writes [0:MAX_WRITES-1];
  logic [95:0] adc [0:MAX_LINES-1];
  logic [31:0] fec0_expected [0:MAX_WORDS-1];
  logic [31:0] fec1_expected [0:MAX_WORDS-1];
  logic [47:0] frames0 [0:MAX_FRAMES-1];
  logic [47:0] frames1 [0:MAX_FRAMES-1];
  logic [7:0] points0 [0:MAX_POINTS-1];
  logic [7:0] points1 [0:MAX_POINTS-1];

  string case_name;
  int line_count;
  int write_count;
  int expected_count [2];
  int frame_total [2];
  int point_base [2][MAX_FRAMES];
  logic [31:0] control_value;

  // run state
  int errors = 0;
  int adc_line = 0;
  bit adc_running = 1'b0;
  bit core_release_request = 1'b0;
  realtime adc_end_time = 0.0;
  realtime deadline = 0.0;
  int ready_mode [2];
  logic [31:0] ready_state [2];

  // words taken by the decoder side
  logic [31:0] got_word [2][MAX_WORDS];
  realtime got_time [2][MAX_WORDS];
  int got_count [2];
  int firsts_seen [2];
  int first_baseline [2];
  int lasts_seen [2];
  int words_since_first [2];

  // protocol monitors
  bit head_waiting [2];
  logic [31:0] head_word [2];
  bit reset_since_edge = 1'b0;
  int fec_edges_in_core_reset = 0;
  bit monitors_on = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH %0t %s: %s", $realtime, case_name, message);
    if (errors == REPORT_LIMIT)
      $display("further mismatches are counted but not printed");
  endtask

  task automatic finish_run(input string reason);
    if (reason != "")
      $display("%s", reason);
    $display("test %s: %0d mismatches", test_name, errors);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [11:0] carrier_register(input int c, input logic [11:0] register);
    return register + 12'(c * 12'h40);
  endfunction

  function automatic logic [11:0] branch_register(input int b, input logic [11:0] register);
    return register + 12'(b * 12'h10);
  endfunction

  function automatic logic [31:0] expected_word(input int c, input int k);
    return c == 0 ? fec0_expected[k] : fec1_expected[k];
  endfunction

  function automatic logic [47:0] frame_entry(input int c, input int j);
    return c == 0 ? frames0[j] : frames1[j];
  endfunction

  function automatic int data_symbols(input int c, input int j);
    logic [47:0] entry = frame_entry(c, j);
    return int'(entry[47:32]);
  endfunction

  function automatic int frame_length(input int c, input int j);
    logic [47:0] entry = frame_entry(c, j);
    return int'(entry[31:16]);
  endfunction

  function automatic logic [7:0] point(input int c, input int k);
    return c == 0 ? points0[k] : points1[k];
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns) && core_period_ns <= 0.0) begin
      $display("BENCH FAIL");
      $finish;
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.1;
    forever #(FEC_PERIOD_NS / 2.0) clk_fec = ~clk_fec;
  end

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  // ADC lines
  // Line m is driven for the cycle that ends with rising edge m, counting
  // from the first edge with rst_core_n high. A later reset of clk_core does
  // not restart the count, because the antennas go on receiving.
  always @(negedge clk_core) begin
    if (core_release_request) begin
      core_release_request = 1'b0;
      rst_core_n = 1'b1;
      if (!adc_running) begin
        adc_running = 1'b1;
        adc_line = -1;
      end
    end
    if (adc_running) begin
      adc_line++;
      for (int b = 0; b < 4; b++) begin
        adc_i[b] = adc_line < line_count ? adc[adc_line][24 * b + 12 +: 12] : 12'd0;
        adc_q[b] = adc_line < line_count ? adc[adc_line][24 * b +: 12] : 12'd0;
      end
      if (adc_line == line_count)
        adc_end_time = $realtime;
    end
  end

  // decoder side
  always @(negedge clk_fec) begin
    for (int c = 0; c < 2; c++) begin
      ready_state[c] = ready_state[c] ^ (ready_state[c] << 13);
      ready_state[c] = ready_state[c] ^ (ready_state[c] >> 17);
      ready_state[c] = ready_state[c] ^ (ready_state[c] << 5);
    end
    fec0_ready = ready_mode[0] == READY_ALWAYS || ready_mode[0] == READY_ONCE
                 || (ready_mode[0] == READY_RANDOM && ready_state[0][7:0] < 8'd218);
    fec1_ready = ready_mode[1] == READY_ALWAYS || ready_mode[1] == READY_ONCE
                 || (ready_mode[1] == READY_RANDOM && ready_state[1][7:0] < 8'd218);
    for (int c = 0; c < 2; c++)
      if (ready_mode[c] == READY_ONCE)
        ready_mode[c] = READY_HOLD;
  end

  always @(negedge rst_core_n or negedge rst_fec_n)
    reset_since_edge = 1'b1;

  always @(posedge clk_fec) begin
    logic valid [2];
    logic ready [2];
    logic [31:0] data [2];
    valid[0] = fec0_valid;
    valid[1] = fec1_valid;
    ready[0] = fec0_ready;
    ready[1] = fec1_ready;
    data[0] = fec0_data;
    data[1] = fec1_data;
    if (!rst_core_n)
      fec_edges_in_core_reset++;
    else
      fec_edges_in_core_reset = 0;

    if (monitors_on) begin
      for (int c = 0; c < 2; c++) begin
        if (rst_fec_n && $isunknown(valid[c]))
          fail($sformatf("fec%0d_valid is unknown", c));
        else if (valid[c] === 1'b1 && $isunknown(data[c]))
          fail($sformatf("fec%0d_data is unknown while valid: %h", c, data[c]));

        // no transfer while either side is in reset
        // The read side clears at the third clk_fec edge after rst_core_n
        // asserts, so a word may still leave on the first three edges.
        if (!rst_fec_n && valid[c] !== 1'b0)
          fail($sformatf("fec%0d_valid is %b while rst_fec_n is low", c, valid[c]));
        if (fec_edges_in_core_reset > 3 && valid[c] !== 1'b0)
          fail($sformatf("fec%0d_valid is %b while rst_core_n is low", c, valid[c]));

        // a head word stays until it is taken
        if (head_waiting[c] && !reset_since_edge && rst_core_n) begin
          if (valid[c] !== 1'b1)
            fail($sformatf("fec%0d_valid fell before the head word %h was taken", c, head_word[c]));
          else if (data[c] !== head_word[c])
            fail($sformatf("fec%0d_data changed from %h to %h before it was taken", c, head_word[c], data[c]));
        end
        head_waiting[c] = rst_fec_n && valid[c] === 1'b1 && ready[c] !== 1'b1;
        head_word[c] = data[c];

        if (rst_fec_n && valid[c] === 1'b1 && ready[c] === 1'b1 && got_count[c] < MAX_WORDS) begin
          got_word[c][got_count[c]] = data[c];
          got_time[c][got_count[c]] = $realtime;
          got_count[c]++;
          words_since_first[c]++;
          if (data[c][24]) begin
            firsts_seen[c]++;
            words_since_first[c] = 0;
          end
          if (data[c][25])
            lasts_seen[c]++;
        end
      end
    end
    reset_since_edge = 1'b0;
  end

  always @(posedge clk_apb) begin
    if (monitors_on) begin
      if (!rst_apb_n && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b while rst_apb_n is low", apb_pready));
      if (rst_apb_n && $isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("apb_pready %b apb_pslverr %b are unknown", apb_pready, apb_pslverr));
    end
  end

  // APB master
  // Each access starts on a falling edge of clk_apb and ends on one, so
  // accesses follow with one idle cycle. With now set, the setup phase begins
  // at once, for an access in the first cycle after a reset, and with
  // back_to_back set it follows the previous access phase directly.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, input bit now = 1'b0,
                            input bit back_to_back = 1'b0);
    int waits = 0;
    int allowed = now ? RELEASE_WAITS : 0;
    if (!now && !back_to_back)
      @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1 || waits == 16)
        break;
      waits++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waits > allowed)
      fail($sformatf("APB %s of %h took %0d wait states", write ? "write" : "read", address, waits));
    if (!write && $isunknown(read_data))
      fail($sformatf("APB read of %h returned unknown bits %h", address, read_data));
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0,
                           input bit now = 1'b0, input bit back_to_back = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, value, unused, error, now, back_to_back);
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0,
                          input bit now = 1'b0, input bit back_to_back = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'd0, value, error, now, back_to_back);
    if (error !== expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what,
                                 input bit now = 1'b0, input bit back_to_back = 1'b0);
    logic [31:0] value;
    apb_read(address, value, 1'b0, now, back_to_back);
    if (value !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  // a write and a read of one register in back-to-back transfers
  task automatic write_then_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] want,
                                 input string what, input bit expect_error = 1'b0);
    apb_write(address, value, expect_error);
    expect_register(address, want, what, 1'b0, 1'b1);
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (meta[k])
      meta[k] = '1;
    foreach (cfg_writes[k])
      cfg_writes[k] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    line_count = meta[0];
    expected_count[0] = meta[1];
    expected_count[1] = meta[2];
    frame_total[0] = meta[3];
    frame_total[1] = meta[4];
    if ($isunknown(meta[7]) || meta[7] == '1 || line_count < 1 || line_count > MAX_LINES
        || expected_count[0] > MAX_WORDS || expected_count[1] > MAX_WORDS
        || frame_total[0] > MAX_FRAMES || frame_total[1] > MAX_FRAMES
        || meta[5] > MAX_POINTS || meta[6] > MAX_POINTS)
      finish_run($sformatf("case %s cannot be read", name));
    $readmemh({folder, "cfg.hex"}, cfg_writes);
    $readmemh({folder, "adc.hex"}, adc, 0, line_count - 1);
    if (expected_count[0] > 0)
      $readmemh({folder, "fec0.hex"}, fec0_expected, 0, expected_count[0] - 1);
    if (expected_count[1] > 0)
      $readmemh({folder, "fec1.hex"}, fec1_expected, 0, expected_count[1] - 1);
    if (frame_total[0] > 0)
      $readmemh({folder, "frames0.hex"}, frames0, 0, frame_total[0] - 1);
    if (frame_total[1] > 0)
      $readmemh({folder, "frames1.hex"}, frames1, 0, frame_total[1] - 1);
    if (meta[5] > 0)
      $readmemh({folder, "points0.hex"}, points0, 0, meta[5] - 1);
    if (meta[6] > 0)
      $readmemh({folder, "points1.hex"}, points1, 0, meta[6] - 1);

    write_count = 0;
    control_value = 0;
    while (write_count < MAX_WRITES && cfg_writes[write_count] !== '1) begin
      if (cfg_writes[write_count][43:32] == CONTROL)
        control_value = cfg_writes[write_count][31:0];
      write_count++;
    end
    for (int c = 0; c < 2; c++) begin
      int base = 0;
      for (int j = 0; j < frame_total[c]; j++) begin
        point_base[c][j] = base;
        base += data_symbols(c, j);
      end
      if (base != meta[5 + c])
        finish_run($sformatf("case %s: frames%0d.hex counts %0d data symbols, points%0d.hex %0d", name, c, base, c, meta[5 + c]));
    end
    $display("case %s: %0d lines, %0d and %0d words, %0d and %0d frames, CONTROL %h",
             name, line_count, expected_count[0], expected_count[1], frame_total[0], frame_total[1], control_value);
  endtask

  // Every reset is asserted, then clk_apb and clk_fec leave reset, the case's
  // configuration is written, and clk_core leaves reset at the edge that
  // starts line 0.
  task automatic start_case(input string name, input bit configure, input int mode0, input int mode1);
    load_case(name);
    monitors_on = 1'b0;
    rst_core_n = 1'b0;
    rst_fec_n = 1'b0;
    rst_apb_n = 1'b0;
    adc_running = 1'b0;
    adc_line = 0;
    adc_end_time = 0.0;
    for (int b = 0; b < 4; b++) begin
      adc_i[b] = '0;
      adc_q[b] = '0;
    end
    for (int c = 0; c < 2; c++) begin
      got_count[c] = 0;
      firsts_seen[c] = 0;
      first_baseline[c] = 0;
      lasts_seen[c] = 0;
      words_since_first[c] = 0;
      head_waiting[c] = 1'b0;
    end
    ready_mode[0] = mode0;
    ready_mode[1] = mode1;
    deadline = $realtime + (line_count + 40000) * core_period_ns;
    repeat (5) @(posedge clk_apb);
    monitors_on = 1'b1;

    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    @(negedge clk_fec);
    rst_fec_n = 1'b1;
    repeat (4) @(negedge clk_apb);
    if (configure)
      for (int k = 0; k < write_count; k++)
        apb_write(cfg_writes[k][43:32], cfg_writes[k][31:0]);
    core_release_request = 1'b1;
    wait (rst_core_n === 1'b1);
  endtask

  // Holds both decoders back for a while, so that the FIFOs hold words
  // when a reset follows, and lets them take words again.
  task automatic fill_fifos();
    ready_mode[0] = READY_HOLD;
    ready_mode[1] = READY_HOLD;
    repeat (FILL_CYCLES) @(posedge clk_fec);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_adc_end();
    wait (adc_running && adc_line >= line_count);
    wait_core_cycles(DRAIN_CYCLES);
  endtask

  // Waits until each carrier in the mask is in the data of its second
  // delivered frame since first_baseline or later, a given number of words
  // after the frame's first word.
  task automatic wait_mid_frame(input logic [1:0] mask, input int words);
    while (1) begin
      bit reached = 1'b1;
      for (int c = 0; c < 2; c++)
        if (mask[c] && !(firsts_seen[c] >= first_baseline[c] + 2 && words_since_first[c] >= words))
          reached = 1'b0;
      if (reached)
        break;
      if (adc_line >= line_count)
        finish_run($sformatf("case %s ended before traffic reached the point of the test", case_name));
      @(posedge clk_fec);
    end
  endtask

  // content checks
  function automatic void sign_compare(input logic [31:0] word, input logic [7:0] transmitted, input int turns,
                                       inout int compared, inout int disagreements);
    int i = $signed(word[11:0]);
    int q = $signed(word[23:12]);
    int size_i;
    int size_q;
    int size;
    for (int t = 0; t < turns; t++) begin
      int turned = -q;
      q = i;
      i = turned;
    end
    size_i = i < 0 ? -i : i;
    size_q = q < 0 ? -q : q;
    size = size_i > size_q ? size_i : size_q;
    if (size_i >= CLEAN_LEVEL && 2 * size_i >= size) begin
      compared++;
      if ((i < 0) != transmitted[7])
        disagreements++;
    end
    if (size_q >= CLEAN_LEVEL && 2 * size_q >= size) begin
      compared++;
      if ((q < 0) != transmitted[6])
        disagreements++;
    end
  endfunction

  // Quadrants are compared in windows of WINDOW words, each at the quarter
  // turn that fits it best. Until the first pilot block of a fresh lock the
  // derotator has no phase reference, and the symbols may stand turned.
  // A window of the right frame differs in at most a fifth of its clean
  // components, and one of another frame in about half of them.
  function automatic int identify_frame(input int c, input int start, input int length, input int from_frame,
                                        output int windows, output int agreeing);
    logic [31:0] first = got_word[c][start];
    for (int j = from_frame; j < frame_total[c]; j++) begin
      logic [47:0] entry = frame_entry(c, j);
      if (first[30:26] != entry[6:2] || first[31] != entry[1] || length > data_symbols(c, j))
        continue;
      windows = 0;
      agreeing = 0;
      for (int offset = 0; offset < length; offset += WINDOW) begin
        int best_compared = 0;
        int best_disagreements = 0;
        for (int turns = 0; turns < 4; turns++) begin
          int compared = 0;
          int disagreements = 0;
          for (int k = offset; k < length && k < offset + WINDOW; k++)
            sign_compare(got_word[c][start + k], point(c, point_base[c][j] + k), turns, compared, disagreements);
          if (turns == 0 || disagreements * best_compared < best_disagreements * compared) begin
            best_compared = compared;
            best_disagreements = disagreements;
          end
        end
        if (best_compared >= 64) begin
          windows++;
          if (best_disagreements * 5 <= best_compared)
            agreeing++;
        end
      end
      if (agreeing * 2 >= windows)
        return j;
    end
    windows = 0;
    agreeing = 0;
    return -1;
  endfunction

  // Splits words from..upto-1 into frames at their first flags and matches
  // each with a transmitted frame after last_frame. A frame that ends with
  // its last flag holds exactly its data symbols, and one cut short (by the
  // end of the range or the next first flag) holds fewer.
  task automatic check_frames(input int c, input int from, input int upto, inout int last_frame,
                              output int complete, input string part);
    int k = from;
    complete = 0;
    while (k < upto) begin
      int start = k;
      int length;
      int j;
      int windows;
      int agreeing;
      bit closed;
      logic [31:0] first = got_word[c][k];
      if (!first[24]) begin
        fail($sformatf("%s, carrier %0d: word %0d (%h) is outside any frame", part, c, k, first));
        while (k < upto && !got_word[c][k][24])
          k++;
        continue;
      end
      closed = first[25];
      k++;
      while (!closed && k < upto && !got_word[c][k][24]) begin
        if (got_word[c][k][31:26] != first[31:26])
          fail($sformatf("%s, carrier %0d: word %0d (%h) changes the frame's MODCOD or size", part, c, k, got_word[c][k]));
        closed = got_word[c][k][25];
        k++;
      end
      length = k - start;
      j = identify_frame(c, start, length, last_frame + 1, windows, agreeing);
      if (j < 0) begin
        fail($sformatf("%s, carrier %0d: frame of %0d words from word %0d (MODCOD %0d, short %b) matches no transmitted frame after frame %0d",
                       part, c, length, start, first[30:26], first[31], last_frame));
        continue;
      end
      if (closed && length != data_symbols(c, j))
        fail($sformatf("%s, carrier %0d: frame %0d ends after %0d words, it has %0d data symbols",
                       part, c, j, length, data_symbols(c, j)));
      if (!closed && k < upto && length >= data_symbols(c, j))
        fail($sformatf("%s, carrier %0d: frame %0d holds all %0d data symbols without its last flag", part, c, j, length));
      if (closed)
        complete++;
      last_frame = j;
    end
  endtask

  // length of the delivered words that match the model's stream from its start
  function automatic int exact_prefix(input int c);
    int k = 0;
    while (k < got_count[c] && k < expected_count[c] && got_word[c][k] === expected_word(c, k))
      k++;
    return k;
  endfunction

  function automatic int first_word_after(input int c, input realtime moment);
    int k = 0;
    while (k < got_count[c] && got_time[c][k] < moment)
      k++;
    return k;
  endfunction

  function automatic string word_text(input logic [31:0] word);
    return $sformatf("%h (flags %b I %0d Q %0d)", word, word[31:24], $signed(word[11:0]), $signed(word[23:12]));
  endfunction

  // Words are compared word for word with the model's stream. Words past the
  // stream are not checked when they come after the last line, because they
  // come from the zeros driven after it.
  task automatic check_exact(input int c);
    int matched = exact_prefix(c);
    int shown = 0;
    if (matched < got_count[c] && matched < expected_count[c])
      fail($sformatf("carrier %0d: words differ from the model from word %0d on", c, matched));
    for (int k = matched; k < got_count[c] && k < expected_count[c] && shown < 4; k++)
      if (got_word[c][k] !== expected_word(c, k)) begin
        $display("  carrier %0d word %0d at %0t: %s, expected %s", c, k, got_time[c][k], word_text(got_word[c][k]),
                 word_text(expected_word(c, k)));
        shown++;
      end
    if (got_count[c] < expected_count[c])
      fail($sformatf("carrier %0d: %0d words delivered, %0d expected", c, got_count[c], expected_count[c]));
    if (got_count[c] > expected_count[c] && got_time[c][expected_count[c]] < adc_end_time)
      fail($sformatf("carrier %0d: word %0d (%s) is more than the model delivers, before the last line",
                     c, expected_count[c], word_text(got_word[c][expected_count[c]])));
    $display("carrier %0d: %0d of %0d words match the model", c, matched, expected_count[c]);
  endtask

  // Delivered words are the model's stream with whole runs left out. The
  // runs lost are given back in order, the first MAX_GAPS of them with
  // their place, and lost counts all words left out.
  task automatic check_subsequence(input int c, output int gap_count, output int gap_at [MAX_GAPS],
                                   output int gap_length [MAX_GAPS], output int lost);
    int p = 0;
    int k = 0;
    gap_count = 0;
    lost = 0;
    while (k < got_count[c] && p < expected_count[c]) begin
      if (got_word[c][k] === expected_word(c, p)) begin
        k++;
        p++;
      end
      else begin
        int resume = p + 1;
        while (resume < expected_count[c] && got_word[c][k] !== expected_word(c, resume))
          resume++;
        if (resume >= expected_count[c]) begin
          fail($sformatf("carrier %0d word %0d: %s is not in the model's stream after word %0d", c, k, word_text(got_word[c][k]), p));
          return;
        end
        if (gap_count < MAX_GAPS) begin
          gap_at[gap_count] = k;
          gap_length[gap_count] = resume - p;
        end
        gap_count++;
        lost += resume - p;
        p = resume;
      end
    end
    if (p < expected_count[c])
      fail($sformatf("carrier %0d: the delivered words end at word %0d of the model's %0d", c, p, expected_count[c]));
    if (k < got_count[c] && got_time[c][k] < adc_end_time)
      fail($sformatf("carrier %0d: word %0d (%s) is more than the model delivers, before the last line", c, k, word_text(got_word[c][k])));
  endtask

  // Checks the words of a run that was disturbed. Words taken before
  // exact_until are the model's. Every word belongs to a transmitted frame,
  // frames come in order and once each, and a frame ends with its last flag
  // only when complete. With fresh_lock set the design had stopped, so the
  // first word after restart_time starts a frame and comes no sooner than a
  // fresh lock allows. At least one frame completes after the restart.
  task automatic check_restart(input int c, input realtime exact_until, input realtime restart_time,
                               input bit fresh_lock, input string part);
    int split = first_word_after(c, exact_until);
    int restart = first_word_after(c, restart_time);
    int upto = first_word_after(c, adc_end_time);
    int matched = exact_prefix(c);
    int last_frame = -1;
    int complete;
    int ended_after = 0;
    if (matched < split)
      fail($sformatf("%s, carrier %0d: word %0d (%s) differs from the model's %s before the disturbance", part, c, matched,
                     word_text(got_word[c][matched]), word_text(expected_word(c, matched))));
    check_frames(c, 0, upto, last_frame, complete, part);
    if (fresh_lock)
      check_fresh_lock(c, restart_time, part);
    for (int k = restart; k < upto; k++)
      if (got_word[c][k][25])
        ended_after++;
    if (ended_after < 1)
      fail($sformatf("%s, carrier %0d: no frame completed after the restart", part, c));
    $display("%s, carrier %0d: %0d words as the model, %0d words before the restart, %0d frames completed after it, last frame %0d",
             part, c, matched, restart, ended_after, last_frame);
  endtask

  // the first word after a restart that stopped the carrier starts a
  // frame, no sooner than a fresh lock can deliver it
  task automatic check_fresh_lock(input int c, input realtime restart_time, input string part);
    check_fresh_word(c, first_word_after(c, restart_time), restart_time, part);
  endtask

  // word k is the first of a restarted carrier
  task automatic check_fresh_word(input int c, input int k, input realtime restart_time, input string part);
    if (k < first_word_after(c, adc_end_time)) begin
      if (!got_word[c][k][24])
        fail($sformatf("%s, carrier %0d: the first word after the restart (%s) does not start a frame", part, c,
                       word_text(got_word[c][k])));
      if (got_time[c][k] < restart_time + FRESH_LOCK_CYCLES * core_period_ns)
        fail($sformatf("%s, carrier %0d: the first word after the restart came %0.1f clk_core cycles after it, before a fresh lock could deliver it",
                       part, c, (got_time[c][k] - restart_time) / core_period_ns));
    end
    else
      fail($sformatf("%s, carrier %0d: no word after the restart", part, c));
  endtask

  // FRAME_COUNT counts last words as they enter the FIFO. Taken words with
  // a last flag from from_time on are counted, and up to lost_lasts more may
  // have been counted and then cleared from the FIFO.
  task automatic check_frame_count(input int c, input realtime from_time, input int lost_lasts = 0);
    logic [31:0] value;
    int lasts = 0;
    for (int k = first_word_after(c, from_time); k < got_count[c]; k++)
      if (got_word[c][k][25])
        lasts++;
    apb_read(carrier_register(c, FRAME_COUNT), value);
    if (value < 32'(lasts) || value > 32'(lasts + lost_lasts))
      fail($sformatf("carrier %0d: FRAME_COUNT %0d, %0d frames taken with their last flag and %0d more may be lost",
                     c, value, lasts, lost_lasts));
  endtask

  // Largest gap between words of one frame, in clk_core cycles, from the
  // second frame on. A frame's words leave at the symbol rate, with pilot
  // blocks of 72 cycles between them, so a longer gap means words held back
  // (the first frame may wait once for a lagging branch that joins).
  task automatic check_frame_gaps(input int c);
    real largest = 0.0;
    int at = 0;
    int firsts = 0;
    int upto = first_word_after(c, adc_end_time);
    for (int k = 1; k < upto; k++) begin
      if (got_word[c][k][24])
        firsts++;
      else if (firsts >= 1 && got_time[c][k] - got_time[c][k - 1] > largest) begin
        largest = got_time[c][k] - got_time[c][k - 1];
        at = k;
      end
    end
    largest = largest / core_period_ns;
    if (largest > 150.0)
      fail($sformatf("carrier %0d: word %0d came %0.1f clk_core cycles after the previous word of its frame", c, at, largest));
    $display("carrier %0d: largest gap inside a frame %0.1f clk_core cycles", c, largest);
  endtask

  // Delivered PL-frame symbol rate of a carrier, scaled to 115 MHz. With
  // frames completed (last flag taken) at t_1 < ... < t_n, and L_k the length
  // of frame k including header and pilots:
  //   rate = (L_2 + ... + L_n) / (t_n - t_1) * core_period_ns * 115 MHz
  // that is, symbols per clk_core cycle times the clock rate. Frames are
  // identified in the transmitted frames file, which gives their L. Dummy
  // frames between two delivered ones carry no words but count with their L,
  // and a data frame that was not delivered complete does not count.
  function automatic real carrier_rate(input int c);
    int last_frame = -1;
    int symbols = 0;
    int frames = 0;
    realtime first_end = 0.0;
    realtime last_end = 0.0;
    int k = 0;
    int upto = first_word_after(c, adc_end_time);
    while (k < upto) begin
      int start = k;
      int j;
      int windows;
      int agreeing;
      k++;
      while (k < upto && !got_word[c][k][24] && !got_word[c][k - 1][25])
        k++;
      if (!got_word[c][start][24] || !got_word[c][k - 1][25])
        continue;
      j = identify_frame(c, start, k - start, last_frame + 1, windows, agreeing);
      if (j < 0)
        continue;
      if (frames > 0) begin
        for (int dummy = last_frame + 1; dummy < j; dummy++)
          if (data_symbols(c, dummy) == 0)
            symbols += frame_length(c, dummy);
        symbols += frame_length(c, j);
      end
      else
        first_end = got_time[c][k - 1];
      last_end = got_time[c][k - 1];
      last_frame = j;
      frames++;
    end
    if (frames < 2)
      return 0.0;
    return symbols / (last_end - first_end) * core_period_ns * CORE_MHZ;
  endfunction

  // register checks
  task automatic check_reset_values();
    logic [31:0] value;
    expect_register(ID, ID_VALUE, "ID");
    expect_register(12'h001, ID_VALUE, "ID with paddr[1:0] set");
    expect_register(CONTROL, 32'h0, "CONTROL after reset");
    expect_register(STATUS, 32'h0, "STATUS with both carriers off");
    for (int c = 0; c < 2; c++) begin
      expect_register(carrier_register(c, NCO_STEP), 32'h0FF7D, "NCO_STEP after reset");
      expect_register(carrier_register(c, TIMING_GAIN), 32'hB3, "TIMING_GAIN after reset");
      expect_register(carrier_register(c, PHASE_GAIN), 32'hF3, "PHASE_GAIN after reset");
      expect_register(carrier_register(c, FREQ_SHIFT), 32'hB, "FREQ_SHIFT after reset");
      expect_register(carrier_register(c, SOF_THRESHOLD), 32'hD0, "SOF_THRESHOLD after reset");
      expect_register(carrier_register(c, SCRAMBLE_SEED), 32'h1, "SCRAMBLE_SEED after reset");
      expect_register(carrier_register(c, DROP_COUNT), 32'h0, "DROP_COUNT after reset");
      expect_register(carrier_register(c, FRAME_COUNT), 32'h0, "FRAME_COUNT after reset");
    end
    for (int b = 0; b < 4; b++) begin
      expect_register(branch_register(b, BRANCH_STATUS), 32'h0, "BRANCH_STATUS with both carriers off");
      expect_register(branch_register(b, BRANCH_FREQ), 32'h0, "BRANCH_FREQ with both carriers off");
      expect_register(branch_register(b, BRANCH_PHASE), 32'h0, "BRANCH_PHASE with both carriers off");
      expect_register(branch_register(b, BRANCH_FRAME_LEN), 32'h0, "BRANCH_FRAME_LEN with both carriers off");
    end

    // unmapped and read-only addresses
    apb_read(12'h00C, value, 1'b1);
    if (value !== 32'h0)
      fail($sformatf("unmapped read of 00c returned %h", value));
    apb_read(12'h300, value, 1'b1);
    if (value !== 32'h0)
      fail($sformatf("unmapped read of 300 returned %h", value));
    apb_write(ID, 32'h1234_5678, 1'b1);
    expect_register(ID, ID_VALUE, "ID after a write");
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(carrier_register(0, FRAME_COUNT), 32'h1234, 1'b1);
    apb_write(12'h0F0, 32'h1, 1'b1);
    expect_register(CONTROL, 32'h0, "CONTROL after writes elsewhere");
  endtask

  // Every carrier's configuration register keeps its own field and reads 0
  // above it. Distinct values go to all twelve before any is read back, so a
  // write that lands on another register shows, and the reset values are
  // restored at the end.
  task automatic check_configuration_fields();
    logic [11:0] offsets [6] = '{NCO_STEP, TIMING_GAIN, PHASE_GAIN, FREQ_SHIFT, SOF_THRESHOLD, SCRAMBLE_SEED};
    logic [31:0] masks [6] = '{32'h1FFFF, 32'hFF, 32'hFF, 32'hF, 32'hFF, 32'h3FFFF};
    logic [31:0] resets [6] = '{32'h0FF7D, 32'hB3, 32'hF3, 32'hB, 32'hD0, 32'h1};
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < 2; c++)
        for (int r = 0; r < 6; r++)
          apb_write(carrier_register(c, offsets[r]), field_pattern(c, r, pass));
      for (int c = 0; c < 2; c++)
        for (int r = 0; r < 6; r++)
          expect_register(carrier_register(c, offsets[r]), field_pattern(c, r, pass) & masks[r],
                          "configuration field pattern");
    end
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < 6; r++) begin
        apb_write(carrier_register(c, offsets[r]), resets[r]);
        expect_register(carrier_register(c, offsets[r]), resets[r], "configuration field restored");
      end
  endtask

  // the second pass complements the first, so every field bit is set once
  function automatic logic [31:0] field_pattern(input int c, input int r, input int pass);
    logic [63:0] doubled = {32'hA5C3_96E1, 32'hA5C3_96E1};
    logic [31:0] value = 32'(doubled >> (32 - 6 * c - r));
    return pass == 0 ? value : ~value;
  endfunction

  // With scan_mode high the APB registers run on clk_core through their clock
  // multiplexer, and rst_apb_n acts without its synchronizer.
  task automatic check_test_clocking();
    logic [31:0] value;
    scan_mode = 1'b1;
    rst_apb_n = 1'b1;
    core_apb_access(1'b1, carrier_register(1, SOF_THRESHOLD), 32'h5A, value);
    core_apb_access(1'b0, carrier_register(1, SOF_THRESHOLD), 32'h0, value);
    if (value !== 32'h5A)
      fail($sformatf("test mode: SOF_THRESHOLD of carrier 1 reads %h after a write of 5a on clk_core", value));
    core_apb_access(1'b0, ID, 32'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("test mode: ID reads %h", value));
    rst_apb_n = 1'b0;
    @(negedge clk_core);
    scan_mode = 1'b0;
  endtask

  task automatic core_apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data);
    @(negedge clk_core);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge clk_core);
    apb_penable = 1'b1;
    @(posedge clk_core);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("test mode: access to %h ended with pready %b pslverr %b", address, apb_pready, apb_pslverr));
    read_data = apb_prdata;
    @(negedge clk_core);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_configuration(input bit with_control);
    for (int k = 0; k < write_count; k++)
      if (with_control || cfg_writes[k][43:32] != CONTROL)
        apb_write(cfg_writes[k][43:32], cfg_writes[k][31:0]);
  endtask

  task automatic read_back_configuration(input bit with_control);
    for (int k = 0; k < write_count; k++)
      if (with_control || cfg_writes[k][43:32] != CONTROL)
        expect_register(cfg_writes[k][43:32], cfg_writes[k][31:0], "configuration read back");
  endtask

  task automatic expect_no_drops(input int c);
    expect_register(carrier_register(c, DROP_COUNT), 32'h0, $sformatf("DROP_COUNT of carrier %0d", c));
  endtask

  // runs
  task automatic run_exact(input string name, input bit steady);
    start_case(name, 1'b1, READY_RANDOM, READY_RANDOM);
    wait_adc_end();
    for (int c = 0; c < 2; c++) begin
      check_exact(c);
      if (steady)
        check_frame_gaps(c);
      expect_no_drops(c);
      check_frame_count(c, 0.0);
    end
  endtask

  task automatic run_workload();
    real rate [2];
    real slowest;
    logic [31:0] value;
    start_case(case_list, 1'b1, READY_RANDOM, READY_RANDOM);

    // status in steady traffic, early in a frame so that no frame ends near the reads
    for (int c = 0; c < 2; c++) begin
      int firsts = firsts_seen[c];
      wait ((firsts_seen[c] > firsts && words_since_first[c] >= 20) || adc_line >= line_count);
      expect_register(carrier_register(c, FRAME_COUNT), 32'(lasts_seen[c]), $sformatf("FRAME_COUNT of carrier %0d", c));

      // a write to a register that the core counts is refused and leaves the count
      write_then_read(carrier_register(c, FRAME_COUNT), 32'h0, 32'(lasts_seen[c]), "FRAME_COUNT after a refused write", 1'b1);
    end
    write_then_read(STATUS, 32'h0, 32'h3FF, "STATUS after a refused write", 1'b1);
    for (int b = 0; b < 4; b++) begin
      apb_read(branch_register(b, BRANCH_STATUS), value);
      if (value[0] !== 1'b1 || value[31:13] !== '0)
        fail($sformatf("BRANCH_STATUS of branch %0d reads %h while locked", b, value));
    end

    wait_adc_end();
    for (int c = 0; c < 2; c++) begin
      int last_frame = -1;
      int complete;
      check_exact(c);
      check_frames(c, 0, got_count[c] < expected_count[c] ? got_count[c] : expected_count[c], last_frame, complete, "delivered");
      check_frame_gaps(c);
      expect_no_drops(c);
      check_frame_count(c, 0.0);
      rate[c] = carrier_rate(c);
      $display("carrier %0d: %0.2f Mbaud delivered", c, rate[c]);
    end
    slowest = rate[0] < rate[1] ? rate[0] : rate[1];
    $display("FIGURE carrier_mbaud %0.2f", slowest);
    if (slowest < 45.0)
      fail($sformatf("slowest carrier delivers %0.2f Mbaud", slowest));
  endtask

  // rst_core_n alone in mid-traffic, twice, with the FIFOs holding words
  // and at two phases of the clocks: status reads 0 and configuration
  // writes are kept while it is low, an access follows in the first clk_apb
  // cycle after it, and both carriers lock afresh each time
  task automatic run_reset_core();
    realtime assert_time [2];
    realtime release_time [2];
    start_case(case_list, 1'b1, READY_RANDOM, READY_RANDOM);
    wait_mid_frame(2'b11, 500);
    reset_core_in_traffic(0, 0.37, assert_time[0], release_time[0]);
    first_baseline = firsts_seen;
    wait_mid_frame(2'b11, 500);
    reset_core_in_traffic(5, 0.5, assert_time[1], release_time[1]);

    wait_adc_end();
    for (int c = 0; c < 2; c++) begin
      check_restart(c, assert_time[0] + 3 * FEC_PERIOD_NS, release_time[0], 1'b1, "reset_core");
      check_fresh_lock(c, release_time[1], "reset_core, second reset");
      expect_no_drops(c);
      check_frame_count(c, release_time[1]);
    end
  endtask

  task automatic reset_core_in_traffic(input int delay, input real phase, output realtime assert_time,
                                       output realtime release_time);
    fill_fifos();
    wait_core_cycles(delay);
    @(posedge clk_core);
    #(phase * core_period_ns);
    rst_core_n = 1'b0;
    assert_time = $realtime;

    // status reads return 0 once the reset has crossed into clk_apb
    repeat (STATUS_CROSSING) @(posedge clk_apb);
    expect_register(STATUS, 32'h0, "STATUS while clk_core is in reset");
    for (int c = 0; c < 2; c++)
      expect_register(carrier_register(c, FRAME_COUNT), 32'h0, "FRAME_COUNT while clk_core is in reset");
    expect_register(branch_register(1, BRANCH_STATUS), 32'h0, "BRANCH_STATUS while clk_core is in reset");
    expect_register(branch_register(2, BRANCH_FRAME_LEN), 32'h0, "BRANCH_FRAME_LEN while clk_core is in reset");
    expect_register(carrier_register(1, DROP_COUNT), 32'h0, "DROP_COUNT while clk_core is in reset");
    apb_write(carrier_register(0, DROP_COUNT), 32'h0);
    write_configuration(1'b1);
    read_back_configuration(1'b1);
    wait_core_cycles(200);

    core_release_request = 1'b1;
    wait (rst_core_n === 1'b1);
    release_time = $realtime;
    apb_write(carrier_register(1, SOF_THRESHOLD), 32'(cfg_value(carrier_register(1, SOF_THRESHOLD), 32'hD0)));
    expect_register(carrier_register(1, SOF_THRESHOLD), 32'(cfg_value(carrier_register(1, SOF_THRESHOLD), 32'hD0)),
                    "SOF_THRESHOLD written in the first cycle after rst_core_n");
    expect_register(CONTROL, control_value, "CONTROL after rst_core_n");
  endtask

  function automatic logic [31:0] cfg_value(input logic [11:0] address, input logic [31:0] otherwise);
    logic [31:0] value = otherwise;
    for (int k = 0; k < write_count; k++)
      if (cfg_writes[k][43:32] == address)
        value = cfg_writes[k][31:0];
    return value;
  endfunction

  // rst_fec_n alone in mid-traffic: the words written meanwhile are dropped
  // and counted, the words in the FIFO are lost, and the decoder reads in
  // the first clk_fec cycle after the release
  task automatic run_reset_fec();
    realtime assert_time;
    realtime release_time;
    logic [31:0] drops [2];
    int gap_count;
    int gap_at [MAX_GAPS];
    int gap_length [MAX_GAPS];
    int lost;
    int lost_lasts;
    start_case(case_list, 1'b1, READY_ALWAYS, READY_ALWAYS);
    wait_mid_frame(2'b11, 500);
    fill_fifos();
    @(posedge clk_fec);
    #3.1;
    rst_fec_n = 1'b0;
    assert_time = $realtime;
    repeat (1500) @(posedge clk_fec);
    @(negedge clk_fec);
    rst_fec_n = 1'b1;
    release_time = $realtime;

    wait_adc_end();
    for (int c = 0; c < 2; c++) begin
      apb_read(carrier_register(c, DROP_COUNT), drops[c]);
      check_subsequence(c, gap_count, gap_at, gap_length, lost);
      if (gap_count != 1)
        fail($sformatf("carrier %0d: %0d runs of words lost, one expected", c, gap_count));
      else begin
        if (gap_at[0] == 0 || got_time[c][gap_at[0] - 1] > assert_time + 2 * FEC_PERIOD_NS || got_time[c][gap_at[0]] < release_time)
          fail($sformatf("carrier %0d: the words lost end at word %0d, which does not span the reset", c, gap_at[0]));
        if (drops[c] == 0 || drops[c] > gap_length[0] || gap_length[0] > drops[c] + FIFO_DEPTH + 8)
          fail($sformatf("carrier %0d: %0d words lost, DROP_COUNT %0d", c, gap_length[0], drops[c]));

        // frames whose last word was cleared from the FIFO stay counted
        lost_lasts = 0;
        for (int k = gap_at[0]; k < gap_at[0] + gap_length[0]; k++)
          if (expected_word(c, k) & 32'h0200_0000)
            lost_lasts++;
        check_frame_count(c, 0.0, lost_lasts);
        $display("carrier %0d: %0d words lost at word %0d, DROP_COUNT %0d", c, gap_length[0], gap_at[0], drops[c]);
      end
      apb_write(carrier_register(c, DROP_COUNT), 32'h5A5A);
      expect_register(carrier_register(c, DROP_COUNT), 32'h0, "DROP_COUNT after a write");
    end
  endtask

  // rst_apb_n alone in mid-traffic: no access completes while it is low,
  // one completes in the first cycle after it, the registers return to
  // their reset values, both carriers stop while the counts of the core go
  // on, and the configuration is written again
  task automatic run_reset_apb();
    realtime assert_time;
    realtime release_time;
    realtime restart_time;
    logic [31:0] value;
    start_case(case_list, 1'b1, READY_RANDOM, READY_RANDOM);
    wait_mid_frame(2'b11, 500);
    @(posedge clk_apb);
    #7.7;
    rst_apb_n = 1'b0;
    assert_time = $realtime;

    // an access attempted in reset must not complete
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_paddr = ID;
    apb_pwrite = 1'b0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    repeat (4) @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (20) @(negedge clk_apb);

    rst_apb_n = 1'b1;
    release_time = $realtime;
    expect_register(ID, ID_VALUE, "ID in the first cycle after rst_apb_n", 1'b1);
    expect_register(CONTROL, 32'h0, "CONTROL after rst_apb_n");
    expect_register(carrier_register(0, NCO_STEP), 32'h0FF7D, "NCO_STEP after rst_apb_n");
    expect_register(carrier_register(1, SCRAMBLE_SEED), 32'h1, "SCRAMBLE_SEED after rst_apb_n");
    wait_core_cycles(500);
    apb_read(STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %h after rst_apb_n, both carriers should be off", value));
    for (int c = 0; c < 2; c++)
      check_frame_count(c, 0.0);
    write_configuration(1'b1);
    restart_time = $realtime;

    wait_adc_end();
    for (int c = 0; c < 2; c++) begin
      int quiet_from = first_word_after(c, release_time + DRAIN_BOUND * core_period_ns);
      int quiet_to = first_word_after(c, restart_time);
      if (quiet_to > quiet_from)
        fail($sformatf("reset_apb, carrier %0d: %0d words delivered after the carriers went off", c, quiet_to - quiet_from));
      check_restart(c, assert_time, restart_time, 1'b1, "reset_apb");
      expect_no_drops(c);
      check_frame_count(c, 0.0);
    end
  endtask

  // Carrier 0 goes off in the data of a frame, with symbols flowing, and
  // carrier 1 just after a frame's last word, while its branches are in the
  // next header and deliver nothing. Each stays off for OFF_CYCLES.
  // fec0_ready is held from shortly before the off until after the carrier
  // is on again, so that its FIFO keeps words through the off and is still
  // read when the new lock starts.
  task automatic run_carrier_cycle();
    realtime off_time [2];
    realtime on_time [2];
    realtime release_time;
    logic [31:0] value;
    int held_from;
    int held;
    start_case(case_list, 1'b1, READY_RANDOM, READY_RANDOM);

    wait_mid_frame(2'b01, 700);
    ready_mode[0] = READY_HOLD;
    repeat (FILL_CYCLES) @(posedge clk_fec);
    held_from = got_count[0];
    apb_write(CONTROL, control_value & ~32'h1);
    off_time[0] = $realtime;
    wait_core_cycles(OFF_CYCLES / 2);
    apb_read(STATUS, value);
    if (value[8] !== 1'b0 || value[1:0] !== 2'b00 || value[5:4] !== 2'b00)
      fail($sformatf("STATUS %h with carrier 0 off", value));
    if (fec0_valid !== 1'b1)
      fail("fec0_valid is low while carrier 0 is off with words in its FIFO");
    wait_core_cycles(OFF_CYCLES / 2);
    apb_write(CONTROL, control_value);
    on_time[0] = $realtime;
    wait_core_cycles(RELEASE_AFTER_ON);
    release_time = $realtime;
    ready_mode[0] = READY_RANDOM;

    begin
      int lasts = lasts_seen[1];
      wait (lasts_seen[1] > lasts || adc_line >= line_count);
    end
    apb_write(CONTROL, control_value & ~32'h2);
    off_time[1] = $realtime;
    wait_core_cycles(OFF_CYCLES / 2);
    apb_read(STATUS, value);
    if (value[9] !== 1'b0 || value[3:2] !== 2'b00 || value[7:6] !== 2'b00)
      fail($sformatf("STATUS %h with carrier 1 off", value));
    wait_core_cycles(OFF_CYCLES / 2);
    apb_write(CONTROL, control_value);
    on_time[1] = $realtime;

    wait_adc_end();

    // the words held through the off come first after the release, all of
    // them and as the model, and the new lock's words follow
    held = first_word_after(0, on_time[0] + FRESH_LOCK_CYCLES * core_period_ns) - held_from;
    if (first_word_after(0, release_time) != held_from || held < 1)
      fail($sformatf("carrier 0: %0d words taken while held, %0d held words after the release",
                     first_word_after(0, release_time) - held_from, held));
    else begin
      $display("carrier 0: %0d words kept in the FIFO through the off", held);
      check_restart(0, got_time[0][held_from + held - 1] + 1.0, on_time[0], 1'b0, "carrier_cycle");
      check_fresh_word(0, held_from + held, on_time[0], "carrier_cycle");
    end
    check_restart(1, on_time[1], on_time[1], 1'b1, "carrier_cycle");
    for (int c = 0; c < 2; c++) begin
      int quiet_from = first_word_after(c, off_time[c] + 1000 * core_period_ns);
      int quiet_to = first_word_after(c, on_time[c]);
      if (quiet_to > quiet_from)
        fail($sformatf("carrier %0d: %0d words delivered while it was off", c, quiet_to - quiet_from));
      expect_no_drops(c);
      check_frame_count(c, 0.0);
    end
  endtask

  // fec0_ready is held low from the start until the FIFO has overflowed and
  // some more, then released, and fec1_ready likewise in mid-traffic. The
  // words delivered are the model's with runs dropped, the first after a full
  // FIFO, and the words lost are the drops counted. Single words may still
  // drop just after the release, until the read pointer has crossed to the
  // write side. While carrier 0 is full, a single read frees one slot, which
  // takes exactly one later word. While carrier 1 drops, DROP_COUNT is
  // cleared: a read straight after reads 0, and the drops before the clear
  // are those it missed.
  task automatic run_overflow();
    int kept [2];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] cleared;
    start_case(case_list, 1'b1, READY_HOLD, READY_RANDOM);
    kept[0] = 0;
    hold_until_overflow(0);
    apb_read(carrier_register(0, DROP_COUNT), drops_before);
    @(negedge clk_fec);
    if (fec0_valid !== 1'b1)
      fail("fec0_valid is low with the FIFO of carrier 0 full");
    ready_mode[0] = READY_ONCE;
    do begin
      wait_core_cycles(200);
      apb_read(carrier_register(0, DROP_COUNT), drops_after);
    end while (drops_after < drops_before + 2 * CLEAR_SLACK && adc_line < line_count);
    ready_mode[0] = READY_RANDOM;

    // carrier 1 has lost nothing meanwhile, and is held once its pointers
    // have gone eight times around their range
    expect_no_drops(1);
    wait (got_count[1] >= 16 * FIFO_DEPTH || adc_line >= line_count);
    ready_mode[1] = READY_HOLD;
    @(negedge clk_fec);
    kept[1] = got_count[1];
    hold_until_overflow(1);

    // the clear follows a read that shows words dropping
    do begin
      apb_read(carrier_register(1, DROP_COUNT), drops_before);
      wait_core_cycles(40);
      apb_read(carrier_register(1, DROP_COUNT), cleared);
    end while (cleared == drops_before && adc_line < line_count);
    write_then_read(carrier_register(1, DROP_COUNT), 32'h0, 32'h0, "DROP_COUNT read straight after a write while words drop");
    do begin
      wait_core_cycles(200);
      apb_read(carrier_register(1, DROP_COUNT), drops_after);
    end while (drops_after == 0 && adc_line < line_count);
    if (drops_after == 0)
      fail("carrier 1: no drop counted after DROP_COUNT was cleared");
    ready_mode[1] = READY_RANDOM;

    wait_adc_end();
    if (exact_prefix(1) < kept[1])
      fail($sformatf("carrier 1: word %0d of those taken before its hold differs from the model", exact_prefix(1)));
    check_overflow(0, kept[0], 0, 0, 1'b1);
    $display("carrier 1: DROP_COUNT read %0d before its clear", cleared);
    check_overflow(1, kept[1], cleared, cleared + CLEAR_SLACK, 1'b0);
    for (int c = 0; c < 2; c++) begin
      check_frame_count(c, 0.0);
      apb_write(carrier_register(c, DROP_COUNT), 32'h0);
      expect_register(carrier_register(c, DROP_COUNT), 32'h0, "DROP_COUNT after a write");
    end
  endtask

  task automatic hold_until_overflow(input int c);
    logic [31:0] drops;
    do begin
      wait_core_cycles(200);
      apb_read(carrier_register(c, DROP_COUNT), drops);
    end while (drops == 0 && adc_line < line_count);
    if (drops == 0)
      finish_run($sformatf("the FIFO of carrier %0d never overflowed", c));
    wait_core_cycles(3000);
  endtask

  // kept is the number of words taken before the hold began. The words lost
  // exceed DROP_COUNT by cleared_low to cleared_high, the drops of a clear.
  // With single_read, one word is kept between the first two runs lost.
  task automatic check_overflow(input int c, input int kept, input int cleared_low, input int cleared_high,
                                input bit single_read);
    logic [31:0] drops;
    int gap_count;
    int gap_at [MAX_GAPS];
    int gap_length [MAX_GAPS];
    int lost;
    apb_read(carrier_register(c, DROP_COUNT), drops);
    check_subsequence(c, gap_count, gap_at, gap_length, lost);
    if (gap_count < 1 || gap_count > MAX_GAPS)
      fail($sformatf("carrier %0d: %0d runs of words lost", c, gap_count));
    else begin
      if (gap_at[0] - kept < FIFO_DEPTH - 1 || gap_at[0] - kept > FIFO_DEPTH + 2)
        fail($sformatf("carrier %0d: %0d words kept before the drops, the FIFO holds %0d", c, gap_at[0] - kept, FIFO_DEPTH));
      if (gap_at[gap_count - 1] > gap_at[0] + FIFO_DEPTH)
        fail($sformatf("carrier %0d: words lost at word %0d, after the FIFO had drained", c, gap_at[gap_count - 1]));
      if (lost - int'(drops) < cleared_low || lost - int'(drops) > cleared_high)
        fail($sformatf("carrier %0d: %0d words lost, DROP_COUNT %0d, %0d to %0d cleared", c, lost, drops,
                       cleared_low, cleared_high));
      if (single_read && (gap_count < 2 || gap_at[1] != gap_at[0] + 1))
        fail($sformatf("carrier %0d: the slot freed by a single read while full did not take exactly one word", c));
      $display("carrier %0d: %0d words taken before the hold, %0d kept in the FIFO, %0d lost in %0d runs, DROP_COUNT %0d",
               c, kept, gap_at[0] - kept, lost, gap_count, drops);
    end
  endtask

  // Both carriers stay off after reset while the registers are checked and
  // configured, and then are turned on. Test mode comes first. Once the
  // copy of CONTROL has landed, each seed is written wrong and right in
  // back-to-back transfers, with no write after them, so the frames match
  // only if the last value reaches the shadow. Once both run, carrier 0 is
  // turned off and on by two back-to-back CONTROL writes and must lock
  // afresh, and carrier 1 gets a wrong seed for one frame while it runs.
  task automatic run_config_off();
    realtime on_time;
    realtime quick_time;
    realtime seed_time;
    realtime restore_time;
    logic [31:0] value;
    logic [31:0] seed;
    check_test_clocking();
    start_case(case_list, 1'b0, READY_RANDOM, READY_RANDOM);
    wait_core_cycles(100);
    check_reset_values();
    check_configuration_fields();
    write_configuration(1'b0);
    read_back_configuration(1'b0);
    wait_core_cycles(500);
    expect_register(STATUS, 32'h0, "STATUS configured with both carriers off");
    apb_write(CONTROL, control_value);
    on_time = $realtime;
    wait_core_cycles(20);
    for (int c = 0; c < 2; c++) begin
      seed = cfg_value(carrier_register(c, SCRAMBLE_SEED), 32'h1);
      apb_write(carrier_register(c, SCRAMBLE_SEED), seed ^ 32'h15A5A, 1'b0, 1'b0, c == 1);
      apb_write(carrier_register(c, SCRAMBLE_SEED), seed, 1'b0, 1'b0, 1'b1);
      expect_register(carrier_register(c, SCRAMBLE_SEED), seed, "SCRAMBLE_SEED read straight after its write", 1'b0, 1'b1);
    end

    wait_mid_frame(control_value[1:0], 20);
    apb_read(STATUS, value);
    if (value[9:8] !== control_value[1:0])
      fail($sformatf("STATUS %h after the carriers were turned on", value));
    if (control_value[1:0] != 2'b11)
      finish_run($sformatf("case %s does not run both carriers", case_list));

    // off and on in back-to-back transfers, then read back at once
    apb_write(CONTROL, control_value & ~32'h1);
    apb_write(CONTROL, control_value, 1'b0, 1'b0, 1'b1);
    quick_time = $realtime;
    expect_register(CONTROL, control_value, "CONTROL read straight after its write", 1'b0, 1'b1);
    wait_core_cycles(300);
    apb_read(STATUS, value);
    if (value[8] !== 1'b1)
      fail($sformatf("STATUS %h: carrier 0 is not running again after CONTROL was cleared and set", value));

    // a seed written while the carrier runs applies from its next frame
    seed = cfg_value(carrier_register(1, SCRAMBLE_SEED), 32'h1);
    begin
      int firsts = firsts_seen[1];
      wait ((firsts_seen[1] > firsts && words_since_first[1] >= 20) || adc_line >= line_count);
      apb_write(carrier_register(1, SCRAMBLE_SEED), seed ^ 32'h15A5A);
      seed_time = $realtime;
      firsts = firsts_seen[1];
      wait ((firsts_seen[1] > firsts && words_since_first[1] >= 20) || adc_line >= line_count);
      apb_write(carrier_register(1, SCRAMBLE_SEED), seed);
      restore_time = $realtime;
    end

    wait_adc_end();
    check_restart(0, 0.0, on_time, 1'b1, "config_off");
    check_fresh_word(0, first_word_after(0, quick_time + DRAIN_BOUND * core_period_ns), quick_time,
                     "config_off, off and on back to back");
    check_seed_change(1, on_time, seed_time, restore_time);
    for (int c = 0; c < 2; c++) begin
      expect_no_drops(c);
      check_frame_count(c, 0.0);
    end
  endtask

  // The frame that starts between seed_time and restore_time is descrambled
  // with the wrong seed and matches no transmitted frame. Every other frame
  // matches, in order.
  task automatic check_seed_change(input int c, input realtime on_time, input realtime seed_time,
                                   input realtime restore_time);
    int wrong_from = first_word_after(c, seed_time);
    int wrong_to = first_word_after(c, restore_time);
    int upto = first_word_after(c, adc_end_time);
    int last_frame = -1;
    int complete;
    int windows;
    int agreeing;
    while (wrong_from < wrong_to && !got_word[c][wrong_from][24])
      wrong_from++;
    while (wrong_to < upto && !got_word[c][wrong_to][24])
      wrong_to++;
    if (wrong_from >= wrong_to) begin
      fail($sformatf("config_off, carrier %0d: no frame started while the seed was wrong", c));
      return;
    end
    check_fresh_lock(c, on_time, "config_off");
    check_frames(c, 0, wrong_from, last_frame, complete, "config_off, before the seed change");
    if (identify_frame(c, wrong_from, wrong_to - wrong_from, last_frame + 1, windows, agreeing) >= 0)
      fail($sformatf("config_off, carrier %0d: the frame of words %0d to %0d matches a transmitted frame with the wrong seed",
                     c, wrong_from, wrong_to - 1));
    check_frames(c, wrong_to, upto, last_frame, complete, "config_off, after the seed was restored");
    if (complete < 1)
      fail($sformatf("config_off, carrier %0d: no frame completed after the seed was restored", c));
    $display("config_off, carrier %0d: words %0d to %0d descrambled with the wrong seed, %0d frames complete after",
             c, wrong_from, wrong_to - 1, complete);
  endtask

  // The carrier that is on goes off as the last complete frame of the
  // model's stream ends: the write starts when eight of its words are still
  // to come. Every word up to then is the model's, and nothing follows once
  // the combiner has drained.
  task automatic run_frame_end_off();
    int c;
    int last_end = -1;
    int prefix;
    int quiet_from;
    realtime off_time;
    start_case(case_list, 1'b1, READY_ALWAYS, READY_ALWAYS);
    c = control_value[0] ? 0 : 1;
    for (int k = 0; k < expected_count[c]; k++) begin
      logic [31:0] word = expected_word(c, k);
      if (word[25])
        last_end = k;
    end
    if (last_end < 8)
      finish_run($sformatf("case %s has no complete frame on carrier %0d", case_list, c));
    wait (got_count[c] >= last_end - 7 || adc_line >= line_count);
    apb_write(CONTROL, control_value & ~(32'h1 << c));
    off_time = $realtime;
    wait_adc_end();

    prefix = exact_prefix(c);
    quiet_from = first_word_after(c, off_time + 1000 * core_period_ns);
    if (prefix < got_count[c])
      fail($sformatf("carrier %0d word %0d: %s, expected %s", c, prefix, word_text(got_word[c][prefix]),
                     prefix < expected_count[c] ? word_text(expected_word(c, prefix)) : "none"));
    if (got_count[c] > quiet_from)
      fail($sformatf("carrier %0d: %0d words delivered after the carrier went off and drained", c, got_count[c] - quiet_from));
    if (got_count[c] < last_end - 7)
      fail($sformatf("carrier %0d: %0d words delivered, %0d expected before the off", c, got_count[c], last_end - 7));
    check_frame_gaps(c);
    check_exact(1 - c);
    $display("carrier %0d went off with %0d of %0d words of its last frame delivered",
             c, got_count[c] < last_end + 1 ? got_count[c] : last_end + 1, last_end + 1);
  endtask

  // watchdog
  always @(posedge clk_apb)
    if (deadline > 0.0 && $realtime > deadline)
      finish_run($sformatf("watchdog: case %s did not end", case_name));

  initial begin
    string names [$];
    string rest;
    int comma;
    for (int b = 0; b < 4; b++) begin
      adc_i[b] = '0;
      adc_q[b] = '0;
    end
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    $timeformat(-9, 1, " ns", 0);
    ready_state[0] = 32'h2545_F491;
    ready_state[1] = 32'h9E37_79B9;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));

    rest = case_list;
    while (rest.len() > 0) begin
      comma = -1;
      for (int k = 0; k < rest.len() && comma < 0; k++)
        if (rest[k] == ",")
          comma = k;
      if (comma < 0) begin
        names.push_back(rest);
        rest = "";
      end
      else begin
        names.push_back(rest.substr(0, comma - 1));
        rest = rest.substr(comma + 1, rest.len() - 1);
      end
    end
    case_list = names[0];

    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_fec": run_reset_fec();
      "reset_apb": run_reset_apb();
      "carrier_cycle": run_carrier_cycle();
      "overflow": run_overflow();
      "dr7_config_off": run_config_off();
      "dr6_one_carrier": run_frame_end_off();
      "dr1_leads":
        foreach (names[k])
          run_exact(names[k], 1'b1);
      "dr2_late_lock", "tunnel_recovery", "false_sof":
        foreach (names[k])
          run_exact(names[k], 1'b0);
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run("");
  end

endmodule
