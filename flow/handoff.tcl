# HAND-OFF VIEWS
# HANDOFF_VIEW picks one view: abstract (LEF), parasitics (SPEF), timing (Liberty of one corner) or
# constraints (SDC of one mode). Each corner's timing model is written in a session of its own,
# because with several corners loaded the fast model takes the slow clock-to-output.
foreach name {HANDOFF_VIEW HANDOFF_DB HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff: $name is not set"
        exit 1
    }
}
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUT)

foreach library [expr {[info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : ""}] {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)

switch $view {
    abstract {
        write_abstract_lef -bloat_occupied_layers $output
    }
    parasitics {
        extract_parasitics -ext_model_file $::env(HANDOFF_RC)
        write_spef $output
    }
    timing {
        read_spef $::env(HANDOFF_SPEF)
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]

        # The clock ports' driving cell would be counted into every arc of the model, so the
        # clocks are driven ideally here and the integrator's own tree supplies that delay.
        set_drive 0 [get_ports {smp_a smp_b ring_clk scan_clk}]
        write_timing_model -library_name dcr_$::env(HANDOFF_CORNER) $output
    }
    constraints {
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $output
    }
    default {
        puts "FAIL handoff: unknown view $view"
        exit 1
    }
}
puts "PASS handoff: $view written to $output"
