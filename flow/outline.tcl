# OUTLINE
# The core is sized from the netlist at the planned utilization, counting every flop at the area of
# its scan twin, because the swap to scan flops follows the floorplan. A fixed CORE_AREA and DIE_AREA
# in the configuration take precedence.
if {![env_var_exists_and_non_empty CORE_AREA]} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
            continue
        }
        if {[$master isSequential] && [regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> flop]} {
            set twin [$db findMaster sky130_fd_sc_hd__s$flop]
            if {$twin ne "NULL"} {
                set master $twin
                incr flops
            }
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set cell_area [expr {$cell_area / $dbu / $dbu}]
    set macro_area [expr {$macro_area / $dbu / $dbu}]

    set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set site [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set core_width [expr {round(sqrt($core_area * $::env(FLOORPLAN_ASPECT)) / $site_width) * $site_width}]
    set core_height [expr {round($core_width / $::env(FLOORPLAN_ASPECT) / $row_height) * $row_height}]

    # Pins and the power ring stay in the margin, which is a whole number of sites and rows.
    set margin_x [expr {22 * $site_width}]
    set margin_y [expr {4 * $row_height}]
    set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

    utl::report [format "Outline: cells %.0f um2 with %d flops as scan flops, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
        $cell_area $flops $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
