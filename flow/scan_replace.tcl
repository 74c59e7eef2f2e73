# SCAN FLOPS
# Every flop becomes its scan twin except those of the clock mux and of the reset synchronisers,
# because a chain through them would disturb the clock and the resets while it shifts. A reset
# synchroniser is found by its first stage, a flop whose data input is tied high.
set block [ord::get_db_block]
set plain {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[string match u_clock_mux/* $name]} {
        lappend plain $inst
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"
        && [[$driver getMTerm] getName] eq "HI"} {
        lappend plain $inst
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend plain [$load getInst]
            }
        }
    }
}

set plain [lsort -unique $plain]
set plain_cells [get_cells [lmap inst $plain { string map {\\ ""} [$inst getName] }]]
set_dont_touch $plain_cells
scan_replace
unset_dont_touch $plain_cells
utl::report "Scan flops: [llength $plain] flops of the clock mux and the reset synchronisers kept plain."
