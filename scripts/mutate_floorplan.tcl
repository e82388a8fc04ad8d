# Placed database with floorplan faults

set results build/flow/results/ihp-sg13g2/dbs/base
read_db $results/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Move one cell into the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$die xMax] - 100000}] [expr {[$die yMax] - 100000}]
    puts "mutation: moved [$inst getName] into the keep-out"
    break
  }
}

# Turn one macro to the wrong orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    puts "mutation: turned [$inst getName] to MX"
    break
  }
}

file mkdir build/flow/check-bad
write_db build/flow/check-bad/placed.odb
