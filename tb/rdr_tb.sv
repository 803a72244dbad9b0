// Top-level testbench
`timescale 1ns / 1ps

module rdr_tb;

  localparam int WORDS_PER_FRAME = 1792;
  localparam int CHANNEL_DEPTH = 65536;
  localparam int FRAME_DEPTH = 64;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam real ENABLE_DELAY_NS = 100.0;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_NEXT_FRAME = 12'h00C;
  localparam logic [11:0] REG_TRACK_BASE = 12'h010;
  localparam logic [11:0] REG_TRACK_SPAN = 12'h014;
  localparam logic [11:0] REG_CLOSE_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_GAP_TIMEOUT = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_FRAMES_SENT = 12'h028;
  localparam logic [11:0] REG_C2_CYCLES = 12'h040;
  localparam logic [11:0] REG_SLOT_CYCLES = 12'h044;
  localparam logic [11:0] REG_COMMIT_CYCLES = 12'h048;
  localparam logic [11:0] REG_HEAD_BASE = 12'h100;
  localparam logic [11:0] HEAD_SYNC_FOUND = 12'h00;
  localparam logic [11:0] HEAD_C1_INTERVAL = 12'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5244_5231;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_rd0 = 1'b0;
  logic clk_rd1 = 1'b0;
  logic clk_rd2 = 1'b0;
  logic clk_rd3 = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;
  logic rst_rd_n [4];
  wire [3:0] clk_rd = {clk_rd3, clk_rd2, clk_rd1, clk_rd0};

  // Read channels
  logic [7:0] rd_data [4];
  logic rd_valid [4];
  logic [7:0] rd_qual [4];

  // AHB
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;

  // Frame port, pass-through, scan
  logic [63:0] fr_data;
  logic fr_valid;
  logic fr_ready = 1'b1;
  logic fr_sof;
  logic fr_eof;
  logic [15:0] fr_frame;
  logic [7:0] fr_erasures;
  logic fr_uncorr;
  logic [143:0] wp_in = '0;
  logic [143:0] wp_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Drive and check each port on the clock that the design uses for it
  // In the test modes every clock root inside the design is scan_clk.
  wire bus_clk = test_mode ? scan_clk : hclk;
  wire pass_clk = test_mode ? scan_clk : clk_core;
  wire [3:0] channel_clk = test_mode ? {4{scan_clk}} : clk_rd;

  rdr_top dut (
    .clk_core(clk_core),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .clk_rd0(clk_rd0),
    .clk_rd1(clk_rd1),
    .clk_rd2(clk_rd2),
    .clk_rd3(clk_rd3),
    .rst_core_n(rst_core_n),
    .hresetn(hresetn),
    .rst_rd0_n(rst_rd_n[0]),
    .rst_rd1_n(rst_rd_n[1]),
    .rst_rd2_n(rst_rd_n[2]),
    .rst_rd3_n(rst_rd_n[3]),
    .rd0_data(rd_data[0]),
    .rd0_valid(rd_valid[0]),
    .rd0_qual(rd_qual[0]),
    .rd1_data(rd_data[1]),
    .rd1_valid(rd_valid[1]),
    .rd1_qual(rd_qual[1]),
    .rd2_data(rd_data[2]),
    .rd2_valid(rd_valid[2]),
    .rd2_qual(rd_qual[2]),
    .rd3_data(rd_data[3]),
    .rd3_valid(rd_valid[3]),
    .rd3_qual(rd_qual[3]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .fr_data(fr_data),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_sof(fr_sof),
    .fr_eof(fr_eof),
    .fr_frame(fr_frame),
    .fr_erasures(fr_erasures),
    .fr_uncorr(fr_uncorr),
    .wp_in(wp_in),
    .wp_out(wp_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_name;
  int unsigned seed;
  real core_period;
  int errors = 0;
  int max_errors = 20;
  bit finished = 1'b0;

  // Case data
  logic [31:0] rd_mem [4][CHANNEL_DEPTH];
  logic [31:0] channel_buffer [CHANNEL_DEPTH];
  logic [31:0] setup_mem [512];
  logic [31:0] frames_mem [FRAME_DEPTH];
  logic [63:0] words_mem [FRAME_DEPTH * WORDS_PER_FRAME];
  logic [31:0] regs_mem [768];
  int frame_count;
  longint stream_cycles;

  // Channel driver state
  bit rd_active [4];
  bit rd_pause [4];
  bit rd_parked [4];
  bit rd_done [4];
  int rd_pos [4];
  int rd_stop [4];
  int rd_idle [4];

  // Frame checker state
  bit loose = 1'b0;
  bit port_idle_expected = 1'b0;
  int backpressure_percent = 0;
  int next_index = 0;
  int current_index = 0;
  int word_index = 0;
  bit in_frame = 1'b0;
  logic [15:0] current_frame;
  logic [7:0] current_erasures;
  logic current_uncorr;
  bit block_match;
  bit block_zero;
  int frames_out = 0;
  int words_out = 0;
  realtime first_sof_time;
  realtime last_sof_time;
  bit stalled = 1'b0;
  logic [90:0] stalled_value;

  // Pass-through checker state
  logic [143:0] wp_history [3];
  int wp_cycles = 0;

  // Report a failure and stop after too many
  task automatic fail(input string message);
    if (!finished) begin
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      if (errors >= max_errors) begin
        finish_run();
      end
    end
  endtask

  // End the run with its verdict
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    end

    // Stop this process so that nothing prints after the verdict
    forever @(posedge clk_core);
  endtask

  // Generate clocks
  initial begin
    core_period = 8.474;
    void'($value$plusargs("period_ns=%f", core_period));

    // Take the period as clk_div2's when the partition is the design judged
    if ($test$plusargs("period_is_div2")) begin
      core_period = core_period / 2.0;
    end
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial forever #10.0 hclk = ~hclk;
  initial forever #20.0 scan_clk = ~scan_clk;

  // Give each read channel its own phase and a slight drift
  initial begin
    #0.7;
    forever #6.250 clk_rd0 = ~clk_rd0;
  end

  initial begin
    #3.9;
    forever #6.247 clk_rd1 = ~clk_rd1;
  end

  initial begin
    #7.1;
    forever #6.253 clk_rd2 = ~clk_rd2;
  end

  initial begin
    #10.3;
    forever #6.244 clk_rd3 = ~clk_rd3;
  end

  // Drive the read channels from the case
  for (genvar c = 0; c < 4; c++) begin : channel
    initial begin
      rd_valid[c] = 1'b0;
      rd_data[c] = '0;
      rd_qual[c] = '0;
      forever begin
        @(negedge channel_clk[c]);
        rd_valid[c] = 1'b0;
        if (rd_active[c]) begin
          if (rd_idle[c] > 0) begin
            rd_idle[c]--;
          end else if (rd_mem[c][rd_pos[c]] == END_MARK || rd_pos[c] >= rd_stop[c]) begin
            rd_active[c] = 1'b0;
            rd_done[c] = 1'b1;
          end else if (rd_pause[c]) begin
            rd_parked[c] = 1'b1;
          end else begin
            rd_parked[c] = 1'b0;
            rd_valid[c] = 1'b1;
            rd_data[c] = rd_mem[c][rd_pos[c]][7:0];
            rd_qual[c] = rd_mem[c][rd_pos[c]][15:8];
            rd_pos[c]++;
            rd_idle[c] = 0;
            if (rd_mem[c][rd_pos[c]] != END_MARK) begin
              rd_idle[c] = int'(rd_mem[c][rd_pos[c]][31:16]);
            end
          end
        end
      end
    end
  end

  // Start every channel at an entry and run it up to a limit
  task automatic start_channels(input int first, input int stop);
    for (int c = 0; c < 4; c++) begin
      rd_pos[c] = first;
      rd_stop[c] = stop;
      rd_idle[c] = 0;
      if (rd_mem[c][first] != END_MARK) begin
        rd_idle[c] = int'(rd_mem[c][first][31:16]);
      end
      rd_pause[c] = 1'b0;
      rd_parked[c] = 1'b0;
      rd_done[c] = 1'b0;
      rd_active[c] = 1'b1;
    end
  endtask

  // Stop every channel at once
  task automatic stop_channels();
    for (int c = 0; c < 4; c++) begin
      rd_active[c] = 1'b0;
      rd_done[c] = 1'b1;
    end
  endtask

  function automatic bit channels_done();
    return rd_done[0] && rd_done[1] && rd_done[2] && rd_done[3];
  endfunction

  // Check the pass-through in every core cycle
  always @(negedge pass_clk) begin
    if (wp_cycles >= 4 && wp_out !== wp_history[2]) begin
      fail($sformatf("wp_out %h is not wp_in of three cycles earlier %h", wp_out, wp_history[2]));
    end
    wp_history[2] = wp_history[1];
    wp_history[1] = wp_history[0];
    wp_in = {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
    wp_history[0] = wp_in;
    wp_cycles++;
  end

  // Check the AHB port while hresetn is low
  // Skip the event at time 0, which comes before the reset has acted.
  always @(negedge bus_clk) begin
    if (!hresetn && $realtime > 0.0) begin
      if (!hreadyout) begin
        fail("hreadyout low while hresetn is low");
      end
      if (hrdata !== 32'd0) begin
        fail($sformatf("hrdata %h while hresetn is low, expected 0", hrdata));
      end
      if (irq) begin
        fail("irq high while hresetn is low");
      end
    end
  end

  // Abandon the frame in progress when the core resets
  always @(negedge rst_core_n) begin
    in_frame = 1'b0;
    stalled = 1'b0;
    if (loose) begin
      next_index = 0;
    end
  end

  // Find the expected frame for a first word
  function automatic int find_frame(input logic [15:0] number, input int from);
    for (int i = from; i < frame_count; i++) begin
      if (frames_mem[i][15:0] == number) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Check one word that moves on the frame port
  task automatic take_word();
    logic [63:0] expected;

    // Open a frame on its first word
    if (!in_frame) begin
      if (!fr_sof) begin
        fail($sformatf("word without fr_sof outside a frame (frame %0d)", fr_frame));
        return;
      end
      if (loose) begin
        current_index = find_frame(fr_frame, next_index);
        if (current_index < 0) begin
          fail($sformatf("frame %0d out of order, repeated or not in the case", fr_frame));
          current_index = 0;
        end
      end else begin
        current_index = next_index;
        if (current_index >= frame_count) begin
          fail($sformatf("frame %0d sent beyond the %0d expected frames", fr_frame, frame_count));
          current_index = frame_count - 1;
        end
      end
      current_frame = fr_frame;
      current_erasures = fr_erasures;
      current_uncorr = fr_uncorr;
      word_index = 0;
      in_frame = 1'b1;
      if (frames_out == 0) begin
        first_sof_time = $realtime;
      end
      last_sof_time = $realtime;

      // Compare the sideband with the case
      if (loose) begin
        if (fr_erasures < frames_mem[current_index][23:16]) begin
          fail($sformatf("frame %0d has %0d erasures, fewer than the case's %0d", fr_frame, fr_erasures,
                         frames_mem[current_index][23:16]));
        end
      end else if ({fr_uncorr, fr_erasures, fr_frame} != frames_mem[current_index][24:0]) begin
        fail($sformatf("frame sideband frame %0d erasures %0d uncorr %0d, expected frame %0d erasures %0d uncorr %0d",
                       fr_frame, fr_erasures, fr_uncorr, frames_mem[current_index][15:0],
                       frames_mem[current_index][23:16], frames_mem[current_index][24]));
      end
      if (fr_uncorr != (fr_erasures > 8'd16)) begin
        fail($sformatf("frame %0d: fr_uncorr %0d with %0d erasures", fr_frame, fr_uncorr, fr_erasures));
      end
    end else begin
      if (fr_sof) begin
        fail($sformatf("fr_sof on word %0d of frame %0d", word_index, current_frame));
      end
      if (fr_frame != current_frame || fr_erasures != current_erasures || fr_uncorr != current_uncorr) begin
        fail($sformatf("sideband changed inside frame %0d at word %0d", current_frame, word_index));
      end
    end

    // Compare the data
    expected = words_mem[current_index * WORDS_PER_FRAME + word_index];
    if (word_index % 16 == 0) begin
      block_match = 1'b1;
      block_zero = 1'b1;
    end
    if (fr_data != expected) begin
      block_match = 1'b0;
      if (!loose) begin
        fail($sformatf("frame %0d word %0d (block %0d row %0d): %h, expected %h", current_frame, word_index,
                       word_index / 16, word_index % 16, fr_data, expected));
      end
    end
    if (fr_data != 64'd0) begin
      block_zero = 1'b0;
    end
    if (loose && word_index % 16 == 15 && !block_match && !(current_uncorr && block_zero)) begin
      fail($sformatf("frame %0d block %0d differs from the case", current_frame, word_index / 16));
    end

    // Close the frame on its last word
    if (word_index == WORDS_PER_FRAME - 1) begin
      if (!fr_eof) begin
        fail($sformatf("no fr_eof on the last word of frame %0d", current_frame));
      end
      in_frame = 1'b0;
      next_index = current_index + 1;
      frames_out++;
      $display("%0.1f ns: frame %0d done (%0d of %0d, erasures %0d, uncorrectable %0d)", $realtime, current_frame,
               frames_out, frame_count, current_erasures, current_uncorr);
    end else begin
      if (fr_eof) begin
        fail($sformatf("fr_eof on word %0d of frame %0d", word_index, current_frame));
      end
      word_index++;
    end
    words_out++;
  endtask

  // Check the frame port in every core cycle
  always @(negedge clk_core) begin
    logic ready;
    logic [90:0] value;

    value = {fr_data, fr_sof, fr_eof, fr_frame, fr_erasures, fr_uncorr};

    // Check that a stalled word holds
    if (stalled && rst_core_n) begin
      if (!fr_valid) begin
        fail("fr_valid fell while fr_ready was low");
      end else if (value != stalled_value) begin
        fail("frame port changed while fr_valid was high and fr_ready low");
      end
    end

    // Check that the port is quiet in and after a core reset
    if (fr_valid && (!rst_core_n || port_idle_expected)) begin
      fail($sformatf("fr_valid high %s", rst_core_n ? "after a core reset, before any frame" : "during rst_core_n"));
    end

    // Choose fr_ready for the next edge
    ready = 1'b1;
    if (backpressure_percent > 0) begin
      ready = ($urandom_range(99) >= backpressure_percent);
    end
    fr_ready = ready;

    if (fr_valid && ready && rst_core_n) begin
      take_word();
    end
    stalled = fr_valid && !ready && rst_core_n;
    stalled_value = value;
  end

  // AHB single transfer: address phase, then data phase until hreadyout
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output bit aborted);
    int waits;
    bit last_resp;
    bit last_ready;

    error = 1'b0;
    aborted = 1'b0;
    read_data = '0;
    waits = 0;
    @(negedge bus_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;

    // Hold the address until the slave is ready
    while (!hreadyout) begin
      @(negedge bus_clk);
      waits++;
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (waits > 2000) begin
        fail($sformatf("AHB address phase at %h never taken", address));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      @(negedge bus_clk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = write ? data : 32'd0;
      last_resp = 1'b0;
      last_ready = 1'b1;

      // Wait for the data phase to finish
      while (!hreadyout) begin
        if (!hresetn) begin
          aborted = 1'b1;
          break;
        end
        last_resp = hresp;
        last_ready = hreadyout;
        @(negedge bus_clk);
        waits++;
        if (waits > 2000) begin
          fail($sformatf("AHB data phase at %h never finished", address));
          aborted = 1'b1;
          break;
        end
      end
      if (!aborted) begin
        read_data = hrdata;
        error = hresp;
        if (hresp && !(last_resp && !last_ready)) begin
          fail($sformatf("ERROR response at %h without its first cycle", address));
        end
        if (!hresp && last_resp) begin
          fail($sformatf("first ERROR cycle at %h ended OKAY", address));
        end
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // Read a register that must answer OKAY
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("AHB read of %h answered %s", address, aborted ? "nothing" : "ERROR"));
    end
  endtask

  // Write a register that must answer OKAY
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    bit aborted;
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("AHB write of %h answered %s", address, aborted ? "nothing" : "ERROR"));
    end
  endtask

  // Compare a register under a mask
  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // Check that an access answers ERROR
  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    bit error;
    bit aborted;
    logic [31:0] data;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, error, aborted);
    if (!error) begin
      fail($sformatf("%s: %s of %h with hsize %0d answered OKAY, expected ERROR", what, write ? "write" : "read",
                     address, size));
    end
  endtask

  // Load one case
  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};

    // Fill with end marks, then read
    for (int c = 0; c < 4; c++) begin
      foreach (channel_buffer[i]) channel_buffer[i] = END_MARK;
      $readmemh({directory, $sformatf("rd%0d.hex", c)}, channel_buffer);
      foreach (channel_buffer[i]) rd_mem[c][i] = channel_buffer[i];
    end
    foreach (setup_mem[i]) setup_mem[i] = END_MARK;
    foreach (frames_mem[i]) frames_mem[i] = END_MARK;
    foreach (regs_mem[i]) regs_mem[i] = END_MARK;
    $readmemh({directory, "setup.hex"}, setup_mem);
    $readmemh({directory, "frames.hex"}, frames_mem);
    $readmemh({directory, "regs.hex"}, regs_mem);
    frame_count = 0;
    while (frame_count < FRAME_DEPTH && frames_mem[frame_count] != END_MARK) begin
      frame_count++;
    end
    $readmemh({directory, "words.hex"}, words_mem);

    // Refuse a case that is missing or empty
    if (frame_count == 0 || setup_mem[0] == END_MARK || regs_mem[0] == END_MARK || rd_mem[0][0] == END_MARK) begin
      fail($sformatf("case %s is missing or has no frames, setup, registers or channel data", name));
      finish_run();
    end

    // Measure the longest channel stream
    stream_cycles = 0;
    for (int c = 0; c < 4; c++) begin
      longint cycles;
      cycles = 0;
      for (int i = 0; i < CHANNEL_DEPTH && rd_mem[c][i] != END_MARK; i++) begin
        cycles += longint'(rd_mem[c][i][31:16]) + 1;
      end
      if (cycles > stream_cycles) begin
        stream_cycles = cycles;
      end
    end
    $display("case %s: %0d frames, longest channel %0d clk_rd cycles", name, frame_count, stream_cycles);
  endtask

  // Write the case's setup registers
  // Every case sets CTRL.ENABLE last, and a byte sent within 100 ns of that
  // write's end may be ignored, so wait before any channel starts.
  task automatic do_setup();
    for (int i = 0; i + 1 < 512 && setup_mem[i] != END_MARK; i += 2) begin
      ahb_write(setup_mem[i][11:0], setup_mem[i + 1]);
    end
    #(ENABLE_DELAY_NS);
  endtask

  // Check the case's registers
  task automatic check_case_registers();
    int count;
    count = 0;
    for (int i = 0; i + 2 < 768 && regs_mem[i] != END_MARK; i += 3) begin
      expect_reg(regs_mem[i][11:0], regs_mem[i + 1], regs_mem[i + 2], "case register");
      count++;
    end
    $display("%0d case registers checked", count);
    check_maximum(REG_C2_CYCLES, "C2_CYCLES");
    check_maximum(REG_SLOT_CYCLES, "SLOT_CYCLES");
  endtask

  // Check that a cycle register's maximum covers its last value
  task automatic check_maximum(input logic [11:0] address, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data[31:16] < data[15:0]) begin
      fail($sformatf("%s maximum %0d is below its last value %0d", name, data[31:16], data[15:0]));
    end
  endtask

  // Print the figures from the registers
  task automatic print_figures();
    logic [31:0] data;
    int c1_interval;
    c1_interval = 0;
    for (int h = 0; h < 4; h++) begin
      ahb_read(REG_HEAD_BASE + 12'(32 * h) + HEAD_C1_INTERVAL, data);
      if (int'(data[7:0]) > 56) begin
        fail($sformatf("HEAD%0d C1_INTERVAL %0d is above the limit of 56 clk_div4 cycles", h, data[7:0]));
      end
      if (int'(data[7:0]) > c1_interval) begin
        c1_interval = int'(data[7:0]);
      end
    end
    $display("FIGURE c1_interval %0d", c1_interval);
    ahb_read(REG_COMMIT_CYCLES, data);
    $display("FIGURE commit_cycles %0d", data[3:0]);
    ahb_read(REG_C2_CYCLES, data);
    $display("FIGURE c2_cycles %0d", data[31:16]);
    ahb_read(REG_SLOT_CYCLES, data);
    $display("FIGURE slot_cycles %0d", data[31:16]);
  endtask

  // Wait for a number of frames, reporting progress
  task automatic wait_frames(input int count);
    while (frames_out < count) begin
      @(posedge clk_core);
    end
  endtask

  // Assert and release resets, each at its minimum length
  task automatic reset_core(input real release_fraction);
    #(0.05 + random_fraction());
    rst_core_n = 1'b0;
    port_idle_expected = 1'b1;
    repeat (32) @(posedge clk_core);
    #(release_fraction * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_host(input real release_fraction);
    #(0.05 + random_fraction());
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(release_fraction * 20.0);
    hresetn = 1'b1;
  endtask

  task automatic reset_channel(input int c, input real release_fraction);
    #(0.05 + random_fraction());
    rst_rd_n[c] = 1'b0;
    repeat (16) @(posedge clk_rd[c]);
    #(release_fraction * 12.5);
    rst_rd_n[c] = 1'b1;
  endtask

  function automatic real random_fraction();
    return (real'($urandom_range(998)) + 0.37) / 1000.0;
  endfunction

  // Reset everything together at the start
  task automatic initial_reset();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    for (int c = 0; c < 4; c++) rst_rd_n[c] = 1'b0;
    repeat (40) @(posedge clk_core);
    #1.3;
    rst_core_n = 1'b1;
    #2.9;
    hresetn = 1'b1;
    for (int c = 0; c < 4; c++) rst_rd_n[c] = 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  // Run one case from setup to its registers
  task automatic run_case(input bit figures);
    do_setup();
    start_channels(0, CHANNEL_DEPTH);
    $display("%0.1f ns: channels started", $realtime);
    while (frames_out < frame_count || !channels_done()) begin
      @(posedge clk_core);
    end
    $display("%0.1f ns: all %0d frames out, channels done", $realtime, frames_out);

    // Let the counters settle, then check that nothing more leaves
    repeat (400) @(posedge clk_core);
    if (in_frame) begin
      fail("a frame beyond the case started");
    end
    check_case_registers();
    if (figures) begin
      print_figures();
    end
    if (frames_out > 1) begin
      $display("FIGURE frames_per_ms %0.2f", real'(frames_out - 1) * 1.0e6 / (last_sof_time - first_sof_time));
    end
  endtask

  // Check every register against the interface description
  task automatic register_test();
    logic [31:0] data;
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [11:0] misaligned [$];

    // Reset values
    $display("%0.1f ns: register reset values", $realtime);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset value");
    expect_reg(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(REG_STATUS, 32'd0, 32'h00FF_0177, "reset value");
    expect_reg(REG_NEXT_FRAME, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(REG_TRACK_BASE, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(REG_TRACK_SPAN, 32'h0000_FFFF, 32'hFFFF_FFFF, "reset value");
    expect_reg(REG_CLOSE_TIMEOUT, 32'h0000_2000, 32'hFFFF_FFFF, "reset value");
    expect_reg(REG_GAP_TIMEOUT, 32'h0000_1000, 32'hFFFF_FFFF, "reset value");
    for (int a = 'h20; a <= 'h4C; a += 4) begin
      expect_reg(12'(a), 32'd0, 32'hFFFF_FFFF, "reset value");
    end
    for (int a = 'h100; a <= 'h17C; a += 4) begin
      expect_reg(12'(a), 32'd0, 32'hFFFF_FFFF, "reset value");
    end
    if (irq) begin
      fail("irq high after reset");
    end

    // Read-write fields
    $display("%0.1f ns: writable fields", $realtime);
    ahb_write(REG_TRACK_BASE, 32'hA5A5_1234);
    expect_reg(REG_TRACK_BASE, 32'h0000_1234, 32'h0000_FFFF, "TRACK_BASE");
    ahb_write(REG_TRACK_SPAN, 32'h5A5A_00A5);
    expect_reg(REG_TRACK_SPAN, 32'h0000_00A5, 32'h0000_FFFF, "TRACK_SPAN");
    ahb_write(REG_CLOSE_TIMEOUT, 32'h0000_0BCD);
    expect_reg(REG_CLOSE_TIMEOUT, 32'h0000_0BCD, 32'h0000_FFFF, "CLOSE_TIMEOUT");
    ahb_write(REG_GAP_TIMEOUT, 32'h0000_0321);
    expect_reg(REG_GAP_TIMEOUT, 32'h0000_0321, 32'h0000_FFFF, "GAP_TIMEOUT");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h0000_001F, 32'h0000_001F, "IRQ_ENABLE");
    repeat (6) @(posedge hclk);
    if (irq) begin
      fail("irq high with IRQ_STATUS clear");
    end
    ahb_write(REG_IRQ_STATUS, 32'h0000_001F);
    expect_reg(REG_IRQ_STATUS, 32'd0, 32'h0000_001F, "IRQ_STATUS after writing ones with no event");
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    expect_reg(REG_IRQ_ENABLE, 32'd0, 32'h0000_001F, "IRQ_ENABLE");

    // CTRL: ENABLE is kept, the command bits read 0
    ahb_write(REG_CTRL, 32'h0000_000D);
    expect_reg(REG_CTRL, 32'h0000_0001, 32'h0000_000F, "CTRL after ENABLE and both close bits");
    ahb_write(REG_CTRL, 32'd0);
    expect_reg(REG_CTRL, 32'd0, 32'h0000_000F, "CTRL cleared");

    // NEXT_FRAME: a write makes it valid, RESTART makes it not valid
    ahb_write(REG_NEXT_FRAME, 32'h0000_ABCD);
    expect_reg(REG_NEXT_FRAME, 32'h0001_ABCD, 32'h0001_FFFF, "NEXT_FRAME after a write");
    expect_reg(REG_STATUS, 32'h0000_0100, 32'h00FF_0177, "STATUS with NEXT_FRAME valid");
    ahb_write(REG_CTRL, 32'h0000_0002);
    expect_reg(REG_NEXT_FRAME, 32'd0, 32'h0001_0000, "NEXT_FRAME after RESTART");
    expect_reg(REG_STATUS, 32'd0, 32'h00FF_0177, "STATUS after RESTART");
    expect_reg(REG_CTRL, 32'd0, 32'h0000_000F, "CTRL after RESTART");
    ahb_write(REG_NEXT_FRAME, 32'hFFFE_0055);
    expect_reg(REG_NEXT_FRAME, 32'h0001_0055, 32'h0001_FFFF, "NEXT_FRAME after a write with bit 16 clear");

    // Read-only registers ignore writes
    $display("%0.1f ns: read-only registers", $realtime);
    read_only = '{REG_ID, REG_STATUS};
    for (int a = 'h28; a <= 'h4C; a += 4) read_only.push_back(12'(a));
    for (int a = 'h100; a <= 'h17C; a += 4) read_only.push_back(12'(a));
    foreach (read_only[i]) begin
      ahb_read(read_only[i], data);
      ahb_write(read_only[i], ~data);
      expect_reg(read_only[i], data, 32'hFFFF_FFFF, "read-only register after a write");
    end

    // Unmapped, misaligned and wrong-size accesses answer ERROR
    $display("%0.1f ns: error responses", $realtime);
    unmapped = '{12'h050, 12'h07C, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2, "unmapped");
      expect_error(1'b1, unmapped[i], 3'd2, "unmapped");
    end
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h011, 12'h026};
    foreach (misaligned[i]) begin
      expect_error(1'b0, misaligned[i], 3'd2, "misaligned");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, REG_ID, 3'(size), "wrong hsize");
        expect_error(1'b1, REG_TRACK_BASE, 3'(size), "wrong hsize");
      end
    end
    expect_reg(REG_TRACK_BASE, 32'h0000_1234, 32'h0000_FFFF, "TRACK_BASE after writes answered ERROR");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the error responses");

    // A core reset restores every register
    $display("%0.1f ns: core reset restores the registers", $realtime);
    reset_core(random_fraction());
    port_idle_expected = 1'b0;
    repeat (40) @(posedge clk_core);
    expect_reg(REG_TRACK_BASE, 32'd0, 32'hFFFF_FFFF, "TRACK_BASE after rst_core_n");
    expect_reg(REG_TRACK_SPAN, 32'h0000_FFFF, 32'hFFFF_FFFF, "TRACK_SPAN after rst_core_n");
    expect_reg(REG_CLOSE_TIMEOUT, 32'h0000_2000, 32'hFFFF_FFFF, "CLOSE_TIMEOUT after rst_core_n");
    expect_reg(REG_GAP_TIMEOUT, 32'h0000_1000, 32'hFFFF_FFFF, "GAP_TIMEOUT after rst_core_n");
    expect_reg(REG_NEXT_FRAME, 32'd0, 32'hFFFF_FFFF, "NEXT_FRAME after rst_core_n");
    expect_reg(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE after rst_core_n");
    $display("%0.1f ns: register test done", $realtime);
  endtask

  // Check the interrupt after frames were sent
  task automatic interrupt_test();
    logic [31:0] status;
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    ahb_read(REG_IRQ_STATUS, status);
    if (!status[0]) begin
      fail("IRQ_STATUS.FRAME_SENT not set after frames were sent");
    end
    repeat (6) @(posedge hclk);
    if (irq) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    ahb_write(REG_IRQ_STATUS, 32'd0);
    expect_reg(REG_IRQ_STATUS, status, 32'h0000_001F, "IRQ_STATUS after writing zeros");
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0001);
    repeat (6) @(posedge hclk);
    if (!irq) begin
      fail("irq low with FRAME_SENT set and enabled");
    end
    ahb_write(REG_IRQ_STATUS, 32'h0000_0001);
    expect_reg(REG_IRQ_STATUS, status & 32'h0000_001E, 32'h0000_001F, "IRQ_STATUS after clearing FRAME_SENT");
    repeat (6) @(posedge hclk);
    if (irq) begin
      fail("irq high after FRAME_SENT was cleared");
    end
    ahb_write(REG_IRQ_ENABLE, 32'd0);
    $display("%0.1f ns: interrupt test done", $realtime);
  endtask

  // Hold one channel at a byte boundary
  task automatic pause_channel(input int c);
    rd_pause[c] = 1'b1;
    while (!rd_parked[c] && !rd_done[c]) begin
      @(posedge clk_rd[c]);
    end
  endtask

  // Reset one channel alone and send a byte in its first cycle
  task automatic channel_reset_alone(input int c);
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit was_done;
    ahb_read(REG_HEAD_BASE + 12'(32 * c) + HEAD_SYNC_FOUND, count_before);
    pause_channel(c);
    was_done = rd_done[c];
    @(posedge clk_rd[c]);
    #(random_fraction() * 12.5);
    rst_rd_n[c] = 1'b0;
    repeat (16) @(posedge clk_rd[c]);

    // Resume at this edge, so the next byte is driven at the falling edge and taken at the first edge after release
    if (was_done) begin
      rd_mem[c][CHANNEL_DEPTH - 2] = 32'h0000_401A;
      rd_mem[c][CHANNEL_DEPTH - 1] = END_MARK;
      rd_pos[c] = CHANNEL_DEPTH - 2;
      rd_idle[c] = 0;
      rd_stop[c] = CHANNEL_DEPTH;
      rd_done[c] = 1'b0;
      rd_active[c] = 1'b1;
    end
    rd_pause[c] = 1'b0;
    @(negedge clk_rd[c]);
    #(0.2 + random_fraction() * 5.5);
    rst_rd_n[c] = 1'b1;
    @(posedge clk_rd[c]);
    if (!rd_valid[c]) begin
      fail($sformatf("bench: no byte on channel %0d in the first cycle after its reset", c));
    end
    repeat (20) @(posedge clk_core);
    ahb_read(REG_HEAD_BASE + 12'(32 * c) + HEAD_SYNC_FOUND, count_after);
    if (count_after[15:0] < count_before[15:0]) begin
      fail($sformatf("HEAD%0d SYNC_FOUND went from %0d to %0d over rst_rd%0d_n", c, count_before[15:0], count_after[15:0], c));
    end
    $display("%0.1f ns: reset rst_rd%0d_n alone done (SYNC_FOUND %0d then %0d)", $realtime, c, count_before[15:0], count_after[15:0]);
  endtask

  // Reset the AHB port alone and access it in the first cycle after
  task automatic host_reset_alone();
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [31:0] enable;
    ahb_read(REG_IRQ_ENABLE, enable);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0015);
    @(posedge hclk);
    #(0.05 + random_fraction() * 19.9);
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(0.5 + random_fraction() * 8.0);
    hresetn = 1'b1;

    // Start a read in the first cycle after the release: it must be taken, then finish
    @(negedge hclk);
    if (!hreadyout) begin
      fail("hreadyout low in the first cycle after hresetn");
    end
    ahb_transfer(1'b0, REG_IRQ_ENABLE, 32'd0, 3'd2, data, error, aborted);
    if (error || aborted) begin
      fail("first access after hresetn did not complete OKAY");
    end else if (data[4:0] != 5'h15) begin
      fail($sformatf("IRQ_ENABLE reads %h after hresetn, expected it kept at 15", data));
    end
    ahb_write(REG_IRQ_ENABLE, enable);
    $display("%0.1f ns: reset hresetn alone done", $realtime);
  endtask

  // Model a second slave on the fabric for ahb_after_reset
  // hready at this slave is then the HREADY of the slave that owns the data
  // phase. The second slave owns it after reset and answers with no wait
  // state, so the fabric takes a transfer whatever this slave drives.
  bit fabric_on = 1'b0;
  logic data_phase_ours;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase_ours <= 1'b0;
    end else if (hready) begin
      data_phase_ours <= hsel;
    end
  end

  assign hready = (fabric_on && !data_phase_ours) ? 1'b1 : hreadyout;

  // Run one transfer on the fabric, called at a falling hclk edge
  task automatic fabric_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    int waits;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    waits = 0;
    while (!hready && waits < 2000) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    while (!hready && waits < 2000) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= 2000) begin
      fail($sformatf("fabric transfer at %h never finished", address));
    end
    read_data = hrdata;
    error = hresp;
  endtask

  // Hold hresetn low for 8 hclk cycles, release it just after edge R and
  // stop at the falling edge before R+offset
  task automatic fabric_reset(input int offset);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(0.5 + random_fraction() * 4.0);
    hresetn = 1'b1;
    repeat (offset) @(negedge hclk);
    if (!hready) begin
      fail($sformatf("fabric: hready low at edge R+%0d", offset));
    end
  endtask

  // Take a read of ID and a write of TRACK_SPAN at edges R+1 to R+3 after hresetn
  task automatic ahb_after_reset_test();
    logic [31:0] span;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    ahb_read(REG_TRACK_SPAN, span);
    fabric_on = 1'b1;
    for (int offset = 1; offset <= 3; offset++) begin
      fabric_reset(offset);
      fabric_transfer(1'b0, REG_ID, 32'd0, data, error);
      if (error || data != ID_VALUE) begin
        fail($sformatf("read of ID taken at edge R+%0d after hresetn: hresp %0d, hrdata %h, expected OKAY with %h",
                       offset, error, data, ID_VALUE));
      end

      value = 32'h0000_5A00 + offset;
      fabric_reset(offset);
      fabric_transfer(1'b1, REG_TRACK_SPAN, value, data, error);
      if (error) begin
        fail($sformatf("write of TRACK_SPAN taken at edge R+%0d after hresetn answered ERROR", offset));
      end
      @(negedge hclk);
      fabric_transfer(1'b0, REG_TRACK_SPAN, 32'd0, data, error);
      if (error || data[15:0] != value[15:0]) begin
        fail($sformatf("write of TRACK_SPAN taken at edge R+%0d after hresetn: reads %h, expected %h", offset,
                       data[15:0], value[15:0]));
      end
      $display("%0.1f ns: transfers taken at edge R+%0d after hresetn done", $realtime, offset);
    end
    fabric_on = 1'b0;
    ahb_write(REG_TRACK_SPAN, span);
  endtask

  // Reset the core alone in mid-traffic
  task automatic core_reset_alone();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    #(random_fraction() * core_period);
    rst_core_n = 1'b0;
    port_idle_expected = 1'b1;

    // An access during the reset answers ERROR
    fork
      begin
        repeat (32) @(posedge clk_core);
        #(random_fraction() * core_period);
        rst_core_n = 1'b1;
      end
      begin
        ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, data, error, aborted);
        if (!error) begin
          fail("AHB read during rst_core_n answered OKAY");
        end
      end
    join
    if (fr_valid) begin
      fail("fr_valid high in the first cycle after rst_core_n");
    end

    // Access at once; the core may still be leaving reset
    tries = 0;
    do begin
      ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, data, error, aborted);
      tries++;
    end while (error && tries < 10);
    if (error || data != ID_VALUE) begin
      fail($sformatf("ID reads %h (error %0d) after rst_core_n", data, error));
    end
    $display("%0.1f ns: first OKAY access %0d after rst_core_n", $realtime, tries);

    // Registers and head counters are cleared
    expect_reg(REG_CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL after rst_core_n");
    expect_reg(REG_NEXT_FRAME, 32'd0, 32'hFFFF_FFFF, "NEXT_FRAME after rst_core_n");
    expect_reg(REG_FRAMES_SENT, 32'd0, 32'hFFFF_FFFF, "FRAMES_SENT after rst_core_n");
    for (int h = 0; h < 4; h++) begin
      expect_reg(REG_HEAD_BASE + 12'(32 * h) + HEAD_SYNC_FOUND, 32'd0, 32'h0000_FFFF,
                 "SYNC_FOUND after rst_core_n with ENABLE 0");
    end
    $display("%0.1f ns: reset rst_core_n alone done", $realtime);
  endtask

  // Reset each domain alone in mid-traffic
  task automatic test_resets_alone();
    int frames_before;
    int stop_word;
    loose = 1'b1;
    do_setup();
    start_channels(0, CHANNEL_DEPTH);
    $display("%0.1f ns: channels started", $realtime);

    // Reset the AHB port and each channel in turn while the first frame is assembled
    repeat (2000 + $urandom_range(1000)) @(posedge clk_core);
    host_reset_alone();
    for (int c = 0; c < 4; c++) begin
      repeat (300 + $urandom_range(600)) @(posedge clk_core);
      channel_reset_alone(c);
    end

    // The first frame still comes out whole
    wait_frames(1);
    if (next_index != 1) begin
      fail($sformatf("the first frame out after the channel resets was not frame %0d", frames_mem[0][15:0]));
    end

    // Reset the core while the next frame leaves and the channels still send
    stop_word = 100 + $urandom_range(1500);
    while (!(in_frame && word_index >= stop_word)) begin
      @(posedge clk_core);
    end
    core_reset_alone();

    // Restart: set up again and resend until a frame is complete
    stop_channels();
    repeat (40) @(posedge clk_rd0);
    port_idle_expected = 1'b0;
    frames_before = frames_out;
    do_setup();
    start_channels(0, CHANNEL_DEPTH);
    $display("%0.1f ns: channels restarted after rst_core_n", $realtime);
    wait_frames(frames_before + 1);
    stop_channels();
  endtask

  // Send a short burst from the start of the case and check that every head finds sync
  task automatic traffic_burst(input int entries, input bit setup);
    logic [31:0] count_before [4];
    logic [31:0] count_after;
    if (setup) begin
      do_setup();
    end
    for (int h = 0; h < 4; h++) begin
      ahb_read(REG_HEAD_BASE + 12'(32 * h) + HEAD_SYNC_FOUND, count_before[h]);
    end
    start_channels(0, entries);
    while (!channels_done()) begin
      @(posedge clk_core);
    end
    repeat (300) @(posedge clk_core);
    for (int h = 0; h < 4; h++) begin
      ahb_read(REG_HEAD_BASE + 12'(32 * h) + HEAD_SYNC_FOUND, count_after);
      if (count_after[15:0] == count_before[h][15:0]) begin
        fail($sformatf("head %0d found no sync in a burst after the resets", h));
      end
    end
  endtask

  // Check the AHB port after a reset, retrying while the core leaves reset
  task automatic check_access_after_reset(input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      ahb_transfer(1'b0, REG_ID, 32'd0, 3'd2, data, error, aborted);
      tries++;
    end while ((error || aborted) && tries < 10);
    if (error || aborted || data != ID_VALUE) begin
      fail($sformatf("%s: ID reads %h (error %0d) after the reset", what, data, error));
    end
  endtask

  // Reset the AHB port while a write is in each cycle of its transfer
  task automatic host_reset_in_transfer(input int cycle);
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [31:0] old_value;
    logic [31:0] new_value;
    old_value = 32'h0000_0005;
    new_value = 32'h0000_000A;
    ahb_write(REG_IRQ_ENABLE, old_value);
    fork
      ahb_transfer(1'b1, REG_IRQ_ENABLE, new_value, 3'd2, data, error, aborted);
      begin
        repeat (cycle) @(posedge hclk);
        #(random_fraction() * 20.0);
        hresetn = 1'b0;
      end
    join
    if (hresetn) begin
      @(negedge hresetn);
    end
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (8) @(posedge hclk);
    #(random_fraction() * 9.0);
    hresetn = 1'b1;

    // Read in the first cycle after release: the old or the new value, never another
    ahb_transfer(1'b0, REG_IRQ_ENABLE, 32'd0, 3'd2, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read after hresetn in transfer cycle %0d did not complete OKAY", cycle));
    end else if (data[4:0] != old_value[4:0] && data[4:0] != new_value[4:0]) begin
      fail($sformatf("IRQ_ENABLE reads %h after hresetn in transfer cycle %0d", data, cycle));
    end
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after hresetn in a transfer");
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0013);
    expect_reg(REG_IRQ_ENABLE, 32'h0000_0013, 32'h0000_001F, "IRQ_ENABLE written after hresetn in a transfer");
    ahb_write(REG_IRQ_ENABLE, 32'd0);
  endtask

  // Reset the core while a read is in each cycle of its transfer
  task automatic core_reset_in_transfer(input int cycle);
    logic [31:0] data;
    bit error;
    bit aborted;
    realtime assert_time;
    realtime done_time;
    fork
      begin
        ahb_transfer(1'b0, REG_TRACK_SPAN, 32'd0, 3'd2, data, error, aborted);
        done_time = $realtime;
      end
      begin
        repeat (cycle) @(posedge hclk);
        #(random_fraction() * 20.0);
        rst_core_n = 1'b0;
        port_idle_expected = 1'b1;
        assert_time = $realtime;
      end
    join

    // A transfer that ends well after the reset asserted must be an ERROR
    if (!error && done_time - assert_time > 60.0) begin
      fail($sformatf("read answered OKAY %0.1f ns after rst_core_n asserted (transfer cycle %0d)",
                     done_time - assert_time, cycle));
    end
    if (rst_core_n) begin
      @(negedge rst_core_n);
    end
    expect_error(1'b0, REG_ID, 3'd2, "during rst_core_n");
    repeat (32) @(posedge clk_core);
    #(random_fraction() * core_period);
    rst_core_n = 1'b1;
    check_access_after_reset("rst_core_n in a transfer");
  endtask

  // Reset a channel in mid-burst and release it in a chosen core phase
  task automatic channel_reset_in_phase(input int c, input int phase);
    #(random_fraction() * 12.5);
    rst_rd_n[c] = 1'b0;
    repeat (16) @(posedge clk_rd[c]);
    repeat (1 + (phase + c) % 4) @(posedge clk_core);
    #(random_fraction() * core_period);
    rst_rd_n[c] = 1'b1;
  endtask

  // Reset every domain at its minimum length, alone, together and overlapping
  task automatic test_resets_min();
    string pattern_name;
    loose = 1'b1;

    // Each reset alone, released at random points against every clock
    for (int round = 0; round < 2; round++) begin
      traffic_burst(400, 1'b1);
      fork
        begin
          #(random_fraction() * 200.0);
          reset_channel(0, random_fraction());
        end
        begin
          #(random_fraction() * 200.0);
          reset_channel(1, random_fraction());
        end
      join
      traffic_burst(400, 1'b0);
      fork
        begin
          #(random_fraction() * 200.0);
          reset_channel(2, random_fraction());
        end
        begin
          #(random_fraction() * 200.0);
          reset_channel(3, random_fraction());
        end
      join
      traffic_burst(400, 1'b0);
      reset_host(random_fraction());
      check_access_after_reset("hresetn alone");
      reset_core(random_fraction());
      check_access_after_reset("rst_core_n alone");
      port_idle_expected = 1'b0;
      $display("%0.1f ns: resets alone, round %0d done", $realtime, round);
    end

    // Channel resets in mid-burst, released in each core phase
    do_setup();
    for (int phase = 0; phase < 4; phase++) begin
      start_channels(0, 400);
      repeat (100 + $urandom_range(200)) @(posedge clk_core);
      fork
        channel_reset_in_phase(0, phase);
        channel_reset_in_phase(1, phase);
        channel_reset_in_phase(2, phase);
        channel_reset_in_phase(3, phase);
      join
      while (!channels_done()) begin
        @(posedge clk_core);
      end
    end
    traffic_burst(400, 1'b0);
    $display("%0.1f ns: channel resets in every core phase done", $realtime);

    // AHB and core resets in each cycle of a register transfer
    for (int cycle = 0; cycle < 6; cycle++) begin
      host_reset_in_transfer(cycle);
    end
    $display("%0.1f ns: hresetn in every transfer cycle done", $realtime);
    for (int cycle = 0; cycle < 6; cycle++) begin
      core_reset_in_transfer(cycle);
    end
    port_idle_expected = 1'b0;
    $display("%0.1f ns: rst_core_n in every transfer cycle done", $realtime);

    // All together, then overlapping in turn, each released at a random point
    for (int pattern = 0; pattern < 2; pattern++) begin
      start_channels(0, 400);
      repeat (50 + $urandom_range(200)) @(posedge clk_core);
      fork
        begin
          #((pattern == 0 ? 0.0 : 100.0) + random_fraction() * 10.0);
          reset_core(random_fraction());
        end
        begin
          #((pattern == 0 ? 0.0 : 200.0) + random_fraction() * 10.0);
          reset_host(random_fraction());
        end
        begin
          #((pattern == 0 ? 0.0 : 300.0) + random_fraction() * 10.0);
          reset_channel(0, random_fraction());
        end
        begin
          #((pattern == 0 ? 0.0 : 400.0) + random_fraction() * 10.0);
          reset_channel(1, random_fraction());
        end
        begin
          #((pattern == 0 ? 0.0 : 500.0) + random_fraction() * 10.0);
          reset_channel(2, random_fraction());
        end
        begin
          #((pattern == 0 ? 0.0 : 600.0) + random_fraction() * 10.0);
          reset_channel(3, random_fraction());
        end
      join
      pattern_name = pattern == 0 ? "all resets together" : "resets overlapping in turn";
      check_access_after_reset(pattern_name);
      port_idle_expected = 1'b0;
      while (!channels_done()) begin
        @(posedge clk_core);
      end
      traffic_burst(400, 1'b1);
      $display("%0.1f ns: %s done", $realtime, pattern_name);
    end

    // Finish with a clean reset and the whole case, checked exactly
    fork
      reset_core(random_fraction());
      reset_host(random_fraction());
      reset_channel(0, random_fraction());
      reset_channel(1, random_fraction());
      reset_channel(2, random_fraction());
      reset_channel(3, random_fraction());
    join
    check_access_after_reset("final reset");
    port_idle_expected = 1'b0;
    loose = 1'b0;
    next_index = 0;
    frames_out = 0;
    run_case(1'b0);
  endtask

  // Run a fragment through every head in capture mode, with every clock from scan_clk
  // The dividers are bypassed, so this exercises their bypass paths.
  task automatic capture_test();
    logic [31:0] data;
    logic [31:0] status;
    $display("%0.1f ns: capture mode: test_mode 1, scan_en 0, clocks from scan_clk", $realtime);
    stop_channels();
    @(negedge scan_clk);
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    for (int c = 0; c < 4; c++) rst_rd_n[c] = 1'b0;
    port_idle_expected = 1'b1;
    test_mode = 1'b1;
    wp_cycles = 0;
    repeat (8) @(posedge scan_clk);

    // Release every reset between scan_clk edges; the synchronisers pass them straight through
    @(negedge scan_clk);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
    for (int c = 0; c < 4; c++) rst_rd_n[c] = 1'b1;
    repeat (8) @(posedge scan_clk);

    // Enable the heads and leave NEXT_FRAME not valid, so staged fragments wait
    ahb_write(REG_CTRL, 32'h0000_0001);
    start_channels(0, 400);
    while (!channels_done()) begin
      @(posedge scan_clk);
    end
    repeat (400) @(posedge scan_clk);

    // Every head found sync and holds a waiting fragment
    for (int h = 0; h < 4; h++) begin
      ahb_read(REG_HEAD_BASE + 12'(32 * h) + HEAD_SYNC_FOUND, data);
      if (data[15:0] == 16'd0) begin
        fail($sformatf("capture mode: HEAD%0d SYNC_FOUND is 0 after a burst", h));
      end
    end
    ahb_read(REG_STATUS, status);
    if (status[19:16] != 4'hF) begin
      fail($sformatf("capture mode: STATUS %h, expected every head waiting (bits 19:16 set)", status));
    end
    $display("%0.1f ns: capture mode done (STATUS %h, HEAD3 SYNC_FOUND %0d)", $realtime, status, data[15:0]);
  endtask

  // Frame slot control tests
  // Their cases hold steps of fragments on each channel, each step closed by
  // an end mark, and a test starts each step when it is ready for it.
  localparam logic [11:0] REG_FRAMES_UNCORR = 12'h02C;
  localparam logic [11:0] REG_FRAMES_SKIPPED = 12'h030;
  localparam logic [11:0] REG_DROPS_LATE = 12'h03C;
  localparam logic [31:0] SLOT_STATUS_MASK = 32'h0000_0177;
  localparam int STEP_FIRST_CYCLES = 609;
  localparam int STEP_TRIALS = 30;
  localparam real STEP_PLACE_NS [2] = '{1.6, 27.022};
  localparam int WRITE_FIRST_NS = 7140;
  localparam real WRITE_SPACING_NS = 8.0;
  localparam int WRITE_TRIALS = 50;
  localparam string SLOT_TESTS [5] = '{"full_newer_write", "gap_short", "header_at_step", "next_write_at_gap",
                                        "oldest_after_restart"};
  realtime core_origin = 0.0;

  // Take a sweep's start and length from the plusargs, if given
  function automatic int sweep_first(input int first);
    int value;
    value = first;
    void'($value$plusargs("sweep_first=%d", value));
    return value;
  endfunction

  function automatic int sweep_trials(input int trials);
    int value;
    value = trials;
    void'($value$plusargs("sweep_trials=%d", value));
    return value;
  endfunction

  // Give a slot control test the time that its trials take
  function automatic real slot_test_ns(input string name);
    case (name)
      "full_newer_write": return 900000.0;
      "gap_short": return 400000.0;
      "header_at_step": return 2.0 * 100000.0 * real'(sweep_trials(STEP_TRIALS));
      "next_write_at_gap": return 50000.0 * real'(sweep_trials(WRITE_TRIALS));
      "oldest_after_restart": return 1000000.0;
      default: return 0.0;
    endcase
  endfunction

  // Give a run that adds every slot control test the time they take
  function automatic real slot_tests_ns();
    real sum;
    sum = 0.0;
    if ($test$plusargs("slot_control")) begin
      foreach (SLOT_TESTS[i]) begin
        sum += slot_test_ns(SLOT_TESTS[i]);
      end
    end
    return sum;
  endfunction

  // Start a channel at one step of its stream
  task automatic start_step(input int c, input int step);
    int entry;
    entry = 0;
    for (int n = 0; n < step && entry < CHANNEL_DEPTH; n++) begin
      while (entry < CHANNEL_DEPTH && rd_mem[c][entry] != END_MARK) begin
        entry++;
      end
      entry++;
    end
    if (entry >= CHANNEL_DEPTH || rd_mem[c][entry] == END_MARK) begin
      fail($sformatf("bench: channel %0d has no step %0d in case %s", c, step, case_name));
      return;
    end
    rd_pos[c] = entry;
    rd_stop[c] = CHANNEL_DEPTH;
    rd_idle[c] = int'(rd_mem[c][entry][31:16]);
    rd_pause[c] = 1'b0;
    rd_parked[c] = 1'b0;
    rd_done[c] = 1'b0;
    rd_active[c] = 1'b1;
  endtask

  // Start a step with its first byte driven at a fixed place in the core phase
  // The core phase counts from the origin, so the step crosses into the core
  // domain alike in every trial.
  task automatic start_step_in_phase(input int c, input int step, input real place_ns, output realtime first_byte);
    realtime last;
    realtime next;
    real frame_ns;
    real place;
    int edges;
    frame_ns = 4.0 * core_period;
    @(negedge channel_clk[c]);
    last = $realtime;
    edges = 0;
    do begin
      @(negedge channel_clk[c]);
      next = 2.0 * $realtime - last;
      last = $realtime;
      place = (next - core_origin) - frame_ns * $floor((next - core_origin) / frame_ns);
      edges++;
    end while (!(place >= place_ns && place < place_ns + 0.6) && edges < 4000);
    if (edges >= 4000) begin
      fail($sformatf("bench: channel %0d never reached %0.1f ns into the core phase", c, place_ns));
    end
    #1.0;
    start_step(c, step);
    first_byte = next;
  endtask

  task automatic wait_channels();
    while (!channels_done()) begin
      @(posedge clk_core);
    end
  endtask

  // Read a register until it matches, for at most a time
  task automatic poll_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input real limit_ns, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    ahb_read(address, data);
    while ((data & mask) != (expected & mask) && $realtime - start < limit_ns) begin
      ahb_read(address, data);
    end
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h after %0.0f ns, expected %h under mask %h", what, address, data,
                     $realtime - start, expected, mask));
    end
  endtask

  // Wait until a number of frames have left, for at most a time
  task automatic wait_frames_within(input int count, input real limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (frames_out < count && $realtime - start < limit_ns) begin
      @(posedge clk_core);
    end
    if (frames_out < count) begin
      fail($sformatf("%s: %0d frames out after %0.0f ns, expected %0d", what, frames_out, limit_ns, count));
    end
  endtask

  // Wait until the frame port has taken every word before a given one, for at most a time
  // The wait ends in the time step that counts the word, ahead of the next
  // fr_ready choice, so a caller can still hold that word.
  task automatic wait_word(input int index, input real limit_ns);
    realtime start;
    start = $realtime;
    while (!(in_frame && word_index >= index) && $realtime - start < limit_ns) begin
      @(word_index or posedge clk_core);
    end
    if (!(in_frame && word_index >= index)) begin
      fail($sformatf("bench: the frame port did not reach word %0d within %0.0f ns", index, limit_ns));
    end
  endtask

  // Check the interrupt pin once its synchroniser has settled
  task automatic expect_irq(input bit level, input string what);
    repeat (6) @(posedge hclk);
    if (irq != level) begin
      fail($sformatf("%s: irq %0d, expected %0d", what, irq, level));
    end
  endtask

  // Reset the core between trials and write the case's setup again
  // The first core edge after the reset is the origin of the core phase.
  task automatic restart_trial(input string what);
    backpressure_percent = 0;
    reset_core(random_fraction());
    @(posedge clk_core);
    core_origin = $realtime;
    check_access_after_reset(what);
    do_setup();
    port_idle_expected = 1'b0;
  endtask

  // NEXT_FRAME changes while a head is full of fragments of the frame after it
  task automatic full_newer_write_test();
    int sent;

    // Fill head 1 with 0x1203 and give head 2 three fragments of 0x1202
    $display("%0.1f ns: part 1, NEXT_FRAME written while head 1 is full of the frame after it", $realtime);
    restart_trial("part 1");
    next_index = 0;
    sent = frames_out;
    start_step(1, 0);
    start_step(2, 0);
    wait_channels();
    poll_reg(REG_STATUS, 32'h0026_0000, 32'h00FF_0177, 20000.0, "bench: heads 1 and 2 waiting, head 1 full");

    // Name 0x1202, then send the rest of both frames
    ahb_write(REG_NEXT_FRAME, 32'h0000_1202);
    start_step(0, 0);
    start_step(2, 1);
    start_step(3, 0);
    wait_frames_within(sent + 2, 400000.0, "frames 0x1202 and 0x1203 after the NEXT_FRAME write");
    wait_channels();
    repeat (400) @(posedge clk_core);
    expect_reg(REG_FRAMES_SENT, 32'd2, 32'h0000_FFFF, "part 1: FRAMES_SENT");
    expect_reg(REG_FRAMES_UNCORR, 32'd0, 32'h0000_FFFF, "part 1: FRAMES_UNCORR");
    expect_reg(REG_DROPS_LATE, 32'd0, 32'h0000_FFFF, "part 1: DROPS_LATE");
    expect_reg(REG_NEXT_FRAME, 32'h0001_1204, 32'h0001_FFFF, "part 1: NEXT_FRAME");

    // Start up with head 0 full of 0x2A41 when the gap timer loads 0x2A40
    $display("%0.1f ns: part 2, gap timer loads NEXT_FRAME while head 0 is full of the frame after it", $realtime);
    restart_trial("part 2");
    ahb_write(REG_GAP_TIMEOUT, 32'h0000_0900);
    next_index = 2;
    sent = frames_out;
    start_step(0, 1);
    start_step(1, 1);
    start_step(2, 2);
    start_step(3, 1);
    wait_channels();
    poll_reg(REG_STATUS, 32'h001F_0000, 32'h00FF_0177, 6000.0, "bench: every head waiting, head 0 full");
    poll_reg(REG_NEXT_FRAME, 32'h0001_2A40, 32'h0001_FFFF, 40000.0, "part 2: NEXT_FRAME loaded by the gap timer");
    start_step(1, 2);
    start_step(2, 3);
    start_step(3, 2);
    wait_frames_within(sent + 2, 400000.0, "frames 0x2A40 and 0x2A41 after the gap timer's load");
    wait_channels();
    repeat (400) @(posedge clk_core);
    check_case_registers();
  endtask

  // The gap timer at GAP_TIMEOUT 0 to 3 loads once, and counts only from a valid NEXT_FRAME
  task automatic gap_short_test();
    int sent;
    for (int timeout = 0; timeout < 4; timeout++) begin
      $display("%0.1f ns: GAP_TIMEOUT %0d", $realtime, timeout);
      restart_trial("gap_short");
      ahb_write(REG_GAP_TIMEOUT, 32'(timeout));
      ahb_write(REG_IRQ_ENABLE, 32'h0000_0004);
      expect_reg(REG_NEXT_FRAME, 32'h0001_3109, 32'h0001_FFFF, "bench: NEXT_FRAME written");
      next_index = 0;
      sent = frames_out;

      // Pass over 0x3109 and 0x310A to 0x310B
      start_step(0, 0);
      wait_channels();
      poll_reg(REG_STATUS, 32'h0000_0101, SLOT_STATUS_MASK, 10000.0,
               $sformatf("GAP_TIMEOUT %0d: slot 0 bound to 0x310B", timeout));
      expect_reg(REG_NEXT_FRAME, 32'h0001_310B, 32'h0001_FFFF, $sformatf("GAP_TIMEOUT %0d: NEXT_FRAME", timeout));
      expect_reg(REG_FRAMES_SKIPPED, 32'd2, 32'h0000_FFFF,
                 $sformatf("GAP_TIMEOUT %0d: FRAMES_SKIPPED after 0x3109 to 0x310B", timeout));
      expect_reg(REG_IRQ_STATUS, 32'h0000_0004, 32'h0000_0004,
                 $sformatf("GAP_TIMEOUT %0d: FRAMES_SKIPPED interrupt", timeout));
      expect_irq(1'b1, $sformatf("GAP_TIMEOUT %0d: after frames were skipped", timeout));

      // Send 0x310B, then write 0x3100 and RESTART
      ahb_write(REG_CTRL, 32'h0000_000D);
      wait_frames_within(sent + 1, 40000.0, $sformatf("GAP_TIMEOUT %0d: frame 0x310B after CLOSE0", timeout));
      poll_reg(REG_STATUS, 32'h0000_0100, SLOT_STATUS_MASK, 10000.0,
               $sformatf("GAP_TIMEOUT %0d: slots free after 0x310B", timeout));
      ahb_write(REG_NEXT_FRAME, 32'h0000_3100);
      ahb_write(REG_CTRL, 32'h0000_0003);
      expect_reg(REG_NEXT_FRAME, 32'h0000_3100, 32'h0001_FFFF,
                 $sformatf("GAP_TIMEOUT %0d: NEXT_FRAME after RESTART", timeout));
      ahb_write(REG_IRQ_STATUS, 32'h0000_001F);
      expect_irq(1'b0, $sformatf("GAP_TIMEOUT %0d: after IRQ_STATUS was cleared", timeout));

      // Load 0x3108 from a NEXT_FRAME that is not valid
      start_step(0, 1);
      wait_channels();
      poll_reg(REG_STATUS, 32'h0000_0101, SLOT_STATUS_MASK, 10000.0,
               $sformatf("GAP_TIMEOUT %0d: slot 0 bound to 0x3108", timeout));
      expect_reg(REG_NEXT_FRAME, 32'h0001_3108, 32'h0001_FFFF,
                 $sformatf("GAP_TIMEOUT %0d: NEXT_FRAME loaded after RESTART", timeout));
      expect_reg(REG_FRAMES_SKIPPED, 32'd2, 32'h0000_FFFF,
                 $sformatf("GAP_TIMEOUT %0d: FRAMES_SKIPPED after a load from a NEXT_FRAME that was not valid", timeout));
      expect_reg(REG_IRQ_STATUS, 32'h0000_0000, 32'h0000_0004,
                 $sformatf("GAP_TIMEOUT %0d: FRAMES_SKIPPED interrupt after a load from a NEXT_FRAME that was not valid",
                           timeout));
      expect_irq(1'b0, $sformatf("GAP_TIMEOUT %0d: after a load from a NEXT_FRAME that was not valid", timeout));
    end
    check_case_registers();
  endtask

  // A header of f + 1 decided as NEXT_FRAME steps to f + 1 does not start f + 1's close timer
  // The third fragment of f + 1 starts at a fixed place in the core phase,
  // and the last word of f is taken a swept number of core cycles after its
  // first byte, so the step meets the header's lookup in one trial of each
  // sweep.
  task automatic header_at_step_test();
    realtime first_byte;
    realtime fragment_end;
    realtime release_time;
    int first;
    int trials;
    int cycles;
    int sent;
    int closed;
    logic [31:0] status;
    first = sweep_first(STEP_FIRST_CYCLES);
    trials = sweep_trials(STEP_TRIALS);
    closed = 0;
    for (int place = 0; place < 2; place++) begin
      for (int trial = 0; trial < trials; trial++) begin
        cycles = first + trial;
        restart_trial("header_at_step");
        next_index = 0;
        sent = frames_out;

        // Bind slot 0 to f, then slot 1 to f + 1
        start_step(0, 0);
        #1000.0;
        start_step(1, 0);
        start_step(2, 0);
        wait_channels();
        poll_reg(REG_STATUS, 32'h0000_0111, SLOT_STATUS_MASK, 10000.0, "bench: slot 0 bound to f and slot 1 to f + 1");

        // Close f, send a third fragment of f + 1 and hold the last word of f
        ahb_write(REG_CTRL, 32'h0000_0005);
        wait_word(1400, 40000.0);
        start_step_in_phase(2, 1, STEP_PLACE_NS[place], first_byte);
        fork
          begin
            wait (rd_done[2]);
            fragment_end = $realtime;
          end
          begin
            wait_word(WORDS_PER_FRAME - 1, 20000.0);
            backpressure_percent = 100;
          end
        join

        // Take the last word the chosen number of core cycles after the first byte
        release_time = first_byte + real'(cycles) * core_period;
        if (release_time > $realtime) begin
          #(release_time - $realtime);
        end
        if (!(stalled && word_index == WORDS_PER_FRAME - 1)) begin
          fail($sformatf("bench: the last word of f is not held %0d cycles after the fragment", cycles));
        end
        backpressure_percent = 0;

        // f + 1 stays open, since no newer frame arrives
        repeat (640) @(posedge clk_core);
        ahb_read(REG_STATUS, status);
        $display("%0.1f ns: place %0.1f ns, fr_ready %0d cycles after the first byte, %0.0f ns after the last, STATUS %h",
                 $realtime, STEP_PLACE_NS[place], cycles, release_time - fragment_end, status);
        if ((status & SLOT_STATUS_MASK) != 32'h0000_0110) begin
          closed++;
          fail($sformatf("fr_ready %0d cycles after the first byte: STATUS %h 640 core cycles after f was sent, expected slot 1 OPEN with f + 1 and slot 0 FREE (110)",
                         cycles, status & SLOT_STATUS_MASK));
        end
        expect_reg(REG_NEXT_FRAME, 32'h0001_4401, 32'h0001_FFFF, $sformatf("fr_ready %0d cycles after the first byte: NEXT_FRAME",
                                                                          cycles));
        if (frames_out != sent + 1) begin
          fail($sformatf("fr_ready %0d cycles after the first byte: %0d frames sent, expected f alone", cycles,
                         frames_out - sent));
        end
      end
    end
    $display("%0.1f ns: %0d of %0d trials closed the slot of f + 1", $realtime, closed, 2 * trials);
    check_case_registers();
  endtask

  // A NEXT_FRAME write near the gap timer's load either wins or is ignored for a bound slot
  task automatic next_write_at_gap_test();
    realtime fragment_end;
    real first_ns;
    real delay;
    int trials;
    int sent;
    int wins;
    logic [31:0] next;
    logic [31:0] status;
    logic [31:0] skipped;
    logic [31:0] late;
    logic [31:0] interrupts;
    first_ns = real'(sweep_first(WRITE_FIRST_NS));
    trials = sweep_trials(WRITE_TRIALS);
    wins = 0;
    for (int trial = 0; trial < trials; trial++) begin
      delay = first_ns + WRITE_SPACING_NS * real'(trial);
      restart_trial("next_write_at_gap");
      ahb_write(REG_CTRL, 32'h0000_0003);
      expect_reg(REG_NEXT_FRAME, 32'h0000_0000, 32'h0001_0000, "bench: NEXT_FRAME not valid after RESTART");
      next_index = 0;
      sent = frames_out;

      // Let frame a wait, then write a + 5 near the gap timer's load
      start_step(0, 0);
      wait_channels();
      fragment_end = $realtime;
      if (fragment_end + delay > $realtime) begin
        #(fragment_end + delay - $realtime);
      end
      ahb_write(REG_NEXT_FRAME, 32'h0000_5A35);
      $display("%0.1f ns: write from %0.0f to %0.0f ns after the fragment", $realtime, delay, $realtime - fragment_end);

      // Give the gap timer time to load again if it were still running
      repeat (768) @(posedge clk_core);
      ahb_read(REG_NEXT_FRAME, next);
      ahb_read(REG_STATUS, status);
      ahb_read(REG_FRAMES_SKIPPED, skipped);
      ahb_read(REG_DROPS_LATE, late);
      ahb_read(REG_IRQ_STATUS, interrupts);
      if (next[16:0] == 17'h1_5A35) begin
        wins++;
        if ((status & SLOT_STATUS_MASK) != 32'h0000_0100) begin
          fail($sformatf("delay %0.0f ns: STATUS %h with NEXT_FRAME a + 5, expected every slot FREE", delay, status));
        end
        if (late[15:0] != 16'd1) begin
          fail($sformatf("delay %0.0f ns: DROPS_LATE %0d with NEXT_FRAME a + 5, expected a's fragment dropped", delay,
                         late[15:0]));
        end
      end else if (next[16:0] == 17'h1_5A30) begin
        if ((status & SLOT_STATUS_MASK) != 32'h0000_0101) begin
          fail($sformatf("delay %0.0f ns: STATUS %h with NEXT_FRAME a, expected slot 0 OPEN", delay, status));
        end
        if (late[15:0] != 16'd0) begin
          fail($sformatf("delay %0.0f ns: DROPS_LATE %0d with NEXT_FRAME a, expected 0", delay, late[15:0]));
        end

        // Send a, whose slot was bound before the write
        ahb_write(REG_CTRL, 32'h0000_0005);
        wait_frames_within(sent + 1, 40000.0, $sformatf("delay %0.0f ns: frame a after CLOSE0", delay));
      end else begin
        fail($sformatf("delay %0.0f ns: NEXT_FRAME %h, expected a + 5 (15A35) or a (15A30)", delay, next));
      end
      if (skipped[15:0] != 16'd0) begin
        fail($sformatf("delay %0.0f ns: FRAMES_SKIPPED %0d, expected 0 since NEXT_FRAME was not valid", delay,
                       skipped[15:0]));
      end
      if (interrupts[2]) begin
        fail($sformatf("delay %0.0f ns: FRAMES_SKIPPED interrupt raised", delay));
      end
      if (next[16:0] != 17'h1_5A30 && frames_out != sent) begin
        fail($sformatf("delay %0.0f ns: %0d frames sent, expected none", delay, frames_out - sent));
      end
    end
    $display("%0.1f ns: the write won in %0d of %0d trials", $realtime, wins, trials);
    check_case_registers();
  endtask

  // The gap timer loads the oldest waiting frame while NEXT_FRAME is not valid
  task automatic oldest_after_restart_test();
    int sent;

    // Load from 0x2100 and 0x6100 after 0x5000 was named
    $display("%0.1f ns: part 1, frames 0x2100 and 0x6100 wait after RESTART from 0x5000", $realtime);
    restart_trial("part 1");
    ahb_write(REG_CTRL, 32'h0000_0003);
    expect_reg(REG_NEXT_FRAME, 32'h0000_5000, 32'h0001_FFFF, "bench: NEXT_FRAME 0x5000 not valid after RESTART");
    next_index = 0;
    sent = frames_out;
    start_step(0, 0);
    #3750.0;
    start_step(1, 0);
    wait_channels();
    poll_reg(REG_NEXT_FRAME, 32'h0001_0000, 32'h0001_0000, 120000.0, "part 1: NEXT_FRAME loaded by the gap timer");
    expect_reg(REG_NEXT_FRAME, 32'h0001_2100, 32'h0001_FFFF, "part 1: NEXT_FRAME loaded with the oldest waiting frame");
    start_step(0, 1);
    start_step(2, 0);
    start_step(3, 0);
    wait_frames_within(sent + 1, 150000.0, "frame 0x2100");
    wait_channels();
    repeat (400) @(posedge clk_core);
    expect_reg(REG_FRAMES_SENT, 32'd1, 32'h0000_FFFF, "part 1: FRAMES_SENT");
    expect_reg(REG_FRAMES_SKIPPED, 32'd0, 32'h0000_FFFF, "part 1: FRAMES_SKIPPED");
    expect_reg(REG_DROPS_LATE, 32'd0, 32'h0000_FFFF, "part 1: DROPS_LATE");
    expect_reg(REG_NEXT_FRAME, 32'h0001_2101, 32'h0001_FFFF, "part 1: NEXT_FRAME after 0x2100");

    // Load from 0xFFFF, 0x0000 and 0x0001 after 0x0000 was named
    $display("%0.1f ns: part 2, frames 0xFFFF, 0x0000 and 0x0001 wait after RESTART from 0x0000", $realtime);
    restart_trial("part 2");
    ahb_write(REG_NEXT_FRAME, 32'h0000_0000);
    ahb_write(REG_CTRL, 32'h0000_0003);
    expect_reg(REG_NEXT_FRAME, 32'h0000_0000, 32'h0001_FFFF, "bench: NEXT_FRAME 0x0000 not valid after RESTART");
    next_index = 1;
    sent = frames_out;
    start_step(0, 2);
    start_step(1, 1);
    start_step(2, 1);
    wait_channels();
    poll_reg(REG_NEXT_FRAME, 32'h0001_0000, 32'h0001_0000, 120000.0, "part 2: NEXT_FRAME loaded by the gap timer");
    expect_reg(REG_NEXT_FRAME, 32'h0001_FFFF, 32'h0001_FFFF, "part 2: NEXT_FRAME loaded with the oldest waiting frame");
    start_step(0, 3);
    start_step(1, 2);
    start_step(3, 1);
    wait_frames_within(sent + 1, 150000.0, "frame 0xFFFF");
    wait_channels();
    repeat (400) @(posedge clk_core);
    check_case_registers();
  endtask

  // Run one slot control test
  task automatic slot_control_test(input string name);
    case (name)
      "full_newer_write": full_newer_write_test();
      "gap_short": gap_short_test();
      "header_at_step": header_at_step_test();
      "next_write_at_gap": next_write_at_gap_test();
      "oldest_after_restart": oldest_after_restart_test();
      default: fail($sformatf("bench: no slot control test %s", name));
    endcase
  endtask

  // Run every slot control test after the run's own test, each on its own case
  task automatic slot_control_tests();
    foreach (SLOT_TESTS[i]) begin
      $display("%0.1f ns: test %s", $realtime, SLOT_TESTS[i]);
      case_name = SLOT_TESTS[i];
      loose = 1'b0;
      load_case(case_name);
      slot_control_test(SLOT_TESTS[i]);
    end
  endtask

  // Stop a run that hangs
  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns (%0d frames out of %0d, %0d words)", limit_ns,
                       frames_out, frame_count, words_out));
        finish_run();
      end
    join_none
  endtask

  // Main sequence
  initial begin
    real limit_ns;

    // Start every reset high, then assert it
    // A netlist's flops start from random values, and an asynchronous reset
    // acts on them only at a falling edge that they see.
    for (int c = 0; c < 4; c++) begin
      rst_rd_n[c] = 1'b1;
    end
    #0.5;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    for (int c = 0; c < 4; c++) begin
      rst_rd_n[c] = 1'b0;
      rd_active[c] = 1'b0;
      rd_done[c] = 1'b1;
      rd_pause[c] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    core_period = 8.474;
    void'($value$plusargs("period_ns=%f", core_period));

    // Take the period as clk_div2's when the partition is the design judged
    if ($test$plusargs("period_is_div2")) begin
      core_period = core_period / 2.0;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    case (test_name)
      "resets_alone", "regs_backpressure", "ahb_after_reset": case_name = "workload";
      "resets_min": case_name = "bit_offsets";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, clk_core period %0.3f ns", test_name, case_name, seed, core_period);
    load_case(case_name);

    // Bound the run by the case length
    limit_ns = 60000.0 + 30000.0 * frame_count + 1.2 * 12.5 * real'(stream_cycles);
    if (test_name == "resets_min") begin
      limit_ns = limit_ns + 250000.0;
    end
    if (test_name == "regs_backpressure") begin
      limit_ns = limit_ns * 1.3 + 40000.0;
    end
    limit_ns = limit_ns + slot_test_ns(test_name) + slot_tests_ns();
    start_watchdog(limit_ns);

    initial_reset();
    $display("%0.1f ns: reset done", $realtime);
    case (test_name)
      "resets_alone": begin
        ahb_after_reset_test();
        test_resets_alone();
      end
      "ahb_after_reset": ahb_after_reset_test();
      "resets_min": test_resets_min();
      "regs_backpressure": begin
        register_test();
        backpressure_percent = 30;
        run_case(1'b0);
        interrupt_test();
        capture_test();
      end
      "full_newer_write", "gap_short", "header_at_step", "next_write_at_gap", "oldest_after_restart": begin
        slot_control_test(test_name);
      end
      default: run_case(1'b1);
    endcase
    if ($test$plusargs("slot_control")) begin
      slot_control_tests();
    end
    $display("%0.1f ns: test %s finished", $realtime, test_name);
    finish_run();
  end

endmodule
