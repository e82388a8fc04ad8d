# Blend loop timing report

set results build/flow/results/ihp-sg13g2/dbs/base
set out [expr {[info exists ::env(BLEND_OUT)] ? $::env(BLEND_OUT) : "build/checks/blend_loop"}]
set sdc [expr {[info exists ::env(BLEND_SDC)] ? $::env(BLEND_SDC) : "constraints/func.sdc"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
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
  puts "blend loop: $::passed passed, $::failed failed"
  puts "blend loop: [expr {$::failed ? {FAIL} : {PASS}}]"
  exit [expr {$::failed ? 1 : 0}]
}

# Pick the routed database, else the latest placed one
set database ""
if {[info exists ::env(BLEND_DATABASE)]} {
  set database $::env(BLEND_DATABASE)
} else {
  foreach name {6_final.odb 5_route.odb 4_cts.odb 3_place.odb} {
    if {[file exists $results/$name]} {
      set database $results/$name
      break
    }
  }
}
verdict [file exists $database] "database '$database' exists"
verdict [file exists $sdc] "constraints '$sdc' exist"
if {$::failed} {
  finish
}

# Cut every clock period for the failing run
if {[info exists ::env(BLEND_PERIOD_SCALE)]} {
  set scale $::env(BLEND_PERIOD_SCALE)
  set text [read [set handle [open $sdc]]]
  close $handle
  set scaled {}
  foreach line [split $text "\n"] {
    if {[regexp -- {^(.*-period )([0-9.]+)(.*)$} $line -> head period tail]} {
      set line "$head[format %.3f [expr {$period * $scale}]]$tail"
      puts "blend loop: period $period scaled by $scale"
    }
    lappend scaled $line
  }
  set sdc $out/scaled.sdc
  set handle [open $sdc w]
  puts $handle [join $scaled "\n"]
  close $handle
}
set routed [regexp {(5_route|6_final)} [file tail $database]]
set spef [file rootname $database].spef
if {[info exists ::env(BLEND_SPEF)]} {
  set spef $::env(BLEND_SPEF)
}

# Read the slow corner alone
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${cell}_slow_1p08V_125C.lib
}
read_db $database
set block [ord::get_db_block]
source $platform/setRC.tcl

# Propagate clocks once the tree exists
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_cells
  }
}
set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc $sdc
puts "blend loop: $database, $sdc, slow corner, [expr {$::clock_tree_built ? "$tree_cells tree buffers, propagated clocks" : "no tree, ideal clocks"}]"

# Parasitics: the SPEF, else extraction on a routed database, else placement estimates
if {[file exists $spef]} {
  read_spef $spef
  puts "blend loop: parasitics from $spef"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  # The timer sees extracted parasitics only through a SPEF.
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
  puts "blend loop: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "blend loop: parasitics estimated from placement"
}

# Worst path of the group
set paths [find_timing_paths -path_group blend_loop -path_delay max -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
verdict [expr {[llength $paths] > 0}] "blend_loop group has [llength $paths] endpoints"
if {![llength $paths]} {
  finish
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set depth 0
set path_cells {}
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  if {[get_property $pin is_port]} continue
  if {[get_property $pin direction] eq "output"} {
    incr depth
    lappend path_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
# The launch register's clock to output counts as one stage.
set logic_depth [expr {$depth - 1}]
puts [format "blend loop: worst slack %.3f ns from %s to %s, %d cells between the registers" \
  $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $logic_depth]
report_checks -path_group blend_loop -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out/blend_loop.rpt
report_checks -path_group blend_loop -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $out/blend_loop.rpt
report_checks -path_group blend_loop -path_delay max -format full -digits 3
puts "blend loop: report in $out/blend_loop.rpt"

# Collect the cells between the loop registers
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}
proc cone {start_nets direction} {
  set found [dict create]
  set pending $start_nets
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
      if {[is_sequential $inst] || [dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other getSigType] ni {SIGNAL CLOCK}} continue
        if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Blend sources and results, as grouped in the functional constraints
set sources [get_cells {u_map_tiles.g_lanes.u_lane*.wr_data* u_map_tiles.g_lanes.u_lane*.history*_data*}]
set endpoints [get_cells {u_map_tiles.g_lanes.u_lane*.wr_data*}]
proc pin_nets {cells pin} {
  set nets {}
  foreach cell $cells {
    set iterm [[sta::sta_to_db_inst $cell] findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
set source_nets [pin_nets $sources Q]
set result_nets [pin_nets $endpoints D]
set forward [cone $source_nets forward]
set backward [cone $result_nets backward]
set loop_cells {}
dict for {name inst} $forward {
  if {[dict exists $backward $name]} {
    lappend loop_cells $inst
  }
}
puts "blend loop: [llength $sources] source and [llength $endpoints] result registers, [llength $loop_cells] cells between them"

# Look for inserted buffers inside the loop
set hold_cells {}
set repair_cells {}
foreach inst $loop_cells {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_dlygate* $cell] || [string match hold* $name]} {
    lappend hold_cells "$name ($cell)"
  } elseif {[string match sg13g2_buf_* $cell]} {
    lappend repair_cells "$name ($cell)"
  }
}
puts "blend loop: [llength $repair_cells] repair buffers inside the loop[expr {[llength $repair_cells] ? ": [join [lrange $repair_cells 0 9] {, }]" : ""}]"
set worst_buffers [lsearch -all -inline -regexp $path_cells {^(hold|rebuffer|split|wire|place)}]
puts "blend loop: worst path has [llength $path_cells] cells with the launch register, of them [llength $worst_buffers] inserted buffers [join $worst_buffers { }]"
# Hold delay belongs on the branches to the macro pins, never inside the loop.
verdict [expr {[llength $hold_cells] == 0}] "no hold delay cell inside the loop ([llength $hold_cells] found[expr {[llength $hold_cells] ? ": [join [lrange $hold_cells 0 9] {, }]" : ""}])"
verdict [expr {$slack >= 0}] [format "blend loop worst slack %.3f ns at the slow corner, at least 0 required" $slack]
finish
