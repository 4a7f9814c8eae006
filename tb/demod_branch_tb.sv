`timescale 1ns / 1ps

module demod_branch_tb;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_STROBES = 1 << 16;
  localparam int MAX_REPORTS = 1 << 10;
  localparam int RESET_CYCLES = 6;
  localparam int DRAIN_CYCLES = 2000;
  localparam int REPORT_LIMIT = 8;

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

  int sample_count;
  int sym_total;
  int hdr_total;
  int snr_total;

  // Strobe cycle of every delivered symbol, and of the symbols that trigger
  // the first header report and the first estimate. The output latency
  // measured on the first event of each kind tells which later events come
  // from samples beyond the end of adc.hex, which the model never saw.
  int strobe_of_symbol [0:MAX_STROBES-1];
  int first_hdr_strobe;
  int first_snr_strobe;

  int errors = 0;
  int cycle = -1;
  bit running = 1'b0;

  int sym_count = 0;
  int hdr_count = 0;
  int snr_count = 0;
  int sym_latency = 0;
  int hdr_latency = 0;
  int snr_latency = 0;
  int last_sym_cycle = -2;
  int pending_weight = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors == REPORT_LIMIT)
      $display("further mismatches are counted but not printed");
  endtask

  task automatic finish_run(input string reason);
    if (reason != "")
      $display("%s", reason);
    $display("symbols %0d of %0d, header reports %0d of %0d, estimates %0d of %0d, latency %0d cycles, %0d mismatches",
             sym_count, sym_total, hdr_count, hdr_total, snr_count, snr_total, sym_latency, errors);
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
    $display("case %s: %0d samples, %0d symbols, %0d header reports, %0d estimates",
             case_name, sample_count, sym_total, hdr_total, snr_total);

    cfg_nco_step = cfg[0][16:0];
    cfg_timing_gain = cfg[1][7:0];
    cfg_phase_gain = cfg[2][7:0];
    cfg_freq_shift = cfg[3][3:0];
    cfg_sof_threshold = cfg[4][7:0];
    cfg_scramble_seed = cfg[5][17:0];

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
    finish_run("");
  end

  // watchdog
  initial begin
    #1;
    #((MAX_SAMPLES + DRAIN_CYCLES + 100) * period_ns);
    finish_run("watchdog: the run did not end");
  end

  function automatic void index_strobes();
    int delivered = 0;
    int last_pilot = -1;
    first_hdr_strobe = -1;
    first_snr_strobe = -1;
    for (int k = 0; k < MAX_STROBES && ontime[k][47:24] < sample_count; k++) begin
      if (frm[k][21]) begin
        strobe_of_symbol[delivered] = ontime[k][47:24];
        delivered++;
      end
      if (first_hdr_strobe < 0 && frm[k][20] && frm[k][15:0] == 16'd190)
        first_hdr_strobe = ontime[k][47:24];
      if (frm[k][21] && frm[k][18])
        last_pilot = k;
      else if (first_snr_strobe < 0 && last_pilot >= 0 && k == last_pilot + 32)
        first_snr_strobe = ontime[k][47:24];
    end
    if (delivered != sym_total)
      $display("note: the trace of %s marks %0d symbols delivered, sym.hex holds %0d", case_name, delivered, sym_total);
  endfunction

  // output checks
  // Outputs are sampled on the falling edge, half a cycle after the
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
    end
  end

  task automatic check_symbol();
    logic [63:0] got;
    logic [63:0] want;
    int strobe;
    got = {sym_index, 5'd0, sym_flags, 3'd0, sym_weight, 8'd0, sym_i, sym_q};

    if (cycle == last_sym_cycle + 1)
      fail("sym_valid high in two consecutive cycles");
    last_sym_cycle = cycle;

    if (sym_count == 0)
      sym_latency = cycle - strobe_of_symbol[0];
    if (cycle - sym_latency >= sample_count)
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
    strobe = strobe_of_symbol[sym_count];
    if (cycle - strobe != sym_latency)
      fail($sformatf("symbol %0d: %0d cycles after its strobe, the first symbol came %0d after its own",
                     sym_count, cycle - strobe, sym_latency));
    if (pending_weight >= 0 && sym_weight != pending_weight[4:0])
      fail($sformatf("symbol %0d: weight %0d, the last estimate announced %0d", sym_count, sym_weight, pending_weight));
    pending_weight = -1;
    sym_count++;
  endtask

  task automatic check_header();
    logic [31:0] got;
    logic [31:0] want;
    got = {sts_frame_len, 9'd0, sts_pls};
    if (hdr_count == 0)
      hdr_latency = cycle - first_hdr_strobe;
    if (cycle - hdr_latency >= sample_count)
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
    logic [23:0] want;
    if (snr_count == 0)
      snr_latency = cycle - first_snr_strobe;
    if (cycle - snr_latency >= sample_count)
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

endmodule
