# Row cutting

source $::env(FLOORPLAN_VALUES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut rows at the macros
cut_rows

# Cut rows under the keep-out
lassign $::floorplan(keepout) x1 y1 x2 y2
set keepout_left [expr {round($x1 * $dbu)}]
set keepout_bottom [expr {round($y1 * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_left - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
puts "rows: cut $cut rows under the keep-out"
