# HIGH-FANOUT NETS
# advance, scan_en and the resets reach thousands of pins each. The plain
# repair updates delays over those cones after every net and took minutes
# per thousand nets, so a gain-based pass splits the large nets first.
# It keeps the capacitance margin of every design repair (CAP_MARGIN).
repair_design -buffer_gain 4.0 -cap_margin $::env(CAP_MARGIN)
