# SHIFT HOLD
# The flow times the functional mode only, where scan_clk does not reach the trees. Shift paths are
# repaired here under the SCAN_SHIFT constraints, after the tree and before global routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
read_sdc $::env(SCAN_SDC)
# The platform's unusable cells stay out of repair: among them the probe cells, whose output pin has
# shapes on met4 and met5 only (run x10 stopped in global routing on one, GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 3
report_checks -path_delay min -format end -group_path_count 20

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement -verbose

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(RESULTS_DIR)/4_cts.odb
