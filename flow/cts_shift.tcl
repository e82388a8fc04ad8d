# Scan shift hold repair

# This runs in a session of its own after the tree stage. Reading the
# shift constraints over func in one session keeps the shift budgets on
# the scan ports, which have a delay for each clock, so the tree stage's
# constraints stay func alone.
set ::stage_database 4_1_cts.odb
source scripts/load_stage.tcl
source flow/blend_loop.tcl
set block [ord::get_db_block]

# Time shift with the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
report_worst_slack -min -digits 3

# Repair hold at both corners
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.03 -verbose
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set kinds [dict create]
foreach name $added {
  dict incr kinds [join [::repair_buffer_kind $name] +]
}
dict for {kind count} $kinds {
  puts "shift hold buffers: $count serve $kind endpoints"
}
puts "shift hold buffers: [llength $added] in all"

# Legalize and keep the database
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 3
write_db $results/4_cts.odb
