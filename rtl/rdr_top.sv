// Read data recovery top level
module rdr_top (
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         clk_rd0,
  input  logic         clk_rd1,
  input  logic         clk_rd2,
  input  logic         clk_rd3,
  input  logic         rst_core_n,
  input  logic         hresetn,
  input  logic         rst_rd0_n,
  input  logic         rst_rd1_n,
  input  logic         rst_rd2_n,
  input  logic         rst_rd3_n,
  input  logic [7:0]   rd0_data,
  input  logic         rd0_valid,
  input  logic [7:0]   rd0_qual,
  input  logic [7:0]   rd1_data,
  input  logic         rd1_valid,
  input  logic [7:0]   rd1_qual,
  input  logic [7:0]   rd2_data,
  input  logic         rd2_valid,
  input  logic [7:0]   rd2_qual,
  input  logic [7:0]   rd3_data,
  input  logic         rd3_valid,
  input  logic [7:0]   rd3_qual,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  output logic [63:0]  fr_data,
  output logic         fr_valid,
  input  logic         fr_ready,
  output logic         fr_sof,
  output logic         fr_eof,
  output logic [15:0]  fr_frame,
  output logic [7:0]   fr_erasures,
  output logic         fr_uncorr,
  input  logic [143:0] wp_in,
  output logic [143:0] wp_out,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 8 to 11 are the top's own, stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  logic             clk_core_root;
  logic             hclk_root;
  logic             clk_div2;
  logic             clk_div4;
  logic [1:0]       phase;
  logic             div_rst_n;
  // The core family reset is also sampled as data, by its synchroniser into hclk
  // verilator lint_off SYNCASYNCNET
  logic             core_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic [3:0]       head_rst_n;
  // Release each unit from a register of its own, placed at the unit
  localparam int RESET_INTAKE = 0;
  localparam int RESET_QCHECK = 4;
  localparam int RESET_SLOT_CTL = 5;
  localparam int RESET_C2 = 6;
  localparam int RESET_BANK_PORT = 7;
  localparam int RESET_FRAME_OUT = 15;
  localparam int RESET_UNITS = 16;
  logic [RESET_UNITS-1:0] unit_rst_n;
  logic             ahb_rst_n;
  logic             core_rst_ahb_n;

  logic             reg_req;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic             core_irq;

  logic             cfg_enable;
  logic [15:0]      cfg_track_base;
  logic [15:0]      cfg_track_span;
  logic [15:0]      cfg_open_frame;
  logic             cfg_open_valid;
  logic [15:0]      cfg_close_timeout;
  logic [15:0]      cfg_gap_timeout;
  logic             cmd_restart;
  logic [1:0]       cmd_close;
  logic             cmd_next_write;
  logic [15:0]      cmd_next_value;

  logic [3:0]       frag_offer;
  logic [3:0][15:0] frag_frame;
  logic [3:0][6:0]  frag_block;
  logic [3:0][7:0]  frag_rank;
  logic [3:0]       frag_take;
  logic [3:0]       frag_drop;
  logic [3:0][31:0] frag_data;
  logic [3:0]       frag_valid;
  logic [3:0]       frag_last;

  logic [3:0]       st_wait;
  logic [3:0][15:0] st_wait_frame;
  logic [3:0]       st_full;
  logic [3:0][15:0] st_sync_found;
  logic [3:0][15:0] st_crc_errors;
  logic [3:0][15:0] st_range_errors;
  logic [3:0][15:0] st_c1_corrected;
  logic [3:0][15:0] st_c1_failed;
  logic [3:0][15:0] st_stage_drops;
  logic [3:0][15:0] st_truncated;
  logic [3:0][7:0]  st_c1_interval;
  logic [3:0][15:0] head_counter;
  logic [3:0]       stage_drops_lsb;

  logic [3:0]       hdr_wait;
  logic [3:0][15:0] hdr_frame;
  logic [3:0][6:0]  hdr_block;
  logic [3:0][7:0]  hdr_rank;
  logic [3:0]       hdr_grant;
  logic [3:0]       lane_idle;
  logic [3:0]       dec_valid;
  logic [3:0]       dec_commit;
  logic [3:0]       dec_slot;
  logic [3:0]       cancel;
  logic [3:0]       wr_valid;
  logic [3:0][2:0]  wr_bank;
  logic [3:0][8:0]  wr_row;
  logic [3:0][63:0] wr_data;
  logic [7:0][3:0]  bank_grant;
  logic [3:0][7:0]  lane_grant;
  logic [3:0]       copy_done;
  logic [3:0]       copy_good;
  logic [3:0]       copy_slot;
  logic [3:0][6:0]  copy_block;

  logic [2:0]       slot0_state;
  logic [2:0]       slot1_state;
  logic [15:0]      next_frame;
  logic             next_valid;
  logic [15:0]      next_after;
  logic             ev_skip;
  logic [15:0]      skip_count;
  logic             c2_done;
  logic [15:0]      c2_cycles;
  logic             slot_free;
  logic [15:0]      slot_cycles;
  logic [1:0]       slot_is_free;
  logic [1:0]       slot_is_open;
  logic [1:0]       slot_is_after;
  logic [1:0]       bind_valid;
  logic [1:0]       bind_after;
  logic             newer_header;
  logic [1:0]       slot_busy;
  logic [1:0]       clear_request;
  logic             clear_done;
  logic             clear_slot;
  logic [1:0]       ev_commit;
  logic [1:0]       ev_drop_worse;
  logic [1:0]       ev_drop_late;
  logic             decision_valid;
  logic [3:0]       commit_cycles;

  logic             decode_start;
  logic [127:0]     decode_good_map;
  logic             decode_busy;
  logic             decode_done;
  logic [7:0]       decode_erasures;
  logic             decode_uncorrectable;
  logic [15:0]      decode_cycles;
  logic             decode_rd_en;
  logic [1:0]       decode_rd_bank;
  logic [8:0]       decode_rd_addr;
  logic [63:0]      decode_rd_data;
  logic             decode_wr_en;
  logic [1:0]       decode_wr_bank;
  logic [8:0]       decode_wr_addr;
  logic [63:0]      decode_wr_data;
  logic             bank_c2_rd_en;
  logic [2:0]       bank_c2_rd_bank;
  logic [8:0]       bank_c2_rd_addr;
  logic             bank_c2_wr_en;
  logic [2:0]       bank_c2_wr_bank;
  logic [8:0]       bank_c2_wr_addr;
  logic [63:0]      bank_c2_wr_data;
  logic [7:0][63:0] bank_c2_chain;
  logic [7:0][63:0] bank_out_chain;

  logic             send_start;
  logic             send_slot;
  logic [15:0]      send_frame;
  logic [7:0]       send_erasures;
  logic             send_uncorr;
  logic [127:0]     send_good_map;
  logic             send_done;
  logic             out_rd_en;
  logic [2:0]       out_rd_bank;
  logic [8:0]       out_rd_addr;
  logic             ev_frame_sent;
  logic [15:0]      sent_frame;
  logic [7:0]       sent_erasures;
  logic             sent_uncorr;

  // Clocks and phase
  rdr_clk_div u_clk_div (
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (div_rst_n),
    .clk_core_root(clk_core_root),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .phase        (phase)
  );

  rdr_clk_mux u_hclk_mux (
    .func_clk (hclk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (hclk_root)
  );

  // Resets
  rdr_rst_ctl #(
    .UNITS(RESET_UNITS)
  ) u_rst_ctl (
    .clk_core      (clk_core_root),
    .hclk          (hclk_root),
    .test_mode     (test_mode),
    .rst_core_n    (rst_core_n),
    .hresetn       (hresetn),
    .div_rst_n     (div_rst_n),
    .core_rst_n    (core_rst_n),
    .head_rst_n    (head_rst_n),
    .unit_rst_n    (unit_rst_n),
    .ahb_rst_n     (ahb_rst_n),
    .core_rst_ahb_n(core_rst_ahb_n)
  );

  // Write path pass-through
  rdr_wp_pipe u_wp_pipe (
    .clk   (clk_core_root),
    .wp_in (wp_in),
    .wp_out(wp_out)
  );

  // Registers
  rdr_ahb_bridge u_ahb_bridge (
    .hclk      (hclk_root),
    .rst_n     (ahb_rst_n),
    .core_rst_n(core_rst_ahb_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .core_irq  (core_irq)
  );

  rdr_regs u_regs (
    .clk              (clk_core_root),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .phase            (phase),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .irq              (core_irq),
    .cfg_enable       (cfg_enable),
    .cfg_track_base   (cfg_track_base),
    .cfg_track_span   (cfg_track_span),
    .st_wait          (st_wait),
    .st_full          (st_full),
    .head_counter     (head_counter),
    .stage_drops_lsb  (stage_drops_lsb),
    .cfg_close_timeout(cfg_close_timeout),
    .cfg_gap_timeout  (cfg_gap_timeout),
    .cmd_restart      (cmd_restart),
    .cmd_close        (cmd_close),
    .cmd_next_write   (cmd_next_write),
    .cmd_next_value   (cmd_next_value),
    .slot0_state      (slot0_state),
    .slot1_state      (slot1_state),
    .next_frame       (next_frame),
    .next_valid       (next_valid),
    .ev_frame_sent    (ev_frame_sent),
    .sent_frame       (sent_frame),
    .sent_erasures    (sent_erasures),
    .sent_uncorr      (sent_uncorr),
    .ev_skip          (ev_skip),
    .skip_count       (skip_count),
    .ev_commit        (ev_commit),
    .ev_drop_worse    (ev_drop_worse),
    .ev_drop_late     (ev_drop_late),
    .c2_done          (c2_done),
    .c2_cycles        (c2_cycles),
    .slot_free        (slot_free),
    .slot_cycles      (slot_cycles),
    .decision_valid   (decision_valid),
    .commit_cycles    (commit_cycles)
  );

  // Partitions
  rdr_head u_head0 (
    .clk_rd         (clk_rd0),
    .rst_rd_n       (rst_rd0_n),
    .rd_data        (rd0_data),
    .rd_valid       (rd0_valid),
    .rd_qual        (rd0_qual),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .rst_n          (head_rst_n[0]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .frag_offer     (frag_offer[0]),
    .frag_frame     (frag_frame[0]),
    .frag_block     (frag_block[0]),
    .frag_rank      (frag_rank[0]),
    .frag_take      (frag_take[0]),
    .frag_drop      (frag_drop[0]),
    .frag_data      (frag_data[0]),
    .frag_valid     (frag_valid[0]),
    .frag_last      (frag_last[0]),
    .cfg_enable     (cfg_enable),
    .cfg_track_base (cfg_track_base),
    .cfg_track_span (cfg_track_span),
    .cfg_open_frame (cfg_open_frame),
    .cfg_open_valid (cfg_open_valid),
    .st_wait        (st_wait[0]),
    .st_wait_frame  (st_wait_frame[0]),
    .st_full        (st_full[0]),
    .st_sync_found  (st_sync_found[0]),
    .st_crc_errors  (st_crc_errors[0]),
    .st_range_errors(st_range_errors[0]),
    .st_c1_corrected(st_c1_corrected[0]),
    .st_c1_failed   (st_c1_failed[0]),
    .st_stage_drops (st_stage_drops[0]),
    .st_truncated   (st_truncated[0]),
    .st_c1_interval (st_c1_interval[0])
  );

  rdr_head u_head1 (
    .clk_rd         (clk_rd1),
    .rst_rd_n       (rst_rd1_n),
    .rd_data        (rd1_data),
    .rd_valid       (rd1_valid),
    .rd_qual        (rd1_qual),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .rst_n          (head_rst_n[1]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .frag_offer     (frag_offer[1]),
    .frag_frame     (frag_frame[1]),
    .frag_block     (frag_block[1]),
    .frag_rank      (frag_rank[1]),
    .frag_take      (frag_take[1]),
    .frag_drop      (frag_drop[1]),
    .frag_data      (frag_data[1]),
    .frag_valid     (frag_valid[1]),
    .frag_last      (frag_last[1]),
    .cfg_enable     (cfg_enable),
    .cfg_track_base (cfg_track_base),
    .cfg_track_span (cfg_track_span),
    .cfg_open_frame (cfg_open_frame),
    .cfg_open_valid (cfg_open_valid),
    .st_wait        (st_wait[1]),
    .st_wait_frame  (st_wait_frame[1]),
    .st_full        (st_full[1]),
    .st_sync_found  (st_sync_found[1]),
    .st_crc_errors  (st_crc_errors[1]),
    .st_range_errors(st_range_errors[1]),
    .st_c1_corrected(st_c1_corrected[1]),
    .st_c1_failed   (st_c1_failed[1]),
    .st_stage_drops (st_stage_drops[1]),
    .st_truncated   (st_truncated[1]),
    .st_c1_interval (st_c1_interval[1])
  );

  rdr_head u_head2 (
    .clk_rd         (clk_rd2),
    .rst_rd_n       (rst_rd2_n),
    .rd_data        (rd2_data),
    .rd_valid       (rd2_valid),
    .rd_qual        (rd2_qual),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .rst_n          (head_rst_n[2]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .frag_offer     (frag_offer[2]),
    .frag_frame     (frag_frame[2]),
    .frag_block     (frag_block[2]),
    .frag_rank      (frag_rank[2]),
    .frag_take      (frag_take[2]),
    .frag_drop      (frag_drop[2]),
    .frag_data      (frag_data[2]),
    .frag_valid     (frag_valid[2]),
    .frag_last      (frag_last[2]),
    .cfg_enable     (cfg_enable),
    .cfg_track_base (cfg_track_base),
    .cfg_track_span (cfg_track_span),
    .cfg_open_frame (cfg_open_frame),
    .cfg_open_valid (cfg_open_valid),
    .st_wait        (st_wait[2]),
    .st_wait_frame  (st_wait_frame[2]),
    .st_full        (st_full[2]),
    .st_sync_found  (st_sync_found[2]),
    .st_crc_errors  (st_crc_errors[2]),
    .st_range_errors(st_range_errors[2]),
    .st_c1_corrected(st_c1_corrected[2]),
    .st_c1_failed   (st_c1_failed[2]),
    .st_stage_drops (st_stage_drops[2]),
    .st_truncated   (st_truncated[2]),
    .st_c1_interval (st_c1_interval[2])
  );

  rdr_head u_head3 (
    .clk_rd         (clk_rd3),
    .rst_rd_n       (rst_rd3_n),
    .rd_data        (rd3_data),
    .rd_valid       (rd3_valid),
    .rd_qual        (rd3_qual),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .rst_n          (head_rst_n[3]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .frag_offer     (frag_offer[3]),
    .frag_frame     (frag_frame[3]),
    .frag_block     (frag_block[3]),
    .frag_rank      (frag_rank[3]),
    .frag_take      (frag_take[3]),
    .frag_drop      (frag_drop[3]),
    .frag_data      (frag_data[3]),
    .frag_valid     (frag_valid[3]),
    .frag_last      (frag_last[3]),
    .cfg_enable     (cfg_enable),
    .cfg_track_base (cfg_track_base),
    .cfg_track_span (cfg_track_span),
    .cfg_open_frame (cfg_open_frame),
    .cfg_open_valid (cfg_open_valid),
    .st_wait        (st_wait[3]),
    .st_wait_frame  (st_wait_frame[3]),
    .st_full        (st_full[3]),
    .st_sync_found  (st_sync_found[3]),
    .st_crc_errors  (st_crc_errors[3]),
    .st_range_errors(st_range_errors[3]),
    .st_c1_corrected(st_c1_corrected[3]),
    .st_c1_failed   (st_c1_failed[3]),
    .st_stage_drops (st_stage_drops[3]),
    .st_truncated   (st_truncated[3]),
    .st_c1_interval (st_c1_interval[3])
  );

  // Select each head's counter beside its partition
  // Only the selected word travels to the registers, which then pick the
  // head, so the counters do not cross the intake band and bank row 0.
  rdr_head_select u_head_select0 (
    .clk_core       (clk_core_root),
    .counter_index  (reg_addr[4:2]),
    .st_sync_found  (st_sync_found[0]),
    .st_crc_errors  (st_crc_errors[0]),
    .st_range_errors(st_range_errors[0]),
    .st_c1_corrected(st_c1_corrected[0]),
    .st_c1_failed   (st_c1_failed[0]),
    .st_stage_drops (st_stage_drops[0]),
    .st_truncated   (st_truncated[0]),
    .st_c1_interval (st_c1_interval[0]),
    .counter_value  (head_counter[0])
  );

  rdr_head_select u_head_select1 (
    .clk_core       (clk_core_root),
    .counter_index  (reg_addr[4:2]),
    .st_sync_found  (st_sync_found[1]),
    .st_crc_errors  (st_crc_errors[1]),
    .st_range_errors(st_range_errors[1]),
    .st_c1_corrected(st_c1_corrected[1]),
    .st_c1_failed   (st_c1_failed[1]),
    .st_stage_drops (st_stage_drops[1]),
    .st_truncated   (st_truncated[1]),
    .st_c1_interval (st_c1_interval[1]),
    .counter_value  (head_counter[1])
  );

  rdr_head_select u_head_select2 (
    .clk_core       (clk_core_root),
    .counter_index  (reg_addr[4:2]),
    .st_sync_found  (st_sync_found[2]),
    .st_crc_errors  (st_crc_errors[2]),
    .st_range_errors(st_range_errors[2]),
    .st_c1_corrected(st_c1_corrected[2]),
    .st_c1_failed   (st_c1_failed[2]),
    .st_stage_drops (st_stage_drops[2]),
    .st_truncated   (st_truncated[2]),
    .st_c1_interval (st_c1_interval[2]),
    .counter_value  (head_counter[2])
  );

  rdr_head_select u_head_select3 (
    .clk_core       (clk_core_root),
    .counter_index  (reg_addr[4:2]),
    .st_sync_found  (st_sync_found[3]),
    .st_crc_errors  (st_crc_errors[3]),
    .st_range_errors(st_range_errors[3]),
    .st_c1_corrected(st_c1_corrected[3]),
    .st_c1_failed   (st_c1_failed[3]),
    .st_stage_drops (st_stage_drops[3]),
    .st_truncated   (st_truncated[3]),
    .st_c1_interval (st_c1_interval[3]),
    .counter_value  (head_counter[3])
  );

  // Pass each head's low drop count bit for the drop interrupt
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      stage_drops_lsb[h] = st_stage_drops[h][0];
    end
  end

  // Tie off the top chains until scan insertion
  assign scan_out[11:8] = 4'b0000;

  // Route each bank's grants to the intake lanes
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int b = 0; b < 8; b++) begin
        lane_grant[h][b] = bank_grant[b][h];
      end
    end
  end

  // Intake lanes
  rdr_intake u_intake0 (
    .clk_core  (clk_core_root),
    .rst_n     (unit_rst_n[RESET_INTAKE + 0]),
    .test_mode (test_mode),
    .phase     (phase),
    .frag_offer(frag_offer[0]),
    .frag_frame(frag_frame[0]),
    .frag_block(frag_block[0]),
    .frag_rank (frag_rank[0]),
    .frag_take (frag_take[0]),
    .frag_drop (frag_drop[0]),
    .frag_data (frag_data[0]),
    .frag_valid(frag_valid[0]),
    .frag_last (frag_last[0]),
    .hdr_wait  (hdr_wait[0]),
    .hdr_frame (hdr_frame[0]),
    .hdr_block (hdr_block[0]),
    .hdr_rank  (hdr_rank[0]),
    .hdr_grant (hdr_grant[0]),
    .lane_idle (lane_idle[0]),
    .dec_valid (dec_valid[0]),
    .dec_commit(dec_commit[0]),
    .dec_slot  (dec_slot[0]),
    .cancel    (cancel[0]),
    .wr_valid  (wr_valid[0]),
    .wr_bank   (wr_bank[0]),
    .wr_row    (wr_row[0]),
    .wr_data   (wr_data[0]),
    .wr_grant  (lane_grant[0]),
    .copy_done (copy_done[0]),
    .copy_good (copy_good[0]),
    .copy_slot (copy_slot[0]),
    .copy_block(copy_block[0])
  );

  rdr_intake u_intake1 (
    .clk_core  (clk_core_root),
    .rst_n     (unit_rst_n[RESET_INTAKE + 1]),
    .test_mode (test_mode),
    .phase     (phase),
    .frag_offer(frag_offer[1]),
    .frag_frame(frag_frame[1]),
    .frag_block(frag_block[1]),
    .frag_rank (frag_rank[1]),
    .frag_take (frag_take[1]),
    .frag_drop (frag_drop[1]),
    .frag_data (frag_data[1]),
    .frag_valid(frag_valid[1]),
    .frag_last (frag_last[1]),
    .hdr_wait  (hdr_wait[1]),
    .hdr_frame (hdr_frame[1]),
    .hdr_block (hdr_block[1]),
    .hdr_rank  (hdr_rank[1]),
    .hdr_grant (hdr_grant[1]),
    .lane_idle (lane_idle[1]),
    .dec_valid (dec_valid[1]),
    .dec_commit(dec_commit[1]),
    .dec_slot  (dec_slot[1]),
    .cancel    (cancel[1]),
    .wr_valid  (wr_valid[1]),
    .wr_bank   (wr_bank[1]),
    .wr_row    (wr_row[1]),
    .wr_data   (wr_data[1]),
    .wr_grant  (lane_grant[1]),
    .copy_done (copy_done[1]),
    .copy_good (copy_good[1]),
    .copy_slot (copy_slot[1]),
    .copy_block(copy_block[1])
  );

  rdr_intake u_intake2 (
    .clk_core  (clk_core_root),
    .rst_n     (unit_rst_n[RESET_INTAKE + 2]),
    .test_mode (test_mode),
    .phase     (phase),
    .frag_offer(frag_offer[2]),
    .frag_frame(frag_frame[2]),
    .frag_block(frag_block[2]),
    .frag_rank (frag_rank[2]),
    .frag_take (frag_take[2]),
    .frag_drop (frag_drop[2]),
    .frag_data (frag_data[2]),
    .frag_valid(frag_valid[2]),
    .frag_last (frag_last[2]),
    .hdr_wait  (hdr_wait[2]),
    .hdr_frame (hdr_frame[2]),
    .hdr_block (hdr_block[2]),
    .hdr_rank  (hdr_rank[2]),
    .hdr_grant (hdr_grant[2]),
    .lane_idle (lane_idle[2]),
    .dec_valid (dec_valid[2]),
    .dec_commit(dec_commit[2]),
    .dec_slot  (dec_slot[2]),
    .cancel    (cancel[2]),
    .wr_valid  (wr_valid[2]),
    .wr_bank   (wr_bank[2]),
    .wr_row    (wr_row[2]),
    .wr_data   (wr_data[2]),
    .wr_grant  (lane_grant[2]),
    .copy_done (copy_done[2]),
    .copy_good (copy_good[2]),
    .copy_slot (copy_slot[2]),
    .copy_block(copy_block[2])
  );

  rdr_intake u_intake3 (
    .clk_core  (clk_core_root),
    .rst_n     (unit_rst_n[RESET_INTAKE + 3]),
    .test_mode (test_mode),
    .phase     (phase),
    .frag_offer(frag_offer[3]),
    .frag_frame(frag_frame[3]),
    .frag_block(frag_block[3]),
    .frag_rank (frag_rank[3]),
    .frag_take (frag_take[3]),
    .frag_drop (frag_drop[3]),
    .frag_data (frag_data[3]),
    .frag_valid(frag_valid[3]),
    .frag_last (frag_last[3]),
    .hdr_wait  (hdr_wait[3]),
    .hdr_frame (hdr_frame[3]),
    .hdr_block (hdr_block[3]),
    .hdr_rank  (hdr_rank[3]),
    .hdr_grant (hdr_grant[3]),
    .lane_idle (lane_idle[3]),
    .dec_valid (dec_valid[3]),
    .dec_commit(dec_commit[3]),
    .dec_slot  (dec_slot[3]),
    .cancel    (cancel[3]),
    .wr_valid  (wr_valid[3]),
    .wr_bank   (wr_bank[3]),
    .wr_row    (wr_row[3]),
    .wr_data   (wr_data[3]),
    .wr_grant  (lane_grant[3]),
    .copy_done (copy_done[3]),
    .copy_good (copy_good[3]),
    .copy_slot (copy_slot[3]),
    .copy_block(copy_block[3])
  );

  // Quality check
  rdr_qcheck u_qcheck (
    .clk_core      (clk_core_root),
    .rst_n         (unit_rst_n[RESET_QCHECK]),
    .hdr_wait      (hdr_wait),
    .hdr_frame     (hdr_frame),
    .hdr_block     (hdr_block),
    .hdr_rank      (hdr_rank),
    .hdr_grant     (hdr_grant),
    .lane_idle     (lane_idle),
    .dec_valid     (dec_valid),
    .dec_commit    (dec_commit),
    .dec_slot      (dec_slot),
    .cancel        (cancel),
    .copy_done     (copy_done),
    .next_frame    (next_frame),
    .next_after    (next_after),
    .next_valid    (next_valid),
    .slot_is_free  (slot_is_free),
    .slot_is_open  (slot_is_open),
    .slot_is_after (slot_is_after),
    .bind_valid    (bind_valid),
    .bind_after    (bind_after),
    .newer_header  (newer_header),
    .slot_busy     (slot_busy),
    .clear_request (clear_request),
    .clear_done    (clear_done),
    .clear_slot    (clear_slot),
    .ev_commit     (ev_commit),
    .ev_drop_worse (ev_drop_worse),
    .ev_drop_late  (ev_drop_late),
    .decision_valid(decision_valid),
    .commit_cycles (commit_cycles)
  );

  // Frame slots
  rdr_slot_ctl u_slot_ctl (
    .clk_core            (clk_core_root),
    .rst_n               (unit_rst_n[RESET_SLOT_CTL]),
    .test_mode           (test_mode),
    .phase               (phase),
    .cfg_open_frame      (cfg_open_frame),
    .cfg_open_valid      (cfg_open_valid),
    .st_wait             (st_wait),
    .st_wait_frame       (st_wait_frame),
    .st_full             (st_full),
    .cfg_close_timeout   (cfg_close_timeout),
    .cfg_gap_timeout     (cfg_gap_timeout),
    .cmd_restart         (cmd_restart),
    .cmd_close           (cmd_close),
    .cmd_next_write      (cmd_next_write),
    .cmd_next_value      (cmd_next_value),
    .slot0_state         (slot0_state),
    .slot1_state         (slot1_state),
    .next_frame          (next_frame),
    .next_valid          (next_valid),
    .next_after          (next_after),
    .ev_skip             (ev_skip),
    .skip_count          (skip_count),
    .c2_done             (c2_done),
    .c2_cycles           (c2_cycles),
    .slot_free           (slot_free),
    .slot_cycles         (slot_cycles),
    .slot_is_free        (slot_is_free),
    .slot_is_open        (slot_is_open),
    .slot_is_after       (slot_is_after),
    .bind_valid          (bind_valid),
    .bind_after          (bind_after),
    .newer_header        (newer_header),
    .slot_busy           (slot_busy),
    .clear_request       (clear_request),
    .clear_done          (clear_done),
    .clear_slot          (clear_slot),
    .copy_done           (copy_done),
    .copy_good           (copy_good),
    .copy_slot           (copy_slot),
    .copy_block          (copy_block),
    .decode_start        (decode_start),
    .decode_good_map     (decode_good_map),
    .decode_busy         (decode_busy),
    .decode_done         (decode_done),
    .decode_erasures     (decode_erasures),
    .decode_uncorrectable(decode_uncorrectable),
    .decode_cycles       (decode_cycles),
    .decode_rd_en        (decode_rd_en),
    .decode_rd_bank      (decode_rd_bank),
    .decode_rd_addr      (decode_rd_addr),
    .decode_rd_data      (decode_rd_data),
    .decode_wr_en        (decode_wr_en),
    .decode_wr_bank      (decode_wr_bank),
    .decode_wr_addr      (decode_wr_addr),
    .decode_wr_data      (decode_wr_data),
    .bank_c2_rd_en       (bank_c2_rd_en),
    .bank_c2_rd_bank     (bank_c2_rd_bank),
    .bank_c2_rd_addr     (bank_c2_rd_addr),
    .bank_c2_wr_en       (bank_c2_wr_en),
    .bank_c2_wr_bank     (bank_c2_wr_bank),
    .bank_c2_wr_addr     (bank_c2_wr_addr),
    .bank_c2_wr_data     (bank_c2_wr_data),
    .bank_c2_chain       ({bank_c2_chain[2], bank_c2_chain[1]}),
    .send_start          (send_start),
    .send_slot           (send_slot),
    .send_frame          (send_frame),
    .send_erasures       (send_erasures),
    .send_uncorr         (send_uncorr),
    .send_good_map       (send_good_map),
    .send_done           (send_done)
  );

  // C2 decoder
  rdr_c2 u_c2 (
    .clk_core     (clk_core_root),
    .clk_div2     (clk_div2),
    .rst_n        (unit_rst_n[RESET_C2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .phase        (phase),
    .start        (decode_start),
    .good_map     (decode_good_map),
    .busy         (decode_busy),
    .done         (decode_done),
    .erasures     (decode_erasures),
    .uncorrectable(decode_uncorrectable),
    .cycles       (decode_cycles),
    .rd_en        (decode_rd_en),
    .rd_bank      (decode_rd_bank),
    .rd_addr      (decode_rd_addr),
    .rd_data      (decode_rd_data),
    .wr_en        (decode_wr_en),
    .wr_bank      (decode_wr_bank),
    .wr_addr      (decode_wr_addr),
    .wr_data      (decode_wr_data)
  );

  // Bank ports
  // Each reader takes the banks' words through chains of bank ports, in the
  // order in which the floorplan places the banks: banks 0 to 3 west to
  // east in bank row 0, banks 4 to 7 west to east in bank row 1 across the
  // bank channel. C2's reads come to the slot control at the channel's
  // centre by a west chain (4, 0, 5, 1) and an east chain (7, 3, 6, 2); the
  // frame output's reads come to its west end by one chain from the east
  // (7, 3, 6, 2, 5, 1, 4, 0).
  rdr_bank_port #(
    .BANK(0)
  ) u_bank_port0 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 0]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[0]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (bank_c2_chain[4]),
    .c2_chain_out (bank_c2_chain[0]),
    .out_chain_in (bank_out_chain[4]),
    .out_chain_out(bank_out_chain[0])
  );

  rdr_bank_port #(
    .BANK(1)
  ) u_bank_port1 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 1]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[1]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (bank_c2_chain[5]),
    .c2_chain_out (bank_c2_chain[1]),
    .out_chain_in (bank_out_chain[5]),
    .out_chain_out(bank_out_chain[1])
  );

  rdr_bank_port #(
    .BANK(2)
  ) u_bank_port2 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 2]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[2]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (bank_c2_chain[6]),
    .c2_chain_out (bank_c2_chain[2]),
    .out_chain_in (bank_out_chain[6]),
    .out_chain_out(bank_out_chain[2])
  );

  rdr_bank_port #(
    .BANK(3)
  ) u_bank_port3 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 3]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[3]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (bank_c2_chain[7]),
    .c2_chain_out (bank_c2_chain[3]),
    .out_chain_in (bank_out_chain[7]),
    .out_chain_out(bank_out_chain[3])
  );

  rdr_bank_port #(
    .BANK(4)
  ) u_bank_port4 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 4]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[4]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (64'd0),
    .c2_chain_out (bank_c2_chain[4]),
    .out_chain_in (bank_out_chain[1]),
    .out_chain_out(bank_out_chain[4])
  );

  rdr_bank_port #(
    .BANK(5)
  ) u_bank_port5 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 5]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[5]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (bank_c2_chain[0]),
    .c2_chain_out (bank_c2_chain[5]),
    .out_chain_in (bank_out_chain[2]),
    .out_chain_out(bank_out_chain[5])
  );

  rdr_bank_port #(
    .BANK(6)
  ) u_bank_port6 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 6]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[6]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (bank_c2_chain[3]),
    .c2_chain_out (bank_c2_chain[6]),
    .out_chain_in (bank_out_chain[3]),
    .out_chain_out(bank_out_chain[6])
  );

  rdr_bank_port #(
    .BANK(7)
  ) u_bank_port7 (
    .clk_core   (clk_core_root),
    .rst_n      (unit_rst_n[RESET_BANK_PORT + 7]),
    .lane_valid (wr_valid),
    .lane_bank  (wr_bank),
    .lane_row   (wr_row),
    .lane_data  (wr_data),
    .lane_cancel(cancel),
    .lane_grant (bank_grant[7]),
    .c2_wr_en   (bank_c2_wr_en),
    .c2_wr_bank (bank_c2_wr_bank),
    .c2_wr_addr (bank_c2_wr_addr),
    .c2_wr_data (bank_c2_wr_data),
    .c2_rd_en   (bank_c2_rd_en),
    .c2_rd_bank (bank_c2_rd_bank),
    .c2_rd_addr (bank_c2_rd_addr),
    .out_rd_en  (out_rd_en),
    .out_rd_bank(out_rd_bank),
    .out_rd_addr(out_rd_addr),
    .c2_chain_in  (64'd0),
    .c2_chain_out (bank_c2_chain[7]),
    .out_chain_in (64'd0),
    .out_chain_out(bank_out_chain[7])
  );

  // Frame output
  rdr_frame_out u_frame_out (
    .clk_core     (clk_core_root),
    .rst_n        (unit_rst_n[RESET_FRAME_OUT]),
    .send_start   (send_start),
    .send_slot    (send_slot),
    .send_frame   (send_frame),
    .send_erasures(send_erasures),
    .send_uncorr  (send_uncorr),
    .send_good_map(send_good_map),
    .send_done    (send_done),
    .rd_en        (out_rd_en),
    .rd_bank      (out_rd_bank),
    .rd_addr      (out_rd_addr),
    .bank_out_chain(bank_out_chain[0]),
    .fr_data      (fr_data),
    .fr_valid     (fr_valid),
    .fr_ready     (fr_ready),
    .fr_sof       (fr_sof),
    .fr_eof       (fr_eof),
    .fr_frame     (fr_frame),
    .fr_erasures  (fr_erasures),
    .fr_uncorr    (fr_uncorr),
    .ev_frame_sent(ev_frame_sent),
    .sent_frame   (sent_frame),
    .sent_erasures(sent_erasures),
    .sent_uncorr  (sent_uncorr)
  );
endmodule
