# Timing summary by corner

set scripts_dir [file dirname [info script]]
source [file join $scripts_dir .. flow clock_latency.tcl]
source [file join $scripts_dir .. flow blend_loop.tcl]

# Return the worst slack and the total negative slack at one corner
proc ::corner_slack {corner side {group ""}} {
  set options [list -scenes $corner -path_delay $side -endpoint_path_count 1]
  if {$group ne ""} {
    lappend options -path_group $group
  }
  set worst 1e30
  foreach path_end [find_timing_paths {*}$options -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set total 0.0
  foreach path_end [find_timing_paths {*}$options -group_path_count 100000 -slack_max 0.0] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list $worst $total]
}

# Return the earliest, mean and latest register latency and the spread
proc ::register_latency {clock corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set values {}
  dict for {pin corners} [dict get $all $clock] {
    if {[dict exists $corners $corner]} {
      lappend values [expr {1e9 * [dict get $corners $corner]}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Return the slack of the first path, if there is one
proc ::path_slack {paths} {
  if {![llength $paths]} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Print and keep the summary lines
proc ::summary_line {out text} {
  puts $text
  puts $out $text
}

proc ::timing_summary {tag report} {
  set out [open $report w]
  set block [ord::get_db_block]

  # Cells and area
  set cells 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  set kinds [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(hold|sram_clock|ctrl_clock_delay|core_clock_delay|clkbuf|clkload)} [$inst getName] -> prefix]} {
      dict incr kinds $prefix
    }
  }
  ::summary_line $out [format "%s: %d cells, %.0f um2 of cells" $tag $cells $area]
  dict for {kind count} $kinds {
    ::summary_line $out [format "%s: %d cells named %s*" $tag $count $kind]
  }

  # Slack by corner
  foreach corner {slow fast} {
    lassign [::corner_slack $corner max] setup_wns setup_tns
    lassign [::corner_slack $corner min] hold_wns hold_tns
    lassign [::corner_slack $corner max blend_loop] loop_setup
    lassign [::corner_slack $corner min blend_loop] loop_hold
    ::summary_line $out [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, blend_loop setup %.3f hold %.3f ns" \
      $tag $corner $setup_wns $setup_tns $hold_wns $hold_tns $loop_setup $loop_hold]
  }

  # Clock latency and spread by clock
  foreach corner {slow fast} {
    foreach clock {core_clk ctrl_clk} {
      lassign [::register_latency $clock $corner] earliest mean latest count
      ::summary_line $out [format "%s: %s %s latency %.3f mean %.3f to %.3f ns over %d registers, skew %.3f ns" \
        $tag $corner $clock $earliest $mean $latest $count [expr {$latest - $earliest}]]
    }
  }

  # SRAM advance and control balance
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} {
        lappend sram_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set crossing [::clock_latency::crossing_registers core_clk ctrl_clk]
  foreach corner {slow fast} {
    set registers [::clock_latency::register_mean core_clk $corner]
    lassign [::clock_latency::pins $sram_pins core_clk $corner] earliest mean latest
    ::summary_line $out [format "%s: %s SRAM clock pins %.3f to %.3f ns, advance %.3f ns (latest pin) to %.3f ns (earliest)" \
      $tag $corner $earliest $latest [expr {$registers - $latest}] [expr {$registers - $earliest}]]
    set core [::clock_latency::register_mean core_clk $corner $crossing]
    set control [::clock_latency::register_mean ctrl_clk $corner]
    ::summary_line $out [format "%s: %s crossing core_clk registers %.3f ns, ctrl_clk registers %.3f ns, difference %.3f ns" \
      $tag $corner $core $control [expr {$core - $control}]]
  }

  # Read and write paths of the macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  foreach corner {slow fast} {
    set read [::path_slack [find_timing_paths -through $macro_outputs -scenes $corner -path_delay max]]
    set write [::path_slack [find_timing_paths -to $macro_inputs -scenes $corner -path_delay max]]
    set write_hold [::path_slack [find_timing_paths -to $macro_inputs -scenes $corner -path_delay min]]
    ::summary_line $out [format "%s: %s macro read path setup %s, write path setup %s, macro input hold %s ns" \
      $tag $corner $read $write $write_hold]
  }

  # Hold buffers inside the blend loop
  set hold_buffers {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend hold_buffers [$inst getName]
    }
  }
  set in_loop [::blend_loop_members $hold_buffers]
  ::summary_line $out "$tag: [llength $hold_buffers] hold buffers, [llength $in_loop] of them inside the blend loop"
  close $out
}
