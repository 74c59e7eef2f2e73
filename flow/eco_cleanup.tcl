# CLEANUP ECO
# The final ECO routes the whole block again, so what its repair mends on one route can come back on
# the next: on run-15 two u_corr0 repeater nets (884 um apart, routed 1,756 um on met1 and met2),
# one ring tree branch (1,857 um to its farthest buffer) and two SRAM read data nets (212 um of wire
# for a 21 um span) were over their slew or capacitance limits at sign-off. Its full route was clean,
# and its antenna rounds, which route the new diodes' nets among the kept wires, left six violations
# at the southwest SRAM's northwest corner. This stage buffers the long wires, repairs setup and hold,
# and routes the whole block again on a new global route, with the antenna diodes of the final ECO
# in place. It runs between the final ECO and the patch ECO, and writes 5_2_route.odb, which the
# Makefile keeps as 5_2_cleanup_route.odb.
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

# RESULT READY
# The receiver launches res_ready on core_clk_out, which reaches its pin 0.23 ns (ff) to 0.65 ns (ss)
# before core_clk reaches the port registers. Against core_clk_out res_ready had 23 ps of hold at ff
# on run-20's detailed route, and missed by 25 ps on its clock tree estimate, while setup has more
# than 1 ns at ss. A buf_2 between its input buffer and the loads added about 0.17 ns of hold at ff
# and took 0.57 ns of setup at ss on that estimate.
set ready_inputs {}
foreach iterm [[[$block findBTerm res_ready] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
        lappend ready_inputs [$iterm getInst]
    }
}
if {[llength $ready_inputs] != 1} {
    error "CLEANUP ECO: res_ready reaches [llength $ready_inputs] cells, expected its input buffer alone"
}
set ready_buffer [lindex $ready_inputs 0]
set ready_net [[$ready_buffer findITerm X] getNet]
set ready_delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] result_ready_delay]
lassign [[$ready_buffer findITerm X] getAvgXY] found x y
$ready_delay setLocation $x $y
$ready_delay setPlacementStatus PLACED
set ready_delayed [odb::dbNet_create $block result_ready_delayed]
foreach iterm [$ready_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $ready_delayed
    }
}
[$ready_delay findITerm A] connect $ready_net
[$ready_delay findITerm X] connect $ready_delayed
puts "CLEANUP ECO res_ready: sky130_fd_sc_hd__buf_2 after [$ready_buffer getName]"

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

# ROUTE AGAIN
# Every signal wire is removed, and the block is routed globally and then in full again, as in the
# routed and final ECOs, whose repair had stopped inside the global router's incremental mode
# (GRT-0703). Routing the changed nets alone among the kept wires did not converge at the southwest
# SRAM's northwest corner (run-16: 185 to 2,541 violations left), where the final ECO's full route
# had reached zero.
proc remove_wires {} {
    global block
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "CLEANUP ECO wires removed: $removed"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_cleanup_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
remove_wires
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_cleanup_eco.rpt
detailed_route {*}$route_args
puts "CLEANUP ECO full route: [detailed_route_num_drvs] violations"

# ANTENNAS
# Up to three rounds, 20% below the ratio limit. A round first routes the new diodes' nets among the
# kept wires, and routes the block in full again where that leaves a violation.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "CLEANUP ECO antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
    puts "CLEANUP ECO antenna round $round route: [detailed_route_num_drvs] violations"
    if {[detailed_route_num_drvs] > 0} {
        remove_wires
        detailed_route {*}$route_args
        puts "CLEANUP ECO antenna round $round full route: [detailed_route_num_drvs] violations"
    }
}
puts "CLEANUP ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/cleanup_eco_antennas_after.log]"
write_db $::env(RESULTS_DIR)/5_2_route.odb
