# KEEP-OUT AFTER GLOBAL PLACEMENT
# The hard blockages of the clock keep-out only steer global placement away from the northeast.
# Repair puts repeaters next to the northeast SRAM's pins inside it, so from here on the keep-out
# becomes soft, which lets the legaliser place buffers there.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
        $blockage setSoft
    }
}

# TIE CELLS
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
