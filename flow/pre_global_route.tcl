# ROUTING RESOURCES
# Every layer keeps all of its tracks for the global router. The remaining overflow sat at the
# port-0 pin edge of the southwest SRAM, where the met2 and met4 tracks are few, and at the west
# mouth of the band 0 channel. With 0.10 kept on met1 and met2 it stayed at 200 after 100
# iterations, and with none it cleared in 28 (route-4). The layers are used to under 20% overall.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# TIE CELLS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
