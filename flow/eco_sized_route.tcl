# POST-ROUTE SIZING TRIAL: ROUTING SESSION
# `make eco-sizing` runs three sessions on the routed database with its
# fillers (5_3_fillcell.odb) and writes 5_4_sized.odb and its SDC beside
# it. The trial is not part of the chain that `make final` and
# `make signoff` build (runs/post-route-sizing.rst):
# - flow/eco_extract.tcl extracts the routed database;
# - flow/eco_sizing.tcl sizes cells against that extraction and writes the
#   sizes kept (5_4_eco_sizes.tcl);
# - this script sets those sizes, legalizes the resized cells, routes the
#   nets on them again, runs the antenna rounds and fills.
#
# The flow's repair_timing is not used, because it stopped on this block's
# routed database every way it was run (runs/freeze-run.rst):
# - With incremental global routing on, the router takes each net's routes
#   from its wires. Buffer removal and rebuffering stopped on a net whose
#   wires did not convert to a route to both pins (RSZ-0074), and sizing
#   alone stopped on a resized buffer whose pin the router found no shape
#   for below met4 (GRT-0029).
# - Without it, the router's database callbacks crashed on the first
#   resized cell (GlobalRouter::addDirtyNet from dbInst::swapMaster).
# Sizing therefore goes through the timer alone, in a session without the
# global router; here the sizes are set once incremental global routing
# is on, so that the router marks exactly the nets on the resized cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set eco_out $::env(RESULTS_DIR)
set eco_rpt $::env(REPORTS_DIR)

# Master, location and orientation of every cell but the fillers, to find
# what sizing and legalization changed.
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] \
    {*}[$inst getLocation] [$inst getOrient]]
}

# SIZES
# Each line of 5_4_eco_sizes.tcl: cell, master before, master kept. A cell
# whose master is no longer the one the sizing session started from stops
# the stage.
global_route -start_incremental
set kept_insts [dict create]
set fh [open $eco_out/5_4_eco_sizes.tcl r]
while { [gets $fh line] >= 0 } {
  if { [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name from to
  set cell [get_cells $name]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne $from } {
    utl::error FLW 977 "sizes file: $name is not a single $from cell"
  }
  replace_cell $cell $to
  dict set kept_insts [[sta::sta_to_db_inst $cell] getName] 1
}
close $fh
utl::info FLW 976 "[dict size $kept_insts] cells resized"

# LEGALIZATION
# Cells that sizing did not touch are locked, so that only resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] } {
    continue
  }
  if { [dict exists $kept_insts $name] } {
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
# Every signal net on a pin of a resized or moved cell loses its wires, so
# that the router connects it afresh along its new global route.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] } {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { $before($name) eq $now } {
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
set unwired 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 971 "sizing: $changed cells resized or moved; $unwired nets to route again"
# With the default congestion iterations, the incremental route of the
# 4,322 nets of the trial on the freeze run's database ran for over 50
# minutes on one thread and took the non-default rule off a trunk net
# (GRT-0273). Five iterations, with congestion left to the detailed router,
# took about 42 minutes and kept the rule.
global_route -end_incremental -congestion_iterations 5 -allow_congestion

set drt_args [list -output_drc $eco_rpt/5_4_sized_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$drt_args

# ANTENNAS
# Rounds of repair and routing (flow/antenna_rounds.tcl).
source $::env(FLOW_SCRIPTS)/antenna_rounds.tcl
antenna_rounds $drt_args $eco_rpt/5_4_sized_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco_out/5_4_sized.odb
write_sdc -no_timestamp $eco_out/5_4_sized.sdc
