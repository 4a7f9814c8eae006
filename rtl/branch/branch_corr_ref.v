module branch_corr_ref (
    input  wire               clk_core,
    input  wire               rst_core_n,
    input  wire               load,
    input  wire signed [11:0] sym_i,
    input  wire signed [11:0] sym_q,
    output reg  signed [15:0] ref_r,
    output reg  signed [15:0] ref_i
);

    localparam ENTRY = 26;
    localparam [25:0] SOF = 26'h18D2E82;

    // z conj(1 + j) = a + j b with a = I + Q and b = Q - I
    wire signed [12:0] sum_a = sym_i + sym_q;
    wire signed [12:0] sum_b = sym_q - sym_i;

    // last eight symbols, newest in entry 0
    reg [8*ENTRY-1:0] window;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            window <= {8*ENTRY{1'b0}};
        else if (load)
            window <= {window[7*ENTRY-1:0], sum_a, sum_b};
    end

    // entry n holds sof symbol i = 26 - n. An odd i adds b_i (a + j b),
    // an even i adds b_i (b - j a).
    wire [8*14-1:0] term_r;
    wire [8*14-1:0] term_i;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_term
            localparam ODD = (n % 2 == 1);
            localparam NEGATE = SOF[n];
            wire signed [13:0] value_a = $signed(window[n*ENTRY+13 +: 13]);
            wire signed [13:0] value_b = $signed(window[n*ENTRY +: 13]);
            wire signed [13:0] part_r = ODD ? value_a : value_b;
            wire signed [13:0] part_i = ODD ? value_b : -value_a;
            assign term_r[n*14 +: 14] = NEGATE ? -part_r : part_r;
            assign term_i[n*14 +: 14] = NEGATE ? -part_i : part_i;
        end
    endgenerate

    // the sum always fits S16, because at most four terms reach 4096 and the
    // other four stop at 4095.
    reg signed [15:0] full_r;
    reg signed [15:0] full_i;
    integer m;

    always @* begin
        full_r = 16'sd0;
        full_i = 16'sd0;
        for (m = 0; m < 8; m = m + 1) begin
            full_r = full_r + $signed(term_r[m*14 +: 14]);
            full_i = full_i + $signed(term_i[m*14 +: 14]);
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ref_r <= 16'sd0;
            ref_i <= 16'sd0;
        end else begin
            ref_r <= full_r;
            ref_i <= full_i;
        end
    end

endmodule
