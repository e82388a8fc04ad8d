# Clock arrival by branch: the table
#
# Prints, for each core_clk branch (the edge strips and column channels of
# strip_clock.tcl, the SRAM branch, and the built tree), the registers'
# mean, earliest and latest arrival against the mean of all core_clk
# registers, at slow and fast, on the parasitics loaded in the session.
# Used by clock_branches.tcl on stage databases and by the flow's global
# route stage (flow/grt_post.tcl) on global-route parasitics.
source [file join [file dirname [info script]] .. flow clock_latency.tcl]

# Each register's branch is named by the buffer that drives its clock pin
proc ::branch_of {pin} {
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

proc ::clock_branch_table {} {
  set arrivals [dict create]
  set count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set slow [::clock_latency::pin $name core_clk slow]
    if {$slow == 0.0} continue
    dict lappend arrivals [::branch_of $pin] [list $slow [::clock_latency::pin $name core_clk fast]]
    incr count
  }
  if {!$count} {
    puts "FAIL  clock branches: no core_clk register has an arrival"
    return 0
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
  return 1
}
