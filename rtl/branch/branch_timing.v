module branch_timing #(
    parameter LAGS = 26
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [16:0] cfg_nco_step,
    input  wire [7:0]  cfg_timing_gain,
    input  wire        ontime_valid,
    input  wire [11:0] ontime_i,
    input  wire [11:0] ontime_q,
    input  wire [11:0] mid_i,
    input  wire [11:0] mid_q,
    input  wire        strobe_slip,
    output reg         strobe,
    output reg         strobe_ontime,
    output reg  [7:0]  mu
);

    // the loop takes exactly 12 cycles from the strobe decision in cycle n:
    // the nco and farrow coefficients in n, the horner stages in n+1 to n+3,
    // scaling and saturation in n+4 and n+5, the detector in n+6 to n+8, the
    // integrator in n+9, the sum in n+10 and the clamp into step in n+11.
    // The add in cycle n+12 is the first to use the new step.

    wire [3:0] kp = cfg_timing_gain[3:0];
    wire [3:0] ki = cfg_timing_gain[7:4];

    reg [15:0] acc;
    reg [16:0] step;
    reg        step_loaded;
    reg        next_mid;

    // nco
    wire [16:0] nco_step = step_loaded ? step : cfg_nco_step;
    wire [17:0] nco_sum = {2'b00, acc} + {1'b0, nco_step};
    wire        nco_strobe = nco_sum[17] || nco_sum[16];
    wire [15:0] acc_negated = 16'd0 - acc;

    // half-symbol slip
    // the slip is taken on an on-time strobe, never on a mid-point one, so
    // that two on-time strobes never come one interpolant apart.
    wire slip_now;

    generate
        if (LAGS == 52) begin : g_slip
            reg slip_pending;

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n)
                    slip_pending <= 1'b0;
                else if (strobe_slip)
                    slip_pending <= 1'b1;
                else if (nco_strobe && !next_mid)
                    slip_pending <= 1'b0;
            end

            assign slip_now = slip_pending && !next_mid;
        end else begin : g_no_slip
            assign slip_now = 1'b0;
        end
    endgenerate

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            acc <= 16'd0;
            next_mid <= 1'b0;
            strobe <= 1'b0;
            strobe_ontime <= 1'b0;
            mu <= 8'd0;
        end else begin
            acc <= nco_sum[15:0];
            if (nco_strobe && !slip_now)
                next_mid <= !next_mid;
            strobe <= nco_strobe;
            strobe_ontime <= !next_mid && !slip_now;
            mu <= acc_negated[15:8];
        end
    end

    // gardner detector
    reg signed [11:0] last_i;
    reg signed [11:0] last_q;
    reg               have_last;
    reg               diff_valid;
    reg signed [12:0] diff_i;
    reg signed [12:0] diff_q;
    reg signed [11:0] half_i;
    reg signed [11:0] half_q;
    reg               prod_valid;
    reg signed [23:0] prod_i;
    reg signed [23:0] prod_q;
    reg               error_valid;
    reg signed [15:0] error;

    wire signed [11:0] symbol_i = ontime_i;
    wire signed [11:0] symbol_q = ontime_q;
    wire signed [24:0] detector_sum = prod_i + prod_q;
    wire signed [16:0] detector_shifted = detector_sum[24:8];
    wire               detector_high = detector_shifted > 17'sd32767;
    wire               detector_low = detector_shifted < -17'sd32768;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            last_i <= 12'sd0;
            last_q <= 12'sd0;
            have_last <= 1'b0;
            diff_valid <= 1'b0;
            diff_i <= 13'sd0;
            diff_q <= 13'sd0;
            half_i <= 12'sd0;
            half_q <= 12'sd0;
            prod_valid <= 1'b0;
            prod_i <= 24'sd0;
            prod_q <= 24'sd0;
            error_valid <= 1'b0;
            error <= 16'sd0;
        end else begin
            if (ontime_valid) begin
                last_i <= symbol_i;
                last_q <= symbol_q;
                have_last <= 1'b1;
            end
            diff_valid <= ontime_valid && have_last;
            diff_i <= symbol_i - last_i;
            diff_q <= symbol_q - last_q;
            half_i <= mid_i;
            half_q <= mid_q;
            prod_valid <= diff_valid;
            prod_i <= diff_i * half_i;
            prod_q <= diff_q * half_q;
            error_valid <= prod_valid;
            if (detector_high)
                error <= 16'sh7fff;
            else if (detector_low)
                error <= 16'sh8000;
            else
                error <= detector_shifted[15:0];
        end
    end

    // loop filter
    reg signed [23:0] integ;
    reg signed [15:0] proportional;
    reg               integ_valid;
    reg signed [24:0] step_sum;
    reg               sum_valid;

    wire signed [24:0] integ_sum = integ + error;
    wire               integ_high = integ_sum > 25'sd8388607;
    wire               integ_low = integ_sum < -25'sd8388608;
    wire signed [24:0] nominal = {8'd0, cfg_nco_step};
    wire signed [24:0] integral = integ >>> ki;
    wire               step_negative = step_sum[24];
    wire               step_above = step_sum > 25'sd65536;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            integ <= 24'sd0;
            proportional <= 16'sd0;
            integ_valid <= 1'b0;
            step_sum <= 25'sd0;
            sum_valid <= 1'b0;
            step <= 17'd0;
            step_loaded <= 1'b0;
        end else begin
            if (error_valid) begin
                if (integ_high)
                    integ <= 24'sh7fffff;
                else if (integ_low)
                    integ <= 24'sh800000;
                else
                    integ <= integ_sum[23:0];
            end
            proportional <= error >>> kp;
            integ_valid <= error_valid;
            step_sum <= nominal + proportional + integral;
            sum_valid <= integ_valid;
            if (sum_valid) begin
                step_loaded <= 1'b1;
                if (step_negative)
                    step <= 17'd0;
                else if (step_above)
                    step <= 17'd65536;
                else
                    step <= step_sum[16:0];
            end
        end
    end

endmodule
