# Placed database with floorplan faults

package require json
set results build/flow/results/ihp-sg13g2/dbs/base
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$results/3_place.odb"}]
set bad_db [expr {[info exists ::env(CHECK_BAD)] ? $::env(CHECK_BAD) : "build/flow/check-bad/placed.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set prefix [dict get [json::json2dict [read [open flow/spares.json]]] prefix]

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

# Move the spare group nearest the core's centre into the keep-out
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
set nearest ""
set nearest_distance -1
foreach inst [$block getInsts] {
  if {![regexp "^(${prefix}g\\d+)_" [$inst getName] -> group]} continue
  dict lappend groups $group $inst
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$nearest_distance < 0 || $distance < $nearest_distance} {
    set nearest $group
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "mutation: no spare group in $placed_db"
}
set x [expr {[$die xMax] - 200000}]
foreach inst [dict get $groups $nearest] {
  $inst setLocation $x [expr {[$die yMax] - 150000}]
  incr x [[$inst getMaster] getWidth]
}
puts "mutation: moved spare group $nearest ([llength [dict get $groups $nearest]] cells) into the keep-out"

# Splice an unused spare flip-flop of another group into a scan chain,
# between a flip-flop and the scan input that its Q drives
set spare ""
dict for {group cells} $groups {
  if {$group eq $nearest} continue
  foreach inst $cells {
    if {[string match *_dff_* [$inst getName]]} {
      set spare $inst
      break
    }
  }
  if {$spare ne ""} break
}
set next ""
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} continue
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
      break
    }
  }
  if {$next ne ""} break
}
if {$spare eq "" || $next eq ""} {
  error "mutation: no spare flip-flop or chain link to splice"
}
set link [$next getNet]
set spliced [odb::dbNet_create $block mutation_scan_splice]
$next disconnect
$next connect $spliced
# Tie nets are dont_touch; lift it to rewire the spare's scan pins
foreach pin {SCD SCE} {
  [[$spare findITerm $pin] getNet] setDoNotTouch 0
  [$spare findITerm $pin] disconnect
}
[$spare findITerm SCD] connect $link
[$spare findITerm SCE] connect [[$inst findITerm SCE] getNet]
[$spare findITerm Q] connect $spliced
puts "mutation: spliced unused [$spare getName] after [$inst getName] in its scan chain"

file mkdir [file dirname $bad_db]
write_db $bad_db
