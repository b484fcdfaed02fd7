# M7 KEEP-OUT AT THE SLICE SIDES
# A top wire that climbs over a slice on M7 drops to M6 beside it. With the via on the M7 track
# just inside the slice's east or west edge, its M6 pad overlaps the slice's M6 pins, and in the
# twelfth clean rebuild one such via by u_slice3's pin column was the short that detailed routing
# left. M7 is kept out within one pitch of both side edges of every slice, over its full height.
# The M7 wires that cross a slice's north or south edge are not affected.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set pitch [$layer getPitch]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eor_slice"} continue
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    odb::dbObstruction_create $block $layer [expr {$x - $pitch}] [$box yMin] [expr {$x + $pitch}] [$box yMax]
    incr strips
  }
}
if {$strips != 8} {
  utl::error FLW 943 "eor_top_route_keepout.tcl: $strips M7 strips, expected 8 beside four slices"
}
utl::info FLW 944 "eor_top_route_keepout.tcl: M7 kept out within [expr {$pitch / double([$block getDbUnitsPerMicron])}] um of each slice's side edges"
