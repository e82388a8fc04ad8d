# Port registers to the mean clock arrival

# Port budgets count from the mean clock arrival, so a register on a port
# path must be clocked near the mean, within 0.3 ns in the project's clock
# report. Each core_clk port register is moved, at slow on placement
# estimates:
# - more than 0.25 ns after the mean: its clock pin goes up its branch, one
#   tree buffer at a time, to the first net whose arrival is within 0.05 ns
#   of the mean, which leaves room for a leaf buffer of its own
#   (clock_leaves.tcl), or else to the first within 0.15 ns, eight tree
#   buffers up at most;
# - more than 0.25 ns before the mean: the tree builder hung it on a net
#   that drives further tree buffers. Its clock pin goes down its branch to the
#   net below whose arrival lies within 0.05 ns of the mean, or else within
#   0.15 ns, the nearest such, or else to the one nearest the mean; a move
#   gains at least 0.05 ns, and a register with no such net below is
#   reported.
# Timing repair runs after this.
set block [ord::get_db_block]
set ::port_clock_late 0.25
set ::port_clock_early 0.25
set ::port_clock_target 0.05
set ::port_clock_fallback 0.15

estimate_parasitics -placement
set mean [::clock_latency::register_mean core_clk slow]

# Registers on port paths of core_clk
set port_registers [dict create]
foreach {side ports} [list endpoint [all_inputs] startpoint [all_outputs]] {
  set options [expr {$side eq "endpoint" ? [list -from $ports] : [list -to $ports]}]
  foreach path_end [find_timing_paths {*}$options -path_delay max -group_path_count 100000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set pin [get_property $path_end $side]
    if {[get_property $pin is_port]} continue
    foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $cell_pin is_clock]} {
        dict set port_registers [get_full_name $cell_pin] 1
      }
    }
  }
}

proc ::port_clock_arrival {pin} {
  return [::clock_latency::pin $pin core_clk slow]
}

# Move each late one up its branch, and each early one down to a leaf
set moved 0
set early {}
foreach name [dict keys $port_registers] {
  set arrival [::port_clock_arrival $name]
  if {$arrival == 0.0} continue
  if {$mean - $arrival > $::port_clock_early} {
    lappend early $name $arrival
    continue
  }
  if {$arrival - $mean <= $::port_clock_late} continue
  set cell_name [get_full_name [get_cells -of_objects [get_pins $name]]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  set iterm [$inst findITerm [get_property [get_pins $name] lib_pin_name]]
  set net [$iterm getNet]
  set target ""
  set fallback ""
  for {set level 0} {$level < 8} {incr level} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} break
    set upstream [::port_clock_arrival [get_full_name [get_pins [[$driver getInst] getName]/A]]]
    if {$upstream - $mean <= $::port_clock_target} {
      set target $net
      break
    }
    if {$fallback eq "" && $upstream - $mean <= $::port_clock_fallback} {
      set fallback [list $net $upstream]
    }
  }
  if {$target eq "" && $fallback ne ""} {
    lassign $fallback target upstream
  }
  if {$target eq ""} {
    utl::info FLW 970 [format "port clock: %s %.3f ns after the mean, no earlier net found" $name [expr {$arrival - $mean}]]
    continue
  }
  $iterm disconnect
  $iterm connect $target
  incr moved
  utl::info FLW 971 [format "port clock: %s %.3f ns after the mean, moved to %s (%.3f ns)" \
    $name [expr {$arrival - $mean}] [$target getName] [expr {$upstream - $mean}]]
}
utl::info FLW 972 "port clock: $moved port registers moved up their branch"

# The nets below a clock net through tree buffers, eight levels down at
# most: each item is the net, its driving buffer and the buffer's output
# arrival at slow
proc ::port_clock_below {net} {
  set found {}
  set level [list $net]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next {}
    foreach upper $level {
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend next $output
        lappend found [list $output $inst [::port_clock_arrival [$inst getName]/X]]
      }
    }
    set level $next
  }
  return $found
}

# Move each early one down its branch: the tree builder hung it on a net
# that drives further tree buffers. It goes to the net below whose arrival
# lies within 0.05 ns of the mean, or else within 0.15 ns, or else nearest
# the mean, and among those to the one whose buffer is nearest; a move must
# gain at least 0.05 ns.
set moved 0
foreach {name arrival} $early {
  set cell_name [get_full_name [get_cells -of_objects [get_pins $name]]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  set iterm [$inst findITerm [get_property [get_pins $name] lib_pin_name]]
  lassign [$inst getLocation] x y
  set best ""
  foreach item [::port_clock_below [$iterm getNet]] {
    lassign $item net buffer net_arrival
    set error [expr {abs($net_arrival - $mean)}]
    if {$error > $mean - $arrival - 0.05} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set rank [list [expr {$error <= $::port_clock_target ? 0 : ($error <= $::port_clock_fallback ? 1 : 2)}] \
      [expr {$error <= $::port_clock_fallback ? abs($buffer_x - $x) + abs($buffer_y - $y) : $error}]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] \
        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best [list $net $net_arrival [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    utl::warn FLW 973 [format "port clock: %s %.3f ns before the mean, no net below it gains 0.05 ns" \
      $name [expr {$mean - $arrival}]]
    continue
  }
  lassign $best net net_arrival distance
  $iterm disconnect
  $iterm connect $net
  incr moved
  utl::info FLW 974 [format "port clock: %s %.3f ns before the mean, moved down to %s (%.3f ns, buffer at %.1f um)" \
    $name [expr {$mean - $arrival}] [$net getName] [expr {$net_arrival - $mean}] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 975 "port clock: $moved port registers moved down their branch"
