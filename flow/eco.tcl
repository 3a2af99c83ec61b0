# POST-ROUTE STAGE
# Runs on the routed database with its fillers (5_3_fillcell.odb) and writes
# 5_route.odb, which the final stages read: antenna rounds, a route of the
# trunk's nets, then fill.
#
# There is no timing repair in this stage. The repairs of the freeze run
# stopped on the routed database (runs/post-route-sizing.rst); trials e1
# to e3 got past those stops and their results are in
# runs/post-route-repair.rst.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set eco_out $::env(RESULTS_DIR)
set eco_rpt $::env(REPORTS_DIR)

# ANTENNAS
# Rounds of repair and routing (flow/antenna_rounds.tcl).
source $::env(FLOW_SCRIPTS)/antenna_rounds.tcl
remove_fillers

# TRUNK ROUTING RULE
# The antenna rounds route nets of the trunk's routing rule again in part
# and have left some of them open, although the routed database before
# them had no open net: three in run E with the rule kept on
# (runs/run-e.rst), and two in run F with the rule taken off first
# (clock_trunk_3_net and clock_branch_west_2_net; runs/run-f.rst). No cell
# moved in run F's rounds. So the rule comes off for the rounds, and once
# they are done each of these nets loses all its wires, gets its rule back
# and is routed whole by one more detailed route, as the route stage
# routed it.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    lappend trunk_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 994 "routing rule taken off [expr {[llength $trunk_nets] / 2}] nets before the antenna rounds"
set drt_args [list -output_drc $eco_rpt/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
antenna_rounds $drt_args $eco_rpt/5_4_eco_antennas.log

set unwired 0
foreach {net rule} $trunk_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
  $net setNonDefaultRule $rule
}
utl::info FLW 997 "$unwired nets of the trunk's routing rule routed again whole, with the rule"
detailed_route {*}$drt_args
check_antennas -report_file $eco_rpt/5_4_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_out/5_route.odb
write_sdc -no_timestamp $eco_out/5_route.sdc
