# Levanger-RDR build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci test model-test cases unit bench mutants early check-floorplan check-make-order check-make-order-selftest signoff signoff-head signoff-top clean

all: ci

# Reference model and its own tests
model-test:
	$(PYTHON) -m pytest -q model

# Regenerate the bench cases from the model
cases:
	$(PYTHON) -m model.cases

# Unit benches of the RTL units
unit:
	bash scripts/run_unit.sh

# Bench through the sign-off command, both levels
bench:
	$(SIGNOFF) run signoff/rdr_head.toml --only lock,design,bench --out build/signoff/bench_head
	$(SIGNOFF) run signoff/rdr_top.toml --only lock,design,bench --out build/signoff/bench_top

# Mutants and coverage, on the top's bench, which tests every unit
mutants:
	$(SIGNOFF) run signoff/rdr_top.toml --only mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/mutants_top

# Constraints and taps before routing, both levels
early: ci-place build/rdr_top/results/1_synth.v abstract-rdr_head
	$(SIGNOFF) run signoff/rdr_head.toml --early build/rdr_head/results/3_3_place_gp.odb --out build/signoff/early_head
	$(SIGNOFF) run signoff/rdr_top.toml --early build/rdr_top/results/1_synth.v --out build/signoff/early_top

# Hold the placed partition and the flow's settings to the floorplan and scan targets
check-floorplan: ci-place
	RDR_ODB=build/rdr_head/results/3_3_place_gp.odb \
	RDR_MAX_LAYER=$$(sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/rdr_head/config.mk) \
	openroad -exit -no_init scripts/check_floorplan.tcl

# Hold the order of the two levels' sign-off runs in make's rules, and show
# that the check fails on rules without that order
check-make-order:
	$(PYTHON) scripts/check_make_order.py Makefile

check-make-order-selftest:
	PYTHON=$(PYTHON) bash scripts/check_make_order_selftest.sh

# Protocol models (Murphi), run outside CI
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_DIR := build/murphi

.PHONY: model

model:
	mkdir -p $(MODEL_DIR)
	@for name in commit_protocol qcheck_pipeline; do \
	  echo "model: $$name"; \
	  $(RUMUR) --deadlock-detection stuck --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m || exit 1; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  tail -n 4 $(MODEL_DIR)/$$name.log; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || exit 1; \
	done

# Four-state reset check and scan flush
# Both run from make signoff, after the flow has built every level.
.PHONY: fourstate scan-flush

# Check for unknown outputs, on the RTL and with the partition's netlist
fourstate: build/rdr_head/results/1_synth.v
	bash scripts/fourstate.sh rtl
	FOURSTATE_WORK=build/fourstate/netlist bash scripts/fourstate.sh rtl build/rdr_head/results/1_synth.v

# Shift through every chain of each level's newest database
scan-flush:
	bash scripts/scan_flush.sh rdr_head
	bash scripts/scan_flush.sh rdr_top

-include flow/flow.mk
include scripts/geometry/geometry.mk
include scripts/timing/timing.mk

ci: model-test unit bench mutants early check-floorplan check-make-order check-make-order-selftest

# Every level to GDS, then the sign-off command and the project's own checks
# The partition's views come from its routed database before the top is built.
# The top's flow reads the slow and fast views; its sign-off also reads the
# typical one, at the typical corner, so it asks for every view.
#
# The partition's sign-off runs again when the content of what it judges
# changes: its layout, netlist, constraints, configuration, and the RTL,
# bench, cases, model and specification its design description names. Its
# stamp holds the digest of the run that ended without a failure, so a
# failed run is made again. The top's full sign-off reads the partition's
# run (levels, LVS and power), so it waits for that stamp, with or without
# -j. The top's --only and --early runs in this file read none of it.
HEAD_SIGNOFF_DIGEST := build/signoff/rdr_head.digest
HEAD_SIGNOFF := build/signoff/rdr_head.judged
HEAD_SIGNOFF_INPUTS := $(HEAD_FINAL) $(HEAD_ECO)/results/6_final.gds $(HEAD)/results/1_synth.v \
  signoff/rdr_head.toml signoff/rdr_head.limits.toml designs/rdr_head.json \
  $(sort $(wildcard constraints/rdr_head*.sdc rtl/*.sv model/*.py doc/plan.rst)) \
  $(sort $(shell find tb tests/cases -type f))

$(HEAD_ECO)/results/6_final.gds: $(HEAD_FINAL)

$(HEAD_SIGNOFF_DIGEST): $(HEAD_SIGNOFF_INPUTS) FORCE
	$(digest)

$(HEAD_SIGNOFF): $(HEAD_SIGNOFF_DIGEST)
	$(SIGNOFF) run signoff/rdr_head.toml -j $(SIGNOFF_CORES)
	cp $< $@

signoff-head: $(HEAD_SIGNOFF)

signoff-top: final-rdr_top abstract-rdr_head $(HEAD_SIGNOFF)
	$(SIGNOFF) run signoff/rdr_top.toml -j $(SIGNOFF_CORES)

check-geometry: final-rdr_head final-rdr_top
scan-flush: final-rdr_head final-rdr_top
$(TIMING_SESSIONS) $(TIMING_WRITTEN_NETLISTS): | final-rdr_head final-rdr_top

signoff: signoff-head signoff-top fourstate scan-flush check-floorplan check-geometry check-geometry-selftest check-timing check-timing-selftest

test: ci

clean:
	rm -rf build/*
