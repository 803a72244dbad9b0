// C1 Chien search and Forney evaluation
module rdr_c1_chien
  import rdr_gf_pkg::*;
#(
  parameter int C1_SYMS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        kes_valid,
  input  logic [2:0]  kes_tag,
  input  logic [55:0] kes_lambda,
  input  logic [47:0] kes_omega,
  input  logic [3:0]  kes_degree,
  output logic        err_valid,
  output logic [2:0]  err_tag,
  output logic [7:0]  err_index,
  output logic [7:0]  err_value,
  output logic        c1_done,
  output logic [2:0]  c1_tag,
  output logic        c1_ok,
  output logic [3:0]  c1_errors,
  output logic        interval_valid,
  output logic [7:0]  interval
);

  localparam int CODE_LENGTH = 140;
  localparam int MAX_ERRORS = 6;

  // Byte i is the coefficient of x^(139-i), so its locator root is alpha^(116+i)
  localparam int FIRST_ROOT_POWER = 255 - (CODE_LENGTH - 1);

  // Build the GF(2^8) inverse table from alpha^k * alpha^(255-k) = 1
  function automatic logic [2047:0] inverse_table();
    logic [2047:0] table_value;
    logic [7:0]    forward;
    logic [7:0]    backward;
    table_value = '0;
    forward = 8'h01;
    backward = 8'h01;
    for (int k = 0; k < 255; k++) begin
      table_value[8*forward +: 8] = backward;
      forward = gf_mul(forward, 8'h02);
      backward = gf_mul(backward, 8'h8E);
    end
    return table_value;
  endfunction

  localparam logic [2047:0] INVERSE = inverse_table();

  // Engine state
  logic             searching;
  logic             emitting;
  logic             engine_free;
  logic             finishing;
  logic             start;
  logic [7:0]       job_cycles;
  logic [7:0]       base_index;
  logic             last_search_cycle;
  logic [3:0]       degree;
  logic [2:0]       tag;
  logic [2:0]       found;
  logic [2:0]       pointer;
  logic             decode_ok;
  logic             more_errors;

  // Input held while the engine finishes the previous codeword
  logic             pending_valid;
  logic             take_port;
  logic             take_pending;
  logic             store_pending;
  logic [55:0]      pending_lambda;
  logic [47:0]      pending_omega;
  logic [3:0]       pending_degree;
  logic [2:0]       pending_tag;
  logic             pending_clk;
  logic [55:0]      source_lambda;
  logic [47:0]      source_omega;
  logic [3:0]       source_degree;
  logic [2:0]       source_tag;

  // Locator and evaluator terms, scaled to the current search cycle
  logic [6:0][7:0]  locator_terms;
  logic [5:0][7:0]  evaluator_terms;
  logic             search_clk;

  // Lane results
  logic [C1_SYMS-1:0]       lane_root;
  logic [C1_SYMS-1:0][7:0]  lane_odd;
  logic [C1_SYMS-1:0][7:0]  lane_evaluator;
  logic [C1_SYMS-1:0][7:0]  lane_index;
  logic [C1_SYMS-1:0][3:0]  lane_slot;
  logic [3:0]               found_sum;

  // Error list
  logic [MAX_ERRORS-1:0]       entry_write;
  logic [MAX_ERRORS-1:0][23:0] entry_next;
  logic [MAX_ERRORS-1:0][23:0] entry;
  logic [MAX_ERRORS-1:0]       entry_clk;
  logic [23:0]                 emit_entry;
  logic [7:0]                  emit_inverse;

  // Choose the next codeword, the held one first
  assign finishing = emitting & ~more_errors;
  assign engine_free = ~(searching | emitting) | finishing;
  assign take_pending = pending_valid & engine_free;
  assign take_port = kes_valid & engine_free & ~pending_valid;
  assign store_pending = kes_valid & ~take_port;
  assign start = take_pending | take_port;

  rdr_clk_gate u_pending_gate (
    .clk        (clk),
    .enable     (store_pending),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_lambda <= '0;
      pending_omega <= '0;
      pending_degree <= '0;
      pending_tag <= '0;
    end else begin
      pending_lambda <= kes_lambda;
      pending_omega <= kes_omega;
      pending_degree <= kes_degree;
      pending_tag <= kes_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= store_pending | (pending_valid & ~take_pending);
    end
  end

  assign source_lambda = pending_valid ? pending_lambda : kes_lambda;
  assign source_omega = pending_valid ? pending_omega : kes_omega;
  assign source_degree = pending_valid ? pending_degree : kes_degree;
  assign source_tag = pending_valid ? pending_tag : kes_tag;

  // Step the terms by alpha^(j * C1_SYMS) each search cycle
  rdr_clk_gate u_search_gate (
    .clk        (clk),
    .enable     (start | searching),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  for (genvar j = 0; j < 7; j++) begin : g_locator_term
    localparam logic [7:0] STEP = gf_alpha_pow(j * C1_SYMS);

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        locator_terms[j] <= '0;
      end else if (start) begin
        locator_terms[j] <= source_lambda[8*j +: 8];
      end else begin
        locator_terms[j] <= gf_mul(locator_terms[j], STEP);
      end
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_evaluator_term
    localparam logic [7:0] STEP = gf_alpha_pow(j * C1_SYMS);

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        evaluator_terms[j] <= '0;
      end else if (start) begin
        evaluator_terms[j] <= source_omega[8*j +: 8];
      end else begin
        evaluator_terms[j] <= gf_mul(evaluator_terms[j], STEP);
      end
    end
  end

  // Evaluate the locator and evaluator at each lane's position
  for (genvar k = 0; k < C1_SYMS; k++) begin : g_lane
    logic [6:0][7:0] locator_products;
    logic [5:0][7:0] evaluator_products;
    logic [7:0]      odd_sum;
    logic [7:0]      even_sum;
    logic [7:0]      evaluator_sum;
    logic            position_valid;

    for (genvar j = 0; j < 7; j++) begin : g_locator
      localparam logic [7:0] POWER = gf_alpha_pow(j * (FIRST_ROOT_POWER + k));
      assign locator_products[j] = gf_mul(locator_terms[j], POWER);
    end

    for (genvar j = 0; j < 6; j++) begin : g_evaluator
      localparam logic [7:0] POWER = gf_alpha_pow(j * (FIRST_ROOT_POWER + k));
      assign evaluator_products[j] = gf_mul(evaluator_terms[j], POWER);
    end

    // Compare odd and even halves, and keep the odd half for Forney
    assign odd_sum = locator_products[1] ^ locator_products[3] ^ locator_products[5];
    assign even_sum = locator_products[0] ^ locator_products[2] ^ locator_products[4] ^ locator_products[6];

    assign evaluator_sum = evaluator_products[0]
                         ^ evaluator_products[1]
                         ^ evaluator_products[2]
                         ^ evaluator_products[3]
                         ^ evaluator_products[4]
                         ^ evaluator_products[5];

    assign lane_index[k] = base_index + 8'(k);
    assign position_valid = ~last_search_cycle | (base_index + 8'(k) < 8'(CODE_LENGTH));
    assign lane_root[k] = searching & position_valid & (odd_sum == even_sum);
    assign lane_odd[k] = odd_sum;
    assign lane_evaluator[k] = evaluator_sum;
  end

  // Give each root the next free list entry, in lane order
  always_comb begin
    logic [3:0] running;
    running = {1'b0, found};
    for (int k = 0; k < C1_SYMS; k++) begin
      lane_slot[k] = running;
      running = running + 4'(lane_root[k]);
    end
    found_sum = running;
  end

  always_comb begin
    entry_write = '0;
    entry_next = '0;
    for (int e = 0; e < MAX_ERRORS; e++) begin
      for (int k = 0; k < C1_SYMS; k++) begin
        if (lane_root[k] & (lane_slot[k] == 4'(e))) begin
          entry_write[e] = 1'b1;
          entry_next[e] = entry_next[e] | {lane_evaluator[k], lane_odd[k], lane_index[k]};
        end
      end
    end
  end

  for (genvar e = 0; e < MAX_ERRORS; e++) begin : g_entry
    logic [23:0] value;

    rdr_clk_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= entry_next[e];
      end
    end

    assign entry[e] = value;
  end

  // Search position and end of search
  assign last_search_cycle = (base_index >= 8'(CODE_LENGTH - C1_SYMS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_index <= '0;
    end else if (start) begin
      base_index <= '0;
    end else if (searching) begin
      base_index <= base_index + 8'(C1_SYMS);
    end
  end

  // Count roots, holding 7 for any number above the list size
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= '0;
    end else if (start) begin
      found <= '0;
    end else if (searching) begin
      found <= (found_sum > 4'd7) ? 3'd7 : found_sum[2:0];
    end
  end

  // Codeword result
  assign decode_ok = (degree <= 4'(MAX_ERRORS)) & ({1'b0, found} == degree);
  assign more_errors = emitting & decode_ok & (pointer < found);

  // Engine phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      emitting <= 1'b0;
    end else if (start) begin
      searching <= (source_degree <= 4'(MAX_ERRORS));
      emitting <= (source_degree > 4'(MAX_ERRORS));
    end else if (searching & last_search_cycle) begin
      searching <= 1'b0;
      emitting <= 1'b1;
    end else if (finishing) begin
      emitting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      degree <= '0;
      tag <= '0;
    end else if (start) begin
      degree <= source_degree;
      tag <= source_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (start) begin
      pointer <= '0;
    end else if (more_errors) begin
      pointer <= pointer + 3'd1;
    end
  end

  // Count the cycles spent on this codeword, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_cycles <= '0;
    end else if (start) begin
      job_cycles <= 8'd1;
    end else if ((searching | emitting) & (job_cycles != 8'hFF)) begin
      job_cycles <= job_cycles + 8'd1;
    end
  end

  // Divide the evaluator by the odd locator terms for each listed error
  always_comb begin
    emit_entry = entry[0];
    for (int e = 1; e < MAX_ERRORS; e++) begin
      if (pointer == 3'(e)) begin
        emit_entry = entry[e];
      end
    end
  end

  assign emit_inverse = INVERSE[8*emit_entry[15:8] +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_tag <= '0;
      err_index <= '0;
      err_value <= '0;
    end else begin
      err_valid <= more_errors;
      if (more_errors) begin
        err_tag <= tag;
        err_index <= emit_entry[7:0];
        err_value <= gf_mul(emit_entry[23:16], emit_inverse);
      end
    end
  end

  // Close the codeword after its last error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_done <= 1'b0;
      c1_tag <= '0;
      c1_ok <= 1'b0;
      c1_errors <= '0;
      interval <= '0;
    end else begin
      c1_done <= finishing;
      if (finishing) begin
        c1_tag <= tag;
        c1_ok <= decode_ok;
        c1_errors <= decode_ok ? {1'b0, found} : 4'd0;
        interval <= (job_cycles == 8'hFF) ? 8'hFF : job_cycles + 8'd1;
      end
    end
  end

  assign interval_valid = c1_done;

endmodule
