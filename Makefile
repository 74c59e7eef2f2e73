SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
BUILD := build

.PHONY: all cases model-test bench function early checks ci signoff handoff clean

all: ci

# MODEL AND CASES

cases:
	$(PYTHON) model/cases.py

model-test:
	$(PYTHON) model/test_model.py

# FUNCTION

bench:
	$(SIGNOFF) run signoff/dcr.toml --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

function:
	$(SIGNOFF) run signoff/dcr.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(THREADS)

# FLOW

include flow/flow.mk

early: place
	$(SIGNOFF) run signoff/dcr.toml --early $(PLACED_ODB) --out $(BUILD)/signoff/early -j $(THREADS)

# CI

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
