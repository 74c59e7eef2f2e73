# SHIFT HOLD
# The flow times the functional mode only. In shift, scan_in counts from scan_clk at the pin while
# the first flop of each chain sees the whole core tree, so these paths need several nanoseconds of
# delay that the functional constraints never ask for. They are repaired here under the SCAN_SHIFT
# constraints, after the tree and before global routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
read_sdc $::env(SCAN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 3
report_checks -path_delay min -format end -group_path_count 20

# Only scan_in gets the margin. The other shift paths had their hold repair in the functional
# constraints, and a margin on all of them buffered some 6,000 paths (taps-12 tree).
set_input_delay -clock scan_clk -min -$::env(SCAN_HOLD_MARGIN) [get_ports {scan_in[*]}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
check_placement -verbose

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(RESULTS_DIR)/4_cts.odb
