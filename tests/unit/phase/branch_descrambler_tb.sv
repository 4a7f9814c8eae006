`timescale 1ns / 1ps

module branch_descrambler_tb;

    localparam int PERIOD = (1 << 18) - 1;
    localparam int SHIFT = 131072;
    localparam int MAX_K = 40000;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [17:0] cfg_scramble_seed = 18'd1;
    logic        frm_valid = 1'b0;
    logic [11:0] frm_i = 12'd0;
    logic [11:0] frm_q = 12'd0;
    logic        frm_deliver = 1'b0;
    logic [15:0] frm_index = 16'd0;
    logic        frm_first = 1'b0;
    logic        frm_last = 1'b0;
    logic        frm_pilot = 1'b0;

    logic        dsc_valid;
    logic [11:0] dsc_i;
    logic [11:0] dsc_q;
    logic        dsc_deliver;
    logic [15:0] dsc_index;
    logic        dsc_first;
    logic        dsc_last;
    logic        dsc_pilot;

    branch_descrambler u_descrambler (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_scramble_seed (cfg_scramble_seed),
        .frm_valid         (frm_valid),
        .frm_i             (frm_i),
        .frm_q             (frm_q),
        .frm_deliver       (frm_deliver),
        .frm_index         (frm_index),
        .frm_first         (frm_first),
        .frm_last          (frm_last),
        .frm_pilot         (frm_pilot),
        .dsc_valid         (dsc_valid),
        .dsc_i             (dsc_i),
        .dsc_q             (dsc_q),
        .dsc_deliver       (dsc_deliver),
        .dsc_index         (dsc_index),
        .dsc_first         (dsc_first),
        .dsc_last          (dsc_last),
        .dsc_pilot         (dsc_pilot)
    );

    always #4.3475 clk_core = !clk_core;

    // the sequences as the standard writes them
    bit x_sequence [0:PERIOD + 17];
    bit y_sequence [0:PERIOD + 17];
    logic [1:0] rotation [0:MAX_K - 1];

    function automatic bit z_bit(input int code, input int i);
        return x_sequence[(i + code) % PERIOD] ^ y_sequence[i];
    endfunction

    task automatic load_code(input int code);
        for (int i = 0; i < 18; i++)
            cfg_scramble_seed[i] = x_sequence[(code + i) % PERIOD];
        for (int k = 0; k < MAX_K; k++)
            rotation[k] = {z_bit(code, (k + SHIFT) % PERIOD), z_bit(code, k)};
    endtask

    function automatic logic [11:0] negate(input logic [11:0] value);
        return (value == 12'h800) ? 12'h7ff : 12'd0 - value;
    endfunction

    int errors;
    int checks;
    int sent;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10)
            $display("BENCH FAIL: %s", text);
    endtask

    // expected output, one cycle after each input
    logic        expect_valid;
    logic [11:0] expect_i;
    logic [11:0] expect_q;
    logic [19:0] expect_tag;
    logic        delayed_valid;
    logic [11:0] delayed_i;
    logic [11:0] delayed_q;
    logic [19:0] delayed_tag;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            delayed_valid <= 1'b0;
        end else begin
            if (delayed_valid) begin
                checks++;
                if (!dsc_valid)
                    fail($sformatf("index %0d missing", delayed_tag[15:0]));
                else if ({dsc_i, dsc_q} != {delayed_i, delayed_q})
                    fail($sformatf("index %0d gives %03x %03x, expected %03x %03x", delayed_tag[15:0], dsc_i, dsc_q, delayed_i, delayed_q));
                else if ({dsc_deliver, dsc_first, dsc_last, dsc_pilot, dsc_index} != delayed_tag)
                    fail($sformatf("index %0d has flags %b%b%b%b and index %0d", delayed_tag[15:0], dsc_deliver, dsc_first, dsc_last, dsc_pilot, dsc_index));
            end else if (dsc_valid) begin
                fail("symbol out of nothing");
            end
            delayed_valid <= expect_valid;
            delayed_i <= expect_i;
            delayed_q <= expect_q;
            delayed_tag <= expect_tag;
        end
    end

    task automatic send(input logic [11:0] value_i, input logic [11:0] value_q, input bit deliver, input int index, input int frame_length);
        logic [1:0] turn;
        frm_valid <= 1'b1;
        frm_i <= value_i;
        frm_q <= value_q;
        frm_deliver <= deliver;
        frm_index <= index[15:0];
        frm_first <= deliver && index == 90;
        frm_last <= deliver && index == frame_length - 1;
        frm_pilot <= deliver && index % 7 == 3;
        turn = deliver ? rotation[index - 90] : 2'd0;
        expect_valid <= 1'b1;
        case (turn)
            2'd0: {expect_i, expect_q} <= {value_i, value_q};
            2'd1: {expect_i, expect_q} <= {value_q, negate(value_i)};
            2'd2: {expect_i, expect_q} <= {negate(value_i), negate(value_q)};
            default: {expect_i, expect_q} <= {negate(value_q), value_i};
        endcase
        expect_tag <= {deliver, deliver && index == 90, deliver && index == frame_length - 1, deliver && index % 7 == 3, index[15:0]};
        sent++;
        @(posedge clk_core);
        frm_valid <= 1'b0;
        expect_valid <= 1'b0;
    endtask

    function automatic logic [11:0] sample();
        int pick = $urandom_range(0, 9);
        if (pick == 0)
            return 12'h800;
        if (pick == 1)
            return 12'h7ff;
        return 12'($urandom);
    endfunction

    // one frame from index 0, delivered from 90 until it ends or is cut
    task automatic frame(input int frame_length, input int cut);
        for (int index = 0; index < frame_length; index++) begin
            send(sample(), sample(), index >= 90 && index < cut, index, frame_length);
            repeat ($urandom_range(0, 2)) @(posedge clk_core);
        end
    endtask

    initial begin
        x_sequence[0] = 1'b1;
        for (int i = 1; i < 18; i++)
            x_sequence[i] = 1'b0;
        for (int i = 0; i < 18; i++)
            y_sequence[i] = 1'b1;
        for (int i = 0; i < PERIOD; i++) begin
            x_sequence[i + 18] = x_sequence[i + 7] ^ x_sequence[i];
            y_sequence[i + 18] = y_sequence[i + 10] ^ y_sequence[i + 7] ^ y_sequence[i + 5] ^ y_sequence[i];
        end
        errors = 0;
        checks = 0;
        sent = 0;
        expect_valid = 1'b0;

        // code 0 gives the start state 0x00001
        load_code(0);
        if (cfg_scramble_seed != 18'h00001)
            fail($sformatf("code 0 gives start state %05x", cfg_scramble_seed));

        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        @(posedge clk_core);
        frame(3000, 3000);
        frame(1200, 1200);

        // a frame cut after its header decision, then a whole one
        load_code(1);
        frame(900, 190);
        frame(33282, 33282);

        // a reset in mid-frame, then a new frame in the first cycle after it
        load_code(200000);
        frame(600, 600);
        for (int index = 0; index < 400; index++)
            send(sample(), sample(), index >= 90, index, 5000);
        #2.0;
        rst_core_n = 1'b0;
        #3.0;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        frame(2000, 2000);
        load_code(PERIOD - 1);
        frame(1500, 1500);

        repeat (3) @(posedge clk_core);
        $display("%0d symbols sent, %0d checks, %0d errors", sent, checks, errors);
        if (checks == 0)
            fail("nothing was checked");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
