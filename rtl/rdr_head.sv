// Head channel partition

// Each reset enters its own domain asynchronously and the other domain
// through a synchroniser on that domain's clock, by design.
/* verilator lint_off SYNCASYNCNET */

module rdr_head #(
  parameter int C1_SYMS = 3
) (
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic [7:0]  rd_data,
  input  logic        rd_valid,
  input  logic [7:0]  rd_qual,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  output logic        frag_offer,
  output logic [15:0] frag_frame,
  output logic [6:0]  frag_block,
  output logic [7:0]  frag_rank,
  input  logic        frag_take,
  input  logic        frag_drop,
  output logic [31:0] frag_data,
  output logic        frag_valid,
  output logic        frag_last,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_track_base,
  input  logic [15:0] cfg_track_span,
  input  logic [15:0] cfg_open_frame,
  input  logic        cfg_open_valid,
  output logic        st_wait,
  output logic [15:0] st_wait_frame,
  output logic        st_full,
  output logic [15:0] st_sync_found,
  output logic [15:0] st_crc_errors,
  output logic [15:0] st_range_errors,
  output logic [15:0] st_c1_corrected,
  output logic [15:0] st_c1_failed,
  output logic [15:0] st_stage_drops,
  output logic [15:0] st_truncated,
  output logic [7:0]  st_c1_interval
);

  logic             rd_clk;
  logic             rd_rst_n;
  logic             core_rst_rd_n;
  logic             rd_rst_div4_n;
  logic             enable_div4;
  logic             enable_rd;
  logic [15:0]      track_base;
  logic [15:0]      track_span;

  logic             push_valid;
  logic [43:0]      push_word;
  logic             fifo_open;
  logic             fifo_valid;
  logic [43:0]      fifo_word;
  logic             fifo_blocked;

  logic             fs_valid;
  logic [5:0]       fs_index;
  logic [31:0]      fs_data;
  logic             fs_abort;
  // The rank keeps only the upper half of the quality byte
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       fs_qual;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             sync_found;
  logic             truncated;

  logic             hdr_valid;
  logic             hdr_ok;
  logic [15:0]      hdr_frame;
  logic [6:0]       hdr_block;
  logic             crc_error;
  logic             range_error;

  logic             c1_valid;
  logic             c1_first;
  logic             c1_last;
  logic             c1_abort;
  logic [31:0]      c1_data;
  logic [2:0]       c1_tag;
  logic             synd_valid;
  logic [2:0]       synd_tag;
  logic [95:0]      synd;
  logic             kes_valid;
  logic [2:0]       kes_tag;
  logic [55:0]      kes_lambda;
  logic [47:0]      kes_omega;
  logic [3:0]       kes_degree;
  logic             err_valid;
  logic [2:0]       err_tag;
  logic [7:0]       err_index;
  logic [7:0]       err_value;
  logic             c1_done;
  logic [2:0]       c1_done_tag;
  logic             c1_ok;
  logic [3:0]       c1_errors;
  logic [2:0]       interval_valid;
  logic [23:0]      interval;

  logic             free_valid;
  logic [2:0]       free_slot;
  logic             b_read;
  logic [7:0]       b_addr;
  logic [31:0]      b_data;
  logic [7:0]       slot_ready;
  logic [7:0][15:0] slot_frame;
  logic [7:0][6:0]  slot_block;
  logic [7:0][7:0]  slot_rank;
  logic [7:0][7:0]  slot_older;
  logic             stage_drop;
  logic             c1_corrected;
  logic             c1_failed;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Read channel clock, scan_clk in the test modes
  rdr_clk_mux u_rd_clk_mux (
    .func_clk (clk_rd),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (rd_clk)
  );

  // Read channel reset in its own domain
  rdr_reset_sync #(
    .STAGES      (2),
    .ASYNC_ASSERT(1'b1)
  ) u_rd_reset (
    .clk      (rd_clk),
    .rst_in_n (rst_rd_n),
    .test_mode(test_mode),
    .rst_out_n(rd_rst_n)
  );

  // Core reset seen by the read domain, asserted and released on its clock
  rdr_reset_sync #(
    .STAGES      (2),
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset_rd (
    .clk      (rd_clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_rd_n)
  );

  // Read channel reset seen by clk_div4, asserted and released on its clock
  rdr_reset_sync #(
    .STAGES      (2),
    .ASYNC_ASSERT(1'b0)
  ) u_rd_reset_div4 (
    .clk      (clk_div4),
    .rst_in_n (rst_rd_n),
    .test_mode(test_mode),
    .rst_out_n(rd_rst_div4_n)
  );

  // Bring CTRL.ENABLE to the read domain
  rdr_sync #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (enable_div4),
    .q    (enable_rd)
  );

  // Read interface
  rdr_rd_if u_rd_if (
    .clk       (rd_clk),
    .rst_n     (rd_rst_n),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .rd_qual   (rd_qual),
    .enable    (enable_rd),
    .open      (fifo_open),
    .push_valid(push_valid),
    .push_word (push_word)
  );

  // Crossing to clk_div4
  rdr_cdc_fifo #(
    .WIDTH(44)
  ) u_fifo (
    .w_clk        (rd_clk),
    .w_rst_n      (rd_rst_n),
    .w_other_rst_n(core_rst_rd_n),
    .w_valid      (push_valid),
    .w_data       (push_word),
    .w_open       (fifo_open),
    .r_clk        (clk_div4),
    .r_rst_n      (rst_n),
    .r_other_rst_n(rd_rst_div4_n),
    .r_valid      (fifo_valid),
    .r_data       (fifo_word),
    .r_blocked    (fifo_blocked)
  );

  // Sync search and framing
  rdr_sync_find u_sync_find (
    .clk       (clk_div4),
    .rst_n     (rst_n),
    .in_valid  (fifo_valid),
    .in_word   (fifo_word),
    .flush     (fifo_blocked),
    .fs_valid  (fs_valid),
    .fs_index  (fs_index),
    .fs_data   (fs_data),
    .fs_abort  (fs_abort),
    .fs_qual   (fs_qual),
    .sync_found(sync_found),
    .truncated (truncated)
  );

  // Header check
  rdr_hdr_check u_hdr_check (
    .clk        (clk_div4),
    .rst_n      (rst_n),
    .fs_valid   (fs_valid),
    .fs_index   (fs_index),
    .fs_data    (fs_data),
    .track_base (track_base),
    .track_span (track_span),
    .hdr_valid  (hdr_valid),
    .hdr_ok     (hdr_ok),
    .hdr_frame  (hdr_frame),
    .hdr_block  (hdr_block),
    .crc_error  (crc_error),
    .range_error(range_error)
  );

  // C1 decoder
  rdr_c1_synd u_c1_synd (
    .clk           (clk_div4),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (c1_valid),
    .in_first      (c1_first),
    .in_last       (c1_last),
    .in_abort      (c1_abort),
    .in_data       (c1_data),
    .in_tag        (c1_tag),
    .synd_valid    (synd_valid),
    .synd_tag      (synd_tag),
    .synd          (synd),
    .interval_valid(interval_valid[0]),
    .interval      (interval[7:0])
  );

  rdr_c1_kes u_c1_kes (
    .clk           (clk_div4),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .synd_valid    (synd_valid),
    .synd_tag      (synd_tag),
    .synd          (synd),
    .kes_valid     (kes_valid),
    .kes_tag       (kes_tag),
    .kes_lambda    (kes_lambda),
    .kes_omega     (kes_omega),
    .kes_degree    (kes_degree),
    .interval_valid(interval_valid[1]),
    .interval      (interval[15:8])
  );

  rdr_c1_chien #(
    .C1_SYMS(C1_SYMS)
  ) u_c1_chien (
    .clk           (clk_div4),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .kes_valid     (kes_valid),
    .kes_tag       (kes_tag),
    .kes_lambda    (kes_lambda),
    .kes_omega     (kes_omega),
    .kes_degree    (kes_degree),
    .err_valid     (err_valid),
    .err_tag       (err_tag),
    .err_index     (err_index),
    .err_value     (err_value),
    .c1_done       (c1_done),
    .c1_tag        (c1_done_tag),
    .c1_ok         (c1_ok),
    .c1_errors     (c1_errors),
    .interval_valid(interval_valid[2]),
    .interval      (interval[23:16])
  );

  // Staging buffer and slots
  rdr_stage u_stage (
    .clk_div4    (clk_div4),
    .clk_div2    (clk_div2),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fs_valid    (fs_valid),
    .fs_index    (fs_index),
    .fs_data     (fs_data),
    .fs_abort    (fs_abort),
    .fs_qual_high(fs_qual[7:4]),
    .hdr_valid   (hdr_valid),
    .hdr_ok      (hdr_ok),
    .hdr_frame   (hdr_frame),
    .hdr_block   (hdr_block),
    .c1_valid    (c1_valid),
    .c1_first    (c1_first),
    .c1_last     (c1_last),
    .c1_abort    (c1_abort),
    .c1_data     (c1_data),
    .c1_tag      (c1_tag),
    .err_valid   (err_valid),
    .err_tag     (err_tag),
    .err_index   (err_index),
    .err_value   (err_value),
    .c1_done     (c1_done),
    .c1_done_tag (c1_done_tag),
    .c1_ok       (c1_ok),
    .c1_errors   (c1_errors),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .b_read      (b_read),
    .b_addr      (b_addr),
    .b_data      (b_data),
    .slot_ready  (slot_ready),
    .slot_frame  (slot_frame),
    .slot_block  (slot_block),
    .slot_rank   (slot_rank),
    .slot_older  (slot_older),
    .st_full     (st_full),
    .stage_drop  (stage_drop),
    .c1_corrected(c1_corrected),
    .c1_failed   (c1_failed)
  );

  // Fragment port
  rdr_frag_port u_frag_port (
    .clk          (clk_div2),
    .rst_n        (rst_n),
    .slot_ready   (slot_ready),
    .slot_frame   (slot_frame),
    .slot_block   (slot_block),
    .slot_rank    (slot_rank),
    .slot_older   (slot_older),
    .open_frame   (cfg_open_frame),
    .open_valid   (cfg_open_valid),
    .frag_take    (frag_take),
    .frag_drop    (frag_drop),
    .frag_offer   (frag_offer),
    .frag_frame   (frag_frame),
    .frag_block   (frag_block),
    .frag_rank    (frag_rank),
    .frag_data    (frag_data),
    .frag_valid   (frag_valid),
    .frag_last    (frag_last),
    .st_wait      (st_wait),
    .st_wait_frame(st_wait_frame),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .b_read       (b_read),
    .b_addr       (b_addr),
    .b_data       (b_data)
  );

  // Counters and configuration
  rdr_head_stat u_stat (
    .clk            (clk_div4),
    .rst_n          (rst_n),
    .sync_found     (sync_found),
    .crc_error      (crc_error),
    .range_error    (range_error),
    .c1_corrected   (c1_corrected),
    .c1_failed      (c1_failed),
    .stage_drop     (stage_drop),
    .truncated      (truncated),
    .interval_valid (interval_valid),
    .interval       (interval),
    .cfg_enable     (cfg_enable),
    .cfg_track_base (cfg_track_base),
    .cfg_track_span (cfg_track_span),
    .enable         (enable_div4),
    .track_base     (track_base),
    .track_span     (track_span),
    .st_sync_found  (st_sync_found),
    .st_crc_errors  (st_crc_errors),
    .st_range_errors(st_range_errors),
    .st_c1_corrected(st_c1_corrected),
    .st_c1_failed   (st_c1_failed),
    .st_stage_drops (st_stage_drops),
    .st_truncated   (st_truncated),
    .st_c1_interval (st_c1_interval)
  );

endmodule
