# Global routing resources and input diodes

# Reserve more of Metal2, where pin access crowds, and less above it.
# With 0.5 on Metal3 the horizontal wires at the mouths of the dwell
# channels overflowed (2,472 at the fifth iteration), since the macros
# leave only Metal5 for horizontal wires, and its straps take a third.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the scan controls
# Both modes hold scan_en and test_mode by case analysis, so repair sees
# constants and leaves their thousands of loads on one wire. Repair their
# fanout with the case analysis taken off, then set it again.
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_controls
detailed_placement

# Buffer long wires again
# The tree and its repair add cells and move others, so the wire length cap
# of placement (repair_place.tcl) is applied once more before routing.
estimate_parasitics -placement
repair_design -max_wire_length $::env(DBS_MAX_WIRE_UM) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Clock branch nets on Metal4 and Metal5 with their own rule
source [file join [file dirname [info script]] clock_layers.tcl]
::clock_branch_rule

# Release the blend loop nets
# The tree stage marks them so that its hold repair leaves the loop
# alone. No repair runs from here on, and the antenna repair must be
# free to put diodes on them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Put a diode beside each input pin
# The diode gives each input's net a discharge path of its own inside the
# block, whatever the chip's wiring to the pin; the abstract lists its
# diffusion area beside the gate area behind the pin
# (scripts/handoff_abstract.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set name input_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
utl::info FLW 940 "input diodes: $diodes placed"
global_connect
detailed_placement
check_placement -verbose
