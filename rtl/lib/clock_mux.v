module clock_mux (
  input  wire clk_functional,
  input  wire clk_test,
  input  wire select_test,
  output wire clk_out
);

  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (clk_functional),
    .A1 (clk_test),
    .S  (select_test)
  );

endmodule
