// With CLOCK_HELD set, the clock is held low while the reset is asserted, so
// that a register that has lost its reset keeps its power-up value through the
// reset. A running clock would load it in the reset tick of the proof.

// timing loop alone
module proof_timing #(
    parameter CLOCK_HELD = 1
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
    output wire        strobe,
    output wire        strobe_ontime,
    output wire [7:0]  mu
);

    wire clk_units = CLOCK_HELD ? clk_core & rst_core_n : clk_core;

    branch_timing #(
        .LAGS (13)
    ) u_timing (
        .clk_core        (clk_units),
        .rst_core_n      (rst_core_n),
        .cfg_nco_step    (cfg_nco_step),
        .cfg_timing_gain (cfg_timing_gain),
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

endmodule

// carrier phase loop with its estimators
module proof_phase #(
    parameter CLOCK_HELD = 1
) (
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

    wire clk_units = CLOCK_HELD ? clk_core & rst_core_n : clk_core;

    branch_phase u_phase (
        .clk_core          (clk_units),
        .rst_core_n        (rst_core_n),
        .cfg_phase_gain    (cfg_phase_gain),
        .cfg_freq_shift    (cfg_freq_shift),
        .cfg_scramble_seed (cfg_scramble_seed),
        .frm_valid         (frm_valid),
        .frm_i             (frm_i),
        .frm_q             (frm_q),
        .frm_deliver       (frm_deliver),
        .frm_index         (frm_index),
        .frm_first         (frm_first),
        .frm_last          (frm_last),
        .frm_pilot         (frm_pilot),
        .sym_valid         (sym_valid),
        .sym_i             (sym_i),
        .sym_q             (sym_q),
        .sym_index         (sym_index),
        .sym_flags         (sym_flags),
        .sym_weight        (sym_weight),
        .snr_valid         (snr_valid),
        .snr_phase         (snr_phase),
        .sts_freq          (sts_freq)
    );

endmodule

// pls decoder alone
module proof_decoder #(
    parameter CLOCK_HELD = 1
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        bit_valid,
    input  wire        bit_value,
    input  wire        bit_last,
    output wire [6:0]  pls,
    output wire [15:0] frame_len,
    output wire        pilots
);

    wire clk_units = CLOCK_HELD ? clk_core & rst_core_n : clk_core;

    branch_pls_decoder u_decoder (
        .clk_core   (clk_units),
        .rst_core_n (rst_core_n),
        .bit_valid  (bit_valid),
        .bit_value  (bit_value),
        .bit_last   (bit_last),
        .pls        (pls),
        .frame_len  (frame_len),
        .pilots     (pilots)
    );

endmodule

// frame tracker with the slicer and decoder of its header
module proof_header #(
    parameter CLOCK_HELD = 1
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        sym_valid,
    input  wire [11:0] sym_i,
    input  wire [11:0] sym_q,
    input  wire        sof_hit,
    input  wire        mid_hit,
    input  wire [15:0] ref_r,
    input  wire [15:0] ref_i,
    output wire        strobe_slip,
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
    output wire        trk_lock
);

    wire clk_units = CLOCK_HELD ? clk_core & rst_core_n : clk_core;

    wire        keep_ref;
    wire        slice;
    wire        slice_last;
    wire        slice_odd;
    wire [6:0]  dec_pls;
    wire [15:0] dec_len;
    wire        dec_pilots;
    wire        bit_valid;
    wire        bit_value;
    wire        bit_last;

    branch_tracker #(
        .LAGS (13)
    ) u_tracker (
        .clk_core    (clk_units),
        .rst_core_n  (rst_core_n),
        .sym_valid   (sym_valid),
        .sym_i       (sym_i),
        .sym_q       (sym_q),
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

    branch_pls_slicer u_slicer (
        .clk_core   (clk_units),
        .rst_core_n (rst_core_n),
        .keep_ref   (keep_ref),
        .ref_r      (ref_r),
        .ref_i      (ref_i),
        .slice      (slice),
        .slice_last (slice_last),
        .slice_odd  (slice_odd),
        .sym_i      (sym_i),
        .sym_q      (sym_q),
        .bit_valid  (bit_valid),
        .bit_value  (bit_value),
        .bit_last   (bit_last)
    );

    branch_pls_decoder u_decoder (
        .clk_core   (clk_units),
        .rst_core_n (rst_core_n),
        .bit_valid  (bit_valid),
        .bit_value  (bit_value),
        .bit_last   (bit_last),
        .pls        (dec_pls),
        .frame_len  (dec_len),
        .pilots     (dec_pilots)
    );

endmodule

// timing loop, interpolator and correlator, the writer and both readers of the on-time interpolant
module proof_ontime #(
    parameter CLOCK_HELD = 1
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,
    input  wire [16:0] cfg_nco_step,
    input  wire [7:0]  cfg_timing_gain,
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
    output wire        trk_lock
);

    wire clk_units = CLOCK_HELD ? clk_core & rst_core_n : clk_core;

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
        .LAGS (13)
    ) u_timing (
        .clk_core        (clk_units),
        .rst_core_n      (rst_core_n),
        .cfg_nco_step    (cfg_nco_step),
        .cfg_timing_gain (cfg_timing_gain),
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
        .clk_core      (clk_units),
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

    branch_correlator #(
        .LAGS (13)
    ) u_correlator (
        .clk_core          (clk_units),
        .rst_core_n        (rst_core_n),
        .cfg_sof_threshold (cfg_sof_threshold),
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
        .trk_lock          (trk_lock)
    );

endmodule
