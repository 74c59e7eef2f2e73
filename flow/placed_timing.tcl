# SLOW CORNER
# Setup only, with ideal clocks and placement parasitics, since the tree is not built yet.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

puts "MODE [file rootname [file tail $::env(TIMING_SDC)]]"
report_wns
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
foreach group {core_clk ring_clk smp_a smp_b scan_clk} {
    if {[llength [get_clocks -quiet $group]]} {
        puts "GROUP $group"
        report_checks -path_delay max -to [get_clocks $group] -format end -group_path_count 3
    }
}
