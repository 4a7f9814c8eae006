// bound into each FIFO and alignment control of the top; prints occupancy
// lines that scripts/occupancy.py reads

module fifo_occupancy_probe (
  input wire       clk_read,
  input wire       fec_ready,
  input wire       clk_core,
  input wire       core_reset_n,
  input wire [9:0] write_pointer,
  input wire [9:0] read_pointer,
  input wire [9:0] read_gray_synced,
  input wire       push,
  input wire       accept,
  input wire       read_issue,
  input wire       head_valid,
  input wire       second_valid
);

  localparam int WINDOW = 256;

  function automatic [9:0] gray_to_binary(input [9:0] gray);
    gray_to_binary[9] = gray[9];
    for (int k = 8; k >= 0; k--)
      gray_to_binary[k] = gray_to_binary[k + 1] ^ gray[k];
  endfunction

  int cycle = 0;
  int window_high = 0;
  int window_pushes = 0;
  int highest = 0;
  realtime highest_at = 0;
  int drops = 0;
  int stored;
  int seen;

  always @(posedge clk_core) begin
    stored = int'(10'(write_pointer - read_pointer));
    seen = int'(10'(write_pointer - gray_to_binary(read_gray_synced)));
    if (core_reset_n) begin
      if (seen > window_high)
        window_high = seen;
      if (seen > highest) begin
        highest = seen;
        highest_at = $realtime;
      end
      if (push)
        window_pushes++;
      if (push && !accept) begin
        drops++;
        $display("OCCUPANCY drop %m %0t", $realtime);
      end
    end
    cycle++;
    if (cycle % WINDOW == 0) begin
      $display("OCCUPANCY fifo %m %0t %0d %0d %0d %0d", $realtime, stored, window_high, window_pushes, head_valid + second_valid);
      window_high = 0;
      window_pushes = 0;
    end
  end

  final
    $display("OCCUPANCY fifo_end %m highest %0d at %0t drops %0d", highest, highest_at, drops);

  // with +leave_log=PATH, the time at which each word leaves the port
  string leave_path;
  int leave_file = 0;

  function automatic string carrier_of(string path);
    for (int k = 0; k + 8 < path.len(); k++)
      if (path.substr(k, k + 7) == "carrier[")
        return path.substr(k + 8, k + 8);
    return "x";
  endfunction

  initial
    if ($value$plusargs("leave_log=%s", leave_path))
      leave_file = $fopen({leave_path, ".", carrier_of($sformatf("%m"))}, "w");

  always @(posedge clk_read)
    if (leave_file != 0 && head_valid && fec_ready)
      $fdisplay(leave_file, "%0t", $realtime);

endmodule

module align_occupancy_probe (
  input wire        clk,
  input wire        reset_n,
  input wire        started,
  input wire [15:0] position,
  input wire [1:0]  written_valid,
  input wire [31:0] written_to,
  input wire [1:0]  in_set,
  input wire        read_request,
  input wire        running
);

  localparam int WINDOW = 256;

  int cycle = 0;
  int highest [2] = '{0, 0};
  int window_high [2] = '{0, 0};
  int window_reads = 0;
  int waiting = 0;
  int ahead;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      ahead = int'($signed(16'(written_to[16*b +: 16] - position))) + 1;
      if (reset_n && running && started && written_valid[b] && in_set[b]) begin
        if (ahead > highest[b])
          highest[b] = ahead;
        if (ahead > window_high[b])
          window_high[b] = ahead;
      end
    end
    if (read_request)
      window_reads++;
    cycle++;
    if (cycle % WINDOW == 0) begin
      $display("OCCUPANCY align %m %0t %0d %0d %0d", $realtime, window_high[0], window_high[1], window_reads);
      window_high = '{0, 0};
      window_reads = 0;
    end
  end

  final
    $display("OCCUPANCY align_end %m highest %0d %0d", highest[0], highest[1]);

endmodule

bind fec_fifo fifo_occupancy_probe fifo_probe (
    .clk_read         (clk_read),
    .fec_ready        (fec_ready),
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .write_pointer    (write_pointer),
    .read_pointer     (read_pointer),
    .read_gray_synced (read_gray_synced),
    .push             (push),
    .accept           (accept),
    .read_issue       (read_issue),
    .head_valid       (head_valid),
    .second_valid     (second_valid)
  );

bind align_control align_occupancy_probe align_probe (
    .clk           (clk),
    .reset_n       (reset_n),
    .started       (started),
    .position      (position),
    .written_valid (written_valid),
    .written_to    (written_to),
    .in_set        (in_set),
    .read_request  (read_request),
    .running       (running)
  );
