// Four-state reset check of rdr_top
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF = 4.237;
  localparam real READ_HALF = 6.25;
  localparam real AHB_HALF = 10.0;
  localparam real SCAN_HALF = 20.0;
  localparam real RUN_NS = 5000.0;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic [3:0]   clk_rd = 4'b0000;
  logic         rst_core_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [3:0]   rst_rd_n = 4'b1111;
  logic [3:0][7:0] rd_data = '0;
  logic [3:0]   rd_valid = '0;
  logic [3:0][7:0] rd_qual = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [63:0]  fr_data;
  logic         fr_valid;
  logic         fr_ready = 1'b1;
  logic         fr_sof;
  logic         fr_eof;
  logic [15:0]  fr_frame;
  logic [7:0]   fr_erasures;
  logic         fr_uncorr;
  logic [143:0] wp_in = '0;
  logic [143:0] wp_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // Check windows, opened as each domain leaves reset
  logic core_checked = 1'b0;
  logic ahb_checked = 1'b0;
  logic any_checked = 1'b0;
  int   failures = 0;
  int   samples = 0;
  int   reads = 0;

  // A single slave sees its own hreadyout as hready; an unknown one reads as a wait
  assign hready = (hreadyout === 1'b1);

  rdr_top dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .clk_rd0    (clk_rd[0]),
    .clk_rd1    (clk_rd[1]),
    .clk_rd2    (clk_rd[2]),
    .clk_rd3    (clk_rd[3]),
    .rst_core_n (rst_core_n),
    .hresetn    (hresetn),
    .rst_rd0_n  (rst_rd_n[0]),
    .rst_rd1_n  (rst_rd_n[1]),
    .rst_rd2_n  (rst_rd_n[2]),
    .rst_rd3_n  (rst_rd_n[3]),
    .rd0_data   (rd_data[0]),
    .rd0_valid  (rd_valid[0]),
    .rd0_qual   (rd_qual[0]),
    .rd1_data   (rd_data[1]),
    .rd1_valid  (rd_valid[1]),
    .rd1_qual   (rd_qual[1]),
    .rd2_data   (rd_data[2]),
    .rd2_valid  (rd_valid[2]),
    .rd2_qual   (rd_qual[2]),
    .rd3_data   (rd_data[3]),
    .rd3_valid  (rd_valid[3]),
    .rd3_qual   (rd_qual[3]),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .fr_data    (fr_data),
    .fr_valid   (fr_valid),
    .fr_ready   (fr_ready),
    .fr_sof     (fr_sof),
    .fr_eof     (fr_eof),
    .fr_frame   (fr_frame),
    .fr_erasures(fr_erasures),
    .fr_uncorr  (fr_uncorr),
    .wp_in      (wp_in),
    .wp_out     (wp_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run the clocks, the asynchronous ones at their own offsets
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(AHB_HALF) hclk = ~hclk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;
  initial begin
    #1.3;
    forever #(READ_HALF) clk_rd[0] = ~clk_rd[0];
  end
  initial begin
    #2.9;
    forever #(READ_HALF) clk_rd[1] = ~clk_rd[1];
  end
  initial begin
    #4.7;
    forever #(READ_HALF) clk_rd[2] = ~clk_rd[2];
  end
  initial begin
    #5.3;
    forever #(READ_HALF) clk_rd[3] = ~clk_rd[3];
  end

  // Report one unknown output
  task automatic fail(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("fourstate: FAIL at %0.3f ns: %s = %s", $realtime, name, value);
    end
  endtask

  // Check the outputs that must always be known
  // fr_data may be unknown while fr_valid is low, and hrdata outside the
  // edge that ends an OKAY read (checked in the AHB task).
  task automatic check_outputs();
    samples++;
    if (any_checked && $isunknown(scan_out)) fail("scan_out", $sformatf("%b", scan_out));
    if (ahb_checked) begin
      if ($isunknown(hreadyout)) fail("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) fail("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq)) fail("irq", $sformatf("%b", irq));
    end
    if (core_checked) begin
      if ($isunknown(fr_valid)) fail("fr_valid", $sformatf("%b", fr_valid));
      if ($isunknown(fr_sof)) fail("fr_sof", $sformatf("%b", fr_sof));
      if ($isunknown(fr_eof)) fail("fr_eof", $sformatf("%b", fr_eof));
      if ($isunknown(fr_frame)) fail("fr_frame", $sformatf("%h", fr_frame));
      if ($isunknown(fr_erasures)) fail("fr_erasures", $sformatf("%h", fr_erasures));
      if ($isunknown(fr_uncorr)) fail("fr_uncorr", $sformatf("%b", fr_uncorr));
      if ($isunknown(wp_out)) fail("wp_out", $sformatf("%h", wp_out));
      if (fr_valid === 1'b1 && $isunknown(fr_data)) fail("fr_data with fr_valid", $sformatf("%h", fr_data));
    end
  endtask

  // Sample at every clock edge and 1 ps after any output change
  always @(posedge clk_core or negedge clk_core or posedge hclk or negedge hclk) begin
    check_outputs();
  end
  always @(hreadyout or hresp or irq or fr_valid or fr_sof or fr_eof or fr_frame or fr_erasures or fr_uncorr or wp_out or scan_out or fr_data) begin
    #0.001;
    check_outputs();
  end

  // Drive known random channel traffic and pass-through data
  for (genvar n = 0; n < 4; n++) begin : g_channel
    always @(posedge clk_rd[n]) begin
      #0.5;
      rd_valid[n] <= $urandom_range(0, 3) != 0;
      rd_data[n] <= 8'($urandom);
      rd_qual[n] <= 8'($urandom);
    end
  end
  always @(posedge clk_core) begin
    #0.5;
    wp_in <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    fr_ready <= 1'($urandom_range(0, 1));
  end

  // Run one AHB transfer and check read data at its last edge
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do @(posedge hclk); while (hready !== 1'b1);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge hclk); while (hready !== 1'b1);
    if (!write && hresp === 1'b0) begin
      reads++;
      if ($isunknown(hrdata)) fail("hrdata at the end of an OKAY read", $sformatf("%h", hrdata));
    end
    $display("fourstate: %s 0x%03h %s, hrdata %h", write ? "write" : "read ", address, hresp === 1'b0 ? "OKAY " : "ERROR", hrdata);
  endtask

  // Assert every reset at the start for its minimum length
  initial begin
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    rst_rd_n = 4'b0000;
    $display("fourstate: resets asserted");
    fork
      begin
        repeat (8) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_checked = 1'b1;
        any_checked = 1'b1;
        $display("fourstate: hresetn released at %0.3f ns", $realtime);
      end
      begin
        repeat (32) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
        $display("fourstate: rst_core_n released at %0.3f ns", $realtime);
      end
    join
  end

  // Release each channel reset after 16 of its own cycles
  for (genvar n = 0; n < 4; n++) begin : g_read_reset
    initial begin
      #1;
      repeat (16) @(posedge clk_rd[n]);
      @(negedge clk_rd[n]);
      rst_rd_n[n] = 1'b1;
      $display("fourstate: rst_rd%0d_n released at %0.3f ns", n, $realtime);
    end
  end

  // Access the registers, then repeat each reset alone
  initial begin
    wait (core_checked && ahb_checked);
    repeat (12) @(posedge hclk);
    ahb_transfer(1'b0, 12'h000, 3'd2, '0);
    ahb_transfer(1'b1, 12'h024, 3'd2, 32'h0000_001f);
    ahb_transfer(1'b1, 12'h004, 3'd2, 32'h0000_0001);
    ahb_transfer(1'b0, 12'h008, 3'd2, '0);
    ahb_transfer(1'b0, 12'h100, 3'd2, '0);
    ahb_transfer(1'b0, 12'h3f0, 3'd2, '0);
    ahb_transfer(1'b0, 12'h000, 3'd1, '0);

    #1000;
    $display("fourstate: rst_core_n asserted alone");
    @(negedge clk_core);
    rst_core_n = 1'b0;
    fork
      ahb_transfer(1'b0, 12'h000, 3'd2, '0);
      begin
        repeat (32) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    $display("fourstate: rst_core_n released at %0.3f ns", $realtime);
    repeat (20) @(posedge hclk);
    ahb_transfer(1'b0, 12'h024, 3'd2, '0);

    #300;
    $display("fourstate: hresetn asserted alone");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    $display("fourstate: hresetn released at %0.3f ns", $realtime);
    ahb_transfer(1'b0, 12'h000, 3'd2, '0);

    #100;
    $display("fourstate: rst_rd0_n asserted alone");
    @(negedge clk_rd[0]);
    rst_rd_n[0] = 1'b0;
    repeat (16) @(posedge clk_rd[0]);
    @(negedge clk_rd[0]);
    rst_rd_n[0] = 1'b1;
    $display("fourstate: rst_rd0_n released at %0.3f ns", $realtime);
  end

  // Finish after the run time
  initial begin
    #(RUN_NS);
    $display("fourstate: %0d samples, %0d OKAY reads checked, %0d unknown outputs", samples, reads, failures);
    if (failures == 0 && reads >= 4) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
