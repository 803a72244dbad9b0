// Staging corrections and C1 results
module rdr_stage_fix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        err_valid,
  input  logic [2:0]  err_tag,
  input  logic [7:0]  err_index,
  input  logic [7:0]  err_value,
  input  logic        c1_done,
  input  logic [2:0]  c1_tag,
  input  logic        c1_ok,
  input  logic [3:0]  c1_errors,
  input  logic        port_free,
  input  logic [31:0] read_data,
  output logic        port_read,
  output logic        port_write,
  output logic [7:0]  port_addr,
  output logic [31:0] port_data,
  output logic        result_valid,
  output logic [2:0]  result_slot,
  output logic [3:0]  result_grade,
  output logic        c1_corrected,
  output logic        c1_failed
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_PORT,
    WAIT_DATA,
    MERGE,
    WRITE
  } state_t;

  // Queue entry: {result marker, slot, byte index or grade, error value}
  localparam int ENTRY_BITS = 19;

  logic [ENTRY_BITS-1:0] queue [8];
  logic [3:0] head;
  logic [3:0] tail;
  logic       empty;
  logic       push_error;
  logic       push_result;
  logic [ENTRY_BITS-1:0] error_entry;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic       pop;

  state_t     state;
  logic [7:0] fix_addr;
  logic [1:0] fix_lane;
  logic [7:0] fix_value;
  logic [31:0] read_q;
  logic [31:0] fix_word;
  logic [31:0] fix_mask;
  logic [2:0] grade;

  // Queue the payload corrections and the end of each codeword in order
  assign push_error = err_valid && !err_index[7];
  assign push_result = c1_done;
  assign grade = c1_ok ? 3'd6 - c1_errors[2:0] : 3'd0;
  assign error_entry = {1'b0, err_tag, err_index[6:0], err_value};
  assign result_entry = {1'b1, c1_tag, 3'd0, c1_ok, grade, 8'h00};
  assign empty = head == tail;
  assign head_entry = queue[head[2:0]];

  // Put a result before a correction that arrives with it, which belongs to
  // the next codeword
  always_ff @(posedge clk) begin
    if (push_result) begin
      queue[tail[2:0]] <= result_entry;
    end
    if (push_error && push_result) begin
      queue[3'(tail[2:0] + 3'd1)] <= error_entry;
    end else if (push_error) begin
      queue[tail[2:0]] <= error_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 4'd0;
      head <= 4'd0;
    end else begin
      tail <= tail + 4'(push_error) + 4'(push_result);
      head <= head + 4'(pop);
    end
  end

  // Take a result at once, a correction when the read port is free
  assign pop = !empty && state == IDLE && (head_entry[18] || port_free);

  // Step through read, two cycles of latency, and write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fix_addr <= 8'h00;
      fix_lane <= 2'd0;
      fix_value <= 8'h00;
    end else begin
      case (state)
        IDLE: begin
          if (pop && !head_entry[18]) begin
            state <= WAIT_PORT;
            fix_addr <= {head_entry[17:15], head_entry[14:10]};
            fix_lane <= head_entry[9:8];
            fix_value <= head_entry[7:0];
          end
        end
        WAIT_PORT: begin
          state <= WAIT_DATA;
        end
        WAIT_DATA: begin
          state <= MERGE;
        end
        MERGE: begin
          state <= WRITE;
        end
        WRITE: begin
          if (port_free) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the SRAM output in a plain flop, then correct the byte
  assign fix_mask = {24'h000000, fix_value} << {fix_lane, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 32'h0000_0000;
      fix_word <= 32'h0000_0000;
    end else begin
      read_q <= read_data;
      if (state == MERGE) begin
        fix_word <= read_q ^ fix_mask;
      end
    end
  end

  // Request the port
  assign port_read = pop && !head_entry[18];
  assign port_write = state == WRITE;
  assign port_addr = state == WRITE ? fix_addr : {head_entry[17:15], head_entry[14:10]};
  assign port_data = fix_word;

  // Report each finished codeword
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_slot <= 3'd0;
      result_grade <= 4'd0;
      c1_corrected <= 1'b0;
      c1_failed <= 1'b0;
    end else begin
      result_valid <= pop && head_entry[18];
      result_slot <= head_entry[17:15];
      result_grade <= head_entry[11:8];
      c1_corrected <= c1_done && c1_ok && c1_errors != 4'd0;
      c1_failed <= c1_done && !c1_ok;
    end
  end

endmodule
