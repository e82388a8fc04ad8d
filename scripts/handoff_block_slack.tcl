# Port slack of the block, timed flat

source scripts/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)
set spef $views/dbs_$corner.spef
set readback [expr {[info exists ::env(HANDOFF_READBACK)] ? $::env(HANDOFF_READBACK) : "$views/readback"}]
file mkdir $readback
require_file $database
require_file $spef

# Read the block at one corner
read_corner $corner
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "handoff block slack: $database at $corner with $spef"

# Take the worst setup and hold slack at every port
set port_lines [port_slack_lines]

# Find the register that each clock's port budgets count from
set resolved $readback/block_func_$corner.sdc
write_sdc $resolved
set handle [open $resolved]
set text [read $handle]
close $handle
set lines {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set pattern "-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]+)\\}\\\]"
  if {![regexp -- $pattern $text -> reference]} {
    puts "handoff block slack: FAIL, no port budget of $clock counts from a register"
    exit 1
  }

  # Measure the clock arrival at that register
  set reference_vertex [lindex [[get_pins $reference] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set at_reference [sta::vertex_worst_arrival_path_rf $reference_vertex rise $side]
    if {$at_reference eq "NULL"} {
      puts "handoff block slack: FAIL, no $side arrival of $clock at $reference"
      exit 1
    }
    lappend arrivals [format %.4f [sta::time_sta_ui [$at_reference arrival]]]
  }
  lappend lines "clock\t$clock\t[join $arrivals \t]\t$reference"
  puts "handoff block slack: $clock budgets count from $reference, [lindex $arrivals 0] ns early and [lindex $arrivals 1] ns late"
}

# Write the reference arrivals and the port slack
set lines [concat $lines $port_lines]
set table $readback/block_$corner.tsv
set handle [open $table w]
puts $handle "# Port slack of dbs timed flat at $corner, func mode"
puts $handle [join $lines \n]
close $handle
puts "handoff block slack: wrote $table"
