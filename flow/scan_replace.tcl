# Scan flip-flop replacement

source [file join [file dirname [info script]] scan_cells.tcl]

# Read the synthesized database
# This runs in a session of its own, ahead of the floorplan, so that the
# constraints are read afresh onto the new flip-flops.
set results build/flow/results/ihp-sg13g2/dbs/base
read_db $results/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect every flip-flop with a scan twin
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# Swap each for its twin, keeping name and signal nets
# The twins have two more pins, so swapMaster refuses them: each flop is
# rebuilt under its own name instead.
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
}
puts "scan: replaced [llength $flops] flip-flops by scan flip-flops"

# Keep the plain netlist's database beside the scan one
file copy -force $results/1_synth.odb $results/1_synth_plain.odb
write_db $results/1_synth.odb
