`timescale 1ns / 1ps

module interp_timing_tb #(
    parameter int LAGS = 26
);

    localparam int MAX_SAMPLES = 1 << 20;
    localparam int LATENCY = 6;
    localparam logic [47:0] UNUSED = {48{1'b1}};

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [11:0] smp_i = 12'd0;
    logic [11:0] smp_q = 12'd0;
    logic [16:0] cfg_nco_step = 17'd0;
    logic [7:0]  cfg_timing_gain = 8'd0;
    logic        strobe_slip;

    logic        strobe;
    logic        strobe_ontime;
    logic [7:0]  mu;
    logic        ontime_valid;
    logic [11:0] ontime_i;
    logic [11:0] ontime_q;
    logic        mid_valid;
    logic [11:0] mid_i;
    logic [11:0] mid_q;

    branch_timing #(
        .LAGS (LAGS)
    ) u_timing (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .cfg_nco_step    (cfg_nco_step),
        .cfg_timing_gain (cfg_timing_gain),
        .ontime_valid    (ontime_valid),
        .ontime_i        (ontime_i),
        .ontime_q        (ontime_q),
        .mid_i           (mid_i),
        .mid_q           (mid_q),
        .strobe_slip     (strobe_slip),
        .strobe          (strobe),
        .strobe_ontime   (strobe_ontime),
        .mu              (mu)
    );

    branch_interp u_interp (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .strobe        (strobe),
        .strobe_ontime (strobe_ontime),
        .mu            (mu),
        .ontime_valid  (ontime_valid),
        .ontime_i      (ontime_i),
        .ontime_q      (ontime_q),
        .mid_valid     (mid_valid),
        .mid_i         (mid_i),
        .mid_q         (mid_q)
    );

    always #4.3475 clk_core = !clk_core;

    // case files
    logic [23:0] adc [0:MAX_SAMPLES - 1];
    logic [31:0] cfg [0:7];
    logic [47:0] ontime_expected [0:MAX_SAMPLES - 1];
    logic [47:0] mid_expected [0:MAX_SAMPLES - 1];
    logic [31:0] meta [0:3];
    logic [23:0] slip_cycle [0:63];
    bit          slip_flag [0:MAX_SAMPLES - 1];

    string case_dir;
    int    samples;
    int    ontime_count;
    int    mid_count;
    int    restart_cycle;
    bit    check_mid;

    int cycle;
    int run_cycles;
    bit starting = 1'b0;
    bit running = 1'b0;
    int ontime_seen;
    int mid_seen;
    int errors;
    int checks;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endtask

    // input registers of the partition
    always @(posedge clk_core) begin
        if (starting) begin
            smp_i <= adc[0][23:12];
            smp_q <= adc[0][11:0];
            cfg_nco_step <= cfg[0][16:0];
            cfg_timing_gain <= cfg[1][7:0];
            starting <= 1'b0;
            running <= 1'b1;
        end else if (running) begin
            if (cycle + 1 < samples) begin
                smp_i <= adc[cycle + 1][23:12];
                smp_q <= adc[cycle + 1][11:0];
            end else begin
                smp_i <= 12'd0;
                smp_q <= 12'd0;
            end
            if (cycle + 1 >= run_cycles)
                running <= 1'b0;
        end
    end

    // slip flags in the cycles that the case gives
    assign strobe_slip = running && slip_flag[cycle];

    // on-time and mid-point comparison
    always @(posedge clk_core) begin
        if (running && $isunknown({ontime_valid, mid_valid, strobe, strobe_ontime, mu}))
            fail("unknown strobe or valid after reset");
        if (running && cycle - LATENCY < samples) begin
            if (ontime_valid) begin
                checks++;
                if (ontime_seen >= ontime_count) begin
                    fail($sformatf("extra on-time interpolant %0d", ontime_seen));
                end else begin
                    if (cycle - LATENCY != int'(ontime_expected[ontime_seen][47:24]))
                        fail($sformatf("on-time %0d at cycle %0d, strobe expected in cycle %0d", ontime_seen, cycle - LATENCY, ontime_expected[ontime_seen][47:24]));
                    if ({ontime_i, ontime_q} !== ontime_expected[ontime_seen][23:0])
                        fail($sformatf("on-time %0d is %03x %03x, expected %03x %03x", ontime_seen, ontime_i, ontime_q, ontime_expected[ontime_seen][23:12], ontime_expected[ontime_seen][11:0]));
                end
                ontime_seen++;
            end
            if (mid_valid && check_mid) begin
                checks++;
                if (mid_seen >= mid_count) begin
                    fail($sformatf("extra mid-point interpolant %0d", mid_seen));
                end else begin
                    if (cycle - LATENCY != int'(mid_expected[mid_seen][47:24]))
                        fail($sformatf("mid-point %0d at cycle %0d, strobe expected in cycle %0d", mid_seen, cycle - LATENCY, mid_expected[mid_seen][47:24]));
                    if ({mid_i, mid_q} !== mid_expected[mid_seen][23:0])
                        fail($sformatf("mid-point %0d is %03x %03x, expected %03x %03x", mid_seen, mid_i, mid_q, mid_expected[mid_seen][23:12], mid_expected[mid_seen][11:0]));
                end
            end
            if (mid_valid)
                mid_seen++;
            if (ontime_valid && mid_valid)
                fail("on-time and mid-point in one cycle");
        end
        if (running)
            cycle <= cycle + 1;
    end

    task automatic run_case(input int cycles);
        rst_core_n = 1'b0;
        smp_i = 12'd0;
        smp_q = 12'd0;
        cfg_nco_step = 17'd0;
        cfg_timing_gain = 8'd0;
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        cycle = 0;
        ontime_seen = 0;
        mid_seen = 0;
        run_cycles = cycles;
        starting = 1'b1;
        wait (running);
        wait (!running);
        @(negedge clk_core);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("BENCH FAIL: no +case=DIR given");
            $finish;
        end
        if (!$value$plusargs("restart=%d", restart_cycle))
            restart_cycle = 0;
        check_mid = $test$plusargs("mid");
        $readmemh({case_dir, "/meta.hex"}, meta);
        $readmemh({case_dir, "/cfg.hex"}, cfg);
        $readmemh({case_dir, "/adc.hex"}, adc);
        for (int k = 0; k < MAX_SAMPLES; k++) begin
            ontime_expected[k] = UNUSED;
            mid_expected[k] = UNUSED;
        end
        $readmemh({case_dir, "/ontime.hex"}, ontime_expected);
        if (check_mid)
            $readmemh({case_dir, "/mid.hex"}, mid_expected);
        if (LAGS == 52) begin
            for (int k = 0; k < 64; k++)
                slip_cycle[k] = 24'hffffff;
            $readmemh({case_dir, "/slip_cycle.hex"}, slip_cycle);
            for (int k = 0; k < 64 && slip_cycle[k] != 24'hffffff; k++) begin
                slip_flag[slip_cycle[k]] = 1'b1;
                $display("slip flag in cycle %0d", slip_cycle[k]);
            end
        end
        samples = int'(meta[0]);
        ontime_count = 0;
        while (ontime_count < MAX_SAMPLES && ontime_expected[ontime_count] !== UNUSED)
            ontime_count++;
        mid_count = 0;
        while (mid_count < MAX_SAMPLES && mid_expected[mid_count] !== UNUSED)
            mid_count++;
        errors = 0;
        checks = 0;

        // a partial run, then a reset in mid-traffic and the whole case again
        if (restart_cycle > 0) begin
            run_case(restart_cycle);
            #1.3;
        end
        run_case(samples + LATENCY + 2);

        if (ontime_seen != ontime_count)
            fail($sformatf("%0d on-time interpolants, expected %0d", ontime_seen, ontime_count));
        if (check_mid && mid_seen != mid_count)
            fail($sformatf("%0d mid-point interpolants, expected %0d", mid_seen, mid_count));
        if (ontime_count == 0)
            fail("case has no on-time interpolants");
        $display("%0d interpolants compared, %0d errors", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
