module branch_snr (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        next_valid,
    input  wire        next_block_end,
    input  wire        pilot_valid,
    input  wire        pilot_block_start,
    input  wire        pilot_block_end,
    input  wire [11:0] pilot_i,
    input  wire [11:0] pilot_q,
    output reg  [4:0]  weight,
    output reg         snr_valid,
    output reg  [11:0] snr_phase
);

    function [6:0] log_code;
        input [17:0] value;
        integer bit_index;
        reg [4:0] top;
        reg [19:0] below;
        begin
            top = 5'd0;
            for (bit_index = 1; bit_index < 18; bit_index = bit_index + 1) begin
                if (value[bit_index])
                    top = bit_index[4:0];
            end
            below = {value, 2'b00} >> top;
            log_code = {top, 2'b00} + {5'd0, below[1:0]};
        end
    endfunction

    // pilot sums
    wire signed [11:0] zi = pilot_i;
    wire signed [11:0] zq = pilot_q;
    wire signed [12:0] amplitude_term = zi + zq;
    wire signed [12:0] phase_term = zq - zi;
    wire        [12:0] error_term = phase_term[12] ? 13'd0 - phase_term : phase_term;

    reg signed [18:0] amplitude_sum;
    reg        [17:0] error_sum;
    reg signed [18:0] phase_sum;
    reg               sums_done;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            amplitude_sum <= 19'sd0;
            error_sum <= 18'd0;
            phase_sum <= 19'sd0;
            sums_done <= 1'b0;
        end else begin
            sums_done <= pilot_valid && pilot_block_end;
            if (pilot_valid && pilot_block_start) begin
                amplitude_sum <= amplitude_term;
                error_sum <= {5'd0, error_term};
                phase_sum <= phase_term;
            end else if (pilot_valid) begin
                amplitude_sum <= amplitude_sum + amplitude_term;
                error_sum <= error_sum + {5'd0, error_term};
                phase_sum <= phase_sum + phase_term;
            end
        end
    end

    // weight code and phase estimate
    // an E of 0 needs no raise to 1, because lg gives 0 for both
    wire        amplitude_positive = (amplitude_sum > 19'sd0);
    wire  [6:0] amplitude_lg = log_code(amplitude_sum[17:0]);
    wire  [6:0] error_lg = log_code(error_sum);
    wire signed [12:0] phase_scaled = phase_sum[18:6];
    wire        [11:0] phase_sat = (phase_scaled > 13'sd2047) ? 12'h7ff : (phase_scaled < -13'sd2048) ? 12'h800 : phase_scaled[11:0];

    reg        logs_done;
    reg        amplitude_usable;
    reg  [6:0] amplitude_log;
    reg  [6:0] error_log;
    reg  [4:0] weight_pending;
    reg [11:0] phase_pending;

    wire signed [9:0] code_sum = $signed({3'd0, amplitude_log}) - $signed({2'd0, error_log, 1'b0}) + 10'sd48;
    wire        [4:0] code_clamped = (code_sum < 10'sd0) ? 5'd0 : (code_sum > 10'sd31) ? 5'd31 : code_sum[4:0];

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            logs_done <= 1'b0;
            amplitude_usable <= 1'b0;
            amplitude_log <= 7'd0;
            error_log <= 7'd0;
            weight_pending <= 5'd0;
            phase_pending <= 12'd0;
        end else begin
            logs_done <= sums_done;
            if (sums_done) begin
                amplitude_usable <= amplitude_positive;
                amplitude_log <= amplitude_lg;
                error_log <= error_lg;
                phase_pending <= phase_sat;
            end
            if (logs_done)
                weight_pending <= amplitude_usable ? code_clamped : 5'd0;
        end
    end

    // update at the thirty-second symbol after the last pilot
    // the count runs one stage ahead of the symbol port, so the new code
    // appears with the thirty-second symbol itself.
    reg       counting;
    reg [4:0] count;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            counting <= 1'b0;
            count <= 5'd0;
            weight <= 5'd0;
            snr_valid <= 1'b0;
            snr_phase <= 12'd0;
        end else begin
            snr_valid <= 1'b0;
            if (next_valid) begin
                if (next_block_end) begin
                    counting <= 1'b1;
                    count <= 5'd0;
                end else if (counting) begin
                    count <= count + 5'd1;
                    if (count == 5'd31) begin
                        counting <= 1'b0;
                        weight <= weight_pending;
                        snr_valid <= 1'b1;
                        snr_phase <= phase_pending;
                    end
                end
            end
        end
    end

endmodule
