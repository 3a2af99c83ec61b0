# CLOCK TRUNK
finish_clock_trunk

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree is built, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# TEST INPUTS
# The flow leaves scan_en and test_mode free so that the shift paths (Q to
# SCD) and the paths from scan_en get hold repair. Sign-off times scan_en
# for setup and hold only in the shift mode, at 40 ns with a 10 ns input
# budget (shift.sdc), and holds it low in the functional mode. test_mode
# is held in both modes (high in shift, low in func) and is timed in
# neither. Their setup here, against clk at 12.5 ns and across to pclk, is
# no path of either mode and is left out.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# SRAM WRITE CLOCKS
# clk0 of each SRAM whose write inputs are short of setup slack is delayed
# by a chain of clock buffers (flow/sram_skew.tcl), ahead of the repairs,
# so that the hold repair sees the later clock.
source $::env(FLOW_SCRIPTS)/sram_skew.tcl
delay_sram_write_clocks $::env(SRAM_WRITE_SLACK_TARGET) $::env(SRAM_WRITE_DELAY_MAX)

# REPAIR
# The tree's buffers and the legalization after it change loads, so the
# design repair runs again here, with its margin, ahead of the timing
# repair, whose hold buffers go onto the nets that it leaves.
repair_design_helper
repair_timing_helper

# BUFFER CHAINS
# The timing repair strung 26 buffers in series onto the worst path after
# the tree (flow/buffer_chains.tcl); such chains are taken out, and the
# hold repair runs once more for the paths that they had slowed.
source $::env(FLOW_SCRIPTS)/buffer_chains.tcl
if { [remove_buffer_chains 3] > 0 } {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
