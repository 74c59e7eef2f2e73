# INPUTS
# GATING_SPEF is read when it exists and otherwise first extracted from the database's wires with
# the rules in GATING_RC. GATING_RC "placement" estimates wires from placement instead, for a
# database before routing.
proc fail {message} {
    puts "FAIL clock_gating: $message"
    exit 1
}

foreach name {GATING_DB GATING_SDC GATING_LIBS GATING_MODE GATING_CORNER GATING_RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(GATING_DB) $::env(GATING_SDC) $::env(GATING_LIBS)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set mode $::env(GATING_MODE)
set corner $::env(GATING_CORNER)
set rc $::env(GATING_RC)

# DESIGN
foreach library $::env(GATING_LIBS) {
    read_liberty $library
}
read_db $::env(GATING_DB)

# PARASITICS
set spef [expr {[info exists ::env(GATING_SPEF)] ? $::env(GATING_SPEF) : ""}]
if {$rc eq "placement"} {
    set parasitics "estimated from placement"
} elseif {$spef eq ""} {
    fail "GATING_SPEF is not set"
} elseif {[file exists $spef]} {
    set parasitics "read from [file tail $spef]"
} else {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        fail "$::env(GATING_DB) has no routed signal net to extract"
    }
    if {![file readable $rc]} {
        fail "cannot read $rc"
    }
    extract_parasitics -ext_model_file $rc
    write_spef $spef.part
    file rename -force $spef.part $spef
    set parasitics "extracted with [file tail $rc]"
}

# CONSTRAINTS
# The port budgets ask for the mean clock arrival while the SDC is read, which needs a built tree.
set ::clock_tree_built 1
read_sdc $::env(GATING_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1

# The SDC sets loads after its arrival queries, so the wires are read only now.
if {$rc eq "placement"} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# GATING CHECKS
# Every timing check that ends on an input of the mux's cells, with the clock that captures it.
# A check on the enable of a latch clock gate comes from its Liberty view, one on another cell is
# inferred by the timer.
set gates {u_clock_mux/u_gate_a u_clock_mux/u_gate_b}
set others {u_clock_mux/u_combine u_clock_mux/u_test_mux u_ring_clock_mux/u_test_mux}
set checks {}
foreach name [concat $gates $others] {
    set instance [get_cells -quiet $name]
    if {[llength $instance] != 1} {
        fail "$name is not in the database"
    }
    set cell [get_property $instance ref_name]
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        foreach side {max min} {
            foreach end [sta::find_timing_paths -path_delay $side -to $pin -group_path_count 1000 \
                             -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                set role [$end check_role]
                set clock [$end target_clk]
                set clock_name [expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}]
                set key [list [get_full_name $pin] $cell $role $clock_name]
                set slack [expr {[$end slack] * 1e9}]
                if {![dict exists $checks $key] || $slack < [dict get $checks $key]} {
                    dict set checks $key $slack
                }
            }
        }
    }
}

# Inferred checks on any other cell of the two muxes.
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_gated_clock]} continue
        set pin [$end pin]
        if {![string match u_clock_mux/* [get_full_name $pin]] && ![string match u_ring_clock_mux/* [get_full_name $pin]]} continue
        set key [list [get_full_name $pin] [get_property [$pin instance] ref_name] [$end check_role] \
                     [get_full_name [$end target_clk]]]
        if {![dict exists $checks $key]} {
            dict set checks $key [expr {[$end slack] * 1e9}]
        }
    }
}

# REPORT
puts "GATING $mode $corner parasitics $parasitics"
set failures 0
set found {}
dict for {key slack} $checks {
    lassign $key pin cell role clock
    puts [format "CHECK %s %s %s %s %s %s %.3f" $mode $corner $pin $cell [string map {" " _} $role] $clock $slack]
    dict set found $pin $role 1
    if {$slack < 0} {
        puts [format "FAIL slack: %s %s %s %s against %s %.3f ns" $mode $corner $pin $role $clock $slack]
        incr failures
    }
}

# The combining gate and the test multiplexers are listed even where the timer finds no check.
foreach name $others {
    if {[llength [dict filter $checks script {key slack} { string match $name/* [lindex $key 0] }]] == 0} {
        puts "NONE $mode $corner $name [get_property [get_cells $name] ref_name] no check on its inputs"
    }
}

# Each gate's enable must keep its setup and hold check in every mode.
foreach name $gates {
    foreach role {setup hold} {
        if {![dict exists $found $name/GATE $role]} {
            puts "FAIL missing: $mode $corner $name/GATE has no $role check"
            incr failures
        }
    }
}
if {[dict size $checks] == 0} {
    puts "FAIL missing: $mode $corner no gating check found on the clock mux"
    incr failures
}
if {$failures == 0} {
    puts "PASS clock_gating: $mode $corner [dict size $checks] checks, none negative"
}
exit [expr {$failures > 0}]
