# ROUTED DATABASE
# The stage reads the detailed route, repairs what the routed parasitics show, and routes the block
# again with the repaired netlist. It runs between detailed routing and fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The SPEF comes from flow/eco_extract.tcl. Nets that the repair changes lose their annotation and
# are estimated from their pins.
read_spef $::env(RESULTS_DIR)/5_2_drt.spef

proc report_state {label} {
    puts "ECO $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    foreach corner {slow fast} {
        puts "ECO $label hold at the $corner corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

report_state before
puts "ECO before: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_before.log]"

# REPAIR
# Slew, capacitance and wire length first, then setup, then hold at both corners with the flow's
# margin. Cells that were already placed stay where they are, so that only new and resized cells move.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
report_state repaired

set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE AGAIN
# An incremental detailed route on the routed database stopped on a pin without access point
# (DRT-1231) after rerouting most of the block in its first pass, so every signal wire is removed
# and the block is routed again from a new global route, as the flow's own stages do.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "ECO wires removed: $removed"

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# ANTENNAS
# Detours of the router can lengthen a net past the ratio. One round adds diodes where they are
# still needed and routes their nets, in the same session.
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route {*}$route_args
}
puts "ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log]"
write_db $::env(RESULTS_DIR)/5_2_route.odb
