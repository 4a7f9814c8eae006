`timescale 1ns / 1ps

module correlator_reset_tb #(
    parameter int LAGS = 26
);

    localparam int MAX_SYMBOLS = 1 << 16;
    localparam int MAX_HEADERS = 64;
    localparam int LATENCY = 8;
    localparam int ROUNDS = 6;

    logic        clk_core = 1'b0;
    logic        clock_running = 1'b1;
    logic        rst_core_n = 1'b0;
    logic        ontime_valid = 1'b0;
    logic [11:0] ontime_i = 12'd0;
    logic [11:0] ontime_q = 12'd0;
    logic [7:0]  cfg_sof_threshold = 8'd0;

    logic        frm_valid;
    logic [11:0] frm_i;
    logic [11:0] frm_q;
    logic        frm_deliver;
    logic [15:0] frm_index;
    logic        frm_first;
    logic        frm_last;
    logic        frm_pilot;
    logic        hdr_valid;
    logic [6:0]  hdr_pls;
    logic [15:0] hdr_len;
    logic        trk_lock;
    logic        strobe_slip;

    // the mid-point inputs stay at 0, so at 52 lanes the mid-point lanes
    // never hit and the case files of 26 lanes hold
    branch_correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .ontime_valid      (ontime_valid),
        .ontime_i          (ontime_i),
        .ontime_q          (ontime_q),
        .mid_valid         (1'b0),
        .mid_i             (12'd0),
        .mid_q             (12'd0),
        .cfg_sof_threshold (cfg_sof_threshold),
        .frm_valid         (frm_valid),
        .frm_i             (frm_i),
        .frm_q             (frm_q),
        .frm_deliver       (frm_deliver),
        .frm_index         (frm_index),
        .frm_first         (frm_first),
        .frm_last          (frm_last),
        .frm_pilot         (frm_pilot),
        .hdr_valid         (hdr_valid),
        .hdr_pls           (hdr_pls),
        .hdr_len           (hdr_len),
        .trk_lock          (trk_lock),
        .strobe_slip       (strobe_slip)
    );

    // a stopped clock rests low, as behind a closed clock gate
    always begin
        #4.347;
        if (clock_running || clk_core)
            clk_core = !clk_core;
    end

    logic [47:0] ontime [MAX_SYMBOLS];
    logic [47:0] frame [MAX_SYMBOLS];
    logic [31:0] header [MAX_HEADERS];
    logic [19:0] config_words [6];
    logic [31:0] meta [4];

    string case_dir;
    int headers;
    int passed = 0;
    int failed = 0;

    task automatic expect_true(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20)
                $display("FAIL %s", what);
        end
    endtask

    task automatic expect_quiet(input string when);
        expect_true({frm_valid, frm_i, frm_q, frm_deliver, frm_index, frm_first, frm_last, frm_pilot, hdr_valid,
                     hdr_pls, hdr_len, trk_lock, strobe_slip} == '0,
                    $sformatf("reset %0d, %s: outputs not 0 (frm_valid %b, frm_index %0d, hdr_valid %b, trk_lock %b)",
                              restarts, when, frm_valid, frm_index, hdr_valid, trk_lock));
    endtask

    longint cycle = 0;
    longint strobe_cycle [MAX_SYMBOLS];
    int sent = 0;
    int received = 0;
    int reported = 0;
    int restarts = 0;
    bit halt = 1'b0;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // symbols since the last reset against the case, which also starts from reset
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            received <= 0;
            reported <= 0;
        end else begin
            if (frm_valid && received >= sent) begin
                expect_true(0, $sformatf("after reset %0d, cycle %0d: frm_valid with %0d symbols sent since the reset and %0d out",
                                         restarts, cycle, sent, received));
            end else if (frm_valid) begin
                automatic int k = received;
                automatic logic [47:0] want = frame[k];
                expect_true(cycle == strobe_cycle[k] + LATENCY,
                            $sformatf("after reset %0d: symbol %0d leaves %0d cycles after its strobe", restarts, k,
                                      cycle - strobe_cycle[k]));
                expect_true(frm_i == ontime[k][23:12] && frm_q == ontime[k][11:0],
                            $sformatf("after reset %0d: symbol %0d value", restarts, k));
                expect_true(frm_deliver == want[21],
                            $sformatf("after reset %0d: symbol %0d deliver %b, expected %b", restarts, k, frm_deliver, want[21]));
                if (want[20])
                    expect_true(frm_index == want[15:0],
                                $sformatf("after reset %0d: symbol %0d index %0d, expected %0d", restarts, k, frm_index,
                                          want[15:0]));
                if (want[21])
                    expect_true({frm_pilot, frm_last, frm_first} == want[18:16],
                                $sformatf("after reset %0d: symbol %0d flags %b, expected %b", restarts, k,
                                          {frm_pilot, frm_last, frm_first}, want[18:16]));
                expect_true(trk_lock == want[22],
                            $sformatf("after reset %0d: symbol %0d lock %b, expected %b", restarts, k, trk_lock, want[22]));
            end
            if (frm_valid)
                received <= received + 1;

            if (hdr_valid) begin
                expect_true(frm_valid, $sformatf("after reset %0d: header report without a symbol", restarts));
                expect_true(reported < headers && {hdr_len, 9'd0, hdr_pls} == header[reported],
                            $sformatf("after reset %0d: header report %0d %h/%0d", restarts, reported, hdr_pls, hdr_len));
                reported <= reported + 1;
            end
        end
    end

    // symbols 0 to last of the case with its spacing, until halt
    task automatic stream(input int last);
        for (int k = 0; k <= last && !halt; k++) begin
            ontime_valid = 1'b1;
            ontime_i = ontime[k][23:12];
            ontime_q = ontime[k][11:0];
            strobe_cycle[k] = cycle;
            sent = k + 1;
            if (!clock_running) begin
                #1;
                clock_running = 1'b1;
            end
            @(negedge clk_core);
            ontime_valid = 1'b0;
            ontime_i = 12'($urandom);
            ontime_q = 12'($urandom);
            if (k < last)
                for (int gap = int'(ontime[k+1][47:24] - ontime[k][47:24]); gap > 1 && !halt; gap--)
                    @(negedge clk_core);
        end
    endtask

    // reset in the cycle in which symbol stop leaves
    // With stop_clock the clock is held low from before the reset until after
    // it ends, as a carrier off and on does to the partition, so a register
    // that misses the reset keeps its value into the first cycle after it.
    task automatic reset_at(input int stop, input bit stop_clock, input bit late, input int hold);
        int waited = 0;
        do begin
            @(posedge clk_core);
            #0.5;
            waited++;
            if (waited > 100000)
                $fatal(1, "symbol %0d never left", stop);
        end while (!(frm_valid && received == stop));
        expect_true(trk_lock, $sformatf("before reset %0d: the tracker is not locked at symbol %0d", restarts + 1, stop));

        if (late)
            #3;
        halt = 1'b1;
        if (stop_clock) begin
            clock_running = 1'b0;
            wait (!clk_core);
            #10;
        end
        $display("reset %0d at symbol %0d (index %0d, frm_valid %b, hdr_valid %b, trk_lock %b), clock %s",
                 restarts + 1, stop, frm_index, frm_valid, hdr_valid, trk_lock, stop_clock ? "stopped" : "running");
        rst_core_n = 1'b0;
        restarts++;
        sent = 0;
        #0.5;
        expect_quiet("as it asserts");

        if (stop_clock) begin
            #40;
            expect_quiet("with the clock stopped");
            rst_core_n = 1'b1;
            #0.5;
            expect_quiet("after it, with the clock stopped");
        end else begin
            repeat (hold) begin
                @(posedge clk_core);
                #0.5;
                expect_quiet("at an edge in reset");
            end
            #0.5;
            rst_core_n = 1'b1;
            @(negedge clk_core);
            expect_quiet("after it, before the next edge");
        end
    endtask

    int lock_symbol = -1;

    // rounds, by symbols after the lock, stopped clock, late assertion and cycles held
    int stop_offset [ROUNDS] = '{0, 0, 1, 3, 40, 41};
    bit stop_clock [ROUNDS] = '{0, 1, 0, 1, 0, 1};
    bit late [ROUNDS] = '{0, 0, 1, 1, 0, 1};
    int hold [ROUNDS] = '{1, 0, 3, 0, 2, 0};

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "no +case=FOLDER given");
        $readmemh({case_dir, "/ontime.hex"}, ontime);
        $readmemh({case_dir, "/frm.hex"}, frame);
        $readmemh({case_dir, "/hdr.hex"}, header);
        $readmemh({case_dir, "/cfg.hex"}, config_words);
        $readmemh({case_dir, "/meta.hex"}, meta);
        headers = int'(meta[2]);
        cfg_sof_threshold = config_words[4][7:0];
        for (int k = 0; k < MAX_SYMBOLS && lock_symbol < 0; k++)
            if (frame[k][22] === 1'b1)
                lock_symbol = k;
        if (lock_symbol < 0)
            $fatal(1, "the case never locks");

        repeat (3) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (3) @(negedge clk_core);

        // after each reset the case restarts from symbol 0 in the first cycle
        for (int round = 0; round < ROUNDS; round++) begin
            halt = 1'b0;
            fork
                stream(lock_symbol + stop_offset[round] + 40);
                reset_at(lock_symbol + stop_offset[round], stop_clock[round], late[round], hold[round]);
            join
        end

        halt = 1'b0;
        stream(lock_symbol + 60);
        repeat (LATENCY + 4) @(negedge clk_core);

        expect_true(received == sent, $sformatf("%0d of %0d symbols left after the last reset", received, sent));
        expect_true(trk_lock && reported >= 1, "the tracker did not lock again after the last reset");
        expect_true(restarts == ROUNDS, $sformatf("%0d of %0d resets", restarts, ROUNDS));
        $display("%s: %0d resets, %0d symbols after the last", case_dir, restarts, received);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "correlator reset bench failed");
        $finish;
    end

endmodule
