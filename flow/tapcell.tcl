# TAPS
# The halo keeps cells off the SRAM pin edges. Rows in the 40 um gaps and the
# 60 um channels stay wide enough to hold taps.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5
