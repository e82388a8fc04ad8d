# Macro placement

source $::env(FLOORPLAN_VALUES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put each macro in its slot by instance name
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {u_dwell_[ab][01]|u_tile[01]_(even|odd)} $name slot]} {
    error "macro $name has no slot in the floorplan"
  }
  lassign $::floorplan(slot,$slot) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
puts "macros: placed $placed"

proc microns_to_box {box} {
  global dbu
  set result {}
  foreach value $box {
    lappend result [expr {round($value * $dbu)}]
  }
  return $result
}

# Keep logic out of the gaps between back-to-back macros
# No pin faces a gap, so a cell placed there only stretches the loops that
# should stay inside the channels.
foreach box $::floorplan(gaps) {
  odb::dbBlockage_create $block {*}[microns_to_box $box]
}

# Place the pins by interface around the macros
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers Metal3 -ver_layers Metal2
