# DESIGN REPAIR WITH GLOBAL-ROUTE PARASITICS
# The global route gives each net its layers and detours, which the
# placement estimate lacks, and the repairs before it left drivers that
# routing then took over their slew limit. The design repair runs once
# more here, on global-route parasitics and with its margin, as the flow's
# own incremental repair does; its new and resized cells are legalized and
# their nets routed again. The timing repair that the flow would run next
# stays off (SKIP_INCREMENTAL_REPAIR): on this block it spent ten minutes
# on its first ten moves.
# Run H1 lost the FIRM status of 39 read-capture flops in this step,
# with their masters and places unchanged (check-final; which of the two
# repairs below changed it was not traced). Every cell that was FIRM
# before the repairs is FIRM again after each of them.
set firm_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" } {
    lappend firm_cells [$inst getName]
  }
}
estimate_parasitics -global_routing
utl::info FLW 983 "before the design repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
repair_design_helper
foreach name $firm_cells {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
utl::info FLW 984 "after the design repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
report_tns
report_wns
report_worst_slack -min

# ANTENNAS
# Nets repaired to the rule's exact ratio broke it again once the detailed
# router lengthened them, so the repair keeps a 30% margin. This pass
# replaces the stock one.
# The read-capture nets are passed over as in the antenna rounds.
source $::env(FLOW_SCRIPTS)/antenna_rounds.tcl
repair_antennas_past_captures -iterations 5 -ratio_margin 30
foreach name $firm_cells {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
