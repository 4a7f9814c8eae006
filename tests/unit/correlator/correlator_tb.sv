`timescale 1ns / 1ps

module correlator_tb #(
    parameter int THRESHOLD = 200
);

    localparam int LATENCY = 8;
    localparam int MAX_SYMBOLS = 1 << 17;
    localparam logic [25:0] SOF = 26'h18D2E82;
    localparam logic [63:0] SCRAMBLE = 64'h719D83C953422DFA;
    localparam logic [31:0] GENERATOR [6] = '{32'h55555555, 32'h33333333, 32'h0F0F0F0F,
                                              32'h00FF00FF, 32'h0000FFFF, 32'hFFFFFFFF};
    localparam real PI = 3.14159265358979;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        ontime_valid = 1'b0;
    logic [11:0] ontime_i = 12'd0;
    logic [11:0] ontime_q = 12'd0;
    logic [7:0]  cfg_sof_threshold = 8'(THRESHOLD);

    logic        frm_valid [2];
    logic [11:0] frm_i [2];
    logic [11:0] frm_q [2];
    logic        frm_deliver [2];
    logic [15:0] frm_index [2];
    logic        frm_first [2];
    logic        frm_last [2];
    logic        frm_pilot [2];
    logic        hdr_valid [2];
    logic [6:0]  hdr_pls [2];
    logic [15:0] hdr_len [2];
    logic        trk_lock [2];

    // one instance per lane count, index 0 with 26 lanes and 1 with 13
    branch_correlator #(
        .LAGS (26)
    ) u_wide (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .ontime_valid      (ontime_valid),
        .ontime_i          (ontime_i),
        .ontime_q          (ontime_q),
        .mid_valid         (1'b0),
        .mid_i             (12'd0),
        .mid_q             (12'd0),
        .cfg_sof_threshold (cfg_sof_threshold),
        .frm_valid         (frm_valid[0]),
        .frm_i             (frm_i[0]),
        .frm_q             (frm_q[0]),
        .frm_deliver       (frm_deliver[0]),
        .frm_index         (frm_index[0]),
        .frm_first         (frm_first[0]),
        .frm_last          (frm_last[0]),
        .frm_pilot         (frm_pilot[0]),
        .hdr_valid         (hdr_valid[0]),
        .hdr_pls           (hdr_pls[0]),
        .hdr_len           (hdr_len[0]),
        .trk_lock          (trk_lock[0])
    );

    branch_correlator #(
        .LAGS (13)
    ) u_narrow (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .ontime_valid      (ontime_valid),
        .ontime_i          (ontime_i),
        .ontime_q          (ontime_q),
        .mid_valid         (1'b0),
        .mid_i             (12'd0),
        .mid_q             (12'd0),
        .cfg_sof_threshold (cfg_sof_threshold),
        .frm_valid         (frm_valid[1]),
        .frm_i             (frm_i[1]),
        .frm_q             (frm_q[1]),
        .frm_deliver       (frm_deliver[1]),
        .frm_index         (frm_index[1]),
        .frm_first         (frm_first[1]),
        .frm_last          (frm_last[1]),
        .frm_pilot         (frm_pilot[1]),
        .hdr_valid         (hdr_valid[1]),
        .hdr_pls           (hdr_pls[1]),
        .hdr_len           (hdr_len[1]),
        .trk_lock          (trk_lock[1])
    );

    always #4.347 clk_core = !clk_core;

    int passed = 0;
    int failed = 0;

    task automatic expect_true(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40)
                $display("FAIL %s", what);
        end
    endtask

    // stimulus
    int symbol_count = 0;
    int sym_i [MAX_SYMBOLS];
    int sym_q [MAX_SYMBOLS];
    int spacing [MAX_SYMBOLS];
    int true_frame [MAX_SYMBOLS];
    int true_index [MAX_SYMBOLS];

    int frame_count = 0;
    int frame_pls [64];
    int frame_reported [64];
    int frame_start [64];

    real phase = 0.3;
    real phase_step = 0.0021;
    real amplitude = 900.0;
    real noise = 45.0;

    function automatic real gaussian();
        real u1 = (real'($urandom_range(1, 1000000))) / 1000001.0;
        real u2 = (real'($urandom_range(0, 1000000))) / 1000001.0;
        return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
    endfunction

    function automatic int quantize(input real value);
        int level = int'($floor(value + 0.5));
        if (level > 2047)
            return 2047;
        if (level < -2048)
            return -2048;
        return level;
    endfunction

    task automatic push(input real re, input real im, input int frame, input int index);
        real rotated_re = amplitude * (re * $cos(phase) - im * $sin(phase)) + noise * gaussian();
        real rotated_im = amplitude * (re * $sin(phase) + im * $cos(phase)) + noise * gaussian();
        int draw = $urandom_range(0, 19);
        sym_i[symbol_count] = quantize(rotated_re);
        sym_q[symbol_count] = quantize(rotated_im);
        spacing[symbol_count] = draw < 14 ? 2 : draw < 19 ? 3 : 6;
        true_frame[symbol_count] = frame;
        true_index[symbol_count] = index;
        symbol_count++;
        phase += phase_step;
    endtask

    task automatic push_random(input int frame, input int index);
        real re = $urandom_range(0, 1) ? 0.7071 : -0.7071;
        real im = $urandom_range(0, 1) ? 0.7071 : -0.7071;
        push(re, im, frame, index);
    endtask

    function automatic logic [31:0] codeword(input logic [5:0] value);
        logic [31:0] word = 32'd0;
        for (int row = 0; row < 6; row++)
            if (value[5-row])
                word ^= GENERATOR[row];
        return word;
    endfunction

    function automatic logic [89:0] header_bits(input logic [6:0] code);
        logic [31:0] word = codeword(code[6:1]);
        logic [63:0] pls_bits;
        for (int m = 0; m < 32; m++) begin
            pls_bits[63-2*m] = word[31-m];
            pls_bits[62-2*m] = word[31-m] ^ code[0];
        end
        return {SOF, pls_bits ^ SCRAMBLE};
    endfunction

    function automatic int frame_length(input logic [6:0] code);
        int modcod = code[6:2];
        int slots;
        if (modcod == 0)
            return 3330;
        if (modcod >= 29)
            return 0;
        if (modcod <= 11)
            slots = code[1] ? 90 : 360;
        else if (modcod <= 17)
            slots = code[1] ? 60 : 240;
        else if (modcod <= 23)
            slots = code[1] ? 45 : 180;
        else
            slots = code[1] ? 36 : 144;
        return 90 + 90 * slots + 36 * int'(code[0]) * ((slots - 1) / 16);
    endfunction

    // A reserved code is sent with the length of a dummy frame. A frame that is
    // not intact has random symbols in place of SOF symbols 1 to 18, so that
    // the SOF is missed while the reference from symbols 19 to 26 holds.
    task automatic push_frame(input logic [6:0] code, input bit intact, input bit reported, input int first);
        logic [89:0] bits = header_bits(code);
        int length = frame_length(code);
        int frame = frame_count;
        if (length == 0)
            length = 3330;
        frame_pls[frame] = code;
        frame_reported[frame] = reported;
        frame_start[frame] = symbol_count - first;
        frame_count++;
        for (int n = first; n < length; n++) begin
            if (n < 18 && !intact) begin
                push_random(frame, n);
            end else if (n < 90) begin
                real sign = bits[89-n] ? -0.7071 : 0.7071;
                push(n % 2 == 0 ? sign : -sign, sign, frame, n);
            end else begin
                push_random(frame, n);
            end
        end
    endtask

    // reference, symbol by symbol
    bit hit [MAX_SYMBOLS];
    int reference_r [MAX_SYMBOLS];
    int reference_i [MAX_SYMBOLS];
    bit want_tracked [MAX_SYMBOLS];
    bit want_deliver [MAX_SYMBOLS];
    int want_index [MAX_SYMBOLS];
    int want_flags [MAX_SYMBOLS];
    bit want_lock [MAX_SYMBOLS];
    bit want_report [MAX_SYMBOLS];
    int want_pls [MAX_SYMBOLS];
    int want_len [MAX_SYMBOLS];

    function automatic int sof_bit(input int i);
        return int'(SOF[26-i]);
    endfunction

    function automatic int saturate16(input longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return int'(value);
    endfunction

    function automatic logic [6:0] decode(input logic [63:0] received);
        logic [63:0] plain = received ^ SCRAMBLE;
        logic [31:0] first = 32'd0;
        int differ = 0;
        int best = 0;
        int best_distance = 99;
        for (int m = 0; m < 32; m++) begin
            first[31-m] = plain[63-2*m];
            differ += int'(plain[63-2*m] ^ plain[62-2*m]);
        end
        for (int value = 0; value < 64; value++) begin
            int distance = $countones(first ^ codeword(6'(value)));
            if (distance < best_distance) begin
                best = value;
                best_distance = distance;
            end
        end
        return {6'(best), differ > 16};
    endfunction

    task automatic compute_reference();
        longint dr [MAX_SYMBOLS];
        longint di [MAX_SYMBOLS];
        int sigma [27];
        bit tracking = 0;
        bit locked = 0;
        int index = 0;
        int length = 0;
        int miss = 0;
        bit pilots = 0;
        longint kept_r = 0;
        longint kept_i = 0;
        logic [63:0] bits = 64'd0;
        bit usable;

        for (int i = 2; i <= 26; i++) begin
            int product = (1 - 2 * sof_bit(i)) * (1 - 2 * sof_bit(i - 1));
            sigma[i] = i % 2 == 0 ? product : -product;
        end

        for (int k = 0; k < symbol_count; k++) begin
            longint previous_i = k > 0 ? sym_i[k-1] : 0;
            longint previous_q = k > 0 ? sym_q[k-1] : 0;
            longint cr = 0;
            longint ci = 0;
            longint power = 0;
            longint magnitude;
            longint rr = 0;
            longint ri = 0;

            dr[k] = (longint'(sym_i[k]) * previous_i + longint'(sym_q[k]) * previous_q) >>> 11;
            di[k] = (longint'(sym_q[k]) * previous_i - longint'(sym_i[k]) * previous_q) >>> 11;
            for (int i = 2; i <= 26; i++) begin
                int n = k - 26 + i;
                longint term_r = n >= 0 ? dr[n] : 0;
                longint term_i = n >= 0 ? di[n] : 0;
                cr += sigma[i] * term_i;
                ci -= sigma[i] * term_r;
                power += (term_r < 0 ? -term_r : term_r) + (term_i < 0 ? -term_i : term_i);
            end
            magnitude = (cr < 0 ? -cr : cr) + (ci < 0 ? -ci : ci);
            hit[k] = power > 0 && magnitude * 256 >= THRESHOLD * power;
            usable = hit[k] && k >= 25;

            for (int i = 19; i <= 26; i++) begin
                int n = k - 26 + i;
                longint b = 1 - 2 * sof_bit(i);
                longint zi = n >= 0 ? sym_i[n] : 0;
                longint zq = n >= 0 ? sym_q[n] : 0;
                // z conj(s_i) with s_i = (1 + j) b for odd i and (-1 + j) b for even i
                if (i % 2 == 1) begin
                    rr += b * (zi + zq);
                    ri += b * (zq - zi);
                end else begin
                    rr += b * (zq - zi);
                    ri -= b * (zi + zq);
                end
            end
            reference_r[k] = saturate16(rr);
            reference_i[k] = saturate16(ri);

            want_tracked[k] = 0;
            want_deliver[k] = 0;
            want_index[k] = 0;
            want_flags[k] = 0;
            want_report[k] = 0;

            if (!tracking) begin
                if (usable) begin
                    tracking = 1;
                    index = 25;
                    length = 0;
                    miss = 0;
                    kept_r = reference_r[k];
                    kept_i = reference_i[k];
                    want_tracked[k] = 1;
                    want_index[k] = 25;
                end
                want_lock[k] = locked;
                continue;
            end

            index++;
            if (length != 0 && index == length) begin
                index = 0;
                length = 0;
            end
            want_tracked[k] = 1;
            want_index[k] = index;

            if (index == 25) begin
                kept_r = reference_r[k];
                kept_i = reference_i[k];
                if (usable) begin
                    miss = 0;
                end else begin
                    miss++;
                    if (miss >= 2) begin
                        tracking = 0;
                        locked = 0;
                        want_lock[k] = locked;
                        continue;
                    end
                end
            end else if (index >= 26 && index <= 89) begin
                longint zi = sym_i[k];
                longint zq = sym_q[k];
                longint u_re = index % 2 == 0 ? zi + zq : zq - zi;
                longint u_im = index % 2 == 0 ? zq - zi : -zi - zq;
                bits[89-index] = u_re * kept_r + u_im * kept_i < 0;
            end

            if (index == 190) begin
                logic [6:0] code = decode(bits);
                want_report[k] = 1;
                want_pls[k] = code;
                want_len[k] = frame_length(code);
                if (want_len[k] == 0) begin
                    tracking = 0;
                    locked = 0;
                    want_lock[k] = locked;
                    continue;
                end
                length = want_len[k];
                pilots = code[0] && code[6:2] != 5'd0;
                locked = 1;
            end

            if (index >= 90) begin
                want_deliver[k] = 1;
                want_flags[k] = int'(index == 90)
                              | int'(length != 0 && index == length - 1) << 1
                              | int'(pilots && (index - 90) % 1476 >= 1440) << 2;
            end
            want_lock[k] = locked;
        end
    endtask

    // stimulus driver
    longint cycle = 0;
    longint sent_cycle [MAX_SYMBOLS];
    int sent = 0;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // outputs of the wide instance against the reference
    int received = 0;
    int reports = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && frm_valid[0]) begin
            automatic int k = received;
            expect_true(k < sent, $sformatf("symbol %0d leaves before it was sent", k));
            expect_true(cycle == sent_cycle[k] + LATENCY,
                        $sformatf("symbol %0d leaves in cycle %0d, sent in %0d", k, cycle, sent_cycle[k]));
            expect_true($signed(frm_i[0]) == sym_i[k] && $signed(frm_q[0]) == sym_q[k],
                        $sformatf("symbol %0d value", k));
            expect_true(frm_deliver[0] == want_deliver[k],
                        $sformatf("symbol %0d deliver %b, expected %b", k, frm_deliver[0], want_deliver[k]));
            if (want_tracked[k])
                expect_true(frm_index[0] == 16'(want_index[k]),
                            $sformatf("symbol %0d index %0d, expected %0d", k, frm_index[0], want_index[k]));
            if (want_deliver[k])
                expect_true({frm_pilot[0], frm_last[0], frm_first[0]} == 3'(want_flags[k]),
                            $sformatf("symbol %0d (index %0d) flags %b, expected %b", k, want_index[k],
                                      {frm_pilot[0], frm_last[0], frm_first[0]}, 3'(want_flags[k])));
            expect_true(trk_lock[0] == want_lock[k],
                        $sformatf("symbol %0d lock %b, expected %b", k, trk_lock[0], want_lock[k]));
            expect_true(hdr_valid[0] == want_report[k],
                        $sformatf("symbol %0d header report %b, expected %b", k, hdr_valid[0], want_report[k]));
            if (want_report[k]) begin
                reports++;
                expect_true(hdr_pls[0] == 7'(want_pls[k]) && hdr_len[0] == 16'(want_len[k]),
                            $sformatf("symbol %0d report %h/%0d, expected %h/%0d", k, hdr_pls[0], hdr_len[0],
                                      want_pls[k], want_len[k]));
            end
            received <= received + 1;
        end
        if (rst_core_n && hdr_valid[0] && !frm_valid[0])
            expect_true(0, "header report without a symbol");
    end

    // the hit and the reference at the tracker, every symbol
    int probed = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && u_wide.valid_delay[6]) begin
            expect_true(u_wide.sof_hit == hit[probed],
                        $sformatf("symbol %0d hit %b, expected %b", probed, u_wide.sof_hit, hit[probed]));
            expect_true($signed(u_wide.ref_r) == reference_r[probed] && $signed(u_wide.ref_i) == reference_i[probed],
                        $sformatf("symbol %0d reference %0d %0d, expected %0d %0d", probed,
                                  $signed(u_wide.ref_r), $signed(u_wide.ref_i), reference_r[probed], reference_i[probed]));
            probed <= probed + 1;
        end
    end

    // both lane counts give the same outputs in every cycle
    always @(posedge clk_core) begin
        if (rst_core_n)
            expect_true({frm_valid[0], frm_i[0], frm_q[0], frm_deliver[0], frm_index[0], frm_first[0], frm_last[0],
                         frm_pilot[0], hdr_valid[0], hdr_pls[0], hdr_len[0], trk_lock[0], u_wide.sof_hit}
                        == {frm_valid[1], frm_i[1], frm_q[1], frm_deliver[1], frm_index[1], frm_first[1], frm_last[1],
                            frm_pilot[1], hdr_valid[1], hdr_pls[1], hdr_len[1], trk_lock[1], u_narrow.sof_hit},
                        $sformatf("cycle %0d: 26 and 13 lanes differ", cycle));
    end

    initial begin
        for (int n = 0; n < 400; n++)
            push_random(-1, -1);
        push_frame({5'd25, 1'b1, 1'b1}, 1, 1, 0);
        push_frame({5'd4, 1'b1, 1'b0}, 1, 1, 0);
        push_frame({5'd0, 1'b1, 1'b1}, 1, 1, 0);
        push_frame({5'd20, 1'b1, 1'b1}, 1, 1, 0);
        push_frame({5'd30, 1'b1, 1'b0}, 1, 1, 0);
        push_frame({5'd14, 1'b1, 1'b1}, 1, 1, 0);
        push_frame({5'd7, 1'b1, 1'b1}, 0, 1, 0);
        push_frame({5'd9, 1'b1, 1'b0}, 1, 1, 0);
        push_frame({5'd11, 1'b1, 1'b1}, 0, 1, 0);
        push_frame({5'd2, 1'b1, 1'b0}, 0, 0, 0);
        push_frame({5'd26, 1'b0, 1'b1}, 1, 1, 0);
        push_frame({5'd17, 1'b1, 1'b0}, 1, 1, 0);
        for (int n = 0; n < 300; n++)
            push_random(-1, -1);
        compute_reference();

        repeat (3) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (5) @(negedge clk_core);

        for (int k = 0; k < symbol_count; k++) begin
            ontime_valid = 1'b1;
            ontime_i = 12'(sym_i[k]);
            ontime_q = 12'(sym_q[k]);
            sent_cycle[k] = cycle;
            sent = k + 1;
            @(negedge clk_core);
            ontime_valid = 1'b0;
            ontime_i = 12'($urandom);
            ontime_q = 12'($urandom);
            repeat (spacing[k] - 1) @(negedge clk_core);
        end
        repeat (20) @(negedge clk_core);

        expect_true(received == symbol_count, $sformatf("%0d of %0d symbols left", received, symbol_count));
        expect_true(probed == symbol_count, $sformatf("%0d of %0d symbols probed", probed, symbol_count));

        // the stimulus must exercise every path: each frame that the tracker
        // should hold is reported with its own code at its index 190, and the
        // reference must see a rejection, a missed SOF that is bridged and one
        // that loses lock. False hits in the data make this unpredictable at a
        // low threshold, where the run only compares with the reference.
        for (int f = 0; f < frame_count && THRESHOLD >= 200; f++) begin
            automatic int k = frame_start[f] + 190;
            if (frame_reported[f])
                expect_true(want_report[k] && want_pls[k] == frame_pls[f],
                            $sformatf("frame %0d (code %h) is not reported at its index 190", f, frame_pls[f]));
            else
                expect_true(!want_tracked[k], $sformatf("frame %0d is still tracked at its index 190", f));
        end
        begin
            int rejections = 0;
            int losses = 0;
            int bridged = 0;
            int false_hits = 0;
            for (int k = 1; k < symbol_count; k++) begin
                rejections += int'(want_report[k] && want_len[k] == 0);
                losses += int'(want_tracked[k] && want_index[k] == 25 && !want_tracked[k+1] && true_index[k] == 25);
                bridged += int'(want_tracked[k] && want_index[k] == 25 && !hit[k] && want_tracked[k+1]);
            end
            for (int k = 0; k < symbol_count; k++)
                false_hits += int'(hit[k] && true_index[k] != 25);
            $display("symbols %0d, frames %0d, reports %0d, rejections %0d, missed SOFs bridged %0d, lock losses %0d",
                     symbol_count, frame_count, reports, rejections, bridged, losses);
            $display("threshold %0d: hits away from a SOF %0d", THRESHOLD, false_hits);
            expect_true(THRESHOLD < 200 || (rejections >= 1 && bridged >= 1 && losses >= 1),
                        "a tracker path was not exercised");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "correlator bench failed");
        $finish;
    end

endmodule
