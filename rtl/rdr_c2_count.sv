// C2 erasure count
module rdr_c2_count (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] good_map,
  output logic         valid,
  output logic [7:0]   erasures
);

  logic       running;
  logic [3:0] chunk;
  logic       chunk_valid;
  logic       chunk_last;
  logic [3:0] chunk_count;
  logic [3:0] chunk_count_next;
  logic [7:0] chunk_erased;

  // Count the erased blocks of one 8-block chunk
  // Eight blocks a cycle keep the count short enough for the core clock.
  assign chunk_erased = ~good_map[8*chunk +: 8];

  always_comb begin
    chunk_count_next = 4'd0;
    for (int i = 0; i < 8; i++) begin
      chunk_count_next = chunk_count_next + {3'd0, chunk_erased[i]};
    end
  end

  // Step through the sixteen chunks, then add up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      chunk <= 4'd0;
      chunk_valid <= 1'b0;
      chunk_last <= 1'b0;
      chunk_count <= 4'd0;
      erasures <= 8'd0;
      valid <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        chunk <= 4'd0;
      end else if (running) begin
        chunk <= chunk + 4'd1;
        if (chunk == 4'd15) begin
          running <= 1'b0;
        end
      end
      chunk_valid <= running && !start;
      chunk_last <= running && !start && chunk == 4'd15;
      chunk_count <= chunk_count_next;
      if (start) begin
        erasures <= 8'd0;
      end else if (chunk_valid) begin
        erasures <= erasures + {4'd0, chunk_count};
      end
      valid <= chunk_last;
    end
  end

endmodule
