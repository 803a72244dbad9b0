# Geometric checks, included from the project's Makefile

OPENROAD ?= openroad
GEOMETRY_LEVELS ?= rdr_head rdr_top
GEOMETRY_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GEOMETRY_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
GEOMETRY_CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
GEOMETRY_CASES ?= tests/cases/geometry
GEOMETRY_LOGS ?= build/geometry

# Databases and layouts of each level
GEOMETRY_FLOORPLAN_rdr_head ?= build/rdr_head/results/2_floorplan.odb
GEOMETRY_FINAL_rdr_head ?= build/rdr_head/eco/results/6_final.odb
GEOMETRY_LAYOUT_rdr_head ?= build/rdr_head/eco/results/6_final.gds
GEOMETRY_LIMITS_rdr_head ?= signoff/rdr_head.limits.toml

GEOMETRY_FLOORPLAN_rdr_top ?= build/rdr_top/results/2_floorplan.odb
GEOMETRY_FINAL_rdr_top ?= build/rdr_top/eco/results/6_final.odb
GEOMETRY_LAYOUT_rdr_top ?= build/rdr_top/eco/results/6_final.gds
GEOMETRY_LIMITS_rdr_top ?= signoff/rdr_top.limits.toml

GEOMETRY_TCL = $(OPENROAD) -exit -no_init -no_splash
GEOMETRY_PYTHON = $(OPENROAD) -python -exit -no_init -no_splash

.PHONY: check-geometry check-geometry-selftest

# Run one check, log it and note a failure
# A missing input or a crash fails like a miss does, and then the end of
# the log is shown instead of the check's own lines.
# $(1) name, $(2) command
define geometry_run
	echo "geometry: $(1)"; \
	if ! $(2) > $(GEOMETRY_LOGS)/$(1).log 2>&1; then \
	  failed="$$failed $(1)"; \
	fi; \
	if grep -qE '^[a-z0-9]+: (pass|FAIL)' $(GEOMETRY_LOGS)/$(1).log; then \
	  grep -E '^[a-z0-9]+: ' $(GEOMETRY_LOGS)/$(1).log; \
	else \
	  tail -n 20 $(GEOMETRY_LOGS)/$(1).log; \
	fi;
endef

# Check utilization at floorplan and on the final database, the plain
# channels and the TopMetal2 spacing of one level
# $(1) level
define geometry_level
	$(call geometry_run,$(1)_utilization_floorplan,RDR_ODB=$(GEOMETRY_FLOORPLAN_$(1)) $(GEOMETRY_TCL) scripts/geometry/check_utilization.tcl) \
	$(call geometry_run,$(1)_utilization_final,RDR_ODB=$(GEOMETRY_FINAL_$(1)) $(GEOMETRY_TCL) scripts/geometry/check_utilization.tcl) \
	$(call geometry_run,$(1)_channels,RDR_ODB=$(GEOMETRY_FINAL_$(1)) $(GEOMETRY_TCL) scripts/geometry/check_channels.tcl) \
	$(call geometry_run,$(1)_topmetal2,$(GEOMETRY_PYTHON) scripts/geometry/check_topmetal2.py $(1) $(GEOMETRY_LAYOUT_$(1)) $(GEOMETRY_LIMITS_$(1)) $(GEOMETRY_MAP))
endef

check-geometry:
	@mkdir -p $(GEOMETRY_LOGS)
	@failed=""; \
	$(foreach level,$(GEOMETRY_LEVELS),$(call geometry_level,$(level))) \
	if [ -n "$$failed" ]; then echo "geometry: FAIL:$$failed"; exit 1; fi; \
	echo "geometry: pass"

# Run one check on a case and compare with the expected result
# A bad case must end on the check's own FAIL line, not on a crash.
# $(1) case, $(2) fail or pass, $(3) check name in its output, $(4) command
define geometry_expect
	if $(4) > $(GEOMETRY_LOGS)/selftest/$(1).log 2>&1; then \
	  result=pass; \
	elif grep -q '^$(3): FAIL' $(GEOMETRY_LOGS)/selftest/$(1).log; then \
	  result=fail; \
	else \
	  result=crash; \
	fi; \
	if [ $$result = $(2) ]; then \
	  echo "selftest: $(1): $(3) check gave $$result, as expected"; \
	else \
	  echo "selftest: FAIL: $(1): $(3) check gave $$result, expected $(2)"; \
	  tail -n 20 $(GEOMETRY_LOGS)/selftest/$(1).log; \
	  failed="$$failed $(1)"; \
	fi;
endef

geometry_channels = RDR_ODB=$(GEOMETRY_CASES)/$(1).odb $(GEOMETRY_TCL) scripts/geometry/check_channels.tcl
geometry_topmetal2 = $(GEOMETRY_PYTHON) scripts/geometry/check_topmetal2.py $(1) $(GEOMETRY_CASES)/$(2) $(GEOMETRY_LIMITS_$(1)) $(GEOMETRY_MAP)

# Write the cases, then expect each bad one to fail and each control to pass
check-geometry-selftest:
	@mkdir -p $(GEOMETRY_LOGS)/selftest
	@echo "selftest: writing the cases to $(GEOMETRY_CASES)"
	@$(GEOMETRY_PYTHON) $(GEOMETRY_CASES)/make_cases.py $(GEOMETRY_CASES) $(GEOMETRY_TECH_LEF) $(GEOMETRY_CELL_LEF) > $(GEOMETRY_LOGS)/selftest/cases.log 2>&1 \
	  || { tail -n 20 $(GEOMETRY_LOGS)/selftest/cases.log; exit 1; }
	@failed=""; \
	$(call geometry_expect,utilization_floorplan_high,fail,utilization,RDR_ODB=$(GEOMETRY_CASES)/utilization_floorplan_high.odb $(GEOMETRY_TCL) scripts/geometry/check_utilization.tcl) \
	$(call geometry_expect,utilization_placed_high,fail,utilization,RDR_ODB=$(GEOMETRY_CASES)/utilization_placed_high.odb $(GEOMETRY_TCL) scripts/geometry/check_utilization.tcl) \
	$(call geometry_expect,utilization_target,pass,utilization,RDR_ODB=$(GEOMETRY_CASES)/utilization_target.odb $(GEOMETRY_TCL) scripts/geometry/check_utilization.tcl) \
	$(call geometry_expect,channel_wide_buffers,fail,channels,$(call geometry_channels,channel_wide_buffers)) \
	$(call geometry_expect,channel_wide_sparse_logic,fail,channels,$(call geometry_channels,channel_wide_sparse_logic)) \
	$(call geometry_expect,channel_narrow_buffers,pass,channels,$(call geometry_channels,channel_narrow_buffers)) \
	$(call geometry_expect,channel_wide_logic,pass,channels,$(call geometry_channels,channel_wide_logic)) \
	$(call geometry_expect,channel_wide_blocked,fail,channels,$(call geometry_channels,channel_wide_blocked)) \
	$(call geometry_expect,channel_narrow_blocked,pass,channels,$(call geometry_channels,channel_narrow_blocked)) \
	$(call geometry_expect,partition_channel_wide,fail,channels,$(call geometry_channels,partition_channel_wide)) \
	$(call geometry_expect,partition_channel_narrow,pass,channels,$(call geometry_channels,partition_channel_narrow)) \
	$(call geometry_expect,tm2_wide_pair_gds,fail,topmetal2,$(call geometry_topmetal2,rdr_top,tm2_wide_pair.gds)) \
	$(call geometry_expect,tm2_wide_pair_odb,fail,topmetal2,$(call geometry_topmetal2,rdr_top,tm2_wide_pair.odb)) \
	$(call geometry_expect,tm2_abutted,fail,topmetal2,$(call geometry_topmetal2,rdr_top,tm2_abutted.gds)) \
	$(call geometry_expect,tm2_missing,fail,topmetal2,$(call geometry_topmetal2,rdr_top,tm2_missing.gds)) \
	$(call geometry_expect,tm2_in_partition,fail,topmetal2,$(call geometry_topmetal2,rdr_head,tm2_in_partition.gds)) \
	$(call geometry_expect,tm2_clean,pass,topmetal2,$(call geometry_topmetal2,rdr_top,tm2_clean.gds)) \
	if [ -n "$$failed" ]; then echo "selftest: FAIL:$$failed"; exit 1; fi; \
	echo "selftest: pass"
