# RING CLOCK
# The ring's flops spread over the band 0 channel and the east logic, and the tree builder's leaf
# clusters of 40 sinks there span up to 690 um, so their clock pins see up to 312 ps of slew at tt
# against 150 ps (route-8). Each long or heavily loaded net of the ring tree is split among copies of
# its driver on the same input net, one for each group of nearby sinks, so the levels of the tree
# stay as they are. Hold repair follows in the ECO.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks are grouped by k-means with at most 1.2 times the mean in a group, the first group seeded at
# the driver and each other one at the sink farthest from the seeds before it. With seeds spread
# along the net instead, the first stage of the ring reset synchroniser, 1.5 mm from the other sinks
# of its branch net, shared a copy placed between them and saw 289 ps of slew at tt (run-13).
proc split_net {net span_limit sink_limit} {
    set block [$net getBlock]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set groups [expr {max(int(ceil(double($span) / $span_limit)), int(ceil(double([llength $sinks]) / $sink_limit)))}]
    if {$driver eq "" || $groups < 2} {
        return 0
    }

    set seeds [list [center $driver]]
    for {set group 1} {$group < $groups} {incr group} {
        set farthest {}
        set farthest_distance -1
        foreach sink $sinks {
            lassign $sink iterm x y
            set distance [tcl::mathfunc::min {*}[lmap seed $seeds { expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])} }]]
            if {$distance > $farthest_distance} {
                set farthest_distance $distance
                set farthest [list $x $y]
            }
        }
        lappend seeds $farthest
    }
    set room [expr {int(ceil(1.2 * [llength $sinks] / $groups))}]
    for {set round 0} {$round < 10} {incr round} {
        set members [lrepeat $groups {}]
        foreach sink $sinks {
            lassign $sink iterm x y
            set choices {}
            for {set group 0} {$group < $groups} {incr group} {
                lassign [lindex $seeds $group] sx sy
                lappend choices [list $group [expr {abs($x - $sx) + abs($y - $sy)}]]
            }
            foreach choice [lsort -integer -index 1 $choices] {
                set group [lindex $choice 0]
                if {[llength [lindex $members $group]] < $room} break
            }
            lset members $group [concat [lindex $members $group] [list $sink]]
        }
        for {set group 1} {$group < $groups} {incr group} {
            set group_sinks [lindex $members $group]
            if {[llength $group_sinks] == 0} continue
            set sx [expr {round([tcl::mathop::+ {*}[lmap sink $group_sinks { lindex $sink 1 }]] / double([llength $group_sinks]))}]
            set sy [expr {round([tcl::mathop::+ {*}[lmap sink $group_sinks { lindex $sink 2 }]] / double([llength $group_sinks]))}]
            lset seeds $group [list $sx $sy]
        }
    }

    # The driver keeps the group nearest to it when its own group ends empty. On run-20 a branch
    # buffer lost every sink to its copies, and the router stopped on its output pin without a
    # guide (DRT-0222).
    if {[llength [lindex $members 0]] == 0} {
        lassign [center $driver] dx dy
        set nearest ""
        set nearest_distance -1
        for {set group 1} {$group < $groups} {incr group} {
            if {[llength [lindex $members $group]] == 0} continue
            lassign [lindex $seeds $group] sx sy
            set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $group
                set nearest_distance $distance
            }
        }
        lset members 0 [lindex $members $nearest]
        lset members $nearest {}
    }

    set input [[$driver findITerm A] getNet]
    set master [$driver getMaster]
    set added 0
    lappend ::ring_clock_nets [$input getName] [$net getName]
    for {set group 1} {$group < $groups} {incr group} {
        set group_sinks [lindex $members $group]
        if {[llength $group_sinks] == 0} continue
        set buffer [odb::dbInst_create $block $master "[$driver getName]_split_$group"]
        lassign [lindex $seeds $group] sx sy
        $buffer setLocation $sx $sy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set output [odb::dbNet_create $block "[$net getName]_split_$group"]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        lappend ::ring_clock_nets [$output getName]
        foreach sink $group_sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr added
    }
    return $added
}

# From the leaves up, since the copies of one level load the level above. The first level and the
# root buffer stay single. Copies of the root made the multiplexer drive 0.5 pF, and on run-13 the
# seven copies of the first level gave the root net 812 fF and 0.71 ns of slew at tt, which moved the
# ring flops 0.8 ns later and broke hold on ring_frame by 0.258 ns.
set ring_clock_nets {}
foreach {pattern span_limit sink_limit} [list clknet_leaf_*_ring_tree_clk $::env(RING_LEAF_SPAN) $::env(RING_LEAF_FANOUT) \
        clknet_2_*_ring_tree_clk $::env(RING_BRANCH_SPAN) $::env(RING_BRANCH_FANOUT)] {
    set split_nets 0
    set added_buffers 0
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} continue
        set added [split_net $net [expr {$span_limit * $dbu}] $sink_limit]
        if {$added > 0} {
            incr split_nets
            incr added_buffers $added
        }
    }
    utl::report "Ring clock: $split_nets nets $pattern split, $added_buffers buffers added"
}

# PORT NET
# ring_clk runs from its north pin down the west strip and along the band 0 channel to its
# multiplexer, about 2.9 mm, which gave the multiplexer input over 1 ns of slew on route-8. Clock
# buffers stand along the path at the pitch below, from the multiplexer back to the pin. The
# antenna diodes that the net carried are removed by flow/eco.tcl before this step.
set port_net [$block findNet ring_clk]
set pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set mux [[lindex [$port_net getITerms] 0] getInst]
lassign [lmap value [center $mux] { expr {$value / double($dbu)} }] mux_x mux_y
set along_channel [expr {abs($mux_x - $pin_x)}]
set path_length [expr {$along_channel + abs($pin_y - $mux_y)}]
set pitch $::env(RING_PORT_PITCH)
set port_buffers 0
set load [lindex [$port_net getITerms] 0]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
for {set distance 10.0} {$distance < $path_length - $pitch / 2} {set distance [expr {$distance + $pitch}]} {
    if {$distance <= $along_channel} {
        set x [expr {$mux_x + ($pin_x > $mux_x ? 1 : -1) * $distance}]
        set y $mux_y
    } else {
        set x $pin_x
        set y [expr {$mux_y + ($pin_y > $mux_y ? 1 : -1) * ($distance - $along_channel)}]
    }
    incr port_buffers
    set buffer [odb::dbInst_create $block $buffer_master ring_clk_port_$port_buffers]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    # The net takes a name of its own: on run-12 a buffer and its net of one name made the netlist
    # unreadable (yosys: cannot add cell ring_clk_port_1), and the sign-off checks that read it failed.
    set output [odb::dbNet_create $block ring_clk_port_${port_buffers}_clk]
    $output setSigType CLOCK
    $load disconnect
    $load connect $output
    [$buffer findITerm X] connect $output
    set load [$buffer findITerm A]
    $load connect $port_net
    lappend ring_clock_nets [$output getName]
}
lappend ring_clock_nets [$port_net getName]
utl::report "Ring clock port: $port_buffers buffers over [format %.0f $path_length] um"
