# Flat timing checks across the hierarchy

STA ?= sta
PYTHON ?= python3
TIMING_THREADS ?= 2
TIMING_TIMEOUT ?= 3600

# Inputs, each level's final netlist and parasitics
# A level's SPEF can be named per corner (TIMING_TOP_SPEF_slow and so on),
# for an extraction at maximum RC for slow and minimum RC for fast.
TIMING_DIR ?= build/timing
TIMING_TOP ?= rdr_top
TIMING_PARTITION ?= rdr_head
TIMING_TOP_ODB ?= build/rdr_top/eco/results/6_final.odb
TIMING_PARTITION_ODB ?= build/rdr_head/eco/results/6_final.odb
TIMING_NETLIST_DIR ?= $(TIMING_DIR)/netlists
TIMING_TOP_NETLIST ?= $(TIMING_NETLIST_DIR)/$(TIMING_TOP).v
TIMING_PARTITION_NETLIST ?= $(TIMING_NETLIST_DIR)/$(TIMING_PARTITION).v
TIMING_TOP_SPEF ?= build/rdr_top/eco/results/6_final.spef
TIMING_PARTITION_SPEF ?= build/rdr_head/eco/results/6_final.spef
TIMING_MODES ?= func shift capture
TIMING_CORNERS ?= slow fast
TIMING_SDC_func ?= constraints/rdr_top.func.sdc
TIMING_SDC_shift ?= constraints/rdr_top.shift.sdc
TIMING_SDC_capture ?= constraints/rdr_top.capture.sdc
TIMING_PARTITION_SDC_func ?= constraints/rdr_head.func.sdc
TIMING_PARTITION_SDC_shift ?= constraints/rdr_head.shift.sdc
TIMING_PARTITION_SDC_capture ?= constraints/rdr_head.capture.sdc
TIMING_SYNC_CLOCKS ?= clk_core clk_div2 clk_div4

# The specification's clock tree targets
TIMING_CLOCK_LIMITS ?= --top-insertion 3.0 --partition-insertion 5.1 --domain-skew 0.6 --hierarchy-skew 0.8

TIMING_SCRIPTS := $(wildcard scripts/timing/*.tcl)
TIMING_WRITTEN_NETLISTS = $(filter $(TIMING_NETLIST_DIR)/%,$(TIMING_TOP_NETLIST) $(TIMING_PARTITION_NETLIST))
TIMING_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode)/$(corner)/done))
TIMING_OPTIONS = --dir $(TIMING_DIR) --modes "$(TIMING_MODES)" --corners "$(TIMING_CORNERS)"

.PHONY: check-timing check-timing-flat check-timing-handoff check-timing-clock-tree check-timing-boundary-hold check-timing-clock-slew check-timing-selftest

# Write each level's netlist with its antenna diodes
# The flow's final netlists leave the diodes out as physical cells, but its
# extraction keeps their pins, and the SPEF reader drops the wire beyond a
# diode pin that it does not find, with every load behind it. Each netlist
# is written from the database that the level's SPEF was extracted from.
$(TIMING_NETLIST_DIR)/$(TIMING_TOP).v: $(wildcard $(TIMING_TOP_ODB)) scripts/timing/write_netlist.tcl
	@mkdir -p $(@D)
	@TIMING_ODB=$(TIMING_TOP_ODB) TIMING_NETLIST=$@ openroad -exit -no_init -no_splash -threads $(TIMING_THREADS) scripts/timing/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }
	@tail -n 1 $@.log

$(TIMING_NETLIST_DIR)/$(TIMING_PARTITION).v: $(wildcard $(TIMING_PARTITION_ODB)) scripts/timing/write_netlist.tcl
	@mkdir -p $(@D)
	@TIMING_ODB=$(TIMING_PARTITION_ODB) TIMING_NETLIST=$@ openroad -exit -no_init -no_splash -threads $(TIMING_THREADS) scripts/timing/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; rm -f $@; exit 1; }
	@tail -n 1 $@.log

# Time the flat design in one session per mode and corner
# A netlist or SPEF that does not exist yet is left to the session, which
# fails on it, so that a rule that builds the levels can come first.
# $(1) mode, $(2) corner
define timing_session
$(TIMING_DIR)/$(1)/$(2)/done: $(wildcard $(TIMING_TOP_NETLIST) $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_SPEF_$(2)) $(TIMING_PARTITION_SPEF_$(2))) $(TIMING_WRITTEN_NETLISTS) $(TIMING_SDC_$(1)) $(TIMING_PARTITION_SDC_$(1)) $(TIMING_SCRIPTS)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "timing: flat session $(1) at $(2)"
	@TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=$(TIMING_SDC_$(1)) TIMING_PARTITION_SDC=$(TIMING_PARTITION_SDC_$(1)) TIMING_OUT=$$(@D) \
	  TIMING_TOP=$(TIMING_TOP) TIMING_PARTITION=$(TIMING_PARTITION) \
	  TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_PARTITION_NETLIST=$(TIMING_PARTITION_NETLIST) \
	  TIMING_TOP_SPEF=$(TIMING_TOP_SPEF_$(2)) TIMING_PARTITION_SPEF=$(TIMING_PARTITION_SPEF_$(2)) \
	  TIMING_SYNC_CLOCKS="$(TIMING_SYNC_CLOCKS)" \
	  timeout $(TIMING_TIMEOUT) $(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/timing/session.tcl > $$(@D)/session.log 2>&1 \
	  || { tail -n 20 $$(@D)/session.log; echo "timing: flat session $(1) at $(2) failed or ran past $(TIMING_TIMEOUT) s, see $$(@D)/session.log"; exit 1; }
	@grep -q "^flat session: done" $$(@D)/session.log || { echo "timing: flat session $(1) at $(2) did not finish"; exit 1; }
	@touch $$@
endef
$(foreach corner,$(TIMING_CORNERS),$(eval TIMING_TOP_SPEF_$(corner) ?= $(TIMING_TOP_SPEF)))
$(foreach corner,$(TIMING_CORNERS),$(eval TIMING_PARTITION_SPEF_$(corner) ?= $(TIMING_PARTITION_SPEF)))
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_session,$(mode),$(corner)))))

# Judge the sessions' reports
check-timing-flat: $(TIMING_SESSIONS)
	$(PYTHON) scripts/timing/check_flat_slack.py $(TIMING_OPTIONS)

check-timing-handoff: $(TIMING_SESSIONS)
	$(PYTHON) scripts/timing/check_handoff.py $(TIMING_OPTIONS) --clocks "$(TIMING_SYNC_CLOCKS)" --table $(TIMING_DIR)/handoff.rst

check-timing-clock-tree: $(TIMING_SESSIONS)
	$(PYTHON) scripts/timing/check_clock_tree.py $(TIMING_OPTIONS) --top $(TIMING_TOP) $(TIMING_CLOCK_LIMITS)

check-timing-boundary-hold: $(TIMING_SESSIONS)
	$(PYTHON) scripts/timing/check_boundary_hold.py $(TIMING_OPTIONS)

check-timing-clock-slew: $(TIMING_SESSIONS)
	$(PYTHON) scripts/timing/check_clock_slew.py $(TIMING_OPTIONS)

# Run every check, so that one miss does not hide the others
TIMING_CHECKS := check-timing-flat check-timing-handoff check-timing-clock-tree check-timing-boundary-hold check-timing-clock-slew

check-timing: $(TIMING_SESSIONS)
	@failed=""; \
	for check in $(TIMING_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "timing: FAIL:$$failed"; exit 1; fi; \
	echo "timing: PASS"

# Write the placed top's netlist, to time it flat before it is routed
# Run the checks on it with TIMING_TOP_NETLIST=$(TIMING_PLACED_NETLIST)
# and TIMING_TOP_SPEF= (no parasitics, so every check fails on that).
TIMING_PLACED_ODB ?= build/rdr_top/results/3_place.odb
TIMING_PLACED_NETLIST ?= build/timing_placed/rdr_top.v

$(TIMING_PLACED_NETLIST): $(TIMING_PLACED_ODB) scripts/timing/write_netlist.tcl
	@mkdir -p $(@D)
	@TIMING_ODB=$< TIMING_NETLIST=$@ openroad -exit -no_init -no_splash -threads $(TIMING_THREADS) scripts/timing/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

# Show that each check fails on a bad input
check-timing-selftest:
	bash scripts/timing/selftest.sh
