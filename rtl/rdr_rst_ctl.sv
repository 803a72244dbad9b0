// Reset control
module rdr_rst_ctl (
  input  logic clk_core,
  input  logic hclk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic hresetn,
  output logic div_rst_n,
  output logic core_rst_n,
  output logic ahb_rst_n,
  output logic core_rst_ahb_n
);

  // Release the dividers first
  rdr_reset_sync #(
    .STAGES      (2),
    .ASYNC_ASSERT(1'b1)
  ) u_div_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(div_rst_n)
  );

  // Release the core family as phase 1 starts
  // The first core edge after the divider reset ends starts phase 0, and
  // every fourth edge after it does too. Six stages from the divider reset
  // land on the edge after the second phase-0 edge, where no divided clock
  // rises, so no flop sees its reset removed on its own clock edge.
  rdr_reset_sync #(
    .STAGES      (6),
    .ASYNC_ASSERT(1'b1)
  ) u_core_sync (
    .clk      (clk_core),
    .rst_in_n (div_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // Release the AHB domain
  rdr_reset_sync #(
    .STAGES      (2),
    .ASYNC_ASSERT(1'b1)
  ) u_ahb_sync (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .test_mode(test_mode),
    .rst_out_n(ahb_rst_n)
  );

  // Carry the core family reset into the AHB domain
  rdr_reset_sync #(
    .STAGES      (2),
    .ASYNC_ASSERT(1'b0)
  ) u_core_ahb_sync (
    .clk      (hclk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_ahb_n)
  );

endmodule
