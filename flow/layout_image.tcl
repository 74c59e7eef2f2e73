# LAYOUT OUTLINES
# One line for the die and for each macro, standard cell, blockage and pin, which layout_image.py draws.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set output [open $::env(LAYOUT_BOXES) w]

proc write_box {output kind box} {
    puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

write_box $output die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        write_box $output macro [$inst getBBox]
    } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
        write_box $output cell [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    write_box $output blockage [$blockage getBBox]
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            write_box $output pin $box
        }
    }
}
close $output
