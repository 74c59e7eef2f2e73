# INPUTS
# CHECK_POWER_NETLIST is linked against the LEF views, as a place-and-route tool takes it, and must
# hold the cells of CHECK_NETLIST with every cell's supply pins connected.
proc fail {message} {
    puts "FAIL power_netlist_read: $message"
    exit 1
}

foreach name {CHECK_LEFS CHECK_NETLIST CHECK_POWER_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_verilog $::env(CHECK_POWER_NETLIST)
link_design dcr

# CELLS
set block [ord::get_db_block]
set logical 0
set unpowered {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set signals [lsearch -all -exact [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]
    if {[llength $signals] > 0} {
        incr logical
    }
    foreach term [$instance getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            lappend unpowered [$instance getName]
            break
        }
    }
}
set channel [open $::env(CHECK_NETLIST)]
set plain [regexp -all -line {^\s*sky130_\w+\s} [read $channel]]
close $channel
set supplies {}
foreach name {VDD VSS} {
    if {[$block findBTerm $name] ne "NULL"} {
        lappend supplies $name
    }
}

if {$logical != $plain || [llength $unpowered] > 0 || $supplies ne {VDD VSS}} {
    fail "$logical cells with signal pins against $plain in the plain netlist, supply ports [join $supplies { }],\
        [llength $unpowered] cells with a supply pin open (first [lindex $unpowered 0])"
}
puts "PASS power_netlist_read: [llength [$block getInsts]] cells, $logical of them as in the plain netlist,\
    every supply pin connected, ports VDD and VSS"
