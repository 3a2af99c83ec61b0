# ANTENNA ROUNDS ON A ROUTED DATABASE
# The route stage skips the stock antenna rounds (SKIP_ANTENNA_REPAIR_POST_DRT).
# Each round here repairs with the global-route margin of 30% and routes
# again; what is left after three rounds stays in the report. Used by the
# post-route stage (flow/eco.tcl) and the post-route sizing trial
# (flow/eco_sized_route.tcl).
proc antenna_rounds { drt_args report_file } {
  for {set round 1} {$round <= 3} {incr round} {
    if { [check_antennas] == 0 } {
      break
    }
    utl::info FLW 972 "antenna round $round"
    repair_antennas -ratio_margin 30
    detailed_route {*}$drt_args
  }
  check_antennas -report_file $report_file
}
