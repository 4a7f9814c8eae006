module mrc_combiner (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        read_issued,
  input  wire [1:0]  read_counts,
  input  wire [5:0]  read_frame,
  input  wire [31:0] word_zero,
  input  wire [31:0] word_one,
  output wire        busy,
  output reg         push,
  output reg  [31:0] push_word
);

  // tags wait two edges for the buffer capture, then the words are registered on arrival from the buffers
  reg        valid_a;
  reg        valid_b;
  reg        valid_w;
  reg [1:0]  counts_a;
  reg [1:0]  counts_b;
  reg [1:0]  counts_w;
  reg [5:0]  frame_a;
  reg [5:0]  frame_b;
  reg [5:0]  frame_w;
  reg [31:0] zero_w;
  reg [31:0] one_w;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_w <= 1'b0;
      counts_a <= 2'b00;
      counts_b <= 2'b00;
      counts_w <= 2'b00;
      frame_a <= 6'd0;
      frame_b <= 6'd0;
      frame_w <= 6'd0;
    end else begin
      valid_a <= read_issued;
      valid_b <= valid_a;
      valid_w <= valid_b;
      if (read_issued) begin
        counts_a <= read_counts;
        frame_a <= read_frame;
      end
      counts_b <= counts_a;
      frame_b <= frame_a;
      counts_w <= counts_b;
      frame_w <= frame_b;
    end
  end

  always @(posedge clk) begin
    zero_w <= word_zero;
    one_w <= word_one;
  end

  // weight and differences
  wire        both = &counts_w;
  wire        only_one = counts_w[1] & ~counts_w[0];
  // flags come from the first branch that counts
  wire [2:0]  stored_flags = counts_w[0] ? zero_w[26:24] : one_w[26:24];
  wire        pilot = stored_flags[2];
  wire [5:0]  difference = {1'b0, zero_w[31:27]} - {1'b0, one_w[31:27]};
  wire [11:0] table_weight;

  mrc_weight_table u_table (
    .difference (difference),
    .weight     (table_weight)
  );

  wire [11:0] base_i = only_one | both ? one_w[11:0] : zero_w[11:0];
  wire [11:0] base_q = only_one | both ? one_w[23:12] : zero_w[23:12];
  wire [12:0] diff_i = {zero_w[11], zero_w[11:0]} - {one_w[11], one_w[11:0]};
  wire [12:0] diff_q = {zero_w[23], zero_w[23:12]} - {one_w[23], one_w[23:12]};

  reg         valid_c;
  reg         keep_c;
  reg  [7:0]  flags_c;
  reg  [11:0] weight_c;
  reg  [12:0] diff_i_c;
  reg  [12:0] diff_q_c;
  reg  [11:0] base_i_c;
  reg  [11:0] base_q_c;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_c <= 1'b0;
      keep_c <= 1'b0;
      flags_c <= 8'd0;
      weight_c <= 12'd0;
      diff_i_c <= 13'd0;
      diff_q_c <= 13'd0;
      base_i_c <= 12'd0;
      base_q_c <= 12'd0;
    end else begin
      valid_c <= valid_w;
      keep_c <= valid_w & ~pilot;
      flags_c <= {frame_w, stored_flags[1:0]};
      weight_c <= both ? table_weight : 12'd0;
      diff_i_c <= both ? diff_i : 13'd0;
      diff_q_c <= both ? diff_q : 13'd0;
      base_i_c <= base_i;
      base_q_c <= base_q;
    end
  end

  // products in two halves of the weight
  reg         valid_d;
  reg         keep_d;
  reg  [7:0]  flags_d;
  reg  [18:0] upper_i;
  reg  [18:0] upper_q;
  reg  [18:0] lower_i;
  reg  [18:0] lower_q;
  reg  [11:0] base_i_d;
  reg  [11:0] base_q_d;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_d <= 1'b0;
      keep_d <= 1'b0;
      flags_d <= 8'd0;
      upper_i <= 19'd0;
      upper_q <= 19'd0;
      lower_i <= 19'd0;
      lower_q <= 19'd0;
      base_i_d <= 12'd0;
      base_q_d <= 12'd0;
    end else begin
      valid_d <= valid_c;
      keep_d <= valid_c & keep_c;
      flags_d <= flags_c;
      upper_i <= $signed({1'b0, weight_c[11:6]}) * $signed(diff_i_c);
      upper_q <= $signed({1'b0, weight_c[11:6]}) * $signed(diff_q_c);
      lower_i <= $signed({1'b0, weight_c[5:0]}) * $signed(diff_i_c);
      lower_q <= $signed({1'b0, weight_c[5:0]}) * $signed(diff_q_c);
      base_i_d <= base_i_c;
      base_q_d <= base_q_c;
    end
  end

  reg         valid_e;
  reg         keep_e;
  reg  [7:0]  flags_e;
  reg  [24:0] product_i;
  reg  [24:0] product_q;
  reg  [11:0] base_i_e;
  reg  [11:0] base_q_e;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_e <= 1'b0;
      keep_e <= 1'b0;
      flags_e <= 8'd0;
      product_i <= 25'd0;
      product_q <= 25'd0;
      base_i_e <= 12'd0;
      base_q_e <= 12'd0;
    end else begin
      valid_e <= valid_d;
      keep_e <= keep_d;
      flags_e <= flags_d;
      product_i <= {upper_i, 6'd0} + {{6{lower_i[18]}}, lower_i};
      product_q <= {upper_q, 6'd0} + {{6{lower_q[18]}}, lower_q};
      base_i_e <= base_i_d;
      base_q_e <= base_q_d;
    end
  end

  // sum, exact within S12 because the result lies between the two inputs
  wire [12:0] sum_i = {base_i_e[11], base_i_e} + product_i[24:12];
  wire [12:0] sum_q = {base_q_e[11], base_q_e} + product_q[24:12];

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      push <= 1'b0;
      push_word <= 32'd0;
    end else begin
      push <= valid_e & keep_e;
      push_word <= {flags_e, sum_q[11:0], sum_i[11:0]};
    end
  end

  assign busy = valid_a | valid_b | valid_w | valid_c | valid_d | valid_e | push;

endmodule
