// C2 byte lane
module rdr_c2_lane
  import rdr_gf_pkg::*;
(
  input  logic        clk_syndrome,
  input  logic        clk_hold,
  input  logic        clk_coef,
  input  logic        clk_mac,
  input  logic        rst_n,
  input  logic [7:0]  symbol_even,
  input  logic [7:0]  symbol_odd,
  input  logic        pair_first,
  input  logic [31:0] coef,
  input  logic [3:0]  coef_index,
  input  logic        coef_first,
  output logic [31:0] value
);

  logic [7:0] syndrome      [16];
  logic [7:0] syndrome_next [16];
  logic [7:0] hold          [16];
  logic [7:0] hold_tap;
  // Keep each lane's copy, which synthesis would otherwise merge with the others
  (* keep *) logic [31:0] local_coef;
  (* keep *) logic [3:0]  local_index;
  (* keep *) logic        local_first;
  logic [7:0] product       [4];
  logic [7:0] value_next    [4];

  // Add two symbols to each syndrome
  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    localparam logic [7:0] ROOT = gf_alpha_pow(j);
    localparam logic [7:0] ROOT_SQUARE = gf_alpha_pow(2 * j);
    logic [7:0] carried;

    always_comb begin
      carried = gf_mul(syndrome[j], ROOT_SQUARE);
      if (pair_first) begin
        carried = 8'h00;
      end
      syndrome_next[j] = carried ^ gf_mul(symbol_even, ROOT) ^ symbol_odd;
    end
  end

  // Accumulate the syndromes
  always_ff @(posedge clk_syndrome or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        syndrome[j] <= 8'h00;
      end
    end else begin
      for (int j = 0; j < 16; j++) begin
        syndrome[j] <= syndrome_next[j];
      end
    end
  end

  // Hold the syndromes of the group under correction
  always_ff @(posedge clk_hold or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        hold[j] <= 8'h00;
      end
    end else begin
      for (int j = 0; j < 16; j++) begin
        hold[j] <= syndrome[j];
      end
    end
  end

  // Register the broadcast coefficients beside the lane
  // The lanes are spread over the die, so the coefficients take a clk_div2
  // cycle of their own to reach each lane, and the multiply starts here.
  always_ff @(posedge clk_coef or negedge rst_n) begin
    if (!rst_n) begin
      local_coef <= '0;
      local_index <= 4'd0;
      local_first <= 1'b0;
    end else begin
      local_coef <= coef;
      local_index <= coef_index;
      local_first <= coef_first;
    end
  end

  // Select S(15 - index)
  assign hold_tap = hold[4'd15 - local_index];

  // Multiply and accumulate for four points
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      product[p] = gf_mul(local_coef[8*p +: 8], hold_tap);
      if (local_first) begin
        value_next[p] = product[p];
      end else begin
        value_next[p] = value[8*p +: 8] ^ product[p];
      end
    end
  end

  always_ff @(posedge clk_mac or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        value[8*p +: 8] <= value_next[p];
      end
    end
  end

endmodule
