# ROUTED DATABASE
# The stage reads the detailed route, repairs what the routed parasitics show, and routes the block
# again with the repaired netlist. It runs between detailed routing and fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
# The platform's unusable cells stay out of repair: among them the probe cells, whose output pin has
# shapes on met4 and met5 only (run x10 stopped in global routing on one, GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)

# Nothing weaker than buf_4 and clkbuf_4 drives a net that the repair makes. On run-12 its clkbuf_1
# wire repeaters drove about 100 fF each on the new route at 1.4 to 2.1 ns a stage, which the repair
# had judged within the slew limit, and FUNC_90 setup fell to -4.996 ns. With those barred, the
# repair took delay cells as repeaters instead (18 dlymetal6s2s_1), so they stay out until the hold
# repair.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $delay_cells

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The SPEFs come from flow/eco_extract.tcl, with the kit's maximum rules for the slow corner and its
# minimum rules for the fast one, as the sign-off reads them. On run-13n the flow's own rules gave
# -0.05 ns of setup where the sign-off found -0.356 ns. Nets that this stage changes are estimated
# from their placement. Without an estimate the repair read every net it changed as a wire without
# capacitance (EST-0027 on run-13), and the routed result lost 0.7 ns of setup and 0.36 ns of hold
# against the repair's own figures.
proc read_routed_parasitics {} {
    read_spef -corner slow $::env(RESULTS_DIR)/5_2_drt_max.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_2_drt_min.spef
}
estimate_parasitics -placement
read_routed_parasitics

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
# The ring tree and its port net first (flow/ring_clock.tcl), then slew, capacitance and wire
# length, then setup, then hold at both corners with the flow's margin.
# Cells that were already placed stay where they are, so that only new and resized cells move.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The antenna diodes on ring_clk go first. Antenna repair had hung up to 76 of them on that net
# (route-8), and the ring clock step buffers it instead.
set removed_diodes 0
foreach iterm [[$block findNet ring_clk] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy $inst
        incr removed_diodes
    }
}
puts "ECO ring_clk antenna diodes removed: $removed_diodes"

source [file join [file dirname [info script]] ring_clock.tcl]

# The ring tree's nets are edited in the database directly, which the estimator does not follow, and
# the repair then stopped on EST-0104. So the whole block is estimated and annotated again, and the
# edited nets, whose routed wires are gone from their new pins, keep the estimate.
suppress_message STA 1651
estimate_parasitics -placement
read_routed_parasitics
unsuppress_message STA 1651
foreach name [lsort -unique $ring_clock_nets] {
    est::estimate_parasitic_net [get_nets $name]
}
puts "ECO ring tree nets estimated: [llength [lsort -unique $ring_clock_nets]]"
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
unset_dont_use $delay_cells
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

# Once diodes are removed, the router's antenna repair stopped on signal 11 in dbInst::getBBox (run-11,
# and again on run-11's route before the ECO with the 55 ring_clk diodes removed), and with the diodes
# in place renamed first it inserted its own. The renaming is done here, ahead of the ECO's route
# and after the repair, which reads the diodes by their names in the SPEF. Done in the session that
# had routed them, the next route found diodes without access points (DRT-1231, run-12).
set renamed_diodes 0
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_\d+$} [$inst getName]]} {
        $inst rename "GRT_[$inst getName]"
        incr renamed_diodes
    }
}
puts "ECO antenna diodes of global routing renamed: $renamed_diodes"

# ROUTE AGAIN
# An incremental detailed route on the routed database stopped on a pin without access point
# (DRT-1231) after rerouting most of the block in its first pass. So every signal wire is removed,
# the block is routed globally again and the router starts afresh on the new guides. The global
# router no longer follows the repair's edits, since with estimated parasitics the setup repair
# stopped on GRT-0703 (a net whose route missed a pin) inside its incremental mode. Route-8's ECO had
# taken a new global route as well, and repeaters then drove up to three times the load that repair
# had seen, which had read its new nets without wires.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "ECO wires removed: $removed"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router's antenna repair stopped on signal 11 in this session three times in run-10, on the
# detailed wires and on the global route alike, so the detailed route and the antenna rounds run in
# a session of their own (flow/eco_route.tcl), which reads the guides from this database.
write_db $::env(RESULTS_DIR)/5_2_eco.odb
