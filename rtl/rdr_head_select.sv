// Head counter select
module rdr_head_select (
  input  logic        clk_core,
  input  logic [2:0]  counter_index,
  input  logic [15:0] st_sync_found,
  input  logic [15:0] st_crc_errors,
  input  logic [15:0] st_range_errors,
  input  logic [15:0] st_c1_corrected,
  input  logic [15:0] st_c1_failed,
  input  logic [15:0] st_stage_drops,
  input  logic [15:0] st_truncated,
  input  logic [7:0]  st_c1_interval,
  output logic [15:0] counter_value
);

  logic [15:0] selected;

  // Select the counter
  // The counters are clk_div4 flops, read directly because every bit is
  // timed to the core clock.
  always_comb begin
    selected = '0;
    case (counter_index)
      3'd0: selected = st_sync_found;
      3'd1: selected = st_crc_errors;
      3'd2: selected = st_range_errors;
      3'd3: selected = st_c1_corrected;
      3'd4: selected = st_c1_failed;
      3'd5: selected = st_stage_drops;
      3'd6: selected = st_truncated;
      default: selected = {8'd0, st_c1_interval};
    endcase
  end

  // Register the selected counter beside the partition
  // The index is the bridge's held address, which settles within a core
  // period of its launch, an hclk period before the request. The register
  // loads on every core edge, so the edge that raises the request's
  // synchroniser output holds the addressed counter, and the register unit
  // reads it one core cycle later. Only the register travels to the
  // register unit, in a core cycle of its own.
  always_ff @(posedge clk_core) begin
    counter_value <= selected;
  end

endmodule
