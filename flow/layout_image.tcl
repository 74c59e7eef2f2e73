# LAYOUT OUTLINES
# One line for the die and for each macro, standard cell, blockage and pin, which layout_image.py draws.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set output [open $::env(LAYOUT_BOXES) w]

proc write_box {output kind box} {
    puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Each standard cell is listed under its unit, the first level of its name. Fill, decap, taps and
# antenna diodes are left out, and clock and repair buffers at the top are listed as "top".
write_box $output die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        write_box $output macro [$inst getBBox]
        continue
    }
    if {[$master isEndCap] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {![regexp {^u_[a-z_]+} $unit unit]} {
        set unit top
    }
    write_box $output cell:$unit [$inst getBBox]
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
