// Reset control
module rdr_rst_ctl #(
  parameter int UNITS = 16
) (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       hresetn,
  output logic       div_rst_n,
  output logic       core_rst_n,
  output logic [3:0] head_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic       ahb_rst_n,
  output logic       core_rst_ahb_n
);

  logic core_sync_n;
  // Keep the last stage apart for the reset control, each unit and each partition
  // One register for the whole top reached every unit of the die through a
  // tree that missed recovery by 2.9 ns. Each copy is placed at its unit.
  (* keep *) logic core_release_n;
  (* keep *) logic unit_release_n [UNITS];
  (* keep *) logic head_release_n [4];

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
  // rises, so no flop sees its reset removed on its own clock edge. The
  // synchroniser holds five of them, and the sixth is repeated below.
  rdr_reset_sync #(
    .STAGES      (5),
    .ASYNC_ASSERT(1'b1)
  ) u_core_sync (
    .clk      (clk_core),
    .rst_in_n (div_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_n)
  );

  // Take the sixth stage for the reset control, each unit and each partition
  always_ff @(posedge clk_core or negedge div_rst_n) begin
    if (!div_rst_n) begin
      core_release_n <= 1'b0;
      for (int i = 0; i < UNITS; i++) begin
        unit_release_n[i] <= 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        head_release_n[i] <= 1'b0;
      end
    end else begin
      core_release_n <= core_sync_n;
      for (int i = 0; i < UNITS; i++) begin
        unit_release_n[i] <= core_sync_n;
      end
      for (int i = 0; i < 4; i++) begin
        head_release_n[i] <= core_sync_n;
      end
    end
  end

  // Pass the reset pin straight through in the test modes
  assign core_rst_n = test_mode ? div_rst_n : core_release_n;

  for (genvar i = 0; i < UNITS; i++) begin : g_unit
    assign unit_rst_n[i] = test_mode ? div_rst_n : unit_release_n[i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_head
    assign head_rst_n[i] = test_mode ? div_rst_n : head_release_n[i];
  end

  // Take hresetn into the AHB domain as it is
  // The AHB system releases hresetn synchronously to hclk (AMBA AHB
  // protocol, Reset), and its release is timed against hclk as an AHB input.
  // The bridge must take a transfer at the first hclk edge after the
  // release, which a reset synchroniser here would hold in reset.
  assign ahb_rst_n = hresetn;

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
