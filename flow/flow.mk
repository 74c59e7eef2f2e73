# FLOW SETTINGS
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/dcr/base
FLOW_LOGS := $(FLOW_WORK)/logs/sky130hd/dcr/base
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/dcr/base
FLOW_THREADS ?= $(THREADS)
FLOW_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_VIEWS := $(FLOW_WORK)/views/$(FLOW_SRAM).lef $(FLOW_WORK)/views/$(FLOW_SRAM).lib
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_MODES := dcr_func_90 dcr_func_72 dcr_scan_shift
FLOW_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLOW_SLOW_LIBS := $(FLOW_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(FLOW_WORK)/views/$(FLOW_SRAM).lib
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

.PHONY: views synth constraints floorplan place detail-place cts grt route final gds check-floorplan check-floorplan-routed \
    placed-timing placed-image routed-image FORCE

views: $(FLOW_VIEWS)
synth: $(FLOW_RESULTS)/1_synth.odb
constraints: $(FLOW_WORK)/constraints.pass
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)
detail-place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# INPUT STAMPS
# A checkout gives every file a new date, so a stage reruns only when the content of its inputs
# changes: its stamp holds a hash of its own section of config.mk and of its files, and is
# rewritten only when that hash differs. The lines ahead of the first section go with synthesis.
FLOW_STAMPS := $(FLOW_WORK)/stamps
, := ,

define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@new=$$$$(mktemp $$@.XXXXXX); \
	{ awk -v sections='$(2)' 'BEGIN { split(sections, list, ","); for (i in list) wanted[list[i]] = 1; on = wanted["HEAD"] } \
	    /^# [A-Z ]+$$$$/ { on = (substr($$$$0, 3) in wanted) } on' $(FLOW_CONFIG); cat $(3) /dev/null; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "inputs of $(1) changed"; fi
endef

$(eval $(call flow_stamp,views,,flow/macro_views.tcl))
$(eval $(call flow_stamp,synth,HEAD$(,)SYNTHESIS$(,)MACROS$(,)CORNERS,$(sort $(wildcard rtl/*.sv))))
$(eval $(call flow_stamp,sdc,,$(sort $(FLOW_SDC)) flow/check_constraints.tcl))
$(eval $(call flow_stamp,floorplan,FLOORPLAN,flow/outline.tcl flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_supplies.tcl))
$(eval $(call flow_stamp,place,PLACE,flow/pins.tcl $(wildcard flow/scan_stitch.tcl)))
$(eval $(call flow_stamp,detail_place,,flow/pre_detail_place.tcl))
$(eval $(call flow_stamp,cts,CLOCK TREE AND REPAIR,flow/post_cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/scan_hold.tcl constraints/dcr_scan_shift.sdc))
$(eval $(call flow_stamp,grt,GLOBAL ROUTE,flow/pre_global_route.tcl flow/post_global_route.tcl))
$(eval $(call flow_stamp,route,DETAILED ROUTE,))
$(eval $(call flow_stamp,eco,ROUTED ECO,flow/eco_extract.tcl flow/eco.tcl))

# MACRO VIEWS
$(FLOW_VIEWS) &: $(FLOW_STAMPS)/views.sha
	mkdir -p $(FLOW_WORK)
	tclsh flow/macro_views.tcl $(FLOW_SRAM) $(FLOW_SRAM_DIR)/lef/$(FLOW_SRAM).lef \
	    $(FLOW_SRAM_DIR)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib $(FLOW_WORK)/views

# SYNTHESIS
# The netlist follows the RTL and the settings, the database also the constraints.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_VIEWS) $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/sdc.sha
	cp $(abspath constraints/dcr_flow.sdc) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# CONSTRAINTS
# Each mode's SDC and the flow's own are read into the synthesized netlist in a session of their own.
$(FLOW_WORK)/constraints.pass: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/sdc.sha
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
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_WORK)/constraints.pass $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# GLOBAL PLACEMENT
$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# DETAILED PLACEMENT
$(FLOW_RESULTS)/3_place.odb: $(PLACED_ODB) $(FLOW_STAMPS)/detail_place.sha
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE AND SHIFT HOLD
# The tree step's database is 4_1_cts.odb, and the shift hold repair writes the 4_cts.odb that
# global routing reads. The flow's run target pipes the tool through tee, so the result is judged by
# its database.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scan_hold.tcl) RUN_LOG_NAME_STEM=4_2_scan_hold
	test -s $@

# GLOBAL ROUTE
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# DETAILED ROUTE
# The router's database is kept as 5_2_drt.odb, and the routed ECO writes the 5_2_route.odb that fill reads.
# The flow's run target pipes the tool through tee, so the ECO's result is judged by its database.
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# ROUTED ECO
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_RESULTS)/5_2_drt.spef
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_eco_extract
	test -s $(FLOW_RESULTS)/5_2_drt.spef
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	test -s $@

# FILL
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE AND GDS
$(FINAL_ODB): $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds

# CHECKS AND REPORTS
# The floorplan is judged on the global placement and the clock reach on the detailed placement,
# where the registers have left the keep-out.
check-floorplan: $(PLACED_ODB) $(FLOW_RESULTS)/3_place.odb
	FLOORPLAN_DB=$(PLACED_ODB) FLOORPLAN_DETAIL_DB=$(FLOW_RESULTS)/3_place.odb FLOORPLAN_CONFIG=$(FLOW_CONFIG) \
	FLOORPLAN_SDC=$(abspath constraints)/dcr_func_90.sdc SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" \
	openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

# The same targets held on the routed database.
check-floorplan-routed: $(FINAL_ODB)
	FLOORPLAN_DB=$(FINAL_ODB) FLOORPLAN_DETAIL_DB=$(FINAL_ODB) FLOORPLAN_CONFIG=$(FLOW_CONFIG) \
	FLOORPLAN_SDC=$(abspath constraints)/dcr_func_90.sdc SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" \
	openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

placed-timing: $(PLACED_ODB)
	for sdc in $(FLOW_MODES); do \
	    TIMING_DB=$(PLACED_ODB) TIMING_SDC=$(abspath constraints)/$$sdc.sdc SLOW_LIB_FILES="$(FLOW_SLOW_LIBS)" \
	    openroad -no_init -threads $(FLOW_THREADS) -exit flow/placed_timing.tcl \
	        > $(FLOW_WORK)/placed_timing_$$sdc.log 2>&1 || exit 1; \
	    grep -h "^MODE\|^wns\|^tns" $(FLOW_WORK)/placed_timing_$$sdc.log; \
	done

placed-image: $(FLOW_WORK)/placed.png
routed-image: $(FLOW_WORK)/routed.png

$(FLOW_WORK)/placed.png: $(PLACED_ODB) flow/layout_image.tcl flow/layout_image.py
	LAYOUT_DB=$(PLACED_ODB) LAYOUT_BOXES=$(FLOW_WORK)/placed_boxes.txt openroad -no_init -exit flow/layout_image.tcl
	klayout -zz -r flow/layout_image.py -rd boxes=$(FLOW_WORK)/placed_boxes.txt -rd image=$@

$(FLOW_WORK)/routed.png: $(FINAL_ODB) flow/layout_image.tcl flow/layout_image.py
	LAYOUT_DB=$(FINAL_ODB) LAYOUT_BOXES=$(FLOW_WORK)/routed_boxes.txt openroad -no_init -exit flow/layout_image.tcl
	klayout -zz -r flow/layout_image.py -rd boxes=$(FLOW_WORK)/routed_boxes.txt -rd image=$@

# HAND-OFF VIEWS
# GDS and netlist come from the flow, the others from the final database in sessions of their own.
# The SPEF is extracted with the platform's nominal rules, and every Liberty model reads it.
HANDOFF := $(abspath $(BUILD))/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RUN = openroad -no_init -threads $(FLOW_THREADS) -exit flow/handoff.tcl

.PHONY: handoff
handoff: $(HANDOFF)/dcr.gds $(HANDOFF)/dcr.v $(HANDOFF)/dcr.lef $(HANDOFF)/dcr.spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcr_$(corner).lib) $(foreach mode,$(FLOW_MODES),$(HANDOFF)/$(mode).sdc)

$(HANDOFF)/dcr.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcr.v: $(FINAL_ODB)
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF)/dcr.lef: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_VIEW=abstract HANDOFF_DB=$< HANDOFF_OUT=$@ $(HANDOFF_RUN) > $(HANDOFF)/dcr_lef.log 2>&1

$(HANDOFF)/dcr.spef: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_VIEW=parasitics HANDOFF_DB=$< HANDOFF_OUT=$@ HANDOFF_RC=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	    $(HANDOFF_RUN) > $(HANDOFF)/dcr_spef.log 2>&1

$(HANDOFF)/dcr_%.lib: $(FINAL_ODB) $(HANDOFF)/dcr.spef flow/handoff.tcl
	HANDOFF_VIEW=timing HANDOFF_DB=$< HANDOFF_OUT=$@ HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF)/dcr.spef \
	    HANDOFF_SDC=$(abspath constraints)/dcr_func_90.sdc \
	    HANDOFF_LIBS="$(FLOW_CELL_LIBS)/sky130_fd_sc_hd__$*.lib $(FLOW_WORK)/views/$(FLOW_SRAM).lib" \
	    $(HANDOFF_RUN) > $(HANDOFF)/dcr_$*.log 2>&1

$(HANDOFF)/dcr_%.sdc: $(FINAL_ODB) flow/handoff.tcl $(FLOW_SDC)
	mkdir -p $(HANDOFF)
	HANDOFF_VIEW=constraints HANDOFF_DB=$< HANDOFF_OUT=$@ HANDOFF_SDC=$(abspath constraints)/dcr_$*.sdc \
	    HANDOFF_LIBS="$(FLOW_SLOW_LIBS)" $(HANDOFF_RUN) > $(HANDOFF)/dcr_$*_sdc.log 2>&1

# CLOCK TREE REPORT
# core_clk insertion from the pin and its spread over every sink, at the slow corner with the kit's
# maximum extraction rules and without derates, on the routed database in each mode, with the
# segments of the slowest and the fastest branch. The limits and budgets are the specification's.
CLOCK_DB ?= $(FINAL_ODB)
CLOCK_RC ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CLOCK_RUN = CLOCK_SDC=$(abspath constraints)/dcr_$$sdc.sdc CLOCK_MODE=$$mode CLOCK_LIBS="$(FLOW_SLOW_LIBS)" \
    CLOCK_RC=$(CLOCK_RC) CLOCK_INSERTION_NS=4.0 CLOCK_SKEW_NS=0.6 \
    openroad -no_init -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl

.PHONY: clock-report clock-report-bad
clock-report: $(CLOCK_DB) scripts/clock_report.tcl
	mkdir -p $(BUILD)/own
	status=0; for mode in FUNC_90 FUNC_72 SCAN_SHIFT; do \
	    sdc=$$(echo $$mode | tr A-Z a-z); \
	    CLOCK_DB=$(CLOCK_DB) $(CLOCK_RUN) > $(BUILD)/own/clock_$$mode.log 2>&1 || status=1; \
	    grep -h "^CLOCK\|^BRANCH\|^SEGMENT\|^CLASS\|^OVER\|^PASS\|^FAIL" $(BUILD)/own/clock_$$mode.log; \
	done; exit $$status

# A copy of the database with every trunk buffer weakened to clkbuf_2 must fail on insertion in
# FUNC_90 and show its trunk nodes over budget. Its wires are estimated from placement, because the
# routed wires end on the pins of clkbuf_16 and the extractor leaves them unconnected.
clock-report-bad: CLOCK_RC = placement
clock-report-bad: $(CLOCK_DB) scripts/clock_report.tcl
	mkdir -p $(BUILD)/own/bad
	printf '%s\n' 'read_db $$::env(SOURCE_DB)' 'set weak [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]' \
	    'foreach inst [[ord::get_db_block] getInsts] { if {[string match clock_trunk_* [$$inst getName]]} { $$inst swapMaster $$weak } }' \
	    'write_db $$::env(TARGET_DB)' > $(BUILD)/own/bad/weak_trunk.tcl
	SOURCE_DB=$(CLOCK_DB) TARGET_DB=$(BUILD)/own/bad/weak_trunk.odb openroad -no_init -exit $(BUILD)/own/bad/weak_trunk.tcl \
	    > $(BUILD)/own/bad/weak_trunk.log 2>&1
	mode=FUNC_90; sdc=func_90; \
	if CLOCK_DB=$(BUILD)/own/bad/weak_trunk.odb $(CLOCK_RUN) > $(BUILD)/own/bad/clock_report.log 2>&1; then \
	    grep "^CLOCK\|^PASS" $(BUILD)/own/bad/clock_report.log; echo "clock report passed a trunk of clkbuf_2"; exit 1; fi
	grep "^FAIL insertion" $(BUILD)/own/bad/clock_report.log
	grep "^OVER FUNC_90 slowest trunk node" $(BUILD)/own/bad/clock_report.log
	rm -f $(BUILD)/own/bad/weak_trunk.odb
