// Partition rdr_head unit testbench
`timescale 1ps / 1ps

module rdr_head_tb;

  import rdr_gf_pkg::*;

  // Fragment states
  localparam int PENDING = 0;
  localparam int EXPECT_OFFER = 1;
  localparam int TAKEN = 2;
  localparam int DROPPED = 3;
  localparam int MAY_BE_LOST = 4;
  localparam int NOT_OFFERED = 5;
  localparam int MAX_FRAGMENTS = 256;

  logic        clk_rd = 1'b0;
  logic        rst_rd_n = 1'b0;
  logic [7:0]  rd_data = 8'h00;
  logic        rd_valid = 1'b0;
  logic [7:0]  rd_qual = 8'h00;
  logic        clk_div2 = 1'b1;
  logic        clk_div4 = 1'b1;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic        frag_offer;
  logic [15:0] frag_frame;
  logic [6:0]  frag_block;
  logic [7:0]  frag_rank;
  logic        frag_take = 1'b0;
  logic        frag_drop = 1'b0;
  logic [31:0] frag_data;
  logic        frag_valid;
  logic        frag_last;
  logic        cfg_enable = 1'b0;
  logic [15:0] cfg_track_base = 16'h0000;
  logic [15:0] cfg_track_span = 16'hFFFF;
  logic [15:0] cfg_open_frame = 16'h0000;
  logic        cfg_open_valid = 1'b0;
  logic        st_wait;
  logic [15:0] st_wait_frame;
  logic        st_full;
  logic [15:0] st_sync_found;
  logic [15:0] st_crc_errors;
  logic [15:0] st_range_errors;
  logic [15:0] st_c1_corrected;
  logic [15:0] st_c1_failed;
  logic [15:0] st_stage_drops;
  logic [15:0] st_truncated;
  logic [7:0]  st_c1_interval;

  rdr_head #(
    .C1_SYMS(4)
  ) dut (
    .clk_rd         (clk_rd),
    .rst_rd_n       (rst_rd_n),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_qual        (rd_qual),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frag_offer     (frag_offer),
    .frag_frame     (frag_frame),
    .frag_block     (frag_block),
    .frag_rank      (frag_rank),
    .frag_take      (frag_take),
    .frag_drop      (frag_drop),
    .frag_data      (frag_data),
    .frag_valid     (frag_valid),
    .frag_last      (frag_last),
    .cfg_enable     (cfg_enable),
    .cfg_track_base (cfg_track_base),
    .cfg_track_span (cfg_track_span),
    .cfg_open_frame (cfg_open_frame),
    .cfg_open_valid (cfg_open_valid),
    .st_wait        (st_wait),
    .st_wait_frame  (st_wait_frame),
    .st_full        (st_full),
    .st_sync_found  (st_sync_found),
    .st_crc_errors  (st_crc_errors),
    .st_range_errors(st_range_errors),
    .st_c1_corrected(st_c1_corrected),
    .st_c1_failed   (st_c1_failed),
    .st_stage_drops (st_stage_drops),
    .st_truncated   (st_truncated),
    .st_c1_interval (st_c1_interval)
  );

  // Clocks: both divided clocks rise together every 33.896 ns
  always #8474 clk_div2 = ~clk_div2;
  always #16948 clk_div4 = ~clk_div4;
  always #6250 clk_rd = ~clk_rd;
  always #20000 scan_clk = ~scan_clk;

  int errors = 0;
  bit verbose = 1'b0;
  bit verbose_fifo = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Fragment table
  logic [7:0]    frag_bytes [MAX_FRAGMENTS][152];
  logic [15:0]   frag_frame_of [MAX_FRAGMENTS];
  logic [6:0]    frag_block_of [MAX_FRAGMENTS];
  logic [1023:0] frag_payload [MAX_FRAGMENTS];
  logic [3:0]    frag_grade [MAX_FRAGMENTS];
  logic [7:0]    frag_qual_min [MAX_FRAGMENTS];
  int            frag_state [MAX_FRAGMENTS];
  bit            frag_random_drop [MAX_FRAGMENTS];
  bit            frag_after_reset [MAX_FRAGMENTS];
  int            fragment_count = 0;

  // Expected counter increments
  int expect_sync = 0;
  int expect_crc = 0;
  int expect_range = 0;
  int expect_corrected = 0;
  int expect_failed = 0;
  int expect_drops = 0;
  int expect_truncated = 0;

  // Generator polynomial of C1, g[12] = 1
  logic [7:0] generator [13];

  task automatic make_generator();
    logic [7:0] root;
    for (int i = 0; i < 13; i++) begin
      generator[i] = 8'h00;
    end
    generator[0] = 8'h01;
    for (int r = 0; r < 12; r++) begin
      root = gf_alpha_pow(r);
      for (int i = 12; i > 0; i--) begin
        generator[i] = generator[i-1] ^ gf_mul(generator[i], root);
      end
      generator[0] = gf_mul(generator[0], root);
    end
  endtask

  function automatic logic [15:0] crc16(input logic [7:0] data [6]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 6; i++) begin
      crc = crc ^ {data[i], 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Build a fragment with errors in the C1 word
  function automatic int make_fragment(input logic [15:0] track, input logic [15:0] frame,
                                       input logic [7:0] block, input int error_count,
                                       input bit bad_crc, input bit header_ok);
    int id;
    logic [7:0] header [6];
    logic [15:0] crc;
    logic [7:0] word [140];
    logic [7:0] parity [12];
    logic [7:0] feedback;
    logic [7:0] syndrome;
    bit used [140];
    int position;
    id = fragment_count;
    fragment_count++;
    header[0] = track[15:8];
    header[1] = track[7:0];
    header[2] = frame[15:8];
    header[3] = frame[7:0];
    header[4] = block;
    header[5] = 8'($urandom);
    crc = crc16(header);
    if (bad_crc) begin
      crc = crc ^ 16'h0040;
    end
    for (int i = 0; i < 128; i++) begin
      word[i] = 8'($urandom);
    end
    for (int i = 0; i < 12; i++) begin
      parity[i] = 8'h00;
    end
    for (int i = 0; i < 128; i++) begin
      feedback = word[i] ^ parity[11];
      for (int j = 11; j > 0; j--) begin
        parity[j] = parity[j-1] ^ gf_mul(feedback, generator[j]);
      end
      parity[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < 12; i++) begin
      word[128 + i] = parity[11 - i];
    end
    // Check the encoder: every syndrome is zero
    for (int j = 0; j < 12; j++) begin
      syndrome = 8'h00;
      for (int i = 0; i < 140; i++) begin
        syndrome = gf_mul(syndrome, gf_alpha_pow(j)) ^ word[i];
      end
      if (syndrome != 8'h00) begin
        $fatal(1, "encoder check failed");
      end
    end
    for (int i = 0; i < 128; i++) begin
      frag_payload[id][8*i +: 8] = word[i];
    end
    // Add errors at distinct positions
    for (int i = 0; i < 140; i++) begin
      used[i] = 1'b0;
    end
    for (int e = 0; e < error_count; e++) begin
      do begin
        position = int'($urandom_range(0, 139));
      end while (used[position]);
      used[position] = 1'b1;
      word[position] = word[position] ^ 8'($urandom_range(1, 255));
    end
    if (error_count > 6) begin
      for (int i = 0; i < 128; i++) begin
        frag_payload[id][8*i +: 8] = word[i];
      end
    end
    frag_bytes[id][0] = 8'h1A;
    frag_bytes[id][1] = 8'hCF;
    frag_bytes[id][2] = 8'hFC;
    frag_bytes[id][3] = 8'h1D;
    for (int i = 0; i < 6; i++) begin
      frag_bytes[id][4 + i] = header[i];
    end
    frag_bytes[id][10] = crc[15:8];
    frag_bytes[id][11] = crc[7:0];
    for (int i = 0; i < 140; i++) begin
      frag_bytes[id][12 + i] = word[i];
    end
    frag_frame_of[id] = frame;
    frag_block_of[id] = block[6:0];
    frag_grade[id] = error_count > 6 ? 4'h0 : {1'b1, 3'(6 - error_count)};
    frag_state[id] = (header_ok && !bad_crc) ? PENDING : NOT_OFFERED;
    frag_random_drop[id] = 1'b0;
    frag_after_reset[id] = 1'b0;
    expect_sync++;
    if (bad_crc) begin
      expect_crc++;
    end else if (!header_ok) begin
      expect_range++;
    end else if (error_count > 6) begin
      expect_failed++;
    end else if (error_count > 0) begin
      expect_corrected++;
    end
    return id;
  endfunction

  // Burst under construction
  bit         burst_bits [$];
  int         burst_ids [$];
  int         burst_first_bit [$];
  int         burst_last_bit [$];
  logic [7:0] burst_bytes [$];
  logic [7:0] burst_quals [$];

  task automatic add_junk(input int bit_count);
    for (int i = 0; i < bit_count; i++) begin
      burst_bits.push_back(1'($urandom));
    end
  endtask

  task automatic add_fragment(input int id, input int byte_count);
    burst_ids.push_back(id);
    burst_first_bit.push_back(burst_bits.size());
    for (int i = 0; i < byte_count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        burst_bits.push_back(frag_bytes[id][i][b]);
      end
    end
    burst_last_bit.push_back(burst_bits.size() - 1);
  endtask

  // Pack the bits into bytes with a quality each, and set the expected rank
  task automatic finish_burst();
    int byte_count;
    logic [7:0] value;
    int first_word;
    int last_word;
    logic [7:0] lowest;
    while (burst_bits.size() % 8 != 0) begin
      burst_bits.push_back(1'($urandom));
    end
    byte_count = burst_bits.size() / 8;
    burst_bytes.delete();
    burst_quals.delete();
    for (int i = 0; i < byte_count; i++) begin
      for (int b = 0; b < 8; b++) begin
        value[7 - b] = burst_bits[8*i + b];
      end
      burst_bytes.push_back(value);
      burst_quals.push_back($urandom_range(0, 9) == 0 ? 8'($urandom_range(0, 255)) : 8'($urandom_range(160, 255)));
    end
    for (int f = 0; f < burst_ids.size(); f++) begin
      first_word = burst_first_bit[f] / 32;
      last_word = burst_last_bit[f] / 32;
      lowest = 8'hFF;
      for (int i = 4 * first_word; i < 4 * last_word + 4 && i < byte_count; i++) begin
        if (burst_quals[i] < lowest) begin
          lowest = burst_quals[i];
        end
      end
      frag_qual_min[burst_ids[f]] = lowest;
    end
    if (verbose_fifo) begin
      $display("%0t  burst of %0d bytes: %02x %02x %02x %02x %02x %02x, fragment at bit %0d", $time, byte_count, burst_bytes[0], burst_bytes[1],
               burst_bytes[2], burst_bytes[3], burst_bytes[4], burst_bytes[5], burst_ids.size() > 0 ? burst_first_bit[0] : -1);
    end
    burst_bits.delete();
    burst_ids.delete();
    burst_first_bit.delete();
    burst_last_bit.delete();
  endtask

  // Send the finished burst with gaps of 1 or 2 cycles, then 3 idle cycles
  task automatic send_burst(input int gap_percent);
    @(negedge clk_rd);
    for (int i = 0; i < burst_bytes.size(); i++) begin
      if (i > 0 && $urandom_range(0, 99) < gap_percent) begin
        rd_valid = 1'b0;
        rd_data = 8'($urandom);
        repeat ($urandom_range(1, 2)) @(negedge clk_rd);
      end
      rd_valid = 1'b1;
      rd_data = burst_bytes[i];
      rd_qual = burst_quals[i];
      @(negedge clk_rd);
    end
    rd_valid = 1'b0;
    rd_data = 8'($urandom);
    repeat (3 + $urandom_range(0, 6)) @(negedge clk_rd);
  endtask

  // Mark the fragments of a burst that will be offered
  task automatic expect_offers(input int first_id, input int last_id);
    for (int id = first_id; id <= last_id; id++) begin
      if (frag_state[id] == PENDING) begin
        frag_state[id] = EXPECT_OFFER;
      end
    end
  endtask

  function automatic int find_fragment(input logic [15:0] frame, input logic [6:0] block);
    for (int id = 0; id < fragment_count; id++) begin
      if (frag_frame_of[id] == frame && frag_block_of[id] == block && (frag_state[id] == EXPECT_OFFER || frag_state[id] == MAY_BE_LOST)) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Measure how long the read side stays closed after both resets end
  int closed_cycles = 0;
  int closed_longest = 0;

  always @(posedge clk_rd) begin
    if (rst_rd_n && rst_n && cfg_enable && !dut.fifo_open) begin
      closed_cycles++;
      if (closed_cycles > closed_longest) begin
        closed_longest = closed_cycles;
      end
    end else begin
      closed_cycles = 0;
    end
  end

  // Trace the read interface
  always @(posedge clk_rd) begin
    if (verbose_fifo && rd_valid != dut.u_rd_if.valid_q) begin
      $display("%0t  rd: valid %0d data %02x, accept %0d fill %0d idle %0d held %0d open %0d enable %0d", $time, rd_valid, rd_data,
               dut.u_rd_if.accept, dut.u_rd_if.fill, dut.u_rd_if.idle, dut.u_rd_if.held_valid, dut.u_rd_if.open, dut.u_rd_if.enable);
    end
  end

  // Trace the staging events
  always @(posedge clk_div4) begin
    if (verbose && rst_n) begin
      if (dut.fs_valid && dut.fs_index == 6'd0) $display("%0t  stage: word 0, busy %b, slot %0d", $time, dut.u_stage.busy, dut.u_stage.free_index);
      if (dut.fs_abort) $display("%0t  stage: abort", $time);
      if (dut.sync_found) $display("%0t  sync found", $time);
      if (verbose_fifo && dut.fifo_valid) $display("%0t  fifo word %011x", $time, dut.fifo_word);
      if (dut.fifo_blocked) $display("%0t  fifo blocked", $time);
      if (dut.hdr_valid) $display("%0t  stage: header ok %0d frame %0d block %0d slot %0d", $time, dut.hdr_ok, dut.hdr_frame, dut.hdr_block, dut.u_stage.current_slot);
      if (dut.u_stage.result_valid) $display("%0t  stage: ready slot %0d grade %h", $time, dut.u_stage.result_slot, dut.u_stage.result_grade);
      if (dut.u_stage.free_valid) $display("%0t  stage: free slot %0d", $time, dut.u_stage.free_slot);
      if (dut.c1_done) $display("%0t  stage: c1 done tag %0d ok %0d errors %0d", $time, dut.c1_done_tag, dut.c1_ok, dut.c1_errors);
    end
  end

  // Top side of the fragment port
  typedef enum int {
    PORT_IDLE,
    PORT_OFFERED,
    PORT_ANSWERED,
    PORT_LOWERED,
    PORT_STREAM
  } port_state_t;

  port_state_t port_state = PORT_IDLE;
  int  port_cycle = 0;
  int  port_free_cycle = 0;
  int  port_id = -1;
  int  port_delay = 0;
  bit  port_take = 1'b0;
  int  port_word = 0;
  int  offers_seen = 0;
  int  takes = 0;
  int  drops = 0;
  bit  drop_randomly = 1'b0;
  logic [15:0] distance;

  always @(posedge clk_div2) begin
    port_cycle++;
    frag_take <= 1'b0;
    frag_drop <= 1'b0;
    if (!rst_n) begin
      port_state = PORT_IDLE;
      port_free_cycle = port_cycle;
      if (frag_offer || frag_valid) begin
        fail("fragment port active during rst_n");
      end
    end else begin
      // Check the stream
      if (frag_valid) begin
        if (port_state != PORT_STREAM) begin
          fail("frag_valid without a take");
        end else begin
          if (frag_data !== frag_payload[port_id][32*port_word +: 32]) begin
            fail($sformatf("fragment %0d word %0d: %08x, expected %08x", port_id, port_word, frag_data, frag_payload[port_id][32*port_word +: 32]));
          end
          if (frag_last !== (port_word == 31)) begin
            fail("frag_last not on word 31");
          end
          port_word++;
          if (port_word == 32) begin
            port_state = PORT_IDLE;
            port_free_cycle = port_cycle;
            frag_state[port_id] = TAKEN;
            takes++;
          end
        end
      end else if (port_state == PORT_STREAM && port_word > 0) begin
        fail("gap in the fragment stream");
      end

      // Answer offers
      case (port_state)
        PORT_IDLE: begin
          if (frag_offer) begin
            offers_seen++;
            if (port_cycle - port_free_cycle < 2) begin
              fail("offer less than two cycles after the last word or drop");
            end
            distance = frag_frame - cfg_open_frame;
            if (!cfg_open_valid || !(distance == 16'd0 || distance == 16'd1 || distance[15])) begin
              fail($sformatf("frame %0d offered outside the window", frag_frame));
            end
            port_id = find_fragment(frag_frame, frag_block);
            if (verbose) begin
              $display("%0t offer frame %0d block %0d rank %02x: fragment %0d", $time, frag_frame, frag_block, frag_rank, port_id);
            end
            if (port_id < 0) begin
              fail($sformatf("unexpected offer of frame %0d block %0d", frag_frame, frag_block));
            end else if (frag_rank[7:4] !== frag_grade[port_id]
                         || (!frag_after_reset[port_id] && frag_rank[3:0] !== frag_qual_min[port_id][7:4])) begin
              // The read side drops bytes until it reopens after a reset and
              // packs from there, so the quality of such a fragment is not predicted
              fail($sformatf("fragment %0d rank %02x, expected %02x", port_id, frag_rank, {frag_grade[port_id], frag_qual_min[port_id][7:4]}));
            end
            port_delay = $urandom_range(0, 3);
            port_take = !distance[15] && !(drop_randomly && $urandom_range(0, 4) == 0);
            port_state = PORT_OFFERED;
          end
        end
        PORT_OFFERED: begin
          if (!frag_offer) begin
            fail("offer withdrawn");
            port_state = PORT_IDLE;
          end else if (port_delay == 0) begin
            frag_take <= port_take;
            frag_drop <= !port_take;
            port_state = PORT_ANSWERED;
          end else begin
            port_delay--;
          end
        end
        PORT_ANSWERED: begin
          // The offer falls at this edge
          if (!port_take) begin
            port_free_cycle = port_cycle;
          end
          port_state = PORT_LOWERED;
        end
        PORT_LOWERED: begin
          if (frag_offer) begin
            fail("offer still high after the answer");
          end
          if (port_take) begin
            port_state = PORT_STREAM;
            port_word = 0;
          end else begin
            port_state = PORT_IDLE;
            if (port_id >= 0) begin
              frag_state[port_id] = DROPPED;
            end
            drops++;
          end
        end
        default: begin
          if (frag_offer) begin
            fail("offer during a stream");
          end
        end
      endcase
    end
  end

  // Wait until no fragment is expected any more
  task automatic wait_delivery(input int limit_cycles);
    bit outstanding;
    for (int c = 0; c < limit_cycles; c++) begin
      @(posedge clk_div2);
      outstanding = 1'b0;
      for (int id = 0; id < fragment_count; id++) begin
        if (frag_state[id] == EXPECT_OFFER) begin
          outstanding = 1'b1;
        end
      end
      if (!outstanding && port_state == PORT_IDLE) begin
        return;
      end
    end
    for (int id = 0; id < fragment_count; id++) begin
      if (frag_state[id] == EXPECT_OFFER) begin
        fail($sformatf("fragment %0d (frame %0d block %0d) never offered", id, frag_frame_of[id], frag_block_of[id]));
        frag_state[id] = NOT_OFFERED;
      end
    end
  endtask

  // Compare the counters with the expected increments
  task automatic check_counters(input string label);
    repeat (250) @(posedge clk_div4);
    if (st_sync_found != 16'(expect_sync)) fail($sformatf("%s: SYNC_FOUND %0d, expected %0d", label, st_sync_found, expect_sync));
    if (st_crc_errors != 16'(expect_crc)) fail($sformatf("%s: CRC_ERRORS %0d, expected %0d", label, st_crc_errors, expect_crc));
    if (st_range_errors != 16'(expect_range)) fail($sformatf("%s: RANGE_ERRORS %0d, expected %0d", label, st_range_errors, expect_range));
    if (st_c1_corrected != 16'(expect_corrected)) fail($sformatf("%s: C1_CORRECTED %0d, expected %0d", label, st_c1_corrected, expect_corrected));
    if (st_c1_failed != 16'(expect_failed)) fail($sformatf("%s: C1_FAILED %0d, expected %0d", label, st_c1_failed, expect_failed));
    if (st_stage_drops != 16'(expect_drops)) fail($sformatf("%s: STAGE_DROPS %0d, expected %0d", label, st_stage_drops, expect_drops));
    if (st_truncated != 16'(expect_truncated)) fail($sformatf("%s: TRUNCATED %0d, expected %0d", label, st_truncated, expect_truncated));
    $display("%0t %s: counters sync %0d crc %0d range %0d corrected %0d failed %0d drops %0d truncated %0d interval %0d", $time, label,
             st_sync_found, st_crc_errors, st_range_errors, st_c1_corrected, st_c1_failed, st_stage_drops, st_truncated, st_c1_interval);
  endtask

  task automatic clear_expected_counts();
    expect_sync = 0;
    expect_crc = 0;
    expect_range = 0;
    expect_corrected = 0;
    expect_failed = 0;
    expect_drops = 0;
    expect_truncated = 0;
  endtask

  // Set the top's inputs at a clk_div2 edge
  task automatic set_open(input logic [15:0] frame, input logic valid);
    @(posedge clk_div2);
    #1000;
    cfg_open_frame = frame;
    cfg_open_valid = valid;
  endtask

  // Send n good fragments of one frame in one burst, back to back or with junk between
  task automatic send_frames(input logic [15:0] frame, input int first_block, input int count, input bit back_to_back);
    int id;
    int first_id;
    first_id = fragment_count;
    add_junk($urandom_range(0, 40));
    for (int n = 0; n < count; n++) begin
      id = make_fragment(16'h0120, frame, 8'(first_block + n), $urandom_range(0, 9) == 0 ? 7 : $urandom_range(0, 6), 1'b0, 1'b1);
      add_fragment(id, 152);
      if (!back_to_back) begin
        add_junk($urandom_range(1, 70));
      end
    end
    finish_burst();
    expect_offers(first_id, fragment_count - 1);
    send_burst(15);
  endtask

  int id_a;
  int id_b;
  int id_c;
  int first_wait;

  initial begin
    make_generator();
    verbose = $test$plusargs("verbose");
    verbose_fifo = $test$plusargs("fifo");
    $display("%0t start: resets asserted", $time);
    cfg_track_base = 16'h0100;
    cfg_track_span = 16'h0040;
    repeat (40) @(posedge clk_rd);
    @(posedge clk_div4);
    #1000 rst_n = 1'b1;
    #1000 rst_rd_n = 1'b1;
    cfg_enable = 1'b1;
    set_open(16'd100, 1'b1);
    repeat (40) @(posedge clk_rd);

    // Fragments at every bit offset, each ending its burst
    $display("%0t phase 1: bit offsets, burst ends", $time);
    drop_randomly = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      id_a = make_fragment(16'h0110, 16'd100, 8'(offset), offset % 7, 1'b0, 1'b1);
      add_junk(8 * $urandom_range(0, 5) + offset);
      add_fragment(id_a, 152);
      finish_burst();
      expect_offers(id_a, id_a);
      send_burst(10 * offset);
    end
    wait_delivery(4000);
    check_counters("phase 1");

    // Several fragments in one burst, back to back and apart
    $display("%0t phase 2: fragments back to back, random drops", $time);
    drop_randomly = 1'b1;
    send_frames(16'd100, 20, 5, 1'b1);
    send_frames(16'd101, 30, 5, 1'b0);
    wait_delivery(8000);
    drop_randomly = 1'b0;
    check_counters("phase 2");

    // Header errors and a truncated fragment
    $display("%0t phase 3: CRC, range, truncation", $time);
    id_a = make_fragment(16'h0120, 16'd100, 8'd40, 0, 1'b1, 1'b1);
    id_b = make_fragment(16'h0120, 16'd100, 8'd200, 0, 1'b0, 1'b0);
    id_c = make_fragment(16'h0300, 16'd100, 8'd41, 2, 1'b0, 1'b0);
    add_junk(13);
    add_fragment(id_a, 152);
    add_fragment(id_b, 152);
    add_junk(5);
    add_fragment(id_c, 152);
    finish_burst();
    send_burst(20);
    id_a = make_fragment(16'h0120, 16'd100, 8'd42, 3, 1'b0, 1'b1);
    frag_state[id_a] = NOT_OFFERED;
    expect_corrected--;
    expect_truncated++;
    add_junk(21);
    add_fragment(id_a, 90);
    finish_burst();
    send_burst(20);
    id_a = make_fragment(16'h0120, 16'd100, 8'd43, 0, 1'b0, 1'b1);
    frag_state[id_a] = NOT_OFFERED;
    expect_truncated++;
    add_junk(3);
    add_fragment(id_a, 6);
    finish_burst();
    send_burst(0);
    id_a = make_fragment(16'h0120, 16'd101, 8'd44, 1, 1'b0, 1'b1);
    add_junk(11);
    add_fragment(id_a, 152);
    finish_burst();
    expect_offers(id_a, id_a);
    send_burst(20);
    wait_delivery(4000);
    check_counters("phase 3");

    // Frames ahead wait, older frames are offered and dropped
    $display("%0t phase 4: waiting and older frames", $time);
    first_wait = fragment_count;
    send_frames(16'd105, 50, 2, 1'b0);
    for (int id = first_wait; id < fragment_count; id++) begin
      frag_state[id] = PENDING;
    end
    send_frames(16'd98, 60, 2, 1'b1);
    send_frames(16'd107, 70, 1, 1'b0);
    for (int id = fragment_count - 1; id < fragment_count; id++) begin
      frag_state[id] = PENDING;
    end
    wait_delivery(4000);
    repeat (4) @(posedge clk_div2);
    if (!st_wait || st_wait_frame != 16'd105) begin
      fail($sformatf("st_wait %0d frame %0d, expected 1 and 105", st_wait, st_wait_frame));
    end
    check_counters("phase 4");

    // Read channel reset in mid fragment: staged fragments stay
    $display("%0t phase 5: rst_rd_n alone in mid fragment", $time);
    id_a = make_fragment(16'h0120, 16'd100, 8'd80, 2, 1'b0, 1'b1);
    frag_state[id_a] = NOT_OFFERED;
    expect_corrected--;
    expect_truncated++;
    add_junk(7);
    add_fragment(id_a, 152);
    finish_burst();
    fork
      send_burst(0);
      begin
        repeat (60) @(posedge clk_rd);
        #1000 rst_rd_n = 1'b0;
        repeat (16) @(posedge clk_rd);
        #1000 rst_rd_n = 1'b1;
      end
    join
    // Send from the first cycle after the reset: junk, then a fragment
    id_b = make_fragment(16'h0120, 16'd101, 8'd81, 1, 1'b0, 1'b1);
    frag_after_reset[id_b] = 1'b1;
    add_junk(8 * 40);
    add_fragment(id_b, 152);
    finish_burst();
    expect_offers(id_b, id_b);
    #1000 rst_rd_n = 1'b0;
    repeat (16) @(posedge clk_rd);
    #1000 rst_rd_n = 1'b1;
    send_burst(0);
    wait_delivery(4000);
    check_counters("phase 5");
    if (!st_wait || st_wait_frame != 16'd105) begin
      fail("staged fragments lost by rst_rd_n");
    end

    // Release the waiting frames
    set_open(16'd104, 1'b1);
    for (int id = first_wait; id < fragment_count; id++) begin
      if (frag_state[id] == PENDING && frag_frame_of[id] == 16'd105) begin
        frag_state[id] = EXPECT_OFFER;
      end
    end
    wait_delivery(4000);
    repeat (4) @(posedge clk_div2);
    if (!st_wait || st_wait_frame != 16'd107) begin
      fail($sformatf("st_wait %0d frame %0d, expected 1 and 107", st_wait, st_wait_frame));
    end
    set_open(16'd106, 1'b1);
    for (int id = first_wait; id < fragment_count; id++) begin
      if (frag_state[id] == PENDING) begin
        frag_state[id] = EXPECT_OFFER;
      end
    end
    wait_delivery(4000);
    repeat (4) @(posedge clk_div2);
    if (st_wait) begin
      fail("st_wait still set");
    end

    // Fill the staging buffer with no frame open
    $display("%0t phase 6: staging full", $time);
    set_open(16'd200, 1'b0);
    first_wait = fragment_count;
    send_frames(16'd200, 0, 9, 1'b0);
    frag_state[fragment_count - 1] = NOT_OFFERED;
    if (frag_grade[fragment_count - 1] == 4'h0) begin
      expect_failed--;
    end else if (frag_grade[fragment_count - 1] != 4'hE) begin
      expect_corrected--;
    end
    expect_drops++;
    repeat (200) @(posedge clk_div4);
    if (!st_full) begin
      fail("st_full not set with eight slots in use");
    end
    if (!st_wait || st_wait_frame != 16'd200) begin
      fail("st_wait not set for the oldest waiting slot");
    end
    if (frag_offer) begin
      fail("offer with no frame open");
    end
    check_counters("phase 6");
    set_open(16'd200, 1'b1);
    wait_delivery(6000);
    if (st_full) begin
      fail("st_full still set");
    end

    // Core reset alone in mid traffic: everything from the sync finder on
    $display("%0t phase 7: rst_n alone in mid traffic", $time);
    first_wait = fragment_count;
    send_frames(16'd210, 0, 1, 1'b0);
    frag_state[first_wait] = MAY_BE_LOST;
    set_open(16'd200, 1'b0);
    first_wait = fragment_count;
    id_a = make_fragment(16'h0120, 16'd200, 8'd90, 0, 1'b0, 1'b1);
    frag_state[id_a] = MAY_BE_LOST;
    add_junk(9);
    add_fragment(id_a, 152);
    finish_burst();
    fork
      send_burst(0);
      begin
        repeat (70) @(posedge clk_rd);
        @(posedge clk_div4);
        #1000 rst_n = 1'b0;
        repeat (8) @(posedge clk_div4);
        #1000 rst_n = 1'b1;
      end
    join
    clear_expected_counts();
    check_counters("after rst_n");
    for (int id = 0; id < fragment_count; id++) begin
      if (frag_state[id] == MAY_BE_LOST || frag_state[id] == PENDING) begin
        frag_state[id] = NOT_OFFERED;
      end
    end
    set_open(16'd300, 1'b1);
    // Send from the first cycle after the reset
    id_b = make_fragment(16'h0120, 16'd300, 8'd91, 4, 1'b0, 1'b1);
    frag_after_reset[id_b] = 1'b1;
    add_junk(8 * 40 + 3);
    add_fragment(id_b, 152);
    finish_burst();
    expect_offers(id_b, id_b);
    @(posedge clk_div4);
    #1000 rst_n = 1'b0;
    repeat (8) @(posedge clk_div4);
    #1000 rst_n = 1'b1;
    send_burst(0);
    wait_delivery(4000);
    check_counters("phase 7");

    if (st_c1_interval == 8'd0 || st_c1_interval > 8'd56) begin
      fail($sformatf("c1_interval %0d outside 1 to 56", st_c1_interval));
    end
    $display("FIGURE c1_interval %0d", st_c1_interval);

    // Both resets together at their minimum lengths
    $display("%0t phase 8: both resets together", $time);
    fork
      begin
        @(posedge clk_div4);
        #1000 rst_n = 1'b0;
        repeat (8) @(posedge clk_div4);
        #1000 rst_n = 1'b1;
      end
      begin
        @(posedge clk_rd);
        #1000 rst_rd_n = 1'b0;
        repeat (16) @(posedge clk_rd);
        #1000 rst_rd_n = 1'b1;
      end
    join
    clear_expected_counts();
    repeat (40) @(negedge clk_rd);
    send_frames(16'd300, 100, 4, 1'b1);
    wait_delivery(6000);
    check_counters("phase 8");

    // Each reset alone at its minimum length, started in successive read
    // cycles of a transfer, then a fragment from the first cycle after it
    $display("%0t phase 9: resets at every phase of a transfer", $time);
    for (int k = 0; k < 24; k++) begin
      id_a = make_fragment(16'h0120, 16'd300, 8'(k), k % 7, 1'b0, 1'b1);
      frag_state[id_a] = MAY_BE_LOST;
      frag_after_reset[id_a] = 1'b1;
      add_junk(k);
      add_fragment(id_a, 152);
      finish_burst();
      fork
        send_burst(10);
        begin
          repeat (20 + 9 * k) @(posedge clk_rd);
          if (k % 2 == 0) begin
            #(1000 + 500 * (k % 5)) rst_rd_n = 1'b0;
            repeat (16) @(posedge clk_rd);
            #1000 rst_rd_n = 1'b1;
          end else begin
            @(posedge clk_div4);
            #1000 rst_n = 1'b0;
            repeat (8) @(posedge clk_div4);
            #1000 rst_n = 1'b1;
          end
        end
      join
      id_b = make_fragment(16'h0120, 16'd301, 8'(k), (k + 3) % 7, 1'b0, 1'b1);
      frag_after_reset[id_b] = 1'b1;
      add_junk(8 * 40 + k);
      add_fragment(id_b, 152);
      finish_burst();
      expect_offers(id_b, id_b);
      send_burst(10);
      wait_delivery(4000);
      if (frag_state[id_b] != TAKEN) begin
        fail($sformatf("fragment after reset %0d not delivered", k));
      end
    end

    $display("%0t offers %0d, takes %0d, drops %0d", $time, offers_seen, takes, drops);
    $display("read side closed for at most %0d clk_rd cycles after a reset", closed_longest);
    if (errors == 0) begin
      $display("PASS rdr_head_tb");
    end else begin
      $display("FAIL rdr_head_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $fatal(1, "timeout");
  end

endmodule
