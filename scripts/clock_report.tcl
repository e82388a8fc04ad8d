# Clock and utilization report

set results build/flow/results/ihp-sg13g2/dbs/base
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/checks/clocks"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {slow fast}
set advance_limits {0.5 1.2}
file mkdir $out

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS  $text"
  } else {
    incr ::failed
    puts "FAIL  $text"
  }
  return $ok
}
proc finish {} {
  puts "clock report: $::passed passed, $::failed failed"
  puts "clock report: [expr {$::failed ? {FAIL} : {PASS}}]"
  exit [expr {$::failed ? 1 : 0}]
}

# Pick the latest database
set database ""
if {[info exists ::env(CLOCK_DATABASE)]} {
  set database $::env(CLOCK_DATABASE)
} else {
  foreach name {6_final.odb 5_route.odb 4_cts.odb 3_place.odb} {
    if {[file exists $results/$name]} {
      set database $results/$name
      break
    }
  }
}
if {![verdict [file exists $database] "database '$database' exists"]} {
  finish
}

# Read both corners
define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${cell}_fast_1p32V_m55C.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
puts "clock report: $database"

# Utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  # The keep-out is the hard blockage in the die's north-east corner.
  if {[$blockage isSoft] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  set keepout_area [expr {double(max($width, 0)) * max($height, 0) / $dbu / $dbu}]
  puts [format "clock report: keep-out %.2f x %.2f um, %.0f um2 inside the core" \
    [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}] $keepout_area]
}
verdict [expr {$keepout_area > 0}] "keep-out found at the north-east corner"
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "clock report: utilization %.1f%% (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core less the keep-out)" \
  $utilization $cell_area $macro_area $core_area]

# Hold delay cells in front of the macro inputs
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {![[$inst getMaster] isBlock] && $inputs == 1 && $outputs == 1}]
}
set hold_cells [dict create]
set repeater_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    # Walk back through buffers and delay cells to the driving logic
    for {set depth 0} {$depth < 50} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![is_repeater $driver]} break
      if {[string match hold* [$driver getName]] || [string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
        dict set hold_cells [$driver getName] [$inst getName]
      } else {
        dict set repeater_cells [$driver getName] [$inst getName]
      }
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      set net [$input getNet]
      if {$net eq "NULL"} break
    }
  }
}
puts "clock report: [dict size $hold_cells] hold delay cells and [dict size $repeater_cells] other buffers in front of the macro inputs"
set by_macro [dict create]
dict for {cell macro} $hold_cells {
  dict incr by_macro $macro
}
dict for {macro count} $by_macro {
  puts [format "clock report:   %-40s %5d hold delay cells" $macro $count]
}

# Tree built when its buffers exist
set tree_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|sram_clock)} [$inst getName]]} {
    incr tree_cells
  }
}
set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc constraints/func.sdc
set spef [file rootname $database].spef
# The SPEF is read for each corner by name: read once without one, it left
# the fast corner's register mean 0.023 ns early on run G's final database
# (make clock-spread)
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "clock report: parasitics from $spef"
} elseif {[regexp {(5_route|6_final)} [file tail $database]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  # The timer sees extracted parasitics only through a SPEF.
  write_spef $out/extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $out/extracted.spef
  }
} else {
  estimate_parasitics -placement
}
if {![verdict $::clock_tree_built "clock tree built ($tree_cells tree cells named clkbuf, clkload or sram_clock)"]} {
  puts "clock report: the clock tree is not built, so clocks are ideal and no skew, insertion delay or advance is measured"
  finish
}
sta::worst_slack_cmd max

# Clock arrival at a pin: {clock {corner ns}}, midway between early and late
proc arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
      set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      dict lappend times $clock $corner $time
    }
    $paths finish
  }
  set found [dict create]
  dict for {clock by_corner} $times {
    foreach {corner time} $by_corner {
      dict lappend values $clock,$corner $time
    }
  }
  if {[info exists values]} {
    dict for {key list} $values {
      lassign [split $key ,] clock corner
      dict set found $clock $corner [expr {([tcl::mathfunc::min {*}$list] + [tcl::mathfunc::max {*}$list]) / 2}]
    }
  }
  return $found
}

# Register clock pins by clock, macros apart
set register_arrivals [dict create]
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $name
    continue
  }
  dict for {clock by_corner} [arrival $name] {
    dict set register_arrivals $clock $name $by_corner
  }
}

# Registers on port paths
set port_registers [dict create]
foreach {side ports} [list endpoint [all_inputs] startpoint [all_outputs]] {
  set options [expr {$side eq "endpoint" ? [list -from $ports] : [list -to $ports]}]
  foreach path_end [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
    set pin [get_property $path_end $side]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin is_clock]} {
        dict set port_registers [get_full_name $cell_pin] 1
      }
    }
  }
}
puts "clock report: [dict size $port_registers] register clock pins on port paths"

# Insertion delay and skew by clock and corner
set table {}
set means [dict create]
foreach clock {core_clk ctrl_clk} {
  set period [get_property [get_clocks $clock] period]
  # Allow 2% of the period or 300 ps from the mean, whichever is larger
  set limit [expr {max(0.02 * $period, 0.300)}]
  foreach corner $corners {
    set values {}
    set port_values {}
    if {[dict exists $register_arrivals $clock]} {
      dict for {pin by_corner} [dict get $register_arrivals $clock] {
        if {![dict exists $by_corner $corner]} continue
        set time [dict get $by_corner $corner]
        lappend values $time
        if {[dict exists $port_registers $pin]} {
          lappend port_values $pin $time
        }
      }
    }
    if {![verdict [expr {[llength $values] > 0}] "$clock reaches registers at $corner"]} continue
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    set port_spread 0.0
    set worst_pin none
    set over 0
    foreach {pin time} $port_values {
      if {abs($time - $mean) > $limit} {
        incr over
      }
      if {abs($time - $mean) > $port_spread} {
        set port_spread [expr {abs($time - $mean)}]
        set worst_pin $pin
      }
    }
    lappend table [format "%-9s %-5s %9d %9.3f %9.3f %9.3f %9.3f %9d %9.3f %9.3f" \
      $clock $corner [llength $values] $earliest $mean $latest [expr {$latest - $earliest}] [expr {[llength $port_values] / 2}] $port_spread $limit]
    verdict [expr {$port_spread <= $limit}] [format "%s %s port registers within %.3f ns of the mean arrival (%d outside, worst %.3f at %s)" $clock $corner $limit $over $port_spread $worst_pin]
  }
}
puts ""
puts [format "%-9s %-5s %9s %9s %9s %9s %9s %9s %9s %9s" clock corner registers earliest mean latest skew "port regs" "port dev" limit]
puts [join $table "\n"]
puts ""

# SRAM clock advance
set macro_table {}
foreach name [lsort $macro_pins] {
  set by_clock [arrival $name]
  set row [format "%-44s" $name]
  foreach corner $corners {
    if {![dict exists $by_clock core_clk $corner] || ![dict exists $means core_clk $corner]} {
      verdict 0 "$name has a core_clk arrival at $corner"
      append row [format " %9s %9s" - -]
      continue
    }
    set pin_time [dict get $by_clock core_clk $corner]
    set advance [expr {[dict get $means core_clk $corner] - $pin_time}]
    append row [format " %9.3f %9.3f" $pin_time $advance]
    if {$corner eq "slow"} {
      lassign $advance_limits low high
      verdict [expr {$advance >= $low && $advance <= $high}] [format "%s advance %.3f ns at slow within %.1f to %.1f" $name $advance $low $high]
    }
  }
  lappend macro_table $row
}

puts [format "%-44s %9s %9s %9s %9s" "macro clock pin" "slow" "advance" "fast" "advance"]
puts [join $macro_table "\n"]
puts ""
finish
