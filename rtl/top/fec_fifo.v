module fec_fifo (
  input  wire        clk_core,
  input  wire        clk_write,
  input  wire        core_reset_n,
  input  wire        push,
  input  wire [31:0] push_word,
  input  wire        drop_clear,
  output reg  [15:0] drop_count,
  output reg  [15:0] frame_count,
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

  wire [9:0] read_seen;

  genvar k;
  generate
    for (k = 0; k < 10; k = k + 1) begin : read_decode
      assign read_seen[k] = ^read_gray_synced[9:k];
    end
  endgenerate

  wire full = (write_pointer[9] != read_seen[9]) && (write_pointer[8:0] == read_seen[8:0]);
  wire accept = push & ~full & read_side_ready;
  wire [9:0] write_next = write_pointer + 10'd1;

  always @(posedge clk_core or negedge core_reset_n) begin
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
  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drop_count <= 16'd0;
      frame_count <= 16'd0;
    end else begin
      // a clear and a drop in one cycle leave a count of one
      if (drop_clear) begin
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

  wire [9:0] write_seen;

  generate
    for (k = 0; k < 10; k = k + 1) begin : write_decode
      assign write_seen[k] = ^write_gray_synced[9:k];
    end
  endgenerate

  // the capture register takes the macro output on every edge, with no logic in front
  reg [31:0] capture;

  always @(posedge clk_read) begin
    capture <= sram_word;
  end

  reg        issued;
  reg        captured;
  reg [31:0] head;
  reg [31:0] second;
  reg [31:0] third;
  reg        head_valid;
  reg        second_valid;
  reg        third_valid;

  // three words wait at the port, so that reads can be issued ahead of the decoder
  wire       pop = head_valid & fec_ready;
  wire [1:0] held = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, third_valid};
  wire [2:0] promised = {1'b0, held} + {2'b00, captured} + {2'b00, issued} - {2'b00, pop};
  wire       available = write_seen != read_pointer;
  wire [9:0] read_next = read_pointer + 10'd1;

  assign read_issue = available & write_side_ready & (promised <= 3'd2);

  wire fill_head = pop ? second_valid : head_valid;
  wire fill_second = pop ? third_valid : second_valid;
  wire fill_third = ~pop & third_valid;

  always @(posedge clk_read or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= 10'd0;
      read_gray <= 10'd0;
      issued <= 1'b0;
      captured <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else if (!write_side_ready) begin
      read_pointer <= 10'd0;
      read_gray <= 10'd0;
      issued <= 1'b0;
      captured <= 1'b0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      issued <= read_issue;
      captured <= issued;
      if (read_issue) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ {1'b0, read_next[9:1]};
      end
      head_valid <= fill_head | captured;
      second_valid <= fill_second | (captured & fill_head);
      third_valid <= fill_third | (captured & fill_second);
    end
  end

  always @(posedge clk_read or negedge read_reset_n) begin
    if (!read_reset_n) begin
      head <= 32'd0;
    end else if (fill_head) begin
      head <= pop ? second : head;
    end else begin
      head <= capture;
    end
  end

  always @(posedge clk_read) begin
    second <= fill_second ? (pop ? third : second) : capture;
    third <= fill_third ? third : capture;
  end

  assign fec_valid = head_valid;
  assign fec_data = head;

endmodule
