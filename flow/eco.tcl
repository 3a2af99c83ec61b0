# POST-ROUTE STAGE
# Runs on the routed database with its fillers (5_3_fillcell.odb) and writes
# 5_route.odb, which the final stages read: antenna rounds, then fill.
#
# A timing repair on the routed database was tried here and is left out,
# because the flow's repair stopped on this block every way it was run:
# - With incremental global routing on, the router takes each net's routes
#   from its wires. Buffer removal and rebuffering stopped on a net whose
#   wires did not convert to a route to both pins (RSZ-0074), and sizing
#   alone stopped on a resized buffer whose pin the router found no shape
#   for below met4 (GRT-0029).
# - Without it, the router's database callbacks crashed on the first
#   resized cell (GlobalRouter::addDirtyNet from dbInst::swapMaster).
# The setup and hold misses of the routed database stay as they are.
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
# In run E the antenna rounds routed three nets of the trunk's routing rule
# again and left them open, with met3 and met4 shapes under the minimum
# area, although the routed database before them had no open net. With
# the rule taken off these nets first, the same rounds on the same
# database left none open and no rule broken (runs/run-e.rst). Whether the
# trunk's nets lost their double width where the rounds routed them again
# was not measured.
set rule_off 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr rule_off
  }
}
utl::info FLW 994 "routing rule taken off $rule_off nets before the antenna rounds"
set drt_args [list -output_drc $eco_rpt/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
antenna_rounds $drt_args $eco_rpt/5_4_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_out/5_route.odb
write_sdc -no_timestamp $eco_out/5_route.sdc
