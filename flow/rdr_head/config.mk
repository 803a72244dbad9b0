# Partition rdr_head setup

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/rdr_head
LIB_DIR := $(PROJECT_DIR)/flow/lib
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rdr_head
export DESIGN_NICKNAME = rdr_head

# Design and constraints
export SYNTH_HDL_FRONTEND = slang
include $(BLOCK_DIR)/rtl_files.mk
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,$(RDR_HEAD_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/rdr_head.sdc
export RDR_SDC = $(SDC_FILE)
export RDR_FLOW_LIB = $(LIB_DIR)

# Staging buffer views at every corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Synthesis
# Map for the slow corner, where the block closes. ABC's area script gives
# faster logic on this kit than its speed script.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIER_SEPARATOR = /

# Floorplan
# The floorplan script sizes the core from the synthesised area, places the
# pins and the staging buffer, and swaps in the scan registers.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.3
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MAKE_TRACKS = $(LIB_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LIB_DIR)/routing.tcl
export TAPCELL_TCL = $(LIB_DIR)/rows.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export POST_RESIZE_TCL = $(LIB_DIR)/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Clock tree
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LIB_DIR)/post_cts.tcl

# Reports
export SKIP_REPORT_METRICS = 1
