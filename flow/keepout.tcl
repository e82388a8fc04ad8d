# Keep-out at the north-east corner

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(keepout) x1 y1 x2 y2
set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]

# Block placement
odb::dbBlockage_create $block {*}$box

# Block routing below Metal4
foreach layer {Metal1 Metal2 Metal3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
puts "keep-out: placement and Metal1 to Metal3 blocked in $::floorplan(keepout)"
