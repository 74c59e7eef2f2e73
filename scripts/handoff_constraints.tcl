# INPUTS
# CHECK_NETLIST is linked against CHECK_LIBS, then CHECK_SDC is read.
proc fail {message} {
    puts "FAIL handoff_constraints: $message"
    exit 1
}

foreach name {CHECK_LIBS CHECK_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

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
}

foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}

# CONSTRAINTS
if {![info exists ::env(CHECK_SDC)] || $::env(CHECK_SDC) eq ""} {
    fail "CHECK_SDC is not set"
}
quiet_read netlist_read {read_verilog $::env(CHECK_NETLIST); link_design dcr}
puts "PASS netlist_read: [llength [get_cells *]] cells linked"
quiet_read sdc_read {read_sdc $::env(CHECK_SDC)}
puts "PASS sdc_read: [file tail $::env(CHECK_SDC)] read without warnings, [llength [all_clocks]] clocks"
