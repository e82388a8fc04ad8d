# Parasitics at the extraction corners

source scripts/handoff_setup.tcl
require_file $database
read_db $database
set block [ord::get_db_block]
puts "handoff parasitics: $database"

# Refuse a database from before the final renaming
# A cell that shares its name with a net breaks the SPEF and the netlist.
set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts "handoff parasitics: cell [$inst getName] has the name of a net"
    incr clashes
  }
}
if {$clashes} {
  puts "handoff parasitics: FAIL, $clashes cells share a name with a net; run scripts/final_names.tcl first"
  exit 1
}

# Take the cut resistances from the technology LEF
# The flow's set_layer_rc leaves 2 ohm on every via in the database.
set tech_lef $platform/lef/sg13g2_tech.lef
require_file $tech_lef
set handle [open $tech_lef]
set layer ""
set type ""
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "handoff parasitics: $layer $ohms ohm per cut"
  }
}
close $handle

# Extract with the flow's rules at nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $views/dbs_typ.spef
write_spef $nominal
puts "handoff parasitics: wrote $nominal"

# Scale capacitance for the slow and fast corners
# Sign-off derives max RC and min RC from the nominal extraction by the SPEF
# capacitance unit, 1.12 and 0.88 pF, with resistance unchanged.
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner unit} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
    puts "handoff parasitics: FAIL, no '*C_UNIT 1 PF' line in $nominal"
    exit 1
  }
  set handle [open $views/dbs_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "handoff parasitics: wrote $views/dbs_$corner.spef (C_UNIT $unit PF)"
}
