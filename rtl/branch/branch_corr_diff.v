module branch_corr_diff (
    input  wire               clk_core,
    input  wire               rst_core_n,
    input  wire               load,
    input  wire signed [11:0] cur_i,
    input  wire signed [11:0] cur_q,
    input  wire signed [11:0] prev_i,
    input  wire signed [11:0] prev_q,
    output wire               diff_valid,
    output wire signed [13:0] diff_r,
    output wire signed [12:0] diff_i
);

    // the two multipliers are shared over the two cycles of a symbol:
    // x forms I I' then Q Q', y forms Q I' then I Q'.
    reg [1:0] stage;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            stage <= 2'd0;
        else
            stage <= {stage[0], load};
    end

    wire second = stage[1];

    wire signed [11:0] operand_x = second ? cur_q : cur_i;
    wire signed [11:0] operand_y = second ? cur_i : cur_q;
    wire signed [11:0] operand_b = second ? prev_q : prev_i;
    wire signed [23:0] product_x = operand_x * operand_b;
    wire signed [23:0] product_y = operand_y * operand_b;

    reg  signed [23:0] first_x;
    reg  signed [23:0] first_y;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            first_x <= 24'sd0;
            first_y <= 24'sd0;
        end else if (stage[0]) begin
            first_x <= product_x;
            first_y <= product_y;
        end
    end

    // the sums leave unregistered, the history stores them
    wire signed [24:0] sum_r = first_x + product_x;
    wire signed [24:0] sum_i = first_y - product_y;

    assign diff_valid = stage[1];
    assign diff_r = sum_r[24:11];
    assign diff_i = sum_i[23:11];

endmodule
