# ROUTE AGAIN
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# The routed result is kept before the antenna rounds: on run-11 the router's antenna repair stopped
# on signal 11 (dbInst::getBBox in setDiodeLoc) after a clean detailed route, and the route was lost.
write_db $::env(RESULTS_DIR)/5_2_eco_drt.odb

# ANTENNAS
# Up to four rounds add diodes where a net still breaks the ratio and route their nets again. The
# repair aims 20% below the ratio limit, since on run-13 three rounds without a margin went from
# 256 nets to 32, 5 and 2, where the new detours broke the rule again.
for {set round 1} {$round <= 4} {incr round} {
    set violations [check_antennas]
    puts "ECO antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
}
puts "ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log]"
write_db $::env(RESULTS_DIR)/5_2_route.odb
