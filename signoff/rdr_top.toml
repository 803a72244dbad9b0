# Sign-off configuration of the top level rdr_top
include = "signoff/rdr_top.limits.toml"
design = "designs/rdr_top.json"
patience = 4

# clk_div2 and clk_div4 are divided from clk_core by flops at the top and
# keep a fixed phase to it (specification, Clocks and phase), so transfers
# among the three are timed, not synchronised.
related_clocks = [["clk_core", "clk_div2", "clk_div4"]]

[files]
synth = "build/rdr_top/results/1_synth.v"
odb = "build/rdr_top/eco/results/6_final.odb"
gds = "build/rdr_top/eco/results/6_final.gds"

# Run the kit's main DRC rules, as a release run does above 10,000 cells
# The kit's extra rules took 3.7 of the 4 hours of the top's sign-off of
# run top-c5-route and found nothing there; the main rules found every
# violation of that run. The partition's sign-off runs the extra rules.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rdr_head"
lef = "build/rdr_head/views/rdr_head.lef"
gds = "build/rdr_head/eco/results/6_final.gds"
lib = { slow = "build/rdr_head/views/rdr_head_slow.lib", typical = "build/rdr_head/views/rdr_head_typ.lib", fast = "build/rdr_head/views/rdr_head_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rdr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdr_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rdr_top.capture.sdc"]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, inserted by the flow's scan stitching"

# AHB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes a transfer on htrans[1] alone (interface, AHB-Lite slave), so SEQ and NONSEQ are taken alike and BUSY is answered as IDLE; every writable field lies in bits 15:0 (interface, Registers), so hwdata[31:16] reach no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Frames back to back at the channels' full rate (design review DR-3)
[[extra_bench]]
top = "rdr_tb"
files = ["tb/rdr_tb.sv"]
plusargs = ["+test=workload +case=frame_rate"]

# Crossings, by the specification's Resets and Test modes and the
# interface's AHB-Lite slave

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_ctl.u_div_sync.stage"]
modes = ["func"]
reason = "core family reset: asserts at once and is released on clk_core by rdr_reset_sync, the dividers first (specification, Resets)"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB reset: asserts at once and is released by the AHB system synchronously to hclk (AMBA AHB protocol, Reset), so it reaches the bridge's registers with no synchroniser and its release is timed against hclk as an AHB input (specification, Resets)"

# The partition is a hardened block here, so the reset chains behind its
# pins are judged by the crossings check at its own level.
[[crossing]]
scheme = "other"
from = ["rst_rd*_n"]
to = ["u_head*.rst_rd_n"]
modes = ["func"]
reason = "read channel reset, straight to the partition, which releases it on clk_rd and carries it into clk_div4 through its own rdr_reset_sync pair (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ctl.core_release_n"]
to = ["u_rst_ctl.u_core_ahb_sync.stage"]
modes = ["func"]
reason = "core family reset seen in hclk through a two-stage rdr_reset_sync that asserts and releases on hclk, so the bridge answers ERROR (specification, Resets)"

[[crossing]]
scheme = "other"
from = ["u_rst_ctl.head_release_n"]
to = ["u_head*.rst_n"]
modes = ["func"]
reason = "core family reset into each partition: released at the start of core phase 1 and timed there on the divided clocks; it enters clk_rd through the partition's own rdr_reset_sync (specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.reg_req"]
reason = "register request, hclk to clk_core through a two-stage rdr_sync; four-phase handshake (interface, AHB-Lite slave)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack"]
reason = "register acknowledge, clk_core to hclk through a two-stage rdr_sync; four-phase handshake (interface, AHB-Lite slave)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "interrupt level, synchronised to hclk by a two-stage rdr_sync (interface, Registers)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.reg_addr", "u_ahb_bridge.reg_write", "u_ahb_bridge.reg_wdata"]
reason = "access held by the bridge from the request until the acknowledge returns; the registers act on it only after the synchronised request (interface, AHB-Lite slave)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_error"]
reason = "response held by the registers until the next request; the bridge takes it only after the synchronised acknowledge (interface, AHB-Lite slave)"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held low in func, so no register selects its scan data (specification, Test modes)"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set for the whole of each mode and never switched within one (specification, Test modes)"

# In the test modes scan_en is a scan_clk input with its own budget.
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "held low for the whole of the functional mode (specification, Test modes)"

# hresetn's release, on hclk
# The AHB system releases hresetn synchronously to hclk (AMBA AHB
# protocol, Reset), and it reaches the bridge's flops without a
# synchroniser (specification, Resets), so it takes the requirements' AHB
# input budget of 10 ns, as the other AHB inputs do in the limits.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]
