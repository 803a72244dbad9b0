// Head counters and configuration
module rdr_head_stat (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_found,
  input  logic        crc_error,
  input  logic        range_error,
  input  logic        c1_corrected,
  input  logic        c1_failed,
  input  logic        stage_drop,
  input  logic        truncated,
  input  logic [2:0]  interval_valid,
  input  logic [23:0] interval,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_track_base,
  input  logic [15:0] cfg_track_span,
  output logic        enable,
  output logic [15:0] track_base,
  output logic [15:0] track_span,
  output logic [15:0] st_sync_found,
  output logic [15:0] st_crc_errors,
  output logic [15:0] st_range_errors,
  output logic [15:0] st_c1_corrected,
  output logic [15:0] st_c1_failed,
  output logic [15:0] st_stage_drops,
  output logic [15:0] st_truncated,
  output logic [7:0]  st_c1_interval
);

  logic [7:0] interval_max;

  // Register the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      track_base <= 16'h0000;
      track_span <= 16'hFFFF;
    end else begin
      enable <= cfg_enable;
      track_base <= cfg_track_base;
      track_span <= cfg_track_span;
    end
  end

  // Count the events, wrapping at 2^16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_sync_found <= 16'h0000;
      st_crc_errors <= 16'h0000;
      st_range_errors <= 16'h0000;
      st_c1_corrected <= 16'h0000;
      st_c1_failed <= 16'h0000;
      st_stage_drops <= 16'h0000;
      st_truncated <= 16'h0000;
    end else begin
      st_sync_found <= st_sync_found + 16'(sync_found);
      st_crc_errors <= st_crc_errors + 16'(crc_error);
      st_range_errors <= st_range_errors + 16'(range_error);
      st_c1_corrected <= st_c1_corrected + 16'(c1_corrected);
      st_c1_failed <= st_c1_failed + 16'(c1_failed);
      st_stage_drops <= st_stage_drops + 16'(stage_drop);
      st_truncated <= st_truncated + 16'(truncated);
    end
  end

  // Keep the largest interval reported by the three C1 stages
  always_comb begin
    interval_max = st_c1_interval;
    for (int i = 0; i < 3; i++) begin
      if (interval_valid[i] && interval[8*i +: 8] > interval_max) begin
        interval_max = interval[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_c1_interval <= 8'h00;
    end else begin
      st_c1_interval <= interval_max;
    end
  end

endmodule
