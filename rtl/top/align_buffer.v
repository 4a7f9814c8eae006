module align_buffer (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        load,
  input  wire [9:0]  load_slot,
  input  wire [31:0] load_word,
  input  wire        read,
  input  wire [9:0]  read_slot,
  output wire        pending,
  output wire [31:0] read_word
);

  // holding register
  reg        held;
  reg [9:0]  held_slot;
  reg [31:0] held_word;

  // a read takes its cycle and a held write waits one cycle for it
  wire write_now = held & ~read;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end else if (write_now) begin
      held <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      held_slot <= load_slot;
      held_word <= load_word;
    end
  end

  // two macros, slot bit 9 selects
  wire [9:0]  slot = write_now ? held_slot : read_slot;
  wire        access = write_now | read;
  wire [31:0] macro_word_low;
  wire [31:0] macro_word_high;

  sram_sp_512x32 u_low (
    .clk          (clk),
    .enable       (access & ~slot[9]),
    .write_enable (write_now),
    .address      (slot[8:0]),
    .write_data   (held_word),
    .read_data    (macro_word_low)
  );

  sram_sp_512x32 u_high (
    .clk          (clk),
    .enable       (access & slot[9]),
    .write_enable (write_now),
    .address      (slot[8:0]),
    .write_data   (held_word),
    .read_data    (macro_word_high)
  );

  // capture flops sit at the macro outputs with nothing in front
  reg [31:0] capture_low;
  reg [31:0] capture_high;
  reg        read_high;
  reg        read_low_done;
  reg        read_high_done;

  // a macro output changes only in the cycle after a read of that macro, so the capture loads then alone.
  // the done bits are set in reset to copy the output once, as the flops without a load condition did.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_low_done <= 1'b1;
      read_high_done <= 1'b1;
    end else begin
      read_low_done <= read & ~read_slot[9];
      read_high_done <= read & read_slot[9];
    end
  end

  always @(posedge clk) begin
    if (read_low_done) begin
      capture_low <= macro_word_low;
    end
    if (read_high_done) begin
      capture_high <= macro_word_high;
    end
  end

  // the output follows the capture, so it holds until the next read's capture
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_high <= 1'b0;
    end else if (read_low_done | read_high_done) begin
      read_high <= read_high_done;
    end
  end

  assign pending = held;
  assign read_word = read_high ? capture_high : capture_low;

endmodule
