# CONB PADDING
# A conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2, so it keeps
# one site free on each side through every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CURVE-BUS PATCH
# The partial blockage of flow/density.tcl serves global placement only.
# The detailed placer took it for a full one and could not place six
# repair buffers inside it (DPL-0036), so it is taken off before the first
# legalization. A full blockage has a maximum density of 0.
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && $density > 0 && $density < 100} {
        odb::dbBlockage_destroy $blockage
        utl::info FLW 987 "partial placement blockage of $density% taken off before legalization"
    }
}
