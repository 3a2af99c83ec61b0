# SUPPLY FEED POINTS
# Prints the [power] sources of signoff/mce.toml: both ends of every met5
# strap that crosses the core, for VPWR and VGND.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(1.0 * $dbu)}]

puts "\[power\]"
foreach name {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {([$box xMin] + $inset) / double($dbu)}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {([$box xMax] - $inset) / double($dbu)}] $y]
        }
    }
    if {![llength $points]} {
        puts stderr "power_sources: no met5 strap of $name crosses the core"
        exit 1
    }
    puts "sources.$name = \[\n    [join $points ",\n    "],\n\]"
}
