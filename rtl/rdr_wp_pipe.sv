// Write path pass-through
module rdr_wp_pipe (
  input  logic         clk,
  input  logic [143:0] wp_in,
  output logic [143:0] wp_out
);

  logic [143:0] stage_west;
  logic [143:0] stage_centre;
  logic [143:0] stage_east;

  // Register at the west edge, the centre line and the east edge
  // No reset and no clock gate, so the bus keeps moving through rst_core_n.
  always_ff @(posedge clk) begin
    stage_west <= wp_in;
    stage_centre <= stage_west;
    stage_east <= stage_centre;
  end

  assign wp_out = stage_east;

endmodule
