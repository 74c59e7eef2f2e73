lassign $argv macro source_lef source_lib output_dir
if {$output_dir eq ""} {
    error "usage: macro_views.tcl MACRO SOURCE_LEF SOURCE_LIB OUTPUT_DIR"
}
file mkdir $output_dir

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# LIBERTY
# The view limits the slew at the address and mask pins to 0.04 ns, the top of its tables, which no
# cell of the kit meets. The copy holds every data and control input to 0.15 ns instead, what a
# buffer beside the pin gives at the slow corner, so repair drives each of them from close by.
set pin_slew 0.15
set liberty [read_file $source_lib]
set replaced [regsub -all -line {^(\s*)max_transition\s*:\s*0\.04\s*;} $liberty "\\1max_transition : $pin_slew ;" liberty]
if {$replaced == 0} {
    error "$source_lib: no 0.04 ns max_transition found"
}
set added 0
foreach group {bus(din0) pin(csb0) pin(web0)} {
    set start [string first $group $liberty]
    set capacitance [string first capacitance $liberty $start]
    set line_end [string first \n $liberty $capacitance]
    if {$start < 0 || $capacitance < 0 || $line_end < 0} continue
    set liberty [string replace $liberty $line_end $line_end "\n        max_transition : $pin_slew ;\n"]
    incr added
}
if {$added != 3} {
    error "$source_lib: found $added of the pins din0, csb0 and web0"
}
write_file [file join $output_dir $macro.lib] $liberty
puts "$macro.lib: $replaced pin slew limits set to $pin_slew ns, $added added"

# LEF
# The kit's LEF states no antenna area, so every input pin gets one and the router protects its nets.
set lef [read_file $source_lef]
set result ""
set inputs 0
set pin ""
foreach line [split $lef \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        append result $line \n "      ANTENNAGATEAREA 0.06 ;" \n
        incr inputs
        set pin ""
        continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    append result $line \n
}
if {$inputs == 0} {
    error "$source_lef: no input pins found"
}
write_file [file join $output_dir $macro.lef] [string trimright $result \n]\n
puts "$macro.lef: antenna gate area on $inputs input pins"
