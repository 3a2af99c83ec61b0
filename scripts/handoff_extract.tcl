source [file dirname [info script]]/handoff_common.tcl

set corner [handoff_env CORNER]
read_routed_database [handoff_env ODB]

# RULES AND CUTS
# Sign-off's rules, maximum RC at the slow corner and minimum at the fast
# one. The flow's technology LEF gives the cuts no resistance, so they come
# from the kit's nominal technology LEF, as in sign-off.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set rules [handoff_file $rules.[dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner].calibre]

set stream [open [handoff_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]]
set technology [read $stream]
close $stream
foreach layer {mcon via via2 via3 via4} {
    if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $technology -> body]
        || ![regexp {TYPE CUT ;} $body] || ![regexp {RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
        handoff_fail "the kit's technology LEF gives no resistance for cut layer $layer"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [handoff_env SPEF]
write_spef $spef

# The block is flat, so every slash in the file belongs to a name. The
# divider becomes | as in sign-off's SPEF, or a reader would look for the
# renamed nets inside instances.
exec sed -i {1,20s/^\*DIVIDER \/$/*DIVIDER |/} $spef
if {[lindex [exec grep -m1 {^\*DIVIDER} $spef] 1] ne "|"} {
    handoff_fail "[file tail $spef] keeps its divider"
}
