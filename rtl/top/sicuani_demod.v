module sicuani_demod (
  input  wire        clk_core,
  input  wire        clk_fec,
  input  wire        clk_apb,
  input  wire        rst_core_n,
  input  wire        rst_fec_n,
  input  wire        rst_apb_n,
  input  wire [11:0] adc0_i,
  input  wire [11:0] adc0_q,
  input  wire [11:0] adc1_i,
  input  wire [11:0] adc1_q,
  input  wire [11:0] adc2_i,
  input  wire [11:0] adc2_q,
  input  wire [11:0] adc3_i,
  input  wire [11:0] adc3_q,
  output wire [31:0] fec0_data,
  output wire        fec0_valid,
  input  wire        fec0_ready,
  output wire [31:0] fec1_data,
  output wire        fec1_valid,
  input  wire        fec1_ready,
  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [19:0] scan_in,
  output wire [19:0] scan_out
);

  localparam [16:0] NCO_STEP_RESET = 17'h0FF7D;
  localparam [7:0]  TIMING_GAIN_RESET = 8'hB3;
  localparam [7:0]  PHASE_GAIN_RESET = 8'hF3;
  localparam [3:0]  FREQ_SHIFT_RESET = 4'hB;
  localparam [7:0]  SOF_THRESHOLD_RESET = 8'hD0;
  localparam [17:0] SCRAMBLE_SEED_RESET = 18'h00001;
  localparam [62:0] CARRIER_DEFAULT = {SCRAMBLE_SEED_RESET, SOF_THRESHOLD_RESET, FREQ_SHIFT_RESET,
                                       PHASE_GAIN_RESET, TIMING_GAIN_RESET, NCO_STEP_RESET};

  // clocks and resets
  wire [3:0] clk_partition;
  wire [1:0] clk_combiner;
  wire       clk_buffer;
  wire       clk_fec_tree;
  wire       clk_apb_tree;
  wire       core_reset_n;
  wire       fec_reset_n;
  wire       apb_reset_n;
  wire [3:0] partition_open;
  wire [1:0] combiner_open;
  wire       buffer_open;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .clk_fec        (clk_fec),
    .clk_apb        (clk_apb),
    .rst_core_n     (rst_core_n),
    .rst_fec_n      (rst_fec_n),
    .rst_apb_n      (rst_apb_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .partition_open (partition_open),
    .combiner_open  (combiner_open),
    .buffer_open    (buffer_open),
    .clk_partition  (clk_partition),
    .clk_combiner   (clk_combiner),
    .clk_buffer     (clk_buffer),
    .clk_fec_tree   (clk_fec_tree),
    .clk_apb_tree   (clk_apb_tree),
    .core_reset_n   (core_reset_n),
    .fec_reset_n    (fec_reset_n),
    .apb_reset_n    (apb_reset_n)
  );

  // registers
  wire [129:0] transfer;
  wire         transfer_request;
  wire         transfer_ack;
  wire [159:0] status;
  wire         status_request;
  wire         status_ack;
  wire [127:0] shadow;
  wire [1:0]   drop_clear;

  apb_regs #(.CARRIER_DEFAULT(CARRIER_DEFAULT)) u_apb_regs (
    .clk              (clk_apb_tree),
    .reset_n          (apb_reset_n),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .core_reset_n     (core_reset_n),
    .transfer         (transfer),
    .transfer_request (transfer_request),
    .transfer_ack     (transfer_ack),
    .status_request   (status_request),
    .status           (status),
    .status_ack       (status_ack)
  );

  wire [1:0]  running;
  wire [3:0]  member;
  wire [3:0]  lock;
  wire [31:0] drop_count;
  wire [31:0] frame_count;
  wire [27:0] last_pls;
  wire [63:0] last_len;
  wire [19:0] last_weight;
  wire [47:0] last_phase;
  wire [79:0] sts_freq;
  wire [79:0] freq_seen;

  core_shadow #(.CARRIER_DEFAULT(CARRIER_DEFAULT)) u_core_shadow (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .transfer         (transfer),
    .transfer_request (transfer_request),
    .transfer_ack     (transfer_ack),
    .shadow           (shadow),
    .drop_clear       (drop_clear),
    .running          (running),
    .member           (member),
    .lock             (lock),
    .drop_count       (drop_count),
    .frame_count      (frame_count),
    .last_pls         (last_pls),
    .last_len         (last_len),
    .last_weight      (last_weight),
    .last_phase       (last_phase),
    .freq             (freq_seen),
    .status_request   (status_request),
    .status           (status),
    .status_ack       (status_ack)
  );

  // partitions
  wire [1:0]  partition_reset_n;
  wire [3:0]  sym_valid;
  wire [47:0] sym_i;
  wire [47:0] sym_q;
  wire [63:0] sym_index;
  wire [11:0] sym_flags;
  wire [19:0] sym_weight;
  wire [3:0]  snr_valid;
  wire [47:0] snr_phase;
  wire [3:0]  sts_lock;
  wire [3:0]  sts_hdr_valid;
  wire [27:0] sts_pls;
  wire [63:0] sts_frame_len;

  demod_branch u_branch0 (
    .clk_core          (clk_partition[0]),
    .rst_core_n        (partition_reset_n[0]),
    .adc_i             (adc0_i),
    .adc_q             (adc0_q),
    .cfg_nco_step      (shadow[0 +: 17]),
    .cfg_timing_gain   (shadow[17 +: 8]),
    .cfg_phase_gain    (shadow[25 +: 8]),
    .cfg_freq_shift    (shadow[33 +: 4]),
    .cfg_sof_threshold (shadow[37 +: 8]),
    .cfg_scramble_seed (shadow[45 +: 18]),
    .sym_valid         (sym_valid[0]),
    .sym_i             (sym_i[0 +: 12]),
    .sym_q             (sym_q[0 +: 12]),
    .sym_index         (sym_index[0 +: 16]),
    .sym_flags         (sym_flags[0 +: 3]),
    .sym_weight        (sym_weight[0 +: 5]),
    .snr_valid         (snr_valid[0]),
    .snr_phase         (snr_phase[0 +: 12]),
    .sts_lock          (sts_lock[0]),
    .sts_hdr_valid     (sts_hdr_valid[0]),
    .sts_pls           (sts_pls[0 +: 7]),
    .sts_frame_len     (sts_frame_len[0 +: 16]),
    .sts_freq          (sts_freq[0 +: 20]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0 +: 4]),
    .scan_out          (scan_out[0 +: 4])
  );

  demod_branch u_branch1 (
    .clk_core          (clk_partition[1]),
    .rst_core_n        (partition_reset_n[0]),
    .adc_i             (adc1_i),
    .adc_q             (adc1_q),
    .cfg_nco_step      (shadow[0 +: 17]),
    .cfg_timing_gain   (shadow[17 +: 8]),
    .cfg_phase_gain    (shadow[25 +: 8]),
    .cfg_freq_shift    (shadow[33 +: 4]),
    .cfg_sof_threshold (shadow[37 +: 8]),
    .cfg_scramble_seed (shadow[45 +: 18]),
    .sym_valid         (sym_valid[1]),
    .sym_i             (sym_i[12 +: 12]),
    .sym_q             (sym_q[12 +: 12]),
    .sym_index         (sym_index[16 +: 16]),
    .sym_flags         (sym_flags[3 +: 3]),
    .sym_weight        (sym_weight[5 +: 5]),
    .snr_valid         (snr_valid[1]),
    .snr_phase         (snr_phase[12 +: 12]),
    .sts_lock          (sts_lock[1]),
    .sts_hdr_valid     (sts_hdr_valid[1]),
    .sts_pls           (sts_pls[7 +: 7]),
    .sts_frame_len     (sts_frame_len[16 +: 16]),
    .sts_freq          (sts_freq[20 +: 20]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4 +: 4]),
    .scan_out          (scan_out[4 +: 4])
  );

  demod_branch u_branch2 (
    .clk_core          (clk_partition[2]),
    .rst_core_n        (partition_reset_n[1]),
    .adc_i             (adc2_i),
    .adc_q             (adc2_q),
    .cfg_nco_step      (shadow[63 +: 17]),
    .cfg_timing_gain   (shadow[80 +: 8]),
    .cfg_phase_gain    (shadow[88 +: 8]),
    .cfg_freq_shift    (shadow[96 +: 4]),
    .cfg_sof_threshold (shadow[100 +: 8]),
    .cfg_scramble_seed (shadow[108 +: 18]),
    .sym_valid         (sym_valid[2]),
    .sym_i             (sym_i[24 +: 12]),
    .sym_q             (sym_q[24 +: 12]),
    .sym_index         (sym_index[32 +: 16]),
    .sym_flags         (sym_flags[6 +: 3]),
    .sym_weight        (sym_weight[10 +: 5]),
    .snr_valid         (snr_valid[2]),
    .snr_phase         (snr_phase[24 +: 12]),
    .sts_lock          (sts_lock[2]),
    .sts_hdr_valid     (sts_hdr_valid[2]),
    .sts_pls           (sts_pls[14 +: 7]),
    .sts_frame_len     (sts_frame_len[32 +: 16]),
    .sts_freq          (sts_freq[40 +: 20]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8 +: 4]),
    .scan_out          (scan_out[8 +: 4])
  );

  demod_branch u_branch3 (
    .clk_core          (clk_partition[3]),
    .rst_core_n        (partition_reset_n[1]),
    .adc_i             (adc3_i),
    .adc_q             (adc3_q),
    .cfg_nco_step      (shadow[63 +: 17]),
    .cfg_timing_gain   (shadow[80 +: 8]),
    .cfg_phase_gain    (shadow[88 +: 8]),
    .cfg_freq_shift    (shadow[96 +: 4]),
    .cfg_sof_threshold (shadow[100 +: 8]),
    .cfg_scramble_seed (shadow[108 +: 18]),
    .sym_valid         (sym_valid[3]),
    .sym_i             (sym_i[36 +: 12]),
    .sym_q             (sym_q[36 +: 12]),
    .sym_index         (sym_index[48 +: 16]),
    .sym_flags         (sym_flags[9 +: 3]),
    .sym_weight        (sym_weight[15 +: 5]),
    .snr_valid         (snr_valid[3]),
    .snr_phase         (snr_phase[36 +: 12]),
    .sts_lock          (sts_lock[3]),
    .sts_hdr_valid     (sts_hdr_valid[3]),
    .sts_pls           (sts_pls[21 +: 7]),
    .sts_frame_len     (sts_frame_len[48 +: 16]),
    .sts_freq          (sts_freq[60 +: 20]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12 +: 4]),
    .scan_out          (scan_out[12 +: 4])
  );

  assign scan_out[19:16] = 4'd0;

  // carriers
  wire [1:0]  buffer_activity;
  wire [3:0]  buffer_pending;
  wire [31:0] fec_data [0:1];
  wire [1:0]  fec_valid;
  wire [1:0]  fec_ready = {fec1_ready, fec0_ready};

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : carrier
      wire        sequence_reset_n;
      wire        gate_open;
      wire        control_open;
      wire        clear;
      wire [1:0]  load;
      wire [19:0] load_slot;
      wire [63:0] load_word;
      wire [1:0]  read;
      wire [9:0]  read_slot;
      wire        read_request;
      wire        read_issued;
      wire [1:0]  read_counts;
      wire [5:0]  read_frame;
      wire [31:0] word_zero;
      wire [31:0] word_one;
      wire        combiner_busy;
      wire        push;
      wire [31:0] push_word;

      carrier_sequencer u_sequencer (
        .clk               (clk_core),
        .reset_n           (core_reset_n),
        .carrier_on        (shadow[126 + c]),
        .combiner_busy     (read_request | read_issued | combiner_busy),
        .partition_reset_n (sequence_reset_n),
        .gate_open         (gate_open),
        .control_open      (control_open),
        .running           (running[c]),
        .clear             (clear)
      );

      // the partitions' resets come from flops, or from the pin in scan so that shift is not disturbed
      assign partition_reset_n[c] = scan_mode ? core_reset_n : sequence_reset_n;
      assign partition_open[2*c] = gate_open;
      assign partition_open[2*c + 1] = gate_open;
      // levels that the partitions hold between their updates, ignored while the carrier is off
      assign freq_seen[40*c +: 40] = running[c] ? sts_freq[40*c +: 40] : 40'd0;
      assign last_weight[10*c +: 10] = running[c] ? sym_weight[10*c +: 10] : 10'd0;
      assign last_phase[24*c +: 24] = running[c] ? snr_phase[24*c +: 24] : 24'd0;

      align_control u_align (
        .clk              (clk_combiner[c]),
        .reset_n          (core_reset_n),
        .clear            (clear),
        .running          (running[c]),
        .sym_valid        (sym_valid[2*c +: 2]),
        .sym_index        (sym_index[32*c +: 32]),
        .sym_flags        (sym_flags[6*c +: 6]),
        .sym_i            (sym_i[24*c +: 24]),
        .sym_q            (sym_q[24*c +: 24]),
        .sym_weight       (sym_weight[10*c +: 10]),
        .sts_lock         (sts_lock[2*c +: 2]),
        .sts_hdr_valid    (sts_hdr_valid[2*c +: 2]),
        .sts_pls          (sts_pls[14*c +: 14]),
        .sts_frame_len    (sts_frame_len[32*c +: 32]),
        .buffer_load      (load),
        .buffer_load_slot (load_slot),
        .buffer_load_word (load_word),
        .buffer_read      (read),
        .buffer_read_slot (read_slot),
        .buffer_activity  (buffer_activity[c]),
        .read_request     (read_request),
        .read_issued      (read_issued),
        .read_counts      (read_counts),
        .read_frame       (read_frame),
        .member           (member[2*c +: 2]),
        .lock             (lock[2*c +: 2]),
        .last_pls         (last_pls[14*c +: 14]),
        .last_len         (last_len[32*c +: 32])
      );

      align_buffer u_buffer_zero (
        .clk        (clk_buffer),
        .reset_n    (core_reset_n),
        .load       (load[0]),
        .load_slot  (load_slot[9:0]),
        .load_word  (load_word[31:0]),
        .read       (read[0]),
        .read_slot  (read_slot),
        .pending    (buffer_pending[2*c]),
        .read_word  (word_zero)
      );

      align_buffer u_buffer_one (
        .clk        (clk_buffer),
        .reset_n    (core_reset_n),
        .load       (load[1]),
        .load_slot  (load_slot[19:10]),
        .load_word  (load_word[63:32]),
        .read       (read[1]),
        .read_slot  (read_slot),
        .pending    (buffer_pending[2*c + 1]),
        .read_word  (word_one)
      );

      mrc_combiner u_combiner (
        .clk         (clk_combiner[c]),
        .reset_n     (core_reset_n),
        .read_issued (read_issued),
        .read_counts (read_counts),
        .read_frame  (read_frame),
        .word_zero   (word_zero),
        .word_one    (word_one),
        .busy        (combiner_busy),
        .push        (push),
        .push_word   (push_word)
      );

      wire write_clock_needed;

      assign combiner_open[c] = control_open | read_request | read_issued | combiner_busy | write_clock_needed;

      fec_fifo u_fifo (
        .clk_core     (clk_core),
        .clk_write    (clk_combiner[c]),
        .core_reset_n (core_reset_n),
        .push         (push),
        .push_word    (push_word),
        .drop_clear   (drop_clear[c]),
        .drop_count   (drop_count[16*c +: 16]),
        .frame_count  (frame_count[16*c +: 16]),
        .write_clock_needed (write_clock_needed),
        .clk_read     (clk_fec_tree),
        .read_reset_n (fec_reset_n),
        .fec_valid    (fec_valid[c]),
        .fec_data     (fec_data[c]),
        .fec_ready    (fec_ready[c])
      );
    end
  endgenerate

  assign buffer_open = |buffer_activity | |buffer_pending;

  assign fec0_data = fec_data[0];
  assign fec0_valid = fec_valid[0];
  assign fec1_data = fec_data[1];
  assign fec1_valid = fec_valid[1];

endmodule
