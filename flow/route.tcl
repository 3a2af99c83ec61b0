# ROUTING RESOURCES
# Lower layers lose more of their tracks to pins and the met1 rails. These
# are read here and not at the floorplan, because the placer would inflate
# cells by them. With these figures detailed routing reached 0 violations
# on the global route of 29c5db9, although most of the violations of its
# first three passes were met1 shorts. Derating met1 by 0.6 and met2 by
# 0.45 instead left 2,930 congested tiles after ten global-route
# iterations, in the west region and the strip, and was dropped.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# CONB PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK ROUTING RULES
# The tree builder gives its root nets a non-default rule of its own, and
# global routing stopped on one of them with a heap underflow (GRT-0183)
# while it rerouted nets for antenna diodes. Every clock net routes at the
# default width and spacing (the trunk too, flow/clock_trunk.tcl says why).
set removed_rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr removed_rules
    }
}
utl::info FLW 960 "$removed_rules nets lose their non-default routing rule"
