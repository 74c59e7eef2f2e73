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
# Up to three rounds add diodes where a net still breaks the ratio and route their nets again.
# Once the ECO has removed diodes, the repair stopped on signal 11 in dbInst::getBBox (run-11, and
# again on run-11's route before the ECO with the 55 ring_clk diodes removed). With the diodes in
# place renamed first, it inserted its own, so their ANTENNA_<n> names meet no old one.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "ECO antenna round $round: $violations nets"
    if {$violations == 0} break
    set renamed 0
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_\d+$} [$inst getName]]} {
            $inst rename "ROUND[expr {$round - 1}]_[$inst getName]"
            incr renamed
        }
    }
    puts "ECO antenna round $round: $renamed diodes renamed"
    repair_antennas
    detailed_route {*}$route_args
}
puts "ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log]"
write_db $::env(RESULTS_DIR)/5_2_route.odb
