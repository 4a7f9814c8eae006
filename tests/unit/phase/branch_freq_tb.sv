`timescale 1ns / 1ps

module branch_freq_tb;

    localparam int MAX_CYCLES = 200000;
    localparam int MAX_SYMBOLS = 80000;
    // a symbol entering in cycle t leaves the loop filter in t + 6
    localparam int FILTER = 6;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [3:0]  cfg_freq_shift = 4'd0;
    logic        entry_valid = 1'b0;
    logic        entry_block_end = 1'b0;
    logic        term_valid = 1'b0;
    logic        term_block_start = 1'b0;
    logic [20:0] term = 21'd0;
    logic [19:0] freq;

    branch_freq u_freq (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_freq_shift    (cfg_freq_shift),
        .entry_valid       (entry_valid),
        .entry_block_end   (entry_block_end),
        .term_valid        (term_valid),
        .term_block_start  (term_block_start),
        .term              (term),
        .freq              (freq)
    );

    always #4.3475 clk_core = !clk_core;

    // symbol schedule
    int          symbol_cycle [0:MAX_SYMBOLS - 1];
    bit          symbol_pilot [0:MAX_SYMBOLS - 1];
    bit          symbol_start [0:MAX_SYMBOLS - 1];
    bit          symbol_end [0:MAX_SYMBOLS - 1];
    logic [20:0] symbol_term [0:MAX_SYMBOLS - 1];
    int          symbol_freq [0:MAX_SYMBOLS - 1];
    logic [3:0]  symbol_shift [0:MAX_SYMBOLS - 1];
    int          entry_at [0:MAX_CYCLES - 1];
    int          filtered_at [0:MAX_CYCLES - 1];
    int          symbols;
    int          cycles;
    int          blocks;
    int          saturated;
    int          freq_pending;
    int          pending_from;

    function automatic int s21(input logic [20:0] value);
        return int'(signed'(value));
    endfunction

    function automatic int sat20(input longint value);
        if (value > 524287)
            return 524287;
        if (value < -524288)
            return -524288;
        return int'(value);
    endfunction

    // proportional corrections (e * 2^8) >>> kp: 0 small, 1 any, 2 and 3 full scale
    function automatic logic [20:0] pick_term(input int style);
        logic signed [20:0] scaled;
        if (style == 2)
            return 21'h100000;
        if (style == 3)
            return 21'h0fff00;
        if (style == 1)
            scaled = {13'($urandom), 8'd0};
        else
            scaled = {13'($urandom_range(0, 600) - 300), 8'd0};
        return scaled >>> $urandom_range(0, 15);
    endfunction

    // data symbols, then a pilot block, with the frequency word each symbol's advance must use
    task automatic add_symbols(input int data, input bit with_block, input int style, input int shift, inout int freq_now, inout int next_cycle);
        longint rotation;
        int     last_pilot;
        int     gap;
        for (int n = 0; n < data + (with_block ? 36 : 0); n++) begin
            int position = n - data;
            symbol_cycle[symbols] = next_cycle;
            symbol_pilot[symbols] = position >= 0;
            symbol_start[symbols] = position == 0;
            symbol_end[symbols] = position == 35;
            symbol_term[symbols] = pick_term(style);
            if (symbols == pending_from)
                freq_now = freq_pending;
            symbol_freq[symbols] = freq_now;
            symbol_shift[symbols] = 4'(shift);
            gap = ($urandom_range(0, 3) == 0) ? 3 : 2;
            next_cycle += gap + (($urandom_range(0, 50) == 0) ? 5 : 0);
            symbols++;
        end
        if (with_block) begin
            rotation = 0;
            last_pilot = symbols - 1;
            for (int m = last_pilot - 35; m <= last_pilot; m++)
                rotation += s21(symbol_term[m]);
            rotation = rotation >>> shift;
            if (freq_now + rotation > 524287 || freq_now + rotation < -524288)
                saturated++;
            freq_pending = sat20(freq_now + rotation);
            pending_from = last_pilot + 16;
            blocks++;
        end
    endtask

    // stimulus by cycle
    int cycle;
    bit running;

    always @(posedge clk_core) begin
        if (running) begin
            int entering;
            int arriving;
            cycle <= cycle + 1;
            entering = (cycle + 1 < MAX_CYCLES) ? entry_at[cycle + 1] : -1;
            arriving = (cycle + 1 < MAX_CYCLES) ? filtered_at[cycle + 1] : -1;
            entry_valid <= entering >= 0;
            entry_block_end <= entering >= 0 && symbol_end[entering];
            if (entering >= 0)
                cfg_freq_shift <= symbol_shift[entering];
            // the loop filter holds its outputs between pilots
            term_valid <= arriving >= 0 && symbol_pilot[arriving];
            if (arriving >= 0 && symbol_pilot[arriving]) begin
                term_block_start <= symbol_start[arriving];
                term <= symbol_term[arriving];
            end
        end
    end

    // the advance of a symbol entering in cycle t is formed from the word of cycle t - 1
    int   errors;
    int   checks;
    int   entered;
    logic [19:0] freq_before;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endtask

    always @(posedge clk_core) begin
        freq_before <= freq;
        if (running && entry_valid) begin
            checks++;
            if (freq_before != symbol_freq[entered][19:0])
                fail($sformatf("symbol %0d advances by %05x, expected %05x", entered, freq_before, symbol_freq[entered][19:0]));
            entered++;
        end
    end

    initial begin
        int freq_now;
        int next_cycle;
        errors = 0;
        checks = 0;
        entered = 0;
        symbols = 0;
        blocks = 0;
        saturated = 0;
        freq_now = 0;
        pending_from = -1;
        next_cycle = 4;
        for (int c = 0; c < MAX_CYCLES; c++) begin
            entry_at[c] = -1;
            filtered_at[c] = -1;
        end

        // small corrections
        add_symbols(100, 1'b0, 0, 6, freq_now, next_cycle);
        for (int b = 0; b < 12; b++)
            add_symbols(1440, 1'b1, 0, 6, freq_now, next_cycle);
        add_symbols(1440, 1'b0, 0, 6, freq_now, next_cycle);
        cycles = next_cycle + 40;
        for (int s = 0; s < symbols; s++) begin
            entry_at[symbol_cycle[s]] = s;
            filtered_at[symbol_cycle[s] + FILTER] = s;
        end

        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        cycle = 0;
        @(posedge clk_core);
        running <= 1'b1;
        repeat (cycles) @(posedge clk_core);
        running <= 1'b0;

        // every shift, with corrections up to full scale, after a reset
        @(negedge clk_core);
        rst_core_n = 1'b0;
        for (int c = 0; c < MAX_CYCLES; c++) begin
            entry_at[c] = -1;
            filtered_at[c] = -1;
        end
        symbols = 0;
        entered = 0;
        freq_now = 0;
        pending_from = -1;
        next_cycle = 4;
        for (int shift = 0; shift < 16; shift++) begin
            add_symbols(200, 1'b0, 1, shift, freq_now, next_cycle);
            add_symbols(20, 1'b1, 1, shift, freq_now, next_cycle);
            add_symbols(20, 1'b1, 2 + shift % 2, shift, freq_now, next_cycle);
            add_symbols(20, 1'b1, 0, shift, freq_now, next_cycle);
            add_symbols(200, 1'b0, 1, shift, freq_now, next_cycle);
        end
        cycles = next_cycle + 40;
        for (int s = 0; s < symbols; s++) begin
            entry_at[symbol_cycle[s]] = s;
            filtered_at[symbol_cycle[s] + FILTER] = s;
        end
        @(negedge clk_core);
        rst_core_n = 1'b1;
        cycle = 0;
        @(posedge clk_core);
        running <= 1'b1;
        repeat (cycles) @(posedge clk_core);
        running <= 1'b0;

        $display("%0d blocks, %0d saturated, %0d checks, %0d errors", blocks, saturated, checks, errors);
        if (blocks == 0 || saturated == 0)
            fail("the blocks did not reach the cases");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
