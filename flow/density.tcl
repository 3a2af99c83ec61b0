# CURVE-BUS PATCH
# The register file sits where its curve buses to the four band maps meet,
# between x = 1,000 and 1,500 um and y = 500 and 1,000 um of the west
# region, and global routing overflowed there in every run that sized
# against the scaled layer values: 599 overflows after 50 iterations, and
# 16 to 247 between the 50th and 80th without converging (global-route
# congestion reports of the runs of 2ca7968 and a7b2890). The cells there
# took 42% of the area after the tree (152,161 um2 of 600 x 600 um), a
# sixth of them repair buffers at the top level. A partial blockage holds
# global placement to 30% in that patch, so that the routes that meet
# there find more free tracks. The outline is fixed at RTL freeze, so the
# patch is given in microns. flow/legalize.tcl takes the blockage off
# before the detailed placer, which would treat it as a full one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch {950 450 1550 1050}
lassign [lmap value $patch {expr {round($value * $dbu)}}] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setMaxDensity 30
utl::info FLW 986 "placement density held to 30% in the curve-bus patch ($patch um)"
