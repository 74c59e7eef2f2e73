# SRAM CLOCK PINS
# Each SRAM's clock pin joins the leaf net that clocks most of its read registers, so that the
# half-cycle read loses no skew between the macro and its capture flops.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk0]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
    set votes [dict create]
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[string match dout0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pending [list [$iterm getNet] 0]
        }
    }

    # Repair may have put buffers between the macro and its read registers, so the walk passes
    # through up to three buffers.
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                set clock_net [[[$load getInst] findITerm CLK] getNet]
                if {$clock_net ne "NULL"} {
                    dict incr votes [$clock_net getName]
                }
            } elseif {$depth < 3 && [string match *buf* [$master getName]]} {
                lappend pending [list [[[$load getInst] findITerm X] getNet] [expr {$depth + 1}]]
            }
        }
    }
    if {[dict size $votes] == 0} {
        utl::error FLW 911 "No read register found for [$inst getName]."
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    $clock_pin connect [$block findNet $leaf]
    utl::report "SRAM [$inst getName] clocked from $leaf, with [dict get $votes $leaf] of its read registers."
}

# LEAF GROUPS
# A leaf group is the register and macro clock pins on one net below a tap. The tree builder leaves
# some groups a level short, so the padding works on groups rather than on whole taps.
proc sta_pin {iterm} {
    return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {([$master isBlock] || [$master isSequential]) && [[$iterm getMTerm] getName] in {CLK clk0}}]
}

proc clock_input {inst} {
    set iterm [$inst findITerm A]
    return [expr {$iterm eq "NULL" ? [$inst findITerm CLK] : $iterm}]
}

# TAPS
# The taps are the buffers and clock gates that the trunk drives. The tree builder puts a root
# buffer of its own behind every tap. Where that buffer is a buffer tap's only load, the tap is
# taken out and the root buffer joins the trunk in its place. Behind a clock gate the root buffer
# is taken out instead where it drives no more than gate_fanout buffers, which the gate then drives
# itself. The gate is too weak for the wider roots.
set gate_fanout 4
set taps {}
foreach inst [$block getInsts] {
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_trunk_* [[$driver getInst] getName]] \
        && ![string match clock_trunk_* [$inst getName]]} {
        lappend taps $inst
    }
}
set branch_roots {}
set bypassed 0
foreach tap $taps {
    set input_net [[clock_input $tap] getNet]
    set output_net [[$tap getFirstOutput] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} continue
    set root [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match clock_tap_* [$tap getName]] && ![is_sink [lindex $loads 0]] \
        && [[$root getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16"} {
        [lindex $loads 0] disconnect
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $output_net
        [$root findITerm A] connect $input_net
        lappend branch_roots $root
        incr bypassed
    } elseif {[llength $loads] == 1 && [string match *dlclkp* [[$tap getMaster] getName]] \
        && ![is_sink [lindex $loads 0]] && [[$root getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16" \
        && [llength [[[$root getFirstOutput] getNet] getITerms]] <= $gate_fanout + 1} {
        set root_net [[$root getFirstOutput] getNet]
        foreach iterm [$root_net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $output_net
            }
        }
        odb::dbInst_destroy $root
        odb::dbNet_destroy $root_net
        lappend branch_roots $tap
        incr bypassed
    } else {
        lappend branch_roots $tap
    }
}
utl::report "Clock taps: $bypassed of [llength $taps] bypassed."

set groups {}
set tap_pins [dict create]
foreach tap $branch_roots {
    set pending [list [[$tap getFirstOutput] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_sink $iterm]} {
                lappend sinks [sta_pin $iterm]
                continue
            }
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        if {[llength $sinks] > 0} {
            lappend groups $sinks
            dict lappend tap_pins [$tap getName] {*}$sinks
        }
    }
}

proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { pin_arrival $pin }]
    set arrivals [lsearch -all -inline -not -exact $arrivals ""]
    if {[llength $arrivals] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A group whose net also feeds other buffers first gets a buffer of its own, so that the delay
# cells can go ahead of a single input.
proc group_driver {pins} {
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set members [lmap pin $pins { sta::sta_to_db_pin $pin }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || $iterm in $members} continue
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            return ""
        }
    }
    return [[$net getFirstOutput] getInst]
}

# PADDING
# The early taps are delayed first by clock delay cells ahead of the tap, and the groups then take
# up what is left, so that most cells stand at the taps. A round takes for every early branch the
# largest cell that does not overshoot the latest branch's mean arrival, with the delay that cells of
# that kind measured in the round before, and stops once every branch is within the tolerance.
# The cells drive one buffer input each, so neither the trunk nor the leaf nets gain load. A branch
# is padded to 0.03 ns short of the target, because single cells vary by more than that around their
# kind's mean and an overshoot raises every later target.
proc pad_branches {level branches tolerance rounds} {
    upvar pad_delays pad_delays
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pads {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set measured [dict create]
        foreach pad $pads {
            lassign $pad name master
            set output [pin_arrival [get_pins $name/X]]
            set input [pin_arrival [get_pins $name/A]]
            if {$output ne "" && $input ne ""} {
                dict lappend measured $master [expr {$output - $input}]
            }
        }
        dict for {master delays} $measured {
            dict set pad_delays $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        }
        set pads {}

        set arrivals [lmap branch $branches { mean_arrival [lindex $branch 1] }]
        set known [lsearch -all -inline -not -exact $arrivals ""]
        set latest [tcl::mathfunc::max {*}$known]
        set earliest [tcl::mathfunc::min {*}$known]
        utl::report [format "Clock balance, %s round %d: %d branches, mean arrivals %.3f to %.3f ns, cell delays %s." \
            $level $round [llength $known] $earliest $latest [dict values [dict map {master delay} $pad_delays { format %.3f $delay }]]]
        if {$latest - $earliest <= $tolerance} break

        set splits 0
        foreach branch $branches arrival $arrivals {
            lassign $branch driver pins
            if {$arrival eq ""} continue
            set deficit [expr {$latest - $arrival}]
            if {$deficit <= $tolerance} continue
            if {$driver eq ""} {
                set driver [group_driver $pins]
            }
            if {$driver eq ""} {
                set box [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getBBox]
                insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pins \
                    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                    -buffer_name clock_split_[incr ::clock_split_index] -net_name clock_split_${::clock_split_index}_clk
                incr splits
                continue
            }
            set choice ""
            dict for {master delay} $pad_delays {
                if {$delay <= $deficit - 0.03 && ($choice eq "" || $delay > [dict get $pad_delays $choice])} {
                    set choice $master
                }
            }
            if {$choice eq ""} continue
            set input [clock_input $driver]
            set input_pin [string map {\\ ""} [$driver getName]]/[[$input getMTerm] getName]
            set box [$driver getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            set count [expr {max(1, int(($deficit - 0.03) / [dict get $pad_delays $choice]))}]
            for {set cell 0} {$cell < $count} {incr cell} {
                insert_buffer -buffer_cell $choice -load_pins [get_pins $input_pin] -location $location \
                    -buffer_name clock_pad_[incr ::clock_pad_index] -net_name clock_pad_${::clock_pad_index}_clk
                set pad [[[$input getNet] getFirstOutput] getInst]
                lappend pads [list [string map {\\ ""} [$pad getName]] $choice]
            }
        }
        utl::report "Clock balance, $level round $round: [llength $pads] delay cells and $splits group buffers added."
        if {[llength $pads] + $splits == 0} break
    }
}

set_propagated_clock [all_clocks]
# The first estimates lie a little above the delays measured at ss, because an overshoot raises the
# latest branch and with it every target.
set pad_delays [dict create \
    sky130_fd_sc_hd__clkdlybuf4s50_1 1.0 \
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.65 \
    sky130_fd_sc_hd__clkbuf_2 0.32 \
    sky130_fd_sc_hd__clkbuf_8 0.22]
set branches {}
dict for {name pins} $tap_pins {
    lappend branches [list [$block findInst $name] $pins]
}
pad_branches taps $branches 0.15 5
pad_branches groups [lmap pins $groups { list "" $pins }] 0.08 5

set names [lmap inst [$block getInsts] { $inst getName }]
utl::report "Clock balance: [llength [lsearch -all $names *clock_pad_*]] delay cells, [llength [lsearch -all $names clock_split_*]] group buffers."
detailed_placement
