// Positions are kept in 64 bits. The read position is followed at every edge by its signed 16-bit step, and an
// event's position is placed by its signed 16-bit distance to the read position of its edge, which holds while
// every event lies within 32,768 positions of the read, however long an interval grows.
module align_interval_monitor #(
  parameter string LABEL = ""
) (
  input logic        clk,
  input logic        reset_n,
  input int          cycle,
  input logic        clear,
  input logic [3:0]  earlier_kept,
  input logic [1:0]  run_start,
  input logic [31:0] run_start_from,
  input logic [1:0]  run_end,
  input logic [31:0] run_end_until,
  input logic [1:0]  run_end_written,
  input logic        kick_now,
  input logic [15:0] kick_until,
  input logic        kick_written,
  input logic        kick_late,
  input logic [1:0]  same_start,
  input logic [31:0] same_from,
  input logic [1:0]  overwritten,
  input logic        started,
  input logic [15:0] position,
  input logic        read_request,
  input logic [1:0]  read_counts
);

  localparam int SHOWN = 10;
  localparam string PREFIX = LABEL == "" ? "" : {LABEL, " "};
  localparam string FIGURE_NAME = LABEL == "" ? "live_earlier_runs" : {LABEL, "_live_earlier_runs"};
  localparam string READS_NAME = LABEL == "" ? "reads_checked" : {LABEL, "_reads_checked"};

  typedef struct {
    longint from;
    longint last;
    bit open;
    bit empty;
  } interval_t;

  interval_t intervals [2][$];
  longint run_first [$];
  longint run_last [$];
  longint read_at = 0;
  logic [1:0] expected = 2'b00;
  longint expected_at = 0;
  int largest [2] = '{0, 0};
  int failures = 0;
  int interval_failures = 0;
  int count_failures = 0;
  int reads = 0;
  bit over [2] = '{1'b0, 1'b0};
  bit kick_taken = 1'b0;

  function automatic longint near(input logic [15:0] value);
    return read_at + longint'($signed(16'(value - read_at[15:0])));
  endfunction

  function automatic void drop_all();
    intervals[0].delete();
    intervals[1].delete();
  endfunction

  // cut both branches at a restart
  function automatic void cut_from(input longint at);
    for (int a = 0; a < 2; a++) begin
      foreach (intervals[a][k]) begin
        if (intervals[a][k].from >= at) begin
          intervals[a][k].empty = 1'b1;
        end else if (!intervals[a][k].open && intervals[a][k].last >= at) begin
          intervals[a][k].last = at - 1;
        end
      end
    end
  endfunction

  // cut the closed intervals of both branches where a frame starts again at its own base
  function automatic void cut_closed_from(input longint at);
    for (int a = 0; a < 2; a++) begin
      foreach (intervals[a][k]) begin
        if (!intervals[a][k].open && intervals[a][k].from >= at) begin
          intervals[a][k].empty = 1'b1;
        end else if (!intervals[a][k].open && intervals[a][k].last >= at) begin
          intervals[a][k].last = at - 1;
        end
      end
    end
  endfunction

  // every interval counts, the open one from its start on
  function automatic logic [1:0] counting(input longint at);
    logic [1:0] result = 2'b00;
    for (int a = 0; a < 2; a++) begin
      foreach (intervals[a][k]) begin
        if (!intervals[a][k].empty && at >= intervals[a][k].from
            && (intervals[a][k].open || at <= intervals[a][k].last)) begin
          result[a] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  function automatic bit is_open(input int a);
    return intervals[a].size() > 0 && intervals[a][$].open;
  endfunction

  function automatic void end_interval(input int a, input longint last, input bit written, input string what);
    if (!is_open(a)) begin
      $display("BENCH FAIL intervals %sbranch %0d cycle %0d: %s with no open interval", PREFIX, a, cycle, what);
      failures++;
    end else begin
      intervals[a][$].open = 1'b0;
      intervals[a][$].last = last;
      intervals[a][$].empty = !written || last < intervals[a][$].from;
    end
  endfunction

  // a start while the other branch has no open interval is a join alone or of both branches
  function automatic void start_interval(input int a, input longint from);
    interval_t fresh;
    if (is_open(a)) begin
      $display("BENCH FAIL intervals %sbranch %0d cycle %0d: a start while an interval is open", PREFIX, a, cycle);
      failures++;
      intervals[a][$].open = 1'b0;
      intervals[a][$].empty = 1'b1;
    end
    fresh.from = from;
    fresh.last = from;
    fresh.open = 1'b1;
    fresh.empty = 1'b0;
    if (!is_open(1 - a)) begin
      cut_from(from);
    end
    intervals[a].push_back(fresh);
  endfunction

  // older intervals of a branch merged into runs, in order of position
  function automatic void merge_earlier(input int a);
    interval_t older [$];
    run_first.delete();
    run_last.delete();
    for (int k = 0; k + 1 < intervals[a].size(); k++) begin
      if (!intervals[a][k].empty && !intervals[a][k].open) begin
        older.push_back(intervals[a][k]);
      end
    end
    older.sort(item) with (item.from);
    foreach (older[k]) begin
      if (run_first.size() > 0 && older[k].from <= run_last[$] + 1) begin
        if (older[k].last > run_last[$]) begin
          run_last[$] = older[k].last;
        end
      end else begin
        run_first.push_back(older[k].from);
        run_last.push_back(older[k].last);
      end
    end
  endfunction

  // Locals of this block are static, so each is set before use.
  always @(posedge clk or negedge reset_n) begin
    int live;
    string runs;
    logic [1:0] was_open;
    logic [1:0] leaving;

    if (!reset_n) begin
      drop_all();
      read_at = 0;
      expected = 2'b00;
      over = '{1'b0, 1'b0};
    end else begin
      read_at = near(position);

      // A read issued at the last edge took the position and the intervals of that edge, before its events, and
      // its counts leave their register with read_request.
      if (read_request) begin
        reads++;
        if (read_counts !== expected) begin
          if (count_failures < SHOWN) begin
            $display("BENCH FAIL counts %scycle %0d: read of position %0d counts %b, the intervals %b", PREFIX,
                     cycle, expected_at, read_counts, expected);
          end
          count_failures++;
          failures++;
        end
      end
      expected = counting(read_at) & ~overwritten;
      expected_at = read_at;

      // a frame again at its branch's own uncounted base cuts both branches there
      for (int a = 0; a < 2; a++) begin
        if (same_start[a]) begin
          cut_closed_from(near(same_from[16*a +: 16]));
        end
      end

      // The control raises at most one start and one end of a branch at an edge, and not their order. A branch in
      // the set must leave before it can join again, and one outside it can only leave an interval that it joined
      // at this edge, so the interval open before the edge gives the order.
      for (int a = 0; a < 2; a++) begin
        was_open[a] = is_open(a);
      end
      leaving[0] = run_end[0] && !(kick_taken && kick_late);
      leaving[1] = run_end[1];

      // ends that come before any join
      if (leaving[0] && was_open[0]) begin
        end_interval(0, near(run_end_until[15:0]), run_end_written[0], "an end");
      end
      if (leaving[1] && was_open[1] && run_start[1]) begin
        end_interval(1, near(run_end_until[31:16]), run_end_written[1], "an end");
      end

      // Branch 0's join comes before its own report, and branch 1's join, by branch 0's pairing or by its own first
      // symbol, comes after both. Branch 1's other end comes last.
      if (run_start[0]) begin
        start_interval(0, near(run_start_from[15:0]));
      end
      if (leaving[0] && !was_open[0]) begin
        end_interval(0, near(run_end_until[15:0]), run_end_written[0], "an end");
      end
      if (run_start[1]) begin
        start_interval(1, near(run_start_from[31:16]));
      end
      if (leaving[1] && !(was_open[1] && run_start[1])) begin
        end_interval(1, near(run_end_until[31:16]), run_end_written[1], "an end");
      end

      // The lower branch leaves for the upper branch's write in the cycle of that write, as the read takes it,
      // and the control's own end of that interval follows one edge later.
      if (kick_now) begin
        end_interval(0, near(kick_until), kick_written, "a removal");
      end

      kick_taken = kick_now;

      if (clear) begin
        drop_all();
      end

      // live runs: all of them before the combiner starts, then those not read past
      for (int a = 0; a < 2; a++) begin
        live = 0;
        runs = "";
        merge_earlier(a);
        foreach (run_first[k]) begin
          if (!started || run_last[k] >= read_at) begin
            live++;
            runs = $sformatf("%s %0d..%0d", runs, run_first[k], run_last[k]);
          end
        end
        if (live > largest[a]) begin
          largest[a] = live;
        end
        if (live > int'(earlier_kept) && !over[a]) begin
          if (interval_failures < SHOWN) begin
            $display("BENCH FAIL intervals %sbranch %0d cycle %0d: %0d live earlier runs, %0d kept, runs%s, read position %s",
                     PREFIX, a, cycle, live, earlier_kept, runs, started ? $sformatf("%0d", read_at) : "none");
          end
          interval_failures++;
          failures++;
        end
        over[a] = live > int'(earlier_kept);
      end
    end
  end

  task automatic summary(output int count, output int most [2]);
    $display("FIGURE %s branch0 %0d branch1 %0d kept %0d", FIGURE_NAME, largest[0], largest[1], earlier_kept);
    $display("FIGURE %s %0d differing %0d", READS_NAME, reads, count_failures);
    count = failures;
    most = largest;
  endtask

endmodule
