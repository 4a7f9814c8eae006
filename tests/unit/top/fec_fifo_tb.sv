`timescale 1ns / 1ps

module fec_fifo_tb;

  logic clk_core = 1'b0;
  logic clk_fec = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fec_n = 1'b0;
  logic push = 1'b0;
  logic [31:0] push_word = 32'd0;
  logic drop_clear = 1'b0;
  logic fec_ready = 1'b0;
  wire  [15:0] drop_count;
  wire  [15:0] frame_count;
  wire  fec_valid;
  wire  [31:0] fec_data;
  wire  core_reset_n;
  wire  fec_reset_n;

  always #4.3475 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5.0 clk_fec = ~clk_fec;
  end

  reset_sync u_core_reset (.clk(clk_core), .reset_in_n(rst_core_n), .scan_mode(1'b0), .reset_out_n(core_reset_n));
  reset_sync u_fec_reset (.clk(clk_fec), .reset_in_n(rst_fec_n), .scan_mode(1'b0), .reset_out_n(fec_reset_n));

  fec_fifo dut (
    .clk_core     (clk_core),
    .clk_write    (clk_core),
    .core_reset_n (core_reset_n),
    .push         (push),
    .push_word    (push_word),
    .drop_clear   (drop_clear),
    .drop_count   (drop_count),
    .frame_count  (frame_count),
    .write_clock_needed (),
    .clk_read     (clk_fec),
    .read_reset_n (fec_reset_n),
    .fec_valid    (fec_valid),
    .fec_data     (fec_data),
    .fec_ready    (fec_ready)
  );

  string test;
  int errors = 0;
  int pushed = 0;
  int accepted = 0;
  int dropped = 0;
  int received = 0;
  int last_seen = -1;
  int lowest_allowed = 0;
  int push_percent = 40;
  int ready_percent = 100;
  bit writing = 1'b0;
  bit push_every_cycle = 1'b0;
  bit drops_since_reset = 1'b0;
  int frames_sent = 0;
  int generated = 0;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("BENCH FAIL %s", text);
    end
    errors++;
  endtask

  // writer: at most one word every two cycles, as the combiner gives them, unless told otherwise
  // words are sequence numbers, so that order, loss and duplication show directly
  bit last_pushed = 1'b0;
  int out_of_reset = 0;

  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      out_of_reset <= 0;
    end else if (out_of_reset < 4) begin
      out_of_reset <= out_of_reset + 1;
    end
  end

  always @(posedge clk_core) begin
    if (push && core_reset_n) begin
      pushed++;
      if (dut.accept) begin
        accepted++;
        if (push_word[25]) begin
          frames_sent++;
        end
      end else begin
        dropped++;
      end
    end
    if (writing && out_of_reset == 4 && (push_every_cycle || !last_pushed) && $urandom_range(99) < push_percent) begin
      push <= 1'b1;
      push_word <= {6'd0, generated % 37 == 36, generated[24:0]};
      generated++;
      last_pushed <= 1'b1;
    end else begin
      push <= 1'b0;
      last_pushed <= 1'b0;
    end
  end

  // reader
  always @(posedge clk_fec) begin
    if (fec_valid && fec_ready) begin
      int value;
      value = fec_data & 32'h01FF_FFFF;
      if (value <= last_seen) begin
        fail($sformatf("word %0d after %0d: order lost or repeated", value, last_seen));
      end
      if (value < lowest_allowed) begin
        fail($sformatf("word %0d was written before a reset", value));
      end
      last_seen = value;
      received++;
    end
    fec_ready <= $urandom_range(99) < ready_percent;
  end

  // the read side clears one edge after it sees the write side in reset, and shows no word from then on
  bit peer_seen_down = 1'b0;
  always @(posedge clk_fec) begin
    peer_seen_down <= !dut.write_side_ready;
    if (peer_seen_down && !dut.write_side_ready && fec_valid) begin
      fail("fec_valid high while the write side is in reset");
    end
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic drain();
    writing = 1'b0;
    ready_percent = 100;
    settle(1000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "flow";
    end
    settle(3);
    rst_core_n <= 1'b1;
    rst_fec_n <= 1'b1;
    settle(10);

    if (test == "flow") begin
      // full rate into a reader that is ready most of the time
      ready_percent = 80;
      push_percent = 100;
      writing = 1'b1;
      settle(20000);
      drain();
      if (received != pushed || dropped != 0 || drop_count != 0) begin
        fail($sformatf("pushed %0d received %0d dropped %0d count %0d", pushed, received, dropped, drop_count));
      end
      if (frame_count != frames_sent) begin
        fail($sformatf("frame count %0d, %0d frames sent", frame_count, frames_sent));
      end
      $display("FIGURE words %0d", received);

    end else if (test == "overflow") begin
      // the decoder holds ready low until the FIFO overflows
      ready_percent = 0;
      push_percent = 100;
      push_every_cycle = 1'b1;
      writing = 1'b1;
      settle(2000);
      writing = 1'b0;
      settle(50);
      if (accepted != 514) begin
        fail($sformatf("%0d words held, expected 512 in the macro and 2 at the port", accepted));
      end
      if (drop_count != dropped || dropped != pushed - accepted) begin
        fail($sformatf("drop count %0d, %0d dropped", drop_count, dropped));
      end
      drain();
      if (received != accepted) begin
        fail($sformatf("received %0d of %0d", received, accepted));
      end
      $display("FIGURE dropped %0d", drop_count);

    end else if (test == "core_reset") begin
      // rst_core_n alone in mid-traffic, with words waiting in the FIFO
      ready_percent = 30;
      push_percent = 100;
      writing = 1'b1;
      settle(3000);
      @(negedge clk_core);
      rst_core_n <= 1'b0;
      fork
        begin
          // words already at the port may still leave until the read side sees the reset
          wait (!dut.write_side_ready);
          lowest_allowed = generated;
        end
        begin
          int wait_cycles = 0;
          @(posedge clk_fec);
          while (fec_valid) begin
            @(posedge clk_fec);
            wait_cycles++;
          end
          $display("FIGURE valid_low_after_cycles %0d", wait_cycles);
          if (wait_cycles > 3) begin
            fail("fec_valid still high three clk_fec cycles after the reset");
          end
        end
        settle(40);
      join
      received = 0;
      ready_percent = 100;
      @(negedge clk_core);
      rst_core_n <= 1'b1;
      settle(3000);
      drain();
      if (received == 0) begin
        fail("no word after the reset");
      end
      $display("FIGURE words_after_reset %0d", received);

    end else if (test == "fec_reset") begin
      // rst_fec_n alone in mid-traffic: the write side counts drops until the read side is back
      ready_percent = 30;
      push_percent = 100;
      writing = 1'b1;
      settle(3000);
      @(negedge clk_fec);
      rst_fec_n <= 1'b0;
      wait (!dut.read_side_ready);
      lowest_allowed = generated;
      settle(60);
      if (fec_valid) begin
        fail("fec_valid high during rst_fec_n");
      end
      if (drop_count == 0) begin
        fail("no drop counted while the read side was in reset");
      end
      received = 0;
      @(negedge clk_fec);
      rst_fec_n <= 1'b1;
      settle(3000);
      drain();
      if (received == 0) begin
        fail("no word after the reset");
      end
      if (drop_count != dropped) begin
        fail($sformatf("drop count %0d, %0d dropped", drop_count, dropped));
      end
      $display("FIGURE dropped_in_reset %0d", drop_count);

    end else if (test == "saturate") begin
      // drops saturate at 0xFFFF, and a clear that takes effect with a drop leaves 1
      ready_percent = 0;
      push_percent = 100;
      push_every_cycle = 1'b1;
      writing = 1'b1;
      settle(66200);
      if (drop_count != 16'hFFFF) begin
        fail($sformatf("drop count %h after %0d drops", drop_count, dropped));
      end
      @(negedge clk_core);
      drop_clear <= 1'b1;
      @(negedge clk_core);
      drop_clear <= 1'b0;
      writing = 1'b0;
      settle(5);
      if (drop_count != 16'd1) begin
        fail($sformatf("drop count %0d after a clear during drops, expected 1", drop_count));
      end
      $display("FIGURE dropped %0d", dropped);
    end else begin
      fail({"unknown test ", test});
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
