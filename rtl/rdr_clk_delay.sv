// Clock delay cell
module rdr_clk_delay (
  input  logic clk_in,
  output logic clk_out
);

  // Match the clock-to-output of the divider flop (sg13g2_dfrbp_1)
  sg13g2_dlygate4sd2_1 u_cell (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
