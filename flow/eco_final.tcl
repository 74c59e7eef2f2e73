# FINAL ECO
# The routed ECO (flow/eco.tcl) repairs with placement estimates for the nets it changes and then
# routes the whole block again, so its own figures move at sign-off: run-14's ECO ended at +0.118 ns
# of setup and the sign-off read -0.322 ns on the routed result, since the new global route had
# taken other paths than the route that the repair had read. This stage repairs once more on the
# extracted parasitics of the routed ECO's result and routes the block again, globally and in full,
# on the same placement. It runs between the routed ECO and the cleanup ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
# The same cells stay out of repair as in the routed ECO, for the reasons given there.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $delay_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The SPEFs come from flow/eco_final_extract.tcl (the kit's maximum rules for the slow corner and
# its minimum rules for the fast one). Nets that this stage changes are estimated from placement.
proc read_final_parasitics {} {
    read_spef -corner slow $::env(RESULTS_DIR)/5_2_eco_route_max.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_2_eco_route_min.spef
}
estimate_parasitics -placement
read_final_parasitics

proc report_state {label} {
    puts "FINAL ECO $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    foreach corner {slow fast} {
        puts "FINAL ECO $label hold at the $corner corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_state before

# What each cell is now, so that only new and resized cells move in the detailed placement.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# SRAM CLOCK PINS
# The tree builder put each SRAM's clock pin into a leaf cluster of flops in the channel above it,
# about 400 um from the pin, which stands at the SRAM's west edge. The router takes those nets around
# the SRAM's pin row, where the channel has least room (649 to 859 um of wire on run-14), and the
# flops on the same net saw up to 206 ps of clock slew at tt against 150 ps, on 36 pins of three
# such nets. Each SRAM clock pin that shares its net gets a copy of the net's driver beside it, on
# the driver's input, so that the flops' net stays short and the long wire to the SRAM has a driver
# of its own.
set edited_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver ""
        set sinks 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {[[[$other getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks < 2 || [$driver findITerm A] eq "NULL"} continue
        set input [[$driver findITerm A] getNet]
        set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_sram"]
        $copy setOrient [$driver getOrient]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $input
        set output [odb::dbNet_create $block "[$net getName]_sram"]
        $output setSigType CLOCK
        [$copy findITerm X] connect $output
        $iterm disconnect
        $iterm connect $output
        lappend edited_nets [$input getName] [$net getName] [$output getName]
    }
}
puts "FINAL ECO SRAM clock pins given a driver of their own: [expr {[llength $edited_nets] / 3}]"

# DETOURS
# A net that the global router takes around an SRAM is longer than the repair's Steiner tree, which
# the repair buffers by, so the repair sees its slew and capacitance but adds no buffer. On run-14,
# u_avg_b0_ref_i/write_done ran 2,494 um for a span of 444 um (west of the southwest SRAM into the
# band 0 channel), and its driver and loads were 1.7 ns over the slew limit at ss. Each net whose
# guides are more than six times its span and over 2,500 um long gets a buffer halfway between its
# driver and the mean of its loads, where the detailed placement finds room. Guides overstate a
# route by their via stacks and their width: on run-14 that net had 3,581 um of guides, and no other
# net over 2,187 um. Run-15's second attempt, at four times and 1,500 um, found 33 nets, nearly all
# of them nets of many loads whose routes are 1.5 to 3.5 times their span, and was stopped. The buffer is made by
# direct database edits, since insert_buffer stopped on signal 11 in this block (dbBlock::makeNewName,
# run-15's first attempt).
set detours 0
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || $loads eq {}} continue
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $loads] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    set guided 0.0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] == 0} continue
        set box [$guide getBox]
        set guided [expr {$guided + max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
    }
    if {$guided < 2500 || $guided < 6 * $span} continue
    set x [expr {round(([lindex $xs 0] + [tcl::mathop::+ {*}[lrange $xs 1 end]] / double([llength $loads])) / 2.0)}]
    set y [expr {round(([lindex $ys 0] + [tcl::mathop::+ {*}[lrange $ys 1 end]] / double([llength $loads])) / 2.0)}]
    set buffer [odb::dbInst_create $block $buffer_master "detour_buffer_$detours"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "detour_buffer_${detours}_out"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend edited_nets [$net getName] [$output getName]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "FINAL ECO detour: %s, %.0f um of guides for a span of %.0f um, buffer at (%.0f, %.0f)" \
        [$net getName] $guided $span [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr detours
}
puts "FINAL ECO detoured nets buffered: $detours"

# The direct database edits above are not followed by the estimator (EST-0104 in the routed ECO), so the
# block is estimated and annotated again, and the edited nets keep the estimate.
suppress_message STA 1651
estimate_parasitics -placement
read_final_parasitics
unsuppress_message STA 1651
foreach name [lsort -unique $edited_nets] {
    est::estimate_parasitic_net [get_nets $name]
}

# REPAIR
repair_design -max_wire_length $::env(ECO_MAX_WIRE_LENGTH) -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_FINAL_SETUP_MARGIN) -repair_tns 100
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
report_state repaired

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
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
# routed ECO. On run-20 the setup repair stopped inside the global router's incremental mode on a net
# whose route missed a pin (GRT-0703), which the routed ECO had met before. A trial of this stage on
# run-14's route (run-15 record) routed only the changed nets and kept the other wires: the router
# stopped twice on a pin without access point (DRT-1231) and, once that net's wire was removed too,
# ended with 3,708 violations that 30 iterations did not clear.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "FINAL ECO wires removed: $removed"
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_final_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/5_2_final_eco_drt.odb

# ANTENNAS
# As in the routed ECO: up to four rounds, 20% below the ratio limit.
for {set round 1} {$round <= 4} {incr round} {
    set violations [check_antennas]
    puts "FINAL ECO antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
}
puts "FINAL ECO after: antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/final_eco_antennas_after.log]"
write_db $::env(RESULTS_DIR)/5_2_route.odb
