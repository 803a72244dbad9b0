// Header check
module rdr_hdr_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fs_valid,
  input  logic [5:0]  fs_index,
  input  logic [31:0] fs_data,
  input  logic [15:0] track_base,
  input  logic [15:0] track_span,
  output logic        hdr_valid,
  output logic        hdr_ok,
  output logic [15:0] hdr_frame,
  output logic [6:0]  hdr_block,
  output logic        crc_error,
  output logic        range_error
);

  logic [15:0] crc_first;
  logic [15:0] track;
  logic [15:0] crc_value;
  logic [15:0] crc_sent;
  logic [7:0]  block;
  logic [15:0] track_offset;
  logic        crc_match;
  logic        in_range;

  // Shift one byte through CRC-16/CCITT, polynomial 0x1021
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    end
    return value;
  endfunction

  // Take the track, the frame and four bytes of CRC from word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_first <= 16'h0000;
      track <= 16'h0000;
      hdr_frame <= 16'h0000;
    end else if (fs_valid && fs_index == 6'd0) begin
      crc_first <= crc_byte(crc_byte(crc_byte(crc_byte(16'hFFFF, fs_data[7:0]), fs_data[15:8]), fs_data[23:16]), fs_data[31:24]);
      track <= {fs_data[7:0], fs_data[15:8]};
      hdr_frame <= {fs_data[23:16], fs_data[31:24]};
    end
  end

  // Finish the CRC over block and flags in word 1
  assign crc_value = crc_byte(crc_byte(crc_first, fs_data[7:0]), fs_data[15:8]);
  assign crc_sent = {fs_data[23:16], fs_data[31:24]};
  assign crc_match = crc_value == crc_sent;
  assign block = fs_data[7:0];
  assign track_offset = track - track_base;
  assign in_range = !block[7] && track_offset <= track_span;

  // Report the header one cycle after word 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_ok <= 1'b0;
      hdr_block <= 7'd0;
      crc_error <= 1'b0;
      range_error <= 1'b0;
    end else begin
      hdr_valid <= fs_valid && fs_index == 6'd1;
      hdr_ok <= crc_match && in_range;
      hdr_block <= block[6:0];
      crc_error <= fs_valid && fs_index == 6'd1 && !crc_match;
      range_error <= fs_valid && fs_index == 6'd1 && crc_match && !in_range;
    end
  end

endmodule
