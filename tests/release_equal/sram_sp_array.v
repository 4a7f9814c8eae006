module sram_sp_array (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire        read,
  input  wire [8:0]  address,
  input  wire [31:0] write_data,
  input  wire [31:0] bit_mask,
  output wire [31:0] read_data
);
endmodule
