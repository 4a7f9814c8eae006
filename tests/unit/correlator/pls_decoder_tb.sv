`timescale 1ns / 1ps

module pls_decoder_tb;

    localparam logic [63:0] SCRAMBLE = 64'h719D83C953422DFA;
    localparam logic [31:0] GENERATOR [6] = '{32'h55555555, 32'h33333333, 32'h0F0F0F0F,
                                              32'h00FF00FF, 32'h0000FFFF, 32'hFFFFFFFF};

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        bit_valid = 1'b0;
    logic        bit_value = 1'b0;
    logic        bit_last = 1'b0;
    logic [6:0]  pls;
    logic [15:0] frame_len;
    logic        pilots;

    branch_pls_decoder u_decoder (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .bit_valid  (bit_valid),
        .bit_value  (bit_value),
        .bit_last   (bit_last),
        .pls        (pls),
        .frame_len  (frame_len),
        .pilots     (pilots)
    );

    always #4.347 clk_core = !clk_core;

    int passed = 0;
    int failed = 0;

    function automatic logic [31:0] codeword(input logic [5:0] value);
        logic [31:0] word = 32'd0;
        for (int row = 0; row < 6; row++)
            if (value[5-row])
                word ^= GENERATOR[row];
        return word;
    endfunction

    // the 64 transmitted bits, first one in bit 63
    function automatic logic [63:0] encode(input logic [6:0] code);
        logic [31:0] word = codeword(code[6:1]);
        logic [63:0] bits = 64'd0;
        for (int m = 0; m < 32; m++) begin
            bits[63-2*m] = word[31-m];
            bits[62-2*m] = word[31-m] ^ code[0];
        end
        return bits ^ SCRAMBLE;
    endfunction

    // minimum distance with the lowest value winning a tie, found by a full search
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

    function automatic bit has_tie(input logic [63:0] received);
        logic [63:0] plain = received ^ SCRAMBLE;
        logic [31:0] first = 32'd0;
        int count = 0;
        int best_distance = 99;
        for (int m = 0; m < 32; m++)
            first[31-m] = plain[63-2*m];
        for (int value = 0; value < 64; value++) begin
            int distance = $countones(first ^ codeword(6'(value)));
            if (distance < best_distance) begin
                best_distance = distance;
                count = 1;
            end else if (distance == best_distance) begin
                count++;
            end
        end
        return count > 1;
    endfunction

    function automatic int expected_length(input logic [6:0] code);
        int modcod = code[6:2];
        int short_frame = code[1];
        int pilot = code[0];
        int slots;
        if (modcod == 0)
            return 3330;
        if (modcod >= 29)
            return 0;
        if (modcod <= 11)
            slots = short_frame ? 90 : 360;
        else if (modcod <= 17)
            slots = short_frame ? 60 : 240;
        else if (modcod <= 23)
            slots = short_frame ? 45 : 180;
        else
            slots = short_frame ? 36 : 144;
        return 90 + 90 * slots + 36 * pilot * ((slots - 1) / 16);
    endfunction

    task automatic send(input logic [63:0] bits, input int gap);
        for (int n = 0; n < 64; n++) begin
            @(negedge clk_core);
            bit_valid = 1'b1;
            bit_value = bits[63-n];
            bit_last = n == 63;
            @(negedge clk_core);
            bit_valid = 1'b0;
            bit_last = 1'b0;
            repeat (gap) @(negedge clk_core);
        end
        repeat (80) @(negedge clk_core);
    endtask

    task automatic check(input logic [63:0] bits, input string what);
        logic [6:0] want = decode(bits);
        int length = expected_length(want);
        logic want_pilots = want[0] && want[6:2] != 5'd0;
        if (pls === want && frame_len === 16'(length) && pilots === want_pilots) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: bits %h gave pls %h len %0d pilots %b, expected %h %0d %b",
                     what, bits, pls, frame_len, pilots, want, length, want_pilots);
        end
    endtask

    int ties = 0;

    initial begin
        logic [63:0] bits;
        repeat (3) @(negedge clk_core);
        rst_core_n = 1'b1;

        // every code without errors, also checked against the code itself
        for (int code = 0; code < 128; code++) begin
            bits = encode(7'(code));
            send(bits, code % 3);
            check(bits, $sformatf("clean code %h", code));
            if (decode(bits) !== 7'(code)) begin
                failed++;
                $display("FAIL reference decode of clean code %h", code);
            end
        end

        // random bit errors, up to and past the correcting power
        for (int trial = 0; trial < 600; trial++) begin
            automatic int flips = trial % 20;
            bits = encode(7'($urandom_range(0, 127)));
            for (int f = 0; f < flips; f++)
                bits[$urandom_range(0, 63)] ^= 1'b1;
            send(bits, trial % 2);
            check(bits, $sformatf("trial %0d with %0d flips", trial, flips));
        end

        // random words, where ties between codewords are common
        for (int trial = 0; trial < 200; trial++) begin
            bits = {$urandom, $urandom};
            ties += int'(has_tie(bits));
            send(bits, 0);
            check(bits, $sformatf("random word %0d", trial));
        end

        $display("random words with a tie: %0d", ties);
        if (ties == 0) begin
            failed++;
            $display("FAIL no tie was exercised");
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "pls decoder bench failed");
        $finish;
    end

endmodule
