# ROUTING RESOURCES
# Lower layers lose more of their tracks to pins and the met1 rails. These
# are read here and not at the floorplan, because the placer would inflate
# cells by them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# CONB PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
