# CLEANUP ECO
# The final ECO routes the whole block again, so what its repair mends on one route can come back on
# the next: on run-15 two u_corr0 repeater nets (884 um apart, routed 1,756 um on met1 and met2),
# one ring tree branch (1,857 um to its farthest buffer) and two SRAM read data nets (212 um of wire
# for a 21 um span) were over their slew or capacitance limits at sign-off, and the router left six
# violations at the southwest SRAM's northwest corner. This stage changes those nets alone and keeps
# every other wire. It runs between the final ECO and fill, and writes the 5_2_route.odb that fill
# reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_final_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
# The same cells stay out of repair as in the routed ECO, for the reasons given there.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $delay_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The SPEFs come from flow/eco_cleanup_extract.tcl, with the kit's maximum rules for the slow corner
# and its minimum rules for the fast one. Nets that this stage changes are estimated from placement.
proc read_cleanup_parasitics {} {
    read_spef -corner slow $::env(RESULTS_DIR)/5_2_final_route_max.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_2_final_route_min.spef
}
estimate_parasitics -placement
read_cleanup_parasitics

proc report_state {label} {
    puts "CLEANUP ECO $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    foreach corner {slow fast} {
        puts "CLEANUP ECO $label hold at the $corner corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_state before

# VIOLATIONS ON THE ROUTE
# Pins over their slew or capacitance limit on the extracted route, read from the check report.
# A line that the pattern does not read stops the stage. Slew is read 5% below the constraints'
# limit, since the sign-off's extraction read a ring tree buffer at 1.003 ns on run-15, where the
# flow's own read it within the limit.
set channel [open $::env(RESULTS_DIR)/5_1_grt.sdc]
if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} [read $channel] -> slew_limit]} {
    error "CLEANUP ECO: no slew limit on the design in 5_1_grt.sdc"
}
close $channel
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -format end
set check_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_pins {}
set cap_pins {}
set section ""
foreach line [split $check_report \n] {
    set line [string trim $line]
    if {$line eq "max slew"} {
        set section slew
    } elseif {$line eq "max capacitance"} {
        set section cap
    } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        lappend ${section}_pins $pin
    } elseif {[string match *VIOLATED* $line]} {
        error "CLEANUP ECO: unread check line: $line"
    }
}
puts "CLEANUP ECO route violations read: [llength $slew_pins] slew pins, [llength $cap_pins] capacitance pins"

# Nets named in the final ECO's last route violations, and the areas of those violations.
set drc_report $::env(REPORTS_DIR)/5_final_eco_drc.rpt
set channel [open $drc_report]
set drc_nets {}
set drc_boxes {}
foreach line [split [read $channel] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet [string map {\\/ /} $name]]
        if {$net eq "NULL"} {
            error "CLEANUP ECO: net $name of $drc_report not found"
        }
        lappend drc_nets $net
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend drc_boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
}
close $channel
set drc_nets [lsort -unique $drc_nets]
puts "CLEANUP ECO nets in the final ECO's route violations: [llength $drc_nets] in [llength $drc_boxes] violations"

# What each cell is now and which pins each net has, so that only new and resized cells move and
# only changed nets lose their wires.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {$iterm getId}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getId] [net_pins $net]
}

global_route -start_incremental

# LONG WIRES
# A load over the slew limit that lies more than LONG_WIRE um from its driver gets a buffer halfway
# between them, and that load moves to the buffer with the diodes beside it. The repair below does
# not split such a net, since it buffers by a placement estimate that reads it within the limit.
set long_wire 300
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set edited 0
set long_loads [dict create]
proc pin_iterm {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "CLEANUP ECO: pin $name not found"
    }
    sta::sta_to_db_pin $pin
}
foreach name $slew_pins {
    set iterm [pin_iterm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    dict lappend long_loads [[$iterm getNet] getId] $iterm
}
dict for {id loads} $long_loads {
    set net [odb::dbNet_getNet $block $id]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $long_wire * $dbu} {
            lappend far $iterm
        }
    }
    if {$far eq {}} continue

    # The diodes within 10 um of a far load go with it.
    set moved $far
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
        lassign [$iterm getAvgXY] found x y
        foreach load $far {
            lassign [$load getAvgXY] found load_x load_y
            if {abs($x - $load_x) + abs($y - $load_y) < 10 * $dbu} {
                lappend moved $iterm
                break
            }
        }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {round(($driver_x + $sum_x / double([llength $far])) / 2.0)}]
    set y [expr {round(($driver_y + $sum_y / double([llength $far])) / 2.0)}]

    # A point inside an SRAM moves out by its nearest edge, 20 um past the halo. Legalised from inside,
    # the buffers of a first attempt landed on the SRAM's pin edge, in the row that has least room.
    foreach macro $macro_boxes {
        lassign $macro x1 y1 x2 y2
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set clearance [expr {round(20 * $dbu)}]
        set steps {}
        foreach {distance out_x out_y} [list [expr {$x - $x1}] [expr {$x1 - $clearance}] $y \
            [expr {$x2 - $x}] [expr {$x2 + $clearance}] $y [expr {$y - $y1}] $x [expr {$y1 - $clearance}] \
            [expr {$y2 - $y}] $x [expr {$y2 + $clearance}]] {
            if {$out_x > [$core xMin] && $out_x < [$core xMax] && $out_y > [$core yMin] && $out_y < [$core yMax]} {
                lappend steps [list $distance $out_x $out_y]
            }
        }
        lassign [lindex [lsort -real -index 0 $steps] 0] -> x y
    }
    set master [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "cleanup_buffer_$edited"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "cleanup_buffer_${edited}_out"]
    $output setSigType [$net getSigType]
    foreach iterm [lsort -unique $moved] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts [format "CLEANUP ECO long wire: %s, %d loads %.0f um from the driver, %s at (%.0f, %.0f)" \
        [$net getName] [llength $far] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) * 2.0 / $dbu}] \
        $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr edited
}
puts "CLEANUP ECO long wires buffered: $edited"

# The direct database edits above are not followed by the estimator, so the block is estimated and
# annotated again.
suppress_message STA 1651
estimate_parasitics -placement
read_cleanup_parasitics
unsuppress_message STA 1651
foreach net [$block getNets] {
    if {![dict exists $pins_before [$net getId]] || [dict get $pins_before [$net getId]] ne [net_pins $net]} {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

# REPAIR
# Setup and hold only, with small margins. Every cell that this stage adds or resizes lands on the
# kept wires, and the router must clear what it shorts: on a first attempt at run-16, 56 resized cells
# and 55 buffers from a slew, capacitance and hold repair with the routed ECO's margins left 2,541
# violations that did not clear.
repair_timing -setup -setup_margin $::env(ECO_CLEANUP_SETUP_MARGIN) -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_CLEANUP_HOLD_MARGIN) -repair_tns 100
report_state repaired

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The global router routes again the nets that the repair changed. The nets of the route violations
# and of the capacitance misses keep their pins, so each is marked changed by taking one pin off and
# on again.
set reroute {}
foreach name $cap_pins {
    set iterm [pin_iterm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend reroute [$iterm getNet]
    }
}
foreach net [lsort -unique [concat $reroute $drc_nets]] {
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)

# Every net whose pins changed, or whose cells moved or changed, or that is marked above, loses
# its wire; the others keep theirs.
set changed [lsort -unique [concat $reroute $drc_nets]]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins_before [$net getId]] || [dict get $pins_before [$net getId]] ne [net_pins $net]} {
        lappend changed $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
            lappend changed $net
            break
        }
    }
}
# Every net whose guides pass within 20 um of a route violation of the final ECO loses its wire too,
# so that the router routes that area afresh. With the kept wires around them, the rerouted nets of a
# first attempt still crossed there at 185 violations after twelve iterations.
set reach [expr {round(20 * $dbu)}]
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set near 0
        foreach area $drc_boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach && [$box yMin] < $y2 + $reach && [$box yMax] > $y1 - $reach} {
                set near 1
                break
            }
        }
        if {$near} {
            lappend changed $net
            incr crossing
            break
        }
    }
}
puts "CLEANUP ECO nets near the final ECO's route violations: $crossing"

set removed 0
foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "CLEANUP ECO wires removed: $removed"

# The router can stop on a pin without access point on a net that kept its wire (DRT-1231, seen in
# run-15's trials). That net loses its wire too, and the route starts again.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_cleanup_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
proc route_changed_nets {} {
    global block route_args
    for {set attempt 1} {$attempt <= 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$pins eq {}} {
            error $message
        }
        set nets {}
        foreach {-> pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            puts "CLEANUP ECO route attempt $attempt: $pin has no access point on [$net getName]"
            lappend nets $net
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] eq "NULL"} {
                error "CLEANUP ECO: [$net getName] has a pin without access point and no wire"
            }
            odb::dbWire_destroy [$net getWire]
        }
    }
    error "CLEANUP ECO: the route stopped on pin access five times"
}
route_changed_nets

# ANTENNAS
# As in the routed ECO: up to four rounds, 20% below the ratio limit.
for {set round 1} {$round <= 4} {incr round} {
    set violations [check_antennas]
    puts "CLEANUP ECO antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -ratio_margin 20
    route_changed_nets
}
puts "CLEANUP ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/cleanup_eco_antennas_after.log]"
write_db $::env(RESULTS_DIR)/5_2_route.odb
