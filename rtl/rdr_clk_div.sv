// Clock dividers and core phase
module rdr_clk_div (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  output logic       clk_core_root,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase
);

  logic [1:0] phase_next;
  logic       div2_q;
  logic       div4_q;
  logic       scan_clk_div2;
  logic       scan_clk_div4;

  // Select the core root
  rdr_clk_mux u_core_mux (
    .func_clk (clk_core),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (clk_core_root)
  );

  // Count the core phase
  assign phase_next = phase + 2'd1;

  always_ff @(posedge clk_core_root or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd3;
    end else begin
      phase <= phase_next;
    end
  end

  // Divide from the phase count
  // The divider flops load the complement of the next phase, so clk_div2 is
  // high in phases 0 and 2 and clk_div4 in phases 0 and 1. They sit on the
  // clock port ahead of the core mux, which keeps one mux in every root.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      div2_q <= 1'b0;
      div4_q <= 1'b0;
    end else begin
      div2_q <= ~phase_next[0];
      div4_q <= ~phase_next[1];
    end
  end

  // Check the divider edges against the phase
  // verilator lint_off SYNCASYNCNET
  assert property (
    @(posedge clk_core) disable iff (!rst_n || test_mode)
    ((div2_q && !$past(div2_q)) == (phase != $past(phase) && phase[0] == 1'b0))
    && ((div4_q && !$past(div4_q)) == (phase != $past(phase) && phase == 2'd0))
  );
  // verilator lint_on SYNCASYNCNET

  // Delay the bypass clocks like a divider flop
  rdr_clk_delay u_div2_delay (
    .clk_in (scan_clk),
    .clk_out(scan_clk_div2)
  );

  rdr_clk_delay u_div4_delay (
    .clk_in (scan_clk),
    .clk_out(scan_clk_div4)
  );

  // Select the divided roots
  rdr_clk_mux u_div2_mux (
    .func_clk (div2_q),
    .test_clk (scan_clk_div2),
    .test_mode(test_mode),
    .clk_out  (clk_div2)
  );

  rdr_clk_mux u_div4_mux (
    .func_clk (div4_q),
    .test_clk (scan_clk_div4),
    .test_mode(test_mode),
    .clk_out  (clk_div4)
  );

endmodule
