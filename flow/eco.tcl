# ROUTED DATABASE
# The stage reads the detailed route, repairs what the routed parasitics show and routes only the nets
# whose pins changed. It runs between detailed routing and fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The SPEF comes from flow/eco_extract.tcl. Nets that the repair changes lose their annotation and
# are estimated from their pins.
read_spef $::env(RESULTS_DIR)/5_2_drt.spef

proc report_state {label} {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    foreach corner {slow fast} {
        puts "ECO $label hold at the $corner corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
    puts "ECO $label antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$label.log]"
}

report_state before

# NET SIGNATURES
# A net is routed again when any of its pins is new, resized or moved.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc net_signatures {block} {
    set signatures [dict create]
    foreach net [signal_nets $block] {
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

proc reroute_changed {block before} {
    set changed 0
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {[dict exists $before $name] && [net_signature $net] eq [dict get $before $name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    return $changed
}

set before [net_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Slew, capacitance and wire length first, then setup, then hold at both corners with the flow's margin.
# Cells that were already placed stay where they are, so that only new and resized cells move.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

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

set changed [reroute_changed $block $before]
puts "ECO nets routed again: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# ANTENNAS
# Detours of the router can lengthen a net past the ratio. Each round adds diodes and routes their
# nets, at most three rounds.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_placement
    detailed_route {*}$route_args
}

puts "ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log]"
write_db $::env(RESULTS_DIR)/5_2_route.odb
