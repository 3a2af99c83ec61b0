# ROUTING RESOURCES
# Lower layers lose more of their tracks to pins and the met1 rails. These
# are read here and not at the floorplan, because the placer would inflate
# cells by them. With 0.45 on met1 and 0.35 on met2, global route used met4
# for a fifth of its capacity, and after two passes of detailed routing
# three quarters of the violations were met1 shorts and spacing between
# signal nets, in the dense west region around the register file. Met1 and
# met2 now give more of their demand to met3 and met4.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# CONB PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK ROUTING RULES
# The tree builder gives its root nets a non-default rule of its own, and
# global routing stopped on one of them with a heap underflow (GRT-0183)
# while it rerouted nets for antenna diodes. Only the nets of the trunk's
# own rule (flow/clock_trunk.tcl) keep it.
set kept_rules 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        continue
    }
    if {[$rule getName] eq "clock_trunk"} {
        incr kept_rules
    } else {
        $net setNonDefaultRule NULL
    }
}
utl::info FLW 960 "$kept_rules trunk and branch nets keep their routing rule"
