// Register path unit testbench
`timescale 1ps / 1ps

module rdr_regs_tb;

  localparam realtime CORE_PERIOD = 8474.0;
  localparam realtime AHB_PERIOD = 20000.0;
  localparam realtime SCAN_PERIOD = 40000.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AHB_RESET_CYCLES = 8;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] NEXT_FRAME = 12'h00C;
  localparam logic [11:0] TRACK_BASE = 12'h010;
  localparam logic [11:0] TRACK_SPAN = 12'h014;
  localparam logic [11:0] CLOSE_TIMEOUT = 12'h018;
  localparam logic [11:0] GAP_TIMEOUT = 12'h01C;
  localparam logic [11:0] IRQ_STATUS = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;
  localparam logic [11:0] FRAMES_SENT = 12'h028;
  localparam logic [11:0] FRAMES_UNCORR = 12'h02C;
  localparam logic [11:0] FRAMES_SKIPPED = 12'h030;
  localparam logic [11:0] COMMITS = 12'h034;
  localparam logic [11:0] DROPS_WORSE = 12'h038;
  localparam logic [11:0] DROPS_LATE = 12'h03C;
  localparam logic [11:0] C2_CYCLES = 12'h040;
  localparam logic [11:0] SLOT_CYCLES = 12'h044;
  localparam logic [11:0] COMMIT_CYCLES = 12'h048;
  localparam logic [11:0] LAST_FRAME = 12'h04C;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_core_n = 1'b1;
  logic hresetn = 1'b1;

  logic       clk_core_root;
  logic       clk_div2;
  logic       clk_div4;
  logic [1:0] phase;
  logic       div_rst_n;
  logic       core_rst_n;
  logic [3:0] head_rst_n;
  logic [15:0] unit_rst_n;
  logic       ahb_rst_n;
  logic       core_rst_ahb_n;

  // AHB
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // Register handshake
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        core_irq;

  // Heads
  logic             cfg_enable;
  logic [15:0]      cfg_track_base;
  logic [15:0]      cfg_track_span;
  logic [3:0]       st_wait = '0;
  logic [3:0]       st_full = '0;
  logic [3:0][15:0] st_sync_found = '0;
  logic [3:0][15:0] st_crc_errors = '0;
  logic [3:0][15:0] st_range_errors = '0;
  logic [3:0][15:0] st_c1_corrected = '0;
  logic [3:0][15:0] st_c1_failed = '0;
  logic [3:0][15:0] st_stage_drops = '0;
  logic [3:0][15:0] st_truncated = '0;
  logic [3:0][7:0]  st_c1_interval = '0;
  logic [3:0][15:0] head_counter;
  logic [3:0]       stage_drops_lsb;

  // Slot control
  logic [15:0] cfg_close_timeout;
  logic [15:0] cfg_gap_timeout;
  logic        cmd_restart;
  logic [1:0]  cmd_close;
  logic        cmd_next_write;
  logic [15:0] cmd_next_value;
  logic [2:0]  slot0_state = '0;
  logic [2:0]  slot1_state = '0;
  logic [15:0] next_frame = '0;
  logic        next_valid = 1'b0;
  logic        ev_frame_sent = 1'b0;
  logic [15:0] sent_frame = '0;
  logic [7:0]  sent_erasures = '0;
  logic        sent_uncorr = 1'b0;
  logic        ev_skip = 1'b0;
  logic [15:0] skip_count = '0;
  logic [1:0]  ev_commit = '0;
  logic [1:0]  ev_drop_worse = '0;
  logic [1:0]  ev_drop_late = '0;
  logic        c2_done = 1'b0;
  logic [15:0] c2_cycles = '0;
  logic        slot_free = 1'b0;
  logic [15:0] slot_cycles = '0;
  logic        decision_valid = 1'b0;
  logic [3:0]  commit_cycles = '0;

  // Pass-through
  logic [143:0] wp_in = '0;
  logic [143:0] wp_out;

  int errors = 0;
  int outcome_okay = 0;
  int outcome_error = 0;
  int outcome_done = 0;
  int outcome_dropped = 0;
  int executes = 0;
  int restarts = 0;
  int next_writes = 0;
  int closes = 0;
  logic [15:0] last_next_value;

  // Generate the clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // A single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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

  rdr_rst_ctl u_rst_ctl (
    .clk_core      (clk_core_root),
    .hclk          (hclk),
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

  rdr_ahb_bridge u_ahb_bridge (
    .hclk      (hclk),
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

  // Select each head's counter as the top does
  for (genvar h = 0; h < 4; h++) begin : g_head_select
    rdr_head_select u_head_select (
      .clk_core       (clk_core_root),
      .counter_index  (reg_addr[4:2]),
      .st_sync_found  (st_sync_found[h]),
      .st_crc_errors  (st_crc_errors[h]),
      .st_range_errors(st_range_errors[h]),
      .st_c1_corrected(st_c1_corrected[h]),
      .st_c1_failed   (st_c1_failed[h]),
      .st_stage_drops (st_stage_drops[h]),
      .st_truncated   (st_truncated[h]),
      .st_c1_interval (st_c1_interval[h]),
      .counter_value  (head_counter[h])
    );

    assign stage_drops_lsb[h] = st_stage_drops[h][0];
  end

  rdr_wp_pipe u_wp_pipe (
    .clk   (clk_core_root),
    .wp_in (wp_in),
    .wp_out(wp_out)
  );

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  task automatic expect_equal(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", name, actual, expected));
    end
  endtask

  // Count the register accesses and commands
  always @(posedge clk_core_root) begin
    if (u_regs.execute === 1'b1) begin
      executes++;
    end
  end

  // Check the sampled access on every execution
  // The registers act on flops loaded on the core edge before execution.
  // They must hold the bridge's address, which must have been stable for
  // the crossing's bound of one core period before that edge.
  realtime address_changed = 0.0;
  int      access_checks = 0;

  always @(u_ahb_bridge.reg_addr) begin
    address_changed = $realtime;
  end

  always @(posedge clk_core_root) begin
    if (u_regs.execute === 1'b1) begin
      access_checks++;
      if (u_regs.access_word !== u_ahb_bridge.reg_addr[7:2]
          || u_regs.access_write !== u_ahb_bridge.reg_write
          || u_regs.main_area !== (u_ahb_bridge.reg_addr[11:8] == 4'h0 && u_ahb_bridge.reg_addr[7:2] <= 6'h13)
          || u_regs.head_area !== (u_ahb_bridge.reg_addr[11:8] == 4'h1 && !u_ahb_bridge.reg_addr[7])) begin
        fail($sformatf("sampled access %b word 0x%02x main %b head %b, bridge holds %b 0x%03x", u_regs.access_write,
                       u_regs.access_word, u_regs.main_area, u_regs.head_area, u_ahb_bridge.reg_write, u_ahb_bridge.reg_addr));
      end
      if ($realtime - address_changed < 2.0 * CORE_PERIOD) begin
        fail($sformatf("address changed %0.3f ns before execution", ($realtime - address_changed) / 1000.0));
      end
    end
  end

  always @(negedge clk_core_root) begin
    if (cmd_restart) begin
      restarts++;
    end
    if (cmd_next_write) begin
      next_writes++;
      last_next_value = cmd_next_value;
    end
    if (cmd_close != 2'b00) begin
      closes++;
    end
  end

  // Check the divided clocks against the phase
  logic [1:0] phase_before = '0;
  logic       div_rst_before = 1'b0;
  logic       core_rst_before = 1'b0;
  logic       phase_checks_on = 1'b0;
  int         core_releases = 0;

  always @(negedge clk_core_root) begin
    if (phase_checks_on && !test_mode) begin
      if (clk_div2 !== ~phase[0] || clk_div4 !== ~phase[1]) begin
        fail($sformatf("divided clocks %b%b do not match phase %0d", clk_div4, clk_div2, phase));
      end
      if (div_rst_n && div_rst_before && phase !== phase_before + 2'd1) begin
        fail($sformatf("phase stepped from %0d to %0d", phase_before, phase));
      end
      if (!div_rst_n && phase !== 2'd3) begin
        fail("phase not held during the divider reset");
      end
      if (head_rst_n !== {4{core_rst_n}}) begin
        fail($sformatf("partition resets %b apart from the core family reset %b", head_rst_n, core_rst_n));
      end
      if (unit_rst_n !== {16{core_rst_n}}) begin
        fail($sformatf("unit resets %b apart from the core family reset %b", unit_rst_n, core_rst_n));
      end
      if (core_rst_n && !core_rst_before) begin
        core_releases++;
        if (phase !== 2'd1 || clk_div2 || !clk_div4) begin
          fail($sformatf("core family released in phase %0d", phase));
        end
        if (!div_rst_before) begin
          fail("core family released before the dividers");
        end
      end
    end
    phase_before = phase;
    div_rst_before = div_rst_n;
    core_rst_before = core_rst_n;
  end

  // Check that the head configuration changes only at the start of phase 1
  logic [32:0] cfg_before = '0;

  always @(negedge clk_core_root) begin
    if (phase_checks_on && core_rst_n && {cfg_enable, cfg_track_base, cfg_track_span} !== cfg_before && phase !== 2'd1) begin
      fail($sformatf("head configuration changed in phase %0d", phase));
    end
    cfg_before = {cfg_enable, cfg_track_base, cfg_track_span};
  end

  // Check the pass-through in every core cycle
  logic [143:0] wp_history [3];
  int           wp_cycles = 0;
  int           wp_checked = 0;

  always @(posedge clk_core_root) begin
    if (wp_cycles >= 3 && !test_mode) begin
      wp_checked++;
      if (wp_out !== wp_history[2]) begin
        fail("wp_out is not wp_in three cycles earlier");
      end
    end
    wp_history[2] = wp_history[1];
    wp_history[1] = wp_history[0];
    wp_history[0] = wp_in;
    wp_cycles++;
  end

  always @(posedge clk_core_root) begin
    wp_in <= {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
  end

  // Clear the head counters and the slot state with the core family
  always @(negedge core_rst_n) begin
    next_valid = 1'b0;
    next_frame = '0;
    st_sync_found = '0;
    st_crc_errors = '0;
    st_range_errors = '0;
    st_c1_corrected = '0;
    st_c1_failed = '0;
    st_stage_drops = '0;
    st_truncated = '0;
    st_c1_interval = '0;
  end

  // Check the interrupt line during the AHB reset
  always @(negedge hclk) begin
    if (!hresetn && irq !== 1'b0) begin
      fail("irq high while hresetn is low");
    end
  end

  // Run one AHB transfer
  // Inputs change and outputs are sampled at the falling hclk edge, so the
  // rising edge sees stable values.
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [2:0] size,
                     input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    int   waits;
    logic error_first;
    resp = ABORTED;
    rdata = '0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    waits = 0;
    while (!hreadyout) begin
      if (!hresetn) begin
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
      waits++;
      if (waits > 2000) begin
        fail("address phase never accepted");
        return;
      end
      @(negedge hclk);
    end
    if (!hresetn) begin
      hsel = 1'b0;
      htrans = 2'b00;
      return;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    error_first = 1'b0;
    waits = 0;
    while (!hreadyout) begin
      if (!hresetn) begin
        return;
      end
      if (hresp) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail("ERROR response dropped before hreadyout");
      end
      waits++;
      if (waits > 2000) begin
        fail("data phase never completed");
        return;
      end
      @(negedge hclk);
    end
    if (!hresetn) begin
      return;
    end
    if (hresp && !error_first) begin
      fail("ERROR response without its first cycle");
    end
    resp = hresp ? ERROR : OKAY;
    rdata = hrdata;
  endtask

  // Run two reads back to back, the second address phase in the last cycle
  // of the first data phase
  task automatic read_pair(input logic [11:0] first_addr, input logic [11:0] second_addr,
                           output logic [31:0] first_data, output logic [31:0] second_data);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = first_addr;
    hwrite = 1'b0;
    hsize = 3'd2;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    waits = 0;
    while (!hreadyout && waits < 2000) begin
      waits++;
      @(negedge hclk);
    end
    if (hresp) begin
      fail("first read of a pair answered ERROR");
    end
    first_data = hrdata;
    haddr = second_addr;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (!hreadyout && waits < 2000) begin
      waits++;
      @(negedge hclk);
    end
    if (hresp || waits >= 2000) begin
      fail("second read of a pair not answered OKAY");
    end
    second_data = hrdata;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused_data;
    int resp;
    ahb(1'b1, addr, 3'd2, data, unused_data, resp);
    if (resp != OKAY) begin
      fail($sformatf("write to 0x%03x answered %0d", addr, resp));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    int resp;
    ahb(1'b0, addr, 3'd2, 32'd0, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of 0x%03x answered %0d", addr, resp));
    end
    expect_equal($sformatf("register 0x%03x", addr), data, expected);
  endtask

  task automatic check_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] data;
    int resp;
    int executes_before;
    executes_before = executes;
    ahb(write, addr, size, 32'hFFFF_FFFF, data, resp);
    if (resp != ERROR) begin
      fail($sformatf("access to 0x%03x size %0d answered %0d, expected ERROR", addr, size, resp));
    end
    if (size != 3'd2 || addr[1:0] != 2'd0) begin
      if (executes != executes_before) begin
        fail("a malformed transfer reached the registers");
      end
    end
  endtask

  // Drive the core-side inputs at the falling core edge
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core_root);
  endtask

  task automatic pulse_event(input int which);
    @(negedge clk_core_root);
    case (which)
      0: ev_frame_sent = 1'b1;
      1: ev_skip = 1'b1;
      2: c2_done = 1'b1;
      3: slot_free = 1'b1;
      default: decision_valid = 1'b1;
    endcase
    @(negedge clk_core_root);
    ev_frame_sent = 1'b0;
    ev_skip = 1'b0;
    c2_done = 1'b0;
    slot_free = 1'b0;
    decision_valid = 1'b0;
  endtask

  // Apply the resets
  task automatic core_reset(input int cycles);
    rst_core_n = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic ahb_reset(input int cycles);
    hresetn = 1'b0;
    #(cycles * AHB_PERIOD);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waits;
    waits = 0;
    while (!core_rst_ahb_n || !ahb_rst_n || !hreadyout) begin
      waits++;
      if (waits > 2000) begin
        fail("bridge never ready");
        $display("FAIL rdr_regs_tb: %0d errors", errors);
        $finish;
      end
      @(negedge hclk);
    end
  endtask

  // Check every register's reset value
  task automatic check_reset_values();
    check_reg(ID, 32'h5244_5231);
    check_reg(CTRL, 32'h0);
    check_reg(STATUS, 32'h0);
    check_reg(NEXT_FRAME, 32'h0);
    check_reg(TRACK_BASE, 32'h0);
    check_reg(TRACK_SPAN, 32'h0000_FFFF);
    check_reg(CLOSE_TIMEOUT, 32'h0000_2000);
    check_reg(GAP_TIMEOUT, 32'h0000_1000);
    check_reg(IRQ_STATUS, 32'h0);
    check_reg(IRQ_ENABLE, 32'h0);
    for (int offset = 'h28; offset <= 'h4C; offset += 4) begin
      check_reg(12'(offset), 32'h0);
    end
    for (int offset = 'h100; offset < 'h180; offset += 4) begin
      check_reg(12'(offset), 32'h0);
    end
  endtask

  // Test the read-write registers
  task automatic test_read_write();
    logic [31:0] value;
    $display("%0t test read-write registers", $time);
    write_reg(CTRL, 32'hFFFF_FFF1);
    check_reg(CTRL, 32'h1);
    write_reg(CTRL, 32'h0);
    check_reg(CTRL, 32'h0);
    for (int i = 0; i < 4; i++) begin
      value = $urandom();
      write_reg(TRACK_BASE, value);
      check_reg(TRACK_BASE, {16'd0, value[15:0]});
      value = $urandom();
      write_reg(TRACK_SPAN, value);
      check_reg(TRACK_SPAN, {16'd0, value[15:0]});
      value = $urandom();
      write_reg(CLOSE_TIMEOUT, value);
      check_reg(CLOSE_TIMEOUT, {16'd0, value[15:0]});
      expect_equal("cfg_close_timeout", {16'd0, cfg_close_timeout}, {16'd0, value[15:0]});
      value = $urandom();
      write_reg(GAP_TIMEOUT, value);
      check_reg(GAP_TIMEOUT, {16'd0, value[15:0]});
      expect_equal("cfg_gap_timeout", {16'd0, cfg_gap_timeout}, {16'd0, value[15:0]});
      value = $urandom();
      write_reg(IRQ_ENABLE, value);
      check_reg(IRQ_ENABLE, {27'd0, value[4:0]});
    end
    write_reg(IRQ_ENABLE, 32'h0);

    // Load the head configuration
    write_reg(CTRL, 32'h1);
    write_reg(TRACK_BASE, 32'h1234);
    write_reg(TRACK_SPAN, 32'h0042);
    core_cycles(8);
    expect_equal("cfg_enable", {31'd0, cfg_enable}, 32'h1);
    expect_equal("cfg_track_base", {16'd0, cfg_track_base}, 32'h1234);
    expect_equal("cfg_track_span", {16'd0, cfg_track_span}, 32'h0042);

    // Ignore writes to read-only registers
    for (int offset = 'h28; offset <= 'h4C; offset += 4) begin
      write_reg(12'(offset), 32'hFFFF_FFFF);
      check_reg(12'(offset), 32'h0);
    end
    write_reg(ID, 32'h0);
    check_reg(ID, 32'h5244_5231);
    write_reg(STATUS, 32'hFFFF_FFFF);
    check_reg(STATUS, 32'h0);
    write_reg(12'h104, 32'hFFFF);
    check_reg(12'h104, 32'h0);
  endtask

  // Test the status inputs
  task automatic test_status();
    $display("%0t test status and head blocks", $time);
    @(negedge clk_core_root);
    slot0_state = 3'd4;
    slot1_state = 3'd2;
    next_valid = 1'b1;
    next_frame = 16'hBEEF;
    st_wait = 4'b1010;
    st_full = 4'b0110;
    check_reg(STATUS, 32'h006A_0124);
    check_reg(NEXT_FRAME, 32'h0001_BEEF);

    // Read every head counter
    @(posedge clk_div4);
    for (int h = 0; h < 4; h++) begin
      st_sync_found[h] = 16'h1000 + 16'(h);
      st_crc_errors[h] = 16'h2100 + 16'(h);
      st_range_errors[h] = 16'h3200 + 16'(h);
      st_c1_corrected[h] = 16'h4300 + 16'(h);
      st_c1_failed[h] = 16'h5400 + 16'(h);
      st_truncated[h] = 16'h7600 + 16'(h);
      st_c1_interval[h] = 8'h30 + 8'(h);
    end
    for (int h = 0; h < 4; h++) begin
      check_reg(12'h100 + 12'(32 * h), 32'h1000 + h);
      check_reg(12'h104 + 12'(32 * h), 32'h2100 + h);
      check_reg(12'h108 + 12'(32 * h), 32'h3200 + h);
      check_reg(12'h10C + 12'(32 * h), 32'h4300 + h);
      check_reg(12'h110 + 12'(32 * h), 32'h5400 + h);
      check_reg(12'h114 + 12'(32 * h), 32'h0);
      check_reg(12'h118 + 12'(32 * h), 32'h7600 + h);
      check_reg(12'h11C + 12'(32 * h), 32'h30 + h);
    end
    @(negedge clk_core_root);
    slot0_state = 3'd0;
    slot1_state = 3'd0;
    st_wait = 4'b0000;
    st_full = 4'b0000;
  endtask

  // Test transfers back to back
  task automatic test_back_to_back();
    logic [31:0] first_data;
    logic [31:0] second_data;
    $display("%0t test transfers back to back", $time);
    for (int i = 0; i < 20; i++) begin
      read_pair(ID, TRACK_BASE, first_data, second_data);
      expect_equal("first read of a pair", first_data, 32'h5244_5231);
      expect_equal("second read of a pair", second_data, 32'h1234);
      read_pair(TRACK_SPAN, ID, first_data, second_data);
      expect_equal("first read of a pair", first_data, 32'h42);
      expect_equal("second read of a pair", second_data, 32'h5244_5231);
    end
  endtask

  // Test the malformed and unmapped transfers
  task automatic test_errors();
    $display("%0t test ERROR responses", $time);
    check_error(1'b0, 12'h050, 3'd2);
    check_error(1'b1, 12'h050, 3'd2);
    check_error(1'b0, 12'h0FC, 3'd2);
    check_error(1'b0, 12'h180, 3'd2);
    check_error(1'b1, 12'h1FC, 3'd2);
    check_error(1'b0, 12'h200, 3'd2);
    check_error(1'b0, 12'hFFC, 3'd2);
    check_error(1'b0, 12'h004, 3'd0);
    check_error(1'b1, 12'h004, 3'd1);
    check_error(1'b0, 12'h004, 3'd3);
    check_error(1'b0, 12'h006, 3'd2);
    check_error(1'b1, 12'h011, 3'd2);
    check_reg(TRACK_BASE, 32'h1234);
  endtask

  // Test the commands
  task automatic test_commands();
    int restarts_before;
    int next_before;
    int closes_before;
    $display("%0t test commands", $time);
    restarts_before = restarts;
    next_before = next_writes;
    closes_before = closes;
    write_reg(NEXT_FRAME, 32'h0001_5A5A);
    write_reg(CTRL, 32'h3);
    core_cycles(2);
    if (next_writes != next_before + 1 || last_next_value != 16'h5A5A) begin
      fail("NEXT_FRAME write not passed on with both slots FREE");
    end
    if (restarts != restarts_before + 1) begin
      fail("RESTART not passed on with both slots FREE");
    end

    // Drop NEXT_FRAME and RESTART while a slot is busy
    @(negedge clk_core_root);
    slot1_state = 3'd1;
    write_reg(NEXT_FRAME, 32'h0000_0101);
    write_reg(CTRL, 32'h3);
    write_reg(CTRL, 32'h5);
    write_reg(CTRL, 32'h9);
    core_cycles(2);
    if (next_writes != next_before + 1 || restarts != restarts_before + 1) begin
      fail("NEXT_FRAME or RESTART passed on while a slot is not FREE");
    end
    if (closes != closes_before + 2) begin
      fail("CLOSE commands not passed on");
    end
    @(negedge clk_core_root);
    slot1_state = 3'd0;
    check_reg(CTRL, 32'h1);
  endtask

  // Test the counters and the performance registers
  task automatic test_counters();
    $display("%0t test counters", $time);
    @(negedge clk_core_root);
    sent_frame = 16'h0102;
    sent_erasures = 8'd17;
    sent_uncorr = 1'b1;
    pulse_event(0);
    sent_frame = 16'h0103;
    sent_erasures = 8'd3;
    sent_uncorr = 1'b0;
    pulse_event(0);
    skip_count = 16'd5;
    pulse_event(1);
    skip_count = 16'd7;
    pulse_event(1);
    c2_cycles = 16'd1700;
    pulse_event(2);
    c2_cycles = 16'd1200;
    pulse_event(2);
    slot_cycles = 16'd3000;
    pulse_event(3);
    slot_cycles = 16'd2500;
    pulse_event(3);
    commit_cycles = 4'd3;
    pulse_event(4);
    commit_cycles = 4'd5;
    pulse_event(4);
    commit_cycles = 4'd2;
    pulse_event(4);

    // Add both decision lanes
    @(negedge clk_core_root);
    ev_commit = 2'b11;
    ev_drop_worse = 2'b01;
    ev_drop_late = 2'b10;
    @(negedge clk_core_root);
    ev_commit = 2'b10;
    ev_drop_worse = 2'b11;
    ev_drop_late = 2'b11;
    @(negedge clk_core_root);
    ev_commit = 2'b00;
    ev_drop_worse = 2'b00;
    ev_drop_late = 2'b00;

    check_reg(FRAMES_SENT, 32'd2);
    check_reg(FRAMES_UNCORR, 32'd1);
    check_reg(FRAMES_SKIPPED, 32'd12);
    check_reg(COMMITS, 32'd3);
    check_reg(DROPS_WORSE, 32'd3);
    check_reg(DROPS_LATE, 32'd3);
    check_reg(C2_CYCLES, {16'd1700, 16'd1200});
    check_reg(SLOT_CYCLES, {16'd3000, 16'd2500});
    check_reg(COMMIT_CYCLES, 32'd5);
    check_reg(LAST_FRAME, 32'h0003_0103);
  endtask

  // Test the interrupts
  task automatic test_interrupts();
    $display("%0t test interrupts", $time);
    check_reg(IRQ_STATUS, 32'h17);
    write_reg(IRQ_STATUS, 32'h1F);
    check_reg(IRQ_STATUS, 32'h0);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear");
    end

    // Raise STAGE_DROP from a head counter
    @(posedge clk_div4);
    st_stage_drops[2] = st_stage_drops[2] + 16'd1;
    core_cycles(4);
    check_reg(IRQ_STATUS, 32'h08);
    check_reg(12'h154, 32'h1);
    write_reg(IRQ_ENABLE, 32'h08);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low with STAGE_DROP set and enabled");
    end
    write_reg(IRQ_STATUS, 32'h08);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0) begin
      fail("irq high after STAGE_DROP was cleared");
    end

    // Set each bit alone
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_reg(IRQ_ENABLE, 32'h1 << bit_index);
      @(negedge clk_core_root);
      case (bit_index)
        0: begin
          sent_uncorr = 1'b0;
          ev_frame_sent = 1'b1;
        end
        1: begin
          sent_uncorr = 1'b1;
          ev_frame_sent = 1'b1;
        end
        2: ev_skip = 1'b1;
        3: st_stage_drops[0] = st_stage_drops[0] + 16'd1;
        default: ev_drop_late = 2'b01;
      endcase
      @(negedge clk_core_root);
      ev_frame_sent = 1'b0;
      ev_skip = 1'b0;
      ev_drop_late = 2'b00;
      repeat (4) @(negedge hclk);
      if (irq !== 1'b1) begin
        fail($sformatf("irq low for bit %0d", bit_index));
      end
      check_reg(IRQ_STATUS, bit_index == 1 ? 32'h3 : (32'h1 << bit_index));
      write_reg(IRQ_STATUS, 32'h1F);
      repeat (4) @(negedge hclk);
      if (irq !== 1'b0) begin
        fail($sformatf("irq high after clearing bit %0d", bit_index));
      end
    end

    // Let an event win over a write of 1 in the same cycle
    fork
      begin
        ahb_w1c_collision();
      end
      begin
        do begin
          @(negedge clk_core_root);
        end while (!(u_regs.execute && u_regs.reg_write && u_regs.reg_addr == IRQ_STATUS));
        ev_skip = 1'b1;
        ev_frame_sent = 1'b1;
        sent_uncorr = 1'b0;
        @(negedge clk_core_root);
        ev_skip = 1'b0;
        ev_frame_sent = 1'b0;
      end
    join
    check_reg(IRQ_STATUS, 32'h05);
    write_reg(IRQ_STATUS, 32'h1F);
    check_reg(IRQ_STATUS, 32'h00);
    write_reg(IRQ_ENABLE, 32'h0);
  endtask

  task automatic ahb_w1c_collision();
    write_reg(IRQ_STATUS, 32'h1F);
  endtask

  // Test rst_core_n alone during an access, at every offset
  task automatic test_core_reset_sweep();
    logic [31:0] data;
    int resp;
    int executes_before;
    int executes_after;
    logic transfer_done;
    realtime execute_time;
    realtime reset_time;
    $display("%0t test rst_core_n during an access", $time);
    for (int offset = 0; offset < 320; offset += 3) begin
      wait_core_ready();
      write_reg(IRQ_ENABLE, 32'h0);
      executes_before = executes;
      execute_time = 0.0;
      reset_time = 0.0;
      transfer_done = 1'b0;
      fork
        begin
          ahb(1'b1, TRACK_BASE, 3'd2, 32'h0000_7777, data, resp);
          transfer_done = 1'b1;
        end
        begin
          #(offset * 1000.0);
          reset_time = $realtime;
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          while (!transfer_done) begin
            @(posedge clk_core_root);
            if (u_regs.execute && execute_time == 0.0) begin
              execute_time = $realtime;
            end
          end
        end
      join
      executes_after = executes;
      if (executes_after - executes_before > 1) begin
        fail($sformatf("offset %0d ns: %0d executions", offset, executes_after - executes_before));
      end
      if (resp == OKAY && (executes_after == executes_before || execute_time >= reset_time)) begin
        fail($sformatf("offset %0d ns: OKAY without an access before the reset", offset));
      end
      if (resp == ABORTED) begin
        fail($sformatf("offset %0d ns: transfer never completed", offset));
      end
      if (resp == OKAY) begin
        outcome_okay++;
      end else begin
        outcome_error++;
      end

      // No stale request may run after the release
      core_cycles(120);
      if (executes != executes_after) begin
        fail($sformatf("offset %0d ns: access repeated after the core reset", offset));
      end
      wait_core_ready();
      check_reg(TRACK_BASE, 32'h0);
    end
  endtask

  // Test hresetn alone during an access, at every offset
  task automatic test_ahb_reset_sweep();
    logic [31:0] data;
    int resp;
    int executes_before;
    int executes_interrupted;
    $display("%0t test hresetn during an access", $time);
    for (int offset = 0; offset < 320; offset += 3) begin
      wait_core_ready();
      write_reg(TRACK_BASE, 32'h0000_1111);
      executes_before = executes;
      fork
        begin
          ahb(1'b1, TRACK_BASE, 3'd2, 32'h0000_2222, data, resp);
        end
        begin
          #(offset * 1000.0);
          ahb_reset(AHB_RESET_CYCLES);
        end
      join
      executes_interrupted = executes - executes_before;
      if (executes_interrupted > 1) begin
        fail($sformatf("offset %0d ns: %0d executions", offset, executes_interrupted));
      end
      if (executes_interrupted == 1) begin
        outcome_done++;
      end else begin
        outcome_dropped++;
      end

      // Start a transfer in the first cycle after the reset
      while (!hresetn) begin
        @(negedge hclk);
      end
      check_reg(TRACK_SPAN, 32'h0000_0042);
      check_reg(TRACK_BASE, executes_interrupted == 1 || resp == OKAY ? 32'h2222 : 32'h1111);
      if (resp == OKAY && executes_interrupted != 1) begin
        fail($sformatf("offset %0d ns: OKAY without an access", offset));
      end
    end
  endtask

  // Test both resets together during an access
  task automatic test_both_resets();
    logic [31:0] data;
    int resp;
    int executes_after;
    $display("%0t test both resets during an access", $time);
    for (int offset = 0; offset < 320; offset += 7) begin
      wait_core_ready();
      fork
        begin
          ahb(1'b0, ID, 3'd2, 32'h0, data, resp);
        end
        begin
          #(offset * 1000.0);
          fork
            core_reset(CORE_RESET_CYCLES);
            ahb_reset(AHB_RESET_CYCLES);
          join
        end
      join
      executes_after = executes;
      core_cycles(120);
      if (executes != executes_after) begin
        fail($sformatf("offset %0d ns: access after both resets", offset));
      end
      wait_core_ready();
      check_reg(TRACK_SPAN, 32'h0000_FFFF);
      check_reg(ID, 32'h5244_5231);
    end
  endtask

  // Test a transfer in the first cycle after hresetn
  task automatic test_first_cycle_after_ahb_reset();
    logic [31:0] data;
    int resp;
    $display("%0t test a transfer in the first cycle after hresetn", $time);
    write_reg(TRACK_SPAN, 32'h0000_0042);
    @(posedge hclk);
    #1000;
    ahb_reset(AHB_RESET_CYCLES);
    fork
      begin
        ahb(1'b0, TRACK_SPAN, 3'd2, 32'h0, data, resp);
      end
      begin
        @(negedge hclk);
        if (hreadyout !== 1'b1) begin
          fail("hreadyout low in the first cycle after hresetn");
        end
        @(posedge hclk);
        #1000;
        if (hreadyout !== 1'b0) begin
          fail("transfer in the first cycle after hresetn not taken");
        end
      end
    join
    if (resp != OKAY) begin
      fail("transfer after hresetn not answered OKAY");
    end
    expect_equal("first transfer after hresetn", data, 32'h42);
  endtask

  // Test an access in the first cycle after rst_core_n
  task automatic test_first_cycle_after_core_reset();
    logic [31:0] data;
    int resp;
    int executes_before;
    $display("%0t test a transfer in the first cycle after rst_core_n", $time);
    wait_core_ready();
    core_reset(CORE_RESET_CYCLES);
    executes_before = executes;
    ahb(1'b0, ID, 3'd2, 32'h0, data, resp);
    if (resp != ERROR) begin
      fail("transfer while the core family leaves reset not answered ERROR");
    end
    if (executes != executes_before) begin
      fail("transfer reached the registers while the core family was in reset");
    end
    wait_core_ready();
    check_reg(ID, 32'h5244_5231);
    check_reset_values();
  endtask

  // Test the clock bypass
  task automatic test_scan_bypass();
    $display("%0t test the scan clock bypass", $time);
    phase_checks_on = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    #(SCAN_PERIOD / 4);
    repeat (4) begin
      #(SCAN_PERIOD / 2);
      if (clk_core_root !== scan_clk || clk_div2 !== scan_clk || clk_div4 !== scan_clk) begin
        fail($sformatf("clock roots %b%b%b do not follow scan_clk %b in test mode", clk_core_root, clk_div2, clk_div4, scan_clk));
      end
      if (div_rst_n !== rst_core_n || core_rst_n !== rst_core_n || head_rst_n !== {4{rst_core_n}} || unit_rst_n !== {16{rst_core_n}} || ahb_rst_n !== hresetn) begin
        fail("resets not passed through in test mode");
      end
    end
    @(negedge scan_clk);
    test_mode = 1'b0;

    // Leave the test mode through a core reset
    core_reset(CORE_RESET_CYCLES);
    phase_checks_on = 1'b1;
  endtask

  // Run the tests
  initial begin
    int unsigned start_delay;
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    start_delay = $urandom_range(20000, 200);
    $display("start after %0d ps", start_delay);

    // Run from the power-up state, then reset both domains mid-cycle
    #(start_delay * 1.0);
    phase_checks_on = 1'b0;
    fork
      core_reset(CORE_RESET_CYCLES);
      ahb_reset(AHB_RESET_CYCLES);
    join
    phase_checks_on = 1'b1;
    if (phase === 2'bxx || clk_div2 === 1'bx || clk_div4 === 1'bx) begin
      fail("divider unknown after reset");
    end
    wait_core_ready();
    $display("%0t test reset values", $time);
    check_reset_values();
    test_read_write();
    test_status();
    test_errors();
    test_back_to_back();
    test_commands();
    test_counters();
    test_interrupts();
    test_first_cycle_after_ahb_reset();
    test_first_cycle_after_core_reset();
    write_reg(TRACK_SPAN, 32'h0000_0042);
    test_core_reset_sweep();
    write_reg(TRACK_SPAN, 32'h0000_0042);
    test_ahb_reset_sweep();
    test_both_resets();
    test_scan_bypass();
    wait_core_ready();
    check_reg(ID, 32'h5244_5231);

    $display("core releases checked %0d, pass-through cycles checked %0d", core_releases, wp_checked);
    $display("core reset during an access: %0d OKAY, %0d ERROR", outcome_okay, outcome_error);
    $display("AHB reset during an access: %0d finished in the core, %0d dropped", outcome_done, outcome_dropped);
    $display("sampled accesses checked %0d", access_checks);
    if (access_checks < 100 || core_releases < 100 || wp_checked < 10000 || outcome_okay == 0 || outcome_error == 0 || outcome_done == 0 || outcome_dropped == 0) begin
      fail("too few checks ran");
    end
    if (errors == 0) begin
      $display("PASS rdr_regs_tb");
    end else begin
      $display("FAIL rdr_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
