// Frame output
module rdr_frame_out (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         send_start,
  input  logic         send_slot,
  input  logic [15:0]  send_frame,
  input  logic [7:0]   send_erasures,
  input  logic         send_uncorr,
  input  logic [127:0] send_good_map,
  output logic         send_done,
  output logic         rd_en,
  output logic [2:0]   rd_bank,
  output logic [8:0]   rd_addr,
  input  logic [63:0]  bank_out_chain,
  output logic [63:0]  fr_data,
  output logic         fr_valid,
  input  logic         fr_ready,
  output logic         fr_sof,
  output logic         fr_eof,
  output logic [15:0]  fr_frame,
  output logic [7:0]   fr_erasures,
  output logic         fr_uncorr,
  output logic         ev_frame_sent,
  output logic [15:0]  sent_frame,
  output logic [7:0]   sent_erasures,
  output logic         sent_uncorr
);

  localparam logic [10:0] LAST_WORD = 11'd1791;

  // Read requests
  logic        reading;
  logic        slot;
  logic [10:0] word_count;
  logic [6:0]  block;
  logic        zero;
  logic        issue;
  logic [2:0]  stored;
  logic [2:0]  in_flight;

  // Read pipeline
  logic        p1_valid;
  logic        p1_sof;
  logic        p1_eof;
  logic        p2_valid;
  logic        p2_sof;
  logic        p2_eof;
  logic [63:0] arrival;

  // Skid buffer
  logic [65:0] skid [3];
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [1:0]  skid_count;
  logic        out_free;
  logic        skid_push;
  logic        skid_pop;

  // Keep the frame's sideband on the port while it is sent
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      fr_frame <= '0;
      fr_erasures <= '0;
      fr_uncorr <= 1'b0;
    end else if (send_start) begin
      slot <= send_slot;
      fr_frame <= send_frame;
      fr_erasures <= send_erasures;
      fr_uncorr <= send_uncorr;
    end
  end

  // Read ahead while the skid buffer has room for every read in flight
  assign block = word_count[10:4];
  assign zero = fr_uncorr && !send_good_map[block];
  assign stored = {2'b00, fr_valid} + {1'b0, skid_count};
  assign in_flight = {2'b00, p1_valid} + {2'b00, p2_valid};
  assign issue = reading && ((stored + in_flight) < 3'd4);

  assign rd_en = issue && !zero;
  assign rd_bank = {slot, block[1:0]};
  assign rd_addr = {block[6:2], word_count[3:0]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      word_count <= '0;
    end else if (send_start) begin
      reading <= 1'b1;
      word_count <= '0;
    end else if (issue) begin
      word_count <= word_count + 11'd1;
      if (word_count == LAST_WORD) begin
        reading <= 1'b0;
      end
    end
  end

  // Follow each request through the bank latency
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_sof <= 1'b0;
      p1_eof <= 1'b0;
      p2_valid <= 1'b0;
      p2_sof <= 1'b0;
      p2_eof <= 1'b0;
    end else begin
      p1_valid <= issue;
      p1_sof <= (word_count == 11'd0);
      p1_eof <= (word_count == LAST_WORD);
      p2_valid <= p1_valid;
      p2_sof <= p1_sof;
      p2_eof <= p1_eof;
    end
  end

  // Take the word from its bank, or zero for an erased block
  // Each bank adds its read word to the chain of bank ports only for this
  // unit's own reads, and an erased block is never read, so the chain's
  // word is the word read.
  assign arrival = bank_out_chain;

  // Fill the output register from the skid buffer first
  assign out_free = !fr_valid || fr_ready;
  assign skid_pop = out_free && (skid_count != 2'd0);
  assign skid_push = p2_valid && !(out_free && (skid_count == 2'd0));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_data <= '0;
      fr_sof <= 1'b0;
      fr_eof <= 1'b0;
    end else if (out_free) begin
      if (skid_count != 2'd0) begin
        fr_valid <= 1'b1;
        {fr_eof, fr_sof, fr_data} <= skid[skid_read];
      end else begin
        fr_valid <= p2_valid;
        {fr_eof, fr_sof, fr_data} <= {p2_eof, p2_sof, arrival};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        skid[i] <= '0;
      end
    end else if (skid_push) begin
      skid[skid_write] <= {p2_eof, p2_sof, arrival};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // Report the frame when its last word is accepted
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame_sent <= 1'b0;
    end else begin
      ev_frame_sent <= fr_valid && fr_ready && fr_eof;
    end
  end

  assign send_done = ev_frame_sent;
  assign sent_frame = fr_frame;
  assign sent_erasures = fr_erasures;
  assign sent_uncorr = fr_uncorr;

endmodule
