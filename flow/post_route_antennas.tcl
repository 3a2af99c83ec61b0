# POST-ROUTE STAGE, SECOND SESSION: ANTENNAS, FILL AND SUPPLIES
# Reads the database that flow/post_route.tcl repaired and routed, gives
# every gate pin over the antenna rule a diode (flow/eco_diodes.tcl), routes
# those nets again, fills and writes 5_route.odb.
#
# The flow's repair_antennas is not used here. In run H1 its first round
# on this database inserted 742 diodes for 169 nets, and the detailed route
# that followed refused its global route (DRT-0352, input route guides are
# congested). One diode beside each pin over the rule, with only the
# diodes legalized and only those nets routed again, kept the incremental
# route small in the ECO trial of runs/eco2.rst. What is left over the rule
# stays in the report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_post_route_routed.odb 5_4_post_route_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(FLOW_SCRIPTS)/neighbours.tcl
source $::env(FLOW_SCRIPTS)/eco_diodes.tcl

check_antennas -report_file $reports/5_4_post_route_antennas_routed.log
global_route -start_incremental
foreach inst [access_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set diode_nets [eco_diodes $reports/5_4_post_route_antennas_routed.log post_route]
global_route -end_incremental -congestion_iterations 5 -allow_congestion
set drt_args [list -output_drc $reports/5_4_post_route_antennas_drc.rpt -droute_end_iter 64 -verbose 1]
if { [llength $diode_nets] } {
  detailed_route_noting_access $drt_args
}
check_antennas -report_file $reports/5_4_post_route_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
