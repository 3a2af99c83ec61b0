# ANTENNA ROUNDS ON A ROUTED DATABASE
# The global route stage (flow/route_repair.tcl) uses the repair below too.
# The route stage skips the stock antenna rounds (SKIP_ANTENNA_REPAIR_POST_DRT).
# Each round here repairs with the global-route margin of 30% and routes
# again; what is left after the last round stays in the report. Used by
# the post-route sizing trial (flow/eco_sized_route.tcl). The post-route
# stage gives diodes by flow/eco_diodes.tcl instead, since the detailed
# route after this repair's first round refused its global route in run H1
# (DRT-0352).

# The read-capture nets are dont_touch (flow/anchors.tcl), which also
# refuses an antenna diode (ODB-0373, run G3), so the mark is lifted
# around each repair and set again after it.
proc repair_antennas_past_captures { args } {
  set capture_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $capture_nets {
    $net setDoNotTouch 0
  }
  repair_antennas {*}$args
  foreach net $capture_nets {
    $net setDoNotTouch 1
  }
}

# Two rounds: in run E the third round stopped in the global router with a
# heap underflow (GRT-0183) after it had taken the trunk's routing rule off
# a branch net (GRT-0273), with 8 nets left over the rule
# (runs/run-e.rst).
proc antenna_rounds { drt_args report_file } {
  for {set round 1} {$round <= 2} {incr round} {
    if { [check_antennas] == 0 } {
      break
    }
    utl::info FLW 972 "antenna round $round"
    repair_antennas_past_captures -ratio_margin 30
    detailed_route {*}$drt_args
  }
  check_antennas -report_file $report_file
}
