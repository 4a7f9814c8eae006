module branch_pls_slicer (
    input  wire               clk_core,
    input  wire               rst_core_n,
    input  wire               keep_ref,
    input  wire signed [15:0] ref_r,
    input  wire signed [15:0] ref_i,
    input  wire               slice,
    input  wire               slice_last,
    input  wire               slice_odd,
    input  wire signed [11:0] sym_i,
    input  wire signed [11:0] sym_q,
    output reg                bit_valid,
    output reg                bit_value,
    output reg                bit_last
);

    // with a = I + Q and b = Q - I, Re(u) Rr + Im(u) Ri is
    // I (Rr - Ri) + Q (Rr + Ri) at an even index and
    // Q (Rr - Ri) - I (Rr + Ri) at an odd one.
    reg signed [16:0] kept_diff;
    reg signed [16:0] kept_sum;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            kept_diff <= 17'sd0;
            kept_sum <= 17'sd0;
        end else if (keep_ref) begin
            kept_diff <= ref_r - ref_i;
            kept_sum <= ref_r + ref_i;
        end
    end

    reg second;
    reg odd;
    reg last;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            second <= 1'b0;
            odd <= 1'b0;
            last <= 1'b0;
        end else begin
            second <= slice;
            if (slice) begin
                odd <= slice_odd;
                last <= slice_last;
            end
        end
    end

    // one multiplier over the two cycles of a symbol
    wire signed [12:0] negated_i = -sym_i;
    wire signed [12:0] first_operand = slice_odd ? sym_q : sym_i;
    wire signed [12:0] second_operand = odd ? negated_i : sym_q;
    wire signed [12:0] operand = second ? second_operand : first_operand;
    wire signed [16:0] factor = second ? kept_sum : kept_diff;
    wire signed [27:0] product = operand * factor;

    reg  signed [27:0] first;
    wire signed [28:0] dot = first + product;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            first <= 28'sd0;
            bit_valid <= 1'b0;
            bit_value <= 1'b0;
            bit_last <= 1'b0;
        end else begin
            if (slice)
                first <= product;
            bit_valid <= second;
            bit_last <= second && last;
            if (second)
                bit_value <= dot[28];
        end
    end

endmodule
