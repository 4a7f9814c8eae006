`timescale 1ns / 1ps

module mrc_combiner_tb;

  localparam int READS = 200000;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic read_issued = 1'b0;
  logic [1:0] read_counts = 2'b00;
  logic [5:0] read_frame = 6'd0;
  logic [31:0] word_zero = 32'd0;
  logic [31:0] word_one = 32'd0;
  wire  busy;
  wire  push;
  wire  [31:0] push_word;

  always #4.3475 clk = ~clk;

  mrc_combiner dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .read_issued (read_issued),
    .read_counts (read_counts),
    .read_frame  (read_frame),
    .word_zero   (word_zero),
    .word_one    (word_one),
    .busy        (busy),
    .push        (push),
    .push_word   (push_word)
  );

  function automatic int weight_of(input int difference);
    return $rtoi($floor(4096.0 / (1.0 + 2.0 ** (-difference / 4.0)) + 0.5));
  endfunction

  function automatic int floor_shift(input longint value);
    return int'(value >>> 12);
  endfunction

  logic [31:0] expected [$];
  int errors = 0;
  int checked = 0;
  int pilots = 0;
  int singles = 0;

  // a word for each read, presented two edges after the read as the buffers do
  logic [31:0] zero_new;
  logic [31:0] one_new;
  logic [31:0] zero_delayed;
  logic [31:0] one_delayed;
  logic [5:0]  frames [$];
  int phase = 0;

  always @(posedge clk) begin
    zero_delayed <= zero_new;
    one_delayed <= one_new;
    word_zero <= zero_delayed;
    word_one <= one_delayed;
  end

  always @(posedge clk) begin
    if (reset_n) begin
      phase <= (phase + 1) % 2;
      read_issued <= 1'b0;
      if (phase == 0 && checked + expected.size() < READS) begin
        int kind;
        int weight_zero;
        int weight_one;
        int i_zero;
        int i_one;
        int q_zero;
        int q_one;
        logic pilot;
        logic [1:0] counts;
        logic [1:0] flags_zero;
        logic [1:0] flags_one;
        logic [5:0] frame;
        kind = $urandom_range(9);
        weight_zero = $urandom_range(31);
        weight_one = $urandom_range(31);
        i_zero = int'($urandom_range(4095)) - 2048;
        i_one = int'($urandom_range(4095)) - 2048;
        q_zero = int'($urandom_range(4095)) - 2048;
        q_one = int'($urandom_range(4095)) - 2048;
        if (kind == 0) begin
          i_zero = -2048;
          i_one = 2047;
          q_zero = 2047;
          q_one = -2048;
        end
        pilot = $urandom_range(15) == 0;
        counts = (kind == 1) ? 2'b01 : (kind == 2) ? 2'b10 : 2'b11;
        flags_zero = 2'($urandom_range(3));
        flags_one = 2'($urandom_range(3));
        frame = 6'($urandom_range(63));
        zero_new <= {weight_zero[4:0], pilot, flags_zero, q_zero[11:0], i_zero[11:0]};
        one_new <= {weight_one[4:0], pilot, flags_one, q_one[11:0], i_one[11:0]};
        read_issued <= 1'b1;
        read_counts <= counts;
        read_frame <= frame;
        if (!pilot) begin
          int n;
          int value_i;
          int value_q;
          if (counts == 2'b11) begin
            n = weight_of(weight_zero - weight_one);
            value_i = floor_shift(longint'(n) * i_zero + longint'(4096 - n) * i_one);
            value_q = floor_shift(longint'(n) * q_zero + longint'(4096 - n) * q_one);
          end else if (counts == 2'b01) begin
            value_i = i_zero;
            value_q = q_zero;
          end else begin
            value_i = i_one;
            value_q = q_one;
          end
          expected.push_back({frame, counts[0] ? flags_zero : flags_one, value_q[11:0], value_i[11:0]});
        end
      end
    end
  end

  always @(posedge clk) begin
    if (push) begin
      logic [31:0] want;
      want = expected.pop_front();
      if (push_word !== want) begin
        if (errors < 10) begin
          $display("BENCH FAIL word %0d: %h, expected %h", checked, push_word, want);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    wait (checked + expected.size() >= READS && expected.size() == 0);
    repeat (10) @(posedge clk);
    $display("FIGURE words %0d", checked);
    if (checked < READS * 9 / 10) begin
      $display("BENCH FAIL only %0d words", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
