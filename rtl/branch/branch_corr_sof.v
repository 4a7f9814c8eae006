module branch_corr_sof #(
    parameter LAGS = 26
) (
    input  wire               clk_core,
    input  wire               rst_core_n,
    input  wire               diff_valid,
    input  wire signed [13:0] diff_r,
    input  wire signed [12:0] diff_i,
    input  wire        [7:0]  cfg_sof_threshold,
    output reg                sof_hit
);

    localparam [25:0] SOF = 26'h18D2E82;
    localparam ENTRY = 27;
    localparam PASSES = (LAGS >= 26) ? 1 : 2;

    // twelve of the 25 terms have sigma = -1. Each sum is formed as the
    // running sum of all 25 terms less twice the sum of those twelve, so the
    // lanes add only those.
    localparam NEGATIVE = 12;
    localparam LANES = NEGATIVE / PASSES;

    function negative_term;
        input integer t;
        begin
            negative_term = SOF[24-t] ^ SOF[25-t] ^ (t % 2 == 1);
        end
    endfunction

    function integer negative_position;
        input integer n;
        integer t;
        integer seen;
        begin
            negative_position = 0;
            seen = 0;
            for (t = 0; t < 25; t = t + 1) begin
                if (negative_term(t)) begin
                    if (seen == n)
                        negative_position = t;
                    seen = seen + 1;
                end
            end
        end
    endfunction

    // strobes in the cycles after the history shift
    reg [3:0] stage;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            stage <= 4'd0;
        else
            stage <= {stage[2:0], diff_valid};
    end

    wire second_pass = (PASSES == 2) && stage[1];

    // differential products of the last 26 symbols, newest in entry 0
    reg [26*ENTRY-1:0] history;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            history <= {26*ENTRY{1'b0}};
        else if (diff_valid)
            history <= {history[25*ENTRY-1:0], diff_r, diff_i};
    end

    // lanes, term t is sof symbol t + 2 and sits in entry 24 - t
    wire [LANES*14-1:0] lane_r;
    wire [LANES*13-1:0] lane_i;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            localparam integer FIRST = 24 - negative_position(l);
            localparam integer SECOND = 24 - negative_position(LANES + l);
            if (PASSES == 1) begin : g_single
                assign lane_r[l*14 +: 14] = history[FIRST*ENTRY+13 +: 14];
                assign lane_i[l*13 +: 13] = history[FIRST*ENTRY +: 13];
            end else begin : g_double
                assign lane_r[l*14 +: 14] = second_pass ? history[SECOND*ENTRY+13 +: 14] : history[FIRST*ENTRY+13 +: 14];
                assign lane_i[l*13 +: 13] = second_pass ? history[SECOND*ENTRY +: 13] : history[FIRST*ENTRY +: 13];
            end
        end
    endgenerate

    reg signed [17:0] lanes_r;
    reg signed [17:0] lanes_i;
    integer k;

    always @* begin
        lanes_r = 18'sd0;
        lanes_i = 18'sd0;
        for (k = 0; k < LANES; k = k + 1) begin
            lanes_r = lanes_r + $signed(lane_r[k*14 +: 14]);
            lanes_i = lanes_i + $signed(lane_i[k*13 +: 13]);
        end
    end

    // running sums of all 25 terms and of their magnitudes
    wire signed [13:0] newest_r = history[13 +: 14];
    wire signed [12:0] newest_i = history[0 +: 13];
    wire signed [13:0] oldest_r = history[25*ENTRY+13 +: 14];
    wire signed [12:0] oldest_i = history[25*ENTRY +: 13];

    wire [13:0] newest_abs_r = newest_r[13] ? -newest_r : newest_r;
    wire [12:0] newest_abs_i = newest_i[12] ? -newest_i : newest_i;
    wire [13:0] oldest_abs_r = oldest_r[13] ? -oldest_r : oldest_r;
    wire [12:0] oldest_abs_i = oldest_i[12] ? -oldest_i : oldest_i;

    reg signed [17:0] all_r;
    reg signed [17:0] all_i;
    reg        [17:0] power;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            all_r <= 18'sd0;
            all_i <= 18'sd0;
            power <= 18'd0;
        end else if (stage[0]) begin
            all_r <= all_r + newest_r - oldest_r;
            all_i <= all_i + newest_i - oldest_i;
            power <= power + newest_abs_r + newest_abs_i - oldest_abs_r - oldest_abs_i;
        end
    end

    // Cr = sum(di) - 2 sum(negative di), Ci = 2 sum(negative dr) - sum(dr)
    reg signed [17:0] first_r;
    reg signed [17:0] first_i;
    reg signed [17:0] corr_r;
    reg signed [17:0] corr_i;

    wire signed [17:0] negative_r = (PASSES == 2) ? first_r + lanes_r : lanes_r;
    wire signed [17:0] negative_i = (PASSES == 2) ? first_i + lanes_i : lanes_i;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            first_r <= 18'sd0;
            first_i <= 18'sd0;
            corr_r <= 18'sd0;
            corr_i <= 18'sd0;
        end else begin
            if (stage[0]) begin
                first_r <= lanes_r;
                first_i <= lanes_i;
            end
            if (stage[1]) begin
                corr_r <= all_i - {negative_i[16:0], 1'b0};
                corr_i <= {negative_r[16:0], 1'b0} - all_r;
            end
        end
    end

    // threshold test
    wire [17:0] corr_abs_r = corr_r[17] ? -corr_r : corr_r;
    wire [17:0] corr_abs_i = corr_i[17] ? -corr_i : corr_i;

    reg        power_nonzero;
    reg [25:0] scaled_power;
    reg [17:0] magnitude;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            power_nonzero <= 1'b0;
            scaled_power <= 26'd0;
            magnitude <= 18'd0;
            sof_hit <= 1'b0;
        end else begin
            power_nonzero <= power != 18'd0;
            scaled_power <= power * cfg_sof_threshold;
            magnitude <= corr_abs_r + corr_abs_i;
            if (stage[3])
                sof_hit <= power_nonzero && ({magnitude, 8'd0} >= scaled_power);
        end
    end

endmodule
