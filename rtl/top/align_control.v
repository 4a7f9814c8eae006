module align_control #(
  parameter EARLIER = 2
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        clear,
  input  wire        running,
  input  wire [1:0]  sym_valid,
  input  wire [31:0] sym_index,
  input  wire [5:0]  sym_flags,
  input  wire [23:0] sym_i,
  input  wire [23:0] sym_q,
  input  wire [9:0]  sym_weight,
  input  wire [1:0]  sts_lock,
  input  wire [1:0]  sts_hdr_valid,
  input  wire [13:0] sts_pls,
  input  wire [31:0] sts_frame_len,
  output wire [1:0]  buffer_load,
  output wire [19:0] buffer_load_slot,
  output wire [63:0] buffer_load_word,
  output wire [1:0]  buffer_read,
  output wire [9:0]  buffer_read_slot,
  output wire        buffer_activity,
  output reg         read_request,
  output reg         read_issued,
  output reg  [1:0]  read_counts,
  output reg  [5:0]  read_frame,
  output wire [1:0]  member,
  output wire [1:0]  lock,
  output wire [13:0] last_pls,
  output wire [31:0] last_len
);

  localparam [15:0] HEADER = 16'd90;
  localparam [15:0] WINDOW = 16'd768;
  localparam [15:0] MARGIN = 16'd960;
  localparam [15:0] DECISION = 16'd190;

  // A partition's lock output leaves it 6 cycles sooner after its strobe than
  // a symbol does, so the lock is delayed by 6 to keep events in strobe order.
  localparam LOCK_DELAY = 6;

  integer a;

  // signed distance tests on 16-bit positions
  function not_before;
    input [15:0] later;
    input [15:0] earlier;
    reg   [15:0] distance;
    begin
      distance = later - earlier;
      not_before = ~distance[15];
    end
  endfunction

  // partition outputs, registered on arrival
  reg  [1:0]  arrive_valid;
  reg  [1:0]  arrive_valid_d;
  reg  [1:0]  arrive_first;
  reg  [31:0] arrive_place;
  reg  [1:0]  arrive_beyond;
  reg  [63:0] arrive_word;
  reg  [2*LOCK_DELAY-1:0] lock_line;
  reg  [2*LOCK_DELAY-1:0] report_line;
  reg  [1:0]  report_due;
  reg  [1:0]  lock_now;
  reg  [1:0]  lock_before;
  reg  [1:0]  report_pending;
  reg  [1:0]  arrive_decided;
  reg  [1:0]  frame_decided;
  reg  [1:0]  reported;
  reg  [31:0] report_len;
  reg  [13:0] report_pls;

  // branch and carrier state
  reg  [1:0]  frame_valid;
  reg  [31:0] frame_start;
  reg  [1:0]  frame_open;
  reg  [1:0]  frame_paired;
  reg  [1:0]  written_valid;
  reg  [31:0] written_to;
  reg  [1:0]  high_valid;
  reg  [31:0] high_to;
  reg  [1:0]  previous_valid;
  reg  [31:0] previous_end;
  reg  [1:0]  sweep_valid;
  reg  [31:0] sweep_first;
  reg  [1:0]  gone_back;
  reg  [1:0]  interval;
  reg  [1:0]  from_passed;
  reg  [1:0]  from_written;
  reg  [1:0]  in_set;
  reg         kick_late;
  reg         kick_late_written;
  reg  [15:0] kick_late_until;
  reg  [31:0] counts_from;
  reg  [31:0] counts_until;
  reg  [15:0] next_start;
  reg         counted_valid;
  reg  [15:0] counted_start;
  reg  [15:0] counted_len;
  reg  [6:0]  counted_pls;
  reg         prior_valid;
  reg  [15:0] prior_start;
  reg  [15:0] prior_next;
  reg  [6:0]  prior_pls;
  reg         restart_pending;
  reg  [15:0] restart_target;
  reg         clip_valid;
  reg  [15:0] clip_at;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      arrive_valid <= 2'b00;
      arrive_valid_d <= 2'b00;
      arrive_first <= 2'b00;
      arrive_beyond <= 2'b00;
      arrive_word <= 64'd0;
      lock_line <= {2*LOCK_DELAY{1'b0}};
      report_line <= {2*LOCK_DELAY{1'b0}};
      report_due <= 2'b00;
      lock_now <= 2'b00;
      lock_before <= 2'b00;
      arrive_decided <= 2'b00;
      report_len <= 32'd0;
      report_pls <= 14'd0;
    end else begin
      arrive_valid <= sym_valid & {2{running}};
      arrive_valid_d <= arrive_valid;
      lock_line <= {lock_line[2*LOCK_DELAY-3:0], sts_lock & {2{running}}};
      lock_now <= lock_line[2*LOCK_DELAY-1 -: 2] & {2{running}};
      report_line <= {report_line[2*LOCK_DELAY-3:0], sts_hdr_valid & {2{running}}};
      report_due <= report_line[2*LOCK_DELAY-1 -: 2] & {2{running}};
      lock_before <= lock_now;
      for (a = 0; a < 2; a = a + 1) begin
        if (sym_valid[a] && running) begin
          arrive_first[a] <= sym_flags[3*a];
          arrive_beyond[a] <= sym_index[16*a +: 16] >= HEADER + WINDOW;
          arrive_decided[a] <= sym_index[16*a +: 16] >= DECISION;
          arrive_word[32*a +: 32] <= {sym_weight[5*a +: 5], sym_flags[3*a +: 3], sym_q[12*a +: 12], sym_i[12*a +: 12]};
        end
        if (sts_hdr_valid[a] && running) begin
          report_len[16*a +: 16] <= sts_frame_len[16*a +: 16];
          report_pls[7*a +: 7] <= sts_pls[7*a +: 7];
        end
      end
      // the delay lines empty on the clear edge, the last that the gate passes before the carrier is off
      if (clear) begin
        report_len <= 32'd0;
        report_pls <= 14'd0;
        lock_line <= {2*LOCK_DELAY{1'b0}};
        report_line <= {2*LOCK_DELAY{1'b0}};
        lock_now <= 2'b00;
        lock_before <= 2'b00;
        report_due <= 2'b00;
      end
    end
  end

  // The next base is added from the registered length, where the report is counted, so that no adder
  // follows the partition's pins.
  wire [31:0] report_next = {frame_start[31:16] + report_len[31:16], frame_start[15:0] + report_len[15:0]};

  // positions of the symbols in the arrival registers
  wire [15:0] place_zero = arrive_place[15:0];
  wire [15:0] place_one = arrive_place[31:16];
  wire [15:0] place_zero_next = arrive_place[15:0] + 16'd1;
  wire [15:0] place_one_next = arrive_place[31:16] + 16'd1;

  // what each branch has written before this cycle's events
  wire [15:0] before_zero = arrive_valid_d[0] ? place_zero : written_to[15:0];
  wire [15:0] before_one = arrive_valid_d[1] ? place_one : written_to[31:16];
  wire [15:0] before_zero_next = arrive_valid_d[0] ? place_zero_next : written_to[15:0] + 16'd1;
  wire [15:0] before_one_next = arrive_valid_d[1] ? place_one_next : written_to[31:16] + 16'd1;
  wire [1:0]  before_valid = written_valid | arrive_valid_d;

  wire [1:0] from_written_now = {not_before(written_to[31:16], counts_from[31:16]),
                                 not_before(written_to[15:0], counts_from[15:0])};

  wire [1:0] member_now = in_set & {1'b1, ~kick_late};

  wire [1:0] symbol = arrive_valid & (frame_valid | arrive_first);
  wire [1:0] first = arrive_valid & arrive_first;
  wire [1:0] lock_fall = lock_before & ~lock_now;

  wire [1:0] window_end;
  assign window_end[0] = arrive_valid[0] & ~arrive_first[0] & frame_open[0] & arrive_beyond[0];
  assign window_end[1] = arrive_valid[1] & ~arrive_first[1] & frame_open[1] & arrive_beyond[1];

  // A header report takes effect with its frame's symbol of index 190, as if it came with that symbol, because
  // the partition gives its report before that symbol leaves its phase unit. A rejected frame has no such
  // symbol, so its report takes effect where the symbol would have arrived, delayed as the lock is.
  wire [1:0] rejected = {report_len[31:16] == 16'd0, report_len[15:0] == 16'd0};
  wire [1:0] arriving = arrive_valid & ~arrive_first & frame_valid;
  wire [1:0] decided_now = arriving & arrive_decided;
  wire [1:0] report_fire = report_pending & ((frame_decided | decided_now) & ~rejected | report_due & rejected);

  // a lost lock or a rejected frame closes the branch's frame for pairing
  wire [1:0] refused = report_fire & rejected;

  wire [15:0] start_one_next = frame_start[31:16] + 16'd1;
  wire [15:0] next_start_next = next_start + 16'd1;


  // events of one cycle: branch 2c first, then branch 2c + 1
  reg        in_zero_a;
  reg        in_one_a;
  reg        pair_a;
  reg [15:0] base_zero;
  reg [15:0] position_zero;
  reg [15:0] position_zero_next;
  reg [15:0] target_zero;
  reg        kick_one_a;
  reg        open_zero_a;
  reg        paired_zero_a;
  reg        paired_one_a;
  reg [15:0] start_zero_a;
  reg        report_zero;
  reg        reject_zero;
  reg        duplicate_zero;
  reg        count_zero;
  reg        drop_zero;
  reg        length_one;
  reg        counted_valid_a;
  reg [15:0] counted_start_a;
  reg [15:0] counted_len_a;
  reg [15:0] next_start_a;
  reg [15:0] written_zero_a;
  reg [15:0] written_zero_a_next;
  reg        written_zero_valid_a;
  reg        join_zero_a;
  reg        join_one_a;
  reg [15:0] from_zero_a;
  reg        restart_a;
  reg [15:0] restart_a_target;
  reg        same_a;

  reg        in_zero_b;
  reg        in_one_b;
  reg        pair_b;
  reg [15:0] base_one;
  reg [15:0] position_one;
  reg [15:0] target_one;
  reg        kick_zero_b;
  reg        report_one;
  reg        reject_one;
  reg        duplicate_one;
  reg        count_one;
  reg        drop_one;
  reg        length_zero;
  reg        join_zero_b;
  reg        join_one_b;
  reg [15:0] from_one_b;
  reg        restart_b;
  reg [15:0] restart_b_target;
  reg        same_b;

  reg        leave_zero;
  reg [15:0] until_zero;
  reg        leave_one;
  reg [15:0] until_one;
  reg [1:0]  in_set_next;

  always @(*) begin
    // branch 2c
    in_zero_a = member_now[0] & ~lock_fall[0];
    pair_a = first[0] & frame_open[1] & ~frame_paired[1];
    base_zero = pair_a ? frame_start[31:16] : next_start;
    position_zero = first[0] ? base_zero : place_zero;
    position_zero_next = first[0] ? (pair_a ? start_one_next : next_start_next) : place_zero_next;

    join_zero_a = first[0] & ~in_zero_a & (pair_a | ~in_set[1]);
    join_one_a = pair_a & ~in_set[1];
    if (pair_a && in_set[1] && before_valid[1] && not_before(before_one_next, frame_start[31:16])) begin
      from_zero_a = before_one_next;
    end else begin
      from_zero_a = base_zero;
    end
    restart_a = first[0] & ~in_zero_a & ~in_set[1];
    restart_a_target = base_zero;

    // a frame again at the base of the branch's own uncounted frame
    same_a = first[0] & frame_valid[0] & (base_zero == frame_start[15:0]) &
             ~(counted_valid & (counted_start == base_zero)) & ~(prior_valid & (prior_start == base_zero));

    in_zero_a = in_zero_a | join_zero_a;
    in_one_a = in_set[1] | join_one_a;
    open_zero_a = (first[0] | (frame_open[0] & ~lock_fall[0])) & ~window_end[0] & ~refused[0];
    paired_zero_a = first[0] ? pair_a : frame_paired[0];
    paired_one_a = frame_paired[1] | pair_a;
    start_zero_a = first[0] ? base_zero : frame_start[15:0];

    kick_one_a = window_end[0] & in_zero_a & ~frame_paired[0] & in_one_a;
    target_zero = position_zero - MARGIN;
    if (symbol[0] && in_zero_a && in_one_a && !kick_one_a && !pair_a &&
        (from_written[1] || not_before(target_zero, counts_from[31:16])) &&
        !(before_valid[1] && not_before(before_one, target_zero))) begin
      kick_one_a = 1'b1;
    end
    in_one_a = in_one_a & ~kick_one_a;

    // a report comes a hundred symbols after its frame's first symbol, never with it
    report_zero = report_fire[0] & in_zero_a & frame_valid[0];
    reject_zero = report_zero & refused[0];
    duplicate_zero = report_zero & ~reject_zero & counted_valid & (counted_start == frame_start[15:0]);
    drop_zero = reject_zero | (duplicate_zero & (report_len[15:0] != counted_len));
    count_zero = report_zero & ~reject_zero & ~duplicate_zero;
    in_zero_a = in_zero_a & ~drop_zero;

    // the paired branch leaves when its own earlier report of the frame gave another length
    length_one = count_zero & in_one_a & paired_one_a & (frame_start[31:16] == frame_start[15:0]) &
                 reported[1] & (report_len[31:16] != report_len[15:0]);
    in_one_a = in_one_a & ~length_one;

    counted_valid_a = counted_valid | count_zero;
    counted_start_a = count_zero ? frame_start[15:0] : counted_start;
    counted_len_a = count_zero ? report_len[15:0] : counted_len;
    next_start_a = count_zero ? report_next[15:0] : next_start;

    written_zero_valid_a = symbol[0] | before_valid[0];
    written_zero_a = symbol[0] ? position_zero : before_zero;
    written_zero_a_next = symbol[0] ? position_zero_next : before_zero_next;

    // branch 2c + 1
    in_one_b = in_one_a & ~lock_fall[1];
    pair_b = first[1] & open_zero_a & ~paired_zero_a;
    base_one = pair_b ? start_zero_a : next_start_a;
    position_one = first[1] ? base_one : place_one;

    join_one_b = first[1] & ~in_one_b & (pair_b | ~in_zero_a);
    join_zero_b = pair_b & ~in_zero_a;
    if (pair_b && in_zero_a && written_zero_valid_a && not_before(written_zero_a_next, start_zero_a)) begin
      from_one_b = written_zero_a_next;
    end else begin
      from_one_b = base_one;
    end
    restart_b = first[1] & ~in_one_b & ~in_zero_a;
    restart_b_target = base_one;

    same_b = first[1] & frame_valid[1] & (base_one == frame_start[31:16]) &
             ~(counted_valid_a & (counted_start_a == base_one)) & ~(prior_valid & (prior_start == base_one));

    in_one_b = in_one_b | join_one_b;
    in_zero_b = in_zero_a | join_zero_b;

    kick_zero_b = window_end[1] & in_one_b & ~paired_one_a & in_zero_b;
    target_one = position_one - MARGIN;
    if (symbol[1] && in_one_b && in_zero_b && !kick_zero_b && !pair_b &&
        (join_zero_a ? not_before(target_one, from_zero_a) :
                       (from_written[0] || not_before(target_one, counts_from[15:0]))) &&
        !(written_zero_valid_a && not_before(written_zero_a, target_one))) begin
      kick_zero_b = 1'b1;
    end
    // branch 2c leaves for this kick in the next cycle, which already treats it as gone

    report_one = report_fire[1] & in_one_b & frame_valid[1];
    reject_one = report_one & refused[1];
    duplicate_one = report_one & ~reject_one & counted_valid_a &
                    (counted_start_a == frame_start[31:16]);
    drop_one = reject_one | (duplicate_one & (report_len[31:16] != counted_len_a));
    count_one = report_one & ~reject_one & ~duplicate_one;
    in_one_b = in_one_b & ~drop_one;

    // a first symbol of branch 2c in this cycle has forgotten its earlier report
    length_zero = count_one & in_zero_b & (paired_zero_a | pair_b) & (start_zero_a == frame_start[31:16]) &
                  reported[0] & ~first[0] & (report_len[15:0] != report_len[31:16]);
    kick_zero_b = kick_zero_b | length_zero;

    // the first leave of a branch in the cycle sets where it stops counting
    leave_zero = 1'b0;
    until_zero = before_zero;
    if (member_now[0] && lock_fall[0]) begin
      leave_zero = 1'b1;
      until_zero = before_zero;
    end else if (drop_zero) begin
      leave_zero = 1'b1;
      until_zero = written_zero_a;
    end

    leave_one = 1'b0;
    until_one = before_one;
    if (kick_one_a || length_one) begin
      leave_one = 1'b1;
      until_one = before_one;
    end else if (in_one_a && lock_fall[1]) begin
      leave_one = 1'b1;
      until_one = before_one;
    end else if (drop_one) begin
      leave_one = 1'b1;
      until_one = symbol[1] ? position_one : before_one;
    end

    in_set_next = {in_one_b, in_zero_b};
  end

  // reports waiting for their frame's decision point
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      report_pending <= 2'b00;
      frame_decided <= 2'b00;
      reported <= 2'b00;
    end else if (clear) begin
      report_pending <= 2'b00;
      frame_decided <= 2'b00;
      reported <= 2'b00;
    end else begin
      report_pending <= (report_pending & ~report_fire) | (sts_hdr_valid & {2{running}});
      frame_decided <= (frame_decided & ~first) | decided_now;
      reported <= (reported | report_fire & ~rejected) & ~first & ~(sts_hdr_valid & {2{running}});
    end
  end

  // places of arriving symbols
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      arrive_place <= 32'd0;
    end else begin
      for (a = 0; a < 2; a = a + 1) begin
        if (sym_valid[a] && running) begin
          // symbols of a branch are two cycles apart, so a new frame start is in place before the next arrives
          arrive_place[16*a +: 16] <= frame_start[16*a +: 16] + sym_index[16*a +: 16] - HEADER;
        end else if (first[a]) begin
          arrive_place[16*a +: 16] <= a ? base_one : base_zero;
        end
      end
    end
  end

  // read position against the branches
  reg        started;
  reg [15:0] position;
  reg [15:0] frame_end;
  reg [15:0] frame_after;
  reg [6:0]  frame_pls;
  reg        frame_known;
  reg [15:0] frame_first;
  reg [9:0]  read_slot;

  // positions are 16 bits, so the ends of an interval are compared only while they are near
  wire [1:0] from_reached = {not_before(position, counts_from[31:16]), not_before(position, counts_from[15:0])};
  wire [1:0] until_ahead = {not_before(counts_until[31:16], position), not_before(counts_until[15:0], position)};
  // interval events of each branch, also watched by the testbench
  wire [1:0]  run_start = {join_one_a | join_one_b, join_zero_a | join_zero_b};
  wire [31:0] run_start_from = {join_one_b ? from_one_b : frame_start[31:16],
                                join_zero_b ? start_zero_a : from_zero_a};
  wire [1:0]  run_end = {leave_one, (kick_late & in_set[0]) | leave_zero};
  wire [31:0] run_end_until = {until_one, (kick_late & in_set[0]) ? kick_late_until : until_zero};
  wire [1:0]  run_end_written = {before_valid[1] | symbol[1],
                                 (kick_late & in_set[0]) ? kick_late_written : before_valid[0] | symbol[0]};
  wire [3:0]  earlier_kept = EARLIER;

  // A branch's lock loss or removal ends its interval before its join in the same cycle. A join of the upper
  // branch by the lower branch's pairing comes before the upper branch's own lock loss.
  wire [1:0] end_first = {kick_one_a | length_one | (lock_fall[1] & in_set[1] & ~join_one_a), run_end[0]};

  // the interval that a joining branch closes moves to an earlier run
  wire [31:0] push_from = counts_from;
  wire [31:0] push_until_raw = {end_first[1] ? run_end_until[31:16] : counts_until[31:16],
                                end_first[0] ? run_end_until[15:0] : counts_until[15:0]};
  wire [1:0]  push_passed = from_passed | from_reached;

  // A join alone or of both branches ends every closed interval and earlier run from its first position on. The
  // cut is made in the cycle after the join, from registers, and a push in that cycle is cut as it is made.
  wire [15:0] clip_last = clip_at - 16'd1;
  wire [1:0]  push_cut = {2{clip_valid}} & {not_before(push_until_raw[31:16], clip_at),
                                            not_before(push_until_raw[15:0], clip_at)};
  wire [1:0]  push_dropped = {2{clip_valid}} & ~push_passed & {not_before(push_from[31:16], clip_at),
                                                               not_before(push_from[15:0], clip_at)};
  wire [31:0] push_until = {push_cut[1] ? clip_last : push_until_raw[31:16],
                            push_cut[0] ? clip_last : push_until_raw[15:0]};
  wire [1:0]  push_written = {end_first[1] ? run_end_written[1] : interval[1],
                              end_first[0] ? run_end_written[0] : interval[0]};
  wire [1:0]  push_filled = push_passed | {not_before(push_until[31:16], push_from[31:16]),
                                           not_before(push_until[15:0], push_from[15:0])};
  wire [31:0] push_from_near = {push_passed[1] ? position : push_from[31:16], push_passed[0] ? position : push_from[15:0]};
  wire [1:0]  push_unread = {not_before(push_until[31:16], position), not_before(push_until[15:0], position)};
  wire [1:0]  push_now = run_start & push_written & push_filled & (~{2{started}} | push_unread) & ~push_dropped;

  // The closed interval waits one cycle in a pending register, which counts for the read as an earlier run
  // does, and merges into the earlier runs in the next cycle, so that no join logic reaches the runs' load
  // enables. A join in the next cycle loads the register on the edge at which the first merges.
  reg  [1:0]  pend_valid;
  reg  [1:0]  pend_passed;
  reg  [31:0] pend_from;
  reg  [31:0] pend_until;

  wire [1:0]  pend_dropped = {2{clip_valid}} & ~pend_passed & {not_before(pend_from[31:16], clip_at),
                                                               not_before(pend_from[15:0], clip_at)};
  wire [1:0]  pend_cut = {2{clip_valid}} & {not_before(pend_until[31:16], clip_at),
                                            not_before(pend_until[15:0], clip_at)};

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pend_valid <= 2'b00;
      pend_passed <= 2'b00;
      pend_from <= 32'd0;
      pend_until <= 32'd0;
    end else if (clear) begin
      pend_valid <= 2'b00;
    end else begin
      // a pending run waits through the cut and is cut in place
      pend_valid <= push_now | pend_valid & {2{clip_valid}} & ~pend_dropped;
      for (a = 0; a < 2; a = a + 1) begin
        if (push_now[a]) begin
          pend_passed[a] <= push_passed[a];
          pend_from[16*a +: 16] <= push_from_near[16*a +: 16];
          pend_until[16*a +: 16] <= push_until[16*a +: 16];
        end else if (pend_cut[a]) begin
          pend_until[16*a +: 16] <= clip_last;
        end
      end
    end
  end

  wire [1:0]  pend_reached = {not_before(position, pend_from[31:16]), not_before(position, pend_from[15:0])};
  wire [1:0]  pend_ahead = {not_before(pend_until[31:16], position), not_before(pend_until[15:0], position)};
  wire [1:0]  pend_passed_now = pend_passed | pend_reached & {2{started}};
  wire [1:0]  pend_counts = pend_valid & (pend_passed | pend_reached) & pend_ahead;
  wire [1:0]  push = pend_valid & (~{2{started}} | pend_ahead) & ~{2{clip_valid}};
  wire [31:0] pend_from_near = {pend_passed_now[1] ? position : pend_from[31:16],
                                pend_passed_now[0] ? position : pend_from[15:0]};

  // earlier runs: overlapping or adjacent intervals of a branch merge into one run, which is kept until the
  // combiner has read past it
  localparam SLOTS = 2 * EARLIER;

  reg  [SLOTS-1:0]    early_valid;
  reg  [SLOTS-1:0]    early_passed;
  reg  [16*SLOTS-1:0] early_from;
  reg  [16*SLOTS-1:0] early_until;

  wire [SLOTS-1:0]    early_reached;
  wire [SLOTS-1:0]    early_ahead;
  wire [SLOTS-1:0]    early_counts_each;
  wire [SLOTS-1:0]    overlap;
  wire [SLOTS-1:0]    target;
  wire [SLOTS-1:0]    early_dropped;
  wire [SLOTS-1:0]    early_cut;
  wire [1:0]          early_counts;
  wire [16*(SLOTS+2)-1:0] chain_from;
  wire [16*(SLOTS+2)-1:0] chain_until;
  wire [SLOTS+1:0]    chain_passed;
  wire [31:0]         merged_from;
  wire [31:0]         merged_until;
  wire [1:0]          merged_passed;

  genvar slot_index;
  genvar side;

  generate
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin : run
      localparam BRANCH = slot_index / EARLIER;
      localparam LINK = slot_index + BRANCH;
      wire [15:0] first = early_from[16*slot_index +: 16];
      wire [15:0] last = early_until[16*slot_index +: 16];
      wire [15:0] pushed_from = pend_from_near[16*BRANCH +: 16];
      wire [15:0] first_near = early_passed[slot_index] ? position : first;
      wire [15:0] pushed_until = pend_until[16*BRANCH +: 16];
      wire [15:0] from_so_far = chain_from[16*LINK +: 16];
      wire [15:0] until_so_far = chain_until[16*LINK +: 16];

      assign early_reached[slot_index] = not_before(position, first);
      assign early_ahead[slot_index] = not_before(last, position);
      assign early_counts_each[slot_index] = early_valid[slot_index] &
                                             (early_passed[slot_index] | early_reached[slot_index]) &
                                             early_ahead[slot_index];
      assign early_dropped[slot_index] = clip_valid & ~early_passed[slot_index] & not_before(first, clip_at);
      assign early_cut[slot_index] = clip_valid & not_before(last, clip_at);
      assign overlap[slot_index] = early_valid[slot_index] & not_before(pushed_until + 16'd1, first_near) &
                                   not_before(last + 16'd1, pushed_from);

      assign chain_from[16*(LINK+1) +: 16] = overlap[slot_index] & ~not_before(first_near, from_so_far) ?
                                             first_near : from_so_far;
      assign chain_until[16*(LINK+1) +: 16] = overlap[slot_index] & not_before(last, until_so_far) ?
                                              last : until_so_far;
      assign chain_passed[LINK+1] = chain_passed[LINK] | overlap[slot_index] & early_passed[slot_index];
    end

    // the first overlapping run takes the merge, else the first free slot, else the first slot
    for (side = 0; side < 2; side = side + 1) begin : branch_runs
      localparam FIRST = side * (EARLIER + 1);
      localparam LAST = FIRST + EARLIER;
      wire [EARLIER-1:0] overlapping = overlap[side*EARLIER +: EARLIER];
      wire [EARLIER-1:0] free = ~(early_valid[side*EARLIER +: EARLIER] &
                                  (early_ahead[side*EARLIER +: EARLIER] | ~{EARLIER{started}}));
      wire [EARLIER-1:0] first_overlapping = overlapping & (~overlapping + 1'b1);
      wire [EARLIER-1:0] first_free = free & (~free + 1'b1);

      assign chain_from[16*FIRST +: 16] = pend_from_near[16*side +: 16];
      assign chain_until[16*FIRST +: 16] = pend_until[16*side +: 16];
      assign chain_passed[FIRST] = pend_passed_now[side];
      assign merged_from[16*side +: 16] = chain_from[16*LAST +: 16];
      assign merged_until[16*side +: 16] = chain_until[16*LAST +: 16];
      assign merged_passed[side] = chain_passed[LAST];
      assign early_counts[side] = |early_counts_each[side*EARLIER +: EARLIER];
      assign target[side*EARLIER +: EARLIER] = |overlapping ? first_overlapping :
                                               |free ? first_free : {{(EARLIER-1){1'b0}}, 1'b1};
    end
  endgenerate

  integer slot;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      early_valid <= {SLOTS{1'b0}};
      early_passed <= {SLOTS{1'b0}};
      early_from <= {16*SLOTS{1'b0}};
      early_until <= {16*SLOTS{1'b0}};
    end else if (clear) begin
      early_valid <= {SLOTS{1'b0}};
    end else begin
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin
        if (push[slot / EARLIER] && target[slot]) begin
          early_valid[slot] <= 1'b1;
          early_passed[slot] <= merged_passed[slot / EARLIER];
          early_from[16*slot +: 16] <= merged_from[16*(slot / EARLIER) +: 16];
          early_until[16*slot +: 16] <= merged_until[16*(slot / EARLIER) +: 16];
        end else if (push[slot / EARLIER] && overlap[slot]) begin
          early_valid[slot] <= 1'b0;
        end else begin
          if (started) begin
            early_passed[slot] <= early_passed[slot] | early_reached[slot];
          end
          early_valid[slot] <= early_valid[slot] & (early_ahead[slot] | ~started) & ~early_dropped[slot];
          if (early_cut[slot]) begin
            early_until[16*slot +: 16] <= clip_last;
          end
        end
      end
    end
  end

  // until the cut is in place, closed runs do not count from the join's first position on
  wire [1:0] clipped = {2{clip_valid & not_before(position, clip_at)}};

  // a branch that the upper branch's write removes leaves on the next edge, and the read takes it as gone already
  wire        kicked = kick_late & in_set[0];
  wire [15:0] until_zero_now = kicked ? kick_late_until : counts_until[15:0];
  wire [1:0]  interval_now = {interval[1], kicked ? kick_late_written : interval[0]};
  wire [1:0]  until_ahead_now = {until_ahead[1], not_before(until_zero_now, position)};
  wire [1:0]  counts_kept = interval_now & (from_passed | from_reached) & (member_now | until_ahead_now & ~clipped) |
                            (early_counts | pend_counts) & ~clipped;

  // A branch in the set that counts a position through its latest interval has written it only in that interval.
  // A position before its current frame is taken only up to the end of its previous frame, so a skipped position
  // is never read. The read stays within 4,096 positions of the writes.
  wire [15:0] behind_zero = frame_start[15:0] - 16'd1 - position;
  wire [15:0] behind_one = frame_start[31:16] - 16'd1 - position;
  wire [1:0]  behind = frame_valid & {behind_one[15:12] == 4'd0, behind_zero[15:12] == 4'd0};
  wire [1:0]  latest_open = interval_now & member_now & (from_passed | from_reached);
  wire [1:0]  written_here = written_valid & {not_before(written_to[31:16], position),
                                              not_before(written_to[15:0], position)};
  wire [1:0]  previous_here = previous_valid & {not_before(previous_end[31:16], position),
                                                not_before(previous_end[15:0], position)};
  wire [1:0]  written = latest_open & (behind & previous_here | ~behind & written_here) | ~latest_open;

  // slot rule: the current sweep, the previous sweep and the highest write of the sweeps before them
  reg  [1:0]  overwritten;
  reg  [15:0] sweep_length;
  reg  [15:0] sweep_lead;
  reg  [9:0]  sweep_offset;
  reg  [15:0] previous_length;
  reg  [15:0] previous_lead;
  reg  [9:0]  previous_offset;
  reg  [15:0] high_lead;
  reg         in_sweep;
  reg         sweep_reaches;
  reg         in_previous;
  reg         previous_reaches;
  reg         high_over;

  integer b;

  always @(*) begin
    for (b = 0; b < 2; b = b + 1) begin
      sweep_length = written_to[16*b +: 16] - frame_start[16*b +: 16];
      sweep_lead = written_to[16*b +: 16] - position;
      sweep_offset = position[9:0] - frame_start[16*b +: 10];
      in_sweep = frame_valid[b] & (sweep_length >= sweep_lead);
      sweep_reaches = frame_valid[b] & ((|sweep_length[15:10]) | (&sweep_length[9:0]) | (sweep_length[9:0] >= sweep_offset));

      previous_length = previous_end[16*b +: 16] - sweep_first[16*b +: 16];
      previous_lead = previous_end[16*b +: 16] - position;
      previous_offset = position[9:0] - sweep_first[16*b +: 10];
      in_previous = sweep_valid[b] & (previous_length >= previous_lead);
      previous_reaches = sweep_valid[b] &
                         ((|previous_length[15:10]) | (&previous_length[9:0]) | (previous_length[9:0] >= previous_offset));

      high_lead = high_to[16*b +: 16] - position;
      high_over = high_valid[b] & ~high_lead[15] & (|high_lead[14:10]);

      overwritten[b] = written_valid[b] &
                       (in_sweep ? |sweep_lead[15:10] :
                        ~(latest_open[b] & ~written[b]) &
                        (sweep_reaches | (in_previous ? |previous_lead[15:10] :
                                                      previous_reaches | gone_back[b] | high_over)));
    end
  end
  wire [1:0]  counts = counts_kept & ~overwritten;

  wire restart_ahead = restart_pending & ~not_before(position, restart_target);
  // while a frame is not known yet, the position is its first symbol
  wire fill_latest = counted_valid & (counted_start == position);
  wire fill_prior = prior_valid & (prior_start == position);
  wire fill = fill_latest | fill_prior;
  wire [15:0] fill_after = fill_latest ? next_start : prior_next;
  wire dummy = frame_pls[6:2] == 5'd0;
  wire frame_done = position == frame_end;

  // a frame that no branch counts at the read is given up for the latest counted frame, or else for a later join
  wire start_now = ~started & restart_pending;
  wire jump_unknown = started & ~frame_known & ~fill & restart_ahead;
  wire jump_latest = started & frame_known & ~dummy & ~|counts & counted_valid & (counted_start != frame_first);
  wire jump_gap = started & frame_known & ~dummy & ~|counts & ~jump_latest & restart_ahead;
  wire restart_taken = start_now | jump_unknown | jump_gap | (restart_pending & ~restart_ahead);
  wire issue = running & started & frame_known & ~dummy & (|counts) & ~|(counts & ~written) & ~read_request;

  // closed intervals that the cut ends
  wire [1:0] interval_dropped = {2{clip_valid}} & ~in_set & ~from_passed &
                                {not_before(counts_from[31:16], clip_at), not_before(counts_from[15:0], clip_at)};
  wire [1:0] interval_cut = {2{clip_valid}} & ~in_set &
                            {not_before(counts_until[31:16], clip_at), not_before(counts_until[15:0], clip_at)};

  // At a first symbol the previous sweep's last write becomes the highest of the earlier sweeps. A sweep wholly
  // behind that highest leaves it and marks the earlier sweeps as gone back, because its writes below the highest can
  // reach slots that the highest does not show. A sweep that reaches every slot and does not lie behind clears it.
  wire [15:0] fold_length_zero = previous_end[15:0] - sweep_first[15:0];
  wire [15:0] fold_length_one = previous_end[31:16] - sweep_first[31:16];
  wire [15:0] fold_inside_zero = high_to[15:0] - sweep_first[15:0];
  wire [15:0] fold_inside_one = high_to[31:16] - sweep_first[31:16];
  wire [15:0] fold_start_zero = sweep_first[15:0] - high_to[15:0];
  wire [15:0] fold_start_one = sweep_first[31:16] - high_to[31:16];
  wire [15:0] fold_end_zero = previous_end[15:0] - high_to[15:0];
  wire [15:0] fold_end_one = previous_end[31:16] - high_to[31:16];
  wire [1:0]  fold_behind = high_valid & ~{fold_length_one >= fold_inside_one, fold_length_zero >= fold_inside_zero} &
                            ~{~fold_start_one[15] & |fold_start_one, ~fold_start_zero[15] & |fold_start_zero} &
                            ~{~fold_end_one[15] & |fold_end_one, ~fold_end_zero[15] & |fold_end_zero};
  wire [1:0]  fold_whole = {|fold_length_one[15:10] | &fold_length_one[9:0],
                            |fold_length_zero[15:10] | &fold_length_zero[9:0]};
  wire [1:0]  high_moves = first & sweep_valid & ~fold_behind;
  wire [1:0]  back_set = first & sweep_valid & fold_behind;
  wire [1:0]  back_clear = high_moves & fold_whole;

  // per branch state
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_valid <= 2'b00;
      frame_start <= 32'd0;
      frame_open <= 2'b00;
      frame_paired <= 2'b00;
      written_valid <= 2'b00;
      written_to <= 32'd0;
      high_valid <= 2'b00;
      high_to <= 32'd0;
      previous_valid <= 2'b00;
      previous_end <= 32'd0;
      sweep_valid <= 2'b00;
      sweep_first <= 32'd0;
      gone_back <= 2'b00;
      interval <= 2'b00;
      from_passed <= 2'b00;
      from_written <= 2'b00;
      in_set <= 2'b00;
      kick_late <= 1'b0;
      kick_late_written <= 1'b0;
      kick_late_until <= 16'd0;
      counts_from <= 32'd0;
      counts_until <= 32'd0;
    end else if (clear) begin
      frame_valid <= 2'b00;
      frame_open <= 2'b00;
      frame_paired <= 2'b00;
      written_valid <= 2'b00;
      high_valid <= 2'b00;
      previous_valid <= 2'b00;
      sweep_valid <= 2'b00;
      gone_back <= 2'b00;
      interval <= 2'b00;
      from_passed <= 2'b00;
      from_written <= 2'b00;
      in_set <= 2'b00;
      kick_late <= 1'b0;
    end else begin
      in_set <= in_set_next;
      kick_late <= kick_zero_b;
      kick_late_written <= written_zero_valid_a;
      kick_late_until <= written_zero_a;
      if (started) begin
        from_passed <= from_passed | (interval & from_reached);
        interval <= interval & (in_set | until_ahead);
      end
      from_written <= from_written | (written_valid & from_written_now);

      if (first[0]) begin
        frame_valid[0] <= 1'b1;
        frame_start[15:0] <= base_zero;
      end
      if (first[1]) begin
        frame_valid[1] <= 1'b1;
        frame_start[31:16] <= base_one;
      end

      // the previous frame's writes count only while the branch stays in the interval that it wrote them in
      if (first[0]) begin
        previous_valid[0] <= before_valid[0] & ~join_zero_a & ~join_zero_b;
        previous_end[15:0] <= before_zero;
      end else if (join_zero_b) begin
        previous_valid[0] <= 1'b0;
      end
      if (first[1]) begin
        previous_valid[1] <= before_valid[1] & ~join_one_a & ~join_one_b;
        previous_end[31:16] <= before_one;
      end else if (join_one_a) begin
        previous_valid[1] <= 1'b0;
      end

      for (a = 0; a < 2; a = a + 1) begin
        if (interval_dropped[a]) begin
          interval[a] <= 1'b0;
        end else if (interval_cut[a]) begin
          counts_until[16*a +: 16] <= clip_last;
        end
      end

      frame_open <= {(first[1] | (frame_open[1] & ~lock_fall[1])) & ~window_end[1] & ~refused[1], open_zero_a};
      frame_paired <= {first[1] ? pair_b : paired_one_a, paired_zero_a | pair_b};

      if (symbol[0]) begin
        written_valid[0] <= 1'b1;
        written_to[15:0] <= position_zero;
      end
      if (symbol[1]) begin
        written_valid[1] <= 1'b1;
        written_to[31:16] <= position_one;
      end
      if (high_moves[0]) begin
        high_valid[0] <= 1'b1;
        high_to[15:0] <= previous_end[15:0];
      end
      if (high_moves[1]) begin
        high_valid[1] <= 1'b1;
        high_to[31:16] <= previous_end[31:16];
      end

      gone_back <= (gone_back | back_set) & ~back_clear;

      // the current sweep becomes the previous one
      if (first[0]) begin
        sweep_valid[0] <= frame_valid[0] & before_valid[0];
        sweep_first[15:0] <= frame_start[15:0];
      end
      if (first[1]) begin
        sweep_valid[1] <= frame_valid[1] & before_valid[1];
        sweep_first[31:16] <= frame_start[31:16];
      end

      // a branch that leaves counts on to its last written position
      if (kick_late && in_set[0]) begin
        counts_until[15:0] <= kick_late_until;
        interval[0] <= kick_late_written;
      end else if (leave_zero) begin
        counts_until[15:0] <= until_zero;
        interval[0] <= before_valid[0] | symbol[0];
      end
      if (join_zero_b) begin
        interval[0] <= 1'b1;
        from_passed[0] <= 1'b0;
        from_written[0] <= 1'b0;
        counts_from[15:0] <= start_zero_a;
      end else if (join_zero_a) begin
        interval[0] <= 1'b1;
        from_passed[0] <= 1'b0;
        from_written[0] <= 1'b0;
        counts_from[15:0] <= from_zero_a;
      end
      if (leave_one) begin
        counts_until[31:16] <= until_one;
        interval[1] <= before_valid[1] | symbol[1];
      end
      if (join_one_b) begin
        interval[1] <= 1'b1;
        from_passed[1] <= 1'b0;
        from_written[1] <= 1'b0;
        counts_from[31:16] <= from_one_b;
      end else if (join_one_a) begin
        interval[1] <= 1'b1;
        from_passed[1] <= 1'b0;
        from_written[1] <= 1'b0;
        counts_from[31:16] <= frame_start[31:16];
      end
    end
  end

  // frames counted for the carrier
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_start <= HEADER;
      counted_valid <= 1'b0;
      counted_start <= 16'd0;
      counted_len <= 16'd0;
      counted_pls <= 7'd0;
      restart_pending <= 1'b0;
      restart_target <= 16'd0;
      prior_valid <= 1'b0;
      prior_start <= 16'd0;
      prior_next <= 16'd0;
      prior_pls <= 7'd0;
      clip_valid <= 1'b0;
      clip_at <= 16'd0;
    end else if (clear) begin
      next_start <= HEADER;
      counted_valid <= 1'b0;
      restart_pending <= 1'b0;
      prior_valid <= 1'b0;
      clip_valid <= 1'b0;
    end else begin
      // the frame counted before the latest stays known until the read takes it up
      if (count_one) begin
        prior_valid <= counted_valid_a;
        prior_start <= counted_start_a;
        prior_next <= next_start_a;
        prior_pls <= count_zero ? report_pls[6:0] : counted_pls;
      end else if (count_zero) begin
        prior_valid <= counted_valid;
        prior_start <= counted_start;
        prior_next <= next_start;
        prior_pls <= counted_pls;
      end

      clip_valid <= restart_a | restart_b | same_a | same_b;
      if (restart_b) begin
        clip_at <= restart_b_target;
      end else if (restart_a) begin
        clip_at <= restart_a_target;
      end else if (same_b) begin
        clip_at <= base_one;
      end else if (same_a) begin
        clip_at <= base_zero;
      end

      if (count_one) begin
        next_start <= report_next[31:16];
        counted_valid <= 1'b1;
        counted_start <= frame_start[31:16];
        counted_len <= report_len[31:16];
        counted_pls <= report_pls[13:7];
      end else if (count_zero) begin
        next_start <= report_next[15:0];
        counted_valid <= 1'b1;
        counted_start <= frame_start[15:0];
        counted_len <= report_len[15:0];
        counted_pls <= report_pls[6:0];
      end
      if (restart_b) begin
        restart_pending <= 1'b1;
        restart_target <= restart_b_target;
      end else if (restart_a) begin
        restart_pending <= 1'b1;
        restart_target <= restart_a_target;
      end else if (restart_taken) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // read scheduler
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      position <= 16'd0;
      frame_end <= 16'd0;
      frame_after <= 16'd0;
      frame_pls <= 7'd0;
      frame_known <= 1'b0;
      frame_first <= 16'd0;
      read_request <= 1'b0;
      read_issued <= 1'b0;
      read_counts <= 2'b00;
      read_frame <= 6'd0;
      read_slot <= 10'd0;
    end else begin
      read_request <= issue & ~clear;
      read_issued <= read_request;
      if (clear) begin
        started <= 1'b0;
        frame_known <= 1'b0;
      end else if (start_now || jump_unknown || jump_gap) begin
        started <= 1'b1;
        position <= restart_target;
        frame_known <= 1'b0;
      end else if (jump_latest) begin
        position <= counted_start;
        frame_known <= 1'b0;
      end else if (started && !frame_known) begin
        if (fill) begin
          frame_known <= 1'b1;
          frame_first <= position;
          frame_pls <= fill_latest ? counted_pls : prior_pls;
          frame_after <= fill_after;
          frame_end <= fill_after - (HEADER + 16'd1);
        end
      end else if (started && dummy) begin
        position <= frame_after;
        frame_known <= 1'b0;
      end else if (issue) begin
        read_counts <= counts;
        read_frame <= {frame_pls[1], frame_pls[6:2]};
        read_slot <= position[9:0];
        if (frame_done) begin
          position <= frame_after;
          frame_known <= 1'b0;
        end else begin
          position <= position + 16'd1;
        end
      end
    end
  end

  // buffer ports
  assign buffer_load = symbol;
  assign buffer_load_slot = {position_one[9:0], position_zero[9:0]};
  assign buffer_load_word = arrive_word;
  assign buffer_read = {2{read_request}} & read_counts;
  assign buffer_read_slot = read_slot;
  // the buffers' gate opens one edge ahead, and a read takes its slots in the cycle after the decision
  assign buffer_activity = |(sym_valid & {2{running}}) | |arrive_valid | issue | read_request | read_issued;

  // status
  assign member = in_set;
  assign lock = lock_now;
  assign last_pls = report_pls;
  assign last_len = report_len;

endmodule
