module branch_correlator #(
    parameter LAGS = 26
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        ontime_valid,
    input  wire [11:0] ontime_i,
    input  wire [11:0] ontime_q,
    input  wire        mid_valid,
    input  wire [11:0] mid_i,
    input  wire [11:0] mid_q,
    input  wire [7:0]  cfg_sof_threshold,
    output wire        frm_valid,
    output wire [11:0] frm_i,
    output wire [11:0] frm_q,
    output wire        frm_deliver,
    output wire [15:0] frm_index,
    output wire        frm_first,
    output wire        frm_last,
    output wire        frm_pilot,
    output wire        hdr_valid,
    output wire [6:0]  hdr_pls,
    output wire [15:0] hdr_len,
    output wire        trk_lock,
    output wire        strobe_slip
);

    // symbols are at least two cycles apart, so each delay stage below holds
    // a symbol for two cycles. The tracker takes a symbol seven cycles after
    // its strobe, and frm_valid follows one cycle later.
    reg [6:0] valid_delay;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            valid_delay <= 7'd0;
        else
            valid_delay <= {valid_delay[5:0], ontime_valid};
    end

    reg [11:0] cur_i;
    reg [11:0] cur_q;
    reg [11:0] prev_i;
    reg [11:0] prev_q;
    reg [23:0] delay_2;
    reg [23:0] delay_4;
    reg [23:0] delay_6;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cur_i <= 12'd0;
            cur_q <= 12'd0;
            prev_i <= 12'd0;
            prev_q <= 12'd0;
            delay_2 <= 24'd0;
            delay_4 <= 24'd0;
            delay_6 <= 24'd0;
        end else begin
            if (ontime_valid) begin
                cur_i <= ontime_i;
                cur_q <= ontime_q;
                prev_i <= cur_i;
                prev_q <= cur_q;
            end
            if (valid_delay[1])
                delay_2 <= {cur_i, cur_q};
            if (valid_delay[3])
                delay_4 <= delay_2;
            if (valid_delay[5])
                delay_6 <= delay_4;
        end
    end

    // differential products and sof correlation
    wire               diff_valid;
    wire signed [13:0] diff_r;
    wire signed [12:0] diff_i;
    wire               sof_hit;

    branch_corr_diff u_diff (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .load       (ontime_valid),
        .cur_i      (cur_i),
        .cur_q      (cur_q),
        .prev_i     (prev_i),
        .prev_q     (prev_q),
        .diff_valid (diff_valid),
        .diff_r     (diff_r),
        .diff_i     (diff_i)
    );

    branch_corr_sof #(
        .LAGS (LAGS)
    ) u_sof (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .diff_valid        (diff_valid),
        .diff_r            (diff_r),
        .diff_i            (diff_i),
        .cfg_sof_threshold (cfg_sof_threshold),
        .sof_hit           (sof_hit)
    );

    // mid-point lanes
    // the mid-point interpolant held at each on-time strobe is paired with
    // that symbol, so both sets of lanes give their hits in the same cycle.
    wire mid_hit;

    generate
        if (LAGS == 52) begin : g_mid
            reg [11:0] mid_cur_i;
            reg [11:0] mid_cur_q;
            reg [11:0] mid_prev_i;
            reg [11:0] mid_prev_q;

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    mid_cur_i <= 12'd0;
                    mid_cur_q <= 12'd0;
                    mid_prev_i <= 12'd0;
                    mid_prev_q <= 12'd0;
                end else if (ontime_valid) begin
                    mid_cur_i <= mid_i;
                    mid_cur_q <= mid_q;
                    mid_prev_i <= mid_cur_i;
                    mid_prev_q <= mid_cur_q;
                end
            end

            wire               mid_diff_valid;
            wire signed [13:0] mid_diff_r;
            wire signed [12:0] mid_diff_i;

            branch_corr_diff u_mid_diff (
                .clk_core   (clk_core),
                .rst_core_n (rst_core_n),
                .load       (ontime_valid),
                .cur_i      (mid_cur_i),
                .cur_q      (mid_cur_q),
                .prev_i     (mid_prev_i),
                .prev_q     (mid_prev_q),
                .diff_valid (mid_diff_valid),
                .diff_r     (mid_diff_r),
                .diff_i     (mid_diff_i)
            );

            branch_corr_sof #(
                .LAGS (LAGS)
            ) u_mid_sof (
                .clk_core          (clk_core),
                .rst_core_n        (rst_core_n),
                .diff_valid        (mid_diff_valid),
                .diff_r            (mid_diff_r),
                .diff_i            (mid_diff_i),
                .cfg_sof_threshold (cfg_sof_threshold),
                .sof_hit           (mid_hit)
            );
        end else begin : g_no_mid
            assign mid_hit = 1'b0;
        end
    endgenerate

    // coherent reference
    wire signed [15:0] ref_r;
    wire signed [15:0] ref_i;

    branch_corr_ref u_ref (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .load       (valid_delay[3]),
        .sym_i      (delay_2[23:12]),
        .sym_q      (delay_2[11:0]),
        .ref_r      (ref_r),
        .ref_i      (ref_i)
    );

    // frame tracker
    wire       keep_ref;
    wire       slice;
    wire       slice_last;
    wire       slice_odd;
    wire [6:0] dec_pls;
    wire [15:0] dec_len;
    wire       dec_pilots;

    branch_tracker #(
        .LAGS (LAGS)
    ) u_tracker (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .sym_valid   (valid_delay[6]),
        .sym_i       (delay_6[23:12]),
        .sym_q       (delay_6[11:0]),
        .sof_hit     (sof_hit),
        .mid_hit     (mid_hit),
        .dec_pls     (dec_pls),
        .dec_len     (dec_len),
        .dec_pilots  (dec_pilots),
        .keep_ref    (keep_ref),
        .slice       (slice),
        .slice_last  (slice_last),
        .slice_odd   (slice_odd),
        .strobe_slip (strobe_slip),
        .frm_valid   (frm_valid),
        .frm_i       (frm_i),
        .frm_q       (frm_q),
        .frm_deliver (frm_deliver),
        .frm_index   (frm_index),
        .frm_first   (frm_first),
        .frm_last    (frm_last),
        .frm_pilot   (frm_pilot),
        .hdr_valid   (hdr_valid),
        .hdr_pls     (hdr_pls),
        .hdr_len     (hdr_len),
        .trk_lock    (trk_lock)
    );

    // pls hard decisions and decoding
    wire bit_valid;
    wire bit_value;
    wire bit_last;

    branch_pls_slicer u_slicer (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .keep_ref   (keep_ref),
        .ref_r      (ref_r),
        .ref_i      (ref_i),
        .slice      (slice),
        .slice_last (slice_last),
        .slice_odd  (slice_odd),
        .sym_i      (delay_6[23:12]),
        .sym_q      (delay_6[11:0]),
        .bit_valid  (bit_valid),
        .bit_value  (bit_value),
        .bit_last   (bit_last)
    );

    branch_pls_decoder u_decoder (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .bit_valid  (bit_valid),
        .bit_value  (bit_value),
        .bit_last   (bit_last),
        .pls        (dec_pls),
        .frame_len  (dec_len),
        .pilots     (dec_pilots)
    );

endmodule
