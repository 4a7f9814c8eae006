`timescale 1ns / 1ps

module correlator_case_tb #(
    parameter int LAGS = 26
);

    localparam int MAX_SYMBOLS = 1 << 16;
    localparam int MAX_HEADERS = 64;
    localparam int LATENCY = 8;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        ontime_valid = 1'b0;
    logic [11:0] ontime_i = 12'd0;
    logic [11:0] ontime_q = 12'd0;
    logic [11:0] mid_i = 12'd0;
    logic [11:0] mid_q = 12'd0;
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

    branch_correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .ontime_valid      (ontime_valid),
        .ontime_i          (ontime_i),
        .ontime_q          (ontime_q),
        .mid_valid         (1'b0),
        .mid_i             (mid_i),
        .mid_q             (mid_q),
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

    always #4.347 clk_core = !clk_core;

    logic [47:0] ontime [MAX_SYMBOLS];
    logic [47:0] frame [MAX_SYMBOLS];
    logic [31:0] header [MAX_HEADERS];
    logic [19:0] config_words [6];
    logic [31:0] meta [4];
    logic [24:0] held [MAX_SYMBOLS];
    logic [23:0] slip [MAX_HEADERS];

    string case_dir;
    int symbols;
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

    longint cycle = 0;
    longint first_out = -1;
    int received = 0;
    int reported = 0;
    int delivered = 0;
    int slips = 0;
    int slips_expected = 0;
    int mid_hits = 0;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    always @(posedge clk_core) begin
        if (rst_core_n && frm_valid && received < symbols) begin
            automatic int k = received;
            automatic logic [47:0] want = frame[k];
            automatic longint offset = first_out < 0 ? 0 : cycle - first_out;
            if (first_out < 0)
                first_out <= cycle;
            expect_true(offset == longint'(want[47:24]),
                        $sformatf("symbol %0d leaves %0d cycles after the first, expected %0d", k, offset, want[47:24]));
            expect_true(frm_i == ontime[k][23:12] && frm_q == ontime[k][11:0], $sformatf("symbol %0d value", k));
            expect_true(frm_deliver == want[21], $sformatf("symbol %0d deliver %b, expected %b", k, frm_deliver, want[21]));
            if (want[20])
                expect_true(frm_index == want[15:0],
                            $sformatf("symbol %0d index %0d, expected %0d", k, frm_index, want[15:0]));
            if (want[21])
                expect_true({frm_pilot, frm_last, frm_first} == want[18:16],
                            $sformatf("symbol %0d (index %0d) flags %b, expected %b", k, want[15:0],
                                      {frm_pilot, frm_last, frm_first}, want[18:16]));
            expect_true(trk_lock == want[22], $sformatf("symbol %0d lock %b, expected %b", k, trk_lock, want[22]));
            delivered += int'(frm_deliver);
            received <= received + 1;
        end

        // the raw mid-point hit and the slip flag come with the tracker's symbol
        if (LAGS == 52 && rst_core_n && u_correlator.u_tracker.sym_valid && received < symbols) begin
            expect_true(u_correlator.mid_hit == held[received][24],
                        $sformatf("symbol %0d mid-point hit %b, expected %b", received, u_correlator.mid_hit,
                                  held[received][24]));
            mid_hits += int'(u_correlator.mid_hit);
        end
        if (rst_core_n && strobe_slip) begin
            expect_true(u_correlator.u_tracker.sym_valid, "slip flag without a symbol");
            expect_true(slips < slips_expected && int'(slip[slips]) == received,
                        $sformatf("slip at symbol %0d, expected %0d", received,
                                  slips < slips_expected ? int'(slip[slips]) : -1));
            slips <= slips + 1;
        end
        if (rst_core_n && hdr_valid) begin
            if (reported < headers)
                expect_true({hdr_len, 9'd0, hdr_pls} == header[reported],
                            $sformatf("header report %0d: %h/%0d, expected %h", reported, hdr_pls, hdr_len,
                                      header[reported]));
            else
                expect_true(0, $sformatf("header report %0d beyond the %0d expected", reported, headers));
            reported <= reported + 1;
        end
    end

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            $fatal(1, "no +case=FOLDER given");
        if (!$value$plusargs("symbols=%d", symbols))
            $fatal(1, "no +symbols=N given");
        $readmemh({case_dir, "/ontime.hex"}, ontime);
        $readmemh({case_dir, "/frm.hex"}, frame);
        $readmemh({case_dir, "/hdr.hex"}, header);
        $readmemh({case_dir, "/cfg.hex"}, config_words);
        $readmemh({case_dir, "/meta.hex"}, meta);
        headers = int'(meta[2]);
        if (LAGS == 52) begin
            $readmemh({case_dir, "/held.hex"}, held);
            $readmemh({case_dir, "/slip.hex"}, slip);
            while (slip[slips_expected] != 24'hffffff)
                slips_expected++;
        end
        cfg_sof_threshold = config_words[4][7:0];

        repeat (3) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (3) @(negedge clk_core);

        for (int k = 0; k < symbols; k++) begin
            ontime_valid = 1'b1;
            ontime_i = ontime[k][23:12];
            ontime_q = ontime[k][11:0];
            if (LAGS == 52) begin
                mid_i = held[k][23:12];
                mid_q = held[k][11:0];
            end
            @(negedge clk_core);
            ontime_valid = 1'b0;
            if (k + 1 < symbols)
                repeat (int'(ontime[k+1][47:24] - ontime[k][47:24]) - 1) @(negedge clk_core);
        end
        repeat (LATENCY + 4) @(negedge clk_core);

        expect_true(received == symbols, $sformatf("%0d of %0d symbols left", received, symbols));
        expect_true(reported == headers, $sformatf("%0d of %0d header reports", reported, headers));
        expect_true(delivered == int'(meta[1]), $sformatf("%0d symbols delivered, the case has %0d", delivered, meta[1]));
        expect_true(slips == slips_expected, $sformatf("%0d slips, the case has %0d", slips, slips_expected));
        $display("%s: %0d symbols, %0d delivered, %0d header reports, %0d mid-point hits, %0d slips", case_dir,
                 received, delivered, reported, mid_hits, slips);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "correlator case failed");
        $finish;
    end

endmodule
