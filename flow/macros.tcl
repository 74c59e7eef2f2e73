# MACRO COLUMN
# The eight averager SRAMs stand in two columns of four rows west of the middle. Row r holds band
# r/2, reference in the even rows and measurement in the odd ones, I to the west and Q to the east.
# Rows alternate MX and R0 from the south, so rows 1 and 2, and rows 3 and 4, face each other with
# their port-0 pins across a channel that holds their band's averagers and correlator.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_avg_b([01])_(ref|meas)_([iq])/u_sram/u_macro$} $name -> band channel rail]} {
        utl::error FLW 900 "Macro $name has no place in the column."
    }
    set row [expr {2 * $band + ($channel eq "meas")}]
    set column [expr {$rail eq "q"}]
    dict set macros $row $column $inst
}
if {[dict size $macros] != 4 || [llength [concat {*}[dict values $macros]]] != 16} {
    utl::error FLW 901 "Expected eight averager macros, found [expr {[llength [concat {*}[dict values $macros]]] / 2}]."
}
set master [[dict get $macros 0 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# COLUMN POSITION
# The west part of the core holds the capture, clock mux, framer, NCOs and extractors. The gap between
# the two macros of a row leaves room for the left-edge pins of the east macro.
set site_width 0.46
# The west strip takes 17% of the core width. At 13% the front end filled it, the ring,
# configuration and framer were placed east of the column, and their nets overflowed the band 0
# channel in global routing (route-2).
set west_width [expr {round(0.17 * $core_width / $site_width) * $site_width}]
set gap [expr {140 * $site_width}]
set column_x [list [expr {$core_x + $west_width}] [expr {$core_x + $west_width + $macro_width + $gap}]]

# ROW POSITIONS
# The height left over by the four rows is shared out from the south: a strip for the clock trunk and
# for the few nets between west and east, the band 0 channel, the narrow back-to-back channel, the
# band 1 channel, and a strip along the north edge. The band channels get most of it, because each
# holds its correlator and four averagers and every one of their horizontal wires. The band 0
# channel gets the larger share, because the ring, configuration and framer are placed there too
# and detailed routing could not clear it at 0.38 (route-4). The south strip takes 0.06 (29 um),
# which is above the 20 um from which the trunk runs its lines along an edge strip. At 0.09, with the
# macro rows 14 um further north, global routing overflowed in the band 0 channel (run-9).
set spare [expr {$core_height - 4 * $macro_height}]
set shares {0.06 0.46 0.09 0.33}
set orientations {MX R0 MX R0}

# Each top edge is put 0.8 um above a multiple of 6.9 um, where the router reaches the macro pins
# without overflow.
set pitch 6.9
set offset 0.8
set bottom $core_y
set rows {}
foreach share $shares {
    set bottom [expr {$bottom + $share * $spare}]
    set top [expr {round(($bottom + $macro_height - $offset) / $pitch) * $pitch + $offset}]
    set bottom [expr {$top - $macro_height}]
    lappend rows $bottom
    set bottom $top
}
set north [expr {$core_y + $core_height - $bottom}]
if {$north < 14.0} {
    utl::error FLW 902 [format "The north strip is %.2f um, below the 14 um that a row of taps needs." $north]
}

# place_macro moves each macro onto its pin grid, which left the mirrored rows' top edges 1.4 um above
# a multiple (run-16). Each macro is therefore placed from five requests 0.34 um apart and kept at
# the one whose top edge lands nearest the wanted height.
dict for {row columns} $macros {
    dict for {column inst} $columns {
        set x [lindex $column_x $column]
        set y [lindex $rows $row]
        set orientation [lindex $orientations $row]
        set wanted [expr {$y + $macro_height}]
        set best_miss 1e9
        foreach shift {-0.68 -0.34 0.0 0.34 0.68} {
            $inst setPlacementStatus UNPLACED
            place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $shift}]] -orientation $orientation
            set miss [expr {abs(double([[$inst getBBox] yMax]) / $dbu - $wanted)}]
            if {$miss < $best_miss} {
                set best_miss $miss
                set best_shift $shift
            }
        }
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $best_shift}]] -orientation $orientation
        set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
        utl::report [format "Macro %s at %.3f %.3f %s, top edge %.3f (%.3f above a multiple of %.1f)" [$inst getName] \
            [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] $orientation \
            $top [expr {$top - floor($top / $pitch) * $pitch}] $pitch]
    }
}

# LEGALITY
set placed [concat {*}[lmap columns [dict values $macros] { dict values $columns }]]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 903 "Macro [$inst getName] lies outside the core."
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 904 "Macros [$inst getName] and [$other getName] overlap."
        }
    }
}

# SOFT BLOCKAGES
# Logic is kept out of the back-to-back channel, the gaps between the two macros of each row, the
# strip north of the column and the south strip beneath it, so that they stay free for routing and
# for the clock trunk. The band channels take their averagers and correlator.
proc add_blockage {x1 y1 x2 y2 {soft 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$soft} {
        $blockage setSoft
    }
}

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set column_west [expr {[lindex $column_x 0] - $halo}]
set column_east [expr {[lindex $column_x 1] + $macro_width + $halo}]
set gap_west [expr {[lindex $column_x 0] + $macro_width}]
set gap_east [lindex $column_x 1]
add_blockage $column_west [expr {[lindex $rows 1] + $macro_height}] $column_east [lindex $rows 2]
add_blockage $column_west [expr {[lindex $rows 3] + $macro_height}] $column_east [expr {$core_y + $core_height}]
add_blockage $column_west $core_y $column_east [expr {[lindex $rows 0] - $halo}]
foreach bottom $rows {
    add_blockage $gap_west $bottom $gap_east [expr {$bottom + $macro_height}]
}

# CLOCK REACH
# No core_clk sink may lie further than 3.1 mm (x plus y) from the clock pins at the south end of the
# west edge. A staircase of blockages keeps logic out of the northeast beyond 2.9 mm from the core's
# southwest corner, which leaves some margin for legalisation. North of 500 um the blockages are hard,
# because the placer would otherwise pull the read registers of the northeast SRAM to its pins. South
# of it, beside the result pins, they stay soft so that the wires to the pins can still be buffered.
set reach 2900.0
set step 100.0
for {set y $core_y} {$y < $core_y + $core_height} {set y [expr {$y + $step}]} {
    set top [expr {min($y + $step, $core_y + $core_height)}]
    set x [expr {$core_x + $reach - ($top - $core_y)}]
    if {$x < $core_x + $core_width} {
        add_blockage [expr {max($x, $core_x)}] $y [expr {$core_x + $core_width}] $top [expr {$y < $core_y + 500.0}]
    }
}

