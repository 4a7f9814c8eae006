module fec_fifo (
  input  wire        clk_core,
  input  wire        clk_write,
  input  wire        core_reset_n,
  input  wire        push,
  input  wire [31:0] push_word,
  input  wire        drop_clear,
  output reg  [15:0] drop_count,
  output reg  [15:0] frame_count,
  output wire        write_clock_needed,
  input  wire        clk_read,
  input  wire        read_reset_n,
  output wire        fec_valid,
  output wire [31:0] fec_data,
  input  wire        fec_ready
);

  // pointers
  reg  [9:0] read_gray;

  // write side
  reg  [9:0] write_pointer;
  reg  [9:0] write_gray;
  wire [9:0] read_gray_synced;
  wire       read_side_ready;

  sync_3ff #(.WIDTH(10)) u_read_gray_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  sync_2ff u_read_reset_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (read_reset_n),
    .data_out (read_side_ready)
  );

  // full and empty are judged on the Gray codes themselves
  wire full = write_gray == {~read_gray_synced[9:8], read_gray_synced[7:0]};
  wire accept = push & ~full & read_side_ready;
  wire [9:0] write_next = write_pointer + 10'd1;

  // the write side runs on the combiner's gated clock, which also opens for a clear
  reg clear_request;
  reg clear_done;

  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_request <= 1'b0;
    end else if (drop_clear) begin
      clear_request <= ~clear_request;
    end
  end

  wire clearing = clear_request != clear_done;

  assign write_clock_needed = clearing | (~read_side_ready & (write_pointer != 10'd0));

  always @(posedge clk_write or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pointer <= 10'd0;
      write_gray <= 10'd0;
    end else if (!read_side_ready) begin
      write_pointer <= 10'd0;
      write_gray <= 10'd0;
    end else if (accept) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[9:1]};
    end
  end

  // drop and frame counters
  always @(posedge clk_write or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drop_count <= 16'd0;
      frame_count <= 16'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_request;
      // a clear and a drop at one edge leave a count of one
      if (clearing) begin
        drop_count <= {15'd0, push & ~accept};
      end else if (push && !accept && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (accept && push_word[25]) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // storage
  wire        read_issue;
  wire [31:0] sram_word;
  reg  [9:0]  read_pointer;

  sram_2p_512x32 u_sram (
    .write_clk     (clk_write),
    .write_enable  (accept),
    .write_address (write_pointer[8:0]),
    .write_data    (push_word),
    .read_clk      (clk_read),
    .read_enable   (read_issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (sram_word)
  );

  // read side
  wire [9:0] write_gray_synced;
  wire       write_side_ready;

  sync_3ff #(.WIDTH(10)) u_write_gray_sync (
    .clk      (clk_read),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  sync_2ff u_write_reset_sync (
    .clk      (clk_read),
    .reset_n  (read_reset_n),
    .data_in  (core_reset_n),
    .data_out (write_side_ready)
  );

  reg        issued;
  reg [31:0] head;
  reg [31:0] second;
  reg        head_valid;
  reg        second_valid;

  // The port registers take the macro output at the edge after the read, so a
  // read issued as a word leaves lands in time for the next, and two words at
  // the port serve one word in every clk_fec cycle.
  wire       pop = head_valid & fec_ready;
  wire [1:0] held = {1'b0, head_valid} + {1'b0, second_valid};
  wire [2:0] promised = {1'b0, held} + {2'b00, issued} - {2'b00, pop};
  wire       available = write_gray_synced != read_gray;
  wire [9:0] read_next = read_pointer + 10'd1;

  assign read_issue = available & write_side_ready & (promised <= 3'd1);

  wire fill_head = pop ? second_valid : head_valid;
  wire fill_second = ~pop & second_valid;

  always @(posedge clk_read or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= 10'd0;
      read_gray <= 10'd0;
      issued <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (!write_side_ready) begin
      read_pointer <= 10'd0;
      read_gray <= 10'd0;
      issued <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      issued <= read_issue;
      if (read_issue) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ {1'b0, read_next[9:1]};
      end
      head_valid <= fill_head | issued;
      second_valid <= fill_second | (issued & fill_head);
    end
  end

  always @(posedge clk_read or negedge read_reset_n) begin
    if (!read_reset_n) begin
      head <= 32'd0;
    end else if (fill_head) begin
      head <= pop ? second : head;
    end else if (issued) begin
      head <= sram_word;
    end
  end

  always @(posedge clk_read) begin
    second <= fill_second ? second : sram_word;
  end

  assign fec_valid = head_valid;
  assign fec_data = head;

endmodule
