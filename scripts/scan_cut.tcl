# The middle flop of one chain loses its scan input.
read_db $::env(CUT_DB)
set block [ord::get_db_block]

set flops {}
set channel [open $::env(CHAINS) r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line ,] chain position name
    if {$chain == $::env(CUT_CHAIN)} {
        lappend flops $name
    }
}
close $channel
set target [lindex $flops [expr {[llength $flops] / 2}]]

foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $target} {
        [$inst findITerm SCD] disconnect
        puts "chain $::env(CUT_CHAIN) cut at $target, position [expr {[llength $flops] / 2 + 1}] of [llength $flops]"
        write_db $::env(CUT_OUT)
        exit 0
    }
}
puts "$target is not in $::env(CUT_DB)"
exit 1
