# SCAN
SCAN_OWN := $(abspath $(BUILD))/own/scan
SCAN_REPORTS := $(FLOW_WORK)/reports/sky130hd/dcr/base
SCAN_DB ?= $(PLACED_ODB)
SCAN_NETLIST ?= $(SCAN_OWN)/dcr_stitched.v
CHAINS ?= $(SCAN_REPORTS)/scan_chains.csv
SCAN_TIMEOUT ?= 1800
SCAN_FLOP_DELAY ?= 0
SCAN_BAD_CHAIN ?= 5
SCAN_LIBS = SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)"

.PHONY: scan-netlist scan-shift scan-shift-bad check-scan check-scan-bad

# NETLIST
scan-netlist: $(SCAN_OWN)/dcr_stitched.v

$(SCAN_OWN)/dcr_stitched.v: $(SCAN_DB) scripts/scan_netlist.tcl
	mkdir -p $(SCAN_OWN)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$@ $(SCAN_LIBS) openroad -no_init -threads $(FLOW_THREADS) -exit \
	    scripts/scan_netlist.tcl > $(SCAN_OWN)/scan_netlist.log 2>&1 || { tail -5 $(SCAN_OWN)/scan_netlist.log; exit 1; }

# SHIFT SIMULATION
scan-shift: $(SCAN_NETLIST) $(CHAINS)
	set -o pipefail; $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(CHAINS) --out $(SCAN_OWN)/shift \
	    --timeout $(SCAN_TIMEOUT) --flop-delay $(SCAN_FLOP_DELAY) | tee $(SCAN_OWN)/scan_shift.txt

# One flop of one chain is bypassed in a copy of the netlist, so the shift must report that chain
# one flop short.
scan-shift-bad: $(SCAN_NETLIST) $(CHAINS)
	mkdir -p $(SCAN_OWN)/bad
	$(PYTHON) scripts/scan_break.py --netlist $(SCAN_NETLIST) --chains $(CHAINS) --chain $(SCAN_BAD_CHAIN) \
	    --out $(SCAN_OWN)/bad/dcr_broken.v
	if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_OWN)/bad/dcr_broken.v --chains $(CHAINS) \
	    --out $(SCAN_OWN)/bad/shift --timeout $(SCAN_TIMEOUT) --flop-delay $(SCAN_FLOP_DELAY) > $(SCAN_OWN)/bad/scan_shift.txt; then \
	    echo "scan shift passed a netlist with chain $(SCAN_BAD_CHAIN) one flop short"; exit 1; fi
	grep "^FAIL chain $(SCAN_BAD_CHAIN): length" $(SCAN_OWN)/bad/scan_shift.txt
	! grep "^FAIL chain" $(SCAN_OWN)/bad/scan_shift.txt | grep -v "^FAIL chain $(SCAN_BAD_CHAIN):"

# CHAIN CHECK ON THE DATABASE
check-scan: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) SCAN_SDC=$(abspath constraints)/dcr_scan_shift.sdc $(SCAN_LIBS) \
	    openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_scan.tcl

# A copy of the database with one chain cut in the middle must fail the chain check.
check-scan-bad: $(SCAN_DB) $(CHAINS)
	mkdir -p $(SCAN_OWN)/bad
	CUT_DB=$(SCAN_DB) CUT_OUT=$(SCAN_OWN)/bad/cut_chain.odb CHAINS=$(CHAINS) CUT_CHAIN=$(SCAN_BAD_CHAIN) \
	    openroad -no_init -threads $(FLOW_THREADS) -exit scripts/scan_cut.tcl > $(SCAN_OWN)/bad/scan_cut.log 2>&1 \
	    || { tail -5 $(SCAN_OWN)/bad/scan_cut.log; exit 1; }
	if SCAN_DB=$(SCAN_OWN)/bad/cut_chain.odb SCAN_SDC=$(abspath constraints)/dcr_scan_shift.sdc $(SCAN_LIBS) \
	    openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_scan.tcl > $(SCAN_OWN)/bad/check_scan.log 2>&1; then \
	    echo "scan check passed a database with chain $(SCAN_BAD_CHAIN) cut"; exit 1; fi
	grep "^FAIL chains: broken: $(SCAN_BAD_CHAIN) ends after" $(SCAN_OWN)/bad/check_scan.log
