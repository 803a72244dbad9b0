// Frame slot control
module rdr_slot_ctl (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   phase,
  output logic [15:0]  cfg_open_frame,
  output logic         cfg_open_valid,
  input  logic [3:0]   st_wait,
  input  logic [63:0]  st_wait_frame,
  input  logic [3:0]   st_full,
  input  logic [15:0]  cfg_close_timeout,
  input  logic [15:0]  cfg_gap_timeout,
  input  logic         cmd_restart,
  input  logic [1:0]   cmd_close,
  input  logic         cmd_next_write,
  input  logic [15:0]  cmd_next_value,
  output logic [2:0]   slot0_state,
  output logic [2:0]   slot1_state,
  output logic [15:0]  next_frame,
  output logic         next_valid,
  output logic [15:0]  next_after,
  output logic         ev_skip,
  output logic [15:0]  skip_count,
  output logic         c2_done,
  output logic [15:0]  c2_cycles,
  output logic         slot_free,
  output logic [15:0]  slot_cycles,
  output logic [1:0]   slot_is_free,
  output logic [1:0]   slot_is_open,
  output logic [1:0]   slot_is_after,
  input  logic [1:0]   bind_valid,
  input  logic [1:0]   bind_after,
  input  logic         newer_header,
  input  logic [1:0]   slot_busy,
  output logic [1:0]   clear_request,
  input  logic         clear_done,
  input  logic         clear_slot,
  input  logic [3:0]   copy_done,
  input  logic [3:0]   copy_good,
  input  logic [3:0]   copy_slot,
  input  logic [27:0]  copy_block,
  output logic         decode_start,
  output logic [127:0] decode_good_map,
  input  logic         decode_busy,
  input  logic         decode_done,
  input  logic [7:0]   decode_erasures,
  input  logic         decode_uncorrectable,
  input  logic [15:0]  decode_cycles,
  input  logic         decode_rd_en,
  input  logic [1:0]   decode_rd_bank,
  input  logic [8:0]   decode_rd_addr,
  output logic [63:0]  decode_rd_data,
  input  logic         decode_wr_en,
  input  logic [1:0]   decode_wr_bank,
  input  logic [8:0]   decode_wr_addr,
  input  logic [63:0]  decode_wr_data,
  output logic         bank_c2_rd_en,
  output logic [2:0]   bank_c2_rd_bank,
  output logic [8:0]   bank_c2_rd_addr,
  output logic         bank_c2_wr_en,
  output logic [2:0]   bank_c2_wr_bank,
  output logic [8:0]   bank_c2_wr_addr,
  output logic [63:0]  bank_c2_wr_data,
  input  logic [127:0] bank_c2_chain,
  output logic         send_start,
  output logic         send_slot,
  output logic [15:0]  send_frame,
  output logic [7:0]   send_erasures,
  output logic         send_uncorr,
  output logic [127:0] send_good_map,
  input  logic         send_done
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] OPEN = 3'd1;
  localparam logic [2:0] CLOSING = 3'd2;
  localparam logic [2:0] DECODE = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic [1:0]   local_phase;

  // Slot registers
  logic [2:0]   state [2];
  logic [1:0]   open_now;
  logic [15:0]  frame [2];
  logic [1:0]   after;
  logic [127:0] good_map [2];
  logic [1:0]   timer_running;
  logic [15:0]  close_timer [2];
  logic [1:0]   close_timer_zero;
  logic [15:0]  busy_cycles [2];
  logic [7:0]   erasures [2];
  logic [1:0]   uncorrectable;
  logic [1:0]   sending;
  logic [1:0]   sent;
  logic [1:0]   cleared;
  logic [7:0]   mark_column [4];
  logic [15:0]  mark_row [2][4];
  logic [127:0] mark [2];

  // Slot conditions
  logic [1:0]   holds_next;
  logic [1:0]   holds_after;
  logic [1:0]   all_good;
  logic [1:0]   newer_seen;
  logic [1:0]   full_close;
  logic [1:0]   close;
  logic [1:0]   decode_go;
  logic [1:0]   send_go;
  logic [1:0]   release_slot;
  logic         any_bound;
  logic         div2_edge;

  // Decoder ownership
  logic         c2_running;
  logic         c2_slot;

  // Frame output ownership
  logic         out_busy;

  // Head status
  logic [3:0]   wait_seen;
  logic [15:0]  wait_frame [4];
  logic [3:0]   full_seen;
  logic [3:0]   wait_ahead;
  logic [15:0]  difference [4];
  logic [3:0]   newer_than_next;
  logic [3:0]   newer_than_after;
  logic [1:0]   pair_valid;
  logic [15:0]  pair_frame [2];
  logic [15:0]  pair_difference [2];
  logic [1:0]   pair_second_older;
  logic         oldest_valid;
  logic [15:0]  oldest_frame;
  logic [15:0]  oldest_difference;
  logic         oldest_second_older;
  logic [15:0]  oldest_distance;

  // Age of the head status
  logic         next_changed;
  logic         next_moved;
  logic [3:0]   status_age;
  logic         status_current;
  logic         oldest_current;
  logic [3:0]   newer_next_now;
  logic [3:0]   newer_after_now;
  logic         newer_header_now;

  // Next frame
  logic         binding;
  logic         gap_waiting;
  logic         gap_active;
  logic         gap_running;
  logic [15:0]  gap_timer;
  logic         gap_timer_zero;
  logic         gap_ready;
  logic         gap_load;
  logic         command_ok;
  logic         write_ok;
  logic         step;
  logic         load;
  logic [15:0]  oldest_frame_plus_one;
  logic [15:0]  command_plus_one;
  logic [15:0]  next_after_plus_one;
  logic [15:0]  load_value;
  logic [15:0]  load_value_after;

  // Keep a copy of the core phase beside the slot control
  // The copy resets to 1 because this unit is released after the dividers,
  // at the start of phase 1, so it matches from the first cycle out of reset.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      local_phase <= 2'd1;
    end else begin
      local_phase <= phase + 2'd1;
    end
  end

  // Check the copy against the divider's phase
  // verilator lint_off SYNCASYNCNET
  assert property (
    @(posedge clk_core) disable iff (!rst_n || test_mode)
    $past(rst_n) |-> (local_phase == phase)
  );
  // verilator lint_on SYNCASYNCNET

  // Mark the clk_div2 period
  assign div2_edge = (local_phase == 2'd1) || (local_phase == 2'd3);

  // Derive the slot conditions
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_is_free[s] = (state[s] == FREE);
      slot_is_open[s] = open_now[s];
      slot_is_after[s] = after[s];
      holds_next[s] = (state[s] != FREE) && !after[s];
      holds_after[s] = (state[s] != FREE) && after[s];
      all_good[s] = &good_map[s];
    end
    any_bound = (state[0] != FREE) || (state[1] != FREE);
  end

  // Keep each slot's open state in a register of its own
  // The quality check's late decision and the close rules read it, so they
  // start from a register rather than from a decode of the state. Both
  // reset to a free slot, and the check holds the register to the state
  // from every cycle in which they agree, so registers that start unequal
  // before the first reset do not trip it.
  // verilator lint_off SYNCASYNCNET
  assert property (
    @(posedge clk_core) disable iff (!rst_n || test_mode)
    ($past(rst_n) && !$past(test_mode) && ($past(open_now[0]) == ($past(state[0]) == OPEN)) && ($past(open_now[1]) == ($past(state[1]) == OPEN)))
      |-> ((open_now[0] == (state[0] == OPEN)) && (open_now[1] == (state[1] == OPEN)))
  );
  // verilator lint_on SYNCASYNCNET

  assign slot0_state = state[0];
  assign slot1_state = state[1];

  // Capture the head status at the end of phase 0 or 2
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wait_seen <= '0;
      full_seen <= '0;
      for (int h = 0; h < 4; h++) begin
        wait_frame[h] <= '0;
      end
    end else begin
      if ((local_phase == 2'd0) || (local_phase == 2'd2)) begin
        wait_seen <= st_wait;
        for (int h = 0; h < 4; h++) begin
          wait_frame[h] <= st_wait_frame[16*h +: 16];
        end
      end
      if (local_phase == 2'd0) begin
        full_seen <= st_full;
      end
    end
  end

  // Measure each waiting frame from the next frame
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      difference[h] = wait_frame[h] - next_frame;
    end
  end

  // Register the comparisons with the next frame
  // They are decoded here from the difference, so that the close rules
  // start from registers.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wait_ahead <= '0;
      newer_than_next <= '0;
      newer_than_after <= '0;
    end else begin
      wait_ahead <= wait_seen;
      for (int h = 0; h < 4; h++) begin
        newer_than_next[h] <= wait_seen[h] && (difference[h] != 16'd0) && !difference[h][15];
        newer_than_after[h] <= wait_seen[h] && (difference[h] != 16'd0) && !difference[h][15] && (difference[h] != 16'd1);
      end
    end
  end

  // Find the oldest waiting frame in two steps
  // Frame numbers are ordered modulo 2^16: a frame is older than another
  // that lies 1 to 0x7FFF ahead of it. Each step keeps the older of two
  // reported frames, so the result is the reported frame that every other
  // lies 1 to 0x7FFF ahead of, where there is one. With the next frame
  // valid and the status current, every waiting frame lies 2 to 0x7FFF
  // ahead of it, so this is also the nearest one ahead.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_difference[p] = wait_frame[2*p] - wait_frame[2*p+1];
      pair_second_older[p] = (pair_difference[p] != 16'd0) && !pair_difference[p][15];
    end
    oldest_difference = pair_frame[0] - pair_frame[1];
    oldest_second_older = (oldest_difference != 16'd0) && !oldest_difference[15];
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      oldest_valid <= 1'b0;
      oldest_frame <= '0;
      for (int p = 0; p < 2; p++) begin
        pair_frame[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid[p] <= wait_seen[2*p] || wait_seen[2*p+1];
        if (wait_seen[2*p+1] && (!wait_seen[2*p] || pair_second_older[p])) begin
          pair_frame[p] <= wait_frame[2*p+1];
        end else begin
          pair_frame[p] <= wait_frame[2*p];
        end
      end
      oldest_valid <= |pair_valid;
      if (pair_valid[1] && (!pair_valid[0] || oldest_second_older)) begin
        oldest_frame <= pair_frame[1];
      end else begin
        oldest_frame <= pair_frame[0];
      end
    end
  end

  // Count the frames that a gap load passes over
  assign oldest_distance = oldest_frame - next_frame;

  // Keep the age of the head status
  // The heads measure their waiting fragments against the open frame that
  // this unit presents. A new next frame reaches cfg_open_frame at the end
  // of the next phase 0 (at most 4 core edges), the heads' open frame
  // register at the next clk_div2 edge (1), their waiting mask at the one
  // after (2) and st_wait and st_wait_frame at the one after that (2); the
  // capture at the end of phase 0 or 2 takes them one edge later (1) and
  // the distances and comparisons one edge after that (1). So the
  // comparisons describe the current next frame once 11 core edges have
  // passed since it last changed, and the oldest waiting frame, two steps
  // from the capture, once 12 have. Until then no close rule, close timer
  // start, gap timer or skip count uses them: the status is a level that
  // the heads keep reporting, so the decision is only put off. The
  // assertion below checks the count: a status taken as current never
  // reports a waiting frame that the heads would offer.
  localparam logic [3:0] STATUS_AGE = 4'd11;
  localparam logic [3:0] OLDEST_AGE = 4'd12;

  assign next_changed = step || load || (cmd_restart && command_ok);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      next_moved <= 1'b0;
      status_age <= '0;
    end else begin
      next_moved <= next_changed;
      if (next_changed) begin
        status_age <= '0;
      end else if (status_age != 4'd15) begin
        status_age <= status_age + 4'd1;
      end
    end
  end

  assign status_current = (status_age >= STATUS_AGE);
  assign oldest_current = (status_age >= OLDEST_AGE);

  // verilator lint_off SYNCASYNCNET
  assert property (
    @(posedge clk_core) disable iff (!rst_n || test_mode)
    (status_current && next_valid) |-> ((wait_ahead & ~newer_than_after) == 4'b0000)
  );
  // verilator lint_on SYNCASYNCNET

  // Take the comparisons only while they describe the current next frame
  // The quality check registers newer_header one edge after it classified
  // the header against next_after, so a header reported in the cycle after
  // the next frame changed was classified against the previous one.
  assign newer_next_now = status_current ? newer_than_next : 4'b0000;
  assign newer_after_now = status_current ? newer_than_after : 4'b0000;
  assign newer_header_now = newer_header && !next_moved;

  // Decide the close rules per slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (after[s]) begin
        newer_seen[s] = |newer_after_now;
        full_close[s] = (|(full_seen & newer_after_now)) && !(holds_next[1-s] && (state[1-s] == OPEN));
      end else begin
        newer_seen[s] = newer_header_now || (|newer_next_now);
        full_close[s] = |(full_seen & newer_next_now);
      end
      close[s] = open_now[s] && (all_good[s] || (timer_running[s] && close_timer_zero[s]) || full_close[s] || cmd_close[s]);
    end
  end

  // Start the decoder on one slot at a time, the next frame first
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      decode_go[s] = (state[s] == DECODE) && !c2_running && !decode_busy;
    end
    if (decode_go[0] && decode_go[1]) begin
      decode_go[after[0] ? 0 : 1] = 1'b0;
    end
  end

  // Send a drained slot when its frame is the next frame
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      send_go[s] = (state[s] == DRAIN) && !after[s] && !sending[s] && !sent[s] && !out_busy;
      release_slot[s] = (state[s] == DRAIN) && sent[s] && cleared[s];
      clear_request[s] = (state[s] == DRAIN) && (sending[s] || sent[s]) && !cleared[s];
    end
  end

  // Step the slots
  // Each close timer keeps its zero in a register of its own, because a zero
  // decoded from the count would share the decrement's borrow chain and lie
  // in series with the close.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      after <= '0;
      close_timer_zero <= '1;
      uncorrectable <= '0;
      sending <= '0;
      sent <= '0;
      cleared <= '0;
      timer_running <= '0;
      open_now <= '0;
      for (int s = 0; s < 2; s++) begin
        state[s] <= FREE;
        frame[s] <= '0;
        erasures[s] <= '0;
        close_timer[s] <= '0;
        busy_cycles[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (state[s])
          FREE: begin
            if (bind_valid[s]) begin
              state[s] <= OPEN;
              open_now[s] <= 1'b1;
              frame[s] <= bind_after[s] ? next_after : next_frame;
              after[s] <= bind_after[s] && !step;
              timer_running[s] <= 1'b0;
              sending[s] <= 1'b0;
              sent[s] <= 1'b0;
              cleared[s] <= 1'b0;
            end
          end
          OPEN: begin
            if (close[s]) begin
              state[s] <= CLOSING;
              open_now[s] <= 1'b0;
              busy_cycles[s] <= '0;
            end else if (!timer_running[s] && newer_seen[s]) begin
              timer_running[s] <= 1'b1;
              close_timer[s] <= cfg_close_timeout;
              close_timer_zero[s] <= (cfg_close_timeout == 16'd0);
            end else if (timer_running[s] && !close_timer_zero[s]) begin
              close_timer[s] <= close_timer[s] - 16'd1;
              close_timer_zero[s] <= (close_timer[s] == 16'd1);
            end
          end
          CLOSING: begin
            if (!slot_busy[s]) begin
              state[s] <= DECODE;
            end
          end
          DECODE: begin
            if (decode_done && c2_running && (c2_slot == s[0])) begin
              state[s] <= DRAIN;
              erasures[s] <= decode_erasures;
              uncorrectable[s] <= decode_uncorrectable;
            end
          end
          DRAIN: begin
            if (send_go[s]) begin
              sending[s] <= 1'b1;
            end
            if (send_done && sending[s]) begin
              sent[s] <= 1'b1;
              sending[s] <= 1'b0;
            end
            if (clear_done && (clear_slot == s[0])) begin
              cleared[s] <= 1'b1;
            end
            if (release_slot[s]) begin
              state[s] <= FREE;
            end
          end
          default: begin
            state[s] <= FREE;
            open_now[s] <= 1'b0;
          end
        endcase

        // Count clk_div2 cycles from close to free
        if ((state[s] != FREE) && (state[s] != OPEN) && div2_edge && (busy_cycles[s] != 16'hFFFF)) begin
          busy_cycles[s] <= busy_cycles[s] + 16'd1;
        end

        // Move the slot of the frame after to the next frame
        if ((state[s] != FREE) && (step || load)) begin
          after[s] <= 1'b0;
        end
      end
    end
  end

  // Predecode each finished copy's block into row and column selects
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      mark_column[h] = 8'b00000001 << copy_block[7*h +: 3];
      for (int s = 0; s < 2; s++) begin
        if (copy_done[h] && copy_good[h] && (copy_slot[h] == s[0])) begin
          mark_row[s][h] = 16'b0000000000000001 << copy_block[7*h+3 +: 4];
        end else begin
          mark_row[s][h] = 16'b0000000000000000;
        end
      end
    end
  end

  // Mark the blocks whose copy is fully written and passed C1
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 128; i++) begin
        mark[s][i] = 1'b0;
        for (int h = 0; h < 4; h++) begin
          mark[s][i] = mark[s][i] | (mark_row[s][h][i/8] & mark_column[h][i%8]);
        end
      end
    end
  end

  // Keep the good map of each slot, cleared while the slot is free
  // A free slot has no copy in flight and no reader, so clearing it there
  // rather than at the bind keeps the bind off these 256 registers.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        good_map[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (state[s] == FREE) begin
          good_map[s] <= '0;
        end else begin
          good_map[s] <= good_map[s] | mark[s];
        end
      end
    end
  end

  // Own the decoder
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      c2_running <= 1'b0;
      c2_slot <= 1'b0;
      decode_start <= 1'b0;
      c2_done <= 1'b0;
      c2_cycles <= '0;
    end else begin
      decode_start <= |decode_go;
      if (|decode_go) begin
        c2_running <= 1'b1;
        c2_slot <= decode_go[1];
      end else if (decode_done) begin
        c2_running <= 1'b0;
      end
      c2_done <= decode_done;
      if (decode_done) begin
        c2_cycles <= decode_cycles;
      end
    end
  end

  assign decode_good_map = good_map[c2_slot];

  // Map the decoder's banks to its slot
  assign bank_c2_rd_en = decode_rd_en;
  assign bank_c2_rd_bank = {c2_slot, decode_rd_bank};
  assign bank_c2_rd_addr = decode_rd_addr;
  assign bank_c2_wr_en = decode_wr_en;
  assign bank_c2_wr_bank = {c2_slot, decode_wr_bank};
  assign bank_c2_wr_addr = decode_wr_addr;
  assign bank_c2_wr_data = decode_wr_data;

  // Return the decoder's read data two cycles after the request
  // The west and east chains of bank ports each bring the OR of their
  // banks' words, and only the bank read two cycles before adds a word
  // that is not zero, so the OR of the two chains is that word.
  assign decode_rd_data = bank_c2_chain[63:0] | bank_c2_chain[127:64];

  // Own the frame output
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      send_start <= 1'b0;
      send_slot <= 1'b0;
    end else begin
      send_start <= |send_go;
      if (|send_go) begin
        out_busy <= 1'b1;
        send_slot <= send_go[1];
      end else if (send_done) begin
        out_busy <= 1'b0;
      end
    end
  end

  assign send_frame = frame[send_slot];
  assign send_erasures = erasures[send_slot];
  assign send_uncorr = uncorrectable[send_slot];
  assign send_good_map = good_map[send_slot];

  // Report a freed slot
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
      slot_cycles <= '0;
    end else begin
      slot_free <= |release_slot;
      if (|release_slot) begin
        slot_cycles <= busy_cycles[release_slot[1]];
      end
    end
  end

  // Run the gap timer while heads wait and no slot holds the next frame
  assign binding = |bind_valid;
  assign gap_waiting = !(|holds_next) && ((status_current && (|wait_ahead)) || (|holds_after));
  assign gap_active = gap_waiting && !binding;
  assign command_ok = !any_bound && !binding;

  // Count the gap, with the count's zero in a register of its own
  // A zero decoded from the count would share the decrement's borrow chain
  // and lie in series with the load decision.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      gap_running <= 1'b0;
      gap_timer <= '0;
      gap_timer_zero <= 1'b1;
    end else begin
      if (!gap_active || gap_load) begin
        gap_running <= 1'b0;
      end else if (!gap_running) begin
        gap_running <= 1'b1;
        gap_timer <= cfg_gap_timeout;
        gap_timer_zero <= (cfg_gap_timeout == 16'd0);
      end else if (!gap_timer_zero) begin
        gap_timer <= gap_timer - 16'd1;
        gap_timer_zero <= (gap_timer == 16'd1);
      end
    end
  end

  // Decide the load from registers, and let a bind in this cycle hold it off
  // A bind arrives late, after the quality check's arbitration and frame
  // compares, so it only gates the update. With a bind only a step can update
  // the next frame, and a step takes next_after, so the value needs no bind.
  assign gap_ready = gap_waiting && gap_running && gap_timer_zero && ((|holds_after) || (oldest_current && oldest_valid));
  assign write_ok = cmd_next_write && !any_bound;
  assign gap_load = gap_ready && !write_ok && !binding;
  assign step = |release_slot;
  assign load = (gap_ready || write_ok) && !binding;

  // Add one to every candidate ahead of the choice
  assign oldest_frame_plus_one = oldest_frame + 16'd1;
  assign command_plus_one = cmd_next_value + 16'd1;
  assign next_after_plus_one = next_after + 16'd1;

  // Choose the new next frame and its successor
  always_comb begin
    if (step) begin
      load_value = next_after;
      load_value_after = next_after_plus_one;
    end else if (write_ok) begin
      load_value = cmd_next_value;
      load_value_after = command_plus_one;
    end else if (|holds_after) begin
      load_value = next_after;
      load_value_after = next_after_plus_one;
    end else begin
      load_value = oldest_frame;
      load_value_after = oldest_frame_plus_one;
    end
  end

  // Keep the next frame and the one after
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      next_frame <= '0;
      next_after <= 16'd1;
      next_valid <= 1'b0;
      ev_skip <= 1'b0;
      skip_count <= '0;
    end else begin
      ev_skip <= gap_load && next_valid;
      if (step || load) begin
        next_frame <= load_value;
        next_after <= load_value_after;
        next_valid <= 1'b1;
      end else if (cmd_restart && command_ok) begin
        next_valid <= 1'b0;
      end
      if (gap_load) begin
        skip_count <= (|holds_after) ? 16'd1 : oldest_distance;
      end
    end
  end

  // Present the next frame to the heads as phase 1 starts
  // It never changes on a divided clock edge, so zero-delay simulation of a
  // netlist samples it as silicon does.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_open_frame <= '0;
      cfg_open_valid <= 1'b0;
    end else if (local_phase == 2'd0) begin
      cfg_open_frame <= next_frame;
      cfg_open_valid <= next_valid;
    end
  end

endmodule
