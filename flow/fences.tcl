# COARSE ENGINE REGION
# With its read-capture flops fixed at M7 to M9, the coarse engine still
# settled in the strip between the level-0 and level-1 macros in the first
# placement of the closure RTL (run G2), 1 to 1.5 mm west of its own
# macros, while the strip between them stayed nearly empty. Its cells are
# held to the east end of the strip, from halfway into the channel column
# west of its westmost macro to the core's east edge. The region is
# inclusive, so the level-0 cells by M3 and the tree and repair buffers
# may use it too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {10 * $dbu}]

set coarse_west [$core xMax]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match u_coarse/* [$inst getName]]} {
        set coarse_west [expr {min($coarse_west, [$box xMin])}]
        set pitch [expr {[$box xMax] - [$box xMin] + 60 * $dbu}]
    }
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set region_box [list [expr {$coarse_west - $pitch / 2}] [expr {$south_top + $halo}] \
    [$core xMax] [expr {$north_bottom - $halo}]]

set region [odb::dbRegion_create $block coarse_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region coarse_strip]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_coarse/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
    }
}
utl::info FLW 968 [format "%d coarse engine cells held to x = %.0f to %.0f um, y = %.0f to %.0f um" $members \
    {*}[lmap value {0 2 1 3} {expr {[lindex $region_box $value] / double($dbu)}}]]
