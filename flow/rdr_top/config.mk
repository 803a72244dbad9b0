# Top rdr_top setup

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/rdr_top
LIB_DIR := $(PROJECT_DIR)/flow/lib
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HEAD_VIEWS := $(PROJECT_DIR)/build/rdr_head/views
BANK := RM_IHPSG13_1P_512x64_c2_bm_bist
TABLE := RM_IHPSG13_2P_256x16_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rdr_top
export DESIGN_NICKNAME = rdr_top

# Design and constraints
export SYNTH_HDL_FRONTEND = slang
# The partition is a black box here, so its own units stay out of the file
# list. The elaborator would otherwise check them, down to a staging buffer
# that has no view at this level.
HEAD_UNITS := rdr_head rdr_rd_if rdr_cdc_fifo rdr_sync_find rdr_hdr_check rdr_c1_synd rdr_c1_kes \
  rdr_c1_chien rdr_stage rdr_stage_fix rdr_frag_port rdr_head_stat rdr_sram_2p_256x32
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rdr_gf_pkg.sv \
  $(filter-out %/rdr_gf_pkg.sv $(HEAD_UNITS:%=\%/%.sv),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_BLACKBOXES = rdr_head
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/rdr_top.sdc
export RDR_SDC = $(SDC_FILE)
export RDR_FLOW_LIB = $(LIB_DIR)

# Banks, quality table and the partition's abstract at every corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(SRAM_DIR)/lef/$(TABLE).lef $(HEAD_VIEWS)/rdr_head.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds $(SRAM_DIR)/gds/$(TABLE).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(TABLE)_slow_1p08V_125C.lib $(HEAD_VIEWS)/rdr_head_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(TABLE)_fast_1p32V_m55C.lib $(HEAD_VIEWS)/rdr_head_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# Synthesis
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIER_SEPARATOR = /

# Floorplan
# The floorplan script stacks the bands from the partitions' and the
# memories' sizes, places every macro and pin, and swaps in scan registers.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 0.45
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MAKE_TRACKS = $(BLOCK_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LIB_DIR)/routing.tcl
export TAPCELL_TCL = $(LIB_DIR)/rows.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
# Layer figures for the estimates, from the top's own extraction
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/layer_rc.tcl
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60
# Place by wirelength alone
# The timing-driven and routability-driven modes spread the top's units
# over the die (C2 over both ends of the partition row, lanes north of the
# bank rows), and their global route overflowed by 25,150 tracks against
# 2,929 for the same floorplan placed by wirelength. Placement repair
# closes the timing afterwards.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place_seed.tcl
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/place_slew.tcl
export POST_RESIZE_TCL = $(BLOCK_DIR)/place_repair.tcl
# Repair hold with a tenth of a nanosecond to spare
# With 0.05 ns, the routed top of run top-c4-route missed hold at the fast
# corner by 0.067 ns on 17 endpoints, where the extracted wires differ from
# the global route's estimate.
export HOLD_SLACK_MARGIN = 0.10
export SETUP_SLACK_MARGIN = 0.05

# Clock tree
# The clock script builds the trunks, the dividers and the partition feeds,
# and hands the top's own nets to the tree builder. Repeaters every 600 um
# on its H-trees gave the shortest insertion of 100, 200, 350 and 600.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CTS_BUF_DISTANCE = 600
export SKIP_CTS_REPAIR_TIMING = 1

export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl

# Reports
export SKIP_REPORT_METRICS = 1
