// C1 key equation solver
module rdr_c1_kes
  import rdr_gf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        synd_valid,
  input  logic [2:0]  synd_tag,
  input  logic [95:0] synd,
  output logic        kes_valid,
  output logic [2:0]  kes_tag,
  output logic [55:0] kes_lambda,
  output logic [47:0] kes_omega,
  output logic [3:0]  kes_degree,
  output logic        interval_valid,
  output logic [7:0]  interval
);

  // Twelve Berlekamp-Massey steps of two cycles each, then six evaluator coefficients
  localparam int ITERATION_STEPS = 24;
  localparam int LAST_STEP = ITERATION_STEPS + 5;

  logic             busy;
  logic [4:0]       step;
  logic             iterating;
  logic             updating;
  logic             evaluating;
  logic [3:0]       iteration;
  logic [3:0]       phase_index;

  logic [11:0][7:0] ring;
  logic [11:0][7:0] ring_next;
  logic [6:0][7:0]  window;
  logic [6:0][7:0]  multiplier;
  logic [6:0][7:0]  product;
  logic [7:0]       product_sum;
  logic [7:0]       discrepancy;

  logic [6:0][7:0]  lambda;
  logic [6:0][7:0]  lambda_next;
  logic [5:0][7:0]  correction;
  logic [5:0][7:0]  correction_next;
  logic [7:0]       gamma;
  logic [3:0]       length;
  logic             grow;
  logic [5:0][7:0]  omega;

  logic             ring_clk;
  logic             locator_clk;
  logic             evaluator_clk;

  // Each iteration finds the discrepancy in its first cycle and updates in its second
  assign iterating = busy & (step < 5'(ITERATION_STEPS));
  assign updating = iterating & step[0];
  assign evaluating = busy & (step >= 5'(ITERATION_STEPS));
  assign iteration = step[4:1];
  assign phase_index = evaluating ? 4'(step - 5'(ITERATION_STEPS)) : iteration;

  // Window S(r) .. S(r-6), zero below S(0)
  assign window[0] = ring[0];

  for (genvar j = 1; j < 7; j++) begin : g_window
    assign window[j] = (4'(j) <= phase_index) ? ring[j] : 8'h00;
  end

  // Share the locator multipliers between the discrepancy and the scaling by gamma
  for (genvar j = 0; j < 7; j++) begin : g_product
    assign multiplier[j] = updating ? gamma : window[j];
    assign product[j] = gf_mul(lambda[j], multiplier[j]);
  end

  // Discrepancy, or evaluator coefficient in the last phase
  assign product_sum = product[0]
                     ^ product[1]
                     ^ product[2]
                     ^ product[3]
                     ^ product[4]
                     ^ product[5]
                     ^ product[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discrepancy <= '0;
    end else if (iterating & ~step[0]) begin
      discrepancy <= product_sum;
    end
  end

  // Load S(0), S(11) .. S(1) so that one rotation an iteration brings S(r) to the front
  always_comb begin
    if (synd_valid) begin
      ring_next[0] = synd[7:0];
      for (int j = 1; j < 12; j++) begin
        ring_next[j] = synd[8*(12-j) +: 8];
      end
    end else begin
      ring_next[0] = ring[11];
      for (int j = 1; j < 12; j++) begin
        ring_next[j] = ring[j-1];
      end
    end
  end

  // Update the locator without inversion
  assign grow = (discrepancy != 8'h00) & ({length, 1'b0} <= {1'b0, iteration});

  always_comb begin
    lambda_next[0] = product[0];
    for (int j = 1; j < 7; j++) begin
      lambda_next[j] = product[j] ^ gf_mul(discrepancy, correction[j-1]);
    end
  end

  // Keep only six correction terms, since a longer one can only feed a locator above degree 6
  assign correction_next = grow ? lambda[5:0] : {correction[4:0], 8'h00};

  // Gate the register banks to their phases
  rdr_clk_gate u_ring_gate (
    .clk        (clk),
    .enable     (synd_valid | updating | evaluating),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  rdr_clk_gate u_locator_gate (
    .clk        (clk),
    .enable     (synd_valid | updating),
    .test_enable(scan_en),
    .gated_clk  (locator_clk)
  );

  rdr_clk_gate u_evaluator_gate (
    .clk        (clk),
    .enable     (evaluating),
    .test_enable(scan_en),
    .gated_clk  (evaluator_clk)
  );

  // Syndrome ring
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring <= ring_next;
    end
  end

  // Locator, correction term, scale and length
  always_ff @(posedge locator_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= '0;
      correction <= '0;
      gamma <= '0;
      length <= '0;
    end else if (synd_valid) begin
      lambda <= 56'h01;
      correction <= 48'h01;
      gamma <= 8'h01;
      length <= '0;
    end else begin
      lambda <= lambda_next;
      correction <= correction_next;
      if (grow) begin
        gamma <= discrepancy;
        length <= iteration + 4'd1 - length;
      end
    end
  end

  // Evaluator coefficients enter at the top and reach their place after six steps
  always_ff @(posedge evaluator_clk or negedge rst_n) begin
    if (!rst_n) begin
      omega <= '0;
    end else begin
      omega <= {product_sum, omega[5:1]};
    end
  end

  // Step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (synd_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 5'(LAST_STEP));
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kes_tag <= '0;
    end else if (synd_valid) begin
      kes_tag <= synd_tag;
    end
  end

  // Report after the last evaluator coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kes_valid <= 1'b0;
    end else begin
      kes_valid <= busy & ~synd_valid & (step == 5'(LAST_STEP));
    end
  end

  // Busy from the syndrome cycle to the result cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (busy & ~synd_valid & (step == 5'(LAST_STEP))) begin
      interval <= 8'(step) + 8'd2;
    end
  end

  assign kes_lambda = lambda;
  assign kes_omega = omega;
  assign kes_degree = length;
  assign interval_valid = kes_valid;

endmodule
