# TAPS
# Rows are cut at the macros' halo, and a tap stands every 14 um so that every cell lies within the
# kit's 15 um of one.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
