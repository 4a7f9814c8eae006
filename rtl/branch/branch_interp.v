module branch_interp (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,
    input  wire        strobe,
    input  wire        strobe_ontime,
    input  wire [7:0]  mu,
    output reg         ontime_valid,
    output reg  [11:0] ontime_i,
    output reg  [11:0] ontime_q,
    output reg         mid_valid,
    output reg  [11:0] mid_i,
    output reg  [11:0] mid_q
);

    // strobe flags along the horner stages
    reg       h2_valid;
    reg       h2_ontime;
    reg [7:0] h2_mu;
    reg       h1_valid;
    reg       h1_ontime;
    reg [7:0] h1_mu;
    reg       h0_valid;
    reg       h0_ontime;
    reg       scaled_valid;
    reg       scaled_ontime;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            h2_valid <= 1'b0;
            h2_ontime <= 1'b0;
            h2_mu <= 8'd0;
            h1_valid <= 1'b0;
            h1_ontime <= 1'b0;
            h1_mu <= 8'd0;
            h0_valid <= 1'b0;
            h0_ontime <= 1'b0;
            scaled_valid <= 1'b0;
            scaled_ontime <= 1'b0;
        end else begin
            h2_valid <= strobe;
            h2_ontime <= strobe_ontime;
            h2_mu <= mu;
            h1_valid <= h2_valid;
            h1_ontime <= h2_ontime;
            h1_mu <= h2_mu;
            h0_valid <= h1_valid;
            h0_ontime <= h1_ontime;
            scaled_valid <= h0_valid;
            scaled_ontime <= h0_ontime;
        end
    end

    wire signed [8:0] mu_in = {1'b0, mu};
    wire signed [8:0] mu_h2 = {1'b0, h2_mu};
    wire signed [8:0] mu_h1 = {1'b0, h1_mu};

    wire [23:0] samples = {smp_q, smp_i};
    wire [23:0] interpolants;

    // farrow datapath per rail
    genvar rail;
    generate
        for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
            wire signed [11:0] x2 = samples[12 * rail +: 12];
            reg signed [11:0] x1;
            reg signed [11:0] x0;
            reg signed [11:0] xm1;

            // the coefficients and horner terms stay inside these widths for
            // every S12 input and every mu
            wire signed [14:0] c0_next = 6 * x0;
            wire signed [15:0] c1_next = 6 * x1 - 3 * x0 - 2 * xm1 - x2;
            wire signed [15:0] c2_next = 3 * (x1 + xm1) - 6 * x0;
            wire signed [14:0] c3_next = (x2 - xm1) + 3 * (x0 - x1);

            reg signed [14:0] c0;
            reg signed [15:0] c1;
            reg signed [15:0] c2;
            reg signed [14:0] c3;

            // the floor of (a * mu) / 256 plus c equals (a * mu + c * 256) >>> 8,
            // so each horner stage is one sum of partial products
            wire signed [24:0] h2_sum = c3 * mu_in + c2 * 256;

            reg signed [15:0] h2;
            reg signed [15:0] h2_c1;
            reg signed [14:0] h2_c0;

            wire signed [24:0] h1_sum = h2 * mu_h2 + h2_c1 * 256;

            reg signed [15:0] h1;
            reg signed [14:0] h1_c0;

            wire signed [24:0] h0_sum = h1 * mu_h1 + h1_c0 * 256;

            reg signed [14:0] h0;

            wire signed [24:0] product = h0 * 683;

            reg signed [12:0] scaled;

            wire positive_overflow = !scaled[12] && scaled[11];
            wire negative_overflow = scaled[12] && !scaled[11];

            assign interpolants[12 * rail +: 12] = positive_overflow ? 12'h7ff : negative_overflow ? 12'h800 : scaled[11:0];

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    x1 <= 12'sd0;
                    x0 <= 12'sd0;
                    xm1 <= 12'sd0;
                    c0 <= 15'sd0;
                    c1 <= 16'sd0;
                    c2 <= 16'sd0;
                    c3 <= 15'sd0;
                    h2 <= 16'sd0;
                    h2_c1 <= 16'sd0;
                    h2_c0 <= 15'sd0;
                    h1 <= 16'sd0;
                    h1_c0 <= 15'sd0;
                    h0 <= 15'sd0;
                    scaled <= 13'sd0;
                end else begin
                    x1 <= x2;
                    x0 <= x1;
                    xm1 <= x0;
                    c0 <= c0_next;
                    c1 <= c1_next;
                    c2 <= c2_next;
                    c3 <= c3_next;
                    h2 <= h2_sum[23:8];
                    h2_c1 <= c1;
                    h2_c0 <= c0;
                    h1 <= h1_sum[23:8];
                    h1_c0 <= h2_c0;
                    h0 <= h0_sum[22:8];
                    scaled <= product[24:12];
                end
            end
        end
    endgenerate

    // held interpolants
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ontime_valid <= 1'b0;
            ontime_i <= 12'd0;
            ontime_q <= 12'd0;
            mid_valid <= 1'b0;
            mid_i <= 12'd0;
            mid_q <= 12'd0;
        end else begin
            ontime_valid <= scaled_valid && scaled_ontime;
            mid_valid <= scaled_valid && !scaled_ontime;
            if (scaled_valid && scaled_ontime) begin
                ontime_i <= interpolants[11:0];
                ontime_q <= interpolants[23:12];
            end
            if (scaled_valid && !scaled_ontime) begin
                mid_i <= interpolants[11:0];
                mid_q <= interpolants[23:12];
            end
        end
    end

endmodule
