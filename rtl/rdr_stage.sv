// Staging slots
module rdr_stage (
  input  logic              clk_div4,
  input  logic              clk_div2,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fs_valid,
  input  logic [5:0]        fs_index,
  input  logic [31:0]       fs_data,
  input  logic              fs_abort,
  input  logic [3:0]        fs_qual_high,
  input  logic              hdr_valid,
  input  logic              hdr_ok,
  input  logic [15:0]       hdr_frame,
  input  logic [6:0]        hdr_block,
  output logic              c1_valid,
  output logic              c1_first,
  output logic              c1_last,
  output logic              c1_abort,
  output logic [31:0]       c1_data,
  output logic [2:0]        c1_tag,
  input  logic              err_valid,
  input  logic [2:0]        err_tag,
  input  logic [7:0]        err_index,
  input  logic [7:0]        err_value,
  input  logic              c1_done,
  input  logic [2:0]        c1_done_tag,
  input  logic              c1_ok,
  input  logic [3:0]        c1_errors,
  input  logic              free_valid,
  input  logic [2:0]        free_slot,
  input  logic              b_read,
  input  logic [7:0]        b_addr,
  output logic [31:0]       b_data,
  output logic [7:0]        slot_ready,
  output logic [7:0][15:0]  slot_frame,
  output logic [7:0][6:0]   slot_block,
  output logic [7:0][7:0]   slot_rank,
  output logic [7:0][7:0]   slot_older,
  output logic              st_full,
  output logic              stage_drop,
  output logic              c1_corrected,
  output logic              c1_failed
);

  logic [7:0]  busy;
  logic [7:0]  busy_next;
  logic [7:0]  ready_next;
  logic        any_free;
  logic [2:0]  free_index;
  logic        first_word;
  logic        last_word;
  logic        header_fail;
  logic        take_new;
  logic        release_current;
  logic        current_active;
  logic [2:0]  current_slot;
  logic        current_started;
  logic        payload_now;
  logic        feed_now;
  logic [4:0]  payload_word;

  logic        fix_read;
  logic        fix_write;
  logic [7:0]  fix_addr;
  logic [31:0] fix_data;
  logic        result_valid;
  logic [2:0]  result_slot;
  logic [3:0]  result_grade;

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_dout;

  logic        header_write;
  logic        quality_write;
  logic        meta_enable;
  logic        meta_clk;

  // Decode the fragment stream
  assign first_word = fs_valid && fs_index == 6'd0;
  assign last_word = fs_valid && fs_index == 6'd36;
  assign header_fail = hdr_valid && !hdr_ok;
  assign payload_word = 5'(fs_index - 6'd2);

  // Find the lowest free slot
  always_comb begin
    any_free = 1'b0;
    free_index = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (!busy[s]) begin
        any_free = 1'b1;
        free_index = 3'(s);
      end
    end
  end

  assign take_new = first_word && any_free;
  assign release_current = current_active && (header_fail || fs_abort);

  // Update slot use: taken by a new fragment, freed by a failed header or an
  // abort, and freed by the fragment port after its stream or a drop
  always_comb begin
    busy_next = busy;
    ready_next = slot_ready;
    if (free_valid) begin
      busy_next[free_slot] = 1'b0;
      ready_next[free_slot] = 1'b0;
    end
    if (release_current) begin
      busy_next[current_slot] = 1'b0;
    end
    if (take_new) begin
      busy_next[free_index] = 1'b1;
    end
    if (result_valid) begin
      ready_next[result_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 8'h00;
      slot_ready <= 8'h00;
      st_full <= 1'b0;
      stage_drop <= 1'b0;
    end else begin
      busy <= busy_next;
      slot_ready <= ready_next;
      st_full <= &busy_next;
      stage_drop <= first_word && !any_free;
    end
  end

  // Track the fragment being received
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      current_active <= 1'b0;
      current_slot <= 3'd0;
      current_started <= 1'b0;
    end else if (first_word) begin
      current_active <= any_free;
      current_slot <= free_index;
      current_started <= 1'b0;
    end else if (release_current || (last_word && current_active)) begin
      current_active <= 1'b0;
      current_started <= 1'b0;
    end else if (feed_now) begin
      current_started <= 1'b1;
    end
  end

  // Feed the C1 word to the syndrome unit
  assign feed_now = fs_valid && current_active && fs_index >= 6'd2 && !header_fail;
  assign payload_now = feed_now && fs_index <= 6'd33;

  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_first <= 1'b0;
      c1_last <= 1'b0;
      c1_abort <= 1'b0;
      c1_data <= 32'h0000_0000;
      c1_tag <= 3'd0;
    end else begin
      c1_valid <= feed_now;
      c1_first <= fs_index == 6'd2;
      c1_last <= fs_index == 6'd36;
      c1_abort <= fs_abort && current_active && current_started;
      c1_data <= fs_data;
      c1_tag <= current_slot;
    end
  end

  // Corrections and results
  rdr_stage_fix u_fix (
    .clk         (clk_div4),
    .rst_n       (rst_n),
    .err_valid   (err_valid),
    .err_tag     (err_tag),
    .err_index   (err_index),
    .err_value   (err_value),
    .c1_done     (c1_done),
    .c1_tag      (c1_done_tag),
    .c1_ok       (c1_ok),
    .c1_errors   (c1_errors),
    .port_free   (!payload_now),
    .read_data   (a_dout),
    .port_read   (fix_read),
    .port_write  (fix_write),
    .port_addr   (fix_addr),
    .port_data   (fix_data),
    .result_valid(result_valid),
    .result_slot (result_slot),
    .result_grade(result_grade),
    .c1_corrected(c1_corrected),
    .c1_failed   (c1_failed)
  );

  // Drive port A from flops: payload writes first, corrections in the gaps
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= 8'h00;
      a_din <= 32'h0000_0000;
    end else if (payload_now) begin
      a_men <= 1'b1;
      a_wen <= 1'b1;
      a_ren <= 1'b0;
      a_addr <= {current_slot, payload_word};
      a_din <= fs_data;
    end else begin
      a_men <= fix_read || fix_write;
      a_wen <= fix_write;
      a_ren <= fix_read;
      a_addr <= fix_addr;
      a_din <= fix_data;
    end
  end

  rdr_sram_2p_256x32 u_sram (
    .a_clk (clk_div4),
    .a_men (a_men),
    .a_wen (a_wen),
    .a_ren (a_ren),
    .a_addr(a_addr),
    .a_din (a_din),
    .a_dout(a_dout),
    .b_clk (clk_div2),
    .b_men (b_read),
    .b_ren (b_read),
    .b_addr(b_addr),
    .b_dout(b_data)
  );

  // Gate the clock of the slot headers and ranks
  assign header_write = hdr_valid && hdr_ok && current_active;
  assign quality_write = last_word && current_active;
  assign meta_enable = header_write || quality_write || result_valid;

  rdr_clk_gate u_meta_gate (
    .clk        (clk_div4),
    .enable     (meta_enable),
    .test_enable(scan_en),
    .gated_clk  (meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_frame <= '0;
      slot_block <= '0;
      slot_rank <= '0;
    end else begin
      if (header_write) begin
        slot_frame[current_slot] <= hdr_frame;
        slot_block[current_slot] <= hdr_block;
      end
      if (quality_write) begin
        slot_rank[current_slot][3:0] <= fs_qual_high;
      end
      if (result_valid) begin
        slot_rank[result_slot][7:4] <= result_grade;
      end
    end
  end

  // Order the slots by the time they became ready: row s holds the slots
  // that became ready before slot s
  always_ff @(posedge clk_div4 or negedge rst_n) begin
    if (!rst_n) begin
      slot_older <= '0;
    end else if (result_valid) begin
      for (int s = 0; s < 8; s++) begin
        for (int x = 0; x < 8; x++) begin
          if (3'(s) == result_slot) begin
            slot_older[s][x] <= 3'(x) != result_slot;
          end else if (3'(x) == result_slot) begin
            slot_older[s][x] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
