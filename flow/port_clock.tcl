# Port registers up their branch

# Port budgets count from the mean clock arrival, so a register on a port
# path must be clocked near the mean. With both strips on branches of their
# own, two port registers were still 0.57 ns after the mean at slow (chain
# ends in the dwell channel, run record Closure, second tree). Each core_clk
# port register more than 0.25 ns after the mean at slow moves its clock pin
# up its branch, one tree buffer at a time, to the first net whose arrival
# is within 0.05 ns of the mean, which leaves room for a leaf buffer of its
# own (clock_leaves.tcl), or else to the first within 0.15 ns, eight tree
# buffers up at most. Timing repair runs after this.
set block [ord::get_db_block]
set ::port_clock_late 0.25
set ::port_clock_target 0.05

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

# Move each late one
set moved 0
foreach name [dict keys $port_registers] {
  set arrival [::port_clock_arrival $name]
  if {$arrival == 0.0 || $arrival - $mean <= $::port_clock_late} continue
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
    if {$fallback eq "" && $upstream - $mean <= $::port_clock_late - 0.10} {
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
