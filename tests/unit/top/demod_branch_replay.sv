`timescale 1ns / 1ps

// stands in for the partition in the top's unit benches, replaying a case's outputs at the times of its
// tracker trace
module demod_branch #(
  parameter LAGS = 26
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

  localparam int MAX_LINES = 1 << 17;
  localparam int LATENCY = 24;

  assign scan_out = 4'd0;

  logic [31:0] meta [0:3];
  logic [47:0] ontime [0:MAX_LINES-1];
  logic [47:0] trace [0:MAX_LINES-1];
  logic [63:0] sym [0:MAX_LINES-1];
  logic [31:0] hdr [0:63];
  int shift;
  string case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/branch_acq_32apsk";
    end
    if (!$value$plusargs("replay_shift=%d", shift)) begin
      shift = 0;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/ontime.hex"}, ontime);
    $readmemh({case_dir, "/frm.hex"}, trace);
    $readmemh({case_dir, "/sym.hex"}, sym);
    $readmemh({case_dir, "/hdr.hex"}, hdr);
  end

  int cycle;
  int entry;
  int delivered;
  int reports;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycle <= 0;
      entry <= 0;
      delivered <= 0;
      reports <= 0;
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
      cycle <= cycle + 1;
      sym_valid <= 1'b0;
      sts_hdr_valid <= 1'b0;
      if (ontime[entry][47:24] + LATENCY + shift == cycle && trace[entry] !== 48'bx) begin
        entry <= entry + 1;
        sts_lock <= trace[entry][22];
        if (trace[entry][21] && delivered < meta[1]) begin
          sym_valid <= 1'b1;
          sym_index <= sym[delivered][63:48];
          sym_flags <= sym[delivered][42:40];
          sym_weight <= sym[delivered][36:32];
          sym_i <= sym[delivered][23:12];
          sym_q <= sym[delivered][11:0];
          delivered <= delivered + 1;
        end
        if (trace[entry][20] && trace[entry][15:0] == 16'd190 && reports < meta[2]) begin
          sts_hdr_valid <= 1'b1;
          sts_frame_len <= hdr[reports][31:16];
          sts_pls <= hdr[reports][6:0];
          reports <= reports + 1;
        end
      end
    end
  end

endmodule
