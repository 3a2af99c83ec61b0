# POST-ROUTE STAGE, SECOND SESSION: ANTENNAS, FILL AND SUPPLIES
# Reads the database that flow/post_route.tcl repaired and routed, gives
# every gate pin over the antenna rule a diode (flow/eco_diodes.tcl), routes
# those nets again, repeats that up to three rounds, fills and writes
# 5_route.odb.
#
# The flow's repair_antennas is not used here. In run H1 its first round
# on this database inserted 742 diodes for 169 nets, and the detailed route
# that followed refused its global route (DRT-0352, input route guides are
# congested). One diode beside each pin over the rule, with only the
# diodes legalized and only those nets routed again, kept the incremental
# route small in the ECO trial of runs/eco2.rst. In run H1 one round left
# 19 of the 169 nets over the rule, so the rounds repeat. What is left over
# the rule after the third stays in the report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_post_route_routed.odb 5_4_post_route_routed.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(FLOW_SCRIPTS)/neighbours.tcl
source $::env(FLOW_SCRIPTS)/eco_diodes.tcl

set unwire {}
foreach inst [access_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend unwire $net
    }
  }
}
set drt_args [list -output_drc $reports/5_4_post_route_antennas_drc.rpt -droute_end_iter 64 -verbose 1]
diode_rounds $reports/5_4_post_route_antennas post_route $drt_args 3 [lsort -unique $unwire]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
