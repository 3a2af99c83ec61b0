# POST-ROUTE REPAIR
# Runs on the routed database with its fillers (5_3_fillcell.odb) and writes
# 5_route.odb, which the final stages read. On this strip, global route
# reads setup well below the placement estimates, and repair at global
# route was too slow to use, so setup and hold are repaired here against
# the extracted parasitics. Only the cells that the repair adds, resizes or
# moves, and the nets on their pins, are placed and routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_out $::env(RESULTS_DIR)
set eco_rpt $::env(REPORTS_DIR)

# EXTRACTION
# One rule file serves both corners, so each session reads one SPEF for all
# of them.
define_process_corner -ext_model_index 0 X

proc eco_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_report { tag } {
  utl::info FLW 970 "$tag: setup WNS [format %.3f [sta::worst_slack -max]] ns,\
    TNS [format %.2f [sta::total_negative_slack -max]] ns;\
    hold WNS [format %.3f [sta::worst_slack -min]] ns,\
    TNS [format %.2f [sta::total_negative_slack -min]] ns"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

eco_extract 5_4_eco_before
eco_report "routed, before repair"

# PLACEMENT BEFORE REPAIR
# Master, location and orientation of every cell but the fillers, to find
# what the repair changed.
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Buffer removal and rebuffering build their trees from global routes,
# which on a routed database the router takes from each net's wires. On the
# routed 29c5db9 database that stopped on a net whose wires did not convert
# to a route to both pins (RSZ-0074); without incremental global routing
# the router's callbacks crashed on the first resized cell. Setup is
# therefore repaired by sizing and pin swaps only, with incremental global
# routing on.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap" -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEGALIZATION
# Cells that the repair did not touch are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] } {
    continue
  }
  if { [lindex $before($name) 0] ne [[$inst getMaster] getName] } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every signal net on a pin of a cell that is new, resized or moved loses
# its wires, so that the router connects it afresh.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [info exists before($name)] && $before($name) eq $now } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [$net getName] $net
  }
}
set removed 0
foreach inst_name [array names before] {
  if { [$block findInst $inst_name] eq "NULL" } {
    incr removed
  }
}
set unwired 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 971 "repair: $changed cells new, resized or moved, $removed removed;\
  $unwired nets to route again"

global_route -end_incremental

# DETAILED ROUTE
set drt_args [list -output_drc $eco_rpt/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$drt_args

# ANTENNAS
# Rerouted nets can break the rule again. Each round repairs and routes
# once more; what is left after three rounds stays in the report.
for {set round 1} {$round <= 3} {incr round} {
  if { [check_antennas] == 0 } {
    break
  }
  utl::info FLW 972 "antenna round $round"
  repair_antennas -ratio_margin 30
  detailed_route {*}$drt_args
}
check_antennas -report_file $eco_rpt/5_4_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_out/5_route.odb
write_sdc -no_timestamp $eco_out/5_route.sdc

eco_extract 5_4_eco_after
eco_report "routed, after repair"
