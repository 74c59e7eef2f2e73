set failures 0
set checks 0

proc result {name passed text} {
    global failures checks
    incr checks
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc stop {text} {
    puts "FAIL inputs: $text"
    exit 1
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# INPUTS
foreach name {FLOORPLAN_DB FLOORPLAN_DETAIL_DB FLOORPLAN_CONFIG FLOORPLAN_SDC SLOW_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set (FLOORPLAN_DB, FLOORPLAN_DETAIL_DB, FLOORPLAN_CONFIG, FLOORPLAN_SDC and SLOW_LIB_FILES are read)"
    }
}
foreach path [concat $::env(FLOORPLAN_DB) $::env(FLOORPLAN_DETAIL_DB) $::env(FLOORPLAN_CONFIG) $::env(FLOORPLAN_SDC) \
    $::env(SLOW_LIB_FILES)] {
    if {![file readable $path]} {
        stop "$path cannot be read"
    }
}
if {[catch {
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(FLOORPLAN_DB)
    read_sdc $::env(FLOORPLAN_SDC)
} message]} {
    stop $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(FLOORPLAN_DB) holds no design"
}

set settings {}
set channel [open $::env(FLOORPLAN_CONFIG) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT MACRO_PLACE_HALO} {
    if {![dict exists $settings $name]} {
        stop "$::env(FLOORPLAN_CONFIG) sets no $name"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) <= 0.02}] [format "die %.1f x %.1f um, width to height %.3f (1.5 +- 0.02)" \
    [microns [$die dx]] [microns [$die dy]] $ratio]

# UTILIZATION
set cell_area 0.0
set tap_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller] || [regexp {__(fill|decap)_} [$master getName]]} {
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
result utilization [expr {$utilization >= $target - 1.0 && $utilization <= $target + 2.0}] \
    [format "cells and macros %.1f%% of the core (%s%%, -1 to +2 points), %.1f%% with taps" \
    $utilization $target [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]

# MACRO COLUMN
set placed {}
set orientation_faults {}
set name_faults {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    if {![regexp {^u_avg_b([01])_(ref|meas)_([iq])/u_sram/u_macro$} $name -> band channel rail]} {
        lappend name_faults $name
        continue
    }
    set row [expr {2 * $band + ($channel eq "meas")}]
    set expected [lindex {MX R0 MX R0} $row]
    if {[$inst getOrient] ne $expected} {
        lappend orientation_faults "$name [$inst getOrient] (planned $expected)"
    }
    dict set placed $row [expr {$rail eq "q"}] [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [$inst getPlacementStatus]]
}
result macros [expr {[llength $macros] == 8 && ![llength $name_faults] && [dict size $placed] == 4}] \
    "[llength $macros] macros, unplanned: [expr {[llength $name_faults] ? $name_faults : {none}}]"
result orientation [expr {![llength $orientation_faults]}] \
    "rows MX R0 MX R0 from the south[expr {[llength $orientation_faults] ? ", wrong: $orientation_faults" : ""}]"

set legal 1
set text {}
set row_bottoms {}
set row_tops {}
set grid_faults {}
set west_edges {}
set east_edges {}
foreach row {0 1 2 3} {
    lassign [dict get $placed $row 0] west_x1 west_y1 west_x2 west_y2 west_status
    lassign [dict get $placed $row 1] east_x1 east_y1 east_x2 east_y2 east_status
    lappend row_bottoms $west_y1
    lappend row_tops $west_y2
    lappend west_edges $west_x1
    lappend east_edges $east_x2
    if {abs($west_y1 - $east_y1) > 0.01 || $east_x1 - $west_x2 < 60.0} {
        set legal 0
        lappend text "row [expr {$row + 1}] pair misaligned or closer than 60 um"
    }
    foreach status [list $west_status $east_status] {
        if {$status ni {FIRM LOCKED COVER}} {
            set legal 0
            lappend text "row [expr {$row + 1}] macro is $status"
        }
    }
    # Top edges within 0.4 um of the planned 0.8 um routed clean on run-20 (0.47 to 0.73 um). Run-15's
    # mirrored rows at 1.35 and 1.41 um sat in gcell rows of vertical capacity 2 (run-16).
    foreach top [list $west_y2 $east_y2] {
        set offset [expr {fmod($top - [microns [$die yMin]], 6.9)}]
        if {$offset < 0.4 || $offset > 1.2} {
            lappend grid_faults [format "row %d top %.2f um is %.2f um above the 6.9 um grid" [expr {$row + 1}] $top $offset]
        }
    }
}
foreach edge [concat $west_edges $east_edges] bottom [concat $row_bottoms $row_bottoms] top [concat $row_tops $row_tops] {
    if {$edge < $core_x || $edge > $core_x + $core_width || $bottom < $core_y || $top > $core_y + $core_height} {
        set legal 0
        lappend text "a macro lies outside the core"
    }
}
for {set row 1} {$row < 4} {incr row} {
    if {[lindex $row_bottoms $row] < [lindex $row_tops [expr {$row - 1}]]} {
        set legal 0
        lappend text "rows $row and [expr {$row + 1}] overlap"
    }
}
result macro_legality $legal [expr {$legal ? "placed and fixed, inside the core, no overlap, pairs 60 um apart or more" : [join $text ", "]}]
result macro_grid [expr {![llength $grid_faults]}] [expr {[llength $grid_faults] ? [join $grid_faults ", "] \
    : "every top edge 0.4 to 1.2 um above a multiple of 6.9 um"}]

set column_west [tcl::mathfunc::min {*}$west_edges]
set column_east [tcl::mathfunc::max {*}$east_edges]
result column_position [expr {$column_west - $core_x >= 0.10 * $core_width && ($column_west + $column_east) / 2 < $core_x + $core_width / 2}] \
    [format "column from x %.0f to %.0f um in a core %.0f um wide, west of the middle" $column_west $column_east $core_width]

# The south strip must be 20 um high because flow/clock_trunk.tcl takes an edge strip for its lines
# only from that height, and below it the lines to the southeast logic run through the band 0 channel.
# Tracks are not the limit: about 15 trunk lines and 30 signal nets cross under the column there
# (route-6), fewer than the 43 met3 tracks of a 29 um strip.
set south [expr {[lindex $row_bottoms 0] - $core_y}]
set band0 [expr {[lindex $row_bottoms 1] - [lindex $row_tops 0]}]
set back [expr {[lindex $row_bottoms 2] - [lindex $row_tops 1]}]
set band1 [expr {[lindex $row_bottoms 3] - [lindex $row_tops 2]}]
set north [expr {$core_y + $core_height - [lindex $row_tops 3]}]
result column_height [expr {$south >= 20.0 && $band0 >= 60.0 && $band1 >= 60.0 && $back >= 0.0 && ($north >= 14.0 || $north < 0.01)}] \
    [format "core %.0f um: south strip %.1f, band 0 channel %.1f, back-to-back %.1f, band 1 channel %.1f, north strip %.1f um" \
    $core_height $south $band0 $back $band1 $north]

# KEEP-OUTS
# Rows must stop at each macro's halo. Standard cells are held to the halo too once they are
# legalized, which global placement alone does not do.
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
proc in_halo {x1 y1 x2 y2 macros halo} {
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x2 > [microns [$box xMin]] - $halo + 0.01 && $x1 < [microns [$box xMax]] + $halo - 0.01
            && $y2 > [microns [$box yMin]] - $halo + 0.01 && $y1 < [microns [$box yMax]] + $halo - 0.01} {
            return 1
        }
    }
    return 0
}
set row_faults 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_halo [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $macros $halo]} {
        incr row_faults
    }
}
result macro_halo_rows [expr {$row_faults == 0}] "$row_faults rows reach into the $halo um halo of a macro"

set intruders 0
set legalized 1
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $cells {
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        set legalized 0
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[in_halo $x $y $x $y $macros $halo]} {
        incr intruders
    }
}
if {$legalized} {
    result macro_halo_cells [expr {$intruders == 0}] "$intruders standard cells within the $halo um halo of a macro"
} else {
    puts "NOTE macro_halo_cells: $intruders of [llength $cells] cells of the global placement lie within a halo, judged after legalisation"
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result blockages [expr {$soft > 0}] "$soft soft and [expr {[llength [$block getBlockages]] - $soft}] hard blockages over the channels, gaps and the clock keep-out"

# PIN SIDES
set sides {
    west_south {smp_a smp_b rst_n rate_sel adc_ref* adc_meas*}
    east_south {res_valid res_data* res_ready core_clk_out}
    north_west {ring_clk ring_rst_n ring_din ring_frame ring_dout scan_clk test_mode scan_en scan_in* scan_out*}
}
set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]
set misplaced {}
set counted 0
set pin_layers {}
set positions {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set side ""
    dict for {where patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $where
            }
        }
    }
    incr counted
    set box [$term getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set positions $name [list $x $y]
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            dict set pin_layers [[$shape getTechLayer] getName] 1
        }
    }
    set quarter [expr {($die_y2 - $die_y1) / 4}]
    switch $side {
        west_south { set good [expr {abs($x - $die_x1) < 1.0 && $y < $die_y1 + $quarter}] }
        east_south { set good [expr {abs($x - $die_x2) < 1.0 && $y < $die_y1 + $quarter}] }
        north_west { set good [expr {abs($y - $die_y2) < 1.0 && $x < ($die_x1 + $die_x2) / 2 && $x < $column_west}] }
        default { set good 0 }
    }
    if {!$good} {
        lappend misplaced [format "%s at %.1f %.1f" $name $x $y]
    }
}
result pin_sides [expr {$counted > 0 && ![llength $misplaced]}] [expr {[llength $misplaced] ? \
    "[llength $misplaced] misplaced: [lrange $misplaced 0 5]" : "$counted pins: converter, clocks, rate_sel and rst_n west at the south end,\
    result and core_clk_out east at the south end, ring and test north in the west half"}]

# ROUTING LAYERS
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set signal_pins [lsort [dict keys $pin_layers]]
result routing_layers [expr {$min_layer eq "met1" && $max_layer eq "met4" && ![llength [lsearch -all -inline -not -regexp $signal_pins {^met[1-4]$}]]}] \
    "signals $min_layer to $max_layer, signal pins on [join $signal_pins {, }]"

set strap_layers {}
set supply_pins {}
# Shapes no longer than 2 um are the landing pads of via stacks, not straps.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 2 * [$block getDbUnitsPerMicron]} {
                dict incr strap_layers [[$wire getTechLayer] getName]
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                dict set supply_pins [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set grid [lsort [dict keys $strap_layers]]
result power_grid [expr {$grid eq {met1 met4 met5} && [dict keys $supply_pins] eq {met5}}] \
    "supply straps on [join $grid {, }], supply pins on [join [dict keys $supply_pins] {, }] (followpins on met1, grid on met4 and met5)"

# CLOCK REACH
# Distance is x plus y from the nearer sample clock pin to each core_clk register and macro clock
# pin. Positions are read from the detailed placement, because the registers that global placement
# leaves in the keep-out are moved out only when detailed placement starts. Cells are found there by
# name, in a database of their own beside the one that the timer reads.
set detail_db [odb::dbDatabase_create]
if {[catch {odb::read_db $detail_db $::env(FLOORPLAN_DETAIL_DB)} message] || [$detail_db getChip] eq "NULL"} {
    stop "$::env(FLOORPLAN_DETAIL_DB) holds no design[expr {$message eq "" ? "" : ": $message"}]"
}
set detail_block [[$detail_db getChip] getBlock]
set detail_pins {}
foreach clock {smp_a smp_b} {
    set term [$detail_block findBTerm $clock]
    if {$term eq "NULL"} {
        stop "$::env(FLOORPLAN_DETAIL_DB) has no pin $clock"
    }
    set box [$term getBBox]
    dict set detail_pins $clock [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set sinks [get_pins -quiet [all_registers -clock core_clk -clock_pins]]
foreach inst $macros {
    lappend sinks [get_pins "[string map {\\ ""} [$inst getName]]/clk0"]
}
set farthest 0.0
set farthest_name ""
set lost 0
foreach pin $sinks {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
        incr lost
        continue
    }
    set placed [$detail_block findInst [$inst getName]]
    if {$placed eq "NULL"} {
        incr lost
        continue
    }
    set box [$placed getBBox]
    if {[[$placed getMaster] isBlock]} {
        set box [[$placed findITerm clk0] getBBox]
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance 1e9
    foreach clock {smp_a smp_b} {
        lassign [dict get $detail_pins $clock] clock_x clock_y
        set distance [expr {min($distance, abs($x - $clock_x) + abs($y - $clock_y))}]
    }
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [get_full_name $pin]
    }
}
result clock_reach [expr {[llength $sinks] > 100 && !$lost && $farthest <= 3100.0}] \
    [format "%d core_clk sinks (%d not found in the detailed placement), farthest %.0f um (x plus y) from the clock pins at %s, limit 3100 um" \
    [llength $sinks] $lost $farthest $farthest_name]
odb::dbDatabase_destroy $detail_db

# SCAN
set plain {}
set scan 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || ![regexp {^sky130_fd_sc_hd__s?e?df} $master]} continue
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan
    } else {
        lappend plain [string map {\\ ""} [$inst getName]]
    }
}
set unplanned [lsearch -all -inline -not -regexp $plain {^u_clock_mux/|^u_reset_[a-z]+/}]
result scan_flops [expr {$scan > 0 && ![llength $unplanned]}] \
    "$scan scan flops, [llength $plain] plain flops of the clock mux and reset synchronisers[expr {[llength $unplanned] ? ", unplanned plain flops: [lrange $unplanned 0 4]" : ""}]"
set stitched 0
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]] && [$term getNet] ne "NULL"} {
        set driver [[$term getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match *buf_* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
            incr stitched
        }
    }
}
puts [format "NOTE chains: %d of 16 scan outputs driven by a flop through buffers, about %d flops a chain, judged by check_scan.tcl" \
    $stitched [expr {($scan + 15) / 16}]]

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
