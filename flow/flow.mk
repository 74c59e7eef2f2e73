# FLOW SETTINGS
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/dcr/base
FLOW_LOGS := $(FLOW_WORK)/logs/sky130hd/dcr/base
FLOW_THREADS ?= $(THREADS)
FLOW_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_VIEWS := $(FLOW_WORK)/views/$(FLOW_SRAM).lef $(FLOW_WORK)/views/$(FLOW_SRAM).lib
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_MODES := dcr_func_90 dcr_func_72 dcr_scan_shift
FLOW_SLOW_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(FLOW_WORK)/views/$(FLOW_SRAM).lib
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: views synth constraints floorplan place detail-place cts check-floorplan placed-timing placed-image

views: $(FLOW_VIEWS)
synth: $(FLOW_RESULTS)/1_synth.odb
constraints: $(FLOW_WORK)/constraints.pass
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)
detail-place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb

# MACRO VIEWS
$(FLOW_VIEWS) &: flow/macro_views.tcl
	mkdir -p $(FLOW_WORK)
	tclsh flow/macro_views.tcl $(FLOW_SRAM) $(FLOW_SRAM_DIR)/lef/$(FLOW_SRAM).lef \
	    $(FLOW_SRAM_DIR)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib $(FLOW_WORK)/views

# SYNTHESIS
# The netlist follows the RTL and the settings, the database also the constraints.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_VIEWS) $(wildcard rtl/*.sv) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SDC)
	cp $(abspath constraints/dcr_flow.sdc) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# CONSTRAINTS
# Each mode's SDC and the flow's own are read into the synthesized netlist in a session of their own.
$(FLOW_WORK)/constraints.pass: $(FLOW_RESULTS)/1_synth.odb $(FLOW_SDC) flow/check_constraints.tcl
	rm -f $@
	for sdc in $(FLOW_MODES) dcr_flow; do \
	    CHECK_DB=$(FLOW_RESULTS)/1_synth.odb CHECK_SDC=$(abspath constraints)/$$sdc.sdc FLOW_SDC=$(abspath constraints/dcr_flow.sdc) \
	    CHECK_SCOPE=$$([ $$sdc = dcr_flow ] && echo flow || echo mode) SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" \
	    openroad -no_init -threads $(FLOW_THREADS) -exit flow/check_constraints.tcl \
	        > $(FLOW_WORK)/constraints_$$sdc.log 2>&1 || { grep FAIL $(FLOW_WORK)/constraints_$$sdc.log; exit 1; }; \
	    grep PASS $(FLOW_WORK)/constraints_$$sdc.log; \
	done
	touch $@

# FLOORPLAN
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/constraints.pass flow/outline.tcl flow/scan_replace.tcl \
    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_supplies.tcl
	$(ORFS) do-floorplan

# GLOBAL PLACEMENT
$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb flow/pins.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# DETAILED PLACEMENT AND CLOCK TREE
$(FLOW_RESULTS)/3_place.odb: $(PLACED_ODB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/post_cts.tcl
	$(ORFS) do-cts

# CHECKS AND REPORTS
check-floorplan: $(PLACED_ODB)
	FLOORPLAN_DB=$(PLACED_ODB) FLOORPLAN_CONFIG=$(FLOW_CONFIG) FLOORPLAN_SDC=$(abspath constraints)/dcr_func_90.sdc \
	SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

placed-timing: $(PLACED_ODB)
	for sdc in $(FLOW_MODES); do \
	    TIMING_DB=$(PLACED_ODB) TIMING_SDC=$(abspath constraints)/$$sdc.sdc SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" \
	    openroad -no_init -threads $(FLOW_THREADS) -exit flow/placed_timing.tcl \
	        > $(FLOW_WORK)/placed_timing_$$sdc.log 2>&1 || exit 1; \
	done

placed-image: $(FLOW_WORK)/placed.png

$(FLOW_WORK)/placed.png: $(PLACED_ODB) flow/layout_image.tcl flow/layout_image.py
	LAYOUT_DB=$(PLACED_ODB) LAYOUT_BOXES=$(FLOW_WORK)/placed_boxes.txt openroad -no_init -exit flow/layout_image.tcl
	klayout -zz -r flow/layout_image.py -rd boxes=$(FLOW_WORK)/placed_boxes.txt -rd image=$@
