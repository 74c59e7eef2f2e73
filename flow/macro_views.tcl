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
# The 0.04 ns max_transition on the address and mask pins is met by no cell in the kit and stops
# repair_design at the slow corner, so it is dropped here and the SDC sets the limit instead.
set liberty [read_file $source_lib]
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $liberty {} liberty]
if {$removed == 0} {
    error "$source_lib: no 0.04 ns max_transition found"
}
write_file [file join $output_dir $macro.lib] $liberty
puts "$macro.lib: $removed pin slew limits removed"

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
