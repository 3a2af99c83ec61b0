# COARSE ENGINE REGION FOR GLOBAL PLACEMENT
# In run H1 the placer spread the coarse engine along the strip from about
# x = 2,700 to 5,100 um, west of its own macros M7 to M9, and left the strip
# between M7 to M9 nearly empty (doc/placed.png of that run). The worst
# setup path at sign-off ran inside the unit, from u_coarse/advance to the
# expand adders, through about 6 ns of wire buffers across that spread
# (runs/run-h1.rst). The specification's Floorplan section places the
# engine between its macros, and the advance and take relays are sized for
# that.
#
# Global placement therefore holds every cell of u_coarse in an exclusive
# region at the east end of the strip, between the two macro rows, counted
# west from the core's east edge as far as the unit's cell area needs at
# COARSE_REGION_DENSITY. It is taken off again after global placement
# (flow/place.tcl), so that the repairs, the clock tree and legalization
# place their cells freely. An empty COARSE_REGION_DENSITY places the
# block without the region.
#
# Run H2 sized the region for the placement density with a tenth more (a
# cell density of 0.45): routability-driven placement then inflated the
# unit's cells by 68% to a target density of 0.98 inside it, the clock
# tree stage's legalization moved cells up to 143 um, and setup after the
# tree read -4.05 ns in the coarse band map (runs/closure-runs.rst).
if { ![info exists ::env(COARSE_REGION_DENSITY)] || $::env(COARSE_REGION_DENSITY) eq "" } {
  utl::info FLW 1004 "no coarse region (COARSE_REGION_DENSITY is empty)"
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set coarse_area 0.0
set members {}
set north_bottom ""
set south_top ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    if { [$inst getOrient] eq "MX" } {
      if { $north_bottom eq "" || [$box yMin] < $north_bottom } {
        set north_bottom [$box yMin]
      }
    } elseif { $south_top eq "" || [$box yMax] > $south_top } {
      set south_top [$box yMax]
    }
    continue
  }
  if { [string match u_coarse/* [$inst getName]] } {
    lappend members $inst
    set coarse_area [expr { $coarse_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
if { $north_bottom eq "" || $south_top eq "" || ![llength $members] } {
  utl::error FLW 1001 "coarse region: no macro rows or no u_coarse cells found"
}

set height [expr { $north_bottom - $south_top }]
set needed [expr { $coarse_area / $::env(COARSE_REGION_DENSITY) }]
set x_max [$core xMax]
set x_min [expr { $x_max - int(ceil($needed / $height)) }]

set region [odb::dbRegion_create $block coarse_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_min $south_top $x_max $north_bottom
set group [odb::dbGroup_create $region coarse_region]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 1002 [format "coarse region x = %.1f to %.1f um, y = %.1f to %.1f um, %d cells of %.0f um2 at %.2f" \
  [expr { $x_min / double($dbu) }] [expr { $x_max / double($dbu) }] \
  [expr { $south_top / double($dbu) }] [expr { $north_bottom / double($dbu) }] \
  [llength $members] [expr { $coarse_area / $dbu / $dbu }] \
  [expr { $coarse_area / (double($x_max - $x_min) * $height) }]]
