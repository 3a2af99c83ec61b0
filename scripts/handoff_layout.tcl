source [file dirname [info script]]/handoff_common.tcl

set out [handoff_env OUT]
read_routed_database [handoff_env ODB]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/mce.lef.tmp

# NETLISTS
# Filler, tap and decap cells have no signal pin. They stay out of the
# netlist for timing and simulation, and stay in the one with supplies,
# which is compared with the GDS. The platform's LEF gives the well pins of
# sky130_ef_sc_hd__decap_12 no use, so they are marked as supplies first.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach {pin use} {VPB POWER VNB GROUND} {
            set mterm [$master findMTerm $pin]
            if {[string match sky130_* [$master getName]] && $mterm ne "NULL"} {
                $mterm setSigType $use
            }
        }
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/mce.v.tmp
write_verilog -include_pwr_gnd $out/mce.pg.v.tmp

foreach view {mce.lef mce.v mce.pg.v} {
    handoff_file $out/$view.tmp
    file rename -force $out/$view.tmp $out/$view
}
