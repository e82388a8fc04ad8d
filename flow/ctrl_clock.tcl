# Control clock balance

# Delay the ctrl_clk tree at its root until its registers arrive with the
# core_clk registers that exchange data with them. Buffers of the tree's
# own kind keep the two in step at both corners. This runs after the
# core_clk branches are balanced for the last time (cts_post.tcl): run
# before that, the ctrl_clk registers of run G ended 0.389 ns after the
# core_clk registers at slow on the routed block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ctrl_port [$block findBTerm ctrl_clk]
set ctrl_net [$ctrl_port getNet]
set port_box [$ctrl_port getBBox]
set crossing [::clock_latency::crossing_registers core_clk ctrl_clk]
utl::info FLW 920 "ctrl_clk: [dict size $crossing] core_clk registers exchange data with ctrl_clk"

proc ::ctrl_clock_gap {crossing} {
  estimate_parasitics -placement
  set core [::clock_latency::register_mean core_clk slow $crossing]
  set control [::clock_latency::register_mean ctrl_clk slow]
  return [list [expr {$core - $control}] $core $control]
}

lassign [::ctrl_clock_gap $crossing] gap core control
utl::info FLW 921 [format "ctrl_clk: core_clk %.3f ns, ctrl_clk %.3f ns at slow" $core $control]

proc ::ctrl_clock_delay {index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm ctrl_clk]
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set x [expr {double([[$port getBBox] xMin]) / $dbu}]
  set y [expr {double([[$block getCoreArea] yMin]) / $dbu + 16}]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location [list $x $y] -buffer_name ctrl_clock_delay_$index
}

# Measure one buffer, then add the count that closes the gap
set added 0
if {$gap > 0.05} {
  ::ctrl_clock_delay $added
  incr added
  set before $gap
  lassign [::ctrl_clock_gap $crossing] gap core control
  set step [expr {max(0.02, $before - $gap)}]
  set more [expr {int(round($gap / $step))}]
  for {set index 0} {$index < $more && $added < 40} {incr index} {
    ::ctrl_clock_delay $added
    incr added
  }
  lassign [::ctrl_clock_gap $crossing] gap core control
  utl::info FLW 922 [format "ctrl_clk: %d delay buffers of %.3f ns, gap %.3f ns" $added $step $gap]

  # Trim by single buffers
  while {$gap > $step / 2 && $added < 40} {
    ::ctrl_clock_delay $added
    incr added
    lassign [::ctrl_clock_gap $crossing] gap core control
    utl::info FLW 923 [format "ctrl_clk: %d delay buffers, gap %.3f ns" $added $gap]
  }
}
utl::info FLW 924 [format "ctrl_clk: core_clk %.3f ns, ctrl_clk %.3f ns at slow after %d buffers" $core $control $added]
set ::ctrl_crossing $crossing
set ::ctrl_delay_index $added

# Balance again once legalized: the delay buffers go in at one point by the
# pin, and legalizing spreads them (as it did the strips' chains,
# strip_clock.tcl). The target is ctrl_clk 0.10 ns early at slow: from here
# to the routed block the ctrl_clk registers moved 0.116 ns (run H7: +0.052
# to -0.064 ns) and 0.099 ns (run S3: -0.034 to -0.133 ns, over the
# specification's 0.10 ns) later against the crossing core_clk registers
# (run record Spare cells and the metal-only ECO). A buffer is added while
# ctrl_clk is early by more than the target and the window's half, and the
# first one taken out while it is early by less than the target less the
# window's half.
set ::ctrl_window 0.10
set ::ctrl_target 0.10
proc ::ctrl_rebalance {} {
  lassign [::ctrl_clock_gap $::ctrl_crossing] gap core control
  utl::info FLW 925 [format "ctrl_clk: legalized, core_clk %.3f ns, ctrl_clk %.3f ns, gap %.3f ns at slow" $core $control $gap]
  set changes 0
  while {$gap > $::ctrl_target + $::ctrl_window / 2 && $changes < 8} {
    ::ctrl_clock_delay [incr ::ctrl_delay_index]
    incr changes
    lassign [::ctrl_clock_gap $::ctrl_crossing] gap core control
    utl::info FLW 926 [format "ctrl_clk: delay buffer added, gap %.3f ns" $gap]
  }
  while {$gap < $::ctrl_target - $::ctrl_window / 2 && $changes < 8} {
    set name [::drop_port_delay ctrl_clk ctrl_clock_delay_*]
    if {$name eq ""} break
    incr changes
    lassign [::ctrl_clock_gap $::ctrl_crossing] gap core control
    utl::info FLW 926 [format "ctrl_clk: %s taken out, gap %.3f ns" $name $gap]
  }
  return $changes
}
