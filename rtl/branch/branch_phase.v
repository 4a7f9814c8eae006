module branch_phase (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [7:0]  cfg_phase_gain,
    input  wire [3:0]  cfg_freq_shift,
    input  wire [17:0] cfg_scramble_seed,
    input  wire        frm_valid,
    input  wire [11:0] frm_i,
    input  wire [11:0] frm_q,
    input  wire        frm_deliver,
    input  wire [15:0] frm_index,
    input  wire        frm_first,
    input  wire        frm_last,
    input  wire        frm_pilot,
    output wire        sym_valid,
    output wire [11:0] sym_i,
    output wire [11:0] sym_q,
    output wire [15:0] sym_index,
    output wire [2:0]  sym_flags,
    output wire [4:0]  sym_weight,
    output wire        snr_valid,
    output wire [11:0] snr_phase,
    output wire [19:0] sts_freq
);

    wire [3:0] kp = cfg_phase_gain[3:0];
    wire [3:0] ki = cfg_phase_gain[7:4];

    // tag bits carried beside the data
    localparam TAG_DELIVER = 21;
    localparam TAG_FIRST = 20;
    localparam TAG_LAST = 19;
    localparam TAG_PILOT = 18;
    localparam TAG_BLOCK_START = 17;
    localparam TAG_BLOCK_END = 16;

    wire        dsc_valid;
    wire [11:0] dsc_i;
    wire [11:0] dsc_q;
    wire        dsc_deliver;
    wire [15:0] dsc_index;
    wire        dsc_first;
    wire        dsc_last;
    wire        dsc_pilot;
    wire [19:0] freq;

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

    // pilot position in its block
    reg  [5:0] pilot_count;
    wire       pilot_block_start = dsc_pilot && (pilot_count == 6'd0);
    wire       pilot_block_end = dsc_pilot && (pilot_count == 6'd35);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            pilot_count <= 6'd0;
        else if (dsc_valid) begin
            if (dsc_pilot && !pilot_block_end)
                pilot_count <= pilot_count + 6'd1;
            else
                pilot_count <= 6'd0;
        end
    end

    wire [21:0] dsc_tag = {dsc_deliver, dsc_first, dsc_last, dsc_pilot, pilot_block_start, pilot_block_end, dsc_index};

    // phase accumulator
    // a symbol enters in cycle t, one cycle after the descrambler, and is
    // derotated by theta of cycle t. The table address is formed in t, the
    // table read in t+1, the complex multiply takes t+2 and t+3, the detector
    // t+4 and the loop filter t+5 and t+6, so a pilot's correction is added
    // at the end of t+7.
    reg [19:0] theta;
    reg [19:0] theta_step;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            theta <= 20'd0;
        else
            theta <= theta + theta_step;
    end

    // entry and table address
    reg               entry_valid;
    reg signed [11:0] entry_i;
    reg signed [11:0] entry_q;
    reg        [21:0] entry_tag;

    wire [1:0] quadrant = theta[19:18];
    wire [7:0] angle = theta[17:10];

    reg               lookup_valid;
    reg signed [11:0] lookup_i;
    reg signed [11:0] lookup_q;
    reg        [21:0] lookup_tag;
    reg        [7:0]  sine_address;
    reg        [7:0]  cosine_address;
    reg               sine_negate;
    reg               cosine_negate;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            entry_valid <= 1'b0;
            entry_i <= 12'sd0;
            entry_q <= 12'sd0;
            entry_tag <= 22'd0;
            lookup_valid <= 1'b0;
            lookup_i <= 12'sd0;
            lookup_q <= 12'sd0;
            lookup_tag <= 22'd0;
            sine_address <= 8'd0;
            cosine_address <= 8'd0;
            sine_negate <= 1'b0;
            cosine_negate <= 1'b0;
        end else begin
            entry_valid <= dsc_valid;
            if (dsc_valid) begin
                entry_i <= dsc_i;
                entry_q <= dsc_q;
                entry_tag <= dsc_tag;
            end
            lookup_valid <= entry_valid;
            if (entry_valid) begin
                lookup_i <= entry_i;
                lookup_q <= entry_q;
                lookup_tag <= entry_tag;
                sine_address <= quadrant[0] ? ~angle : angle;
                cosine_address <= quadrant[0] ? angle : ~angle;
                sine_negate <= quadrant[1];
                cosine_negate <= quadrant[1] ^ quadrant[0];
            end
        end
    end

    // sine and cosine
    wire [10:0] sine_magnitude;
    wire [10:0] cosine_magnitude;

    branch_sine_table u_sine_table (
        .address (sine_address),
        .value   (sine_magnitude)
    );

    branch_sine_table u_cosine_table (
        .address (cosine_address),
        .value   (cosine_magnitude)
    );

    wire [11:0] sine_value = sine_negate ? 12'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    wire [11:0] cosine_value = cosine_negate ? 12'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

    reg               product_valid;
    reg signed [11:0] product_i;
    reg signed [11:0] product_q;
    reg        [21:0] product_tag;
    reg        [11:0] sine;
    reg        [11:0] cosine;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            product_valid <= 1'b0;
            product_i <= 12'sd0;
            product_q <= 12'sd0;
            product_tag <= 22'd0;
            sine <= 12'd0;
            cosine <= 12'd0;
        end else begin
            product_valid <= lookup_valid;
            if (lookup_valid) begin
                product_i <= lookup_i;
                product_q <= lookup_q;
                product_tag <= lookup_tag;
                sine <= sine_value;
                cosine <= cosine_value;
            end
        end
    end

    // complex multiply, first half
    // sine and cosine split into a signed upper and an unsigned lower six bits
    wire signed [5:0] sine_high = sine[11:6];
    wire signed [5:0] cosine_high = cosine[11:6];
    wire signed [6:0] sine_low = {1'b0, sine[5:0]};
    wire signed [6:0] cosine_low = {1'b0, cosine[5:0]};

    wire signed [18:0] real_high_sum = product_i * cosine_high + product_q * sine_high;
    wire signed [18:0] real_low_sum = product_i * cosine_low + product_q * sine_low;
    wire signed [18:0] imag_high_sum = product_q * cosine_high - product_i * sine_high;
    wire signed [18:0] imag_low_sum = product_q * cosine_low - product_i * sine_low;

    reg               sum_valid;
    reg        [21:0] sum_tag;
    reg signed [18:0] real_high;
    reg signed [18:0] real_low;
    reg signed [18:0] imag_high;
    reg signed [18:0] imag_low;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sum_valid <= 1'b0;
            sum_tag <= 22'd0;
            real_high <= 19'sd0;
            real_low <= 19'sd0;
            imag_high <= 19'sd0;
            imag_low <= 19'sd0;
        end else begin
            sum_valid <= product_valid;
            if (product_valid) begin
                sum_tag <= product_tag;
                real_high <= real_high_sum;
                real_low <= real_low_sum;
                imag_high <= imag_high_sum;
                imag_low <= imag_low_sum;
            end
        end
    end

    // complex multiply, second half
    wire signed [24:0] real_full = (real_high <<< 6) + real_low;
    wire signed [24:0] imag_full = (imag_high <<< 6) + imag_low;
    wire signed [13:0] real_scaled = real_full[24:11];
    wire signed [13:0] imag_scaled = imag_full[24:11];
    wire               real_high_clip = (real_scaled > 14'sd2047);
    wire               real_low_clip = (real_scaled < -14'sd2048);
    wire               imag_high_clip = (imag_scaled > 14'sd2047);
    wire               imag_low_clip = (imag_scaled < -14'sd2048);
    wire        [11:0] real_sat = real_high_clip ? 12'h7ff : real_low_clip ? 12'h800 : real_scaled[11:0];
    wire        [11:0] imag_sat = imag_high_clip ? 12'h7ff : imag_low_clip ? 12'h800 : imag_scaled[11:0];

    reg               symbol_valid;
    reg        [21:0] symbol_tag;
    reg signed [11:0] symbol_i;
    reg signed [11:0] symbol_q;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            symbol_valid <= 1'b0;
            symbol_tag <= 22'd0;
            symbol_i <= 12'sd0;
            symbol_q <= 12'sd0;
        end else begin
            symbol_valid <= sum_valid;
            if (sum_valid) begin
                symbol_tag <= sum_tag;
                symbol_i <= real_sat;
                symbol_q <= imag_sat;
            end
        end
    end

    wire symbol_pilot = symbol_valid && symbol_tag[TAG_PILOT];

    // pilot phase detector
    reg               error_valid;
    reg               error_block_start;
    reg signed [12:0] error;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            error_valid <= 1'b0;
            error_block_start <= 1'b0;
            error <= 13'sd0;
        end else begin
            error_valid <= symbol_pilot;
            if (symbol_pilot) begin
                error_block_start <= symbol_tag[TAG_BLOCK_START];
                error <= symbol_q - symbol_i;
            end
        end
    end

    // loop filter
    reg               filter_valid;
    reg               filter_block_start;
    reg signed [23:0] integral;
    reg signed [20:0] proportional;

    wire signed [24:0] integral_sum = integral + error;
    wire        [23:0] integral_sat = (integral_sum > 25'sd8388607) ? 24'h7fffff : (integral_sum < -25'sd8388608) ? 24'h800000 : integral_sum[23:0];
    wire signed [20:0] error_scaled = {error, 8'd0};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            filter_valid <= 1'b0;
            filter_block_start <= 1'b0;
            integral <= 24'sd0;
            proportional <= 21'sd0;
        end else begin
            filter_valid <= error_valid;
            if (error_valid) begin
                filter_block_start <= error_block_start;
                integral <= integral_sat;
                proportional <= error_scaled >>> kp;
            end
        end
    end

    // theta step, the frequency advance of a symbol entering next cycle plus
    // any pilot correction that falls due with it
    wire signed [23:0] integral_shifted = integral >>> ki;
    wire        [19:0] correction = proportional[19:0] + integral_shifted[19:0];
    wire        [19:0] advance = dsc_valid ? freq : 20'd0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            theta_step <= 20'd0;
        else
            theta_step <= advance + (filter_valid ? correction : 20'd0);
    end

    // pilot estimators
    branch_freq u_freq (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_freq_shift    (cfg_freq_shift),
        .entry_valid       (entry_valid),
        .entry_block_end   (entry_tag[TAG_BLOCK_END]),
        .term_valid        (filter_valid),
        .term_block_start  (filter_block_start),
        .term              (proportional),
        .freq              (freq)
    );

    branch_snr u_snr (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .next_valid        (sum_valid),
        .next_block_end    (sum_tag[TAG_BLOCK_END]),
        .pilot_valid       (symbol_pilot),
        .pilot_block_start (symbol_tag[TAG_BLOCK_START]),
        .pilot_block_end   (symbol_tag[TAG_BLOCK_END]),
        .pilot_i           (symbol_i),
        .pilot_q           (symbol_q),
        .weight            (sym_weight),
        .snr_valid         (snr_valid),
        .snr_phase         (snr_phase)
    );

    // symbol port
    assign sym_valid = symbol_valid && symbol_tag[TAG_DELIVER];
    assign sym_i = symbol_i;
    assign sym_q = symbol_q;
    assign sym_index = symbol_tag[15:0];
    assign sym_flags = {symbol_tag[TAG_PILOT], symbol_tag[TAG_LAST], symbol_tag[TAG_FIRST]};
    assign sts_freq = freq;

endmodule
