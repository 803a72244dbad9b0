# Levanger-RDR build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci test model-test cases unit bench early signoff clean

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
	$(SIGNOFF) run signoff/rdr_head.toml --only lock,design,bench
	$(SIGNOFF) run signoff/rdr_top.toml --only lock,design,bench

-include flow/flow.mk

ci: model-test bench

test: ci

clean:
	rm -rf build/*
