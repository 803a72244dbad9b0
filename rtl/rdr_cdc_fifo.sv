// Read channel to clk_div4 FIFO
module rdr_cdc_fifo #(
  parameter int WIDTH = 44
) (
  input  logic             w_clk,
  input  logic             w_rst_n,
  input  logic             w_other_rst_n,
  input  logic             w_valid,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_open,
  input  logic             r_clk,
  input  logic             r_rst_n,
  input  logic             r_other_rst_n,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  output logic             r_blocked
);

  logic [WIDTH-1:0] memory [8];

  logic       w_reset_seen;
  logic       w_request_seen;
  logic       w_pending;
  logic       w_ack;
  logic       w_blocked;
  logic       w_push;
  logic       w_full;
  logic [3:0] w_ptr_bin;
  logic [3:0] w_ptr_bin_next;
  logic [3:0] w_ptr_gray;
  logic [3:0] w_rptr_gray;

  logic       r_reset_seen;
  logic       r_ack_seen;
  logic       r_pending;
  logic       r_request;
  logic       r_pop;
  logic       r_empty;
  logic [3:0] r_ptr_bin;
  logic [3:0] r_ptr_bin_next;
  logic [3:0] r_ptr_gray;
  logic [3:0] r_wptr_gray;

  // A reset of either side empties the FIFO by a four-phase handshake.
  // The read side raises r_request and blocks; the write side blocks, clears
  // its pointer and answers with w_ack; the read side then clears its own
  // pointer and releases r_request; the write side opens when it sees the
  // release. Each pointer is cleared only on its own clock while the other
  // side is blocked, so no side ever samples a pointer that jumps by more
  // than one Gray step.

  // Write side handshake. The own reset holds w_pending, so only the other
  // domain's reset enters the logic.
  assign w_reset_seen = !w_other_rst_n;

  rdr_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (w_clk),
    .rst_n(w_rst_n),
    .d    (r_request),
    .q    (w_request_seen)
  );

  always_ff @(posedge w_clk or negedge w_rst_n) begin
    if (!w_rst_n) begin
      w_pending <= 1'b1;
      w_ack <= 1'b0;
    end else begin
      if (w_reset_seen) begin
        w_pending <= 1'b1;
      end else if (w_request_seen) begin
        w_pending <= 1'b0;
      end
      w_ack <= w_request_seen && !w_reset_seen;
    end
  end

  assign w_blocked = w_reset_seen || w_pending || w_request_seen;
  assign w_open = !w_blocked;

  // Write pointer, cleared on w_clk only
  rdr_sync #(
    .WIDTH(4)
  ) u_rptr_sync (
    .clk  (w_clk),
    .rst_n(w_rst_n),
    .d    (r_ptr_gray),
    .q    (w_rptr_gray)
  );

  assign w_full = w_ptr_gray == {~w_rptr_gray[3:2], w_rptr_gray[1:0]};
  assign w_push = w_valid && !w_blocked && !w_full;
  assign w_ptr_bin_next = w_ptr_bin + 4'd1;

  always_ff @(posedge w_clk) begin
    if (w_request_seen) begin
      w_ptr_bin <= 4'd0;
      w_ptr_gray <= 4'd0;
    end else if (w_push) begin
      w_ptr_bin <= w_ptr_bin_next;
      w_ptr_gray <= w_ptr_bin_next ^ (w_ptr_bin_next >> 1);
    end
  end

  // Store the word
  always_ff @(posedge w_clk) begin
    if (w_push) begin
      memory[w_ptr_bin[2:0]] <= w_data;
    end
  end

  // Read side handshake
  assign r_reset_seen = !r_other_rst_n;

  rdr_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (r_clk),
    .rst_n(r_rst_n),
    .d    (w_ack),
    .q    (r_ack_seen)
  );

  // Raise a new request only after the previous acknowledge has fallen
  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      r_pending <= 1'b1;
      r_request <= 1'b1;
    end else begin
      if (r_reset_seen) begin
        r_pending <= 1'b1;
      end else if (r_request) begin
        r_pending <= 1'b0;
      end
      if (r_request) begin
        r_request <= !(r_ack_seen && !r_reset_seen);
      end else begin
        r_request <= (r_pending || r_reset_seen) && !r_ack_seen;
      end
    end
  end

  assign r_blocked = r_request || r_pending || r_reset_seen;

  // Read pointer, cleared on r_clk only
  rdr_sync #(
    .WIDTH(4)
  ) u_wptr_sync (
    .clk  (r_clk),
    .rst_n(r_rst_n),
    .d    (w_ptr_gray),
    .q    (r_wptr_gray)
  );

  assign r_empty = r_ptr_gray == r_wptr_gray;
  assign r_pop = !r_blocked && !r_empty;
  assign r_ptr_bin_next = r_ptr_bin + 4'd1;

  always_ff @(posedge r_clk) begin
    if (r_request && r_ack_seen) begin
      r_ptr_bin <= 4'd0;
      r_ptr_gray <= 4'd0;
    end else if (r_pop) begin
      r_ptr_bin <= r_ptr_bin_next;
      r_ptr_gray <= r_ptr_bin_next ^ (r_ptr_bin_next >> 1);
    end
  end

  // Register the word read
  always_ff @(posedge r_clk or negedge r_rst_n) begin
    if (!r_rst_n) begin
      r_valid <= 1'b0;
      r_data <= '0;
    end else begin
      r_valid <= r_pop;
      if (r_pop) begin
        r_data <= memory[r_ptr_bin[2:0]];
      end
    end
  end

endmodule
