# Sign-off configuration of the partition rdr_head
include = "signoff/rdr_head.limits.toml"
design = "designs/rdr_head.json"
patience = 3

[files]
synth = "build/rdr_head/results/1_synth.v"
odb = "build/rdr_head/results/6_final.odb"
gds = "build/rdr_head/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rdr_head.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr_head.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdr_head.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Port budgets from the top's budgeting, one core period across the
# boundary (the specification's boundary budget); constraints/rdr_head.sdc
# derives each figure.
[[timing.port]]
name = ["frag_offer", "frag_frame*", "frag_block*", "frag_rank*", "frag_data*", "frag_valid", "frag_last", "st_wait", "st_wait_frame*", "scan_out*"]
modes = ["func"]
output_ns = [0.05, 11.31]

[[timing.port]]
name = ["st_full", "st_sync_found*", "st_crc_errors*", "st_range_errors*", "st_c1_corrected*", "st_c1_failed*", "st_stage_drops*", "st_truncated*", "st_c1_interval*"]
modes = ["func"]
output_ns = [0.05, 27.75]

[[timing.port]]
name = ["frag_take", "frag_drop", "cfg_open_frame*", "cfg_open_valid", "scan_in*"]
modes = ["func"]
input_ns = [0.05, 11.77]

[[timing.port]]
name = ["cfg_enable", "cfg_track_base*", "cfg_track_span*"]
modes = ["func"]
input_ns = [0.05, 28.72]

[[timing.port]]
name = ["rd_data*", "rd_valid", "rd_qual*"]
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, inserted by the flow's scan stitching"
