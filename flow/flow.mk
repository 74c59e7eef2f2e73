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
$(eval $(call flow_stamp,detail_place,REPAIR MARGINS,flow/pre_detail_place.tcl))
$(eval $(call flow_stamp,cts,CLOCK TREE AND REPAIR,flow/post_cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl))
$(eval $(call flow_stamp,scan_hold,CLOCK TREE AND REPAIR,flow/scan_hold.tcl constraints/dcr_scan_shift.sdc))
$(eval $(call flow_stamp,grt,GLOBAL ROUTE,flow/pre_global_route.tcl flow/post_global_route.tcl))
$(eval $(call flow_stamp,route,DETAILED ROUTE,))
$(eval $(call flow_stamp,eco,ROUTED ECO,flow/eco_extract.tcl flow/eco.tcl flow/ring_clock.tcl))
$(eval $(call flow_stamp,eco_route,ROUTED ECO,flow/eco_route.tcl))
$(eval $(call flow_stamp,eco_final,ROUTED ECO$(,)FINAL ECO,flow/eco_final_extract.tcl flow/eco_final.tcl))
$(eval $(call flow_stamp,eco_cleanup,ROUTED ECO$(,)CLEANUP ECO,flow/eco_cleanup_extract.tcl flow/eco_cleanup.tcl))
$(eval $(call flow_stamp,eco_patch,ROUTED ECO$(,)PATCH ECO,flow/eco_patch_extract.tcl flow/eco_patch.tcl))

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
# global routing reads. Each has a stamp of its own, so a change to the shift hold repair does not
# build the tree again. The flow's run target pipes the tool through tee, so the result is judged by
# its database.
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_STAMPS)/scan_hold.sha
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scan_hold.tcl) RUN_LOG_NAME_STEM=4_2_scan_hold
	test -s $@

# GLOBAL ROUTE
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# DETAILED ROUTE
# The router's database is kept as 5_2_drt.odb, and the ECO stages that follow write the 5_2_route.odb
# that fill reads.
# The flow's run target pipes the tool through tee, so the ECO's result is judged by its database.
$(FLOW_RESULTS)/5_2_drt.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# ROUTED ECO
# The repair writes 5_2_eco.odb and the route after it 5_2_route.odb, each under a stamp of its own,
# so that a change to the route or its antenna rounds does not repeat the repair.
# The routed wires are extracted with the kit's maximum and minimum rules side by side.
ECO_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
# $(call ECO_EXTRACT,script,spef stem,log stem): both extractions side by side, and both SPEFs present.
ECO_EXTRACT = rm -f $(FLOW_RESULTS)/$(2)_max.spef $(FLOW_RESULTS)/$(2)_min.spef; \
    ECO_RC=max ECO_RC_RULES=$(ECO_RULES).max.calibre $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(3)_max & max=$$!; \
    ECO_RC=min ECO_RC_RULES=$(ECO_RULES).min.calibre $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(3)_min & min=$$!; \
    wait $$max && wait $$min && test -s $(FLOW_RESULTS)/$(2)_max.spef && test -s $(FLOW_RESULTS)/$(2)_min.spef

$(FLOW_RESULTS)/5_2_eco.odb: $(FLOW_RESULTS)/5_2_drt.odb $(FLOW_STAMPS)/eco.sha
	rm -f $@
	$(call ECO_EXTRACT,flow/eco_extract.tcl,5_2_drt,5_2_eco_extract)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco
	test -s $@

# The route writes 5_2_route.odb, which is kept as 5_2_eco_route.odb for the final ECO.
$(FLOW_RESULTS)/5_2_eco_route.odb: $(FLOW_RESULTS)/5_2_eco.odb $(FLOW_STAMPS)/eco_route.sha
	rm -f $@ $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_eco_drt.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_2_eco_route
	test -s $(FLOW_RESULTS)/5_2_route.odb
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# FINAL ECO
# The routed ECO's result is extracted again, and flow/eco_final.tcl repairs on those parasitics,
# gives the changed nets new global routes and routes the block again on the kept guides. It writes
# 5_2_route.odb, which is kept as 5_2_final_route.odb for the cleanup ECO.
$(FLOW_RESULTS)/5_2_final_route.odb: $(FLOW_RESULTS)/5_2_eco_route.odb $(FLOW_STAMPS)/eco_final.sha
	rm -f $@ $(FLOW_RESULTS)/5_2_route.odb
	$(call ECO_EXTRACT,flow/eco_final_extract.tcl,5_2_eco_route,5_2_final_eco_extract)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_final.tcl) RUN_LOG_NAME_STEM=5_2_final_eco
	test -s $(FLOW_RESULTS)/5_2_route.odb
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# CLEANUP ECO
# The final ECO's result is extracted, and flow/eco_cleanup.tcl mends what it left over a limit and
# routes the block again. It writes 5_2_route.odb, which is kept as 5_2_cleanup_route.odb for the
# patch ECO.
$(FLOW_RESULTS)/5_2_cleanup_route.odb: $(FLOW_RESULTS)/5_2_final_route.odb $(FLOW_STAMPS)/eco_cleanup.sha
	rm -f $@ $(FLOW_RESULTS)/5_2_route.odb
	$(call ECO_EXTRACT,flow/eco_cleanup_extract.tcl,5_2_final_route,5_2_cleanup_eco_extract)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_cleanup.tcl) RUN_LOG_NAME_STEM=5_2_cleanup_eco
	test -s $(FLOW_RESULTS)/5_2_route.odb
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# PATCH ECO
# The cleanup ECO's result is extracted, and flow/eco_patch.tcl mends what its route left over a
# limit, routing the changed nets alone. It writes the 5_2_route.odb that fill reads.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_cleanup_route.odb $(FLOW_STAMPS)/eco_patch.sha
	rm -f $@
	$(call ECO_EXTRACT,flow/eco_patch_extract.tcl,5_2_cleanup_route,5_2_patch_eco_extract)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_patch.tcl) RUN_LOG_NAME_STEM=5_2_patch_eco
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

$(FLOW_WORK)/routed.png: $(FINAL_GDS) flow/routed_image.py
	klayout -zz -r flow/routed_image.py -rd gds=$(FINAL_GDS) -rd image=$@

# HAND-OFF VIEWS
# GDS comes from the flow, the others from the final database in sessions of their own. Each corner
# has its own SPEF, extracted with the kit's max, nominal and min rules for ss, tt and ff.
HANDOFF := $(abspath $(BUILD))/handoff
HANDOFF_WORK := $(abspath $(BUILD))/handoff_work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func_90 func_72 scan_shift
HANDOFF_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min
HANDOFF_RUN = openroad -no_init -threads $(FLOW_THREADS) -exit flow/handoff.tcl
HANDOFF_LIBS = $(FLOW_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(FLOW_WORK)/views/$(FLOW_SRAM).lib
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBERTY := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF)/dcr_$(pair).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dcr_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/dcr_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/dcr.gds $(HANDOFF)/dcr.lef $(HANDOFF)/dcr.v $(HANDOFF)/dcr_power.v $(HANDOFF_SPEF) \
    $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF)/switch_over.rst

.PHONY: handoff handoff-views handoff-check handoff-bad
handoff: handoff-views handoff-check
handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF)/dcr.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dcr.v $(HANDOFF)/dcr_power.v &: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_VIEW=netlist HANDOFF_DB=$< HANDOFF_OUT=$(HANDOFF)/dcr.v HANDOFF_POWER_OUT=$(HANDOFF)/dcr_power.v \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/dcr_netlist.log 2>&1

$(HANDOFF)/dcr.lef: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_VIEW=abstract HANDOFF_DB=$< HANDOFF_OUT=$@ $(HANDOFF_RUN) > $(HANDOFF_WORK)/dcr_lef.log 2>&1

$(HANDOFF)/dcr_%.spef: $(FINAL_ODB) flow/handoff.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_VIEW=parasitics HANDOFF_DB=$< HANDOFF_OUT=$@ HANDOFF_RC=$(HANDOFF_RULES).$(HANDOFF_RC_$*).calibre \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/dcr_$*_spef.log 2>&1

$(HANDOFF)/dcr_%.sdc: $(FINAL_ODB) $(HANDOFF)/dcr_ss_100C_1v60.spef flow/handoff.tcl $(FLOW_SDC)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_VIEW=constraints HANDOFF_DB=$< HANDOFF_OUT=$@ HANDOFF_SDC=$(abspath constraints)/dcr_$*.sdc \
	    HANDOFF_SPEF=$(HANDOFF)/dcr_ss_100C_1v60.spef HANDOFF_LIBS="$(FLOW_SLOW_LIBS)" \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/dcr_$*_sdc.log 2>&1

# One rule per mode and corner, since the stem alone cannot tell where the mode ends.
define handoff_liberty
$(HANDOFF)/dcr_$(1)_$(2).lib: $(FINAL_ODB) $(HANDOFF)/dcr_$(2).spef $(HANDOFF)/dcr_$(1).sdc flow/handoff.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_VIEW=timing HANDOFF_DB=$(FINAL_ODB) HANDOFF_OUT=$$@ HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SPEF=$(HANDOFF)/dcr_$(2).spef \
	    HANDOFF_SDC=$(HANDOFF)/dcr_$(1).sdc HANDOFF_LIBS="$(call HANDOFF_LIBS,$(2))" \
	    $(HANDOFF_RUN) > $(HANDOFF_WORK)/dcr_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(mode),$(corner)))))

# The switch-over report is the own check's, run on the final netlist with the final database's
# delays at ss.
HANDOFF_SWITCH_OVER := $(BUILD)/own/switch_over/netlist/report.rst

$(HANDOFF_SWITCH_OVER): $(FLOW_RESULTS)/6_final.v $(FINAL_ODB) $(HANDOFF)/dcr_ss_100C_1v60.spef
	$(MAKE) --no-print-directory switch-over NETLIST=$< DB=$(FINAL_ODB) SPEF_DIR=$(HANDOFF)

$(HANDOFF)/switch_over.rst: $(HANDOFF_SWITCH_OVER)
	mkdir -p $(HANDOFF)
	cp $< $@

# HAND-OFF READ-BACK
# Each view is read back by the tool an integrator would use. OpenSTA reads the netlists, the SDCs
# on the netlist, and times the netlist with each corner's SPEF against each Liberty model port by
# port. KLayout reads the GDS and the LEF and compares outline and pins. A view that fails to read
# back fails the target.
HANDOFF_TOLERANCE_NS := 0.020
HANDOFF_OUTPUT_HOLD_TOLERANCE_NS := 0.100
HANDOFF_PASSES := $(HANDOFF_WORK)/layout.pass $(HANDOFF_WORK)/power_netlist.pass \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/constraints_$(mode).pass) \
    $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_WORK)/timing_$(pair).pass)
HANDOFF_REPORT = grep -h "^PASS\|^FAIL\|^SKIP" $(1); test $$status -eq 0

handoff-check: $(HANDOFF_PASSES)
	@echo "PASS handoff: $(words $(HANDOFF_PASSES)) read-back checks of the views in $(HANDOFF)"

$(HANDOFF_WORK)/layout.pass: $(HANDOFF)/dcr.gds $(HANDOFF)/dcr.lef $(HANDOFF)/dcr.v scripts/handoff_layout.py
	rm -f $@
	$(PYTHON_EXE) scripts/handoff_layout.py --gds $(HANDOFF)/dcr.gds --lef $(HANDOFF)/dcr.lef --netlist $(HANDOFF)/dcr.v \
	    > $(HANDOFF_WORK)/layout.log 2>&1; status=$$?; $(call HANDOFF_REPORT,$(HANDOFF_WORK)/layout.log)
	touch $@

$(HANDOFF_WORK)/power_netlist.pass: $(HANDOFF)/dcr.v $(HANDOFF)/dcr_power.v scripts/handoff_power_netlist.tcl
	rm -f $@
	CHECK_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	    $(FLOW_WORK)/views/$(FLOW_SRAM).lef" CHECK_NETLIST=$(HANDOFF)/dcr.v CHECK_POWER_NETLIST=$(HANDOFF)/dcr_power.v \
	    openroad -no_init -threads $(FLOW_THREADS) -exit scripts/handoff_power_netlist.tcl > $(HANDOFF_WORK)/power_netlist.log 2>&1; \
	    status=$$?; $(call HANDOFF_REPORT,$(HANDOFF_WORK)/power_netlist.log)
	touch $@

$(HANDOFF_WORK)/constraints_%.pass: $(HANDOFF)/dcr.v $(HANDOFF)/dcr_%.sdc scripts/handoff_constraints.tcl
	rm -f $@
	CHECK_LIBS="$(FLOW_SLOW_LIBS)" CHECK_NETLIST=$(HANDOFF)/dcr.v CHECK_SDC=$(HANDOFF)/dcr_$*.sdc \
	    sta -no_init -no_splash -exit scripts/handoff_constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1; \
	    status=$$?; $(call HANDOFF_REPORT,$(HANDOFF_WORK)/constraints_$*.log)
	touch $@

# The netlist side writes its port figures, and the model side times the Liberty model alone and
# compares them. The figures are a target of their own, so that handoff-bad can compare its broken
# model even when the comparison of the good one fails.
define handoff_timing
$(HANDOFF_WORK)/timing_$(1)_$(2).figures: $(HANDOFF)/dcr.v $(HANDOFF)/dcr_$(2).spef $(HANDOFF)/dcr_$(1).sdc \
    scripts/handoff_timing.tcl
	rm -f $$@
	CHECK_SIDE=netlist CHECK_LABEL=$(1)/$(2) CHECK_FIGURES=$$@ \
	    CHECK_LIBS="$(call HANDOFF_LIBS,$(2))" CHECK_NETLIST=$(HANDOFF)/dcr.v CHECK_SPEF=$(HANDOFF)/dcr_$(2).spef \
	    CHECK_SDC=$(HANDOFF)/dcr_$(1).sdc sta -no_init -no_splash -exit scripts/handoff_timing.tcl \
	    > $(HANDOFF_WORK)/timing_$(1)_$(2)_netlist.log 2>&1; \
	    status=$$$$?; test $$$$status -eq 0 || rm -f $$@; $$(call HANDOFF_REPORT,$(HANDOFF_WORK)/timing_$(1)_$(2)_netlist.log)

$(HANDOFF_WORK)/timing_$(1)_$(2).pass: $(HANDOFF_WORK)/timing_$(1)_$(2).figures $(HANDOFF)/dcr_$(1)_$(2).lib \
    scripts/handoff_timing.tcl
	rm -f $$@
	CHECK_SIDE=model CHECK_LABEL=$(1)/$(2) CHECK_FIGURES=$(HANDOFF_WORK)/timing_$(1)_$(2).figures \
	    CHECK_MODEL=$(HANDOFF)/dcr_$(1)_$(2).lib CHECK_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
	    CHECK_OUTPUT_HOLD_TOLERANCE_NS=$(HANDOFF_OUTPUT_HOLD_TOLERANCE_NS) \
	    sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$(1)_$(2)_model.log 2>&1; \
	    status=$$$$?; $$(call HANDOFF_REPORT,$(HANDOFF_WORK)/timing_$(1)_$(2)_model.log)
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# HAND-OFF READ-BACK ON BAD INPUTS
# Each read-back must fail on a broken copy of its view, for the expected reason.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_PAIR := func_90_ss_100C_1v60

handoff-bad: $(HANDOFF_WORK)/layout.pass $(HANDOFF_WORK)/constraints_func_90.pass $(HANDOFF_WORK)/timing_$(HANDOFF_BAD_PAIR).figures
	mkdir -p $(HANDOFF_BAD)
	awk '/^  PIN res_data\[0\]$$/ { pin = 1 } pin && /RECT/ { $$3 += 10; $$5 += 10 } /^  END res_data\[0\]$$/ { pin = 0 } { print }' \
	    $(HANDOFF)/dcr.lef > $(HANDOFF_BAD)/pin_moved.lef
	test "$$(diff $(HANDOFF)/dcr.lef $(HANDOFF_BAD)/pin_moved.lef | grep -c '^>')" -ge 1
	if $(PYTHON_EXE) scripts/handoff_layout.py --gds $(HANDOFF)/dcr.gds --lef $(HANDOFF_BAD)/pin_moved.lef \
	    --netlist $(HANDOFF)/dcr.v > $(HANDOFF_BAD)/layout.log 2>&1; then \
	    cat $(HANDOFF_BAD)/layout.log; echo "layout read-back passed a LEF with res_data[0] moved"; exit 1; fi
	grep "^FAIL pin_positions: 1 pins differ: res_data\[0\]" $(HANDOFF_BAD)/layout.log

	sed 's/get_ports {res_ready}/get_ports {res_ready_n}/' $(HANDOFF)/dcr_func_90.sdc > $(HANDOFF_BAD)/unmatched.sdc
	test "$$(grep -c res_ready_n $(HANDOFF_BAD)/unmatched.sdc)" -ge 1
	if CHECK_LIBS="$(FLOW_SLOW_LIBS)" CHECK_NETLIST=$(HANDOFF)/dcr.v CHECK_SDC=$(HANDOFF_BAD)/unmatched.sdc \
	    sta -no_init -no_splash -exit scripts/handoff_constraints.tcl > $(HANDOFF_BAD)/constraints.log 2>&1; then \
	    cat $(HANDOFF_BAD)/constraints.log; echo "SDC read-back passed an SDC with an unknown port"; exit 1; fi
	grep "^FAIL sdc_read: .*res_ready_n" $(HANDOFF_BAD)/constraints.log

	awk '/pin\("adc_ref\[0\]"\)/ { pin = 1 } \
	    pin && /^      timing\(\) \{$$/ { group = $$0; inside = 1; next } \
	    inside { group = group "\n" $$0; if ($$0 == "      }") { inside = 0; if (group ~ /setup_rising/) removed++; else print group } next } \
	    pin && /^    }$$/ { pin = 0 } { print } END { exit removed != 1 }' \
	    $(HANDOFF)/dcr_$(HANDOFF_BAD_PAIR).lib > $(HANDOFF_BAD)/arc_removed.lib
	if CHECK_SIDE=model CHECK_LABEL=bad CHECK_FIGURES=$(HANDOFF_WORK)/timing_$(HANDOFF_BAD_PAIR).figures \
	    CHECK_MODEL=$(HANDOFF_BAD)/arc_removed.lib CHECK_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
	    CHECK_OUTPUT_HOLD_TOLERANCE_NS=$(HANDOFF_OUTPUT_HOLD_TOLERANCE_NS) \
	    sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_BAD)/timing.log 2>&1; then \
	    cat $(HANDOFF_BAD)/timing.log; echo "timing read-back passed a model without the adc_ref[0] setup arc"; exit 1; fi
	grep "^FAIL port_timing: bad setup smp_a/adc_ref, .*adc_ref\[0\] has no arc in the model" $(HANDOFF_BAD)/timing.log

	head -c 20000 $(HANDOFF)/dcr_$(HANDOFF_BAD_PAIR).lib > $(HANDOFF_BAD)/truncated.lib
	if CHECK_SIDE=model CHECK_LABEL=bad CHECK_FIGURES=$(HANDOFF_WORK)/timing_$(HANDOFF_BAD_PAIR).figures \
	    CHECK_MODEL=$(HANDOFF_BAD)/truncated.lib CHECK_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
	    CHECK_OUTPUT_HOLD_TOLERANCE_NS=$(HANDOFF_OUTPUT_HOLD_TOLERANCE_NS) \
	    sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_BAD)/liberty.log 2>&1; then \
	    cat $(HANDOFF_BAD)/liberty.log; echo "Liberty read-back passed a truncated model"; exit 1; fi
	grep "^FAIL liberty_read" $(HANDOFF_BAD)/liberty.log
	@echo "PASS handoff-bad: each read-back failed on its bad input"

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
clock-report: scripts/clock_report.tcl | $(CLOCK_DB)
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
