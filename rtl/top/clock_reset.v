module clock_reset (
  input  wire       clk_core,
  input  wire       clk_fec,
  input  wire       clk_apb,
  input  wire       rst_core_n,
  input  wire       rst_fec_n,
  input  wire       rst_apb_n,
  input  wire       scan_mode,
  input  wire       scan_en,
  input  wire [3:0] partition_open,
  input  wire [1:0] combiner_open,
  input  wire       buffer_open,
  output wire [3:0] clk_partition,
  output wire [1:0] clk_combiner,
  output wire       clk_buffer,
  output wire       clk_fec_tree,
  output wire       clk_apb_tree,
  output wire       core_reset_n,
  output wire       fec_reset_n,
  output wire       apb_reset_n
);

  // test clock selection
  clock_mux u_fec_mux (
    .clk_functional (clk_fec),
    .clk_test       (clk_core),
    .select_test    (scan_mode),
    .clk_out        (clk_fec_tree)
  );

  clock_mux u_apb_mux (
    .clk_functional (clk_apb),
    .clk_test       (clk_core),
    .select_test    (scan_mode),
    .clk_out        (clk_apb_tree)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_fec_reset (
    .clk         (clk_fec_tree),
    .reset_in_n  (rst_fec_n),
    .scan_mode   (scan_mode),
    .reset_out_n (fec_reset_n)
  );

  reset_sync u_apb_reset (
    .clk         (clk_apb_tree),
    .reset_in_n  (rst_apb_n),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // gate enable flops, placed beside their gates
  reg [3:0] partition_enable;
  reg [1:0] combiner_enable;
  reg       buffer_enable;

  // every gate is open while the core is in reset, so that each flop behind one is clocked with its reset
  // asserted. A reset line that is low from power-up has no falling edge, and a simulation from a random
  // start would otherwise keep those flops at their start values.
  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      partition_enable <= 4'b1111;
      combiner_enable <= 2'b11;
      buffer_enable <= 1'b1;
    end else begin
      partition_enable <= partition_open;
      combiner_enable <= combiner_open;
      buffer_enable <= buffer_open;
    end
  end

  // regional gates
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : partition_gate
      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (partition_enable[b]),
        .scan_enable (scan_en),
        .gated_clk   (clk_partition[b])
      );
    end
  endgenerate

  clock_gate u_combiner0_gate (
    .clk         (clk_core),
    .enable      (combiner_enable[0]),
    .scan_enable (scan_en),
    .gated_clk   (clk_combiner[0])
  );

  clock_gate u_combiner1_gate (
    .clk         (clk_core),
    .enable      (combiner_enable[1]),
    .scan_enable (scan_en),
    .gated_clk   (clk_combiner[1])
  );

  clock_gate u_buffer_gate (
    .clk         (clk_core),
    .enable      (buffer_enable),
    .scan_enable (scan_en),
    .gated_clk   (clk_buffer)
  );

endmodule
