# HAND-OFF VIEWS
# HANDOFF_VIEW picks one view: abstract (LEF), netlist (Verilog with and without power pins),
# parasitics (SPEF of one corner), constraints (SDC of one mode) or timing (Liberty of one mode and
# corner). Each timing model is written in a session of its own with one corner loaded, because with
# several corners loaded the fast model takes the slow clock-to-output.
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
    netlist {
        # Cells without signal pins (fill, tap, decap) go only into the netlist with supplies.
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signals [lsearch -all -exact [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]
                if {[llength $signals] == 0} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $output
        write_verilog -include_pwr_gnd $::env(HANDOFF_POWER_OUT)
    }
    parasitics {
        extract_parasitics -ext_model_file $::env(HANDOFF_RC)
        write_spef $output
    }
    constraints {
        # The result port counts from the mean core_clk arrival at its registers, which the SDC finds
        # only on propagated clocks with parasitics, so both are in place before it is read.
        read_spef $::env(HANDOFF_SPEF)
        set sta_propagate_all_clocks 1
        read_sdc $::env(HANDOFF_SDC)
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $output

        # write_sdc drops -reference_pin, so the result port's delays are given their pin again.
        set channel [open $output]
        set constraints [read $channel]
        close $channel
        set delays [regexp -all -line {^set_(?:input|output)_delay .*\[get_ports \{res_} $constraints]
        if {$delays > 0} {
            set reference [get_full_name [lindex [at_mean_arrival core_clk] 3]]
            set reference [string map {[ \\[ ] \\]} $reference]
            set pattern {^(set_(?:input|output)_delay \S+ -clock \[get_clocks \{core_clk\}\])( .*\[get_ports \{res_(?:ready|valid|data\[\d+\])\}\])$}
            set patched [regsub -all -line $pattern $constraints "\\1 -reference_pin \[get_pins {$reference}\]\\2" constraints]
            if {$patched != $delays} {
                puts "FAIL handoff: $patched of $delays result port delays count from core_clk"
                exit 1
            }
            set channel [open $output w]
            puts -nonewline $channel $constraints
            close $channel
            puts "handoff: $patched result port delays count from $reference"
        }
    }
    timing {
        # The driving cells are left out, so that the integrator's own drivers are not counted twice.
        set channel [open $::env(HANDOFF_SDC)]
        set constraints [read $channel]
        close $channel
        set model_sdc [file join $::env(HANDOFF_WORK) [file rootname [file tail $output]].sdc]
        set channel [open $model_sdc w]
        puts $channel [regsub -all -line {^set_driving_cell .*$} $constraints {}]
        close $channel
        read_sdc $model_sdc
        read_spef $::env(HANDOFF_SPEF)

        # The model relates every arc to a clock pin, so core_clk and the forwarded clock are
        # removed and their master clock reaches the registers and core_clk_out through the mux.
        delete_generated_clock [get_clocks {core_clk core_clk_out}]
        set_propagated_clock [all_clocks]
        write_timing_model -library_name [file rootname [file tail $output]] $output

        # OpenSTA adds the model's clock tree paths to the capture clock once more, on top of the
        # insertion already in every setup and hold value, so those groups are dropped.
        set channel [open $output]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set group {}
        set dropped 0
        foreach line $lines {
            if {$group eq "" && [string trim $line] ne "timing() \{"} {
                lappend kept $line
                continue
            }
            lappend group $line
            if {$line eq "      \}"} {
                if {[string match *_clock_tree_path* [join $group]]} {
                    incr dropped
                } else {
                    lappend kept {*}$group
                }
                set group {}
            }
        }
        set channel [open $output w]
        puts -nonewline $channel [join $kept \n]
        close $channel
        puts "handoff: $dropped clock tree path groups dropped"
    }
    default {
        puts "FAIL handoff: unknown view $view"
        exit 1
    }
}
puts "PASS handoff: $view written to $output"
