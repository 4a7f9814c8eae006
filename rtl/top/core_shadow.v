module core_shadow #(
  parameter [62:0] CARRIER_DEFAULT = 63'd0
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [129:0] transfer,
  input  wire         transfer_request,
  output reg          transfer_ack,
  output reg  [127:0] shadow,
  output reg  [1:0]   drop_clear,
  input  wire [1:0]   running,
  input  wire [3:0]   member,
  input  wire [3:0]   lock,
  input  wire [31:0]  drop_count,
  input  wire [31:0]  frame_count,
  input  wire [27:0]  last_pls,
  input  wire [63:0]  last_len,
  input  wire [19:0]  last_weight,
  input  wire [47:0]  last_phase,
  input  wire [79:0]  freq,
  output reg          status_request,
  output reg  [159:0] status,
  input  wire         status_ack
);

  wire request_seen;
  wire ack_seen;

  sync_2ff u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (transfer_request),
    .data_out (request_seen)
  );

  sync_2ff u_status_ack_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (status_ack),
    .data_out (ack_seen)
  );

  // first load after reset
  // The apb half goes on reloading transfer until its synchronizer sees this reset end, up to three
  // clk_apb edges later. The first load is held off for 16 edges so that it finds the copy still.
  reg [4:0] settle;
  wire      settled = settle[4];

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      settle <= 5'd0;
    end else if (!settled) begin
      settle <= settle + 5'd1;
    end
  end

  // configuration from the apb half
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      transfer_ack <= 1'b0;
      shadow <= {2'b00, CARRIER_DEFAULT, CARRIER_DEFAULT};
      drop_clear <= 2'b00;
    end else if (settled && request_seen != transfer_ack) begin
      transfer_ack <= request_seen;
      shadow <= transfer[127:0];
      drop_clear <= transfer[129:128];
    end else begin
      drop_clear <= 2'b00;
    end
  end

  // status snapshot, copied in two halves by turns
  wire [317:0] live;
  wire [51:0]  branch_word;
  reg          half;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : branch_status
      assign branch_word[13*b +: 13] = {last_weight[5*b +: 5], last_pls[7*b +: 7], lock[b]};
    end
  endgenerate

  // every register lies wholly in one half, so that a read never mixes two snapshots
  assign live[9:0] = {running, member, lock};
  assign live[41:10] = drop_count;
  assign live[121:42] = freq;
  assign live[134:122] = branch_word[12:0];
  assign live[158:135] = last_phase[23:0];

  assign live[190:159] = frame_count;
  assign live[229:191] = branch_word[51:13];
  assign live[253:230] = last_phase[47:24];
  assign live[317:254] = last_len;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_request <= 1'b0;
      status <= 160'd0;
      half <= 1'b0;
    end else if (ack_seen == status_request) begin
      status <= {half, half ? live[317:159] : live[158:0]};
      half <= ~half;
      status_request <= ~status_request;
    end
  end

endmodule
