# Abstract and pin order

set results build/flow/results/ihp-sg13g2/dbs/base
set views build/handoff
file mkdir $views
read_db $results/6_final.odb

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views/dbs.lef
puts "handoff: wrote $views/dbs.lef"

# Write the pin order by edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distances [list \
        west [expr {$x - [$die xMin] / double($dbu)}] \
        east [expr {[$die xMax] / double($dbu) - $x}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        north [expr {[$die yMax] / double($dbu) - $y}]]
      set edge west
      foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} {
          set edge $side
        }
      }
      set position [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set out [open $views/dbs_pins.csv w]
puts $out "edge,position_um,pin,direction,layer,x_um,y_um"
foreach row [lsort -real -index 1 [lsort -index 0 $rows]] {
  lassign $row edge position name direction layer x y
  puts $out [format "%s,%.3f,%s,%s,%s,%.3f,%.3f" $edge $position $name $direction $layer $x $y]
}
close $out
puts "handoff: wrote [llength $rows] pin shapes to $views/dbs_pins.csv"
