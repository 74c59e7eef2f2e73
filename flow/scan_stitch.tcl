# SCAN CHAINS
# Each chain holds the scan flops of one of 16 regions of equal count, core_clk flops first and ring
# flops last. In shift the ring tree reaches its flops well before the core tree, so a ring-to-core
# hop would miss hold.
set block [ord::get_db_block]
set chain_count 16

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers, inverters and clock gates pass a clock on. The first other driver is the clock's root.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|invlp)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "pin [plain_name $inst]/[[$driver getMTerm] getName]"
        }
    }
    return none
}

# Driver of a data pin, through plain buffers only.
proc data_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {__(clk)?buf_|__dlygate|__clkdlybuf|__dlymetal} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Net that a port's loads hang on, past the input buffer that the flow may have added.
proc port_load_net {block port} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__buf_} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# CLOCK ROOTS
# core_clk is the flow constraints' generated clock, the ring tree's root the cell that ring_clk enters.
set core_source [get_property [get_clocks core_clk] sources]
set core_root "pin [string map {\\ ""} [get_full_name $core_source]]"
set ring_root ""
foreach load [[[$block findBTerm ring_clk] getNet] getITerms] {
    set inst [$load getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set ring_root "pin [plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$ring_root eq ""} {
    utl::error FLW 901 "Scan stitch: ring_clk enters no cell."
}

# FLOPS AND DOMAINS
set scan_flops {}
set excluded {}
set domain [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {[$master findMTerm SCD] eq "NULL"} {
        lappend excluded [list $inst $root]
        continue
    }
    if {$root eq $core_root} {
        dict set domain $inst core
    } elseif {$root eq $ring_root} {
        dict set domain $inst ring
    } else {
        lappend unknown "[plain_name $inst] ($root)"
    }
    lappend scan_flops $inst
}
if {[llength $unknown]} {
    utl::error FLW 902 "Scan stitch: [llength $unknown] scan flops on neither clock tree: [lrange $unknown 0 4]"
}

# SYNCHRONISER FIRST STAGES
# Two ways: a flop named stage1 inside a synchroniser instance (dcr_sync), and a flop that takes its
# data through buffers alone from a flop of the other clock tree.
set first_stages [dict create]
set by_name 0
set by_structure 0
foreach inst $scan_flops {
    if {[regexp {(^|/)u_[^/]*sync[^/]*/stage1\y} [plain_name $inst]]} {
        dict lappend first_stages $inst name
        incr by_name
    }
    set driver [data_driver [$inst findITerm D]]
    if {$driver ne "NULL" && [dict exists $domain [$driver getInst]]
        && [dict get $domain [$driver getInst]] ne [dict get $domain $inst]} {
        dict lappend first_stages $inst structure
        incr by_structure
    }
}

# REGIONS
# Sixteen regions of equal count: four columns by x, each cut into four by y, north first.
set total [llength $scan_flops]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set points {}
foreach inst $scan_flops {
    lappend points [list $inst {*}[center $inst]]
}
set points [lsort -integer -index 1 $points]
set regions {}
set start 0
for {set column 0} {$column < 4} {incr column} {
    set column_size [tcl::mathop::+ {*}[lrange $sizes [expr {4 * $column}] [expr {4 * $column + 3}]]]
    set column_points [lsort -integer -decreasing -index 2 [lrange $points $start [expr {$start + $column_size - 1}]]]
    incr start $column_size
    set offset 0
    foreach size [lrange $sizes [expr {4 * $column}] [expr {4 * $column + 3}]] {
        lappend regions [lrange $column_points $offset [expr {$offset + $size - 1}]]
        incr offset $size
    }
}

# PATH THROUGH A REGION
# Down the west half and back up the east half in stripes, so that a chain starts and ends at the
# region's north side, nearer the scan pins. The stripe height follows the flop density.
proc snake {points north_first} {
    if {[llength $points] < 2} {
        return $points
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripes [expr {max(1, round(sqrt([llength $points] * double($height) / (3.0 * $width))))}]
    set order [expr {$north_first ? "-decreasing" : "-increasing"}]
    set points [lsort -integer $order -index 2 $points]
    set path {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * [llength $points] / $stripes}]
        set last [expr {($stripe + 1) * [llength $points] / $stripes - 1}]
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        lappend path {*}[lsort -integer $direction -index 1 [lrange $points $first $last]]
    }
    return $path
}

proc region_path {points} {
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    concat [snake [lrange $points 0 [expr {$half - 1}]] 1] [snake [lrange $points $half end] 0]
}

# CHAIN ORDER
proc asynchronous {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"}
}

# Regions go to the chains in the order of their scan pins from west to east.
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set x 0
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[$block findBTerm $port] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend pins [list $chain $x]
}
set pins [lsort -integer -index 1 $pins]
set chains [dict create]
foreach region $regions pin $pins {
    set core_points {}
    set ring_points {}
    foreach point $region {
        if {[dict get $domain [lindex $point 0]] eq "ring"} {
            lappend ring_points $point
        } else {
            lappend core_points $point
        }
    }
    set order [lmap point [concat [region_path $core_points] [region_path $ring_points]] { lindex $point 0 }]

    # A chain must not end on a synchroniser's first stage, and it ends on a flop with an asynchronous
    # reset or set where its domain has one, so that scan_out is known once reset is applied (run-11's
    # netlist left eight outputs X behind datapath flops). The ring has none, so a ring chain keeps
    # its last flop unless that is a first stage. The nearest fitting flop of the same domain moves to
    # the end.
    set last [lindex $order end]
    foreach wanted {asynchronous any} {
        if {![dict exists $first_stages $last] && ($wanted eq "any" || [asynchronous $last])} break
        set found 0
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {![dict exists $first_stages $inst] && ($wanted eq "any" || [asynchronous $inst])
                && [dict get $domain $inst] eq [dict get $domain $last]} {
                set order [concat [lreplace $order $index $index] [list $inst]]
                set found 1
                break
            }
        }
        if {$found} break
    }
    dict set chains [lindex $pin 0] $order
}

# A chain whose own flops of that domain are all first stages takes the nearest flop of the domain
# from another chain in exchange for its last one, so both keep their lengths and their hops.
foreach chain [dict keys $chains] {
    set order [dict get $chains $chain]
    set last [lindex $order end]
    if {![dict exists $first_stages $last]} continue
    lassign [center $last] last_x last_y
    set best ""
    dict for {other other_order} $chains {
        if {$other == $chain} continue
        foreach inst [lrange $other_order 0 end-1] {
            if {[dict exists $first_stages $inst] || [dict get $domain $inst] ne [dict get $domain $last]} continue
            lassign [center $inst] x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $other $inst]
            }
        }
    }
    if {$best ne ""} {
        lassign $best distance other inst
        set other_order [dict get $chains $other]
        set index [lsearch -exact $other_order $inst]
        dict set chains $other [lreplace $other_order $index $index $last]
        dict set chains $chain [lreplace $order end end $inst]
    }
}

# STITCH
set scan_enable [port_load_net $block scan_en]
set removed_ties 0
proc release_tie {output} {
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
    set tie [$output getInst]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    odb::dbInst_destroy $tie
    return 1
}

foreach inst $scan_flops {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} {
        $enable disconnect
    }
    $enable connect $scan_enable
}

dict for {chain order} $chains {
    set previous [port_load_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_net_${chain}_[llength $order]_[plain_name $inst]"]
        }
        set previous [$output getNet]
    }

    # scan_out is tied low in the RTL, and the last flop takes the tie cell's place.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set net $port_net
    set load ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 903 "Scan stitch: scan_out\[$chain\] has no driver."
        }
        set master [[$driver getInst] getMaster]
        if {[regexp {__conb_} [$master getName]]} break
        if {![regexp {__(clk)?buf_} [$master getName]]} {
            utl::error FLW 904 "Scan stitch: scan_out\[$chain\] is driven by [$master getName], not a tie cell."
        }
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
    }
    if {$load ne ""} {
        $load disconnect
        $load connect $previous
    } else {
        if {[llength [$previous getBTerms]]} {
            utl::error FLW 905 "Scan stitch: the last flop of chain $chain drives a port already."
        }
        # The last flop drives the port through a buffer in the tie cell's place, like every other
        # output port.
        lassign [[$driver getInst] getLocation] tie_x tie_y
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] scan_out_buffer_$chain]
        $buffer setLocation $tie_x $tie_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
    }
    incr removed_ties [release_tie $driver]
}

# CHECKS
set hops 0
set backward 0
set ending 0
set unreset 0
dict for {chain order} $chains {
    if {![asynchronous [lindex $order end]]} {
        incr unreset
    }
    foreach this [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[dict get $domain $this] ne [dict get $domain $next]} {
            if {[dict get $domain $this] eq "ring"} {
                incr backward
            } else {
                incr hops
            }
        }
    }
    if {[dict exists $first_stages [lindex $order end]]} {
        incr ending
    }
}
set lengths [lmap {chain order} $chains { llength $order }]
if {$backward || $ending || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 906 "Scan stitch: lengths $lengths, $backward ring-to-core hops, $ending chains end on a first stage."
}

# REPORTS
# A reset synchroniser's first stage takes a tied-high input, its second stage the first stage's output.
set reset_stages [dict create]
foreach entry $excluded {
    set inst [lindex $entry 0]
    set data [data_driver [$inst findITerm D]]
    if {$data ne "NULL" && [regexp {__conb_} [[[$data getInst] getMaster] getName]]} {
        dict set reset_stages $inst 1
    }
}
foreach entry $excluded {
    set data [data_driver [[lindex $entry 0] findITerm D]]
    if {$data ne "NULL" && [dict exists $reset_stages [$data getInst]]} {
        dict set reset_stages [lindex $entry 0] 2
    }
}
set excluded_rows {}
foreach entry $excluded {
    lassign $entry inst root
    if {[dict exists $reset_stages $inst]} {
        set reason "reset synchroniser stage [dict get $reset_stages $inst] on $root, shifting it would pulse the reset"
    } elseif {[string match "port smp_*" $root]} {
        set reason "clock mux select synchroniser on $root, shifting it would switch the core clock"
    } else {
        set reason "no scan twin, clocked from $root"
    }
    lappend excluded_rows [format "%-40s %-26s %s" [plain_name $inst] [[$inst getMaster] getName] $reason]
}

set ring_total [llength [lsearch -all [dict values $domain] ring]]
set wire 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set table [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $table "chain,position,instance,domain"
puts $report "Scan chains, stitched after global placement"
puts $report ""
puts $report [format "%-6s %-7s %-5s %-44s %s" chain length ring first last]
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
    set ring 0
    set position 0
    set previous [center [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $order {
        incr position
        puts $table "$chain,$position,[plain_name $inst],[dict get $domain $inst]"
        if {[dict get $domain $inst] eq "ring"} {
            incr ring
        }
        set here [center $inst]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    set here [center [$block findBTerm "scan_out\[$chain\]"]]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    puts $report [format "%-6d %-7d %-5d %-44s %s" $chain [llength $order] $ring [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
}
puts $report ""
puts $report "Scan flops: $total ([expr {$total - $ring_total}] core_clk, $ring_total ring), lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "Clock roots: core_clk [lindex $core_root 1], ring tree [lindex $ring_root 1]"
puts $report "Ring-to-core hops: $backward"
puts $report "Core-to-ring hops: $hops"
puts $report "Synchroniser first stages: [dict size $first_stages] ($by_name by name, $by_structure by structure), chains ending on one: $ending"
puts $report "Chains ending on a flop without asynchronous reset or set: $unreset"
puts $report [format "Chain wire, x plus y between pins and flops: %.0f um" [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
puts $report "Tie cells removed from scan_out: $removed_ties"
puts $report ""
puts $report "Synchroniser first stages, found by"
dict for {inst methods} $first_stages {
    puts $report [format "%-44s %s" [plain_name $inst] [join $methods " and "]]
}
puts $report ""
puts $report "Excluded flops: [llength $excluded]"
puts $report [join $excluded_rows \n]
close $report
close $table
utl::report "Scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $ring_total ring flops, $backward ring-to-core hops, [llength $excluded] flops left out."
