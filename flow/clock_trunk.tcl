# CORE CLOCK TRUNK
# Every branch of the core clock is a tap, either a buffer or a copy of the clock gate of its
# registers, so that a gate drives only its own registers in one tile. The taps are grouped by the
# part of the spine or line that reaches them, and every run of a few taps gets a trunk of its own
# from the root, which carries no other load on its way out. The tree builder works only below the
# taps, and clock_balance.tcl pads the early ones after it.

# ORFS sources this file inside a procedure, so the settings that the procedures below share are
# global.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set ::dbu [$block getDbUnitsPerMicron]
set ::trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
# Measured on a straight line of clkbuf_16 at ss with the platform's met3 wire, the delay per mm
# falls with the pitch (0.63 ns/mm at 800 um, 0.55 at 1,200 um, 0.52 at 1,500 um), since the
# buffer's own delay dominates. The pitch is held to 1,400 um and a stretched last hop to 1.2
# pitches, so that no node input sees more than about 0.57 ns of slew at ss.
set ::node_pitch [expr {1400 * $::dbu}]
set ::node_stretch 1.2
set ::spine_reach [expr {300 * $::dbu}]
set ::tile [expr {400 * $::dbu}]
set halo [expr {10 * $::dbu}]

proc microns {value} {
    return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_clk]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $inst
}

# MACROS AND FREE STRIPS
# A trunk line may run at any height that crosses no macro. Where a row of macros blocks the way,
# it runs along the nearest strip between macro rows instead. The strips at the core's south and
# north edges count from 20 um, since a trunk there needs only a row of buffers beside the halo.
set ::clock_macros {}
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend macro_rows [list [$box yMin] [$box yMax]]
    }
}
set macro_rows [lsort -unique -integer -index 0 $macro_rows]
set strip_bottom [$core yMin]
set ::clock_strips {}
foreach row $macro_rows {
    lassign $row bottom top
    set least [expr {($strip_bottom == [$core yMin] ? 20 : 40) * $::dbu}]
    if {$bottom - $strip_bottom >= $least} {
        set middle [expr {($strip_bottom + $bottom) / 2}]
        if {$strip_bottom == [$core yMin]} {
            set middle [expr {min($middle, $bottom - $halo - 5 * $::dbu)}]
        }
        lappend ::clock_strips $middle
    }
    set strip_bottom [expr {max($strip_bottom, $top)}]
}
if {[$core yMax] - $strip_bottom >= 20 * $::dbu} {
    lappend ::clock_strips [expr {max(($strip_bottom + [$core yMax]) / 2, $strip_bottom + $halo + 5 * $::dbu)}]
}
utl::report "Clock strips at y = [lmap y $::clock_strips { microns $y }] um."

proc row_is_free {y x1 x2} {
    set low [expr {min($x1, $x2)}]
    set high [expr {max($x1, $x2)}]
    foreach box $::clock_macros {
        lassign $box left bottom right top
        if {$y >= $bottom && $y <= $top && $high >= $left && $low <= $right} {
            return 0
        }
    }
    return 1
}

proc line_for {root_x x y} {
    set core [[ord::get_db_block] getCoreArea]
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $::tile) * $::tile + $::tile / 2}]
    set row_y [expr {min($row_y, [$core yMax] - $::tile / 8)}]
    set best ""
    foreach strip $::clock_strips {
        if {$best eq "" || abs($strip - $y) < abs($best - $y)} {
            set best $strip
        }
    }
    if {[row_is_free $row_y $root_x $x] && abs($best - $row_y) > $::tile / 4} {
        return $row_y
    }
    return $best
}

# A point that falls on a macro moves to the nearer of its north and south edges.
proc off_macros {x y} {
    foreach box $::clock_macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set y [expr {$y - $bottom < $top - $y ? $bottom : $top}]
        }
    }
    return [list $x $y]
}

# TAPS
# One tap per tile of sinks, at the sinks' centre. A tile that holds more than tap_limit sinks is
# split into quarters, down to an eighth of a tile, because a larger tap gets a wider tree from the
# tree builder. Each tap net gets a tree from the tree builder. The sinks of a clock gate keep the
# gate in their first tile and get a copy of it, with the same enable and scan enable, in every
# other tile.
set ::clock_tap_nets {}
set ::tap_limit $::env(CTS_TAP_LIMIT)
proc add_taps {sinks {gate ""}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tiles [dict create]
    foreach iterm $sinks {
        lassign [iterm_location $iterm] x y
        dict lappend tiles [list [expr {($x - [$core xMin]) / $::tile}] [expr {($y - [$core yMin]) / $::tile}]] $iterm
    }
    for {set level 1} {$level <= 3} {incr level} {
        set size [expr {$::tile >> $level}]
        foreach {key members} $tiles {
            if {[llength $members] > $::tap_limit} {
                dict unset tiles $key
                foreach iterm $members {
                    lassign [iterm_location $iterm] x y
                    dict lappend tiles [list [expr {($x - [$core xMin]) / $size}] [expr {($y - [$core yMin]) / $size}] $level] $iterm
                }
            }
        }
    }
    set branches {}
    dict for {key members} $tiles {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [iterm_location $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        lassign [off_macros [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] x y
        set index [llength $::clock_tap_nets]
        if {$gate eq ""} {
            set tap [odb::dbInst_create $block $::tap_master clock_tap_$index]
            set input [$tap findITerm A]
            set output [$tap findITerm X]
        } elseif {[llength $branches] == 0} {
            set tap $gate
            set input [$tap findITerm CLK]
            set output [$tap findITerm GCLK]
            $input disconnect
        } else {
            set tap [odb::dbInst_create $block [$gate getMaster] clock_gate_$index]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
                    [$tap findITerm $pin] connect [$iterm getNet]
                }
            }
            set input [$tap findITerm CLK]
            set output [$tap findITerm GCLK]
        }
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        set tap_net [$output getNet]
        if {$tap_net eq "NULL"} {
            set tap_net [odb::dbNet_create $block clock_tap_${index}_clk]
            $tap_net setSigType CLOCK
            $output connect $tap_net
        }
        foreach iterm $members {
            if {[$iterm getNet] ne $tap_net} {
                $iterm disconnect
                $iterm connect $tap_net
            }
        }
        lappend ::clock_tap_nets [$tap_net getName]
        lappend branches [list $input $x $y]
    }
    return $branches
}

# TRUNK
proc nearest_node {nodes position} {
    set best ""
    set best_distance ""
    foreach node $nodes {
        set distance [expr {abs([lindex $node 0] - $position)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $node 1]
            set best_distance $distance
        }
    }
    return $best
}

# A branch takes the last node before it, or one up to a quarter pitch past it, rather than a node
# further on that would send the clock back.
proc feeding_node {nodes origin position} {
    set direction [expr {$position >= $origin ? 1 : -1}]
    set best ""
    set best_reach ""
    foreach node $nodes {
        lassign $node coordinate inst
        set reach [expr {$direction * ($coordinate - $origin)}]
        if {$reach < 0 || $direction * ($coordinate - $position) > $::node_pitch / 4} continue
        if {$best eq "" || $reach > $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    return $best
}

# A spine runs north and south of the root. Its nodes stop at every line in reach, and a hop is
# stretched to node_stretch pitches where that reaches a line or the end, since a short hop costs a
# stage. A line just south of the root still gets a node of its own, which keeps its load off the
# root.
proc build_spine {name root root_x root_y north south stops} {
    set nodes [list [list $root_y $root]]
    foreach {direction reach} [list 1 $north -1 $south] {
        set previous $root
        set node_y $root_y
        while {$direction * ($reach - $node_y) > 0} {
            set limit [expr {$node_y + $direction * $::node_pitch * $::node_stretch}]
            set next_y [expr {$direction * ($reach - $limit) <= 0 ? $reach : $node_y + $direction * $::node_pitch}]
            foreach stop [lsort -integer [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $stops] {
                if {$direction * ($stop - $node_y) > 0 && $direction * ($limit - $stop) >= 0} {
                    set next_y $stop
                    break
                }
            }
            set node [add_buffer $::trunk_master ${name}_[llength $nodes] $root_x $next_y \
                [[$previous getFirstOutput] getNet]]
            lappend nodes [list $next_y $node]
            set previous $node
            set node_y $next_y
        }
    }
    return $nodes
}

# A trunk that serves one line only runs from its root straight to the line and then along it,
# with a node every pitch of wire on the way, so the turn costs no stage of its own. The last hop
# is stretched to node_stretch pitches where that reaches the end.
proc build_line_trunk {name root line_y branches} {
    lassign [iterm_location [$root getFirstOutput]] root_x root_y
    set reach $root_x
    foreach branch $branches {
        set reach [expr {max($reach, [lindex $branch 1])}]
    }
    set rise [expr {abs($line_y - $root_y)}]
    set step [expr {$line_y >= $root_y ? 1 : -1}]
    set length [expr {$rise + $reach - $root_x}]
    set nodes [list [list $root_x 0 $root]]
    set previous $root
    set travelled 0
    while {$length - $travelled > $::node_pitch / 2} {
        set travelled [expr {$length - $travelled <= $::node_pitch * $::node_stretch ? $length : $travelled + $::node_pitch}]
        if {$travelled < $rise} {
            set x $root_x
            set y [expr {$root_y + $step * $travelled}]
        } else {
            set x [expr {$root_x + $travelled - $rise}]
            set y $line_y
        }
        set node [add_buffer $::trunk_master ${name}_line_[expr {$line_y / $::dbu}]_[llength $nodes] $x $y \
            [[$previous getFirstOutput] getNet]]
        lappend nodes [list $x $travelled $node]
        set previous $node
    }

    # A branch takes the furthest node that is not more than a quarter pitch past it.
    foreach branch $branches {
        lassign $branch iterm x y
        set best ""
        foreach entry $nodes {
            lassign $entry node_x position node
            if {$node_x - $x > $::node_pitch / 4} continue
            if {$best eq "" || $position > $best_position} {
                set best $node
                set best_position $position
            }
        }
        $iterm connect [[$best getFirstOutput] getNet]
    }
    utl::report "Clock trunk $name: [expr {[llength $nodes] - 1}] buffers along [microns $length] um, [llength $branches] branches."
}

# Branches within spine_reach of the root hang on the spine, the rest on their line.
proc build_trunk {name root branches} {
    lassign [iterm_location [$root getFirstOutput]] root_x root_y
    set tap_north $root_y
    set tap_south $root_y
    set line_reach [dict create]
    set attachments {}
    foreach branch $branches {
        lassign $branch iterm x y
        if {abs($x - $root_x) <= $::spine_reach} {
            set line ""
            set tap_north [expr {max($tap_north, $y)}]
            set tap_south [expr {min($tap_south, $y)}]
        } else {
            set line [line_for $root_x $x $y]
            set reach [expr {[dict exists $line_reach $line] ? [dict get $line_reach $line] : $root_x}]
            dict set line_reach $line [expr {max($reach, $x)}]
        }
        lappend attachments [list $iterm $x $y $line]
    }
    set line_ys [dict keys $line_reach]
    if {$tap_north == $root_y && $tap_south == $root_y && [llength $line_ys] == 1 && $root_x <= [dict get $line_reach $line_ys]} {
        build_line_trunk $name $root [lindex $line_ys 0] [lmap attachment $attachments { lrange $attachment 0 2 }]
        return
    }
    set north [tcl::mathfunc::max $tap_north {*}$line_ys]
    set south [tcl::mathfunc::min $tap_south {*}$line_ys]
    set spine_nodes [build_spine ${name}_spine $root $root_x $root_y $north $south $line_ys]

    set line_nodes [dict create]
    dict for {line_y reach} $line_reach {
        set start [nearest_node $spine_nodes $line_y]
        set nodes [list [list $root_x $start]]
        set previous $start
        set node_x $root_x
        while {$node_x + $::node_pitch / 2 < $reach} {
            set node_x [expr {$reach - $node_x <= $::node_pitch * $::node_stretch ? $reach : $node_x + $::node_pitch}]
            set node [add_buffer $::trunk_master ${name}_line_[expr {$line_y / $::dbu}]_[llength $nodes] \
                $node_x $line_y [[$previous getFirstOutput] getNet]]
            lappend nodes [list $node_x $node]
            set previous $node
        }
        dict set line_nodes $line_y $nodes
    }

    foreach attachment $attachments {
        lassign $attachment iterm x y line
        if {$line eq ""} {
            set node [feeding_node $spine_nodes $root_y $y]
        } else {
            set node [feeding_node [dict get $line_nodes $line] $root_x $x]
        }
        $iterm connect [[$node getFirstOutput] getNet]
    }
    set count [expr {[llength $spine_nodes] - 1 + [tcl::mathop::+ 0 {*}[lmap {key nodes} $line_nodes { expr {[llength $nodes] - 1} }]]}]
    utl::report "Clock trunk $name: $count buffers, [dict size $line_nodes] lines, [llength $branches] branches."
}

# CLOCK MUX
# The placer pulls the test mux toward test_mode and scan_clk in the north. The mux's clock cells
# are moved beside the sample clock pins, so the root of the trunk is there.
set pins_x 0
set pins_y 0
foreach port {smp_a smp_b} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr pins_x [expr {([$box xMin] + [$box xMax]) / 4}]
    incr pins_y [expr {([$box yMin] + [$box yMax]) / 4}]
}
set pins_x [expr {max($pins_x, [$core xMin])}]
set offset 0
foreach cell {u_gate_a u_gate_b u_combine u_scan_invert u_test_mux} {
    set inst [$block findInst "u_clock_mux\\/$cell"]
    if {$inst eq "NULL"} {
        utl::error FLW 910 "The clock mux cell u_clock_mux/$cell is missing."
    }
    $inst setLocation [expr {$pins_x + (10 + $offset) * $::dbu}] $pins_y
    $inst setPlacementStatus PLACED
    incr offset 12
}
set mux [$block findInst {u_clock_mux\/u_test_mux}]
set mux_net [[$mux findITerm Y] getNet]
set root_x [expr {$pins_x + (10 + $offset) * $::dbu}]
set root_y $pins_y

# SAMPLE CLOCKS
# The mux's synchroniser flops get a tree of their own behind a buffer, while the clock gates stay
# on the pin nets, because the tree builder's two levels there would add 0.4 ns to the core clock.
foreach port {smp_a smp_b} {
    set pin_net [[$block findBTerm $port] getNet]
    set registers {}
    foreach iterm [$pin_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
            lappend registers $iterm
        }
    }
    set buffer [add_buffer $::tap_master clock_${port}_registers $pins_x $pins_y $pin_net]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect [[$buffer findITerm X] getNet]
    }
}

# scan_clk enters in the north, so its wire down the west edge to the mux is repeated.
set scan_pin [[$block findInst {u_clock_mux\/u_scan_invert}] findITerm A]
set scan_net [$scan_pin getNet]
lassign [iterm_location [$scan_net getFirstOutput]] scan_x scan_y
set repeats [expr {abs($scan_y - $pins_y) / (800 * $::dbu)}]
$scan_pin disconnect
for {set index 1} {$index <= $repeats} {incr index} {
    set y [expr {$scan_y + ($pins_y - $scan_y) * $index / ($repeats + 1)}]
    set repeater [add_buffer $::tap_master clock_scan_$index $scan_x $y $scan_net]
    set scan_net [[$repeater findITerm X] getNet]
}
$scan_pin connect $scan_net

# SINKS
set flops {}
set gates {}
set srams {}
set others {}
foreach iterm [$mux_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend srams $iterm
    } elseif {[string match *dlclkp* [$master getName]]} {
        lappend gates $iterm
    } elseif {[$master isSequential]} {
        lappend flops $iterm
    } else {
        lappend others $iterm
    }
}
utl::report "Core clock: [llength $flops] flops, [llength $gates] clock gates, [llength $srams] SRAMs, [llength $others] other loads on [$mux_net getName]."

# The SRAMs rejoin the tree after it is built, on the leaf net of their read registers.
foreach iterm $srams {
    $iterm disconnect
}

# BRANCHES
set branches {}
foreach iterm $gates {
    set gate [$iterm getInst]
    set sinks {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
            lappend sinks $load
        }
    }
    lappend branches {*}[add_taps $sinks $gate]
}
lappend branches {*}[add_taps $flops]
foreach iterm $others {
    lassign [iterm_location $iterm] x y
    $iterm disconnect
    lappend branches [list $iterm $x $y]
}
set gate_copies [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clock_gate_*]]
utl::report "Clock taps: [llength $branches] branches, $gate_copies clock gate copies."

# TRUNK GROUPS
# A branch near the spine is grouped by the pitch of the spine that reaches it, any other by its
# line and the tile along that line. A trunk then carries the load of its own group only, at its
# far end, and the nodes on the way out drive nothing but wire and the next node.
set groups [dict create]
foreach branch $branches {
    lassign $branch iterm x y
    if {abs($x - $root_x) <= $::spine_reach} {
        set key [list spine [expr {($y - $root_y) / $::node_pitch}]]
    } else {
        set key [list [line_for $root_x $x $y] [expr {($x - $root_x) / $::tile}]]
    }
    dict lappend groups $key $branch
}

# A group of more than group_limit branches is cut into runs along its line or spine, so that no
# node at the end of a trunk drives more taps than that.
set group_limit 6
set runs {}
dict for {key members} $groups {
    set axis [expr {[lindex $key 0] eq "spine" ? 2 : 1}]
    set members [lsort -integer -index $axis $members]
    for {set first 0} {$first < [llength $members]} {incr first $group_limit} {
        lappend runs [lrange $members $first [expr {$first + $group_limit - 1}]]
    }
}

# ROOT AND COLUMNS
# The mux2i drives a single clkbuf_16 beside it. With three root buffers on its output its rising
# edge took 0.43 ns at a 0.5 ns slew, and the slew added 0.08 ns to each root. The root drives the
# column buffers, and each column buffer up to column_size trunk roots.
set root [add_buffer $::trunk_master clock_root $root_x $root_y $mux_net]
set column_size 8
set index 0
foreach members $runs {
    set column [expr {$index / $column_size}]
    set x [expr {$root_x + 12 * ($column + 1) * $::dbu}]
    if {$index % $column_size == 0} {
        set column_buffer [add_buffer $::trunk_master clock_column_$column $x $root_y [[$root findITerm X] getNet]]
        set root_net [[$column_buffer findITerm X] getNet]
    }
    set y [expr {$root_y + (10 + 6 * ($index % $column_size)) * $::dbu}]
    set name clock_trunk_[incr index]
    build_trunk $name [add_buffer $::trunk_master ${name}_root $x $y $root_net] $members
}

# TRUNK WIRES
# The trunk nets keep the default rule. With twice the width and spacing on met3 and met4 for 620
# clock nets, global routing overflowed at the west mouth of the band 0 channel, where met3 is
# nearly full (run-9: about 750 overflows after 50 extra iterations, none in route-8 without it).

# TREE BELOW THE TAPS
# Only the nets below the trunk get a tree: the taps' nets and every other net that reaches a
# register clock pin, among them the mux's own flops and the ring tree.
set tree_nets [dict create]
foreach net $::clock_tap_nets {
    dict set tree_nets $net 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *dlclkp* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match clock_trunk_* [$net getName]]} continue
        dict set tree_nets [$net getName] 1
    }
}
# The tree's nets get no double-spacing rule. With it on the 430 tree nets the global router gave
# the rule up net by net and did not finish, and the channels need the tracks (route-3).
set ::env(CTS_ARGS) [list -apply_ndr none -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -dont_use_dummy_load -repair_clock_nets \
    -clk_nets [join [dict keys $tree_nets] " "]]
utl::report "Clock tree below the trunk on [dict size $tree_nets] nets."
