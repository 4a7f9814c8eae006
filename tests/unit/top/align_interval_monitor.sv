// Positions are unwrapped by their signed 16-bit distance to the last one seen, which holds while every live
// position lies within 32,768 of the newest.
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
  input logic        started,
  input logic [15:0] position
);

  localparam int SHOWN = 10;
  localparam string PREFIX = LABEL == "" ? "" : {LABEL, " "};
  localparam string FIGURE_NAME = LABEL == "" ? "live_earlier_runs" : {LABEL, "_live_earlier_runs"};

  typedef struct {
    int from;
    int last;
    bit open;
    bit empty;
  } interval_t;

  interval_t intervals [2][$];
  int run_first [$];
  int run_last [$];
  int anchor;
  bit anchored;
  int largest [2] = '{0, 0};
  int failures = 0;
  bit over [2] = '{1'b0, 1'b0};

  function automatic int unwrap(input logic [15:0] value);
    if (!anchored) begin
      anchored = 1'b1;
      anchor = int'(value);
    end else begin
      anchor = anchor + int'($signed(16'(value - anchor[15:0])));
    end
    return anchor;
  endfunction

  function automatic string text(input int value);
    return $sformatf("%0d", value & 32'hFFFF);
  endfunction

  function automatic void drop_all();
    intervals[0].delete();
    intervals[1].delete();
    anchored = 1'b0;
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
    int read_at;
    int live;
    string runs;
    interval_t fresh;

    if (!reset_n) begin
      drop_all();
      over = '{1'b0, 1'b0};
    end else begin

      // ends before starts
      for (int a = 0; a < 2; a++) begin
        if (run_end[a]) begin
          if (intervals[a].size() == 0 || !intervals[a][$].open) begin
            $display("BENCH FAIL intervals %sbranch %0d cycle %0d: an end with no open interval", PREFIX, a, cycle);
            failures++;
          end else begin
            intervals[a][$].open = 1'b0;
            intervals[a][$].last = unwrap(run_end_until[16*a +: 16]);
            intervals[a][$].empty = !run_end_written[a] || intervals[a][$].last < intervals[a][$].from;
          end
        end
        if (run_start[a]) begin
          if (intervals[a].size() > 0 && intervals[a][$].open) begin
            $display("BENCH FAIL intervals %sbranch %0d cycle %0d: a start while an interval is open", PREFIX, a, cycle);
            failures++;
            intervals[a][$].open = 1'b0;
            intervals[a][$].empty = 1'b1;
          end
          fresh.from = unwrap(run_start_from[16*a +: 16]);
          fresh.last = fresh.from;
          fresh.open = 1'b1;
          fresh.empty = 1'b0;
          intervals[a].push_back(fresh);
        end
      end

      if (clear) begin
        drop_all();
      end

      // live runs: all of them before the combiner starts, then those not read past
      read_at = (started && anchored) ? unwrap(position) : 0;
      for (int a = 0; a < 2; a++) begin
        live = 0;
        runs = "";
        merge_earlier(a);
        foreach (run_first[k]) begin
          if (!started || run_last[k] >= read_at) begin
            live++;
            runs = {runs, " ", text(run_first[k]), "..", text(run_last[k])};
          end
        end
        if (live > largest[a]) begin
          largest[a] = live;
        end
        if (live > int'(earlier_kept) && !over[a]) begin
          if (failures < SHOWN) begin
            $display("BENCH FAIL intervals %sbranch %0d cycle %0d: %0d live earlier runs, %0d kept, runs%s, read position %s",
                     PREFIX, a, cycle, live, earlier_kept, runs, started ? text(read_at) : "none");
          end
          failures++;
        end
        over[a] = live > int'(earlier_kept);
      end
    end
  end

  task automatic summary(output int count, output int most [2]);
    $display("FIGURE %s branch0 %0d branch1 %0d kept %0d", FIGURE_NAME, largest[0], largest[1], earlier_kept);
    count = failures;
    most = largest;
  endtask

endmodule
