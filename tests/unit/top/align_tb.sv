`timescale 1ns / 1ps

`include "align_control_registers.svh"

module align_tb;

  localparam int MAX_LINES = 1 << 18;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic carrier_on = 1'b0;
  wire  running;
  wire  clear;

  always #4.3475 clk = ~clk;

  logic [159:0] events [0:MAX_LINES-1];
  logic [31:0]  words [0:MAX_LINES-1];
  logic [31:0]  meta [0:3];

  logic [1:0]  sym_valid = '0;
  logic [31:0] sym_index = '0;
  logic [5:0]  sym_flags = '0;
  logic [23:0] sym_i = '0;
  logic [23:0] sym_q = '0;
  logic [9:0]  sym_weight = '0;
  logic [1:0]  sts_lock = '0;
  logic [1:0]  sts_hdr_valid = '0;
  logic [13:0] sts_pls = '0;
  logic [31:0] sts_frame_len = '0;
  logic [1:0]  sym_slot = '0;

  wire [1:0]  load;
  wire [19:0] load_slot;
  wire [63:0] load_word;
  wire [1:0]  read;
  wire [9:0]  read_slot;
  wire        activity;
  wire        read_request;
  wire        read_issued;
  wire [1:0]  read_counts;
  wire [5:0]  read_frame;
  wire [1:0]  member;
  wire [1:0]  lock;
  wire [13:0] last_pls;
  wire [31:0] last_len;
  wire [1:0]  pending;
  wire [31:0] word_zero;
  wire [31:0] word_one;
  wire        busy;
  wire        push;
  wire [31:0] push_word;
  wire        partition_reset_n;
  wire        gate_open;
  wire        control_open;

  carrier_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .carrier_on        (carrier_on),
    .combiner_busy     (read_request | read_issued | busy),
    .partition_reset_n (partition_reset_n),
    .gate_open         (gate_open),
    .control_open      (control_open),
    .running           (running),
    .clear             (clear)
  );

  // The control's clock comes through a gate whose enable flop is set in reset, as in the top. Its enable is the
  // sequencer's term alone, without the combiner's, so the gate closes wherever the top's can.
  logic control_enable;
  wire  clk_control;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      control_enable <= 1'b1;
    end else begin
      control_enable <= control_open;
    end
  end

  clock_gate u_control_gate (.clk(clk), .enable(control_enable), .scan_enable(1'b0), .gated_clk(clk_control));

  align_control u_align (
    .clk              (clk_control),
    .reset_n          (reset_n),
    .clear            (clear),
    .running          (running),
    .sym_valid        (sym_valid),
    .sym_index        (sym_index),
    .sym_flags        (sym_flags),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_weight       (sym_weight),
    .sts_lock         (sts_lock),
    .sts_hdr_valid    (sts_hdr_valid),
    .sts_pls          (sts_pls),
    .sts_frame_len    (sts_frame_len),
    .buffer_load      (load),
    .buffer_load_slot (load_slot),
    .buffer_load_word (load_word),
    .buffer_read      (read),
    .buffer_read_slot (read_slot),
    .buffer_activity  (activity),
    .read_request     (read_request),
    .read_issued      (read_issued),
    .read_counts      (read_counts),
    .read_frame       (read_frame),
    .member           (member),
    .lock             (lock),
    .last_pls         (last_pls),
    .last_len         (last_len)
  );

  // A copy of the control on the ungated clock takes the same inputs. Both leave reset equal, so any edge that
  // the gate holds back from a register that would change shows as a difference.
  align_control u_shadow (
    .clk              (clk),
    .reset_n          (u_align.reset_n),
    .clear            (u_align.clear),
    .running          (u_align.running),
    .sym_valid        (u_align.sym_valid),
    .sym_index        (u_align.sym_index),
    .sym_flags        (u_align.sym_flags),
    .sym_i            (u_align.sym_i),
    .sym_q            (u_align.sym_q),
    .sym_weight       (u_align.sym_weight),
    .sts_lock         (u_align.sts_lock),
    .sts_hdr_valid    (u_align.sts_hdr_valid),
    .sts_pls          (u_align.sts_pls),
    .sts_frame_len    (u_align.sts_frame_len),
    .buffer_load      (),
    .buffer_load_slot (),
    .buffer_load_word (),
    .buffer_read      (),
    .buffer_read_slot (),
    .buffer_activity  (),
    .read_request     (),
    .read_issued      (),
    .read_counts      (),
    .read_frame       (),
    .member           (),
    .lock             (),
    .last_pls         (),
    .last_len         ()
  );

  // regional gates with their enable flops
  logic buffer_enable;
  logic combiner_enable;
  wire  clk_buffer;
  wire  clk_combiner;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_enable <= 1'b0;
      combiner_enable <= 1'b0;
    end else begin
      buffer_enable <= activity | |pending;
      combiner_enable <= read_request | read_issued | busy;
    end
  end

  clock_gate u_buffer_gate (.clk(clk), .enable(buffer_enable), .scan_enable(1'b0), .gated_clk(clk_buffer));
  clock_gate u_combiner_gate (.clk(clk), .enable(combiner_enable), .scan_enable(1'b0), .gated_clk(clk_combiner));

  align_buffer u_zero (
    .clk        (clk_buffer),
    .reset_n    (reset_n),
    .load       (load[0]),
    .load_slot  (load_slot[9:0]),
    .load_word  (load_word[31:0]),
    .read       (read[0]),
    .read_slot  (read_slot),
    .pending    (pending[0]),
    .read_word  (word_zero)
  );

  align_buffer u_one (
    .clk        (clk_buffer),
    .reset_n    (reset_n),
    .load       (load[1]),
    .load_slot  (load_slot[19:10]),
    .load_word  (load_word[63:32]),
    .read       (read[1]),
    .read_slot  (read_slot),
    .pending    (pending[1]),
    .read_word  (word_one)
  );

  mrc_combiner u_combiner (
    .clk         (clk_combiner),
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

  int cycle = -1;

  align_interval_monitor u_intervals (
    .clk             (u_align.clk),
    .reset_n         (u_align.reset_n),
    .cycle           (cycle),
    .clear           (u_align.clear),
    .earlier_kept    (u_align.earlier_kept),
    .run_start       (u_align.run_start),
    .run_start_from  (u_align.run_start_from),
    .run_end         (u_align.run_end),
    .run_end_until   (u_align.run_end_until),
    .run_end_written (u_align.run_end_written),
    .kick_now        (u_align.kick_zero_b),
    .kick_until      (u_align.written_zero_a),
    .kick_written    (u_align.written_zero_valid_a),
    .kick_late       (u_align.kicked),
    .same_start      ({u_align.same_b, u_align.same_a}),
    .same_from       ({u_align.base_one, u_align.base_zero}),
    .overwritten     (u_align.overwritten),
    .started         (u_align.started),
    .position        (u_align.position),
    .read_request    (u_align.read_request),
    .read_counts     (u_align.read_counts)
  );

  bit restarted;
  bit verbose;
  logic [1:0] member_before = 2'b00;

  // with +verbose, changes of the active set
  always @(posedge clk) begin
    member_before <= member;
    if (verbose && member != member_before) begin
      $display("cycle %0d: active set %b, counts from %h %h until %h %h", cycle, member,
               u_align.counts_from[15:0], u_align.counts_from[31:16], u_align.counts_until[15:0],
               u_align.counts_until[31:16]);
    end
  end

  int received = 0;
  int received_after = 0;
  int errors = 0;
  int clear_cycles = 0;
  int differing = 0;
  int first_differing = -1;
  int first_differing_cycle = 0;
  logic [31:0] pushed [0:MAX_LINES-1];
  int pushed_count = 0;
  int gated = 0;
  int reads = 0;
  string case_dir;

  function automatic logic [159:0] line_at(int t);
    return events[t < meta[0] ? t : meta[0] - 1];
  endfunction

  always @(posedge clk) begin
    if (running || cycle >= 0) begin
      logic [159:0] value;
      cycle <= cycle + 1;
      value = line_at(cycle + 1);
      carrier_on <= ~value[79];
    end
  end

  // The partitions' outputs are reset with them and hold while their clock gate is closed, so they come from
  // the lines only while the partitions run. After a restart the lines of the earlier run are not theirs.
  logic partition_enable;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partition_enable <= 1'b0;
    end else begin
      partition_enable <= gate_open;
    end
  end

  // the partition outputs of line t leave their registers at edge t
  always @(posedge clk or negedge partition_reset_n) begin
    if (!partition_reset_n) begin
      sym_valid <= '0;
      sym_index <= '0;
      sym_flags <= '0;
      sym_weight <= '0;
      sym_i <= '0;
      sym_q <= '0;
      sts_lock <= '0;
      sts_hdr_valid <= '0;
      sts_pls <= '0;
      sts_frame_len <= '0;
      sym_slot <= '0;
    end else if (partition_enable && (running || cycle >= 0)) begin
      logic [159:0] value;
      value = (restarted && cycle + 1 < meta[3]) ? 160'd0 : line_at(cycle + 1);
      for (int a = 0; a < 2; a++) begin
        logic [79:0] column;
        column = value[80*a +: 80];
        sym_valid[a] <= column[73];
        sym_index[16*a +: 16] <= column[72:57];
        sym_flags[3*a +: 3] <= column[56:54];
        sym_weight[5*a +: 5] <= column[53:49];
        sym_i[12*a +: 12] <= column[48:37];
        sym_q[12*a +: 12] <= column[36:25];
        sts_lock[a] <= column[24];
        sts_hdr_valid[a] <= column[23];
        sts_pls[7*a +: 7] <= column[22:16];
        sts_frame_len[16*a +: 16] <= column[15:0];
        sym_slot[a] <= column[74];
      end
    end
  end

  // Words of a run that the carrier ends are only checked as far as they came, because the combiner stops at
  // the off wherever it is. The next run starts from a cleared carrier and must give every word of its own.
  always @(posedge clk) begin
    if (clear && cycle >= 0) begin
      restarted <= 1'b1;
      clear_cycles++;
    end
    if (push) begin
      int expected;
      expected = restarted ? meta[2] + received_after : received;
      // every word that differs is counted, the first ten are shown
      if (expected >= (restarted ? meta[1] : meta[2]) || push_word !== words[expected]) begin
        if (first_differing < 0) begin
          first_differing = expected;
          first_differing_cycle = cycle;
        end
        differing++;
      end
      pushed[expected] = push_word;
      if (expected >= pushed_count) begin
        pushed_count = expected + 1;
      end
      if ((expected >= (restarted ? meta[1] : meta[2]) || push_word !== words[expected]) && errors < 10) begin
        $display("BENCH FAIL word %0d at cycle %0d: %h, expected %h", expected, cycle, push_word,
                 expected < meta[1] ? words[expected] : 32'hx);
        errors++;
      end
      if (restarted) begin
        received_after++;
      end else begin
        received++;
      end
    end
    if (!buffer_enable) begin
      gated++;
    end
    if (read_request) begin
      reads++;
    end
  end

  // Every read of the control is compared with the model's, in order and at its cycle, up to the first difference.
  // Line c drives the partition outputs of the model's cycle c, and a read made in cycle c raises read_request in
  // cycle c + 1. Each entry is {cycle[31:0], position[15:0], counts[7:0]}.
  logic [55:0] timing [0:MAX_LINES-1];
  int timing_count = -1;
  int timing_next = 0;
  int timing_in_step = 0;
  int timing_failures = 0;
  int reads_out = 0;

  always @(posedge clk) begin
    if (cycle >= 0) begin
      // with +reads_out, the control's reads in the same form
      if (reads_out != 0 && read_request) begin
        $fwrite(reads_out, "%08x%04x%02x\n", cycle - 1, 16'(read_slot), 8'(read_counts));
      end
      if (timing_count >= 0 && timing_failures == 0) begin
        logic [55:0] entry;
        bit due;
        entry = timing_next < timing_count ? timing[timing_next] : 56'd0;
        due = timing_next < timing_count && entry[55:24] + 1 == cycle;
        if (due && !read_request) begin
          $display("BENCH FAIL reads read %0d: none made in cycle %0d, expected slot %0d counts %b", timing_next,
                   cycle - 1, entry[17:8], entry[1:0]);
          timing_failures++;
        end else if (read_request && !due) begin
          $display("BENCH FAIL reads read %0d: made in cycle %0d with slot %0d counts %b, expected %s", timing_next,
                   cycle - 1, read_slot, read_counts, timing_next < timing_count ?
                   $sformatf("in cycle %0d", entry[55:24]) : "no more reads");
          timing_failures++;
        end else if (due && (read_slot !== entry[17:8] || read_counts !== entry[1:0])) begin
          $display("BENCH FAIL reads read %0d: cycle %0d slot %0d counts %b, expected slot %0d counts %b", timing_next,
                   cycle - 1, read_slot, read_counts, entry[17:8], entry[1:0]);
          timing_failures++;
        end
        if (due && timing_failures == 0) begin
          timing_in_step++;
        end
        if (due) begin
          timing_next++;
        end
      end
    end
  end

  align_first_symbol_monitor u_firsts (
    .clk     (clk),
    .reset_n (reset_n),
    .cycle   (cycle),
    .clear   (clear),
    .running (running),
    .first   (sym_valid & {sym_flags[3], sym_flags[0]}),
    .symbol  (sym_slot)
  );

  // gated against ungated control
  int free_edges = 0;
  int control_edges = 0;
  int closed_after_off = 0;
  int enable_failures = 0;
  bit control_clocked = 1'b0;

  always @(posedge clk) begin
    free_edges++;
  end

  always @(posedge clk_control) begin
    control_edges++;
    control_clocked = 1'b1;
  end

  // Until the first edge in reset the gate's latch may hold the flop's start value, so the copies are compared
  // from the release on.
  always @(negedge clk) begin
    string differing;
    differing = "";
    if (u_align.reset_n) begin
      `ALIGN_FIRST_DIFFERENCE(u_align, u_shadow, differing)
    end
    if (differing != "") begin
      if (enable_failures < 5) begin
        $display("BENCH FAIL enable cycle %0d: %s differs from the ungated copy, edge %s", cycle, differing,
                 control_clocked ? string'("passed") : string'("held"));
      end
      enable_failures++;
    end
    if (!control_clocked && restarted) begin
      closed_after_off++;
    end
    control_clocked = 1'b0;
  end

  // earlier runs that the carrier's clear takes, and joins after it
  int runs_at_clear = 0;
  int joins_after_clear = 0;
  bit cleared = 1'b0;

  always @(posedge u_align.clk) begin
    if (u_align.clear && !cleared && cycle >= 0) begin
      runs_at_clear = $countones(u_align.early_valid) + $countones(u_align.pend_valid);
      cleared = 1'b1;
    end
    if (cleared && !u_align.clear) begin
      joins_after_clear += $countones(u_align.run_start);
    end
  end

  // last header per branch, from the cycle after its report
  logic [13:0] expected_pls;
  logic [31:0] expected_len;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      expected_pls <= '0;
      expected_len <= '0;
    end else begin
      if ((last_pls !== expected_pls || last_len !== expected_len) && errors < 10) begin
        $display("BENCH FAIL cycle %0d: last PLS %h %h and length %0d %0d, expected %h %h and %0d %0d", cycle,
                 last_pls[6:0], last_pls[13:7], last_len[15:0], last_len[31:16], expected_pls[6:0],
                 expected_pls[13:7], expected_len[15:0], expected_len[31:16]);
        errors++;
      end
      for (int a = 0; a < 2; a++) begin
        if (sts_hdr_valid[a] && running) begin
          expected_pls[7*a +: 7] <= sts_pls[7*a +: 7];
          expected_len[16*a +: 16] <= sts_frame_len[16*a +: 16];
        end
      end
      if (clear) begin
        expected_pls <= '0;
        expected_len <= '0;
      end
    end
  end

  // From the first differing word on, the first word from which 32 words are the model's again, and by how many of
  // the model's words they stand behind there: words left out, or with a negative shift words added
  task automatic find_step(input int from, output int at, output int shift);
    at = -1;
    shift = 0;
    for (int k = from; k + 32 <= pushed_count && at < 0; k++) begin
      for (int m = 0; m <= 64; m++) begin
        int s = (m % 2) ? (m + 1) / 2 : -(m / 2);
        bit same = 1'b1;
        if (k + s < 0 || k + s + 32 > meta[1]) begin
          continue;
        end
        for (int i = 0; i < 32; i++) begin
          if (pushed[k + i] !== words[k + s + i]) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          at = k;
          shift = s;
          break;
        end
      end
    end
  endtask

  // A case may give the largest number of live earlier runs that it must reach on each branch, so that it fails
  // when it no longer drives the control to that bound.
  task automatic check_intervals();
    int failures;
    int most [2];
    int wanted [0:1];
    int file;
    u_intervals.summary(failures, most);
    errors += failures;
    file = $fopen({case_dir, "/earlier_runs.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({case_dir, "/earlier_runs.hex"}, wanted);
      if (most[0] != wanted[0] || most[1] != wanted[1]) begin
        $display("BENCH FAIL at most %0d and %0d live earlier runs, the case expects %0d and %0d", most[0], most[1],
                 wanted[0], wanted[1]);
        errors++;
      end
    end
  endtask

  bit runs_at_off;
  string case_files [3] = '{"meta.hex", "events.hex", "words.hex"};

  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no case given");
      $finish;
    end
    begin
      int file;
      file = $fopen({case_dir, "/runs_at_off"}, "r");
      runs_at_off = file != 0;
      if (file != 0) begin
        $fclose(file);
      end
    end
    // A missing file only warns in $readmemh, so each is opened first. The simulator ends the run only at the end
    // of the time step, so the block waits after $finish instead of reading on.
    begin
      bit missing;
      missing = 1'b0;
      foreach (case_files[k]) begin
        int file;
        file = $fopen({case_dir, "/", case_files[k]}, "r");
        if (file == 0) begin
          $display("BENCH FAIL no case file %s/%s", case_dir, case_files[k]);
          missing = 1'b1;
        end else begin
          $fclose(file);
        end
      end
      if (missing) begin
        $finish;
        wait (0);
      end
    end
    meta = '{default: 'x};
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/words.hex"}, words);
    $readmemh({case_dir, "/meta.hex"}, meta);

    // The case still runs without the model's reads, so that its words are seen, but it fails.
    begin
      int file;
      string name;
      file = $fopen({case_dir, "/reads.hex"}, "r");
      if (file == 0) begin
        $display("BENCH FAIL no case file %s/reads.hex, the read timing is not checked", case_dir);
        errors++;
      end else begin
        timing_count = 0;
        while (timing_count < MAX_LINES && $fscanf(file, "%h", timing[timing_count]) == 1) begin
          timing_count++;
        end
        $fclose(file);
      end
      if ($value$plusargs("reads_out=%s", name)) begin
        reads_out = $fopen(name, "w");
        if (reads_out == 0) begin
          $display("BENCH FAIL cannot write %s", name);
          errors++;
        end
      end
    end

    if ($isunknown(meta[0]) || $isunknown(meta[1]) || meta[0] == 0 || meta[1] == 0) begin
      $display("BENCH FAIL no case cycles or words in %s/meta.hex", case_dir);
      $finish;
      wait (0);
    end
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    repeat (2) @(posedge clk);
    carrier_on <= 1'b1;
    wait (cycle == meta[0] - 1);
    repeat (200) @(posedge clk);
    $display("FIGURE words %0d", received + received_after);
    $display("FIGURE buffer_gate_closed_pct %0d", 100 * gated / meta[0]);
    if (differing > 0) begin
      int at;
      int shift;
      find_step(first_differing, at, shift);
      $display("FIGURE words_differing %0d from word %0d at cycle %0d, %0d words of %0d", differing, first_differing,
               first_differing_cycle, received + received_after, meta[1]);
      if (at < 0) begin
        $display("FIGURE words_in_step_again never");
      end else begin
        $display("FIGURE words_in_step_again from word %0d, shifted by %0d", at, shift);
      end
    end
    $display("FIGURE control_closed_edges %0d of %0d, differing cycles %0d", free_edges - control_edges, free_edges,
             enable_failures);
    if (restarted) begin
      $display("FIGURE words_before_off %0d of %0d", received, meta[2]);
      $display("FIGURE clear_cycles %0d", clear_cycles);
      $display("FIGURE closed_edges_after_off %0d runs_at_clear %0d joins_after_clear %0d", closed_after_off,
               runs_at_clear, joins_after_clear);
      if (received_after != meta[1] - meta[2]) begin
        $display("BENCH FAIL %0d words after the restart, expected %0d", received_after, meta[1] - meta[2]);
        errors++;
      end
    end else if (received != meta[1]) begin
      $display("BENCH FAIL %0d words, expected %0d", received, meta[1]);
      errors++;
    end
    check_intervals();
    if (timing_count >= 0) begin
      $display("FIGURE read_timing %0d of %0d reads in step", timing_in_step, timing_count);
      if (timing_failures == 0 && timing_next < timing_count) begin
        $display("BENCH FAIL reads read %0d: none made, expected in cycle %0d, %0d of %0d reads made", timing_next,
                 timing[timing_next][55:24], timing_next, timing_count);
        timing_failures++;
      end
      errors += timing_failures;
    end
    if (reads_out != 0) begin
      $fclose(reads_out);
    end
    begin
      int failures;
      u_firsts.summary(failures);
      errors += failures + enable_failures;
    end
    if (runs_at_off && (runs_at_clear == 0 || closed_after_off == 0 || joins_after_clear == 0)) begin
      $display("BENCH FAIL the case must clear earlier runs, hold the control's clock and join again after the off");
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
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
