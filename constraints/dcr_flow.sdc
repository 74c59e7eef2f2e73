# FUNCTIONAL MODE
# The flow reads a copy of this file from its results, so the mode file is found through FLOW_SDC.
source [file join [file dirname $::env(FLOW_SDC)] dcr_func_90.sdc]

# SCAN
# The flow times one mode, so scan_en is left free there and the shift paths are timed with core_clk,
# which gets them hold repair. The functional constraints give the scan ports 10% of the period.
unset_case_analysis [get_ports scan_en]

# scan_en is static within each mode. It is bounded to one core period so that it settles across the
# block a cycle before the shift starts, and it carries no hold requirement.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
