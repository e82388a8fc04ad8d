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
# - more than 0.20 ns before the mean: the tree builder hung it on a net
#   upstream of the leaves. Its clock pin goes down to the nearest leaf net
#   of the same buffer tree (no clock gate between) whose registers arrive
#   within 0.05 ns of the mean, or else the nearest within 0.15 ns. The
#   early bound leaves 0.10 ns of the 0.3 ns for the drift to routed wires.
# Timing repair runs after this.
set block [ord::get_db_block]
set ::port_clock_late 0.25
set ::port_clock_early 0.20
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

# The net's driver, or "" when a port or nothing drives it
proc ::port_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The head net of a buffer tree: up from a net through buffers to the first
# net that a buffer does not drive (a port, a clock gate, an inverter)
proc ::port_clock_head {net} {
  while {1} {
    set driver [::port_clock_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {$upstream eq "NULL"} {
      return $net
    }
    set net $upstream
  }
}

# The leaf nets below a head net through buffers: nets that a buffer drives
# and whose loads are register clock pins and dummy loads only. Each item is
# the net, its register clock pins and their mean arrival at slow.
proc ::port_clock_leaves {head latencies} {
  set leaves {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # A cell with every output open is a dummy load of the tree
      set driving 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set driving 1
        }
      }
      if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
        incr other
      } elseif {!$driving && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
        lappend queue [[$inst findITerm X] getNet]
        incr other
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers $iterm
      } else {
        incr other
      }
    }
    if {$other || ![llength $registers] || [::port_clock_driver $net] eq ""} continue
    set total 0.0
    set count 0
    foreach iterm $registers {
      set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $latencies $pin]} {
        set total [expr {$total + [dict get $latencies $pin]}]
        incr count
      }
    }
    if {$count} {
      lappend leaves [list $net $registers [expr {$total / $count}]]
    }
  }
  return $leaves
}

if {[llength $early]} {
  set latencies [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[dict exists $corners slow]} {
      dict set latencies [string map {\\ {}} [get_full_name $pin]] [expr {1e9 * [dict get $corners slow]}]
    }
  }
}
set moved_down 0
foreach {name arrival} $early {
  set cell_name [get_full_name [get_cells -of_objects [get_pins $name]]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  set iterm [$inst findITerm [get_property [get_pins $name] lib_pin_name]]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [::port_clock_leaves [::port_clock_head [$iterm getNet]] $latencies] {
    lassign $leaf net registers leaf_arrival
    if {$net eq [$iterm getNet]} continue
    set error [expr {abs($leaf_arrival - $mean)}]
    if {$error > $::port_clock_fallback} continue
    set distance Inf
    foreach load $registers {
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
    }
    # A leaf within the target beats any leaf within the fallback only
    set rank [list [expr {$error > $::port_clock_target}] $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] \
        || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best [list $net $leaf_arrival $distance]
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    utl::warn FLW 973 [format "port clock: %s %.3f ns before the mean, no leaf net within %.2f ns of the mean below its tree head" \
      $name [expr {$mean - $arrival}] $::port_clock_fallback]
    continue
  }
  lassign $best net leaf_arrival distance
  $iterm disconnect
  $iterm connect $net
  incr moved_down
  utl::info FLW 974 [format "port clock: %s %.3f ns before the mean, moved to leaf %s (%.3f ns, nearest register %.1f um)" \
    $name [expr {$mean - $arrival}] [$net getName] [expr {$leaf_arrival - $mean}] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 975 "port clock: $moved_down port registers moved down to a leaf"

