# SUPPLY CHECK
# Every supply pin of every instance must sit on VDD or VSS, and both nets must form one grid.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    utl::error FLW 910 "[llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 4]."
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
