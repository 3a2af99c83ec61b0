# One corner in a session: the kit's cell Liberty of that corner, the
# SRAM's run-time view, the database and an SDC, with the clocks
# propagated through the built tree. Sourced by the own timing scripts.
proc load_corner {corner views odb sdc} {
    set cell_libraries {
        slow sky130_fd_sc_hd__ss_100C_1v60.lib
        fast sky130_fd_sc_hd__ff_n40C_1v95.lib
    }
    if {![dict exists $cell_libraries $corner]} {
        puts "FAIL  unknown corner '$corner', expected slow or fast"
        exit 1
    }
    define_corners $corner
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner]
    read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_db $odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
