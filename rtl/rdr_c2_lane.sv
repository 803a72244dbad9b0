// C2 byte lane
module rdr_c2_lane
  import rdr_gf_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        even_enable,
  input  logic        pair_enable,
  input  logic        syndrome_enable,
  input  logic        hold_enable,
  input  logic        coef_enable,
  input  logic        mac_enable,
  input  logic [7:0]  read_symbol,
  input  logic        slot_first,
  input  logic [31:0] coef,
  input  logic [3:0]  coef_index,
  input  logic        coef_first,
  input  logic        result_enable,
  input  logic [1:0]  write_point,
  output logic [7:0]  write_byte
);

  logic       clk_even;
  logic       clk_pair;
  logic       clk_syndrome;
  logic       clk_hold;
  logic       clk_coef;
  logic       clk_mac;
  logic       clk_result;
  logic [7:0] even_symbol;
  logic [7:0] symbol_even;
  logic [7:0] symbol_odd;
  logic       pair_first;
  logic [7:0] syndrome      [16];
  logic [7:0] syndrome_next [16];
  logic [7:0] hold          [16];
  logic [7:0] hold_tap;
  logic [31:0] local_coef;
  logic [3:0]  local_index;
  logic        local_first;
  logic [7:0] product       [4];
  logic [7:0] value_next    [4];
  logic [31:0] value;
  logic [31:0] result;

  // Gate the lane's clocks beside its registers
  // Each lane has its own gates, so every gated tree stays within the lane
  // and starts from the ungated trees that the rest of the die shares.
  rdr_clk_gate u_gate_even (
    .clk        (clk_core),
    .enable     (even_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_even)
  );

  rdr_clk_gate u_gate_pair (
    .clk        (clk_core),
    .enable     (pair_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_pair)
  );

  rdr_clk_gate u_gate_syndrome (
    .clk        (clk_div2),
    .enable     (syndrome_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_syndrome)
  );

  rdr_clk_gate u_gate_hold (
    .clk        (clk_div2),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_hold)
  );

  rdr_clk_gate u_gate_coef (
    .clk        (clk_div2),
    .enable     (coef_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_coef)
  );

  rdr_clk_gate u_gate_mac (
    .clk        (clk_div2),
    .enable     (mac_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_mac)
  );

  rdr_clk_gate u_gate_result (
    .clk        (clk_core),
    .enable     (result_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_result)
  );

  // Hold the even symbol until its odd partner arrives
  always_ff @(posedge clk_even or negedge rst_n) begin
    if (!rst_n) begin
      even_symbol <= 8'h00;
    end else begin
      even_symbol <= read_symbol;
    end
  end

  // Pair the symbols beside the syndromes
  // The odd symbol arrives in phase 0 or 2, so the pair changes only as
  // phase 1 or 3 starts, and the syndromes take it at the next clk_div2
  // edge. The first-pair flag is needed only when the syndromes take a
  // pair, so it loads with the pair.
  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      symbol_even <= 8'h00;
      symbol_odd <= 8'h00;
      pair_first <= 1'b0;
    end else begin
      symbol_even <= even_symbol;
      symbol_odd <= read_symbol;
      pair_first <= slot_first;
    end
  end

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

  // Hold the lane's bytes of the four corrected words
  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= value;
    end
  end

  // Give the byte of the word being written
  assign write_byte = result[8*write_point +: 8];

endmodule
