`timescale 1ns/1ps

module scan_shift_driver #(
  parameter integer CHAINS = 4
) (
  output reg              clk,
  output reg [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  // scan_clk, 25 MHz
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  // one pseudo-random sequence a chain
  reg [30:0] sequence_state [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer cycles;
  reg [CHAINS-1:0] observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sequence_state[chain] = 31'h2545F491 ^ ((chain + 1) * 31'h5BD1E995);
    end
    scan_in = {CHAINS{1'b0}};

    // scan_out is read and scan_in changed 10 ns after each falling edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      #10;
      observed = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = sequence_state[chain][30];
        sequence_state[chain] = {sequence_state[chain][29:0], sequence_state[chain][30] ^ sequence_state[chain][27]};
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, observed);
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
