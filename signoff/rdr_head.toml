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
