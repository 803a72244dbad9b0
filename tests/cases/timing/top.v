// Top of the flat timing case
module case_top (clk_core, clk_rd0, clk_rd1, scan_clk, test_mode, rst_n, data_out);
  input clk_core;
  input clk_rd0;
  input clk_rd1;
  input scan_clk;
  input test_mode;
  input rst_n;
  output data_out;

  wire div2_q;
  wire div2_n;
  wire div4_d;
  wire div4_q;
  wire clk_core_root;
  wire clk_div2;
  wire clk_div4;
  wire core_d;
  wire core_q;
  wire core_late;
  wire heads;
  wire top4_q;
  wire head_out0;
  wire head_out1;
  wire core_reset;
  wire core_reset_late;

  // Divide clk_core by two and four
  sg13g2_dfrbp_1 u_div2 (.CLK(clk_core), .D(div2_n), .RESET_B(rst_n), .Q(div2_q), .Q_N(div2_n));
  sg13g2_xor2_1 u_div4_next (.A(div4_q), .B(div2_q), .X(div4_d));
  sg13g2_dfrbpq_1 u_div4 (.CLK(clk_core), .D(div4_d), .RESET_B(rst_n), .Q(div4_q));

  // Select the roots
  sg13g2_mux2_2 u_core_mux (.A0(clk_core), .A1(scan_clk), .S(test_mode), .X(clk_core_root));
  sg13g2_mux2_2 u_div2_mux (.A0(div2_q), .A1(scan_clk), .S(test_mode), .X(clk_div2));
  sg13g2_mux2_2 u_div4_mux (.A0(div4_q), .A1(scan_clk), .S(test_mode), .X(clk_div4));

  // clk_div2 and clk_div4 to clk_core
  sg13g2_xor2_1 u_heads (.A(head_out0), .B(head_out1), .X(heads));
  sg13g2_xor2_1 u_mix_core (.A(heads), .B(top4_q), .X(core_d));
  sg13g2_dfrbpq_1 u_core (.CLK(clk_core_root), .D(core_d), .RESET_B(rst_n), .Q(core_q));

  // clk_core to clk_div2 and clk_div4
  sg13g2_dlygate4sd3_1 u_core_delay (.A(core_q), .X(core_late));
  sg13g2_dfrbpq_1 u_top2 (.CLK(clk_div2), .D(core_late), .RESET_B(rst_n), .Q(data_out));
  sg13g2_dfrbpq_1 u_top4 (.CLK(clk_div4), .D(core_late), .RESET_B(rst_n), .Q(top4_q));

  // Release the partitions' reset on clk_core
  // The delay cell stands for the reset net along the partition row.
  sg13g2_dfrbpq_1 u_reset (.CLK(clk_core_root), .D(1'b1), .RESET_B(rst_n), .Q(core_reset));
  sg13g2_dlygate4sd3_1 u_reset_delay (.A(core_reset), .X(core_reset_late));

  // Guard the reset net at the second partition's edge
  // The route reaches the partition's pin through the diode's pin, as the
  // top's routing does at the partitions' edges.
  sg13g2_antennanp antenna_u_head1_rst_n (.A(core_reset_late));

  // Partitions
  case_head u_head0 (.clk_div2(clk_div2), .clk_div4(clk_div4), .clk_rd(clk_rd0), .rst_n(core_reset_late), .core_in(core_late), .head_out(head_out0));
  case_head u_head1 (.clk_div2(clk_div2), .clk_div4(clk_div4), .clk_rd(clk_rd1), .rst_n(core_reset_late), .core_in(core_late), .head_out(head_out1));
endmodule
