# ROUTING RESOURCES
# met1 keeps 70% of its tracks for the global router and the other layers all of theirs. With every
# met1 track counted, met1 carried 43% of the routed wire and nearly all of the shorts and spacing
# violations that detailed routing left in the band 0 channel, where the cells' pins need it, while
# met3 was used to 10% (route-5). At 0.45 the overflow in the band 0 channel did not clear, since met3
# is full at its west mouth. With 0.10 kept on met2 as well, the overflow at the port-0 pin edge of
# the southwest SRAM did not clear (route-4), so met2 keeps every track.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# TIE CELLS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
