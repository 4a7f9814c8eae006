`timescale 1ns / 1ps

module demod_branch_tb;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_STROBES = 1 << 16;
  localparam int MAX_REPORTS = 1 << 10;
  localparam int RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 2000;
  localparam int REPORT_LIMIT = 8;
  localparam int PASSES = 3;
  localparam int SYMBOL_LATENCY = 21;
  localparam int HEADER_LATENCY = 15;
  localparam int FREQ_LATENCY = 18;

  real period_ns = 8.695;
  string case_name = "branch_qpsk";
  string folder;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic [16:0] cfg_nco_step = '0;
  logic [7:0] cfg_timing_gain = '0;
  logic [7:0] cfg_phase_gain = '0;
  logic [3:0] cfg_freq_shift = '0;
  logic [7:0] cfg_sof_threshold = '0;
  logic [17:0] cfg_scramble_seed = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;

  logic sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [15:0] sym_index;
  logic [2:0] sym_flags;
  logic [4:0] sym_weight;
  logic snr_valid;
  logic [11:0] snr_phase;
  logic sts_lock;
  logic sts_hdr_valid;
  logic [6:0] sts_pls;
  logic [15:0] sts_frame_len;
  logic [19:0] sts_freq;
  logic [3:0] scan_out;

  demod_branch dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .cfg_nco_step(cfg_nco_step),
    .cfg_timing_gain(cfg_timing_gain),
    .cfg_phase_gain(cfg_phase_gain),
    .cfg_freq_shift(cfg_freq_shift),
    .cfg_sof_threshold(cfg_sof_threshold),
    .cfg_scramble_seed(cfg_scramble_seed),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_index(sym_index),
    .sym_flags(sym_flags),
    .sym_weight(sym_weight),
    .snr_valid(snr_valid),
    .snr_phase(snr_phase),
    .sts_lock(sts_lock),
    .sts_hdr_valid(sts_hdr_valid),
    .sts_pls(sts_pls),
    .sts_frame_len(sts_frame_len),
    .sts_freq(sts_freq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  logic [31:0] meta [0:3];
  logic [19:0] cfg [0:5];
  logic [23:0] adc [0:MAX_SAMPLES-1];
  logic [63:0] sym_expected [0:MAX_STROBES-1];
  logic [31:0] hdr_expected [0:MAX_REPORTS-1];
  logic [23:0] snr_expected [0:MAX_REPORTS-1];
  logic [47:0] ontime [0:MAX_STROBES-1];
  logic [47:0] frm [0:MAX_STROBES-1];
  logic [83:0] port_expected [0:MAX_STROBES-1];

  int sample_count;
  int strobe_total;
  int sym_total;
  int hdr_total;
  int snr_total;

  // strobe cycle of the symbol behind every expected event, from the traces
  // of the model. Each kind of event leaves at a fixed latency after its
  // symbol's strobe, measured on its first event, which also tells which
  // later events come from samples beyond the end of adc.hex.
  int sym_strobe [0:MAX_STROBES-1];
  int hdr_strobe [0:MAX_REPORTS-1];
  int snr_strobe [0:MAX_REPORTS-1];
  int lock_strobe [0:MAX_REPORTS-1];
  bit lock_value [0:MAX_REPORTS-1];
  int lock_total;

  int errors = 0;
  int cycle = -1;
  bit running = 1'b0;
  int pass = 0;

  int sym_count;
  int hdr_count;
  int snr_count;
  int lock_count;
  int sym_latency = -1;
  int hdr_latency = -1;
  int snr_latency = -1;
  int lock_latency = -1;
  int last_sym_cycle;
  int pending_weight;
  logic lock_seen;

  // per-cycle expectations: events that have reached the ports so far
  int port_next;
  int freq_next;
  int hdr_next;
  int snr_next;
  int lock_next;
  int port_cycles;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH pass %0d cycle %0d: %s", pass, cycle, message);
    if (errors == REPORT_LIMIT)
      $display("further mismatches are counted but not printed");
  endtask

  task automatic finish_run(input string reason);
    if (reason != "")
      $display("%s", reason);
    $display("symbols %0d of %0d, header reports %0d of %0d, estimates %0d of %0d, lock changes %0d of %0d, %0d mismatches",
             sym_count, sym_total, hdr_count, hdr_total, snr_count, snr_total, lock_count, lock_total, errors);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      $display("BENCH FAIL");
      $finish;
    end
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    if (rst_core_n)
      cycle <= cycle + 1;

  // stimulus
  // the case runs three times. Each later pass follows a reset in
  // mid-traffic, one cycle later than the one before so that registers
  // meet it in other states, and must repeat the first pass event for event
  // and at the same latencies.
  initial begin
    void'($value$plusargs("case=%s", case_name));
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "cfg.hex"}, cfg);
    sample_count = meta[0];
    sym_total = meta[1];
    hdr_total = meta[2];
    snr_total = meta[3];
    if ($isunknown(meta[0]) || sample_count < 1 || sample_count > MAX_SAMPLES || sym_total > MAX_STROBES
        || hdr_total > MAX_REPORTS || snr_total > MAX_REPORTS) begin
      $display("case %s cannot be read", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    foreach (ontime[k])
      ontime[k] = '1;
    $readmemh({folder, "adc.hex"}, adc, 0, sample_count - 1);
    if (sym_total > 0)
      $readmemh({folder, "sym.hex"}, sym_expected, 0, sym_total - 1);
    if (hdr_total > 0)
      $readmemh({folder, "hdr.hex"}, hdr_expected, 0, hdr_total - 1);
    if (snr_total > 0)
      $readmemh({folder, "snr.hex"}, snr_expected, 0, snr_total - 1);
    $readmemh({folder, "ontime.hex"}, ontime);
    $readmemh({folder, "frm.hex"}, frm);
    index_strobes();
    if (strobe_total > 0)
      $readmemh({folder, "port.hex"}, port_expected, 0, strobe_total - 1);
    $display("case %s: %0d samples, %0d symbols, %0d header reports, %0d estimates, %0d lock changes",
             case_name, sample_count, sym_total, hdr_total, snr_total, lock_total);

    cfg_nco_step = cfg[0][16:0];
    cfg_timing_gain = cfg[1][7:0];
    cfg_phase_gain = cfg[2][7:0];
    cfg_freq_shift = cfg[3][3:0];
    cfg_sof_threshold = cfg[4][7:0];
    cfg_scramble_seed = cfg[5][17:0];

    for (pass = 1; pass <= PASSES; pass++) begin
      if (pass > 1) begin
        repeat (pass - 1) @(posedge clk_core);
        #(0.3 * period_ns);
        rst_core_n = 1'b0;
        running = 1'b0;
        cycle = -1;
      end
      sym_count = 0;
      hdr_count = 0;
      snr_count = 0;
      lock_count = 0;
      last_sym_cycle = -2;
      pending_weight = -1;
      lock_seen = 1'b0;
      port_next = 0;
      freq_next = 0;
      hdr_next = 0;
      snr_next = 0;
      lock_next = 0;
      port_cycles = 0;

      repeat (RESET_CYCLES) @(negedge clk_core);
      rst_core_n = 1'b1;
      running = 1'b1;
      for (int n = 0; n < sample_count; n++) begin
        adc_i = adc[n][23:12];
        adc_q = adc[n][11:0];
        @(negedge clk_core);
      end
      adc_i = '0;
      adc_q = '0;
      repeat (DRAIN_CYCLES) @(negedge clk_core);

      if (sym_count != sym_total)
        fail($sformatf("%0d symbols delivered, %0d expected", sym_count, sym_total));
      if (hdr_count != hdr_total)
        fail($sformatf("%0d header reports, %0d expected", hdr_count, hdr_total));
      if (snr_count != snr_total)
        fail($sformatf("%0d estimates, %0d expected", snr_count, snr_total));
      if (lock_count != lock_total)
        fail($sformatf("%0d changes of sts_lock, %0d expected", lock_count, lock_total));
      if (port_cycles != sample_count + HEADER_LATENCY)
        fail($sformatf("outputs compared in %0d cycles, %0d expected", port_cycles, sample_count + HEADER_LATENCY));
      $display("pass %0d: latencies %0d (symbols), %0d (header reports), %0d (estimates), %0d (lock), outputs compared in %0d cycles, %0d mismatches so far",
               pass, sym_latency, hdr_latency, snr_latency, lock_latency, port_cycles, errors);
    end
    finish_run("");
  end

  // watchdog
  initial begin
    #1;
    #(PASSES * (MAX_SAMPLES + DRAIN_CYCLES + 100) * period_ns);
    finish_run("watchdog: the run did not end");
  end

  // A header report follows the symbol of index 190, an estimate the
  // thirty-second symbol after a pilot block, and sts_lock changes with the
  // symbol after which the trace's locked bit changes.
  function automatic void index_strobes();
    int delivered = 0;
    int reports = 0;
    int estimates = 0;
    int last_pilot = -1;
    bit locked = 1'b0;
    lock_total = 0;
    strobe_total = 0;
    for (int k = 0; k < MAX_STROBES && ontime[k][47:24] < sample_count; k++) begin
      int strobe = int'(ontime[k][47:24]);
      strobe_total++;
      if (frm[k][21] && delivered < MAX_STROBES) begin
        sym_strobe[delivered] = strobe;
        delivered++;
      end
      if (frm[k][20] && frm[k][15:0] == 16'd190 && reports < MAX_REPORTS) begin
        hdr_strobe[reports] = strobe;
        reports++;
      end
      if (frm[k][21] && frm[k][18])
        last_pilot = k;
      else if (last_pilot >= 0 && k == last_pilot + 32 && estimates < MAX_REPORTS) begin
        snr_strobe[estimates] = strobe;
        estimates++;
      end
      if (frm[k][22] != locked && lock_total < MAX_REPORTS) begin
        locked = frm[k][22];
        lock_strobe[lock_total] = strobe;
        lock_value[lock_total] = locked;
        lock_total++;
      end
    end
    if (delivered != sym_total || reports != hdr_total || estimates != snr_total) begin
      $display("the traces of %s give %0d symbols, %0d header reports and %0d estimates, the case files %0d, %0d and %0d",
               case_name, delivered, reports, estimates, sym_total, hdr_total, snr_total);
      errors++;
    end
  endfunction

  // an event k of a kind with its strobe list: the first event of the
  // first pass sets the kind's latency, and every event must come at its
  // own strobe plus that latency. An event from samples beyond the end of
  // adc.hex is not in the case and is not checked.
  task automatic event_in_case(input string kind, input int k, input int total, input int strobe,
                               inout int latency, output bit in_case);
    if (latency < 0)
      latency = cycle - strobe;
    in_case = 1'b1;
    if (k >= total)
      in_case = cycle - latency < sample_count;
    else if (cycle - strobe != latency)
      fail($sformatf("%s %0d: %0d cycles after its strobe, the first came %0d after its own", kind, k, cycle - strobe, latency));
  endtask

  // output checks
  // outputs are sampled on the falling edge, half a cycle after the
  // registers that drive them have settled.
  always @(negedge clk_core) begin
    if (running) begin
      if ($isunknown({sym_valid, sts_hdr_valid, snr_valid, sts_lock}))
        fail($sformatf("unknown control output: sym_valid %b sts_hdr_valid %b snr_valid %b sts_lock %b",
                       sym_valid, sts_hdr_valid, snr_valid, sts_lock));
      if (sym_valid === 1'b1)
        check_symbol();
      if (sts_hdr_valid === 1'b1)
        check_header();
      if (snr_valid === 1'b1)
        check_estimate();
      if (sts_lock !== lock_seen)
        check_lock();
      if (cycle >= 0 && cycle - HEADER_LATENCY < sample_count)
        check_ports();
    end else if (rst_core_n === 1'b0) begin
      if ({sym_valid, sym_i, sym_q, sym_index, sym_flags, sym_weight, snr_valid, snr_phase,
           sts_lock, sts_hdr_valid, sts_pls, sts_frame_len, sts_freq} !== '0)
        fail("an output is not 0 in reset");
    end
  end

  // every output is compared in every cycle of the case, delivered or not.
  // Between its events an output holds what the last event left, and it is 0
  // until the first. An event reaches the ports at a fixed latency after the
  // strobe of its symbol.
  task automatic check_ports();
    logic [83:0] port_want;
    logic [19:0] freq_want;
    logic [31:0] hdr_want;
    logic [23:0] snr_want;
    bit valid_want;
    bit hdr_valid_want;
    bit snr_valid_want;
    bit lock_want;
    port_cycles++;

    while (port_next < strobe_total && int'(ontime[port_next][47:24]) + SYMBOL_LATENCY <= cycle)
      port_next++;
    while (freq_next < strobe_total && int'(ontime[freq_next][47:24]) + FREQ_LATENCY <= cycle)
      freq_next++;
    while (hdr_next < hdr_total && hdr_strobe[hdr_next] + HEADER_LATENCY <= cycle)
      hdr_next++;
    while (snr_next < snr_total && snr_strobe[snr_next] + SYMBOL_LATENCY <= cycle)
      snr_next++;
    while (lock_next < lock_total && lock_strobe[lock_next] + HEADER_LATENCY <= cycle)
      lock_next++;

    // symbol port
    port_want = port_next > 0 ? port_expected[port_next - 1] : '0;
    valid_want = port_next > 0 && port_want[44] && int'(ontime[port_next - 1][47:24]) + SYMBOL_LATENCY == cycle;
    if ({sym_valid, sym_index, sym_flags, sym_weight, sym_i, sym_q}
        !== {valid_want, port_want[63:48], port_want[42:40], port_want[36:32], port_want[23:0]})
      fail($sformatf("symbol port after on-time symbol %0d: valid %b index %0d flags %b weight %0d I %0d Q %0d, expected valid %b index %0d flags %b weight %0d I %0d Q %0d",
                     port_next - 1, sym_valid, sym_index, sym_flags, sym_weight, $signed(sym_i), $signed(sym_q),
                     valid_want, port_want[63:48], port_want[42:40], port_want[36:32],
                     $signed(port_want[23:12]), $signed(port_want[11:0])));

    // frequency word
    freq_want = freq_next > 0 ? port_expected[freq_next - 1][83:64] : '0;
    if (sts_freq !== freq_want)
      fail($sformatf("sts_freq %0d, expected %0d", $signed(sts_freq), $signed(freq_want)));

    // header report and lock
    hdr_want = hdr_next > 0 ? hdr_expected[hdr_next - 1] : '0;
    hdr_valid_want = hdr_next > 0 && hdr_strobe[hdr_next - 1] + HEADER_LATENCY == cycle;
    if ({sts_hdr_valid, sts_frame_len, sts_pls} !== {hdr_valid_want, hdr_want[31:16], hdr_want[6:0]})
      fail($sformatf("header port: valid %b L %0d PLS %b, expected valid %b L %0d PLS %b",
                     sts_hdr_valid, sts_frame_len, sts_pls, hdr_valid_want, hdr_want[31:16], hdr_want[6:0]));
    lock_want = lock_next > 0 && lock_value[lock_next - 1];
    if (sts_lock !== lock_want)
      fail($sformatf("sts_lock %b, expected %b", sts_lock, lock_want));

    // estimate
    snr_want = snr_next > 0 ? snr_expected[snr_next - 1] : '0;
    snr_valid_want = snr_next > 0 && snr_strobe[snr_next - 1] + SYMBOL_LATENCY == cycle;
    if ({snr_valid, snr_phase} !== {snr_valid_want, snr_want[11:0]})
      fail($sformatf("estimate port: valid %b phase %0d, expected valid %b phase %0d",
                     snr_valid, $signed(snr_phase), snr_valid_want, $signed(snr_want[11:0])));
  endtask

  task automatic check_symbol();
    bit in_case;
    logic [63:0] got;
    logic [63:0] want;
    got = {sym_index, 5'd0, sym_flags, 3'd0, sym_weight, 8'd0, sym_i, sym_q};

    if (cycle == last_sym_cycle + 1)
      fail("sym_valid high in two consecutive cycles");
    last_sym_cycle = cycle;

    event_in_case("symbol", sym_count, sym_total, sym_count < sym_total ? sym_strobe[sym_count] : 0, sym_latency, in_case);
    if (!in_case)
      return;
    if (sym_count >= sym_total) begin
      fail($sformatf("extra symbol: index %0d flags %b weight %0d I %0d Q %0d",
                     sym_index, sym_flags, sym_weight, $signed(sym_i), $signed(sym_q)));
      sym_count++;
      return;
    end

    want = sym_expected[sym_count];
    if (got !== want)
      fail($sformatf("symbol %0d: index %0d flags %b weight %0d I %0d Q %0d, expected index %0d flags %b weight %0d I %0d Q %0d",
                     sym_count, sym_index, sym_flags, sym_weight, $signed(sym_i), $signed(sym_q),
                     want[63:48], want[42:40], want[36:32], $signed(want[23:12]), $signed(want[11:0])));
    if (pending_weight >= 0 && sym_weight != pending_weight[4:0])
      fail($sformatf("symbol %0d: weight %0d, the last estimate announced %0d", sym_count, sym_weight, pending_weight));
    pending_weight = -1;
    sym_count++;
  endtask

  task automatic check_header();
    bit in_case;
    logic [31:0] got;
    logic [31:0] want;
    got = {sts_frame_len, 9'd0, sts_pls};
    event_in_case("header report", hdr_count, hdr_total, hdr_count < hdr_total ? hdr_strobe[hdr_count] : 0, hdr_latency, in_case);
    if (!in_case)
      return;
    if (hdr_count >= hdr_total) begin
      fail($sformatf("extra header report: L %0d PLS %b", sts_frame_len, sts_pls));
      hdr_count++;
      return;
    end
    want = hdr_expected[hdr_count];
    if (got !== want)
      fail($sformatf("header report %0d: L %0d PLS %b, expected L %0d PLS %b",
                     hdr_count, sts_frame_len, sts_pls, want[31:16], want[6:0]));
    hdr_count++;
  endtask

  task automatic check_estimate();
    bit in_case;
    logic [23:0] want;
    event_in_case("estimate", snr_count, snr_total, snr_count < snr_total ? snr_strobe[snr_count] : 0, snr_latency, in_case);
    if (!in_case)
      return;
    if (snr_count >= snr_total) begin
      fail($sformatf("extra estimate: phase %0d", $signed(snr_phase)));
      snr_count++;
      return;
    end
    want = snr_expected[snr_count];
    if (snr_phase !== want[11:0])
      fail($sformatf("estimate %0d: phase %0d, expected %0d", snr_count, $signed(snr_phase), $signed(want[11:0])));
    pending_weight = want[20:16];
    snr_count++;
  endtask

  task automatic check_lock();
    bit in_case;
    lock_seen = sts_lock;
    event_in_case("lock change", lock_count, lock_total, lock_count < lock_total ? lock_strobe[lock_count] : 0, lock_latency, in_case);
    if (!in_case)
      return;
    if (lock_count >= lock_total)
      fail($sformatf("extra change of sts_lock to %b", sts_lock));
    else if (sts_lock !== lock_value[lock_count])
      fail($sformatf("lock change %0d: sts_lock %b, expected %b", lock_count, sts_lock, lock_value[lock_count]));
    lock_count++;
  endtask

endmodule
