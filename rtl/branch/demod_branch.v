module demod_branch #(
    parameter LAGS = 13
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [11:0] adc_i,
    input  wire [11:0] adc_q,
    input  wire [16:0] cfg_nco_step,
    input  wire [7:0]  cfg_timing_gain,
    input  wire [7:0]  cfg_phase_gain,
    input  wire [3:0]  cfg_freq_shift,
    input  wire [7:0]  cfg_sof_threshold,
    input  wire [17:0] cfg_scramble_seed,
    output reg         sym_valid,
    output reg  [11:0] sym_i,
    output reg  [11:0] sym_q,
    output reg  [15:0] sym_index,
    output reg  [2:0]  sym_flags,
    output reg  [4:0]  sym_weight,
    output reg         snr_valid,
    output reg  [11:0] snr_phase,
    output reg         sts_lock,
    output reg         sts_hdr_valid,
    output reg  [6:0]  sts_pls,
    output reg  [15:0] sts_frame_len,
    output reg  [19:0] sts_freq,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // the chains are stitched in the layout
    assign scan_out = 4'd0;

    // input registers
    reg [11:0] smp_i;
    reg [11:0] smp_q;
    reg [16:0] nco_step;
    reg [7:0]  timing_gain;
    reg [7:0]  phase_gain;
    reg [3:0]  freq_shift;
    reg [7:0]  sof_threshold;
    reg [17:0] scramble_seed;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            smp_i <= 12'd0;
            smp_q <= 12'd0;
            nco_step <= 17'd0;
            timing_gain <= 8'd0;
            phase_gain <= 8'd0;
            freq_shift <= 4'd0;
            sof_threshold <= 8'd0;
            scramble_seed <= 18'd0;
        end else begin
            smp_i <= adc_i;
            smp_q <= adc_q;
            nco_step <= cfg_nco_step;
            timing_gain <= cfg_timing_gain;
            phase_gain <= cfg_phase_gain;
            freq_shift <= cfg_freq_shift;
            sof_threshold <= cfg_sof_threshold;
            scramble_seed <= cfg_scramble_seed;
        end
    end

    // timing recovery
    wire        strobe;
    wire        strobe_ontime;
    wire [7:0]  mu;
    wire        ontime_valid;
    wire [11:0] ontime_i;
    wire [11:0] ontime_q;
    wire        mid_valid;
    wire [11:0] mid_i;
    wire [11:0] mid_q;
    wire        strobe_slip;

    branch_timing #(
        .LAGS (LAGS)
    ) u_timing (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .cfg_nco_step    (nco_step),
        .cfg_timing_gain (timing_gain),
        .ontime_valid    (ontime_valid),
        .ontime_i        (ontime_i),
        .ontime_q        (ontime_q),
        .mid_i           (mid_i),
        .mid_q           (mid_q),
        .strobe_slip     (strobe_slip),
        .strobe          (strobe),
        .strobe_ontime   (strobe_ontime),
        .mu              (mu)
    );

    branch_interp u_interp (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .strobe        (strobe),
        .strobe_ontime (strobe_ontime),
        .mu            (mu),
        .ontime_valid  (ontime_valid),
        .ontime_i      (ontime_i),
        .ontime_q      (ontime_q),
        .mid_valid     (mid_valid),
        .mid_i         (mid_i),
        .mid_q         (mid_q)
    );

    // header correlation and frame tracking
    wire        frm_valid;
    wire [11:0] frm_i;
    wire [11:0] frm_q;
    wire        frm_deliver;
    wire [15:0] frm_index;
    wire        frm_first;
    wire        frm_last;
    wire        frm_pilot;
    wire        hdr_valid;
    wire [6:0]  hdr_pls;
    wire [15:0] hdr_len;
    wire        trk_lock;

    branch_correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_sof_threshold (sof_threshold),
        .ontime_valid      (ontime_valid),
        .ontime_i          (ontime_i),
        .ontime_q          (ontime_q),
        .mid_valid         (mid_valid),
        .mid_i             (mid_i),
        .mid_q             (mid_q),
        .frm_valid         (frm_valid),
        .frm_i             (frm_i),
        .frm_q             (frm_q),
        .frm_deliver       (frm_deliver),
        .frm_index         (frm_index),
        .frm_first         (frm_first),
        .frm_last          (frm_last),
        .frm_pilot         (frm_pilot),
        .hdr_valid         (hdr_valid),
        .hdr_pls           (hdr_pls),
        .hdr_len           (hdr_len),
        .trk_lock          (trk_lock),
        .strobe_slip       (strobe_slip)
    );

    // carrier phase, frequency and snr
    wire        phase_sym_valid;
    wire [11:0] phase_sym_i;
    wire [11:0] phase_sym_q;
    wire [15:0] phase_sym_index;
    wire [2:0]  phase_sym_flags;
    wire [4:0]  phase_sym_weight;
    wire        phase_snr_valid;
    wire [11:0] phase_snr_phase;
    wire [19:0] phase_freq;

    branch_phase u_phase (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .cfg_phase_gain    (phase_gain),
        .cfg_freq_shift    (freq_shift),
        .cfg_scramble_seed (scramble_seed),
        .frm_valid         (frm_valid),
        .frm_i             (frm_i),
        .frm_q             (frm_q),
        .frm_deliver       (frm_deliver),
        .frm_index         (frm_index),
        .frm_first         (frm_first),
        .frm_last          (frm_last),
        .frm_pilot         (frm_pilot),
        .sym_valid         (phase_sym_valid),
        .sym_i             (phase_sym_i),
        .sym_q             (phase_sym_q),
        .sym_index         (phase_sym_index),
        .sym_flags         (phase_sym_flags),
        .sym_weight        (phase_sym_weight),
        .snr_valid         (phase_snr_valid),
        .snr_phase         (phase_snr_phase),
        .sts_freq          (phase_freq)
    );

    // output registers
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            sym_valid <= 1'b0;
            sym_i <= 12'd0;
            sym_q <= 12'd0;
            sym_index <= 16'd0;
            sym_flags <= 3'd0;
            sym_weight <= 5'd0;
            snr_valid <= 1'b0;
            snr_phase <= 12'd0;
            sts_lock <= 1'b0;
            sts_hdr_valid <= 1'b0;
            sts_pls <= 7'd0;
            sts_frame_len <= 16'd0;
            sts_freq <= 20'd0;
        end else begin
            sym_valid <= phase_sym_valid;
            sym_i <= phase_sym_i;
            sym_q <= phase_sym_q;
            sym_index <= phase_sym_index;
            sym_flags <= phase_sym_flags;
            sym_weight <= phase_sym_weight;
            snr_valid <= phase_snr_valid;
            snr_phase <= phase_snr_phase;
            sts_lock <= trk_lock;
            sts_hdr_valid <= hdr_valid;
            if (hdr_valid) begin
                sts_pls <= hdr_pls;
                sts_frame_len <= hdr_len;
            end
            sts_freq <= phase_freq;
        end
    end

endmodule
