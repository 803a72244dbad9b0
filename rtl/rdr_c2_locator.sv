// C2 erasure locator and Forney coefficients
module rdr_c2_locator
  import rdr_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         setup_start,
  input  logic         group_start,
  input  logic [127:0] good_map,
  output logic         ready,
  output logic [31:0]  coef,
  output logic [3:0]   coef_index,
  output logic         coef_first,
  output logic         coef_valid,
  output logic         round_done,
  output logic [127:0] block_list
);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    SCAN,
    LAMBDA,
    PRODUCT,
    INVERSE,
    READY
  } state_t;

  localparam logic [7:0] ALPHA_127 = gf_alpha_pow(127);
  localparam logic [7:0] ALPHA_INVERSE = gf_alpha_pow(254);

  state_t     state;
  logic [7:0] count;
  logic [1:0] round;
  logic       gen_valid;
  logic [3:0] gen_index;

  logic [7:0] location [16];
  logic [7:0] block    [16];
  logic [7:0] lambda   [16];
  logic [7:0] scale    [16];
  logic [7:0] power;
  logic [7:0] work     [4];
  logic [7:0] square   [4];

  logic       clk_list;
  logic       clk_lambda;
  logic       clk_scale;
  logic       clk_work;
  logic       list_enable;
  logic       lambda_enable;
  logic       scale_enable;
  logic       work_enable;

  logic       erased;
  logic [7:0] factor_location;
  logic [7:0] lambda_top;
  logic [7:0] lambda_next;
  logic [7:0] point        [4];
  logic [7:0] point_scale  [4];
  logic [7:0] operand_a    [4];
  logic [7:0] operand_b    [4];
  logic [7:0] product      [4];
  logic [7:0] work_next    [4];
  logic [7:0] square_next  [4];
  logic [7:0] coef_next    [4];

  // Pick the current block and list entries
  assign erased = !good_map[count[6:0]];
  assign factor_location = location[count[7:4]];
  assign lambda_top = gf_mul(lambda[14], factor_location);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      point[p] = location[{round, 2'(p)}];
      point_scale[p] = scale[{round, 2'(p)}];
      square_next[p] = gf_mul(square[p], square[p]);
    end
  end

  // Multiply by each factor (1 + X x) in turn, one coefficient a cycle
  always_comb begin
    lambda_next = lambda[15];
    if (count[3:0] != 4'd15) begin
      lambda_next = lambda[15] ^ lambda_top;
    end
    if (state == FLUSH) begin
      lambda_next = (count[3:0] == 4'd15) ? 8'h01 : 8'h00;
    end
  end

  // Select the multiplier operands of each point
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      operand_a[p] = work[p];
      operand_b[p] = point[p];
      if (state == PRODUCT) begin
        operand_b[p] = point[p] ^ location[count[3:0]];
        if (count[3:0] == {round, 2'(p)}) begin
          operand_b[p] = 8'h01;
        end
      end
      if (state == INVERSE) begin
        operand_b[p] = square_next[p];
      end
      product[p] = gf_mul(operand_a[p], operand_b[p]);
    end
  end

  // Update the product, inverse and generator registers
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      work_next[p] = product[p];
      if (state == LAMBDA) begin
        work_next[p] = 8'h01;
      end
      if (state == INVERSE && (count == 8'd0 || count == 8'd8)) begin
        work_next[p] = 8'h01;
      end
      if (state == READY) begin
        work_next[p] = lambda[gen_index + 4'd1] ^ product[p];
        if (!gen_valid || gen_index == 4'd15) begin
          work_next[p] = 8'h01;
        end
      end
      coef_next[p] = gf_mul(work[p], point_scale[p]);
    end
  end

  // Gate the register groups
  assign list_enable = (state == FLUSH) || (state == SCAN && erased);
  assign lambda_enable = (state == FLUSH) || (state == LAMBDA);
  assign scale_enable = (state == INVERSE) && (count == 8'd8);
  assign work_enable = (state != IDLE) && (state != READY || gen_valid || group_start || coef_valid);

  rdr_clk_gate u_gate_list (
    .clk        (clk),
    .enable     (list_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_list)
  );

  rdr_clk_gate u_gate_lambda (
    .clk        (clk),
    .enable     (lambda_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_lambda)
  );

  rdr_clk_gate u_gate_scale (
    .clk        (clk),
    .enable     (scale_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_scale)
  );

  rdr_clk_gate u_gate_work (
    .clk        (clk),
    .enable     (work_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_work)
  );

  // Push erased blocks, in block order, at the top of the lists
  always_ff @(posedge clk_list or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        location[i] <= 8'h00;
        block[i] <= 8'h00;
      end
    end else begin
      for (int i = 0; i < 15; i++) begin
        location[i] <= location[i+1];
        block[i] <= block[i+1];
      end
      if (state == FLUSH) begin
        location[15] <= 8'h00;
        block[15] <= 8'h00;
      end else begin
        location[15] <= power;
        block[15] <= {1'b1, count[6:0]};
      end
    end
  end

  // Rotate the locator coefficients
  always_ff @(posedge clk_lambda or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        lambda[i] <= 8'h00;
      end
    end else begin
      lambda[0] <= lambda_next;
      for (int i = 1; i < 16; i++) begin
        lambda[i] <= lambda[i-1];
      end
    end
  end

  // Shift in the inverted denominators of four points
  always_ff @(posedge clk_scale or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        scale[i] <= 8'h00;
      end
    end else begin
      for (int i = 0; i < 12; i++) begin
        scale[i] <= scale[i+4];
      end
      for (int p = 0; p < 4; p++) begin
        scale[12+p] <= work[p];
      end
    end
  end

  // Step the datapath registers
  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      power <= 8'h00;
      for (int p = 0; p < 4; p++) begin
        work[p] <= 8'h00;
        square[p] <= 8'h00;
        coef[8*p +: 8] <= 8'h00;
      end
    end else begin
      if (state == FLUSH) begin
        power <= ALPHA_127;
      end else begin
        power <= gf_mul(power, ALPHA_INVERSE);
      end
      for (int p = 0; p < 4; p++) begin
        work[p] <= work_next[p];
        coef[8*p +: 8] <= coef_next[p];
        if (count == 8'd0) begin
          square[p] <= work[p];
        end else begin
          square[p] <= square_next[p];
        end
      end
    end
  end

  // Sequence the frame setup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 8'd0;
      round <= 2'd0;
    end else begin
      case (state)
        IDLE, READY: begin
          if (setup_start) begin
            state <= FLUSH;
            count <= 8'd0;
          end
          if (gen_valid && gen_index == 4'd15) begin
            round <= round + 2'd1;
          end
          if (group_start) begin
            round <= 2'd0;
          end
        end
        FLUSH: begin
          count <= count + 8'd1;
          if (count == 8'd15) begin
            state <= SCAN;
            count <= 8'd0;
          end
        end
        SCAN: begin
          count <= count + 8'd1;
          if (count == 8'd127) begin
            state <= LAMBDA;
            count <= 8'd0;
          end
        end
        LAMBDA: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= PRODUCT;
            round <= 2'd0;
          end
        end
        PRODUCT: begin
          count <= count + 8'd1;
          if (count == 8'd15) begin
            state <= INVERSE;
            count <= 8'd0;
          end
        end
        INVERSE: begin
          count <= count + 8'd1;
          if (count == 8'd8) begin
            count <= 8'd0;
            round <= round + 2'd1;
            if (round == 2'd3) begin
              state <= READY;
            end else begin
              state <= PRODUCT;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Run four rounds of four points for each column group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
      gen_index <= 4'd0;
      coef_valid <= 1'b0;
      coef_index <= 4'd0;
      coef_first <= 1'b0;
      round_done <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (group_start) begin
        gen_valid <= 1'b1;
        gen_index <= 4'd0;
      end else if (gen_valid) begin
        gen_index <= gen_index + 4'd1;
        if (gen_index == 4'd15 && round == 2'd3) begin
          gen_valid <= 1'b0;
        end
      end
      coef_valid <= gen_valid;
      coef_index <= gen_index;
      coef_first <= gen_index == 4'd0;
      round_done <= coef_valid && coef_index == 4'd15;
      ready <= (state == READY) && !setup_start && !group_start && !gen_valid && !coef_valid;
    end
  end

  // Present the erased blocks to the write side
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      block_list[8*i +: 8] = block[i];
    end
  end

endmodule
