# INPUTS
foreach name {CHECK_DB CHECK_SDC CHECK_SCOPE SLOW_LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CHECK_DB)

# NAMES
utl::redirectStringBegin
set status [catch {read_sdc $::env(CHECK_SDC)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$status} {
    puts "FAIL: $::env(CHECK_SDC) could not be read: $message"
    exit 1
}
set unmatched [regexp -all -inline -line {^.*not found.*$} $log]
foreach line $unmatched {
    puts "FAIL: unmatched name: $line"
}

# UNCONSTRAINED
# Nothing may be left unconstrained. Exempt are a clock's own source port, a port bounded by
# set_max_delay, an input that the mode's constants keep from every register and output, a clock pin
# tied to a constant, and the scan pins of a chain not yet stitched. The flow's own SDC (CHECK_SCOPE
# flow) leaves the test ports free, so only its endpoints, clocks and loops are held.
set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}

proc bounded {port} {
    expr {[llength [find_timing_paths -from $port -path_delay max]] > 0}
}

set sinks {}
foreach cell [all_registers] {
    dict set sinks [get_full_name $cell] 1
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set sinks [string map {\\ ""} [$inst getName]] 1
    }
}

proc idle {port} {
    global sinks
    foreach path [find_timing_paths -from $port -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [dict exists $sinks [get_full_name [get_cells -of_objects $pin]]]} {
            return 0
        }
    }
    return 1
}

proc bounded_output {port} {
    expr {[llength [find_timing_paths -to $port -path_delay max]] > 0}
}

proc unstitched {pin} {
    expr {[regexp {/(SCD|SCE)$} [get_full_name $pin]] && [$pin net] eq "NULL"}
}

if {$::env(CHECK_SCOPE) eq "mode"} {
    set kinds {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
} else {
    set kinds {no_clock unconstrained_endpoints loops generated_clocks}
}
set findings 0
foreach kind $kinds {
    set flags [lmap other {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks} {
        expr {$other eq $kind}
    }]
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$name in $sources} continue
            set object [get_ports -quiet $name]
            if {![llength $object]} {
                set object [get_pins -quiet $name]
            }
            if {$kind eq "no_input_delay" && ([bounded $object] || [idle $object])} continue
            if {$kind eq "no_output_delay" && [bounded_output $object]} continue
            if {$kind eq "no_clock" && [sta::pin_sim_logic_value $object] in {0 1}} continue
            if {$kind eq "unconstrained_endpoints" && ([unstitched $object] || [llength [find_timing_paths -to $object]] > 0)} continue
            puts "FAIL: $kind: $name"
            incr findings
        }
    }
}

if {[llength $unmatched] || $findings} {
    puts "FAIL: $::env(CHECK_SDC): [llength $unmatched] unmatched names, $findings unconstrained objects"
    exit 1
}
puts "PASS: $::env(CHECK_SDC)"
