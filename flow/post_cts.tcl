# BRANCH BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the tree's mean arrival, so the SDC is read again now that the tree
# is built, before the timing repair that the flow's own step skips.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# REPAIR
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing_helper
detailed_placement
check_placement -verbose

# TIMING AFTER REPAIR
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
