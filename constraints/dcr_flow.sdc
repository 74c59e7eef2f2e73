# FUNCTIONAL MODE
# The flow reads a copy of this file from its results, so the mode file is found through FLOW_SDC.
source [file join [file dirname $::env(FLOW_SDC)] dcr_func_90.sdc]

# SCAN
# The flow times one mode, so scan_en is left free there and the shift paths are timed with core_clk,
# which gets them hold repair. The scan ports are held to 40% of the core period for the same reason.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 4.444 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 4.444 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]

# scan_en is static within each mode. It is bounded to one core period so that it settles across the
# block a cycle before the shift starts, and it carries no hold requirement.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
