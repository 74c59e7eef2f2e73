FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = dcr
export PLATFORM = sky130hd
export WORK_HOME ?= $(DESIGN_ROOT)/build/flow
export SDC_FILE = $(DESIGN_ROOT)/constraints/dcr_flow.sdc

# The flow unsets SDC_FILE after the tree, and its own copy of the SDC lies in the results.
export FLOW_SDC = $(SDC_FILE)

# SYNTHESIS
# Hierarchical synthesis keeps the lanes' equal pipeline registers apart, and the separator
# gives flattened small modules the same instance paths as kept ones.
export VERILOG_FILES ?= $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FILTER_TAPS 12
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
export SYNTH_HIER_SEPARATOR = /
# Fast adders come from the flow's own extra map and ABC's delay script, with no full-adder cells.
# ABC's area script (ABC_AREA = 1) met timing with 1.5 times as many cells, which the cell limit
# does not leave room for.
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE :=

# MACROS
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export MACRO_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/$(SRAM).lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# CORNERS
# The SRAM has a typical view only, so both corners read it.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 45
export FLOORPLAN_ASPECT = 1.5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACE
# Ports get a plain buffer, which drives the 50 fF board load, rather than the delay cell that
# buffer_ports picks by default.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
# The blockages leave 1.86 mm2 of free core for about 0.9 mm2 of cells, so the placer raises any
# lower target to about 0.5 and packs the band 0 channel and its west mouth like the rest of the core.
# The routability mode inflates the cells where its wire estimate is congested and may pack the rest
# up to 0.55. It inflated 11% of the cell area, and the channel fell from 0.47 to 0.41 of its area.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl

# REPAIR MARGINS
# Slew and capacitance are repaired with a margin at resizing, after the tree and after global
# routing. Run-11 met both at global routing, and its extracted route still held 1,747 slew and 57
# capacitance misses at the slow corner for the routed ECO to mend.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# CLOCK TREE AND REPAIR
# The core clock's trunk is our own, and the tree builder works below its branches with the cluster
# settings here. Timing is repaired after the branches are balanced and the SDC is read again.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 150
# A tap tile with more sinks than this is split into quarters.
export CTS_TAP_LIMIT = 80
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired 0.3 ns past zero after the tree and after global routing, since run-11 lost
# 0.32 ns from global routing (+0.049 ns) to its extracted route (-0.27 ns).
export SETUP_SLACK_MARGIN = 0.3
# Shift paths get their hold repair in the SCAN_SHIFT constraints after the tree (flow/scan_hold.tcl).
export SCAN_SDC = $(DESIGN_ROOT)/constraints/dcr_scan_shift.sdc
export TNS_END_PERCENT = 100

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# The router stops after 30 optimization iterations rather than the tool's 64. In route-5 the
# first six took 1 h 15 min at 12 threads, the fifth and sixth only 4 and 3 minutes each, and
# each removed a quarter of what was left (9,413, then 7,099 violations). What is left is listed
# by the DRC check.
export DETAILED_ROUTE_END_ITERATION = 30
# Antennas are repaired after global routing, with a margin. The flow's repair after detailed
# routing restarts the router on every round, and in route-5 each round ended worse than the last
# (7,099, then 15,003 and about 22,000 violations), so it is skipped.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1

# PATCH ECO
# flow/eco_patch.tcl runs after the cleanup ECO: it splits the long wires that the cleanup ECO's
# route left over the slew limit, takes the diodes off macro outputs near their capacitance limit,
# repairs setup and hold and routes the changed nets alone. With a setup margin of 0.04 ns the
# repair read +0.044 ns on its estimates for the changed nets, and the sign-off -0.0013 ns once they
# were routed (run-20), so the margin is 0.1 ns.
export ECO_PATCH_SETUP_MARGIN = 0.1
export ECO_PATCH_HOLD_MARGIN = 0.04

# CLEANUP ECO
# flow/eco_cleanup.tcl runs after the final ECO: it buffers the long wires that the final ECO's route
# left over the slew limit, repairs setup and hold alone and routes the whole block again. Its margins
# cover the 1.3 ps setup miss of run-15 and the hold that the ring tree's new buffer takes.
export ECO_CLEANUP_SETUP_MARGIN = 0.05
export ECO_CLEANUP_HOLD_MARGIN = 0.05

# FINAL ECO
# flow/eco_final.tcl runs after the routed ECO below: it repairs the routed ECO's result once more on
# its extracted parasitics and routes the nets it changes alone. It uses the routed ECO's wire length
# and margins and HOLD_SLACK_MARGIN. Its nets are few and their wires short, so its setup margin is
# half of the routed ECO's.
export ECO_FINAL_SETUP_MARGIN = 0.05

# ROUTED ECO
# flow/eco.tcl repairs slew, capacitance, setup and hold with parasitics extracted from the routed
# wires, routes the block again on the old guides with new ones for the changed nets, and adds diodes
# where the router's detours broke an antenna rule. It uses HOLD_SLACK_MARGIN and
# DETAILED_ROUTE_END_ITERATION from above. The setup margin covers the difference between the
# placement estimate for the repaired nets and their routed wires, which detour where the estimate
# takes the shortest tree.
export ECO_SETUP_MARGIN = 0.1
# Without a wire length limit repair left nets of up to 3 mm on one driver. Antenna repair then hung
# up to 77 diodes on such a net, and route-8 ended with 1,166 pins over the slew limit at ss, nearly
# all of them diodes. Nets are cut at 1 mm, and slew and capacitance keep a margin for the diodes
# that the antenna rounds still add.
export ECO_MAX_WIRE_LENGTH = 1000
export ECO_SLEW_MARGIN = 30
export ECO_CAP_MARGIN = 20
# The ring tree's nets are split where their sinks span more than these lengths (um) or number more
# than these counts, and ring_clk gets a clock buffer every RING_PORT_PITCH um from its pin.
export RING_LEAF_SPAN = 120
export RING_LEAF_FANOUT = 20
export RING_BRANCH_SPAN = 400
export RING_BRANCH_FANOUT = 8
export RING_PORT_PITCH = 700
