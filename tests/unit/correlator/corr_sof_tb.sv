`timescale 1ns / 1ps

module corr_sof_tb;

    localparam logic [25:0] SOF = 26'h18D2E82;
    localparam int HIT_DELAY = 5;

    logic               clk_core = 1'b0;
    logic               rst_core_n = 1'b0;
    logic               diff_valid = 1'b0;
    logic signed [13:0] diff_r = 14'sd0;
    logic signed [12:0] diff_i = 13'sd0;
    logic [7:0]         cfg_sof_threshold = 8'd0;
    logic               hit_wide;
    logic               hit_narrow;

    branch_corr_sof #(
        .LAGS (26)
    ) u_wide (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .diff_valid        (diff_valid),
        .diff_r            (diff_r),
        .diff_i            (diff_i),
        .cfg_sof_threshold (cfg_sof_threshold),
        .sof_hit           (hit_wide)
    );

    branch_corr_sof #(
        .LAGS (13)
    ) u_narrow (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .diff_valid        (diff_valid),
        .diff_r            (diff_r),
        .diff_i            (diff_i),
        .cfg_sof_threshold (cfg_sof_threshold),
        .sof_hit           (hit_narrow)
    );

    always #4.347 clk_core = !clk_core;

    int passed = 0;
    int failed = 0;
    int sigma [27];

    // reference window, newest last
    longint window_r [$];
    longint window_i [$];
    bit     expected [$];
    int     ties = 0;
    int     hits = 0;

    function automatic longint magnitude_of(input longint value);
        return value < 0 ? -value : value;
    endfunction

    function automatic bit reference_hit(input int threshold);
        longint cr = 0;
        longint ci = 0;
        longint power = 0;
        longint magnitude;
        for (int i = 2; i <= 26; i++) begin
            int n = window_r.size() - 27 + i;
            cr += sigma[i] * window_i[n];
            ci -= sigma[i] * window_r[n];
            power += magnitude_of(window_r[n]) + magnitude_of(window_i[n]);
        end
        magnitude = magnitude_of(cr) + magnitude_of(ci);
        ties += int'(power > 0 && magnitude * 256 == threshold * power);
        return power > 0 && magnitude * 256 >= threshold * power;
    endfunction

    // hits are checked HIT_DELAY cycles after their product
    logic [HIT_DELAY:1] pending = '0;

    always @(posedge clk_core) begin
        pending <= {pending[HIT_DELAY-1:1], diff_valid};
        if (pending[HIT_DELAY]) begin
            automatic bit want = expected.pop_front();
            if (hit_wide === want && hit_narrow === want) begin
                passed++;
            end else begin
                failed++;
                if (failed <= 5)
                    $display("FAIL threshold %0d: hit %b and %b, expected %b (power %0d corr %0d %0d)", cfg_sof_threshold, hit_wide, hit_narrow, want, u_wide.power, u_wide.corr_r, u_wide.corr_i);
            end
        end
    end

    task automatic run(input int threshold, input int kind, input int count);
        rst_core_n = 1'b0;
        cfg_sof_threshold = 8'(threshold);
        window_r.delete();
        window_i.delete();
        repeat (26) begin
            window_r.push_back(0);
            window_i.push_back(0);
        end
        repeat (2) @(negedge clk_core);
        rst_core_n = 1'b1;
        @(negedge clk_core);
        for (int k = 0; k < count; k++) begin
            int value_r;
            int value_i;
            case (kind)
                0: begin
                    value_r = $urandom_range(0, 2) - 1;
                    value_i = $urandom_range(0, 2) - 1;
                end
                1: begin
                    value_r = $urandom_range(0, 8190) - 4094;
                    value_i = $urandom_range(0, 8190) - 4095;
                end
                default: begin
                    value_r = $urandom_range(0, 1) ? 4096 : -4094;
                    value_i = $urandom_range(0, 1) ? 4095 : -4095;
                end
            endcase
            window_r.push_back(value_r);
            window_i.push_back(value_i);
            void'(window_r.pop_front());
            void'(window_i.pop_front());
            expected.push_back(reference_hit(threshold));
            hits += int'(expected[$]);
            diff_valid = 1'b1;
            diff_r = 14'(value_r);
            diff_i = 13'(value_i);
            @(negedge clk_core);
            diff_valid = 1'b0;
            diff_r = 14'($urandom);
            diff_i = 13'($urandom);
            repeat ($urandom_range(1, 3)) @(negedge clk_core);
        end
        repeat (10) @(negedge clk_core);
    endtask

    initial begin
        for (int i = 2; i <= 26; i++) begin
            automatic int product = (1 - 2 * int'(SOF[26-i])) * (1 - 2 * int'(SOF[27-i]));
            sigma[i] = i % 2 == 0 ? product : -product;
        end

        // small values, where M * 256 often equals the threshold times P
        run(128, 0, 3000);
        run(64, 0, 3000);
        run(192, 0, 3000);
        run(32, 0, 3000);
        run(160, 0, 3000);
        // the whole range and its extremes, over long runs of the running sums
        run(0, 1, 2000);
        run(1, 1, 2000);
        run(60, 1, 20000);
        run(255, 2, 2000);
        run(40, 2, 2000);

        $display("threshold ties %0d, hits %0d", ties, hits);
        if (ties < 100 || hits < 100) begin
            failed++;
            $display("FAIL the stimulus gave too few ties or hits");
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sof bench failed");
        $finish;
    end

endmodule
