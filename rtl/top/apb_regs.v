module apb_regs #(
  parameter [62:0] CARRIER_DEFAULT = 63'd0
) (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [11:0]  paddr,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [31:0]  pwdata,
  output reg  [31:0]  prdata,
  output reg          pready,
  output reg          pslverr,
  input  wire         core_reset_n,
  output reg  [129:0] transfer,
  output reg          transfer_request,
  input  wire         transfer_ack,
  input  wire         status_request,
  input  wire [159:0] status,
  output reg          status_ack
);

  localparam [31:0] IDENTITY = 32'h53440001;

  // crossings from the clk_core half
  wire core_ready;
  wire ack_seen;
  wire status_seen;

  sync_2ff u_core_ready_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (core_reset_n),
    .data_out (core_ready)
  );

  sync_2ff u_ack_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (transfer_ack),
    .data_out (ack_seen)
  );

  sync_2ff u_status_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (status_request),
    .data_out (status_seen)
  );

  // address decode
  wire [9:0] word = paddr[11:2];
  wire       is_id = word == 10'h000;
  wire       is_control = word == 10'h001;
  wire       is_status = word == 10'h002;
  wire       is_carrier = (word[9:5] == 5'b00010) && (word[3] == 1'b0);
  wire       carrier = word[4];
  wire [2:0] carrier_reg = word[2:0];
  wire       is_branch = word[9:4] == 6'b001000;
  wire [1:0] branch = word[3:2];
  wire [1:0] branch_reg = word[1:0];

  wire mapped = is_id | is_control | is_status | is_carrier | is_branch;
  wire writable = is_control | (is_carrier & (carrier_reg != 3'd7));

  // registers
  reg [1:0]   control;
  reg [125:0] carrier_config;

  reg [317:0] copy;

  wire [9:0]  status_main = copy[9:0];
  wire [31:0] drop_copy = copy[41:10];
  wire [79:0] branch_freq = copy[121:42];
  wire [51:0] branch_status = {copy[229:191], copy[134:122]};
  wire [47:0] branch_phase = {copy[253:230], copy[158:135]};
  wire [31:0] frame_copy = copy[190:159];
  wire [63:0] branch_len = copy[317:254];

  wire [62:0] selected_config = carrier ? carrier_config[125:63] : carrier_config[62:0];

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = IDENTITY;
    end else if (is_control) begin
      read_value = {30'd0, control};
    end else if (is_status) begin
      read_value = {22'd0, status_main};
    end else if (is_carrier) begin
      case (carrier_reg)
        3'd0: read_value = {15'd0, selected_config[16:0]};
        3'd1: read_value = {24'd0, selected_config[24:17]};
        3'd2: read_value = {24'd0, selected_config[32:25]};
        3'd3: read_value = {28'd0, selected_config[36:33]};
        3'd4: read_value = {24'd0, selected_config[44:37]};
        3'd5: read_value = {14'd0, selected_config[62:45]};
        3'd6: read_value = {16'd0, carrier ? drop_copy[31:16] : drop_copy[15:0]};
        default: read_value = {16'd0, carrier ? frame_copy[31:16] : frame_copy[15:0]};
      endcase
    end else if (is_branch) begin
      case (branch_reg)
        2'd0: read_value = {19'd0, branch_status[13*branch +: 13]};
        2'd1: read_value = {12'd0, branch_freq[20*branch +: 20]};
        2'd2: read_value = {20'd0, branch_phase[12*branch +: 12]};
        default: read_value = {16'd0, branch_len[16*branch +: 16]};
      endcase
    end
  end

  // bus
  wire setup = psel & ~(penable & pready);
  wire access = psel & penable & pready;
  wire write_access = access & pwrite & writable;
  wire write_config = write_access & (is_control | (carrier_reg != 3'd6));
  wire [1:0] write_drop = {2{write_access & is_carrier & (carrier_reg == 3'd6) & core_ready}} &
                          {carrier, ~carrier};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pready <= 1'b0;
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b1;
      if (setup) begin
        prdata <= pwrite ? 32'd0 : read_value;
        pslverr <= pwrite ? ~writable : ~mapped;
      end
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      control <= 2'b00;
      carrier_config <= {CARRIER_DEFAULT, CARRIER_DEFAULT};
    end else if (write_access) begin
      if (is_control) begin
        control <= pwdata[1:0];
      end else if (carrier) begin
        case (carrier_reg)
          3'd0: carrier_config[79:63] <= pwdata[16:0];
          3'd1: carrier_config[87:80] <= pwdata[7:0];
          3'd2: carrier_config[95:88] <= pwdata[7:0];
          3'd3: carrier_config[99:96] <= pwdata[3:0];
          3'd4: carrier_config[107:100] <= pwdata[7:0];
          3'd5: carrier_config[125:108] <= pwdata[17:0];
        endcase
      end else begin
        case (carrier_reg)
          3'd0: carrier_config[16:0] <= pwdata[16:0];
          3'd1: carrier_config[24:17] <= pwdata[7:0];
          3'd2: carrier_config[32:25] <= pwdata[7:0];
          3'd3: carrier_config[36:33] <= pwdata[3:0];
          3'd4: carrier_config[44:37] <= pwdata[7:0];
          3'd5: carrier_config[62:45] <= pwdata[17:0];
        endcase
      end
    end
  end

  // configuration handshake
  reg       dirty;
  reg [1:0] clear_pending;
  reg [1:0] clear_flight;
  reg [1:0] clear_settle;
  reg       in_flight;

  wire busy = transfer_request != ack_seen;
  wire launch = core_ready & ~busy & (dirty | |clear_pending);
  wire landed = core_ready & in_flight & ~busy;
  wire status_arrive = status_seen != status_ack;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      transfer <= {2'b00, 2'b00, CARRIER_DEFAULT, CARRIER_DEFAULT};
      transfer_request <= 1'b0;
      dirty <= 1'b1;
      clear_pending <= 2'b00;
      clear_flight <= 2'b00;
      clear_settle <= 2'b00;
      in_flight <= 1'b0;
    end else if (!core_ready) begin
      // the core half samples this copy at a fixed edge once its reset ends
      transfer <= {2'b00, control, carrier_config};
      transfer_request <= 1'b1;
      dirty <= dirty | write_config;
      clear_pending <= 2'b00;
      clear_flight <= 2'b00;
      clear_settle <= 2'b00;
      in_flight <= 1'b0;
    end else begin
      if (launch) begin
        transfer <= {clear_pending, control, carrier_config};
        transfer_request <= ~transfer_request;
        in_flight <= 1'b1;
        clear_flight <= clear_pending;
        dirty <= write_config;
        clear_pending <= write_drop;
      end else begin
        dirty <= dirty | write_config;
        clear_pending <= clear_pending | write_drop;
        if (landed) begin
          in_flight <= 1'b0;
          clear_flight <= 2'b00;
        end
      end
      // a snapshot taken before the clear may still arrive after its acknowledge
      if (landed) begin
        clear_settle <= clear_settle | clear_flight;
      end else if (status_arrive && !status[159]) begin
        clear_settle <= 2'b00;
      end
    end
  end

  // status copies
  wire [1:0] drop_blocked = clear_pending | clear_flight | clear_settle | write_drop;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_ack <= 1'b0;
    end else if (status_arrive) begin
      status_ack <= status_seen;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      copy <= 318'd0;
    end else if (!core_ready) begin
      copy <= 318'd0;
    end else begin
      if (status_arrive && status[159]) begin
        copy[317:159] <= status[158:0];
      end
      if (status_arrive && !status[159]) begin
        copy[158:0] <= status[158:0];
      end
      // a cleared count reads 0 until a snapshot taken after the clear arrives
      if (drop_blocked[0]) begin
        copy[25:10] <= 16'd0;
      end
      if (drop_blocked[1]) begin
        copy[41:26] <= 16'd0;
      end
    end
  end

endmodule
