// Bank port
module rdr_bank_port #(
  parameter int BANK = 0
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [3:0]   lane_valid,
  input  logic [11:0]  lane_bank,
  input  logic [35:0]  lane_row,
  input  logic [255:0] lane_data,
  input  logic [3:0]   lane_cancel,
  output logic [3:0]   lane_grant,
  input  logic         c2_wr_en,
  input  logic [2:0]   c2_wr_bank,
  input  logic [8:0]   c2_wr_addr,
  input  logic [63:0]  c2_wr_data,
  input  logic         c2_rd_en,
  input  logic [2:0]   c2_rd_bank,
  input  logic [8:0]   c2_rd_addr,
  input  logic         out_rd_en,
  input  logic [2:0]   out_rd_bank,
  input  logic [8:0]   out_rd_addr,
  input  logic [63:0]  c2_chain_in,
  output logic [63:0]  c2_chain_out,
  input  logic [63:0]  out_chain_in,
  output logic [63:0]  out_chain_out
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  logic [3:0]  request;
  logic [3:0]  grant_now;
  logic [3:0]  rotated;
  logic [3:0]  rotated_grant;
  logic [1:0]  pointer;
  logic [1:0]  grant_offset;
  logic        lane_write;
  logic        lane_cancelled;
  logic [8:0]  lane_addr;
  logic [63:0] lane_word;
  logic        c2_write;
  logic        c2_read;
  logic        out_read;
  logic        write_valid;
  logic [3:0]  write_lane;
  logic [8:0]  write_addr;
  logic [63:0] write_word;
  logic        write_cancelled;
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [8:0]  sram_addr;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic [63:0] read_word;
  logic        c2_read_pending;
  logic        c2_read_taken;
  logic        out_read_pending;
  logic        out_read_taken;

  // Find the lanes that target this bank
  // A lane learns of its grant a cycle later and still shows the same word
  // then, so the lane granted last cycle is left out.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      request[h] = lane_valid[h] && (lane_bank[3*h +: 3] == BANK_INDEX) && !lane_grant[h];
    end
  end

  // Grant one lane by round robin from the pointer
  always_comb begin
    rotated = (request >> pointer) | (request << (3'd4 - {1'b0, pointer}));
    rotated_grant = rotated & ~(rotated - 4'd1);
    grant_now = (rotated_grant << pointer) | (rotated_grant >> (3'd4 - {1'b0, pointer}));
  end

  // Tell the lanes of their grant a cycle later
  // The grant does not travel back across the die in the cycle it is made.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_grant <= 4'd0;
    end else begin
      lane_grant <= grant_now;
    end
  end

  // Encode the granted position after the pointer
  always_comb begin
    grant_offset = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (rotated_grant[k]) begin
        grant_offset = 2'(k);
      end
    end
  end

  // Move the pointer past the granted lane
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (lane_write) begin
      pointer <= pointer + grant_offset + 2'd1;
    end
  end

  // Select the granted lane's word
  always_comb begin
    lane_write = |request;
    lane_cancelled = 1'b0;
    lane_addr = '0;
    lane_word = '0;
    for (int h = 0; h < 4; h++) begin
      if (grant_now[h]) begin
        lane_cancelled = lane_cancel[h];
        lane_addr = lane_row[9*h +: 9];
        lane_word = lane_data[64*h +: 64];
      end
    end
  end

  // Decode the C2 and frame output requests
  assign c2_write = c2_wr_en && (c2_wr_bank == BANK_INDEX);
  assign c2_read = c2_rd_en && (c2_rd_bank == BANK_INDEX);
  assign out_read = out_rd_en && (out_rd_bank == BANK_INDEX);

  // Hold the granted lane write for one cycle
  // The lane words cross the die in the grant cycle and are written in the
  // next one. A cancel in the grant cycle drops the write here.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_lane <= 4'd0;
      write_addr <= '0;
      write_word <= '0;
    end else begin
      write_valid <= lane_write && !lane_cancelled;
      write_lane <= grant_now;
      write_addr <= lane_addr;
      write_word <= lane_word;
    end
  end

  // Remove the held write of a lane cancelled in the write cycle
  // This is the fixed path from the registered table read to the write
  // enable, in one core cycle.
  assign write_cancelled = |(write_lane & lane_cancel);

  // Drive the memory
  // The enable does not wait for the cancel: with neither write nor read
  // enabled, the memory does nothing in that cycle.
  always_comb begin
    sram_write = (write_valid && !write_cancelled) || c2_write;
    sram_read = c2_read || out_read;
    sram_enable = write_valid || c2_write || sram_read;
    if (write_valid) begin
      sram_addr = write_addr;
    end else if (c2_write) begin
      sram_addr = c2_wr_addr;
    end else if (c2_read) begin
      sram_addr = c2_rd_addr;
    end else begin
      sram_addr = out_rd_addr;
    end
    if (write_valid) begin
      sram_write_data = write_word;
    end else begin
      sram_write_data = c2_wr_data;
    end
  end

  rdr_sram_1p_512x64 u_bank (
    .clk       (clk_core),
    .enable    (sram_enable),
    .write     (sram_write),
    .read      (sram_read),
    .addr      (sram_addr),
    .write_data(sram_write_data),
    .read_data (sram_read_data)
  );

  // Register the read data next to the pins
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  // Follow the C2 and frame output reads through the memory and the read register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      c2_read_pending <= 1'b0;
      c2_read_taken <= 1'b0;
      out_read_pending <= 1'b0;
      out_read_taken <= 1'b0;
    end else begin
      c2_read_pending <= c2_read;
      c2_read_taken <= c2_read_pending;
      out_read_pending <= out_read;
      out_read_taken <= out_read_pending;
    end
  end

  // Add the read word to each reader's chain only for that reader's own reads
  // The banks' words reach C2 and the frame output through chains of OR
  // gates from bank port to bank port, so that one 64-bit word runs along
  // the bank channel for each chain, not one for each bank. Only the bank
  // that a reader read two cycles before adds a word that is not zero.
  assign c2_chain_out = c2_chain_in | (c2_read_taken ? read_word : 64'd0);
  assign out_chain_out = out_chain_in | (out_read_taken ? read_word : 64'd0);

endmodule
