# POST-ROUTE SIZING SESSION
# A session of its own, run by the post-route sizing trial between
# extraction and routing (flow/eco_sized_route.tcl). It reads the routed
# database and the SPEF that the extraction session wrote, sizes cells with
# the procedures of flow/eco_size.tcl, and writes the sizes kept to
# 5_4_eco_sizes.tcl, which the routing session applies. The database itself
# is not written here.
#
# The liberty, database and constraints are read here without the flow's
# loader, so that the session holds the timer, the database and the SPEF
# and nothing that listens for changes to the database. The trial of this
# session ran as written here; sizing in a session of the flow's loader
# was tried only with the first version of the setup loop, whose crash
# came from the loop itself (flow/eco_size.tcl, runs/post-route-sizing.rst).
source $::env(DESIGN_DIR)/eco_size.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

proc eco_report { tag } {
  utl::info FLW 970 "$tag: setup WNS [format %.3f [sta::worst_slack -max]] ns,\
    TNS [format %.2f [sta::total_negative_slack -max]] ns;\
    hold WNS [format %.3f [sta::worst_slack -min]] ns,\
    TNS [format %.2f [sta::total_negative_slack -min]] ns"
}

set eco_rpt $::env(REPORTS_DIR)
eco_report "routed, before sizing"
report_checks -path_delay max -group_path_count 5 -format end > $eco_rpt/5_4_eco_before.rpt

utl::info FLW 975 "[eco::load_families $::env(DONT_USE_CELLS)] cell families to size in"
set stuck [eco::fix_slew 4 $eco_rpt/5_4_eco_slew.rpt]
eco::size_setup 6 400

# The figures below use the old routes' parasitics, so they are a guide
# only; the final report and sign-off measure the routed result.
eco_report "sized, on the old routes' parasitics"
report_checks -path_delay max -group_path_count 5 -format end > $eco_rpt/5_4_eco_sized.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $eco_rpt/5_4_eco_sized.rpt
report_check_types -max_slew -max_capacitance -violators > $eco_rpt/5_4_eco_slew.rpt

set kept 0
set fh [open $::env(RESULTS_DIR)/5_4_eco_sizes.tcl w]
puts $fh "# Written by flow/eco_sizing.tcl: cell, master before, master kept."
dict for {name from} $eco::resized {
  set to [get_property [get_cells $name] ref_name]
  if { $to ne $from } {
    puts $fh [list $name $from $to]
    incr kept
  }
}
close $fh
utl::info FLW 976 "$kept cells resized; $stuck drivers of slew or load misses had no larger size"
