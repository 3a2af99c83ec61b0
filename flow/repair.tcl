# SETUP REPAIR
# The flow repairs setup only after the clock tree. Sizing and a few buffers
# here take most of what the design repair left, so the placed slack reads
# close to the logic's own. Hold waits for the tree.
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp -repair_tns 0

# BUFFER CHAINS
# Rebuffering strung 32 cells in series on one net of the coarse band map
# (flow/buffer_chains.tcl); such chains are taken out again.
source $::env(FLOW_SCRIPTS)/buffer_chains.tcl
remove_buffer_chains 3
