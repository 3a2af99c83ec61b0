# POST-ROUTE EXTRACTION SESSION
# First session of the post-route sizing trial (flow/eco_sized_route.tcl):
# extracts the routed database and writes 5_4_eco_before.spef for the
# sizing session. One rule file serves both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
