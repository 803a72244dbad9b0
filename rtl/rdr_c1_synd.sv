// C1 syndrome calculator
module rdr_c1_synd
  import rdr_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_tag,
  output logic        synd_valid,
  output logic [2:0]  synd_tag,
  output logic [95:0] synd,
  output logic        interval_valid,
  output logic [7:0]  interval
);

  logic        busy;
  logic [7:0]  busy_cycles;
  logic        accumulate_enable;
  logic        accumulate_clk;
  logic [95:0] synd_next;

  // Fold one word into each syndrome by Horner's rule
  for (genvar j = 0; j < 12; j++) begin : g_syndrome
    localparam logic [7:0] POWER_1 = gf_alpha_pow(j);
    localparam logic [7:0] POWER_2 = gf_alpha_pow(2 * j);
    localparam logic [7:0] POWER_3 = gf_alpha_pow(3 * j);
    localparam logic [7:0] POWER_4 = gf_alpha_pow(4 * j);

    logic [7:0] previous;

    // Start afresh on the first word
    assign previous = in_first ? 8'h00 : synd[8*j +: 8];

    assign synd_next[8*j +: 8] = gf_mul(previous, POWER_4)
                               ^ gf_mul(in_data[7:0], POWER_3)
                               ^ gf_mul(in_data[15:8], POWER_2)
                               ^ gf_mul(in_data[23:16], POWER_1)
                               ^ in_data[31:24];
  end

  // Clock the accumulators only on accepted words
  assign accumulate_enable = in_valid & (in_first | busy);

  rdr_clk_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (accumulate_enable),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  // Syndrome accumulators
  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      synd <= '0;
    end else begin
      synd <= synd_next;
    end
  end

  // Track the codeword in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (in_abort) begin
      busy <= 1'b0;
    end else if (in_valid & in_first) begin
      busy <= 1'b1;
    end else if (in_valid & in_last) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synd_tag <= '0;
    end else if (in_valid & in_first) begin
      synd_tag <= in_tag;
    end
  end

  // Count the cycles that take a word, saturating
  // Cycles spent waiting for the channel are not counted, so the figure is
  // the decoder's own need and does not follow the channel rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_cycles <= '0;
    end else if (in_valid & in_first) begin
      busy_cycles <= 8'd1;
    end else if (in_valid & busy & (busy_cycles != 8'hFF)) begin
      busy_cycles <= busy_cycles + 8'd1;
    end
  end

  // Report the codeword after its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synd_valid <= 1'b0;
    end else begin
      synd_valid <= in_valid & in_last & busy & ~in_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (in_valid & in_last & busy & ~in_first) begin
      interval <= (busy_cycles == 8'hFF) ? 8'hFF : busy_cycles + 8'd1;
    end
  end

  assign interval_valid = synd_valid;

endmodule
