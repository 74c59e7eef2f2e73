SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8
BUILD := build

.PHONY: all cases model-test bench function early check-floorplan-bad signoff ci clean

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
include scripts/own.mk
include scripts/scan.mk

early: place
	$(SIGNOFF) run signoff/dcr.toml --early $(PLACED_ODB) --out $(BUILD)/signoff/early -j $(THREADS)

# OWN CHECKS ON A BAD INPUT
# The floorplan check must fail when the flow settings allow signals on met5.
check-floorplan-bad: $(PLACED_ODB)
	mkdir -p $(BUILD)/ci
	sed 's/^export MAX_ROUTING_LAYER.*/export MAX_ROUTING_LAYER = met5/' flow/config.mk > $(BUILD)/ci/config_met5.mk
	if FLOORPLAN_DB=$(PLACED_ODB) FLOORPLAN_DETAIL_DB=$(PLACED_ODB) FLOORPLAN_CONFIG=$(abspath $(BUILD))/ci/config_met5.mk \
	    FLOORPLAN_SDC=$(abspath constraints)/dcr_func_90.sdc SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" \
	    openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(BUILD)/ci/floorplan_met5.log 2>&1; then \
	    echo "floorplan check passed a met5 routing setting"; exit 1; fi
	grep "FAIL routing_layers" $(BUILD)/ci/floorplan_met5.log

# SIGN-OFF
# The whole flow to GDS, then the sign-off command, the hand-off views and every own check. Each
# runs even when an earlier one fails, and the target fails if any of them does. The routed netlist
# has a clock tree, so the shift simulation gives its flops a unit delay. The switch-over report adds
# the final database's delays with the hand-off's parasitics at ss, and the result port is timed
# against core_clk_out with the hand-off's parasitics by corner. The sign-off run writes its
# figures to runs/signoff.csv.
SIGNOFF_OWN := clock-report clock-gating utilization scan-shift check-scan check-floorplan-routed

signoff: $(FINAL_GDS)
	status=0; \
	$(SIGNOFF) run signoff/dcr.toml --out $(BUILD)/signoff/full -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory -k -j 3 handoff || status=1; \
	$(MAKE) --no-print-directory switch-over NETLIST=$(FLOW_RESULTS)/6_final.v DB=$(FINAL_ODB) SPEF_DIR=$(HANDOFF) || status=1; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory result-clock DB=$(FINAL_ODB) SPEF_DIR=$(HANDOFF) || status=1; \
	for check in $(SIGNOFF_OWN); do \
	    $(MAKE) --no-print-directory $$check DB=$(FINAL_ODB) SCAN_DB=$(FINAL_ODB) CLOCK_DB=$(FINAL_ODB) SCAN_FLOP_DELAY=1 || status=1; \
	done; \
	exit $$status

# CI

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
