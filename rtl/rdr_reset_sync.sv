// Reset synchroniser
module rdr_reset_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  generate
    if (ASYNC_ASSERT) begin : g_async
      // Assert at once, release on the clock
      always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          stage <= '0;
        end else begin
          stage <= {stage[STAGES-2:0], 1'b1};
        end
      end
    end else begin : g_sync
      // Assert and release on the clock, for a domain that keeps running
      always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], rst_in_n};
      end
    end
  endgenerate

  // Pass the reset pin straight through in the test modes
  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
