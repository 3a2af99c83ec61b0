source [file dirname [info script]]/handoff_common.tcl

set out [handoff_env OUT]
read_routed_database [handoff_env ODB]
set block [ord::get_db_block]

# ABSTRACT
read_lef [handoff_file $out/mce.lef]
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster mce] ne "NULL"} {
        set master [$lib findMaster mce]
    }
}
if {$master eq ""} {
    handoff_fail "mce.lef holds no macro mce"
}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    handoff_fail "mce.lef is [$master getWidth] by [$master getHeight], the die [$die dx] by [$die dy]"
}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {[$box getTechLayer] getName}]]
        lappend supplies "[$mterm getName] on [join $layers { }]"
    } else {
        lappend signals [$mterm getName]
    }
}
set ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
if {[lsort $signals] ne [lsort $ports]} {
    handoff_fail "mce.lef has [llength $signals] signal pins against [llength $ports] ports"
}
if {[llength $supplies] != 2 || ![string match "*met5*" $supplies]} {
    handoff_fail "mce.lef should have VPWR and VGND on met5, it has: $supplies"
}
puts "handoff: mce.lef [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um, [llength $signals] signal pins, [join $supplies {, }]"

# TIMING VIEWS
# Clock-to-output and clock latency must fall from the slow view to the
# fast one. One view written with several corners loaded would carry the
# slow figures at every corner.
set figures {}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    set path [handoff_file $out/mce_$corner.lib]
    read_liberty $path
    set stream [open $path]
    set liberty [read $stream]
    close $stream
    if {![regexp {pin\("m_pix_tvalid"\) \{.*?cell_rise\(\S+\) \{\s*index_1\("[^"]*"\);\s*values\("([^,"]+)[,"]} $liberty -> output]
        || ![regexp {pin\("clk"\) \{.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"} $liberty -> latency]} {
        handoff_fail "mce_$corner.lib has no clock-to-output on m_pix_tvalid or no clock latency on clk"
    }
    lappend figures [list $corner $output $latency]
    puts [format "handoff: %s clk to m_pix_tvalid %.3f ns at the smallest load, clk latency %.3f ns" $corner $output $latency]
}
foreach {slower faster} {0 1 1 2} {
    foreach index {1 2} {
        if {[lindex $figures $slower $index] <= [lindex $figures $faster $index]} {
            handoff_fail "[lindex $figures $faster 0] is not faster than [lindex $figures $slower 0]"
        }
    }
}

# NETLIST WITH SUPPLIES
# Parsed only, because filler and tap cells have no Liberty to link with.
read_verilog [handoff_file $out/mce.pg.v]
puts "handoff: mce.pg.v parses"
