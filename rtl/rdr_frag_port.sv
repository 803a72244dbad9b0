// Fragment port to the top
module rdr_frag_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       slot_ready,
  input  logic [7:0][15:0] slot_frame,
  input  logic [7:0][6:0]  slot_block,
  input  logic [7:0][7:0]  slot_rank,
  input  logic [7:0][7:0]  slot_older,
  input  logic [15:0]      open_frame,
  input  logic             open_valid,
  input  logic             frag_take,
  input  logic             frag_drop,
  output logic             frag_offer,
  output logic [15:0]      frag_frame,
  output logic [6:0]       frag_block,
  output logic [7:0]       frag_rank,
  output logic [31:0]      frag_data,
  output logic             frag_valid,
  output logic             frag_last,
  output logic             st_wait,
  output logic [15:0]      st_wait_frame,
  output logic             free_valid,
  output logic [2:0]       free_slot,
  output logic             b_read,
  output logic [7:0]       b_addr,
  input  logic [31:0]      b_data
);

  typedef enum logic [1:0] {
    IDLE,
    OFFER,
    STREAM,
    DRAIN
  } state_t;

  state_t           state;
  logic [2:0]       offer_slot;
  logic             read_stage;
  logic             last_stage;
  logic             free_now;
  logic             free_second;

  logic [15:0]      open_frame_q;
  logic             open_valid_q;
  logic [7:0][15:0] distance;
  logic [7:0]       near;
  logic [7:0]       freeing;
  logic [7:0]       offerable;
  logic             any_offerable;
  logic [2:0]       offer_choice;

  logic [7:0]       wait_mask;
  logic [7:0][15:0] wait_distance;
  logic             wait_by_distance;
  logic [2:0]       wait_oldest;
  logic [3:0]       level1_valid;
  logic [3:0][15:0] level1_key;
  logic [3:0][2:0]  level1_index;
  logic [1:0]       level2_valid;
  logic [1:0][15:0] level2_key;
  logic [1:0][2:0]  level2_index;
  logic [2:0]       wait_nearest;
  logic [2:0]       wait_choice;

  // Register the open frame at the partition's edge
  // The frame distance subtractors follow, so the top's wire and the
  // subtractors do not share one clk_div2 period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_frame_q <= '0;
      open_valid_q <= 1'b0;
    end else begin
      open_frame_q <= open_frame;
      open_valid_q <= open_valid;
    end
  end

  // Offer a slot of the next frame, the one after, or an older frame
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      distance[s] = slot_frame[s] - open_frame_q;
      near[s] = distance[s] == 16'd0 || distance[s] == 16'd1 || distance[s][15];
      freeing[s] = free_valid && free_slot == 3'(s);
      offerable[s] = slot_ready[s] && !freeing[s] && open_valid_q && near[s];
    end
  end

  // Pick the offerable slot that became ready first
  always_comb begin
    any_offerable = |offerable;
    offer_choice = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (offerable[s] && (offerable & slot_older[s]) == 8'h00) begin
        offer_choice = 3'(s);
      end
    end
  end

  // Offer, stream and free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      offer_slot <= 3'd0;
      frag_offer <= 1'b0;
      frag_frame <= 16'h0000;
      frag_block <= 7'd0;
      frag_rank <= 8'h00;
      b_read <= 1'b0;
      b_addr <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          if (any_offerable) begin
            state <= OFFER;
            offer_slot <= offer_choice;
            frag_offer <= 1'b1;
            frag_frame <= slot_frame[offer_choice];
            frag_block <= slot_block[offer_choice];
            frag_rank <= slot_rank[offer_choice];
          end
        end
        OFFER: begin
          if (frag_take) begin
            state <= STREAM;
            frag_offer <= 1'b0;
            b_read <= 1'b1;
            b_addr <= {offer_slot, 5'd0};
          end else if (frag_drop) begin
            state <= IDLE;
            frag_offer <= 1'b0;
          end
        end
        STREAM: begin
          if (b_addr[4:0] == 5'd31) begin
            state <= DRAIN;
            b_read <= 1'b0;
          end else begin
            b_addr <= b_addr + 8'd1;
          end
        end
        DRAIN: begin
          if (frag_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Free the slot after a drop or the last word. The request is held for
  // two cycles so that clk_div4 samples it exactly once.
  assign free_now = (state == OFFER && frag_drop) || (state == DRAIN && frag_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_second <= 1'b0;
      free_valid <= 1'b0;
      free_slot <= 3'd0;
    end else begin
      free_second <= free_now;
      free_valid <= free_now || free_second;
      if (free_now) begin
        free_slot <= offer_slot;
      end
    end
  end

  // Capture the SRAM output in the port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      last_stage <= 1'b0;
      frag_valid <= 1'b0;
      frag_last <= 1'b0;
      frag_data <= 32'h0000_0000;
    end else begin
      read_stage <= b_read;
      last_stage <= b_read && b_addr[4:0] == 5'd31;
      frag_valid <= read_stage;
      frag_last <= last_stage;
      frag_data <= b_data;
    end
  end

  // Register the waiting slots and their distance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_mask <= 8'h00;
      wait_distance <= '0;
      wait_by_distance <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        wait_mask[s] <= slot_ready[s] && !freeing[s] && !(open_valid_q && near[s]) && !(state != IDLE && offer_slot == 3'(s));
      end
      wait_distance <= distance;
      wait_by_distance <= open_valid_q;
    end
  end

  // Find the waiting slot with the smallest distance
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (wait_mask[2*i] && (!wait_mask[2*i+1] || wait_distance[2*i] <= wait_distance[2*i+1])) begin
        level1_key[i] = wait_distance[2*i];
        level1_index[i] = 3'(2*i);
      end else begin
        level1_key[i] = wait_distance[2*i+1];
        level1_index[i] = 3'(2*i+1);
      end
      level1_valid[i] = wait_mask[2*i] || wait_mask[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      if (level1_valid[2*i] && (!level1_valid[2*i+1] || level1_key[2*i] <= level1_key[2*i+1])) begin
        level2_key[i] = level1_key[2*i];
        level2_index[i] = level1_index[2*i];
      end else begin
        level2_key[i] = level1_key[2*i+1];
        level2_index[i] = level1_index[2*i+1];
      end
      level2_valid[i] = level1_valid[2*i] || level1_valid[2*i+1];
    end
    if (level2_valid[0] && (!level2_valid[1] || level2_key[0] <= level2_key[1])) begin
      wait_nearest = level2_index[0];
    end else begin
      wait_nearest = level2_index[1];
    end
  end

  // Find the waiting slot that became ready first
  always_comb begin
    wait_oldest = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (wait_mask[s] && (wait_mask & slot_older[s]) == 8'h00) begin
        wait_oldest = 3'(s);
      end
    end
  end

  assign wait_choice = wait_by_distance ? wait_nearest : wait_oldest;

  // Report the oldest waiting frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wait <= 1'b0;
      st_wait_frame <= 16'h0000;
    end else begin
      st_wait <= |wait_mask;
      st_wait_frame <= slot_frame[wait_choice];
    end
  end

endmodule
