# PATCH ECO
# Each ECO that routes the whole block again leaves a few misses of its own, since every full route
# moves the marginal nets. On run-20 the cleanup ECO's route left the ring tree's first-level net at
# 1.87 ns of slew (its loads spread over 2 mm of the west half), a decimator output net at 1.08 ns, an
# SRAM output 0.01 fF over its capacitance limit and one path 6 ps short of setup. This stage mends
# such misses on the cleanup ECO's route and routes only the nets that it changes, among the kept
# wires. It runs between the cleanup ECO and fill, and writes the 5_2_route.odb that fill reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_cleanup_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
# The same cells stay out of repair as in the routed ECO, for the reasons given there.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $delay_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The SPEFs come from flow/eco_patch_extract.tcl, with the kit's maximum rules for the slow corner
# and its minimum rules for the fast one. Nets that this stage changes are estimated from placement,
# which also keeps the repair below from asking the global router for routes in mid-edit.
proc read_patch_parasitics {} {
    read_spef -corner slow $::env(RESULTS_DIR)/5_2_cleanup_route_max.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_2_cleanup_route_min.spef
}
estimate_parasitics -placement
read_patch_parasitics

proc report_state {label} {
    puts "PATCH ECO $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    foreach corner {slow fast} {
        puts "PATCH ECO $label hold at the $corner corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_state before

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
proc is_diode {iterm} {
    expr {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"}
}
proc distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# MACRO OUTPUTS NEAR THEIR CAPACITANCE LIMIT
# The SRAM's LEF gives its outputs no diffusion area, so the global router's antenna repair puts
# diodes on read data nets that the SRAM's own drivers protect, and each diode adds 0.98 fF to a pin
# whose limit of 27.56 fF the wire nearly fills (run-20: 27.57 fF at sign-off). A macro output net
# within 0.5% of its view's limit loses its diodes, and is routed again on the guides that it has.
# The antenna rounds below judge the routed net without them. At 3% the first attempt also took a
# diode that the routed ECO's antenna round had put on a read data net.
set cap_limits [dict create]
foreach lib $::env(ADDITIONAL_LIBS) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    foreach {-> bus limit} [regexp -all -inline {bus\s*\((\w+)\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.eE-]+)} $text] {
        dict set cap_limits $bus $limit
    }
}
set slow_scene [sta::find_scene slow]
if {$slow_scene eq "NULL"} {
    error "PATCH ECO: no slow scene"
}
set diodes_removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        regexp {^(\w+)} [[$iterm getMTerm] getName] -> bus
        if {![dict exists $cap_limits $bus]} continue
        set limit [expr {[dict get $cap_limits $bus] * 1e-12}]
        set net [$iterm getNet]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set capacitance [[get_nets -of_objects $pin] capacitance $slow_scene max]
        if {$capacitance < 0.995 * $limit} continue
        foreach load [$net getITerms] {
            if {[is_diode $load]} {
                set diode [$load getInst]
                puts [format "PATCH ECO diode removed: %s from %s (%.2f fF against %.2f fF)" \
                    [$diode getName] [$net getName] [expr {$capacitance * 1e15}] [expr {$limit * 1e15}]]
                odb::dbInst_destroy $diode
                incr diodes_removed
            }
        }
    }
}
puts "PATCH ECO diodes removed: $diodes_removed"

# The global router follows every edit from here on, so that only the changed nets get new routes.
# Cells are not removed inside it: its antenna repair later read a removed cell and stopped on
# signal 11 (run-20's first attempt), so the diodes go above and the repair keeps every buffer.
global_route -start_incremental

# SLEW ON THE ROUTE
# Pins over 95% of the slew limit on the extracted route, read from the check report as in the
# cleanup ECO. A line that the pattern does not read stops the stage.
set channel [open $::env(RESULTS_DIR)/5_1_grt.sdc]
if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} [read $channel] -> slew_limit]} {
    error "PATCH ECO: no slew limit on the design in 5_1_grt.sdc"
}
close $channel
set_max_transition [expr {0.95 * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -format end
set check_report [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set slew_pins {}
foreach line [split $check_report \n] {
    set line [string trim $line]
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        lappend slew_pins $pin
    } elseif {[string match *VIOLATED* $line]} {
        error "PATCH ECO: unread check line: $line"
    }
}
puts "PATCH ECO slew pins read: [llength $slew_pins]"

# LONG WIRES BY CLUSTER
# The cleanup ECO gives all far loads of a net one buffer between the driver and their mean. Where
# the far loads lie apart, as the ring tree's branch copies do, that buffer drives the same long
# star. Here the far loads (over LONG_WIRE um from the driver) are grouped into clusters of CLUSTER
# um, and each cluster gets a buffer halfway between the driver and its mean. Every diode of the net
# goes with the nearest of the driver and the clusters' loads, so that no diode keeps a long wire on
# the driver.
set long_wire 300
set cluster_span 500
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
proc outside_macros {x y} {
    global macro_boxes core dbu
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
    list $x $y
}
set slew_nets {}
foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    lappend slew_nets [[$iterm getNet] getId]
}
set edited 0
foreach id [lsort -unique -integer $slew_nets] {
    set net [odb::dbNet_getNet $block $id]
    set driver ""
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_diode $iterm]} {
            lappend diodes $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} continue
    set clusters {}
    foreach iterm $loads {
        if {[distance $iterm $driver] <= $long_wire * $dbu} continue
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            set members [lindex $clusters $index]
            if {[distance $iterm [lindex $members 0]] <= $cluster_span * $dbu} {
                lset clusters $index [concat $members [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend clusters [list $iterm]
        }
    }
    if {$clusters eq {}} continue

    set moved [lmap members $clusters {set members}]
    foreach diode $diodes {
        set best [distance $diode $driver]
        set best_index -1
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            foreach load [lindex $clusters $index] {
                if {[distance $diode $load] < $best} {
                    set best [distance $diode $load]
                    set best_index $index
                }
            }
        }
        if {$best_index >= 0} {
            lset moved $best_index [concat [lindex $moved $best_index] [list $diode]]
        }
    }

    lassign [$driver getAvgXY] found driver_x driver_y
    set master [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        set members [lindex $clusters $index]
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {round(($driver_x + $sum_x / double([llength $members])) / 2.0)}]
        set y [expr {round(($driver_y + $sum_y / double([llength $members])) / 2.0)}]
        lassign [outside_macros $x $y] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "patch_buffer_$edited"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "patch_buffer_${edited}_out"]
        $output setSigType [$net getSigType]
        foreach iterm [lindex $moved $index] {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        puts [format "PATCH ECO long wire: %s, cluster of %d loads, %s at (%.0f, %.0f)" \
            [$net getName] [llength $members] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr edited
    }
}
puts "PATCH ECO long-wire buffers: $edited"

# The direct database edits above are not followed by the estimator, so the block is estimated and
# annotated again.
suppress_message STA 1651
estimate_parasitics -placement
read_patch_parasitics
unsuppress_message STA 1651
foreach net [$block getNets] {
    if {![dict exists $pins_before [$net getId]] || [dict get $pins_before [$net getId]] ne [net_pins $net]} {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

# REPAIR
# Setup is repaired by sizing alone. On run-20 the repair with buffers and clones split the
# configuration's load enable tree on placement estimates, which read +0.16 ns, and the routed tree
# gave -0.03 ns at sign-off. Sizing leaves the routed wires where they are.
repair_timing -setup -setup_margin $::env(ECO_PATCH_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_PATCH_HOLD_MARGIN) -repair_tns 100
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

# ROUTE THE CHANGED NETS
# A net loses its wire when its pins changed or one of its cells moved or changed master. The global
# router then routes those nets alone, and the detailed router routes them among the kept wires.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
        lappend changed_cells $inst
    }
}
set changed_nets [dict create]
foreach net [$block getNets] {
    if {![dict exists $pins_before [$net getId]] || [dict get $pins_before [$net getId]] ne [net_pins $net]} {
        dict set changed_nets [$net getId] $net
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getId] $net
        }
    }
}
dict for {id net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "PATCH ECO changed cells [llength $changed_cells], nets without wires [dict size $changed_nets]"
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_patch_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "PATCH ECO route: $violations violations"

# ANTENNAS
# Up to three rounds, 20% below the ratio limit, each routing the new diodes' nets among the kept
# wires.
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas]
    puts "PATCH ECO antenna round $round: $antenna_nets nets"
    if {$antenna_nets == 0} break
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
    set violations [detailed_route_num_drvs]
    puts "PATCH ECO antenna round $round route: $violations violations"
}
puts "PATCH ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/patch_eco_antennas_after.log], route violations $violations"
if {$violations > 0} {
    error "PATCH ECO: $violations route violations left"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
