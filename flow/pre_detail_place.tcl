# CLOCK KEEP-OUT
# Global placement can leave a few cells on the hard blockages of the keep-out. In route-5 the read
# registers of the northeast SRAM stayed there, 4,475 um from the clock pins. Every core_clk
# register on a hard blockage is moved west to the edge of the staircase at its own height, so that
# the legaliser keeps it inside the clock reach.
set block [ord::get_db_block]
set keep_out {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keep_out [$blockage getBBox]
    }
}
set moved 0
foreach cell [all_registers -clock core_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    set west [$box xMin]
    foreach step $keep_out {
        if {[$box yMin] < [$step yMax] && [$step yMin] < [$box yMax] && [$box xMax] > [$step xMin]} {
            set west [expr {min($west, [$step xMin] - [$box getDX])}]
        }
    }
    if {$west < [$box xMin]} {
        $inst setLocation $west [$box yMin]
        incr moved
    }
}
utl::report "Registers moved out of the clock keep-out: $moved"

# CLOCK REACH
# South of 500 um the keep-out is soft, and timing-driven placement can pull a result register
# there, beside the result pins: run-10 placed u_result/res_data[2] 3,477 um (x plus y) from the
# clock pins against the 3.1 mm reach. Every core_clk register beyond the reach is moved west at its
# own height to 3.0 mm from the nearer sample clock pin.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {3100 * $dbu}]
set target [expr {3000 * $dbu}]
set clock_pins {}
foreach clock {smp_a smp_b} {
    set box [[$block findBTerm $clock] getBBox]
    lappend clock_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pulled 0
foreach cell [all_registers -clock core_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach pin $clock_pins {
        lassign $pin px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $px $py]
        }
    }
    lassign $nearest distance px py
    if {$distance <= $reach || $x <= $px} continue
    set west [expr {max($px, $x - ($distance - $target))}]
    $inst setLocation [expr {$west - [$box getDX] / 2}] [$box yMin]
    incr pulled
}
utl::report "Registers moved back into the clock reach: $pulled"

# The hard blockages of the keep-out only steer global placement away from the northeast.
# Repair puts repeaters next to the northeast SRAM's pins inside it, so from here on the keep-out
# becomes soft, which lets the legaliser place buffers there.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        $blockage setSoft
    }
}

# TIE CELLS
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
