# INPUTS
# RESULT_SPEF is read when it is set. Otherwise the wires are estimated from placement, which is
# meant for a database before routing.
proc fail {message} {
    global label
    puts "FAIL result_clock: $label$message"
    exit 1
}

set label ""
foreach name {RESULT_DB RESULT_SDC RESULT_LIBS RESULT_MODE RESULT_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(RESULT_MODE)
set corner $::env(RESULT_CORNER)
set label "$mode $corner "
set spef [expr {[info exists ::env(RESULT_SPEF)] ? $::env(RESULT_SPEF) : ""}]
foreach path [concat $::env(RESULT_DB) $::env(RESULT_SDC) $::env(RESULT_LIBS) $spef] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# DESIGN
foreach library $::env(RESULT_LIBS) {
    if {[catch {read_liberty $library} message]} {
        fail "cannot read $library: $message"
    }
}
if {[catch {read_db $::env(RESULT_DB)} message]} {
    fail "cannot read $::env(RESULT_DB): $message"
}

# CONSTRAINTS
# The SDC is read while the clocks are still ideal, so that the result port's delays count from
# core_clk alone, without the reference pin of the mean arrival. OpenSTA cannot replace an input
# delay that has a reference pin.
if {[catch {read_sdc $::env(RESULT_SDC)} message]} {
    fail "cannot read $::env(RESULT_SDC): $message"
}
set outputs [get_ports {res_valid res_data[*]}]
set ready [get_ports res_ready]
if {[llength $outputs] != 65 || [llength $ready] != 1} {
    fail "the result port has [llength $outputs] outputs and [llength $ready] res_ready"
}
if {[catch {unset_output_delay -clock core_clk $outputs; unset_input_delay -clock core_clk $ready} message]} {
    fail "the result port's delays cannot be replaced: $message"
}
set_output_delay -clock core_clk_out -max 5.5 $outputs
set_output_delay -clock core_clk_out -min 0.0 $outputs
set_input_delay -clock core_clk_out -max 5.5 $ready
set_input_delay -clock core_clk_out -min 0.0 $ready

# CLOCKS
# Before the tree the mux output drives the registers itself, and a propagated clock on that net
# means nothing, so such a database keeps ideal clocks.
set root_pins [llength [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux/u_test_mux/Y]]]]
if {$root_pins > 100} {
    set clocks "ideal, no clock tree ($root_pins pins on the mux output)"
} else {
    set clocks propagated
    set_propagated_clock [all_clocks]
}

# PARASITICS
# The SDC sets its loads first, so the wires are read last.
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    set parasitics "read from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "CLOCKS $mode $corner parasitics $parasitics, clocks $clocks"

# ARRIVALS
# Midway between the early and the late rising edge of a clock at a pin, as the sign-off's mean
# takes it.
proc rising_arrival {pin clock_name} {
    set times {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} $tag -> name] && $name eq $clock_name} {
                    lappend times [expr {[$path arrival] * 1e9}]
                }
            }
            $paths finish
        }
    }
    if {$times eq ""} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

report_worst_slack -max -digits 3
set registers [get_fanin -to $outputs -flat -startpoints_only -only_cells]
lappend registers {*}[get_fanout -from $ready -flat -endpoints_only -only_cells]
set arrivals {}
foreach register [lsort -unique $registers] {
    foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
        set arrival [rising_arrival $pin core_clk]
        if {$arrival eq ""} {
            fail "core_clk does not reach [get_full_name $pin]"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
}
if {[llength $arrivals] == 0} {
    fail "no register found on the result port"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set mean [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 0}]] / [llength $arrivals]}]
set forwarded [rising_arrival [sta::get_port_pin [get_ports core_clk_out]] core_clk_out]
if {$forwarded eq ""} {
    fail "core_clk_out has no arrival at its pin"
}
puts [format "ARRIVAL %s %s core_clk at %d port registers min %.3f ns (%s) mean %.3f ns max %.3f ns (%s)" \
    $mode $corner [llength $arrivals] $earliest $earliest_pin $mean $latest $latest_pin]
puts [format "ARRIVAL %s %s core_clk_out at its pin %.3f ns" $mode $corner $forwarded]
puts [format "OFFSET %s %s core_clk_out %+.3f ns from the mean, %+.3f to %+.3f ns from the registers" \
    $mode $corner [expr {$forwarded - $mean}] [expr {$forwarded - $latest}] [expr {$forwarded - $earliest}]]

# SLACK
# Worst slack at each port, read from the timing graph without a path search.
proc worst_slack {ports side} {
    set worst ""
    foreach port $ports {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "[get_full_name $port] has no $side check"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $port]]
        }
    }
    return $worst
}

# Every output path must be captured by core_clk_out, and every res_ready arrival launched by it.
foreach end [sta::find_timing_paths -to $outputs -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "no clock" : [get_full_name $clock]}]
    if {$clock_name ne "core_clk_out"} {
        fail "[get_full_name [$end pin]] is timed against $clock_name"
    }
}
foreach vertex [[sta::get_port_pin $ready] vertices] {
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set tag [[$paths next] tag]
            if {![regexp {^\S+ \S+ \S+ core_clk_out } $tag]} {
                fail "res_ready has an arrival that core_clk_out does not launch ($tag)"
            }
        }
        $paths finish
    }
}

set failures {}
foreach {group ports} [list outputs $outputs res_ready $ready] {
    lassign [worst_slack $ports max] setup setup_port
    lassign [worst_slack $ports min] hold hold_port
    puts [format "SLACK %s %s %s setup %.3f ns (%s) hold %.3f ns (%s)" $mode $corner $group \
        $setup $setup_port $hold $hold_port]
    if {$setup < 0} {
        lappend failures [format "%s setup %.3f ns at %s" $group $setup $setup_port]
    }
    if {$hold < 0} {
        lappend failures [format "%s hold %.3f ns at %s" $group $hold $hold_port]
    }
}
if {[llength $failures] > 0} {
    puts "FAIL result_clock: $mode $corner [join $failures {, }]"
    exit 1
}
puts [format "PASS result_clock: %s %s against core_clk_out, offset %+.3f ns, no negative slack" $mode $corner \
    [expr {$forwarded - $mean}]]
