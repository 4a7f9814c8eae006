`timescale 1ns / 1ps

`include "align_control_registers.svh"

module top_case_tb;

  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_POINTS = 1 << 19;
  localparam int RTL_START = 21;
  localparam int CAPACITY = 514;
  localparam int MAX_GAPS = 8;

  // a fresh lock delivers no word for 190 symbols of two cycles, up to the header report
  localparam int FRESH_LOCK_CYCLES = 380;

  // a component is clean from this size and half the larger one, and quadrants are compared in windows of this many words
  localparam int CLEAN_LEVEL = 128;
  localparam int WINDOW = 360;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] DROP_COUNT = 12'h118;
  localparam logic [11:0] FRAME_COUNT = 12'h11C;
  localparam logic [31:0] ID_VALUE = 32'h5344_0001;

  real core_period_ns = 8.695;
  string test = "exact";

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
  logic [1:0] fec_ready = 2'b11;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  wire  [31:0] fec_data [2];
  wire  [1:0] fec_valid;
  wire  [19:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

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
    .fec0_ready  (fec_ready[0]),
    .fec1_data   (fec_data[1]),
    .fec1_valid  (fec_valid[1]),
    .fec1_ready  (fec_ready[1]),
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
  logic [47:0] frames_zero [0:MAX_FRAMES-1];
  logic [47:0] frames_one [0:MAX_FRAMES-1];
  logic [7:0] points_zero [0:MAX_POINTS-1];
  logic [7:0] points_one [0:MAX_POINTS-1];
  logic [31:0] meta [0:7];
  int point_base [2][MAX_FRAMES];
  int errors = 0;
  int received [2];
  int edge_count = -1;
  bit core_started = 1'b0;
  realtime adc_end_time = 0.0;
  int shift;
  logic [31:0] control_value = 32'd0;
  string case_dir;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("BENCH FAIL %0t %s", $realtime, text);
    end
    errors++;
  endtask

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

  // with now set the setup phase starts at once, for an access in the first cycle after a release
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output int waits, input bit now = 1'b0);
    if (!now) begin
      @(posedge clk_apb);
    end
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waits = -1;
    do begin
      @(posedge clk_apb);
      waits++;
    end while (!apb_pready);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic logic [11:0] carrier_register(input int c, input logic [11:0] register);
    return register + 12'(c * 12'h40);
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waits;
    apb_read(address, data, waits);
  endtask

  // the ADC count goes on through a later core reset, because the antennas keep receiving
  always @(posedge clk_core) begin
    if (rst_core_n || core_started) begin
      edge_count <= edge_count + 1;
    end
  end

  always @(negedge clk_core) begin
    int line;
    line = edge_count + 1 + shift;
    adc <= (rst_core_n && line >= 0 && line < meta[0]) ? samples[line] : '0;
  end

  // decoder side, with the xorshift of the top bench for a ready share of 85.2%
  int ready_mode [2];
  logic [31:0] ready_state [2];

  always @(negedge clk_fec) begin
    for (int c = 0; c < 2; c++) begin
      ready_state[c] = ready_state[c] ^ (ready_state[c] << 13);
      ready_state[c] = ready_state[c] ^ (ready_state[c] >> 17);
      ready_state[c] = ready_state[c] ^ (ready_state[c] << 5);
      fec_ready[c] = ready_mode[c] == READY_ALWAYS || (ready_mode[c] == READY_RANDOM && ready_state[c][7:0] < 8'd218);
    end
  end

  // words taken, with every word that differs from the model's counted for each carrier
  bit compare_exact = 1'b1;
  int differing [2] = '{0, 0};
  int first_differing [2] = '{-1, -1};
  realtime first_differing_time [2];
  logic [31:0] got_word [2][MAX_WORDS];
  realtime got_time [2][MAX_WORDS];
  int got_count [2];
  int firsts_seen [2];
  int words_since_first [2];

  always @(posedge clk_fec) begin
    for (int c = 0; c < 2; c++) begin
      // the model's words end with the case's samples, the partitions' symbols a little later
      if (compare_exact && fec_valid[c] && fec_ready[c] && received[c] < meta[1 + c]) begin
        logic [31:0] want;
        want = (received[c] >= meta[1 + c]) ? 32'hx : (c == 0) ? words_zero[received[c]] : words_one[received[c]];
        if (fec_data[c] !== want) begin
          if (first_differing[c] < 0) begin
            first_differing[c] = received[c];
            first_differing_time[c] = $realtime;
          end
          differing[c]++;
        end
        // the first ten differing words are shown, and the first of each carrier
        if (fec_data[c] !== want && (errors < 10 || differing[c] == 1)) begin
          $display("BENCH FAIL fec%0d word %0d: %h, expected %h", c, received[c], fec_data[c], want);
          errors++;
        end
        received[c]++;
      end
      if (fec_valid[c] && fec_ready[c] && got_count[c] < MAX_WORDS) begin
        got_word[c][got_count[c]] = fec_data[c];
        got_time[c][got_count[c]] = $realtime;
        got_count[c]++;
        words_since_first[c]++;
        if (fec_data[c][24]) begin
          firsts_seen[c]++;
          words_since_first[c] = 0;
        end
      end
    end
  end

  // decoder port rules: no word while a side is in reset, and a word shown stays until it is taken
  int fec_edges_in_core_reset = 0;
  bit head_waiting [2];
  logic [31:0] head_word [2];
  bit reset_since_edge = 1'b0;

  always @(negedge rst_core_n or negedge rst_fec_n) begin
    reset_since_edge = 1'b1;
  end

  always @(posedge clk_fec) begin
    if (!rst_core_n) begin
      fec_edges_in_core_reset++;
    end else begin
      fec_edges_in_core_reset = 0;
    end
    for (int c = 0; c < 2; c++) begin
      if (!rst_fec_n && fec_valid[c]) begin
        fail($sformatf("fec%0d_valid high while rst_fec_n is low", c));
      end
      if (fec_edges_in_core_reset > 3 && fec_valid[c]) begin
        fail($sformatf("fec%0d_valid high at clk_fec edge %0d of rst_core_n", c, fec_edges_in_core_reset));
      end
      if (head_waiting[c] && !reset_since_edge && rst_core_n && (fec_valid[c] !== 1'b1 || fec_data[c] !== head_word[c])) begin
        fail($sformatf("fec%0d word %h withdrawn or changed before it was taken", c, head_word[c]));
      end
      head_waiting[c] = rst_fec_n && fec_valid[c] && !fec_ready[c];
      head_word[c] = fec_data[c];
    end
    reset_since_edge = 1'b0;
  end

  // A carrier's combiner clock stays stopped while the carrier is off and drained, both resets are released and no
  // DROP_COUNT clear is in flight. The count of idle edges starts again at any change, so that the enable flop, the
  // gate's latch and the read side's return after rst_fec_n have settled before an edge counts as stray.
  localparam int SETTLE_EDGES = 16;
  int combiner_idle_edges [2] = '{0, 0};
  int combiner_quiet_edges [2] = '{0, 0};
  int combiner_stray_edges [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : combiner_watch
    always @(posedge clk_core) begin
      if (rst_core_n && rst_fec_n && dut.carrier[c].u_sequencer.clear && !dut.carrier[c].u_fifo.clearing) begin
        combiner_idle_edges[c]++;
      end else begin
        combiner_idle_edges[c] = 0;
      end
      if (combiner_idle_edges[c] > SETTLE_EDGES) begin
        combiner_quiet_edges[c]++;
      end
    end

    // The combiner clock runs from the edge after carrier_on is seen, which is also the edge at which the count
    // of idle edges starts again. Each edge is judged half a cycle later against the count of its own edge, so the
    // order of the two blocks at that edge does not matter.
    bit combiner_clocked = 1'b0;

    always @(posedge dut.clk_combiner[c]) begin
      combiner_clocked = 1'b1;
    end

    always @(negedge clk_core) begin
      if (combiner_clocked && combiner_idle_edges[c] > SETTLE_EDGES) begin
        if (combiner_stray_edges[c] == 0) begin
          fail($sformatf("carrier %0d: combiner clock runs while the carrier is off and idle", c));
        end
        combiner_stray_edges[c]++;
      end
      combiner_clocked = 1'b0;
    end
  end

  // counting intervals of each carrier's alignment control
  for (genvar c = 0; c < 2; c++) begin : interval_watch
    align_interval_monitor #(
      .LABEL (c == 0 ? "carrier0" : "carrier1")
    ) u_intervals (
      .clk             (dut.carrier[c].u_align.clk),
      .reset_n         (dut.carrier[c].u_align.reset_n),
      .cycle           (edge_count),
      .clear           (dut.carrier[c].u_align.clear),
      .earlier_kept    (dut.carrier[c].u_align.earlier_kept),
      .run_start       (dut.carrier[c].u_align.run_start),
      .run_start_from  (dut.carrier[c].u_align.run_start_from),
      .run_end         (dut.carrier[c].u_align.run_end),
      .run_end_until   (dut.carrier[c].u_align.run_end_until),
      .run_end_written (dut.carrier[c].u_align.run_end_written),
    .kick_now        (dut.carrier[c].u_align.kick_zero_b),
    .kick_until      (dut.carrier[c].u_align.written_zero_a),
    .kick_written    (dut.carrier[c].u_align.written_zero_valid_a),
    .kick_late       (dut.carrier[c].u_align.kicked),
    .same_start      ({dut.carrier[c].u_align.same_b, dut.carrier[c].u_align.same_a}),
    .same_from       ({dut.carrier[c].u_align.base_one, dut.carrier[c].u_align.base_zero}),
    .overwritten     (dut.carrier[c].u_align.overwritten),
      .started         (dut.carrier[c].u_align.started),
      .position        (dut.carrier[c].u_align.position),
      .read_request    (dut.carrier[c].u_align.read_request),
      .read_counts     (dut.carrier[c].u_align.read_counts)
    );
  end

  // symbol clock of each partition, one on-time interpolant a symbol
  wire [3:0] partition_symbol = {dut.u_branch3.ontime_valid, dut.u_branch2.ontime_valid, dut.u_branch1.ontime_valid,
                                 dut.u_branch0.ontime_valid};

  // Each carrier's alignment control runs behind its combiner gate. A copy on clk_core takes the same inputs,
  // and both leave reset equal, so any edge that the gate holds back from a register that would change shows as
  // a difference.
  int control_closed_edges [2] = '{0, 0};
  int enable_failures [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : control_watch
    align_control u_shadow (
      .clk              (clk_core),
      .reset_n          (dut.carrier[c].u_align.reset_n),
      .clear            (dut.carrier[c].u_align.clear),
      .running          (dut.carrier[c].u_align.running),
      .sym_valid        (dut.carrier[c].u_align.sym_valid),
      .sym_index        (dut.carrier[c].u_align.sym_index),
      .sym_flags        (dut.carrier[c].u_align.sym_flags),
      .sym_i            (dut.carrier[c].u_align.sym_i),
      .sym_q            (dut.carrier[c].u_align.sym_q),
      .sym_weight       (dut.carrier[c].u_align.sym_weight),
      .sts_lock         (dut.carrier[c].u_align.sts_lock),
      .sts_hdr_valid    (dut.carrier[c].u_align.sts_hdr_valid),
      .sts_pls          (dut.carrier[c].u_align.sts_pls),
      .sts_frame_len    (dut.carrier[c].u_align.sts_frame_len),
      .buffer_load      (),
      .buffer_load_slot (),
      .buffer_load_word (),
      .buffer_read      (),
      .buffer_read_slot (),
      .buffer_activity  (),
      .read_request     (),
      .read_issued      (),
      .read_counts      (),
      .read_frame       (),
      .member           (),
      .lock             (),
      .last_pls         (),
      .last_len         ()
    );

    bit clocked = 1'b0;

    always @(posedge dut.carrier[c].u_align.clk) begin
      clocked = 1'b1;
    end

    // compared from the core reset's release on, since the gate's latch may hold back the first edge in reset
    always @(negedge clk_core) begin
      string differing;
      differing = "";
      if (dut.carrier[c].u_align.reset_n) begin
        `ALIGN_FIRST_DIFFERENCE(dut.carrier[c].u_align, u_shadow, differing)
        if (!clocked) begin
          control_closed_edges[c]++;
        end
      end
      if (differing != "") begin
        if (enable_failures[c] < 5) begin
          $display("BENCH FAIL enable carrier %0d cycle %0d: %s differs from the ungated copy, edge %s", c, edge_count,
                   differing, clocked ? string'("passed") : string'("held"));
        end
        enable_failures[c]++;
      end
      clocked = 1'b0;
    end

    align_first_symbol_monitor #(
      .LABEL (c == 0 ? "carrier0" : "carrier1")
    ) u_firsts (
      .clk     (clk_core),
      .reset_n (dut.carrier[c].u_align.reset_n),
      .cycle   (edge_count),
      .clear   (dut.carrier[c].u_align.clear),
      .running (dut.carrier[c].u_align.running),
      .first   (dut.carrier[c].u_align.sym_valid & {dut.carrier[c].u_align.sym_flags[3],
                                                     dut.carrier[c].u_align.sym_flags[0]}),
      .symbol  (partition_symbol[2*c +: 2])
    );
  end

  always @(posedge clk_apb) begin
    if (!rst_apb_n && apb_pready) begin
      fail("apb_pready high while rst_apb_n is low");
    end
  end

  // FIFO writes, seen on the write clocks, with the closest pair in clk_core cycles
  int accepted [2];
  realtime last_push [2];
  real closest_pushes [2];

  task automatic note_push(input int c, input bit accept);
    if (accept) begin
      accepted[c]++;
    end
    if (last_push[c] > 0.0 && ($realtime - last_push[c]) / core_period_ns < closest_pushes[c]) begin
      closest_pushes[c] = ($realtime - last_push[c]) / core_period_ns;
    end
    last_push[c] = $realtime;
  endtask

  always @(posedge dut.clk_combiner[0]) begin
    if (dut.carrier[0].push) begin
      note_push(0, dut.carrier[0].u_fifo.accept);
    end
  end

  always @(posedge dut.clk_combiner[1]) begin
    if (dut.carrier[1].push) begin
      note_push(1, dut.carrier[1].u_fifo.accept);
    end
  end

  function automatic logic [31:0] expected_word(input int c, input int k);
    return c == 0 ? words_zero[k] : words_one[k];
  endfunction

  function automatic logic [47:0] frame_entry(input int c, input int j);
    return c == 0 ? frames_zero[j] : frames_one[j];
  endfunction

  function automatic int data_symbols(input int c, input int j);
    logic [47:0] entry = frame_entry(c, j);
    return int'(entry[47:32]);
  endfunction

  function automatic logic [7:0] point(input int c, input int k);
    return c == 0 ? points_zero[k] : points_one[k];
  endfunction

  function automatic int first_word_after(input int c, input realtime moment);
    int k = 0;
    while (k < got_count[c] && got_time[c][k] < moment) begin
      k++;
    end
    return k;
  endfunction

  function automatic int exact_prefix(input int c);
    int k = 0;
    while (k < got_count[c] && k < meta[1 + c] && got_word[c][k] === expected_word(c, k)) begin
      k++;
    end
    return k;
  endfunction

  function automatic int lasts_among(input int c, input int from, input int upto);
    int lasts = 0;
    for (int k = from; k < upto; k++) begin
      if (got_word[c][k][25]) begin
        lasts++;
      end
    end
    return lasts;
  endfunction

  // the model's word from which words k on match for length words, or -1
  function automatic int find_resume(input int c, input int k, input int from, input int length, input int upto);
    for (int resume = from; resume < meta[1 + c]; resume++) begin
      bit found = 1'b1;
      for (int offset = 0; offset < length && k + offset < upto && resume + offset < meta[1 + c]; offset++) begin
        if (got_word[c][k + offset] !== expected_word(c, resume + offset)) begin
          found = 1'b0;
          break;
        end
      end
      if (found) begin
        return resume;
      end
    end
    return -1;
  endfunction

  // From word from of carrier c on, the first word from which 32 words are the model's again, and by how many of the
  // model's words they stand behind there: words left out, or with a negative shift words added
  task automatic find_step(input int c, input int from, output int at, output int shift);
    at = -1;
    shift = 0;
    for (int k = from; k + 32 <= got_count[c] && at < 0; k++) begin
      for (int m = 0; m <= 64; m++) begin
        int s = (m % 2) ? (m + 1) / 2 : -(m / 2);
        bit same = 1'b1;
        if (k + s < 0 || k + s + 32 > meta[1 + c]) begin
          continue;
        end
        for (int i = 0; i < 32; i++) begin
          if (got_word[c][k + i] !== expected_word(c, k + s + i)) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          at = k;
          shift = s;
          break;
        end
      end
    end
  endtask

  // Delivered words are the model's with whole runs left out. A run ends where the next eight words match again,
  // so that a repeated word cannot end it early, or where one does when runs lie closer than that.
  task automatic find_gaps(input int c, input int upto, output int gaps, output int gap_at [MAX_GAPS],
                           output int gap_length [MAX_GAPS], output int matched);
    int k = 0;
    int p = 0;
    gaps = 0;
    while (k < upto && p < meta[1 + c]) begin
      if (got_word[c][k] === expected_word(c, p)) begin
        k++;
        p++;
      end else begin
        int resume = find_resume(c, k, p + 1, 8, upto);
        if (resume < 0) begin
          resume = find_resume(c, k, p + 1, 1, upto);
        end
        if (resume < 0) begin
          fail($sformatf("carrier %0d word %0d (%h) is not in the model's words after word %0d", c, k, got_word[c][k], p));
          break;
        end
        if (gaps < MAX_GAPS) begin
          gap_at[gaps] = k;
          gap_length[gaps] = resume - p;
        end
        gaps++;
        p = resume;
      end
    end
    matched = p;
  endtask

  // quadrant of a clean component against the transmitted point, after some quarter turns
  function automatic void compare_quadrant(input logic [31:0] word, input logic [7:0] sent, input int turns,
                                           inout int compared, inout int differing);
    int i = $signed(word[11:0]);
    int q = $signed(word[23:12]);
    int size_i;
    int size_q;
    int larger;
    for (int t = 0; t < turns; t++) begin
      int turned = -q;
      q = i;
      i = turned;
    end
    size_i = i < 0 ? -i : i;
    size_q = q < 0 ? -q : q;
    larger = size_i > size_q ? size_i : size_q;
    if (size_i >= CLEAN_LEVEL && 2 * size_i >= larger) begin
      compared++;
      if ((i < 0) != sent[7]) begin
        differing++;
      end
    end
    if (size_q >= CLEAN_LEVEL && 2 * size_q >= larger) begin
      compared++;
      if ((q < 0) != sent[6]) begin
        differing++;
      end
    end
  endfunction

  // Words start to start + length - 1 are transmitted frame j when MODCOD and size agree and at least half of the
  // windows agree in four fifths of their clean components at their best quarter turn. Until the first pilot
  // block of a fresh lock the symbols may stand turned.
  function automatic bit frame_matches(input int c, input int start, input int length, input int j);
    logic [47:0] entry = frame_entry(c, j);
    logic [31:0] first = got_word[c][start];
    int windows = 0;
    int agreeing = 0;
    if (first[30:26] != entry[6:2] || first[31] != entry[1] || length > int'(entry[47:32])) begin
      return 1'b0;
    end
    for (int offset = 0; offset < length; offset += WINDOW) begin
      int best_compared = 0;
      int best_differing = 0;
      for (int turns = 0; turns < 4; turns++) begin
        int compared = 0;
        int differing = 0;
        for (int k = offset; k < length && k < offset + WINDOW; k++) begin
          compare_quadrant(got_word[c][start + k], point(c, point_base[c][j] + k), turns, compared, differing);
        end
        if (turns == 0 || differing * best_compared < best_differing * compared) begin
          best_compared = compared;
          best_differing = differing;
        end
      end
      if (best_compared >= 64) begin
        windows++;
        if (best_differing * 5 <= best_compared) begin
          agreeing++;
        end
      end
    end
    return windows > 0 && agreeing * 2 >= windows;
  endfunction

  // words from..upto-1 split at their first flags, each a transmitted frame after last_frame, whole when it has
  // its last flag
  task automatic check_frames(input int c, input int from, input int upto, inout int last_frame, output int complete,
                              input string part);
    int k = from;
    complete = 0;
    while (k < upto) begin
      int start = k;
      int length;
      int j;
      bit closed;
      logic [31:0] first = got_word[c][k];
      if (!first[24]) begin
        fail($sformatf("%s, carrier %0d: word %0d (%h) outside any frame", part, c, k, first));
        while (k < upto && !got_word[c][k][24]) begin
          k++;
        end
        continue;
      end
      closed = first[25];
      k++;
      while (!closed && k < upto && !got_word[c][k][24]) begin
        if (got_word[c][k][31:26] != first[31:26]) begin
          fail($sformatf("%s, carrier %0d: word %0d (%h) changes the frame's MODCOD", part, c, k, got_word[c][k]));
        end
        closed = got_word[c][k][25];
        k++;
      end
      length = k - start;
      j = last_frame + 1;
      while (j < int'(meta[3 + c]) && !frame_matches(c, start, length, j)) begin
        j++;
      end
      if (j >= int'(meta[3 + c])) begin
        fail($sformatf("%s, carrier %0d: %0d words from word %0d match no transmitted frame after frame %0d", part, c,
                       length, start, last_frame));
        continue;
      end
      if (closed && length != data_symbols(c, j)) begin
        fail($sformatf("%s, carrier %0d: frame %0d ends after %0d words, it has %0d", part, c, j, length, data_symbols(c, j)));
      end
      if (closed) begin
        complete++;
      end
      last_frame = j;
    end
  endtask

  // the words after a restart are a fresh lock's: the first starts a frame, no sooner than a lock allows, and
  // whole frames follow
  task automatic check_fresh_lock(input int c, input int from, input realtime restart_time, input string part);
    int upto = first_word_after(c, adc_end_time);
    int last_frame = -1;
    int complete;
    if (from >= upto) begin
      fail($sformatf("%s, carrier %0d: no word after the restart", part, c));
      return;
    end
    if (!got_word[c][from][24]) begin
      fail($sformatf("%s, carrier %0d: first word after the restart (%h) starts no frame", part, c, got_word[c][from]));
    end
    if (got_time[c][from] < restart_time + FRESH_LOCK_CYCLES * core_period_ns) begin
      fail($sformatf("%s, carrier %0d: first word after the restart came %0.1f clk_core cycles after it", part, c,
                     (got_time[c][from] - restart_time) / core_period_ns));
    end
    check_frames(c, from, upto, last_frame, complete, part);
    if (complete < 1) begin
      fail($sformatf("%s, carrier %0d: no whole frame after the restart", part, c));
    end
    $display("FIGURE %s_carrier%0d_frames_after_restart %0d", part, c, complete);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== want) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
    end
  endtask

  // FRAME_COUNT counts the last words written since the core reset, which the decoder took unless a reset
  // cleared them
  task automatic check_frame_count(input int c, input int from, input int lost_lasts);
    logic [31:0] value;
    int lasts = lasts_among(c, from, got_count[c]);
    read_register(carrier_register(c, FRAME_COUNT), value);
    if (value < 32'(lasts) || value > 32'(lasts + lost_lasts)) begin
      fail($sformatf("carrier %0d: FRAME_COUNT %0d, %0d frames taken whole, %0d more may be lost", c, value, lasts, lost_lasts));
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // each carrier in the mask is a given number of words into its second frame or later
  task automatic wait_mid_frame(input logic [1:0] mask, input int words);
    while (!((!mask[0] || (firsts_seen[0] >= 2 && words_since_first[0] >= words))
             && (!mask[1] || (firsts_seen[1] >= 2 && words_since_first[1] >= words)))) begin
      @(posedge clk_fec);
    end
  endtask

  // the decoder of carrier c holds off until its FIFO drops words
  task automatic hold_until_full(input int c);
    logic [31:0] drops;
    ready_mode[c] = READY_HOLD;
    do begin
      wait_core_cycles(200);
      read_register(carrier_register(c, DROP_COUNT), drops);
    end while (drops == 0 && edge_count < meta[0]);
    if (drops == 0) begin
      fail($sformatf("the FIFO of carrier %0d never filled", c));
    end
  endtask

  task automatic wait_end();
    wait (edge_count >= meta[0]);
    adc_end_time = $realtime;
    wait_core_cycles(6000);
  endtask

  // lock loss of one branch of carrier 1 while its FIFO is full, then the decoder takes words again
  task automatic run_backlog_lock_loss();
    logic [31:0] value;
    logic [31:0] drops;
    int gaps;
    int gap_at [MAX_GAPS];
    int gap_length [MAX_GAPS];
    int matched;
    realtime loss_time;
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_HOLD;
    do begin
      read_register(STATUS, value);
    end while (value[3:2] != 2'b11 && edge_count < meta[0]);
    do begin
      read_register(STATUS, value);
    end while (value[3:2] == 2'b11 && edge_count < meta[0]);
    if (value[3:2] == 2'b11) begin
      fail("no branch of carrier 1 lost lock");
    end
    loss_time = $realtime;
    read_register(carrier_register(1, DROP_COUNT), drops);
    if (drops == 0) begin
      fail("the FIFO of carrier 1 was not full at the lock loss");
    end
    $display("FIGURE lock_loss_us %0.2f", loss_time / 1000.0);
    $display("FIGURE drops_at_lock_loss %0d", drops);
    ready_mode[1] = READY_RANDOM;

    wait_end();
    find_gaps(1, got_count[1], gaps, gap_at, gap_length, matched);
    read_register(carrier_register(1, DROP_COUNT), drops);
    if (gaps != 1 || gap_at[0] != CAPACITY || gap_length[0] != int'(drops)) begin
      fail($sformatf("carrier 1: %0d runs lost, the first after word %0d and %0d long, DROP_COUNT %0d", gaps, gap_at[0],
                     gap_length[0], drops));
    end
    if (matched != meta[2]) begin
      fail($sformatf("carrier 1: the words delivered end at word %0d of the model's %0d", matched, meta[2]));
    end
    if (exact_prefix(0) != meta[1]) begin
      fail($sformatf("carrier 0: words differ from the model from word %0d on", exact_prefix(0)));
    end
    expect_register(carrier_register(0, DROP_COUNT), 32'd0, "DROP_COUNT of carrier 0");
    check_frame_count(0, 0, 0);
    check_frame_count(1, 0, 0);
    if (gaps > 0) begin
      $display("FIGURE kept %0d", gap_at[0]);
      $display("FIGURE words_after_release %0d", got_count[1] - gap_at[0]);
    end
    $display("FIGURE dropped %0d", drops);
  endtask

  // Carrier 0 goes off with part of a FIFO's worth waiting and comes on again, and its decoder takes nothing until
  // the new lock's words have joined the old ones. Carrier 1 goes off with a full FIFO, so its DROP_COUNT is not 0.
  task automatic run_carrier_cycle();
    realtime on_time [2];
    logic [31:0] drops [2];
    logic [31:0] value;
    int held_from;
    int kept [2];
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;

    wait_mid_frame(2'b01, 700);
    ready_mode[0] = READY_HOLD;
    repeat (400) @(posedge clk_fec);
    held_from = got_count[0];
    apb_write(CONTROL, control_value & ~32'h1);
    wait_core_cycles(2000);
    if (fec_valid[0] !== 1'b1) begin
      fail("fec0_valid low while carrier 0 is off with words in its FIFO");
    end
    read_register(carrier_register(0, DROP_COUNT), drops[0]);
    kept[0] = accepted[0];
    apb_write(CONTROL, control_value);
    on_time[0] = $realtime;
    while (accepted[0] < kept[0] + 100 && edge_count < meta[0]) begin
      @(posedge clk_core);
    end
    $display("FIGURE carrier0_waiting_at_release old %0d new %0d", kept[0] - held_from, accepted[0] - kept[0]);
    ready_mode[0] = READY_RANDOM;

    wait_mid_frame(2'b10, 700);
    ready_mode[1] = READY_HOLD;
    @(negedge clk_fec);
    held_from = got_count[1];
    hold_until_full(1);
    apb_write(CONTROL, control_value & ~32'h2);
    wait_core_cycles(2000);
    read_register(carrier_register(1, DROP_COUNT), drops[1]);
    kept[1] = accepted[1];
    apb_write(CONTROL, control_value);
    on_time[1] = $realtime;
    wait_core_cycles(100);
    ready_mode[1] = READY_RANDOM;

    wait_end();

    // the old words first, all of them and as the model, then the new lock's
    if (exact_prefix(0) != kept[0]) begin
      fail($sformatf("carrier 0: %0d words as the model, %0d written before it came on again", exact_prefix(0), kept[0]));
    end
    check_fresh_lock(0, kept[0], on_time[0], "carrier_cycle");
    // the words dropped while full were the last before the off, so the old words are the model's up to them
    if (exact_prefix(1) != kept[1] || kept[1] != held_from + CAPACITY || drops[1] == 0) begin
      fail($sformatf("carrier 1: %0d words as the model, %0d written before it came on again, %0d taken before the hold",
                     exact_prefix(1), kept[1], held_from));
    end
    check_fresh_lock(1, kept[1], on_time[1], "carrier_cycle");
    for (int c = 0; c < 2; c++) begin
      read_register(carrier_register(c, DROP_COUNT), value);
      if (value != drops[c]) begin
        fail($sformatf("carrier %0d: DROP_COUNT %0d at the end, %0d while off", c, value, drops[c]));
      end
      check_frame_count(c, 0, 0);
    end
    $display("FIGURE carrier0_old_words %0d", kept[0]);
    $display("FIGURE carrier1_old_words %0d", kept[1]);
    $display("FIGURE carrier1_dropped %0d", drops[1]);
  endtask

  // rst_core_n in mid-traffic with words waiting, and the decoders ready through the release
  task automatic run_reset_core();
    realtime assert_time;
    realtime release_time;
    int taken [2];
    int taken_at_assertion [2];
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    wait_mid_frame(2'b11, 500);
    ready_mode[0] = READY_HOLD;
    ready_mode[1] = READY_HOLD;
    repeat (600) @(posedge clk_fec);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    @(posedge clk_core);
    #(0.37 * core_period_ns);
    rst_core_n = 1'b0;
    assert_time = $realtime;
    taken_at_assertion = got_count;

    wait_core_cycles(200);
    expect_register(carrier_register(0, DROP_COUNT), 32'd0, "DROP_COUNT in core reset");
    expect_register(carrier_register(1, FRAME_COUNT), 32'd0, "FRAME_COUNT in core reset");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_time = $realtime;
    taken = got_count;
    while ((got_count[0] == taken[0] || got_count[1] == taken[1]) && edge_count < meta[0]) begin
      @(posedge clk_fec);
    end
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;

    wait_end();
    for (int c = 0; c < 2; c++) begin
      int split = first_word_after(c, assert_time + 30.0);
      int restart = first_word_after(c, release_time);
      if (exact_prefix(c) < split) begin
        fail($sformatf("reset_core, carrier %0d: word %0d differs from the model before the reset", c, exact_prefix(c)));
      end
      check_fresh_lock(c, restart, release_time, "reset_core");
      expect_register(carrier_register(c, DROP_COUNT), 32'd0, "DROP_COUNT after core reset");
      check_frame_count(c, restart, 0);
      $display("FIGURE reset_core_carrier%0d_taken_after_assertion %0d", c, restart - taken_at_assertion[c]);
      if (restart < got_count[c]) begin
        $display("FIGURE reset_core_carrier%0d_first_word_after_release_cycles %0.1f", c,
                 (got_time[c][restart] - release_time) / core_period_ns);
      end
    end
  endtask

  // rst_fec_n in mid-traffic with words waiting, and the decoders ready through the release
  task automatic run_reset_fec();
    realtime assert_time;
    realtime release_time;
    logic [31:0] drops;
    int gaps;
    int gap_at [MAX_GAPS];
    int gap_length [MAX_GAPS];
    int matched;
    int taken [2];
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    wait_mid_frame(2'b11, 500);
    ready_mode[0] = READY_HOLD;
    ready_mode[1] = READY_HOLD;
    repeat (600) @(posedge clk_fec);
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    repeat (20) @(posedge clk_fec);
    #3.1;
    rst_fec_n = 1'b0;
    assert_time = $realtime;
    taken = got_count;
    repeat (1500) @(posedge clk_fec);
    @(negedge clk_fec);
    rst_fec_n = 1'b1;
    release_time = $realtime;
    wait (got_count[0] > taken[0] && got_count[1] > taken[1]);
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;

    wait_end();
    for (int c = 0; c < 2; c++) begin
      int lost_lasts = 0;
      find_gaps(c, got_count[c], gaps, gap_at, gap_length, matched);
      read_register(carrier_register(c, DROP_COUNT), drops);
      if (gaps != 1 || gap_at[0] != taken[c] || matched != meta[1 + c]) begin
        fail($sformatf("reset_fec, carrier %0d: %0d runs lost, the first after word %0d, words end at %0d of %0d", c,
                       gaps, gap_at[0], matched, meta[1 + c]));
      end else begin
        if (drops == 0 || gap_length[0] < int'(drops) || gap_length[0] > int'(drops) + CAPACITY) begin
          fail($sformatf("reset_fec, carrier %0d: %0d words lost, DROP_COUNT %0d", c, gap_length[0], drops));
        end
        for (int k = taken[c]; k < taken[c] + gap_length[0]; k++) begin
          if (expected_word(c, k) & 32'h0200_0000) begin
            lost_lasts++;
          end
        end
        check_frame_count(c, 0, lost_lasts);
        $display("FIGURE reset_fec_carrier%0d_lost_in_fifo %0d", c, gap_length[0] - drops);
        $display("FIGURE reset_fec_carrier%0d_dropped %0d", c, drops);
        $display("FIGURE reset_fec_carrier%0d_first_word_after_release_ns %0.1f", c, got_time[c][taken[c]] - release_time);
      end
    end
  endtask

  // rst_apb_n in mid-traffic with carrier 0's FIFO part full and carrier 1's full: both carriers stop, the
  // FIFOs keep their words for the decoders, and the counts of the core stay
  task automatic run_reset_apb();
    logic [31:0] value;
    logic [31:0] drops [2];
    int waits;
    int held_from;
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    wait_mid_frame(2'b11, 500);
    ready_mode[1] = READY_HOLD;
    @(negedge clk_fec);
    held_from = got_count[1];
    hold_until_full(1);
    ready_mode[0] = READY_HOLD;
    repeat (600) @(posedge clk_fec);
    @(posedge clk_apb);
    #7.7;
    rst_apb_n = 1'b0;
    repeat (20) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_read(ID, value, waits, 1'b1);
    if (value !== ID_VALUE || waits > 3) begin
      fail($sformatf("ID read in the first cycle after rst_apb_n: %h after %0d wait states", value, waits));
    end
    wait_core_cycles(1000);
    expect_register(STATUS, 32'd0, "STATUS after rst_apb_n");
    for (int c = 0; c < 2; c++) begin
      read_register(carrier_register(c, DROP_COUNT), drops[c]);
    end
    if (drops[1] == 0) begin
      fail("DROP_COUNT of carrier 1 cleared by rst_apb_n");
    end
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;

    wait_end();
    if (exact_prefix(0) != got_count[0] || got_count[0] != accepted[0] || drops[0] != 0) begin
      fail($sformatf("carrier 0: %0d words taken, %0d as the model, %0d written, DROP_COUNT %0d", got_count[0],
                     exact_prefix(0), accepted[0], drops[0]));
    end
    if (exact_prefix(1) != got_count[1] || got_count[1] != accepted[1] || got_count[1] != held_from + CAPACITY) begin
      fail($sformatf("carrier 1: %0d words taken, %0d as the model, %0d written, %0d taken before the hold", got_count[1],
                     exact_prefix(1), accepted[1], held_from));
    end
    for (int c = 0; c < 2; c++) begin
      read_register(carrier_register(c, DROP_COUNT), value);
      if (value != drops[c]) begin
        fail($sformatf("carrier %0d: DROP_COUNT %0d at the end, %0d after rst_apb_n", c, value, drops[c]));
      end
      check_frame_count(c, 0, 0);
    end
    $display("FIGURE reset_apb_carrier0_words %0d", got_count[0]);
    $display("FIGURE reset_apb_carrier1_words %0d", got_count[1]);
    $display("FIGURE reset_apb_carrier1_dropped %0d", drops[1]);
  endtask

  initial begin
    received[0] = 0;
    received[1] = 0;
    got_count = '{0, 0};
    firsts_seen = '{0, 0};
    words_since_first = '{0, 0};
    accepted = '{0, 0};
    last_push = '{0.0, 0.0};
    closest_pushes = '{1.0e9, 1.0e9};
    ready_mode = '{READY_ALWAYS, READY_ALWAYS};
    ready_state = '{32'h2545_F491, 32'h9E37_79B9};
    void'($value$plusargs("test=%s", test));
    compare_exact = test == "exact";
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no case");
      $finish;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/adc.hex"}, samples);
    $readmemh({case_dir, "/cfg.hex"}, writes);
    $readmemh({case_dir, "/fec0.hex"}, words_zero);
    $readmemh({case_dir, "/fec1.hex"}, words_one);
    if (!compare_exact) begin
      $readmemh({case_dir, "/frames0.hex"}, frames_zero, 0, meta[3] - 1);
      $readmemh({case_dir, "/frames1.hex"}, frames_one, 0, meta[4] - 1);
      $readmemh({case_dir, "/points0.hex"}, points_zero, 0, meta[5] - 1);
      $readmemh({case_dir, "/points1.hex"}, points_one, 0, meta[6] - 1);
      for (int c = 0; c < 2; c++) begin
        int base;
        base = 0;
        for (int j = 0; j < meta[3 + c]; j++) begin
          point_base[c][j] = base;
          base += data_symbols(c, j);
        end
      end
    end
    // the partitions take line D_START as their sample 0, whatever the start delay of the RTL
    shift = meta[7] - RTL_START;

    repeat (3) @(posedge clk_apb);
    rst_apb_n <= 1'b1;
    rst_fec_n <= 1'b1;
    repeat (3) @(posedge clk_apb);
    for (int k = 0; k < 64 && writes[k] !== 44'bx; k++) begin
      apb_write(writes[k][43:32], writes[k][31:0]);
      if (writes[k][43:32] == CONTROL) begin
        control_value = writes[k][31:0];
      end
    end
    repeat (4) @(posedge clk_apb);
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    core_started = 1'b1;

    case (test)
      "exact": begin
        repeat (meta[0] + 3000) @(posedge clk_core);
        $display("fec words %0d of %0d and %0d of %0d", received[0], meta[1], received[1], meta[2]);
        for (int c = 0; c < 2; c++) begin
          if (differing[c] > 0) begin
            int at;
            int shift;
            find_step(c, first_differing[c], at, shift);
            $display("FIGURE fec%0d words_differing %0d from word %0d at %0.1f ns", c, differing[c], first_differing[c],
                     first_differing_time[c]);
            if (at < 0) begin
              $display("FIGURE fec%0d words_in_step_again never", c);
            end else begin
              $display("FIGURE fec%0d words_in_step_again from word %0d, shifted by %0d", c, at, shift);
            end
          end
        end
        if (received[0] != meta[1] || received[1] != meta[2]) begin
          $display("BENCH FAIL counts differ");
          errors++;
        end
      end
      "backlog_lock_loss": run_backlog_lock_loss();
      "carrier_cycle": run_carrier_cycle();
      "reset_core": run_reset_core();
      "reset_fec": run_reset_fec();
      "reset_apb": run_reset_apb();
      default: fail({"unknown test ", test});
    endcase

    // the combiner reads on alternate cycles, so no two FIFO writes of a carrier are closer than two cycles
    for (int c = 0; c < 2; c++) begin
      if (closest_pushes[c] < 1.5) begin
        fail($sformatf("carrier %0d: two FIFO writes %0.1f clk_core cycles apart", c, closest_pushes[c]));
      end
    end
    if (!compare_exact) begin
      $display("FIGURE closest_writes_cycles %0.1f %0.1f", closest_pushes[0], closest_pushes[1]);
      for (int c = 0; c < 2; c++) begin
        $display("FIGURE carrier%0d_combiner_idle_cycles %0d clock_edges %0d", c, combiner_quiet_edges[c],
                 combiner_stray_edges[c]);
      end
    end

    // both tests turn each carrier off for far longer than the settling time
    for (int c = 0; c < 2; c++) begin
      $display("FIGURE carrier%0d_control_closed_edges %0d differing_cycles %0d", c, control_closed_edges[c],
               enable_failures[c]);
      if ((test == "carrier_cycle" || test == "reset_apb") && combiner_quiet_edges[c] == 0) begin
        fail($sformatf("carrier %0d was never off and idle", c));
      end
      if ((test == "carrier_cycle" || test == "reset_apb") && control_closed_edges[c] == 0) begin
        fail($sformatf("carrier %0d: the alignment control's clock never stopped", c));
      end
    end
    begin
      int failures [2];
      int most [2];
      int spaced [2];
      interval_watch[0].u_intervals.summary(failures[0], most);
      interval_watch[1].u_intervals.summary(failures[1], most);
      control_watch[0].u_firsts.summary(spaced[0]);
      control_watch[1].u_firsts.summary(spaced[1]);
      errors += failures[0] + failures[1] + spaced[0] + spaced[1] + enable_failures[0] + enable_failures[1];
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
