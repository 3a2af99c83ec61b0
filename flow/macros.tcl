set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# MACROS BY MASTER
# Names may carry the flow's hierarchy separators, so only the unit, the RAM
# number and the leaf name are matched.
array set slot {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
        continue
    }
    if {![regexp {u_(level0|level1|coarse)[./\\]+u_ram_([0-9])[./\\]+u_sram$} [$inst getName] -> unit number]} {
        utl::error FLW 901 "SRAM [$inst getName] belongs to no line memory of the plan"
    }
    set slot($unit,$number) $inst
}
if {[array size slot] != 10} {
    utl::error FLW 902 "found [array size slot] SRAMs, the plan has 10"
}

# ARRAY GEOMETRY
# Two rows of five at the east end. Port 1 (read) of every macro faces the
# strip between the rows: the north row is mirrored about x, the south row is
# not. A quarter turn would leave the met4 supply bars parallel to the met5
# straps, so no macro is rotated.
set master [$slot(level0,0) getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set edge_gap 40.0
set channel 60.0
set column_grid 0.92 ;# met4 pitch, so every macro sees the same track offsets

# Global routing tiles are 6.9 um. A macro whose top edge sits 0.8 um above a
# tile boundary routed, while 2.5 and 3.6 um overflowed, so each row's top edge
# goes to the nearest such line to 40 um from its die edge. The south row's
# top edge is its read-port edge, and there 0.8 um is too much: the macro's
# met1 and met2 obstruction, which ends 0.62 um below that edge, then reaches
# 0.18 um into the tile row of the dout1 pins. Global routing of the read-word
# nets alone on run G5's tree database gave 64 met2 overflows along that row
# at 0.8 um, and none there at 0.7, 0.6 or 0.5 um. The south row therefore
# sits 0.6 um above the line, where the obstruction ends below it.
set tile 6.9
set tile_offset 0.8
set south_offset 0.6
set south_top [expr {round(($edge_gap + $height - $south_offset) / $tile) * $tile + $south_offset}]
set north_top [expr {round(($die_top - $edge_gap - $tile_offset) / $tile) * $tile + $tile_offset}]
set south_y [expr {$south_top - $height}]
set north_y [expr {$north_top - $height}]

set pitch [expr {ceil(($width + $channel) / $column_grid) * $column_grid}]
set east_x [expr {floor(($die_right - $edge_gap - $width) / $column_grid) * $column_grid}]

# ROWS
# North, west to east: the four G0 lines over the level-0 lanes, then the
# first coarse macro. South: the three level-1 macros, then the other two
# coarse macros.
set north_row [list $slot(level0,0) $slot(level0,1) $slot(level0,2) $slot(level0,3) $slot(coarse,0)]
set south_row [list $slot(level1,0) $slot(level1,1) $slot(level1,2) $slot(coarse,1) $slot(coarse,2)]

set macro_x {}
for {set column 0} {$column < 5} {incr column} {
    set x [expr {$east_x - (4 - $column) * $pitch}]
    lappend macro_x $x
    place_macro -macro_name [[lindex $north_row $column] getName] -location [list $x $north_y] -orientation MX -exact
    place_macro -macro_name [[lindex $south_row $column] getName] -location [list $x $south_y] -orientation R0 -exact
}
foreach inst [concat $north_row $south_row] {
    $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# The placer would fill the channels with logic and global routing then
# overflows at their mouths. Soft blockages keep global placement out, while
# buffers beside the SRAM pins may still be legalized there. Each reaches the
# core edge on the outer side and 10 um into the strip.
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
for {set column 0} {$column < 4} {incr column} {
    set left [expr {[lindex $macro_x $column] + $width}]
    set right [lindex $macro_x [expr {$column + 1}]]
    create_blockage -region [list $left [expr {$north_y - 10.0}] $right $core_top] -soft
    create_blockage -region [list $left $core_bottom $right [expr {$south_top + 10.0}]] -soft
}

utl::info FLW 903 "macro rows at y = $south_y (R0) and $north_y (MX), columns from x = [lindex $macro_x 0] at a pitch of $pitch"

# TIE CELLS
# The floorplan step placed tie cells beside the SRAM pins they drive while
# the macros still stood at the origin, stacked on one spot. They are left to
# global placement instead.
set unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
        incr unplaced
    }
}
utl::info FLW 904 "$unplaced placed standard cells returned to global placement"
