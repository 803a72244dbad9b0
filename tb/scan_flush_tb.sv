// Scan chain flush
`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef RDR_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam int LIMIT = 4096;
  localparam int PATTERN = LIMIT + 8;
  localparam int CYCLES = PATTERN + LIMIT;
  localparam logic [7:0] HEADER = 8'b0011_0101;

  logic                scan_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '1;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   pattern [PATTERN];
  logic [CHAINS-1:0]   observed [CYCLES];
  int                  length [CHAINS];
  int                  failures = 0;

`ifdef RDR_TOP
  rdr_top dut (
    .clk_core   (1'b0),
    .hclk       (1'b0),
    .scan_clk   (scan_clk),
    .clk_rd0    (1'b0),
    .clk_rd1    (1'b0),
    .clk_rd2    (1'b0),
    .clk_rd3    (1'b0),
    .rst_core_n (1'b1),
    .hresetn    (1'b1),
    .rst_rd0_n  (1'b1),
    .rst_rd1_n  (1'b1),
    .rst_rd2_n  (1'b1),
    .rst_rd3_n  (1'b1),
    .rd0_data   (8'h00),
    .rd0_valid  (1'b0),
    .rd0_qual   (8'h00),
    .rd1_data   (8'h00),
    .rd1_valid  (1'b0),
    .rd1_qual   (8'h00),
    .rd2_data   (8'h00),
    .rd2_valid  (1'b0),
    .rd2_qual   (8'h00),
    .rd3_data   (8'h00),
    .rd3_valid  (1'b0),
    .rd3_qual   (8'h00),
    .hsel       (1'b0),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .irq        (),
    .fr_data    (),
    .fr_valid   (),
    .fr_ready   (1'b0),
    .fr_sof     (),
    .fr_eof     (),
    .fr_frame   (),
    .fr_erasures(),
    .fr_uncorr  (),
    .wp_in      (144'h0),
    .wp_out     (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // The top feeds both divided clocks from scan_clk in the test modes
  rdr_head dut (
    .clk_rd         (1'b0),
    .rst_rd_n       (1'b1),
    .rd_data        (8'h00),
    .rd_valid       (1'b0),
    .rd_qual        (8'h00),
    .clk_div2       (scan_clk),
    .clk_div4       (scan_clk),
    .rst_n          (1'b1),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frag_offer     (),
    .frag_frame     (),
    .frag_block     (),
    .frag_rank      (),
    .frag_take      (1'b0),
    .frag_drop      (1'b0),
    .frag_data      (),
    .frag_valid     (),
    .frag_last      (),
    .cfg_enable     (1'b0),
    .cfg_track_base (16'h0),
    .cfg_track_span (16'h0),
    .cfg_open_frame (16'h0),
    .cfg_open_valid (1'b0),
    .st_wait        (),
    .st_wait_frame  (),
    .st_full        (),
    .st_sync_found  (),
    .st_crc_errors  (),
    .st_range_errors(),
    .st_c1_corrected(),
    .st_c1_failed   (),
    .st_stage_drops (),
    .st_truncated   (),
    .st_c1_interval ()
  );
`endif

  // Run the tester clock
  always #20 scan_clk = ~scan_clk;

  initial begin
    // Make the pattern, a fixed header then random bits per chain
    for (int i = 0; i < PATTERN; i++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[i][c] = i < 8 ? HEADER[7-i] : 1'($urandom);
      end
    end

    // Fill every chain with ones
    $display("scan_flush: filling %0d chains with ones", CHAINS);
    scan_in = '1;
    repeat (LIMIT) @(posedge scan_clk);
    #10;

    // Shift the pattern in and record the outputs after each edge
    $display("scan_flush: shifting %0d pattern bits", PATTERN);
    for (int n = 0; n < CYCLES; n++) begin
      scan_in = n < PATTERN ? pattern[n] : '1;
      @(posedge scan_clk);
      #10;
      observed[n] = scan_out;
      if (n % 2048 == 2047) begin
        $display("scan_flush: %0d of %0d cycles", n + 1, CYCLES);
      end
    end

    // Find each chain's length from the first pattern bit out
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      for (int n = CYCLES - 1; n >= 0; n--) begin
        if (observed[n][c] == 1'b0) begin
          length[c] = n + 1;
        end
      end
      if (length[c] == 0 || length[c] > LIMIT) begin
        $display("scan_flush: chain %0d FAIL, the pattern never came out", c);
        failures++;
        continue;
      end
      if (length[c] == 1) begin
        $display("scan_flush: chain %0d FAIL, its output is 0 after the fill with ones", c);
        failures++;
        continue;
      end

      // Compare the whole pattern
      begin
        int errors;
        int first;
        errors = 0;
        first = -1;
        for (int i = 0; i < PATTERN; i++) begin
          if (observed[length[c] - 1 + i][c] !== pattern[i][c]) begin
            errors++;
            if (first < 0) first = i;
          end
        end
        if (errors == 0) begin
          $display("scan_flush: chain %0d length %0d, %0d bits intact", c, length[c], PATTERN);
        end else begin
          $display("scan_flush: chain %0d FAIL, length %0d, %0d of %0d bits wrong, first at bit %0d", c, length[c], errors, PATTERN, first);
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
