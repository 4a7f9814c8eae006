// stand-in for the single-port macro in the proofs against release 1.1.
// the array is a black box, so its read value is free, and both designs get the same one while they drive the box alike.
// the output register loads on a read alone, as in the kit's model, so a capture register that loads only after a read
// holds what the release captured on every edge. the wrapper ties the BIST pins off, and the stand-in ignores them.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  wire [31:0] stored_word;

  sram_sp_array u_array (
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_WEN),
    .read       (A_REN),
    .address    (A_ADDR),
    .write_data (A_DIN),
    .bit_mask   (A_BM),
    .read_data  (stored_word)
  );

  reg [31:0] read_register;

  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      read_register <= stored_word;
    end
  end

  assign A_DOUT = read_register;

endmodule
