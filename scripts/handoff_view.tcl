source [file dirname [info script]]/handoff_common.tcl

set corner [handoff_env CORNER]
set sdc [handoff_file [handoff_env SDC]]
set view [handoff_env VIEW]
read_corner_libraries $corner
read_routed_database [handoff_env ODB]
read_parasitics [handoff_env SPEF]

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc,
# which would make the block look faster at the top than in flat timing.
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regexp -line {^\s*set_driving_cell} $text]} {
    handoff_fail "$sdc sets a driving cell"
}
set ::clock_tree_built 1
read_sdc $sdc

# TIMING VIEW
write_timing_model -library_name mce_$corner -cell_name mce $view.tmp

set stream [open $view.tmp]
set liberty [read $stream]
close $stream
if {![regexp {cell ?\(\"?mce\"?\)} $liberty]} {
    handoff_fail "no cell mce in the view of $corner"
}

# SUPPLIES
# write_timing_model gives the supply ports as plain inputs. They become
# pg_pins with the corner's voltage, so that a top neither times nor drives
# them.
set voltage [dict get {ss_100C_1v60 1.60 tt_025C_1v80 1.80 ff_n40C_1v95 1.95} $corner]
foreach {net type value} [list VPWR primary_power $voltage VGND primary_ground 0.00] {
    set plain "    pin(\"$net\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set supply "    pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}\n"
    set at [string first $plain $liberty]
    if {$at < 0 || $at != [string last $plain $liberty]} {
        handoff_fail "the view of $corner does not give $net as one plain input"
    }
    set liberty [string map [list $plain $supply] $liberty]
    if {![regsub {(\n  nom_voltage +: [0-9.]+;\n)} $liberty "\\1  voltage_map ($net, $value);\n" liberty]} {
        handoff_fail "the view of $corner has no nom_voltage"
    }
}
set stream [open $view.tmp w]
puts -nonewline $stream $liberty
close $stream

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set pins [lmap {- name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $liberty] {set name}]
if {[lsort $pins] ne [lsort $ports]} {
    handoff_fail "the view of $corner has [llength $pins] pins, which are not the block's [llength $ports] ports"
}
foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;" $liberty]} {
        handoff_fail "the view of $corner has no $type arc"
    }
}
file rename -force $view.tmp $view
puts "handoff: [file tail $view] with [llength $pins] pins"
