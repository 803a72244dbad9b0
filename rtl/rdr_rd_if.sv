// Read channel interface
module rdr_rd_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  rd_data,
  input  logic        rd_valid,
  input  logic [7:0]  rd_qual,
  input  logic        enable,
  input  logic        open,
  output logic        push_valid,
  output logic [43:0] push_word
);

  logic [7:0]  data_q;
  logic        valid_q;
  logic [7:0]  qual_q;
  logic        accept;
  logic [1:0]  fill;
  logic [23:0] pack_bytes;
  logic [7:0]  pack_qual;
  logic [7:0]  pack_qual_next;
  logic        held_valid;
  logic [31:0] held_bytes;
  logic [7:0]  held_qual;
  logic [1:0]  idle;
  logic        burst_end;

  // Register the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 8'h00;
      valid_q <= 1'b0;
      qual_q <= 8'h00;
    end else begin
      data_q <= rd_data;
      valid_q <= rd_valid;
      qual_q <= rd_qual;
    end
  end

  // Take a byte only while enabled and the FIFO is open
  assign accept = valid_q && enable && open;

  // Lowest quality of the word being packed
  assign pack_qual_next = (fill == 2'd0 || qual_q < pack_qual) ? qual_q : pack_qual;

  // The burst ends in the third cycle without a byte
  assign burst_end = !accept && idle == 2'd2;

  // Pack bytes in fours from the start of the burst. A full word is held
  // until the next byte arrives or the burst ends, so that the last word of
  // every burst, full or not, carries the end-of-burst flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      pack_bytes <= 24'h000000;
      pack_qual <= 8'h00;
      held_valid <= 1'b0;
      held_bytes <= 32'h0000_0000;
      held_qual <= 8'h00;
      idle <= 2'd3;
      push_valid <= 1'b0;
      push_word <= 44'h0;
    end else if (!open) begin
      fill <= 2'd0;
      held_valid <= 1'b0;
      idle <= 2'd3;
      push_valid <= 1'b0;
    end else if (accept) begin
      idle <= 2'd0;
      fill <= fill + 2'd1;
      pack_qual <= pack_qual_next;
      case (fill)
        2'd0: pack_bytes[7:0] <= data_q;
        2'd1: pack_bytes[15:8] <= data_q;
        2'd2: pack_bytes[23:16] <= data_q;
        default: pack_bytes <= pack_bytes;
      endcase
      if (fill == 2'd3) begin
        held_valid <= 1'b1;
        held_bytes <= {data_q, pack_bytes};
        held_qual <= pack_qual_next;
      end else begin
        held_valid <= 1'b0;
      end
      push_valid <= held_valid;
      push_word <= {1'b0, 3'd4, held_qual, held_bytes};
    end else begin
      if (idle != 2'd3) begin
        idle <= idle + 2'd1;
      end
      if (burst_end && held_valid) begin
        push_valid <= 1'b1;
        push_word <= {1'b1, 3'd4, held_qual, held_bytes};
      end else if (burst_end && fill != 2'd0) begin
        push_valid <= 1'b1;
        push_word <= {1'b1, 1'b0, fill, pack_qual, 8'h00, pack_bytes};
      end else begin
        push_valid <= 1'b0;
      end
      if (burst_end) begin
        held_valid <= 1'b0;
        fill <= 2'd0;
      end
    end
  end

endmodule
