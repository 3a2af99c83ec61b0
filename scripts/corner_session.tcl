# One corner in a session: the kit's cell Liberty of that corner, the
# SRAM's run-time view, the database, a SPEF if one is given, and an SDC,
# with the clocks propagated through the built tree. Sourced by the own
# timing scripts.
#
# The SPEF is read right after the database, with its own divider, as
# sign-off reads it. It must belong to that database: sign-off's SPEF names
# the nets as its own copy of the database does (layout/final.odb in its
# out folder); against the flow's 6_final.odb, whose clock nets keep
# escaped slashes, about a thousand nets were not found (STA-1650).
proc load_corner {corner views odb sdc {spef ""}} {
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
    if {$spef ne ""} {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
        if {$divider eq ""} {
            puts "FAIL  $spef has no DIVIDER line"
            exit 1
        }
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
