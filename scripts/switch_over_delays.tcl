# INPUTS
# SWITCH_SPEF is read when it is set. Otherwise the wires are estimated from placement.
proc fail {message} {
    puts "FAIL switch_over_delays: $message"
    exit 1
}

foreach name {SWITCH_DB SWITCH_SDC SWITCH_LIBS SWITCH_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(SWITCH_MODE)
set spef [expr {[info exists ::env(SWITCH_SPEF)] ? $::env(SWITCH_SPEF) : ""}]
foreach path [concat $::env(SWITCH_DB) $::env(SWITCH_SDC) $::env(SWITCH_LIBS) $spef] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# DESIGN
foreach library $::env(SWITCH_LIBS) {
    if {[catch {read_liberty $library} message]} {
        fail "cannot read $library: $message"
    }
}
if {[catch {read_db $::env(SWITCH_DB)} message]} {
    fail "cannot read $::env(SWITCH_DB): $message"
}
if {[catch {read_sdc $::env(SWITCH_SDC)} message]} {
    fail "cannot read $::env(SWITCH_SDC): $message"
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    puts "PARASITICS $mode read from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS $mode estimated from placement"
}
report_worst_slack -max -digits 3

# SELECT PATHS
# Paths are searched to the first stages and sorted by their start, rather than searched from
# rate_sel, whose fanout reaches the clock gates. Both bounds ignore clock latency, so a path's
# arrival counts from its launching edge.
set first_stages [get_cells -quiet {u_clock_mux/stage1_a* u_clock_mux/stage1_b*}]
set ends {}
if {[llength $first_stages] == 2} {
    set ends [sta::find_timing_paths -to $first_stages -path_delay max -group_path_count 1000 -endpoint_path_count 1000]
} else {
    puts "MISSING $mode [llength $first_stages] cells match u_clock_mux/stage1_a* and u_clock_mux/stage1_b*"
}
set worst {}
foreach end $ends {
    if {![$end is_path_delay]} continue
    set start [[[$end path] start_path] pin]
    set from [get_full_name [expr {[$start is_top_level_port] ? $start : [$start instance]}]]
    set to [get_full_name [[$end pin] instance]]
    if {$from eq "rate_sel"} {
        set term select
    } elseif {[regexp {^u_clock_mux/stage[12]_([ab])} $from -> side]
              && ![string match "u_clock_mux/stage1_$side*" $to]} {
        set term stages
    } else {
        continue
    }
    set delay [expr {[$end data_arrival_time] * 1e9}]
    set key [list $term $from $to]
    if {![dict exists $worst $key] || $delay > [dict get $worst $key]} {
        dict set worst $key $delay
    }
}
dict for {key delay} $worst {
    puts [format "DELAY %s %s %s %s %.3f" $mode {*}$key $delay]
}

# CLOCK PATH
# core_clk is defined at the mux output, so its arrival there is the way from the selected clock pin.
# That clock is the one sample clock that reaches the mux input.
proc clocks_at {pin} {
    set names {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [[$paths next] tag] -> name]} {
                lappend names $name
            }
        }
        $paths finish
    }
    return [lsort -unique $names]
}

set mux_output [get_pins -quiet u_clock_mux/u_test_mux/Y]
set mux_input [get_pins -quiet u_clock_mux/u_test_mux/A0]
if {[llength $mux_output] != 1 || [llength $mux_input] != 1} {
    puts "MISSING $mode u_clock_mux/u_test_mux is not in the database"
} elseif {[llength [clocks_at $mux_input]] != 1} {
    puts "MISSING $mode u_clock_mux/u_test_mux/A0 has the clocks [list [clocks_at $mux_input]], not exactly one"
} else {
    set source [get_full_name [lindex [get_property [get_clocks [clocks_at $mux_input]] sources] 0]]
    set clock [sta::find_clock core_clk]
    set latest ""
    foreach vertex [$mux_output vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ core_clk ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set delay [expr {([$path arrival] - [$clock time $edge]) * 1e9}]
                if {$latest eq "" || $delay > $latest} {
                    set latest $delay
                }
            }
            $paths finish
        }
    }
    if {$latest eq ""} {
        puts "MISSING $mode core_clk does not reach u_clock_mux/u_test_mux/Y"
    } else {
        puts [format "DELAY %s clock %s u_clock_mux/u_test_mux/Y %.3f" $mode $source $latest]
    }
}
puts "END $mode"
