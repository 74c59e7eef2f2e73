# INPUTS
# CLOCK_SPEF is read when set. Otherwise the database's wires are extracted with the rules in
# CLOCK_RC, or estimated from placement where CLOCK_RC is "placement" (before routing).
proc fail {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

foreach name {CLOCK_DB CLOCK_SDC CLOCK_LIBS CLOCK_MODE CLOCK_INSERTION_NS CLOCK_SKEW_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_SDC) $::env(CLOCK_LIBS)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set mode $::env(CLOCK_MODE)
set insertion_limit $::env(CLOCK_INSERTION_NS)
set skew_limit $::env(CLOCK_SKEW_NS)

# DESIGN
foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)

# Clocks are propagated before parasitics are estimated, which leaves out ideal nets.
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
        fail "cannot read $::env(CLOCK_SPEF): $message"
    }
} elseif {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} elseif {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
    # The extracted wires stay in the database until they are written out and read back, and the
    # timer would otherwise see pin loads only.
    if {![file readable $::env(CLOCK_RC)]} {
        fail "cannot read $::env(CLOCK_RC)"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLOCK_RC)
    set spef_channel [file tempfile spef_path clock_report.spef]
    close $spef_channel
    write_spef $spef_path
    set status [catch {read_spef $spef_path} message]
    file delete $spef_path
    if {$status} {
        fail "the extracted parasitics cannot be read back: $message"
    }
} else {
    fail "neither CLOCK_SPEF nor CLOCK_RC is set"
}

# Insertion is judged without the derates that the SDC sets for timing. Arrivals are read once the
# timer has been updated.
unset_timing_derate
report_worst_slack -max -digits 3

# SINK ARRIVALS
# Every register and macro clock pin of a clock, from the clock's source pin, late rising edge.
proc sink_arrivals {clock_name} {
    set arrivals {}
    foreach register [all_registers -clock $clock_name -edge_triggered] {
        foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
            lappend arrivals [list $arrival [get_full_name $pin] $pin]
        }
    }
    return [lsort -real -index 0 $arrivals]
}

# BRANCH SEGMENTS
# Late arrival in ns of the rising clock edge's network at a pin, for one transition there. Paths
# that carry the clock as data, or start from its falling edge, are left out.
proc edge_arrival {pin transition} {
    set latest ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ \S+ \^ \((clock prop|genclk)\)} [$path tag]]} continue
            set arrival [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
}

proc net_driver {pin} {
    set driver ""
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver]} {
            set driver $other
        }
    }
    $pins finish
    return $driver
}

proc centre {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The branch is followed from the sink back to the clock port, through the input and transition of
# each cell that give the latest arrival. Each step is a cell with the wire it drives.
proc branch_steps {sink} {
    set steps {}
    set load $sink
    set transition rise
    while 1 {
        set load_arrival [edge_arrival $load $transition]
        set driver [net_driver $load]
        if {$driver eq "" || $load_arrival eq ""} {
            fail "the clock path to [get_full_name $sink] stops at [get_full_name $load]"
        }
        if {[$driver is_top_level_port]} {
            set port_arrival [edge_arrival $driver $transition]
            if {$port_arrival eq ""} {
                set port_arrival 0.0
            }
            # The SDC's driving cell acts on the port's net, so the delay up to the first cell is
            # counted as the driver's.
            lappend steps [list [get_full_name $driver] port "" [expr {$load_arrival - $port_arrival}] 0.0 $load_arrival ""]
            break
        }
        set output_arrival [edge_arrival $driver $transition]
        set inst [$driver instance]
        set best ""
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set input [$pins next]
            if {[sta::pin_direction $input] ne "input"} continue
            foreach timing_edge [get_timing_edges -from $input -to $driver] {
                foreach arc [$timing_edge timing_arcs] {
                    if {[$arc to_edge_name] ne $transition} continue
                    set arrival [edge_arrival $input [$arc from_edge_name]]
                    if {$arrival ne "" && ($best eq "" || $arrival > [lindex $best 1])} {
                        set best [list $input $arrival [$arc from_edge_name]]
                    }
                }
            }
        }
        $pins finish
        if {$best eq ""} {
            fail "no clock arc into [get_full_name $driver] on the path to [get_full_name $sink]"
        }
        lassign $best input input_arrival input_transition
        set length ""
        if {![$load is_top_level_port]} {
            lassign [centre $inst] x1 y1
            lassign [centre [$load instance]] x2 y2
            set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        lappend steps [list [get_full_name $inst] [get_name [$inst cell]] $input_arrival \
            [expr {$output_arrival - $input_arrival}] [expr {$load_arrival - $output_arrival}] $load_arrival $length]
        set load $input
        set transition $input_transition
    }
    return [lreverse $steps]
}

# Segment kinds by instance, as flow/clock_trunk.tcl and flow/clock_balance.tcl name them.
proc segment_kind {name master last} {
    switch -glob -- $name {
        u_clock_mux/u_test_mux { return "test multiplexer" }
        u_clock_mux/* { return "clock mux" }
        clock_scan_* { return "scan clock repeater" }
        clock_root_* { return "root buffer" }
        clock_trunk_*_root { return "trunk root" }
        clock_trunk_* { return "trunk node" }
        clock_pad_* - clock_split_* { return "balance cell" }
    }
    if {[string match clock_gate_* $name] || [string match clock_tap_* $name] || [string match *dlclkp* $master]} {
        return "branch gate or tap"
    }
    if {$last} {
        return "leaf"
    }
    return "tree level"
}

# BUDGETS
# The specification's budgets at ss without derates. A trunk cell gets 0.63 ns for each mm of the
# wire it drives, and the trunk class the sum of its cells' shares up to 1.95 ns.
set wire_ns_per_mm 0.63
set trunk_budget 1.95
set group_budgets [dict create \
    "pin, clock mux and test multiplexer" 0.70 \
    "branch gate or tap" 0.40 \
    "tree levels" 0.40 \
    "leaf" 0.30]
set class_budgets [dict create mux 0.70 branch 1.10]
set total_budget 3.75

# Budgets hold in the FUNC modes only, so a branch in SCAN_SHIFT gets its class sums alone.
proc report_branch {mode label sink_name sink judged} {
    upvar #0 wire_ns_per_mm wire_ns_per_mm trunk_budget trunk_budget group_budgets group_budgets \
        class_budgets class_budgets total_budget total_budget
    set steps [branch_steps $sink]
    puts [format "BRANCH %s %s %s" $mode $label $sink_name]
    puts [format "SEGMENT %-20s %-36s %-26s %7s %7s %7s %8s %7s %7s" kind instance cell "cell" "wire" "delay" "arrival" "wire_um" "budget"]
    set classes [dict create mux 0.0 trunk 0.0 branch 0.0 balance 0.0]
    set groups [dict create]
    set trunk_share 0.0
    set wire_total 0.0
    set over {}
    set index 0
    foreach step $steps {
        lassign $step name master input_arrival cell_delay wire_delay arrival length
        set last [expr {$index == [llength $steps] - 1}]
        incr index
        if {$master eq "port"} {
            set kind pin
            set delay $arrival
        } else {
            set kind [segment_kind $name $master $last]
            set delay [expr {$cell_delay + $wire_delay}]
        }
        set wire_total [expr {$wire_total + $wire_delay}]
        set budget ""
        switch -- $kind {
            pin - "clock mux" - "test multiplexer" - "scan clock repeater" {
                set class mux
                set group "pin, clock mux and test multiplexer"
            }
            "root buffer" - "trunk root" - "trunk node" {
                set class trunk
                set group ""
                set budget [expr {$wire_ns_per_mm * $length / 1000.0}]
                set trunk_share [expr {$trunk_share + $budget}]
                if {$delay > $budget} {
                    lappend over [list $kind $name $delay $budget]
                }
            }
            "balance cell" {
                set class balance
                set group ""
            }
            default {
                set class branch
                set group [expr {$kind eq "tree level" ? "tree levels" : $kind}]
            }
        }
        dict set classes $class [expr {[dict get $classes $class] + $delay}]
        if {$group ne ""} {
            dict set groups $group [expr {([dict exists $groups $group] ? [dict get $groups $group] : 0.0) + $delay}]
        }
        if {$kind in {"branch gate or tap" leaf}} {
            set budget [dict get $group_budgets $kind]
        }
        puts [format "SEGMENT %-20s %-36s %-26s %7.3f %7.3f %7.3f %8.3f %7s %7s" $kind $name \
            [expr {$master eq "port" ? "-" : $master}] $cell_delay $wire_delay $delay $arrival \
            [expr {$length eq "" ? "-" : [format %.0f $length]}] [expr {$budget eq "" ? "-" : [format %.3f $budget]}]]
    }

    if {!$judged} {
        foreach class {mux trunk branch balance} {
            puts [format "CLASS %s %s %-8s %6.3f ns" $mode $label $class [dict get $classes $class]]
        }
        return $wire_total
    }

    # The groups that share one budget are judged as a whole.
    dict for {group delay} $groups {
        set budget [dict get $group_budgets $group]
        if {$delay > $budget} {
            lappend over [list $group "" $delay $budget]
        }
    }
    dict set class_budgets trunk [expr {min($trunk_share, $trunk_budget)}]
    set total [expr {[dict get $classes mux] + [dict get $classes trunk] + [dict get $classes branch]}]
    foreach class {mux trunk branch balance} {
        set delay [dict get $classes $class]
        if {$class eq "balance"} {
            puts [format "CLASS %s %s %-8s %6.3f ns, no budget" $mode $label $class $delay]
            continue
        }
        set budget [dict get $class_budgets $class]
        puts [format "CLASS %s %s %-8s %6.3f ns, budget %6.3f ns%s" $mode $label $class $delay $budget \
            [expr {$delay > $budget ? [format ", over by %.3f ns" [expr {$delay - $budget}]] : ""}]]
    }
    puts [format "CLASS %s %s %-8s %6.3f ns, budget %6.3f ns%s, arrival %.3f ns with the balance cells" $mode $label total \
        $total $total_budget [expr {$total > $total_budget ? [format ", over by %.3f ns" [expr {$total - $total_budget}]] : ""}] \
        [expr {$total + [dict get $classes balance]}]]
    foreach item $over {
        lassign $item kind name delay budget
        puts [format "OVER %s %s %s%s %.3f ns against %.3f ns" $mode $label $kind [expr {$name eq "" ? "" : " $name"}] $delay $budget]
    }
    return $wire_total
}

set failures 0
foreach clock_name {core_clk ring_clk scan_clk} {
    if {[llength [get_clocks -quiet $clock_name]] == 0} {
        if {$clock_name eq "core_clk"} {
            puts "FAIL core_clk: not defined in $mode"
            incr failures
        }
        continue
    }
    set arrivals [sink_arrivals $clock_name]
    if {[llength $arrivals] == 0} {
        puts "FAIL $clock_name: no sink arrivals in $mode"
        incr failures
        continue
    }
    lassign [lindex $arrivals 0] earliest earliest_name earliest_pin
    lassign [lindex $arrivals end] latest latest_name latest_pin
    set spread [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / [llength $arrivals]}]
    puts [format "CLOCK %s %s sinks %d insertion max %.3f ns (%s) min %.3f ns (%s) spread %.3f ns mean %.3f ns" \
        $mode $clock_name [llength $arrivals] $latest $latest_name $earliest $earliest_name $spread $mean]

    if {$clock_name ne "core_clk"} continue
    set judged [expr {$mode ne "SCAN_SHIFT"}]
    set slowest_wire [report_branch $mode slowest $latest_name $latest_pin $judged]
    report_branch $mode fastest $earliest_name $earliest_pin $judged
    if {$slowest_wire <= 0.0} {
        puts "FAIL parasitics: no wire delay on the slowest branch, so the extracted wires did not reach the timer"
        incr failures
    }

    # LIMITS
    # Only core_clk has limits in the specification. The ring and scan trees are reported.
    if {$mode eq "SCAN_SHIFT"} continue
    if {$latest > $insertion_limit} {
        puts [format "FAIL insertion: %s %.3f ns above %.3f ns" $mode $latest $insertion_limit]
        incr failures
    } else {
        puts [format "PASS insertion: %s %.3f ns within %.3f ns" $mode $latest $insertion_limit]
    }
    if {$spread > $skew_limit} {
        puts [format "FAIL skew: %s %.3f ns above %.3f ns" $mode $spread $skew_limit]
        incr failures
    } else {
        puts [format "PASS skew: %s %.3f ns within %.3f ns" $mode $spread $skew_limit]
    }
}

# PATH-BASED SKEW
# The spread above counts every sink, so it is stricter than these figures.
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
exit [expr {$failures > 0}]
