# ROUTING RESOURCES
# Each layer keeps nearly all of its tracks for the router. Heavier derating (0.45 on met1, 0.35 on
# met2, and even 0.25 and 0.2) left the band channels too few horizontal tracks, and the router then
# spilled over the SRAMs, where met1 to met3 have none (route-1, route-2).
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# TIE CELLS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
