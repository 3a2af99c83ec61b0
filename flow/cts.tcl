# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
