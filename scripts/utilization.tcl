set failures 0

proc stop {text} {
    puts "FAIL utilization-check: $text"
    exit 1
}

proc result {name passed text} {
    global failures
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

# INPUTS
if {![info exists ::env(UTILIZATION_DB)] || $::env(UTILIZATION_DB) eq ""} {
    stop "UTILIZATION_DB is not set"
}
set database $::env(UTILIZATION_DB)
if {![file readable $database]} {
    stop "$database cannot be read"
}
if {[catch {read_db $database} message]} {
    stop "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0 || [$die dx] <= 0 || [$die dy] <= 0} {
    stop "$database has no floorplan (die [$die dx] x [$die dy], core [$core dx] x [$core dy] database units)"
}

# CELL AREAS
# Clock cells are the gates and both muxes, and cells on clock nets once the tree is built.
set mux_cells {^u_clock_mux/u_(gate_a|gate_b|combine|scan_invert|test_mux)$|^u_ring_clock_mux/u_test_mux$}
set groups {logic buffers clock physical macros}
foreach group $groups {
    set count($group) 0
    set area($group) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set output_clock 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            set output_clock 1
        }
    }
    if {[$master isBlock]} {
        set group macros
    } elseif {[$master getType] ne "CORE"} {
        set group physical
    } elseif {$output_clock || [regexp {__s?dlclkp_} $name] || [regexp $mux_cells [string map {\\ ""} [$inst getName]]]} {
        set group clock
    } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$} $name]} {
        set group buffers
    } else {
        set group logic
    }
    incr count($group)
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$count(logic) == 0} {
    stop "$database holds no logic cells"
}

set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

puts [format "%-10s %8s %14s %8s" group cells "area (um2)" "of core"]
foreach group $groups {
    puts [format "%-10s %8d %14.0f %7.2f%%" $group $count($group) $area($group) [expr {100.0 * $area($group) / $core_area}]]
}
puts [format "core       %.2f x %.2f um = %.3f mm2, die %.2f x %.2f um = %.3f mm2" \
    $core_width $core_height [expr {$core_area / 1e6}] $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# UTILIZATION
# The channels are 110 um high where their cells need 105 um at the target, so the cells may
# take up to 110 / 105 of the target, and the same share less is taken as the lower edge.
set target 45.0
set margin [expr {$target * 5.0 / 105.0}]
set used [expr {$area(logic) + $area(buffers) + $area(clock) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $target) <= $margin}] \
    [format "standard cells and macros %.1f%% of the core (target %.0f%% +- %.1f points), cells %.1f%%, macros %.1f%%, %.1f%% with taps and fill" \
    $utilization $target $margin [expr {100.0 * ($used - $area(macros)) / $core_area}] \
    [expr {100.0 * $area(macros) / $core_area}] [expr {100.0 * ($used + $area(physical)) / $core_area}]]

# OUTLINE
# The core height leaves a 22 um north margin over the macro column in 2,028 um, so the height,
# and with it the ratio, may move by 22 / 2,028 before the column no longer fits or the margin
# doubles.
set ratio [expr {$die_width / $die_height}]
set spread [expr {22.0 / 2028.0}]
result outline [expr {abs($ratio / 1.5 - 1.0) <= $spread}] \
    [format "die %.1f x %.1f um, width to height %.3f (1.5 +- %.1f%%, %.3f to %.3f)" \
    $die_width $die_height $ratio [expr {100.0 * $spread}] [expr {1.5 * (1.0 - $spread)}] [expr {1.5 * (1.0 + $spread)}]]

set summary [format "%.1f%% utilization, die %.1f x %.1f um, ratio %.3f, %d macros, %s" \
    $utilization $die_width $die_height $ratio $count(macros) $database]
if {$failures > 0} {
    puts "FAIL utilization-check: $summary"
    exit 1
}
puts "PASS utilization-check: $summary"
