`timescale 1ns / 1ps

module branch_snr_tb;

    localparam int MAX_CYCLES = 200000;
    localparam int MAX_SYMBOLS = 40000;
    // a symbol entering in cycle t is at the last multiply stage in t + 3 and derotated in t + 4
    localparam int NEXT = 3;
    localparam int DEROTATE = 4;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        next_valid = 1'b0;
    logic        next_block_end = 1'b0;
    logic        pilot_valid = 1'b0;
    logic        pilot_block_start = 1'b0;
    logic        pilot_block_end = 1'b0;
    logic [11:0] pilot_i = 12'd0;
    logic [11:0] pilot_q = 12'd0;
    logic [4:0]  weight;
    logic        snr_valid;
    logic [11:0] snr_phase;

    branch_snr u_snr (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .next_valid        (next_valid),
        .next_block_end    (next_block_end),
        .pilot_valid       (pilot_valid),
        .pilot_block_start (pilot_block_start),
        .pilot_block_end   (pilot_block_end),
        .pilot_i           (pilot_i),
        .pilot_q           (pilot_q),
        .weight            (weight),
        .snr_valid         (snr_valid),
        .snr_phase         (snr_phase)
    );

    always #4.3475 clk_core = !clk_core;

    // symbol schedule with the estimate each symbol must carry
    int          symbol_cycle [0:MAX_SYMBOLS - 1];
    bit          symbol_pilot [0:MAX_SYMBOLS - 1];
    bit          symbol_start [0:MAX_SYMBOLS - 1];
    bit          symbol_end [0:MAX_SYMBOLS - 1];
    logic [11:0] symbol_i [0:MAX_SYMBOLS - 1];
    logic [11:0] symbol_q [0:MAX_SYMBOLS - 1];
    logic [4:0]  symbol_weight [0:MAX_SYMBOLS - 1];
    logic [11:0] symbol_phase [0:MAX_SYMBOLS - 1];
    bit          symbol_report [0:MAX_SYMBOLS - 1];
    int          next_at [0:MAX_CYCLES - 1];
    int          derotated_at [0:MAX_CYCLES - 1];
    int          symbols;
    int          next_cycle;
    int          report_from;
    logic [4:0]  weight_now;
    logic [11:0] phase_now;
    logic [4:0]  weight_pending;
    logic [11:0] phase_pending;
    bit          codes_seen [0:31];
    int          block_base;
    int          block_spread;

    function automatic int s12(input logic [11:0] value);
        return int'(signed'(value));
    endfunction

    function automatic int lg(input int value);
        int top;
        if (value < 1)
            value = 1;
        top = $clog2(value + 1) - 1;
        return 4 * top + (((value << 2) >> top) & 3);
    endfunction

    // one pilot (first_i, first_q), a pair (spread, -spread) and zeros
    function automatic void small_sums(input int position, input int first_i, input int first_q, input int spread, output logic [11:0] value_i, output logic [11:0] value_q);
        if (position == 0) begin
            value_i = 12'(first_i);
            value_q = 12'(first_q);
        end
        if (position == 1) begin
            value_i = 12'(spread);
            value_q = 12'(-spread);
        end
    endfunction

    // pilots of block style: 0 ordinary, 1 on the diagonal, 2 opposite, 3 to 5 A of 1 to 3
    // with codes of 30, 28 and 30, 6 and 7 phase sums past full scale, 8 A = 0 and E = 2,
    // 9 a code of exactly 32, 10 a code of exactly -1, 11 full scale
    function automatic void pick_pilot(input int style, input int position, output logic [11:0] value_i, output logic [11:0] value_q);
        value_i = 12'd0;
        value_q = 12'd0;
        case (style)
            0: begin
                value_i = 12'(block_base + $urandom_range(0, 2 * block_spread) - block_spread);
                value_q = 12'(block_base + $urandom_range(0, 2 * block_spread) - block_spread);
            end
            1: begin
                value_i = 12'($urandom_range(0, 1800));
                value_q = value_i;
            end
            2: begin
                value_i = 12'($urandom_range(0, 900));
                value_q = 12'(-$urandom_range(0, 1000));
            end
            3: small_sums(position, 1, 0, 2, value_i, value_q);
            4: small_sums(position, 1, 1, 4, value_i, value_q);
            5: small_sums(position, 2, 1, 4, value_i, value_q);
            6: begin
                value_i = 12'h7ff;
                value_q = 12'h800;
            end
            7: begin
                value_i = 12'h800;
                value_q = 12'h7ff;
            end
            8: small_sums(position, 1, -1, 0, value_i, value_q);
            9: small_sums(position, 1, 1, 3, value_i, value_q);
            10: small_sums(position, 3, 2, 80, value_i, value_q);
            default: begin
                value_i = ($urandom_range(0, 3) == 0) ? 12'h800 : 12'h7ff;
                value_q = ($urandom_range(0, 3) == 0) ? 12'h7ff : 12'h800;
            end
        endcase
    endfunction

    task automatic add_symbols(input int data, input bit with_block, input int style);
        int amplitude;
        int error;
        int phase;
        int code;
        int last_pilot;
        block_base = $urandom_range(100, 1400);
        block_spread = $urandom_range(0, 1 << $urandom_range(1, 9));
        for (int n = 0; n < data + (with_block ? 36 : 0); n++) begin
            int position = n - data;
            logic [11:0] value_i;
            logic [11:0] value_q;
            if (position >= 0) begin
                pick_pilot(style, position, value_i, value_q);
            end else begin
                value_i = 12'($urandom);
                value_q = 12'($urandom);
            end
            symbol_cycle[symbols] = next_cycle;
            symbol_pilot[symbols] = position >= 0;
            symbol_start[symbols] = position == 0;
            symbol_end[symbols] = position == 35;
            symbol_i[symbols] = value_i;
            symbol_q[symbols] = value_q;
            symbol_report[symbols] = symbols == report_from;
            if (symbols == report_from) begin
                weight_now = weight_pending;
                phase_now = phase_pending;
            end
            symbol_weight[symbols] = weight_now;
            symbol_phase[symbols] = phase_now;
            next_cycle += ($urandom_range(0, 3) == 0) ? 3 : 2;
            symbols++;
        end
        if (with_block) begin
            amplitude = 0;
            error = 0;
            phase = 0;
            last_pilot = symbols - 1;
            for (int m = last_pilot - 35; m <= last_pilot; m++) begin
                amplitude += s12(symbol_i[m]) + s12(symbol_q[m]);
                error += (s12(symbol_i[m]) > s12(symbol_q[m])) ? s12(symbol_i[m]) - s12(symbol_q[m]) : s12(symbol_q[m]) - s12(symbol_i[m]);
                phase += s12(symbol_q[m]) - s12(symbol_i[m]);
            end
            if (error == 0)
                error = 1;
            code = lg(amplitude) - 2 * lg(error) + 48;
            code = (code < 0) ? 0 : (code > 31) ? 31 : code;
            if (amplitude <= 0)
                code = 0;
            phase = phase >>> 6;
            phase = (phase > 2047) ? 2047 : (phase < -2048) ? -2048 : phase;
            weight_pending = 5'(code);
            phase_pending = 12'(phase);
            codes_seen[code] = 1'b1;
            report_from = last_pilot + 32;
        end
    endtask

    // stimulus by cycle
    int cycle;
    bit running;

    always @(posedge clk_core) begin
        if (running) begin
            int coming;
            int arriving;
            cycle <= cycle + 1;
            coming = (cycle + 1 < MAX_CYCLES) ? next_at[cycle + 1] : -1;
            arriving = (cycle + 1 < MAX_CYCLES) ? derotated_at[cycle + 1] : -1;
            next_valid <= coming >= 0;
            next_block_end <= coming >= 0 && symbol_end[coming];
            pilot_valid <= arriving >= 0 && symbol_pilot[arriving];
            pilot_block_start <= arriving >= 0 && symbol_start[arriving];
            pilot_block_end <= arriving >= 0 && symbol_end[arriving];
            if (arriving >= 0) begin
                pilot_i <= symbol_i[arriving];
                pilot_q <= symbol_q[arriving];
            end
        end
    end

    // estimate carried by each symbol as it leaves
    int errors;
    int checks;
    int reports;
    int leaving;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
    endtask

    always @(posedge clk_core) begin
        if (running) begin
            leaving = derotated_at[cycle];
            if (leaving >= 0) begin
                checks++;
                if (weight != symbol_weight[leaving])
                    fail($sformatf("symbol %0d carries weight %0d, expected %0d", leaving, weight, symbol_weight[leaving]));
                if (snr_phase != symbol_phase[leaving])
                    fail($sformatf("symbol %0d sees phase %03x, expected %03x", leaving, snr_phase, symbol_phase[leaving]));
                if (snr_valid != symbol_report[leaving])
                    fail($sformatf("symbol %0d sees snr_valid %0d", leaving, snr_valid));
                if (snr_valid)
                    reports++;
            end else if (snr_valid) begin
                fail("snr_valid without a symbol");
            end
        end
    end

    int distinct;

    initial begin
        errors = 0;
        checks = 0;
        reports = 0;
        symbols = 0;
        next_cycle = 4;
        report_from = -1;
        weight_now = 5'd0;
        phase_now = 12'd0;
        for (int c = 0; c < MAX_CYCLES; c++) begin
            next_at[c] = -1;
            derotated_at[c] = -1;
        end
        for (int code = 0; code < 32; code++)
            codes_seen[code] = 1'b0;

        add_symbols(300, 1'b0, 0);
        for (int style = 0; style < 12; style++) begin
            add_symbols(100, 1'b1, style);
            add_symbols(60, 1'b1, 0);
        end
        for (int b = 0; b < 400; b++)
            add_symbols(40, 1'b1, 0);
        add_symbols(40, 1'b0, 0);
        for (int s = 0; s < symbols; s++) begin
            next_at[symbol_cycle[s] + NEXT] = s;
            derotated_at[symbol_cycle[s] + DEROTATE] = s;
        end

        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        cycle = 0;
        @(posedge clk_core);
        running <= 1'b1;
        repeat (next_cycle + 10) @(posedge clk_core);
        running <= 1'b0;

        distinct = 0;
        for (int code = 0; code < 32; code++)
            distinct += codes_seen[code];
        $display("%0d symbols, %0d estimates, %0d codes, %0d checks, %0d errors", symbols, reports, distinct, checks, errors);
        if (reports != 424)
            fail($sformatf("%0d estimates, expected 424", reports));
        if (!codes_seen[0] || !codes_seen[31] || !codes_seen[30] || !codes_seen[28] || distinct < 24)
            fail("the blocks did not reach the cases");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
