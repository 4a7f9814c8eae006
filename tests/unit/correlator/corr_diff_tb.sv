`timescale 1ns / 1ps

module corr_diff_tb;

    localparam int DELAY = 2;

    logic               clk_core = 1'b0;
    logic               rst_core_n = 1'b0;
    logic               load = 1'b0;
    logic signed [11:0] next_i = 12'sd0;
    logic signed [11:0] next_q = 12'sd0;
    logic signed [11:0] cur_i = 12'sd0;
    logic signed [11:0] cur_q = 12'sd0;
    logic signed [11:0] prev_i = 12'sd0;
    logic signed [11:0] prev_q = 12'sd0;
    logic               diff_valid;
    logic signed [13:0] diff_r;
    logic signed [12:0] diff_i;

    branch_corr_diff u_diff (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .load       (load),
        .cur_i      (cur_i),
        .cur_q      (cur_q),
        .prev_i     (prev_i),
        .prev_q     (prev_q),
        .diff_valid (diff_valid),
        .diff_r     (diff_r),
        .diff_i     (diff_i)
    );

    always #4.347 clk_core = !clk_core;

    // symbol history, as the correlator holds it
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cur_i <= 12'sd0;
            cur_q <= 12'sd0;
            prev_i <= 12'sd0;
            prev_q <= 12'sd0;
        end else if (load) begin
            cur_i <= next_i;
            cur_q <= next_q;
            prev_i <= cur_i;
            prev_q <= cur_q;
        end
    end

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

    // expected products, in order
    longint cycle = 0;
    int     loaded = 0;
    int     checked = 0;
    longint want_cycle [$];
    longint want_r [$];
    longint want_i [$];
    string  want_label [$];
    string  label = "";

    always @(posedge clk_core)
        cycle <= cycle + 1;

    always @(posedge clk_core) begin
        if (rst_core_n && load) begin
            automatic longint i1 = next_i;
            automatic longint q1 = next_q;
            automatic longint i0 = cur_i;
            automatic longint q0 = cur_q;
            want_cycle.push_back(cycle + DELAY);
            want_r.push_back((i1 * i0 + q1 * q0) >>> 11);
            want_i.push_back((q1 * i0 - i1 * q0) >>> 11);
            want_label.push_back($sformatf("%s symbol %0d (%0d %0d after %0d %0d)", label, loaded, i1, q1, i0, q0));
            loaded <= loaded + 1;
        end
        if (rst_core_n && diff_valid) begin
            if (want_cycle.size() == 0) begin
                expect_true(0, $sformatf("cycle %0d: a product with no symbol loaded", cycle));
            end else begin
                automatic longint when = want_cycle.pop_front();
                automatic longint r = want_r.pop_front();
                automatic longint i = want_i.pop_front();
                automatic string what = want_label.pop_front();
                expect_true(cycle == when, $sformatf("%s: product in cycle %0d, expected %0d", what, cycle, when));
                expect_true(longint'(diff_r) == r && longint'(diff_i) == i,
                            $sformatf("%s: product %0d %0d, expected %0d %0d", what, diff_r, diff_i, r, i));
                checked++;
            end
        end
        if (rst_core_n && want_cycle.size() != 0 && cycle > want_cycle[0])
            expect_true(0, $sformatf("cycle %0d: no product for the symbol due in cycle %0d", cycle, want_cycle[0]));
    end

    task automatic send(input int value_i, input int value_q, input int spacing);
        load = 1'b1;
        next_i = 12'(value_i);
        next_q = 12'(value_q);
        @(negedge clk_core);
        load = 1'b0;
        next_i = 12'($urandom);
        next_q = 12'($urandom);
        repeat (spacing - 1) @(negedge clk_core);
    endtask

    function automatic int spacing_draw();
        int draw = $urandom_range(0, 19);
        return draw < 14 ? 2 : draw < 19 ? 3 : 6;
    endfunction

    initial begin
        repeat (3) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (2) @(negedge clk_core);

        // single bits against full scale
        // Each probe sets one bit in I, Q or both, between symbols of -2048 on
        // both, so the bit moves dr and di by exactly its weight. An inverted or
        // stuck bit of any operand shows at the probe or at the symbol after it.
        label = "single bit";
        for (int bit_number = 0; bit_number < 12; bit_number++) begin
            automatic int probe = bit_number == 11 ? -2048 : 1 << bit_number;
            send(-2048, -2048, 2);
            send(probe, probe, 2);
            send(-2048, -2048, 2);
            send(probe, 0, 3);
            send(-2048, -2048, 2);
            send(0, probe, 2);
            send(-2048, -2048, 3);
        end

        // extremes
        label = "extreme";
        for (int n = 0; n < 400; n++) begin
            automatic int value_i = $urandom_range(0, 1) ? 2047 : -2048;
            automatic int value_q = $urandom_range(0, 1) ? 2047 : -2048;
            send(value_i, value_q, spacing_draw());
        end

        // the whole range
        label = "random";
        for (int n = 0; n < 20000; n++)
            send($urandom_range(0, 4095) - 2048, $urandom_range(0, 4095) - 2048, spacing_draw());

        repeat (DELAY + 4) @(negedge clk_core);
        expect_true(checked == loaded && want_cycle.size() == 0,
                    $sformatf("%0d products for %0d symbols", checked, loaded));
        $display("symbols %0d, products checked %0d", loaded, checked);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "differential product bench failed");
        $finish;
    end

endmodule
