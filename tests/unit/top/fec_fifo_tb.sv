`timescale 1ns / 1ps

module fec_fifo_tb;

  localparam int CAPACITY = 514;
  localparam int ALWAYS = 65536;
  localparam int SLOTS = 1 << 20;
  localparam int SHARE_WORDS = 100000;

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

  real core_period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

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
  real phases [5] = '{0.13, 0.31, 0.52, 0.74, 0.93};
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

  // ready from the xorshift of the top bench, high when the low 16 bits are below ready_level
  int ready_level = -1;
  logic [31:0] ready_state = 32'h2545_F491;

  // words kept below this level by the writer, 0 for no limit
  int fill_limit = 0;

  // port activity, counted in clk_fec cycles
  int fec_cycle = 0;
  int first_taken_cycle = -1;
  int last_taken_cycle = -1;
  bit port_watch = 1'b0;
  int watched_cycles = 0;
  int watched_ready = 0;
  int watched_words = 0;
  bit counting = 1'b0;
  int highest = 0;
  int counted_cycles = 0;
  int counted_ready = 0;
  realtime pushed_at [SLOTS];
  int pushed_edge [SLOTS];
  int taken_at_edge = 0;

  // A word written into an empty FIFO is shown from the second clk_fec edge after the three synchronizer stages,
  // so a decoder that is ready takes it at the sixth edge after the write.
  localparam int FIRST_TAKE_EDGE = 6;

  // pushes counted from a reset assertion, for the edge at which drops start
  int core_edges_after = -1;
  int first_from_edge [5] = '{default: -1};

  // words taken out of order or from before a reset
  int old_or_repeated = 0;

  // A reset asserted at the instant of a clock edge meets that edge in an arbitrary order in a zero-delay
  // simulation, and the edge counts of the checks no longer hold, so a pulse must not start on an edge.
  realtime pulse_start = -1.0;
  bit pulse_on_edge = 1'b0;
  realtime last_edge = -1.0;

  always @(posedge clk_core or posedge clk_fec) begin
    last_edge = $realtime;
    if ($realtime == pulse_start) begin
      pulse_on_edge = 1'b1;
    end
  end

  // pushes while the write side sees the read side in reset, and the first push once it is back
  bit watch_read_reset = 1'b0;
  bit read_reset_seen = 1'b0;
  int pushes_in_read_reset = 0;
  int first_after_read_reset = -1;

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
    if (core_edges_after >= 0) begin
      core_edges_after++;
    end
    if (push && core_reset_n) begin
      pushed++;
      pushed_at[push_word[24:0] % SLOTS] = $realtime;
      pushed_edge[push_word[24:0] % SLOTS] = fec_cycle;
      for (int edge_number = 1; edge_number < 5; edge_number++) begin
        if (core_edges_after >= edge_number && first_from_edge[edge_number] < 0) begin
          first_from_edge[edge_number] = push_word[24:0];
        end
      end
      if (watch_read_reset && !dut.read_side_ready) begin
        read_reset_seen = 1'b1;
        pushes_in_read_reset++;
      end else if (watch_read_reset && read_reset_seen && first_after_read_reset < 0) begin
        first_after_read_reset = push_word[24:0];
      end
      if (dut.accept) begin
        accepted++;
        if (push_word[25]) begin
          frames_sent++;
        end
      end else begin
        dropped++;
      end
    end
    if (writing && out_of_reset == 4 && (push_every_cycle || !last_pushed) && $urandom_range(99) < push_percent
        && (fill_limit == 0 || pushed - received < fill_limit)) begin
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
      if (value <= last_seen || value < lowest_allowed) begin
        old_or_repeated++;
      end
      if (value <= last_seen) begin
        fail($sformatf("word %0d after %0d: order lost or repeated", value, last_seen));
      end
      if (value < lowest_allowed) begin
        fail($sformatf("word %0d was written before a reset", value));
      end
      last_seen = value;
      taken_at_edge = fec_cycle + 1 - pushed_edge[value % SLOTS];
      received++;
      if (first_taken_cycle < 0) begin
        first_taken_cycle = fec_cycle;
      end
      last_taken_cycle = fec_cycle;
    end
    if (ready_level >= 0) begin
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      fec_ready <= int'(ready_state[15:0]) < ready_level;
    end else begin
      fec_ready <= $urandom_range(99) < ready_percent;
    end
    fec_cycle++;
    counted_cycles++;
    if (fec_ready) begin
      counted_ready++;
    end
  end

  // with port_watch set the FIFO holds many words, so the port must show one in every cycle
  always @(posedge clk_fec) begin
    if (port_watch) begin
      watched_cycles++;
      if (fec_ready) begin
        watched_ready++;
      end
      if (fec_valid && fec_ready) begin
        watched_words++;
      end
      if (!fec_valid) begin
        fail($sformatf("no word shown at clk_fec cycle %0d with %0d words written and not taken",
                       fec_cycle - first_taken_cycle, pushed - int'(drop_count) - received));
      end
    end
  end

  // occupancy as the ports see it, while the counts start from an empty FIFO and no reset intervenes
  always @(negedge clk_core) begin
    int occupancy;
    occupancy = pushed - int'(drop_count) - received;
    if (counting && occupancy > highest) begin
      highest = occupancy;
    end
    if (counting && occupancy > CAPACITY && drop_count != 16'hFFFF) begin
      fail($sformatf("%0d words held, more than %0d", occupancy, CAPACITY));
    end
  end

  // no transfer while a side is in reset, beyond the words shown before the clear
  int fec_edges_in_core_reset = 0;
  int last_transfer_edge = 0;

  always @(posedge clk_fec) begin
    if (!rst_core_n) begin
      fec_edges_in_core_reset++;
      if (fec_valid && fec_ready) begin
        last_transfer_edge = fec_edges_in_core_reset;
      end
      if (fec_edges_in_core_reset > 3 && fec_valid) begin
        fail($sformatf("fec_valid high at clk_fec edge %0d of rst_core_n", fec_edges_in_core_reset));
      end
    end else begin
      fec_edges_in_core_reset = 0;
    end
    if (!rst_fec_n && fec_valid) begin
      fail("fec_valid high while rst_fec_n is low");
    end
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

  // long enough for a full FIFO at two words in three clk_fec cycles, so that a slow read side shows as slow
  task automatic drain();
    writing = 1'b0;
    ready_percent = 100;
    ready_level = -1;
    settle(2000);
  endtask

  task automatic clear_drops();
    @(negedge clk_core);
    drop_clear <= 1'b1;
    @(negedge clk_core);
    drop_clear <= 1'b0;
    settle(4);
    if (drop_count != 16'd0) begin
      fail($sformatf("drop count %0d after a clear with no traffic", drop_count));
    end
  endtask

  // counts start afresh on an empty FIFO with DROP_COUNT cleared
  task automatic start_count();
    counting = 1'b0;
    drain();
    clear_drops();
    pushed = 0;
    accepted = 0;
    dropped = 0;
    received = 0;
    highest = 0;
    counted_cycles = 0;
    counted_ready = 0;
    first_taken_cycle = -1;
    last_taken_cycle = -1;
    counting = 1'b1;
  endtask

  // every word written since start_count has left or was dropped and counted
  task automatic check_accounting(input string what);
    if (pushed - received != int'(drop_count) || dropped != int'(drop_count)) begin
      fail($sformatf("%s: %0d written, %0d taken, DROP_COUNT %0d, %0d refused", what, pushed, received,
                     drop_count, dropped));
    end
  endtask

  // the decoder holds off while the combiner's pattern fills the FIFO
  task automatic fill_part(input int words);
    int from = pushed;
    ready_level = 0;
    push_percent = 100;
    push_every_cycle = 1'b0;
    writing = 1'b1;
    wait (pushed - from >= words);
    if (drop_count != 0) begin
      fail($sformatf("drop count %0d while the FIFO was filled to %0d words", drop_count, words));
    end
  endtask

  // rst_core_n alone with the FIFO part full, asserted phase times a clk_fec period after an edge: words shown
  // before the clear may still leave, none after it, and the first word after the release is the first written
  task automatic core_reset_part_full(input real phase);
    int taken;
    int first_new;
    int pushed_before;
    int received_before;
    realtime release_time;
    start_count();
    fill_part(300);
    ready_level = ALWAYS;
    repeat (20) @(posedge clk_fec);
    #(phase * 10.0);
    counting = 1'b0;
    rst_core_n = 1'b0;
    taken = received;
    repeat (4) @(posedge clk_fec);
    @(negedge clk_fec);
    lowest_allowed = generated;
    settle(40);
    if (drop_count != 0 || frame_count != 0) begin
      fail($sformatf("drop count %0d and frame count %0d in reset", drop_count, frame_count));
    end
    pushed_before = pushed;
    received_before = received;
    first_new = generated;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_time = $realtime;
    wait (received > received_before);
    if (last_seen != first_new) begin
      fail($sformatf("first word after the release is %0d, expected %0d", last_seen, first_new));
    end
    if (taken_at_edge != FIRST_TAKE_EDGE) begin
      fail($sformatf("first word after the release taken at clk_fec edge %0d after its write", taken_at_edge));
    end
    $display("FIGURE part_full %0.2f held %0d taken_after_assertion %0d last_transfer_edge %0d first_word_after_release_ns %0.1f taken_at_edge %0d",
             phase, pushed_before - taken, received_before - taken, last_transfer_edge, $realtime - release_time,
             taken_at_edge);
    settle(3000);
    drain();
    if (pushed - pushed_before != received - received_before || drop_count != 0) begin
      fail($sformatf("%0d written after the release, %0d taken, DROP_COUNT %0d", pushed - pushed_before,
                     received - received_before, drop_count));
    end
  endtask

  // rst_fec_n alone with the FIFO part full, asserted phase times a clk_fec period after an edge: the words held are
  // lost, writes are dropped and counted from the third clk_core edge after the assertion until the write side
  // sees the release, and the first word after the release is the first written after that
  task automatic fec_reset_part_full(input real phase);
    int last_before;
    int first_new;
    int drops;
    int received_before;
    realtime release_time;
    start_count();
    fill_part(300);
    ready_level = ALWAYS;
    repeat (20) @(posedge clk_fec);
    #(phase * 10.0);
    first_from_edge = '{default: -1};
    core_edges_after = 0;
    counting = 1'b0;
    rst_fec_n = 1'b0;
    last_before = last_seen;
    settle(200);
    core_edges_after = -1;
    lowest_allowed = first_from_edge[3];
    received_before = received;
    @(negedge clk_fec);
    rst_fec_n = 1'b1;
    release_time = $realtime;
    wait (received > received_before);
    first_new = last_seen;
    drops = drop_count;
    if (taken_at_edge != FIRST_TAKE_EDGE) begin
      fail($sformatf("first word after the release taken at clk_fec edge %0d after its write", taken_at_edge));
    end
    if (drops != first_new - first_from_edge[3] && drops != first_new - first_from_edge[4]) begin
      fail($sformatf("DROP_COUNT %0d, words %0d to %0d were written after the clear", drops, first_from_edge[3],
                     first_new - 1));
    end
    if (pushed_at[first_new % SLOTS] > release_time + 20.0 + 5.0 * core_period_ns) begin
      fail($sformatf("first word after the release written %0.1f ns after it", pushed_at[first_new % SLOTS] - release_time));
    end
    $display("FIGURE part_full %0.2f lost_in_fifo %0d dropped %0d first_word_after_release_ns %0.1f written_after_release_ns %0.1f taken_at_edge %0d",
             phase, first_from_edge[3] - last_before - 1, drops, $realtime - release_time,
             pushed_at[first_new % SLOTS] - release_time, taken_at_edge);
    settle(3000);
    drain();
    if (received - received_before != generated - first_new || drop_count != drops) begin
      fail($sformatf("%0d written from the first word after the release on, %0d taken, DROP_COUNT %0d",
                     generated - first_new, received - received_before, drop_count));
    end
  endtask

  // One pulse of rst_core_n or rst_fec_n, phase_ps after a clk_fec edge, with about 300 words held and the decoder
  // ready at random. Old words may leave until the read side clears, at the third clk_fec edge after a core reset
  // (the fourth near an edge) and at once in a read reset. After that every word taken is newer than the clear and
  // in order, and every word written since the clear is taken or counted in DROP_COUNT.
  task automatic reset_pulse(input bit core, input int width_ps, input int phase_ps);
    string which = core ? "core" : "fec";
    int first_new;
    int received_at_clear;
    int dropped_at_clear;
    int new_words;
    start_count();
    fill_part(300);
    ready_level = -1;
    ready_percent = 70;
    repeat (500) @(posedge clk_fec);
    if (drop_count != 0) begin
      fail($sformatf("drop count %0d before the reset", drop_count));
    end
    old_or_repeated = 0;
    #(phase_ps / 1000.0);

    counting = 1'b0;
    first_from_edge = '{default: -1};
    core_edges_after = 0;
    first_new = generated;
    received_at_clear = received;
    dropped_at_clear = dropped;
    pulse_start = $realtime;
    pulse_on_edge = last_edge == pulse_start;
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_fec_n = 1'b0;
      lowest_allowed = first_new;
    end
    fork
      begin
        #(width_ps / 1000.0);
        rst_core_n = 1'b1;
        rst_fec_n = 1'b1;
      end
      begin
        if (core) begin
          repeat (4) @(posedge clk_fec);
          @(negedge clk_fec);
          lowest_allowed = first_new;
          received_at_clear = received;
        end else begin
          wait (first_from_edge[3] >= 0);
          lowest_allowed = first_from_edge[3];
        end
      end
    join
    core_edges_after = -1;
    if (pulse_on_edge) begin
      fail($sformatf("the reset starts on a clock edge at phase %0d ps", phase_ps));
    end

    settle(3000);
    drain();
    new_words = generated - lowest_allowed;
    if (received - received_at_clear + int'(drop_count) != new_words || int'(drop_count) != dropped - dropped_at_clear) begin
      fail($sformatf("%0d words written after the clear, %0d taken, DROP_COUNT %0d, %0d refused", new_words,
                     received - received_at_clear, drop_count, dropped - dropped_at_clear));
    end
    if (received == received_at_clear) begin
      fail("no word taken after the reset");
    end
    if (!core && width_ps >= 40000 && drop_count == 0) begin
      fail("no write dropped during a 40 ns read reset");
    end
    $display("FIGURE reset_pulse %s width_ps %0d phase_ps %0d old_or_repeated %0d dropped %0d taken_after_clear %0d",
             which, width_ps, phase_ps, old_or_repeated, drop_count, received - received_at_clear);
  endtask

  // Exactly 512 words pass, so the read pointer stands at 512 (Gray 10'h300) on an empty FIFO, and rst_fec_n is
  // pulsed while the writer pushes in every cycle. A read pointer copy still at 10'h300 when read_side_ready rises
  // would make the cleared write_gray look full and drop words that must be taken.
  task automatic fec_reset_at_512(input int width_ps, input int phase_ps);
    realtime assertion_time;
    realtime pointer_clear_time = -1.0;
    realtime copy_clear_time = -1.0;
    realtime ready_time = -1.0;
    int received_at_release;
    ready_level = ALWAYS;
    push_percent = 100;
    push_every_cycle = 1'b1;
    writing = 1'b1;
    wait (generated == 512);
    writing = 1'b0;
    wait (received == 512);
    settle(20);
    if (dut.read_pointer != 10'd512 || dut.read_gray != 10'h300 || dut.read_gray_synced != 10'h300
        || dut.write_gray != 10'h300 || drop_count != 0) begin
      fail($sformatf("before the reset: read pointer %0d, read_gray %h, its copy %h, write_gray %h, DROP_COUNT %0d",
                     dut.read_pointer, dut.read_gray, dut.read_gray_synced, dut.write_gray, drop_count));
    end
    @(posedge clk_fec);
    #(phase_ps / 1000.0);

    watch_read_reset = 1'b1;
    pulse_start = $realtime;
    pulse_on_edge = last_edge == pulse_start;
    rst_fec_n = 1'b0;
    assertion_time = $realtime;
    lowest_allowed = generated;
    writing = 1'b1;
    fork
      begin
        #(width_ps / 1000.0);
        rst_fec_n = 1'b1;
      end
      begin
        wait (dut.read_gray != 10'h300);
        pointer_clear_time = $realtime;
      end
      begin
        wait (dut.read_gray_synced != 10'h300);
        copy_clear_time = $realtime;
      end
      begin
        wait (!dut.read_side_ready);
        wait (dut.read_side_ready);
        ready_time = $realtime;
      end
    join
    received_at_release = received;
    if (pulse_on_edge) begin
      fail($sformatf("the reset starts on a clock edge at phase %0d ps", phase_ps));
    end
    wait (first_after_read_reset >= 0);
    lowest_allowed = first_after_read_reset;
    settle(200);
    writing = 1'b0;
    drain();
    watch_read_reset = 1'b0;

    if (pushes_in_read_reset == 0 || drop_count != pushes_in_read_reset) begin
      fail($sformatf("DROP_COUNT %0d, %0d pushes while the write side saw the read side in reset", drop_count,
                     pushes_in_read_reset));
    end
    if (received - received_at_release != generated - first_after_read_reset) begin
      fail($sformatf("%0d words taken after the release, %0d written from word %0d on", received - received_at_release,
                     generated - first_after_read_reset, first_after_read_reset));
    end
    $display("FIGURE fec_reset_at_512 width_ps %0d phase_ps %0d dropped %0d taken_after_release %0d read_gray_clear_ns %0.3f copy_clear_ns %0.3f ready_rise_ns %0.3f margin_ns %0.3f",
             width_ps, phase_ps, drop_count, received - received_at_release, pointer_clear_time - assertion_time,
             copy_clear_time - assertion_time, ready_time - assertion_time, ready_time - copy_clear_time);
  endtask

  // the longest stall from an empty FIFO without a drop, by bisection on its length in clk_fec cycles
  task automatic stall_trial(input int cycles, output int drops, output int written);
    int from;
    start_count();
    ready_level = 0;
    push_percent = 100;
    push_every_cycle = 1'b0;
    @(posedge clk_fec);
    writing = 1'b1;
    from = pushed;
    wait (pushed > from);
    repeat (cycles) @(posedge clk_fec);
    written = pushed - from;
    ready_level = ALWAYS;
    settle(2000);
    writing = 1'b0;
    settle(2000);
    drops = drop_count;
    check_accounting($sformatf("stall of %0d cycles", cycles));
  endtask

  initial begin
    string reset_name = "fec";
    int width_ps = 40000;
    int phase_ps = 2500;
    if (!$value$plusargs("test=%s", test)) begin
      test = "flow";
    end
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("pulse_ps=%d", width_ps));
    void'($value$plusargs("phase_ps=%d", phase_ps));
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

      // again with the FIFO part full, at several phases of clk_fec, and the decoder ready through the release
      foreach (phases[k]) begin
        core_reset_part_full(phases[k]);
      end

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

      // again with the FIFO part full, at several phases of clk_fec, and the decoder ready through the release
      foreach (phases[k]) begin
        fec_reset_part_full(phases[k]);
      end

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

    end else if (test == "rate") begin
      // from the first word on, one leaves in every clk_fec cycle while the FIFO holds words
      counting = 1'b1;
      fill_limit = 400;
      ready_level = ALWAYS;
      push_percent = 100;
      push_every_cycle = 1'b1;
      writing = 1'b1;
      wait (received > 0);
      if (taken_at_edge != FIRST_TAKE_EDGE) begin
        fail($sformatf("first word into the empty FIFO taken at clk_fec edge %0d after its write", taken_at_edge));
      end
      port_watch = 1'b1;
      settle(20000);
      port_watch = 1'b0;
      drain();
      if (last_taken_cycle - first_taken_cycle + 1 != received) begin
        fail($sformatf("%0d words took %0d clk_fec cycles", received, last_taken_cycle - first_taken_cycle + 1));
      end
      check_accounting("ready always");
      $display("FIGURE words_per_cycle_ready_100 %0.3f", real'(received) / (last_taken_cycle - first_taken_cycle + 1));

      // the top bench's decoder, ready when a byte of its xorshift is below 218
      start_count();
      watched_cycles = 0;
      watched_ready = 0;
      watched_words = 0;
      ready_level = 218 * 256;
      writing = 1'b1;
      wait (received > 0);
      port_watch = 1'b1;
      settle(20000);
      port_watch = 1'b0;
      writing = 1'b0;
      drain();
      if (watched_words != watched_ready) begin
        fail($sformatf("%0d words taken in %0d cycles with ready high", watched_words, watched_ready));
      end
      check_accounting("ready at 85.2%");
      $display("FIGURE ready_share_measured %0.2f", 100.0 * watched_ready / watched_cycles);
      $display("FIGURE words_per_cycle_ready_85.2 %0.3f", real'(watched_words) / watched_cycles);

    end else if (test == "long_stall") begin
      // the decoder stalls far longer than the FIFO takes to fill, then takes every word
      int drops;
      counting = 1'b1;
      ready_level = 0;
      push_percent = 100;
      writing = 1'b1;
      settle(6000);
      writing = 1'b0;
      settle(50);
      drops = drop_count;
      if (received != 0 || drops != pushed - CAPACITY || drops != dropped) begin
        fail($sformatf("%0d written, %0d taken during the stall, DROP_COUNT %0d", pushed, received, drops));
      end
      ready_level = ALWAYS;
      settle(2000);
      if (received != CAPACITY || last_seen != CAPACITY - 1) begin
        fail($sformatf("%0d words kept up to word %0d, expected words 0 to %0d", received, last_seen, CAPACITY - 1));
      end
      if (last_taken_cycle - first_taken_cycle + 1 != received) begin
        fail($sformatf("%0d kept words took %0d clk_fec cycles to leave", received, last_taken_cycle - first_taken_cycle + 1));
      end
      $display("FIGURE kept %0d", received);
      $display("FIGURE dropped %0d", drops);
      $display("FIGURE drain_cycles %0d", last_taken_cycle - first_taken_cycle + 1);

      // the FIFO takes words again after the stall, with nothing more dropped
      ready_level = 218 * 256;
      writing = 1'b1;
      settle(6000);
      drain();
      check_accounting("after the stall");
      if (drop_count != drops) begin
        fail($sformatf("drop count %0d after the stall, %0d before", drop_count, drops));
      end
      $display("FIGURE words_after_stall %0d", received - CAPACITY);

    end else if (test == "ready_share") begin
      // one word every two clk_core cycles without a pause, against a decoder ready in a share of random cycles
      int tenths [10] = '{1000, 900, 852, 800, 750, 700, 650, 600, 550, 500};
      int lowest = -1;
      bit dropping = 1'b0;
      real share;
      real boundary;

      // the write rate in M words/s is also the share of the 100 MHz read clock that matches it
      boundary = 500.0 / core_period_ns;
      foreach (tenths[k]) begin
        start_count();
        ready_level = (tenths[k] * 65536 + 500) / 1000;
        push_percent = 100;
        push_every_cycle = 1'b0;
        writing = 1'b1;
        wait (pushed >= SHARE_WORDS);
        writing = 1'b0;
        share = 100.0 * counted_ready / counted_cycles;
        drain();
        check_accounting($sformatf("ready share %0.1f%%", tenths[k] / 10.0));
        if (tenths[k] / 10.0 >= boundary + 5.0 && drop_count != 0) begin
          fail($sformatf("%0d words dropped with the decoder ready in %0.1f%% of cycles, %0.1f points above the write rate",
                         drop_count, tenths[k] / 10.0, tenths[k] / 10.0 - boundary));
        end
        if (drop_count == 0 && !dropping) begin
          lowest = tenths[k];
        end else begin
          dropping = 1'b1;
        end
        $display("FIGURE ready_share %0.1f measured %0.2f highest_occupancy %0d drops %0d", tenths[k] / 10.0, share,
                 highest, drop_count);
      end
      $display("FIGURE lowest_share_without_drops %0.1f", lowest / 10.0);
      $display("FIGURE boundary_share %0.1f", boundary);

    end else if (test == "longest_stall") begin
      // the longest stall from an empty FIFO that drops nothing, which about 514 pushes fill
      int low = 0;
      int high = 2000;
      int drops;
      int written;
      int written_longest = 0;
      int middle;
      stall_trial(high, drops, written);
      if (drops == 0) begin
        fail($sformatf("a stall of %0d cycles dropped nothing", high));
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        stall_trial(middle, drops, written);
        if (drops == 0) begin
          low = middle;
          written_longest = written;
        end else begin
          high = middle;
        end
      end
      if (written_longest < CAPACITY - 3 || written_longest > CAPACITY) begin
        fail($sformatf("%0d words written in the longest stall without drops, the FIFO holds %0d", written_longest, CAPACITY));
      end
      $display("FIGURE longest_stall_cycles %0d", low);
      $display("FIGURE longest_stall_ns %0.1f", low * 10.0);
      $display("FIGURE longest_stall_writes %0d", written_longest);

    end else if (test == "reset_pulse") begin
      if (reset_name != "core" && reset_name != "fec") begin
        fail({"unknown reset ", reset_name});
      end
      reset_pulse(reset_name == "core", width_ps, phase_ps);

    end else if (test == "fec_reset_at_512") begin
      fec_reset_at_512(width_ps, phase_ps);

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
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
