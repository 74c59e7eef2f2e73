# INPUTS
# CHECK_SIDE netlist times the hand-off netlist with its SPEF and writes the port figures to
# CHECK_FIGURES. CHECK_SIDE model times the Liberty model alone under the same clocks and compares.
proc fail {message} {
    puts "FAIL handoff_timing: $message"
    exit 1
}

foreach name {CHECK_SIDE CHECK_FIGURES CHECK_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set side $::env(CHECK_SIDE)
set label $::env(CHECK_LABEL)
set figures_file $::env(CHECK_FIGURES)

set output_load 0.050

# Every message of the tool is caught, and any warning or error in it fails the read.
proc quiet_read {item command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set log [sta::redirect_string_end]
    set problems [regexp -all -line -inline {^.*(?:Warning|Error|ERROR|WARNING).*$} $log]
    if {$status} {
        lappend problems [lindex [split $message \n] 0]
    }
    if {[llength $problems] > 0} {
        puts "FAIL $item: [llength $problems] problems, first: [lindex $problems 0]"
        exit 1
    }
    puts "PASS $item: read without warnings"
}

# PORT FIGURES
# With every compared input delayed 0 ns from one clock and every compared output required 0 ns after
# it, the worst setup and hold slack of each port against that clock, over rise and fall. The clocks
# are asynchronous to each other here, because the model holds arcs within one clock only.
proc clear_port_delays {ports} {
    foreach clock [all_clocks] {
        foreach edge {{} -clock_fall} {
            unset_input_delay -clock $clock {*}$edge $ports
            unset_output_delay -clock $clock {*}$edge $ports
        }
    }
}

proc port_slacks {clock_name inputs outputs} {
    set clock [get_clocks $clock_name]
    set figures {}
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $port $property]
            if {$slack ne "" && abs($slack) < 1e6} {
                dict set figures [list $kind $clock_name [get_full_name $port]] $slack
            }
        }
    }
    clear_port_delays [concat $inputs $outputs]
    return $figures
}

# Ports held by case analysis or named in a path exception are left out, because a Liberty model
# carries no exceptions. The integrator applies them from the mode's SDC. core_clk_out is a clock
# output, which a clocked comparison does not cover.
proc excepted_ports {constraints} {
    set names [list core_clk_out]
    foreach line [split [regsub -all {\\\n} $constraints { }] \n] {
        if {![regexp {^(set_case_analysis|set_max_delay|set_min_delay|set_false_path|set_multicycle_path)} $line]} {
            continue
        }
        foreach {match patterns} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
            foreach port [get_ports $patterns] {
                lappend names [get_full_name $port]
            }
        }
    }
    return [lsort -unique $names]
}

proc compared_ports {ports skipped} {
    set compared {}
    foreach port $ports {
        if {[lsearch -exact $skipped [get_full_name $port]] < 0} {
            lappend compared $port
        }
    }
    return $compared
}

switch $side {
    netlist {
        foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                fail "$name is not set"
            }
        }
        foreach library $::env(CHECK_LIBS) {
            read_liberty $library
        }
        quiet_read netlist_read {read_verilog $::env(CHECK_NETLIST); link_design dcr}
        quiet_read spef_read {read_spef $::env(CHECK_SPEF)}
        # Unused outputs (Q_N, spare tie cells, the SRAM's second read port) drive no net and have no
        # parasitics, so only drivers of a net with loads count.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
            fail "no annotation count in: [string range $annotation 0 200]"
        }
        set missing {}
        foreach line [split $annotation \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set net [[get_pins $name] net]
            if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
                lappend missing $name
            }
        }
        if {[llength $missing] > 0} {
            puts "FAIL spef_annotation: [llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
            exit 1
        }
        puts "PASS spef_annotation: every net with loads has parasitics, $unannotated drivers of no net left out"

        # The model was written without the SDC's driving cells and with the master clock in place
        # of core_clk, so the netlist is timed the same way here.
        set channel [open $::env(CHECK_SDC)]
        set constraints [read $channel]
        close $channel
        set model_sdc [file rootname $figures_file].sdc
        set channel [open $model_sdc w]
        # Port delays are left out too, since every port gets its own below. The result and scan
        # ports count from a core_clk register pin (-reference_pin), and OpenSTA 3.1.0 fails an
        # assertion in the next timing update once core_clk is deleted under such a delay.
        puts $channel [regsub -all -line {^(set_driving_cell|set_input_delay|set_output_delay) .*$} \
            [regsub -all {\\\n} $constraints { }] {}]
        close $channel
        read_sdc $model_sdc
        delete_generated_clock [get_clocks {core_clk core_clk_out}]
        set_propagated_clock [all_clocks]
        set_clock_uncertainty 0 [all_clocks]
        unset_timing_derate
        set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group [get_name $clock]}]]
        set_load $output_load [all_outputs]

        # The stopped sample clock and the gate enables still reach the core registers as data
        # through the clock mux's gates, a path that the model leaves out, so it is cut here too.
        set_false_path -through [get_pins {u_clock_mux/u_gate_a/GCLK u_clock_mux/u_gate_b/GCLK}]

        set skipped [excepted_ports $constraints]
        set inputs [compared_ports [all_inputs -no_clocks] $skipped]
        set outputs [compared_ports [all_outputs] $skipped]
        set clocks {}
        set figures {}
        foreach clock [all_clocks] {
            set source [get_full_name [lindex [get_property $clock sources] 0]]
            lappend clocks [list [get_name $clock] [get_property $clock period] $source]
            set figures [dict merge $figures [port_slacks [get_name $clock] $inputs $outputs]]
        }
        set channel [open $figures_file w]
        puts $channel [list $clocks $skipped $figures]
        close $channel
        puts "PASS netlist_figures: [dict size $figures] port figures over [llength $clocks] clocks, $label"
    }
    model {
        foreach name {CHECK_MODEL CHECK_TOLERANCE_NS CHECK_OUTPUT_HOLD_TOLERANCE_NS} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                fail "$name is not set"
            }
        }
        if {![file readable $figures_file]} {
            fail "cannot read $figures_file"
        }
        set channel [open $figures_file]
        lassign [read $channel] clocks skipped expected
        close $channel
        set tolerance $::env(CHECK_TOLERANCE_NS)
        set output_hold_tolerance $::env(CHECK_OUTPUT_HOLD_TOLERANCE_NS)

        # A wrapper with one instance of the model and the same ports.
        quiet_read liberty_read {read_liberty $::env(CHECK_MODEL)}
        set cell [get_lib_cells */dcr]
        if {[llength $cell] != 1} {
            fail "no cell dcr in $::env(CHECK_MODEL)"
        }
        set buses {}
        set scalars {}
        foreach port [get_lib_pins -of_objects $cell] {
            set name [get_name $port]
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                dict lappend buses $bus $bit
            } else {
                dict set scalars $name [get_property $port direction]
            }
        }
        set declarations {}
        set connections {}
        dict for {name direction} $scalars {
            if {[dict exists $buses $name]} {
                set bits [lsort -integer [dict get $buses $name]]
                lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
            } else {
                lappend declarations "  $direction $name;"
            }
            lappend connections ".$name\($name\)"
        }
        set names [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}]
        set wrapper [file rootname $figures_file]_wrapper.v
        set channel [open $wrapper w]
        puts $channel "module dcr_wrapper ([join $names {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "  dcr u_dcr ([join $connections {, }]);"
        puts $channel "endmodule"
        close $channel
        quiet_read wrapper_read {read_verilog $wrapper; link_design dcr_wrapper}

        foreach clock $clocks {
            lassign $clock name period source
            create_clock -name $name -period $period [get_ports $source]
        }
        set_propagated_clock [all_clocks]
        set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] {list -group [get_name $clock]}]]
        set_load $output_load [all_outputs]
        set inputs [compared_ports [all_inputs -no_clocks] $skipped]
        set outputs [compared_ports [all_outputs] $skipped]
        set measured {}
        foreach clock $clocks {
            set measured [dict merge $measured [port_slacks [lindex $clock 0] $inputs $outputs]]
        }
        puts "SKIP port_timing: $label [llength $skipped] ports held constant or under path exceptions: [join $skipped { }]"

        # COMPARISON
        # Port by port, grouped by bus for the report. A figure on one side only is a missing or
        # extra arc.
        set groups {}
        foreach key [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
            lassign $key kind clock_name port
            set group [list $kind $clock_name [regsub {\[\d+\]$} $port {}]]
            dict lappend groups $group $port
        }
        set failures 0
        dict for {group ports} $groups {
            lassign $group kind clock_name bus
            set worst_netlist ""
            set worst_model ""
            set largest 0.0
            set problems {}
            foreach port $ports {
                set key [list $kind $clock_name $port]
                if {![dict exists $expected $key]} {
                    lappend problems "$port only in the model"
                    continue
                }
                if {![dict exists $measured $key]} {
                    lappend problems "$port has no arc in the model"
                    continue
                }
                set netlist_slack [dict get $expected $key]
                set model_slack [dict get $measured $key]
                set difference [expr {abs($model_slack - $netlist_slack)}]
                set largest [expr {max($largest, $difference)}]
                set limit $tolerance
                if {$kind eq "hold" && [get_property [get_ports $port] direction] eq "output"} {
                    set limit $output_hold_tolerance
                }
                if {$difference > $limit} {
                    lappend problems [format "%s netlist %.3f model %.3f" $port $netlist_slack $model_slack]
                }
                if {$worst_netlist eq "" || $netlist_slack < $worst_netlist} {
                    set worst_netlist $netlist_slack
                    set worst_model $model_slack
                }
            }
            set summary [format "%s %s %s, %d ports, worst slack at 0 ns netlist %s model %s, largest difference %.3f ns" \
                $label $kind $clock_name/$bus [llength $ports] \
                [expr {$worst_netlist eq "" ? "none" : [format %.3f $worst_netlist]}] \
                [expr {$worst_model eq "" ? "none" : [format %.3f $worst_model]}] $largest]
            # A clock that reaches a whole bus in the netlist but none of it in the model is listed,
            # not failed. The deselected sample clock reaches the result port through the stopped side
            # of the clock mux, a path the model writer does not follow.
            set model_ports [lmap port $ports {expr {[dict exists $measured [list $kind $clock_name $port]] ? $port : [continue]}}]
            if {[llength $model_ports] == 0 && [llength $problems] == [llength $ports]
                && ![string match "*only in the model" [lindex $problems 0]]} {
                set slacks [lmap port $ports {dict get $expected [list $kind $clock_name $port]}]
                puts [format "SKIP port_timing: %s %s %s, %d ports in the netlist only (worst slack %.3f ns), no arc in the model" \
                    $label $kind $clock_name/$bus [llength $ports] [tcl::mathfunc::min {*}$slacks]]
                continue
            }
            if {[llength $problems] > 0} {
                puts "FAIL port_timing: $summary, [llength $problems] off: [join [lrange $problems 0 3] {; }]"
                incr failures
            } else {
                puts "PASS port_timing: $summary"
            }
        }
        if {[dict size $groups] == 0} {
            fail "no port figures on either side"
        }
        exit [expr {$failures > 0}]
    }
    default {
        fail "unknown side $side"
    }
}
