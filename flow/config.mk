FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = dcr
export PLATFORM = sky130hd
export WORK_HOME ?= $(DESIGN_ROOT)/build/flow
export SDC_FILE = $(DESIGN_ROOT)/constraints/dcr_flow.sdc
export FLOW_SDC = $(SDC_FILE)# kept for the hooks after the tree, where the flow unsets SDC_FILE

# SYNTHESIS
# Hierarchical synthesis keeps the lanes' equal pipeline registers apart, and the separator
# gives flattened small modules the same instance paths as kept ones.
export VERILOG_FILES ?= $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FILTER_TAPS 16
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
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
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# CLOCK TREE AND REPAIR
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100
