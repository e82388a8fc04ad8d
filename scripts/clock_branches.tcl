# Clock arrival by branch
#
# Reports, for each core_clk branch of the tree stage (the edge strips and
# column channels of strip_clock.tcl, the SRAM branch, and the built tree),
# the registers' mean, earliest and latest arrival against the mean of all
# core_clk registers, at slow and fast. A database with a SPEF beside it
# (6_final.odb) is timed on that SPEF; one without (4_cts.odb) on placement
# estimates, as the tree stage balances it. Comparing the two shows how far
# each branch drifts between the tree and the routed block.
#   CLOCK_STAGE  database of the flow's results folder to read (default the
#                tree stage's 4_cts.odb)
#   STAGE_RESULTS results folder to read it from (default the build folder's)

set ::stage_database [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts.odb"}]
set database [expr {[info exists ::env(STAGE_RESULTS)] ? $::env(STAGE_RESULTS) : "build/flow/results/ihp-sg13g2/dbs/base"}]/$::stage_database
if {![file exists $database]} {
  puts "FAIL  clock branches: database '$database' does not exist"
  exit 1
}
source [file dirname [info script]]/load_stage.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set source $spef
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
source flow/clock_latency.tcl
puts "clock branches: $database on $source"
# Arrivals are read once the timer has propagated the clocks
sta::worst_slack_cmd max

# Each register's branch is named by the buffer that drives its clock pin
proc branch_of {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] ne "output"} continue
    set driver [get_full_name $other]
    if {[regexp {^((west|east)(_channel_\d)?)_clock} $driver -> name]} {
      return $name
    }
    if {[string match sram_clock* $driver]} {
      return sram
    }
    return tree
  }
  return none
}

set arrivals [dict create]
set count 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set slow [::clock_latency::pin $name core_clk slow]
  if {$slow == 0.0} continue
  dict lappend arrivals [branch_of $pin] [list $slow [::clock_latency::pin $name core_clk fast]]
  incr count
}
if {!$count} {
  puts "FAIL  clock branches: no core_clk register has an arrival"
  exit 1
}
foreach corner {slow fast} index {0 1} {
  set all {}
  dict for {branch values} $arrivals {
    foreach value $values {
      lappend all [lindex $value $index]
    }
  }
  set mean($corner) [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}
puts [format "clock branches: %d core_clk registers, mean %.3f ns at slow and %.3f ns at fast" \
  $count $mean(slow) $mean(fast)]
puts [format "%-16s %9s %9s %9s %9s %9s %9s %9s" branch registers "slow mean" earliest latest "fast mean" earliest latest]
foreach branch [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $branch]
  set row [format "%-16s %9d" $branch [llength $values]]
  foreach corner {slow fast} index {0 1} {
    set deviations [lmap value $values {expr {[lindex $value $index] - $mean($corner)}}]
    append row [format " %+9.3f %+9.3f %+9.3f" [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}] \
      [tcl::mathfunc::min {*}$deviations] [tcl::mathfunc::max {*}$deviations]]
  }
  puts $row
}
