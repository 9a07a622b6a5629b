// Clock multiplexer from the kit library.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .X  (clk_out),
    .A0 (clk0),
    .A1 (clk1),
    .S  (select)
  );

endmodule
