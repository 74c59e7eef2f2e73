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
    read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} elseif {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
    extract_parasitics -ext_model_file $::env(CLOCK_RC)
} else {
    fail "neither CLOCK_SPEF nor CLOCK_RC is set"
}

# Insertion is judged without the derates that the SDC sets for timing.
unset_timing_derate

# SINK ARRIVALS
# Every register and macro clock pin of a clock, from the clock's source pin, late rising edge.
proc sink_arrivals {clock_name} {
    set arrivals {}
    foreach register [all_registers -clock $clock_name -edge_triggered] {
        foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    return [lsort -real -index 0 $arrivals]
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
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set spread [expr {$latest - $earliest}]
    puts [format "CLOCK %s %s sinks %d insertion max %.3f ns (%s) min %.3f ns (%s) spread %.3f ns" \
        $mode $clock_name [llength $arrivals] $latest $latest_pin $earliest $earliest_pin $spread]

    # LIMITS
    # Only core_clk has limits in the specification. The ring and scan trees are reported.
    if {$clock_name ne "core_clk" || $mode eq "SCAN_SHIFT"} continue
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
