# Implementation flow, included from the project's Makefile

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: synth-rdr_head floorplan-rdr_head gplace-rdr_head place-rdr_head cts-rdr_head abstract-rdr_head
.PHONY: synth-rdr_top floorplan-rdr_top gplace-rdr_top place-rdr_top cts-rdr_top
.PHONY: grt-rdr_head route-rdr_head final-rdr_head grt-rdr_top route-rdr_top final-rdr_top
.PHONY: ci-place FORCE

# Run ORFS steps of a block in its own build folder
# The do- targets name steps in order but not their order, so every ORFS
# call runs them one at a time (-j1), also under make -j.
# $(1) block, $(2) ORFS targets, $(3) setup file if not config.mk
orfs = cd $(FLOW_HOME) && $(MAKE) -j1 --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(or $(3),config.mk) \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(NUM_CORES) $(2)

# Rewrite a stage's input digest only when an input's content changed
# The stage below it then runs again only in that case, whatever the
# files' times say.
define digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $@ changed"; fi
endef

# Time a stage and keep its log
# $(1) block, $(2) stage name, $(3) ORFS targets, $(4) setup file if not config.mk
define stage
	@mkdir -p build/$(1)/logs
	@echo "flow: $(1) $(2) started"
	@start=$$(date +%s); \
	($(call orfs,$(1),$(3),$(4))) > build/$(1)/logs/$(2).log 2>&1 || { tail -n 40 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "flow: $(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

FLOW_LIB := $(wildcard flow/lib/*.tcl)
RTL := $(sort $(wildcard rtl/*.sv))

# The partition's synthesis reads its own hierarchy's files alone
include flow/rdr_head/rtl_files.mk
RTL_rdr_head := $(addprefix rtl/,$(RDR_HEAD_RTL)) flow/rdr_head/rtl_files.mk

# Stages of one block, each saving its database
# $(1) block, $(2) further synthesis inputs
define block_stages
build/$(1)/synth.digest: $(or $(RTL_$(1)),$(RTL)) flow/$(1)/config.mk constraints/$(1).sdc $(2) FORCE
	$$(digest)

build/$(1)/results/1_synth.odb: build/$(1)/synth.digest
	$$(call stage,$(1),synth,do-yosys-canonicalize do-yosys do-1_synth)

build/$(1)/results/1_synth.v: build/$(1)/results/1_synth.odb
	cp build/$(1)/results/1_2_yosys.v $$@

build/$(1)/floorplan.digest: build/$(1)/results/1_synth.odb flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/routing.tcl flow/lib/rows.tcl $$(FLOORPLAN_SCRIPTS_$(1)) flow/$(1)/config.mk FORCE
	$$(digest)

build/$(1)/results/2_floorplan.odb: build/$(1)/floorplan.digest
	$$(call stage,$(1),floorplan,do-floorplan)

build/$(1)/gplace.digest: build/$(1)/results/2_floorplan.odb flow/$(1)/scan.tcl flow/lib/scan.tcl $$(GPLACE_SCRIPTS_$(1)) flow/$(1)/config.mk FORCE
	$$(digest)

build/$(1)/results/3_3_place_gp.odb: build/$(1)/gplace.digest
	$$(call stage,$(1),gplace,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

build/$(1)/place.digest: build/$(1)/results/3_3_place_gp.odb flow/lib/place_repair.tcl $$(PLACE_SCRIPTS_$(1)) flow/$(1)/config.mk FORCE
	$$(digest)

build/$(1)/results/3_place.odb: build/$(1)/place.digest
	$$(call stage,$(1),place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

build/$(1)/cts.digest: build/$(1)/results/3_place.odb flow/$(1)/clock.tcl flow/lib/post_cts.tcl $$(CTS_SCRIPTS_$(1)) constraints/$(1).sdc flow/$(1)/config.mk FORCE
	$$(digest)

build/$(1)/results/4_cts.odb: build/$(1)/cts.digest
	$$(call stage,$(1),cts,do-cts)

build/$(1)/grt.digest: build/$(1)/results/4_cts.odb flow/lib/pre_route.tcl flow/lib/routing.tcl $$(ROUTE_SCRIPTS_$(1)) flow/$(1)/config.mk flow/$(1)/route.mk FORCE
	$$(digest)

build/$(1)/results/5_1_grt.odb: build/$(1)/grt.digest
	$$(call stage,$(1),grt,do-5_1_grt,route.mk)

build/$(1)/route.digest: build/$(1)/results/5_1_grt.odb $$(DROUTE_SCRIPTS_$(1)) flow/$(1)/config.mk flow/$(1)/route.mk FORCE
	$$(digest)

build/$(1)/results/5_route.odb: build/$(1)/route.digest
	$$(call stage,$(1),route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route.mk)

build/$(1)/results/6_final.odb: build/$(1)/results/5_route.odb $$(FINAL_SCRIPTS_$(1))
	$$(call stage,$(1),final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds $$(FINAL_ARGS_$(1)),route.mk)

synth-$(1): build/$(1)/results/1_synth.odb build/$(1)/results/1_synth.v
floorplan-$(1): build/$(1)/results/2_floorplan.odb
gplace-$(1): build/$(1)/results/3_3_place_gp.odb
place-$(1): build/$(1)/results/3_place.odb
cts-$(1): build/$(1)/results/4_cts.odb
grt-$(1): build/$(1)/results/5_1_grt.odb
route-$(1): build/$(1)/results/5_route.odb
final-$(1): build/$(1)/results/1_synth.v build/$(1)/results/6_final.odb
endef

# Partition rdr_head
HEAD := build/rdr_head
HEAD_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
$(eval $(call block_stages,rdr_head,))

HEAD_LIBS_slow := $(CELL_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(HEAD_SRAM)_slow_1p08V_125C.lib
HEAD_LIBS_typ := $(CELL_VIEWS)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(HEAD_SRAM)_typ_1p20V_25C.lib
HEAD_LIBS_fast := $(CELL_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_VIEWS)/lib/$(HEAD_SRAM)_fast_1p32V_m55C.lib

# Repair hold in the test modes on the routed partition
# The repaired database is finished again by the flow's own final stage in
# a folder of its own, which gives the GDS, netlist and parasitics.
HEAD_ECO := $(HEAD)/eco
HEAD_FINAL := $(HEAD_ECO)/results/6_final.odb

$(HEAD)/eco.digest: $(HEAD)/results/6_final.odb flow/lib/eco.tcl flow/lib/routing.tcl constraints/rdr_head.sdc constraints/rdr_head.shift.sdc FORCE
	$(digest)

$(HEAD_ECO)/results/6_1_fill.odb: $(HEAD)/eco.digest
	@mkdir -p $(HEAD_ECO)/results $(HEAD_ECO)/logs $(HEAD_ECO)/objects
	@echo "flow: rdr_head eco started"
	@start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) RDR_FLOW_LIB=flow/lib \
	  RDR_ODB=$(HEAD)/results/6_final.odb RDR_SDC=constraints/rdr_head.shift.sdc \
	  RDR_SLOW_LIBS="$(HEAD_LIBS_slow)" RDR_FAST_LIBS="$(HEAD_LIBS_fast)" \
	  RDR_HOLD_MARGIN=0.03 \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  RDR_SPEF=$(HEAD_ECO)/objects/eco_start.spef RDR_RESULT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/eco.tcl > $(HEAD_ECO)/logs/eco.log 2>&1 \
	  || { tail -n 40 $(HEAD_ECO)/logs/eco.log; exit 1; }; \
	echo "flow: rdr_head eco done in $$(( $$(date +%s) - start )) s"
	@cp $(HEAD)/results/6_final.sdc $(HEAD_ECO)/results/6_1_fill.sdc
	@cp $(HEAD)/results/6_final.sdc $(HEAD_ECO)/results/6_final.sdc

$(HEAD_FINAL): $(HEAD_ECO)/results/6_1_fill.odb
	@echo "flow: rdr_head eco final started"
	@cd $(FLOW_HOME) && $(MAKE) -j1 --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/rdr_head/route.mk WORK_HOME=$(CURDIR)/$(HEAD_ECO) \
	  RESULTS_DIR=$(CURDIR)/$(HEAD_ECO)/results LOG_DIR=$(CURDIR)/$(HEAD_ECO)/logs \
	  REPORTS_DIR=$(CURDIR)/$(HEAD_ECO)/reports OBJECTS_DIR=$(CURDIR)/$(HEAD_ECO)/objects \
	  NUM_CORES=$(NUM_CORES) do-6_report do-gds > $(CURDIR)/$(HEAD_ECO)/logs/final.log 2>&1 \
	  || { tail -n 40 $(CURDIR)/$(HEAD_ECO)/logs/final.log; exit 1; }
	@echo "flow: rdr_head eco final done"

# Give the partition's final target both netlists and the repaired layout
# Sign-off compares the synthesised netlist with the final one.
final-rdr_head: $(HEAD)/results/1_synth.v $(HEAD_FINAL)

# Write the partition's views, one corner a session
# With several corners loaded, each view would get the slow corner's clock
# arrival and clock-to-output. Each session reads the final layout's
# extracted parasitics, and the slow session also writes the LEF.
HEAD_VIEWS := $(HEAD)/views

$(HEAD)/abstract.digest: $(HEAD_FINAL) flow/lib/abstract.tcl constraints/rdr_head.sdc constraints/rdr_head.view.sdc FORCE
	$(digest)

$(HEAD_VIEWS)/rdr_head_%.lib: $(HEAD)/abstract.digest
	@mkdir -p $(HEAD_VIEWS)
	@echo "flow: rdr_head $* view"
	@FLOW_HOME=$(FLOW_HOME) RDR_BLOCK=rdr_head RDR_CORNER=$* RDR_ODB=$(HEAD_FINAL) \
	  RDR_SPEF=$(HEAD_ECO)/results/6_final.spef RDR_SDC=constraints/rdr_head.view.sdc \
	  RDR_LIBS="$(HEAD_LIBS_$*)" RDR_VIEW=$@ \
	  $(if $(filter slow,$*),RDR_LEF=$(HEAD_VIEWS)/rdr_head.lef) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/abstract.tcl > $(HEAD)/logs/view_$*.log 2>&1 \
	  || { tail -n 30 $(HEAD)/logs/view_$*.log; exit 1; }

$(HEAD_VIEWS)/rdr_head.lef: $(HEAD_VIEWS)/rdr_head_slow.lib

abstract-rdr_head: $(HEAD_VIEWS)/rdr_head_slow.lib $(HEAD_VIEWS)/rdr_head_typ.lib $(HEAD_VIEWS)/rdr_head_fast.lib $(HEAD_VIEWS)/rdr_head.lef

# Top rdr_top, on the partition's views
# Its floorplan lays the TopMetal1 tracks at the layer's line and space;
# every stage from there estimates wires with the top's layer figures.
FLOORPLAN_SCRIPTS_rdr_top := flow/rdr_top/tracks.tcl flow/rdr_top/layer_rc.tcl
# Its global placement starts from a seed.
GPLACE_SCRIPTS_rdr_top := flow/rdr_top/place_seed.tcl flow/rdr_top/placement_seed.txt flow/rdr_top/place_release.tcl flow/rdr_top/place_read_registers.tcl
# Its placement repair also limits slew and removes repair buffer chains.
PLACE_SCRIPTS_rdr_top := flow/rdr_top/place_slew.tcl flow/rdr_top/place_repair.tcl flow/lib/buffer_chains.tcl
# Its clock tree step balances the trees before the repair.
CTS_SCRIPTS_rdr_top := flow/rdr_top/post_cts.tcl flow/rdr_top/legalizer_reach.tcl
# Its global routing puts antenna diodes at the partitions' edges.
ROUTE_SCRIPTS_rdr_top := flow/rdr_top/pre_route.tcl flow/rdr_top/legalizer_reach.tcl flow/rdr_top/routing.tcl flow/lib/partition_antennas.tcl
# Its detailed routing lays the partition clock feeds straight along the intake band.
DROUTE_SCRIPTS_rdr_top := flow/rdr_top/feed_guides.tcl
# Its final stage makes the antenna diodes' names legal in a netlist.
FINAL_SCRIPTS_rdr_top := flow/rdr_top/final_names.tcl
FINAL_ARGS_rdr_top := PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/rdr_top/final_names.tcl
$(eval $(call block_stages,rdr_top,flow/rdr_top/synth.tcl $(HEAD_VIEWS)/rdr_head_slow.lib $(HEAD_VIEWS)/rdr_head_fast.lib $(HEAD_VIEWS)/rdr_head.lef))

# Repair the routed top
# The repaired database is finished again by the flow's own final stage in
# a folder of its own, as for the partition. The repair reads the routing
# setup for its libraries, layers, margins and fill.
TOP := build/rdr_top
TOP_ECO := $(TOP)/eco
TOP_FINAL := $(TOP_ECO)/results/6_final.odb

# Run an ORFS target of the top on its repair folder
# $(1) ORFS targets and settings
orfs_top_eco = cd $(FLOW_HOME) && $(MAKE) -j1 --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/rdr_top/route.mk WORK_HOME=$(CURDIR)/$(TOP_ECO) \
  RESULTS_DIR=$(CURDIR)/$(TOP_ECO)/results LOG_DIR=$(CURDIR)/$(TOP_ECO)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP_ECO)/reports OBJECTS_DIR=$(CURDIR)/$(TOP_ECO)/objects \
  NUM_CORES=$(NUM_CORES) $(1)

$(TOP)/eco.digest: $(TOP)/results/6_final.odb flow/rdr_top/eco.tcl flow/rdr_top/eco_extract.tcl flow/rdr_top/eco_parasitics.tcl flow/rdr_top/layer_rc.tcl flow/rdr_top/routing.tcl constraints/rdr_top.sdc flow/rdr_top/config.mk flow/rdr_top/route.mk FORCE
	$(digest)

# Extract the routed top in a session of its own, then repair it
TOP_ECO_SETTINGS = RDR_ODB=$(CURDIR)/$(TOP)/results/6_final.odb RDR_SPEF=$(CURDIR)/$(TOP_ECO)/objects/eco_start.spef \
  RDR_BLOCK_DIR=$(CURDIR)/flow/rdr_top

$(TOP_ECO)/results/6_1_fill.odb: $(TOP)/eco.digest
	@mkdir -p $(TOP_ECO)/results $(TOP_ECO)/logs $(TOP_ECO)/reports $(TOP_ECO)/objects
	@echo "flow: rdr_top eco started"
	@start=$$(date +%s); \
	($(call orfs_top_eco,$(TOP_ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/rdr_top/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract run) \
	  && $(call orfs_top_eco,$(TOP_ECO_SETTINGS) RDR_RESULT=$(CURDIR)/$@ \
	  RUN_SCRIPT=$(CURDIR)/flow/rdr_top/eco.tcl RUN_LOG_NAME_STEM=eco run)) > $(TOP_ECO)/logs/eco_make.log 2>&1 \
	  || { tail -n 40 $(TOP_ECO)/logs/eco_make.log; exit 1; }; \
	grep -E "^eco:|DRT-0199" $(TOP_ECO)/logs/eco_make.log; \
	echo "flow: rdr_top eco done in $$(( $$(date +%s) - start )) s"
	@cp $(TOP)/results/6_final.sdc $(TOP_ECO)/results/6_1_fill.sdc
	@cp $(TOP)/results/6_final.sdc $(TOP_ECO)/results/6_final.sdc

$(TOP_FINAL): $(TOP_ECO)/results/6_1_fill.odb $(FINAL_SCRIPTS_rdr_top)
	@echo "flow: rdr_top eco final started"
	@start=$$(date +%s); \
	($(call orfs_top_eco,do-6_report do-gds $(FINAL_ARGS_rdr_top))) > $(TOP_ECO)/logs/final.log 2>&1 \
	  || { tail -n 40 $(TOP_ECO)/logs/final.log; exit 1; }; \
	echo "flow: rdr_top eco final done in $$(( $$(date +%s) - start )) s"

# Make the repaired layout the top's final one, as the partition's is
# The repair routes only the nets whose pins changed, inside the flow's own
# global routes. On top-c8-route (trial top-c8-eco3) it left 87 router
# violations against the flow's 157; on top-c10-route (run top-c10-eco)
# it took the flow's 94 to 17 after 9 iterations, placed 417 antenna
# diodes and cleared every slew and capacitance miss. Sign-off, the flat
# timing and the geometry checks read the repaired layout.
.PHONY: eco-rdr_top
eco-rdr_top: $(TOP_FINAL)
final-rdr_top: $(TOP_FINAL)

# Check the globally placed partition
# Every mode's constraints must match objects, no endpoint may be left
# unconstrained by all the sign-off modes, the staging buffer must be
# legal and every supply pin joined.
$(HEAD)/checks.digest: $(HEAD)/results/3_3_place_gp.odb flow/lib/check_place.tcl constraints/rdr_head.*sdc FORCE
	$(digest)

$(HEAD)/checks.pass: $(HEAD)/checks.digest
	@rm -f $@
	@for mode in flow func shift capture; do \
	  sdc=constraints/rdr_head.sdc; \
	  if [ $$mode != flow ]; then sdc=constraints/rdr_head.$$mode.sdc; fi; \
	  echo "flow: checking rdr_head placement in $$mode mode"; \
	  FLOW_HOME=$(FLOW_HOME) RDR_MODE=$$mode RDR_SDC=$$sdc RDR_ODB=$(HEAD)/results/3_3_place_gp.odb \
	  RDR_LIBS=$(SRAM_VIEWS)/lib/$(HEAD_SRAM)_slow_1p08V_125C.lib RDR_ENDPOINTS=$(HEAD)/reports/unconstrained_$$mode.txt \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/lib/check_place.tcl > $(HEAD)/logs/check_$$mode.log 2>&1 \
	    || { grep -v PSM-0039 $(HEAD)/logs/check_$$mode.log | tail -n 30; exit 1; }; \
	  grep "^check:" $(HEAD)/logs/check_$$mode.log; \
	done
	@comm -12 $(HEAD)/reports/unconstrained_func.txt $(HEAD)/reports/unconstrained_shift.txt \
	  | comm -12 - $(HEAD)/reports/unconstrained_capture.txt > $(HEAD)/reports/unconstrained.txt
	@if [ -s $(HEAD)/reports/unconstrained.txt ]; then \
	  echo "flow: endpoints that no mode constrains:"; head -n 20 $(HEAD)/reports/unconstrained.txt; exit 1; fi
	@echo "flow: rdr_head placement checks passed"
	@touch $@

ci-place: $(HEAD)/checks.pass
