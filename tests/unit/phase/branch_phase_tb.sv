`timescale 1ns / 1ps

module branch_phase_tb;

    localparam int MAX_SYMBOLS = 1 << 17;
    localparam int LATENCY = 6;
    localparam int START = 2;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [7:0]  cfg_phase_gain = 8'd0;
    logic [3:0]  cfg_freq_shift = 4'd0;
    logic [17:0] cfg_scramble_seed = 18'd0;
    logic        frm_valid = 1'b0;
    logic [11:0] frm_i = 12'd0;
    logic [11:0] frm_q = 12'd0;
    logic        frm_deliver = 1'b0;
    logic [15:0] frm_index = 16'd0;
    logic        frm_first = 1'b0;
    logic        frm_last = 1'b0;
    logic        frm_pilot = 1'b0;

    logic        sym_valid;
    logic [11:0] sym_i;
    logic [11:0] sym_q;
    logic [15:0] sym_index;
    logic [2:0]  sym_flags;
    logic [4:0]  sym_weight;
    logic        snr_valid;
    logic [11:0] snr_phase;
    logic [19:0] sts_freq;

    branch_phase u_phase (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_phase_gain    (cfg_phase_gain),
        .cfg_freq_shift    (cfg_freq_shift),
        .cfg_scramble_seed (cfg_scramble_seed),
        .frm_valid         (frm_valid),
        .frm_i             (frm_i),
        .frm_q             (frm_q),
        .frm_deliver       (frm_deliver),
        .frm_index         (frm_index),
        .frm_first         (frm_first),
        .frm_last          (frm_last),
        .frm_pilot         (frm_pilot),
        .sym_valid         (sym_valid),
        .sym_i             (sym_i),
        .sym_q             (sym_q),
        .sym_index         (sym_index),
        .sym_flags         (sym_flags),
        .sym_weight        (sym_weight),
        .snr_valid         (snr_valid),
        .snr_phase         (snr_phase),
        .sts_freq          (sts_freq)
    );

    always #4.3475 clk_core = !clk_core;

    // case files
    localparam logic [47:0] UNUSED = '1;

    logic [47:0] frm [0:MAX_SYMBOLS - 1];
    logic [47:0] ontime [0:MAX_SYMBOLS - 1];
    logic [63:0] sym_expected [0:MAX_SYMBOLS - 1];
    logic [23:0] snr_expected [0:1023];
    logic [19:0] freq_expected [0:MAX_SYMBOLS - 1];
    logic [19:0] cfg [0:5];
    logic [31:0] meta [0:3];

    string case_dir;
    int    symbol_count;
    int    delivered_count;
    int    snr_count;
    int    restart_symbols;
    bit    check_freq;

    int cycle;
    bit running;
    int entered;
    int delivered_in;
    int delivered_seen;
    int snr_seen;
    int errors;
    int checks;
    int drive_cycle [0:MAX_SYMBOLS - 1];

    task automatic fail(input string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endtask

    // symbols as the frame tracker hands them over, at their cycles
    always @(posedge clk_core) begin
        if (running) begin
            frm_valid <= 1'b0;
            if (entered < symbol_count && int'(frm[entered][47:24]) + START == cycle + 1) begin
                frm_valid <= 1'b1;
                frm_deliver <= frm[entered][21];
                frm_pilot <= frm[entered][18];
                frm_last <= frm[entered][17];
                frm_first <= frm[entered][16];
                frm_index <= frm[entered][15:0];
                frm_i <= ontime[entered][23:12];
                frm_q <= ontime[entered][11:0];
                if (frm[entered][21]) begin
                    drive_cycle[delivered_in] = cycle + 1;
                    delivered_in <= delivered_in + 1;
                end
                entered <= entered + 1;
            end
            cycle <= cycle + 1;
        end
    end

    // frequency word in force for the advance of each symbol
    // the advance is formed in the cycle after the symbol is driven
    bit freq_check;
    int freq_symbol;

    always @(posedge clk_core) begin
        freq_check <= running && frm_valid;
        freq_symbol <= entered - 1;
        if (running && freq_check && check_freq) begin
            checks++;
            if (sts_freq != freq_expected[freq_symbol])
                fail($sformatf("symbol %0d advances by %05x, expected %05x", freq_symbol, sts_freq, freq_expected[freq_symbol]));
        end
    end

    // symbol port and estimates, in order
    logic [63:0] expected;

    always @(posedge clk_core) begin
        if (running && sym_valid) begin
            checks++;
            if (delivered_seen >= delivered_count) begin
                fail($sformatf("extra symbol, index %0d", sym_index));
            end else begin
                expected = sym_expected[delivered_seen];
                if (cycle != drive_cycle[delivered_seen] + LATENCY)
                    fail($sformatf("delivered symbol %0d leaves in cycle %0d, driven in %0d", delivered_seen, cycle, drive_cycle[delivered_seen]));
                if ({sym_index, sym_flags, sym_weight} != {expected[63:48], expected[42:40], expected[36:32]})
                    fail($sformatf("delivered symbol %0d has index %0d, flags %0d, weight %0d, expected %0d, %0d, %0d", delivered_seen, sym_index, sym_flags, sym_weight, expected[63:48], expected[42:40], expected[36:32]));
                if ({sym_i, sym_q} != expected[23:0])
                    fail($sformatf("delivered symbol %0d (index %0d) is %03x %03x, expected %03x %03x", delivered_seen, sym_index, sym_i, sym_q, expected[23:12], expected[11:0]));
            end
            delivered_seen++;
        end
        if (running && snr_valid) begin
            checks++;
            if (snr_seen >= snr_count) begin
                fail("extra estimate");
            end else begin
                if (sym_weight != snr_expected[snr_seen][20:16])
                    fail($sformatf("estimate %0d has weight %0d, expected %0d", snr_seen, sym_weight, snr_expected[snr_seen][20:16]));
                if (snr_phase != snr_expected[snr_seen][11:0])
                    fail($sformatf("estimate %0d has phase %03x, expected %03x", snr_seen, snr_phase, snr_expected[snr_seen][11:0]));
            end
            snr_seen++;
        end
    end

    task automatic run_case(input int cycles);
        rst_core_n = 1'b0;
        frm_valid = 1'b0;
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        cycle = 0;
        entered = 0;
        delivered_in = 0;
        delivered_seen = 0;
        snr_seen = 0;
        @(posedge clk_core);
        running <= 1'b1;
        repeat (cycles) @(posedge clk_core);
        running <= 1'b0;
        @(negedge clk_core);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("BENCH FAIL: no +case=DIR given");
            $finish;
        end
        if (!$value$plusargs("restart=%d", restart_symbols))
            restart_symbols = 0;
        check_freq = $test$plusargs("freq");
        for (int k = 0; k < MAX_SYMBOLS; k++)
            frm[k] = UNUSED;
        $readmemh({case_dir, "/meta.hex"}, meta);
        $readmemh({case_dir, "/cfg.hex"}, cfg);
        $readmemh({case_dir, "/frm.hex"}, frm);
        $readmemh({case_dir, "/ontime.hex"}, ontime);
        $readmemh({case_dir, "/sym.hex"}, sym_expected);
        delivered_count = int'(meta[1]);
        snr_count = int'(meta[3]);
        if (snr_count > 0)
            $readmemh({case_dir, "/snr.hex"}, snr_expected);
        if (check_freq)
            $readmemh({case_dir, "/freq.hex"}, freq_expected);
        symbol_count = 0;
        while (symbol_count < MAX_SYMBOLS && frm[symbol_count] != UNUSED)
            symbol_count++;
        cfg_phase_gain = cfg[2][7:0];
        cfg_freq_shift = cfg[3][3:0];
        cfg_scramble_seed = cfg[5][17:0];
        errors = 0;
        checks = 0;

        // part of the case, a reset in mid-traffic, then the whole case
        if (restart_symbols > 0) begin
            run_case(int'(frm[restart_symbols][47:24]) + START);
            #1.3;
        end
        run_case(int'(frm[symbol_count - 1][47:24]) + START + LATENCY + 4);

        if (delivered_seen != delivered_count)
            fail($sformatf("%0d symbols delivered, expected %0d", delivered_seen, delivered_count));
        if (snr_seen != snr_count)
            fail($sformatf("%0d estimates, expected %0d", snr_seen, snr_count));
        if (delivered_count == 0)
            fail("case delivers no symbols");
        $display("%0d symbols entered, %0d delivered, %0d estimates, %0d checks, %0d errors", entered, delivered_seen, snr_seen, checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
