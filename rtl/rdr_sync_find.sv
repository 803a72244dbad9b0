// Sync search and fragment framing
module rdr_sync_find (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [43:0] in_word,
  input  logic        flush,
  output logic        fs_valid,
  output logic [5:0]  fs_index,
  output logic [31:0] fs_data,
  output logic        fs_abort,
  output logic [7:0]  fs_qual,
  output logic        sync_found,
  output logic        truncated
);

  localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;
  localparam int QUEUE_BYTES = 9;
  localparam int WINDOWS = 40;

  // Stored bytes, oldest first, with the bits of byte 0 already used
  logic [7:0] queue_data [QUEUE_BYTES];
  logic [7:0] queue_qual [QUEUE_BYTES];
  logic [3:0] queue_count;
  logic [2:0] skip;
  logic       framing;
  logic [5:0] word_count;
  logic [7:0] fragment_qual;

  logic       in_eob;
  logic [2:0] in_count;
  logic [7:0] in_qual;
  logic [31:0] in_bytes;

  logic [7:0] merged_data [QUEUE_BYTES];
  logic [7:0] merged_qual [QUEUE_BYTES];
  logic [3:0] merged_count;
  logic [71:0] merged_bits;
  logic [6:0] total_bits;
  logic [6:0] avail_bits;

  logic [WINDOWS-1:0] hit;
  logic       match;
  logic [5:0] match_start;
  logic [31:0] aligned;
  logic       word_ready;
  logic       last_word;
  logic       burst_end;
  logic       abort;
  logic [6:0] keep_from;
  logic [3:0] drop_bytes;
  logic [QUEUE_BYTES-1:0] word_mask;
  logic [QUEUE_BYTES-1:0] sync_mask;
  logic [7:0] word_qual;
  logic [7:0] sync_qual;
  logic [7:0] word_qual_total;

  // Split the FIFO word
  assign in_eob = in_word[43];
  assign in_count = in_word[42:40];
  assign in_qual = in_word[39:32];
  assign in_bytes = in_word[31:0];

  // Append the new bytes behind the stored ones
  always_comb begin
    for (int j = 0; j < QUEUE_BYTES; j++) begin
      merged_data[j] = 8'h00;
      merged_qual[j] = 8'hFF;
      if (j < 32'(queue_count)) begin
        merged_data[j] = queue_data[j];
        merged_qual[j] = queue_qual[j];
      end else begin
        for (int k = 0; k < 4; k++) begin
          if (in_valid && j == 32'(queue_count) + k && k < 32'(in_count)) begin
            merged_data[j] = in_bytes[8*k +: 8];
            merged_qual[j] = in_qual;
          end
        end
      end
    end
  end

  assign merged_count = queue_count + (in_valid ? {1'b0, in_count} : 4'd0);
  assign total_bits = {merged_count, 3'b000};
  assign avail_bits = total_bits - {4'd0, skip};

  // Form the bit stream, first bit in bit 71
  always_comb begin
    for (int j = 0; j < QUEUE_BYTES; j++) begin
      merged_bits[71 - 8*j -: 8] = merged_data[j];
    end
  end

  // Compare the sync word at every bit position not yet searched
  always_comb begin
    for (int p = 0; p < WINDOWS; p++) begin
      hit[p] = merged_bits[71 - p -: 32] == SYNC_WORD
            && p >= 32'(skip)
            && p + 32 <= 32'(total_bits);
    end
  end

  // Take the first match
  always_comb begin
    match = 1'b0;
    match_start = 6'd0;
    for (int p = WINDOWS - 1; p >= 0; p--) begin
      if (hit[p]) begin
        match = 1'b1;
        match_start = 6'(p);
      end
    end
  end

  // Extract the next fragment word at the bit alignment
  assign aligned = merged_bits[7'd71 - {4'd0, skip} -: 32];
  assign word_ready = framing && avail_bits >= 7'd32;
  assign last_word = word_ready && word_count == 6'd36;

  // End the burst or drop everything on a FIFO reset
  assign burst_end = in_valid && in_eob;
  assign abort = flush ? framing : (burst_end && ((framing && !last_word) || (!framing && match)));

  // Lowest quality of the bytes under the word and under the sync
  always_comb begin
    for (int j = 0; j < QUEUE_BYTES; j++) begin
      word_mask[j] = 8*j < 32'(skip) + 32;
      sync_mask[j] = 8*j + 8 > 32'(match_start) && 8*j < 32'(match_start) + 32;
    end
  end

  always_comb begin
    word_qual = 8'hFF;
    sync_qual = 8'hFF;
    for (int j = 0; j < QUEUE_BYTES; j++) begin
      if (word_mask[j] && merged_qual[j] < word_qual) begin
        word_qual = merged_qual[j];
      end
      if (sync_mask[j] && merged_qual[j] < sync_qual) begin
        sync_qual = merged_qual[j];
      end
    end
  end

  assign word_qual_total = word_qual < fragment_qual ? word_qual : fragment_qual;

  // Keep the bits not used: after a word, after a sync, or the last 31 bits
  always_comb begin
    if (framing) begin
      keep_from = word_ready ? {4'd0, skip} + 7'd32 : {4'd0, skip};
    end else if (match) begin
      keep_from = {1'b0, match_start} + 7'd32;
    end else if (total_bits > {4'd0, skip} + 7'd31) begin
      keep_from = total_bits - 7'd31;
    end else begin
      keep_from = {4'd0, skip};
    end
  end

  assign drop_bytes = keep_from[6:3];

  // Shift the stored bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < QUEUE_BYTES; j++) begin
        queue_data[j] <= 8'h00;
        queue_qual[j] <= 8'h00;
      end
      queue_count <= 4'd0;
      skip <= 3'd0;
    end else if (flush || burst_end) begin
      queue_count <= 4'd0;
      skip <= 3'd0;
    end else begin
      for (int j = 0; j < QUEUE_BYTES; j++) begin
        queue_data[j] <= 8'h00;
        queue_qual[j] <= 8'hFF;
        for (int d = 0; d < QUEUE_BYTES; d++) begin
          if (32'(drop_bytes) == d && j + d < QUEUE_BYTES) begin
            queue_data[j] <= merged_data[j + d];
            queue_qual[j] <= merged_qual[j + d];
          end
        end
      end
      queue_count <= merged_count - drop_bytes;
      skip <= keep_from[2:0];
    end
  end

  // Frame the 37 words after a sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 1'b0;
      word_count <= 6'd0;
      fragment_qual <= 8'hFF;
    end else if (flush || burst_end) begin
      framing <= 1'b0;
      word_count <= 6'd0;
    end else if (framing) begin
      if (word_ready) begin
        word_count <= word_count + 6'd1;
        fragment_qual <= word_qual_total;
        framing <= !last_word;
      end
    end else if (match) begin
      framing <= 1'b1;
      word_count <= 6'd0;
      fragment_qual <= sync_qual;
    end
  end

  // Register the fragment stream and the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_valid <= 1'b0;
      fs_index <= 6'd0;
      fs_data <= 32'h0000_0000;
      fs_qual <= 8'h00;
      fs_abort <= 1'b0;
      sync_found <= 1'b0;
      truncated <= 1'b0;
    end else begin
      fs_valid <= word_ready && !abort && !flush;
      fs_abort <= abort;
      sync_found <= match && !framing && !flush;
      truncated <= abort;
      if (word_ready) begin
        fs_index <= word_count;
        fs_data <= {aligned[7:0], aligned[15:8], aligned[23:16], aligned[31:24]};
        fs_qual <= word_qual_total;
      end
    end
  end

endmodule
