module branch_freq (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [3:0]  cfg_freq_shift,
    input  wire        entry_valid,
    input  wire        entry_block_end,
    input  wire        term_valid,
    input  wire        term_block_start,
    input  wire [20:0] term,
    output reg  [19:0] freq
);

    // block sum of the proportional corrections
    // the new word is formed in every cycle, and is only taken long after the
    // last pilot of a block, when the sum is complete and freq is steady
    reg signed [26:0] block_sum;
    reg        [19:0] freq_pending;

    wire signed [20:0] term_signed = term;
    wire signed [26:0] block_shifted = block_sum >>> cfg_freq_shift;
    wire signed [27:0] freq_sum = $signed(freq) + block_shifted;
    wire        [19:0] freq_sat = (freq_sum > 28'sd524287) ? 20'h7ffff : (freq_sum < -28'sd524288) ? 20'h80000 : freq_sum[19:0];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            block_sum <= 27'sd0;
            freq_pending <= 20'd0;
        end else begin
            if (term_valid && term_block_start)
                block_sum <= term_signed;
            else if (term_valid)
                block_sum <= block_sum + term_signed;
            freq_pending <= freq_sat;
        end
    end

    // update at the sixteenth symbol after the last pilot
    // the word is loaded as the fifteenth symbol enters, because the phase
    // unit forms each advance one cycle before its symbol enters
    reg       counting;
    reg [3:0] count;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            counting <= 1'b0;
            count <= 4'd0;
            freq <= 20'd0;
        end else if (entry_valid) begin
            if (entry_block_end) begin
                counting <= 1'b1;
                count <= 4'd0;
            end else if (counting) begin
                count <= count + 4'd1;
                if (count == 4'd14) begin
                    counting <= 1'b0;
                    freq <= freq_pending;
                end
            end
        end
    end

endmodule
