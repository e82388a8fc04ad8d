# Reset clears into the running domain
#
# Each reset synchronizer's last stage clears registers through their clear
# pins. Recovery and removal time the reset up to those pins; this check
# times what the clear then does: with the timer's preset and clear arcs
# enabled, the paths from the last stage through the clear arcs to every
# endpoint that the same reset does not clear (registers of the other domain,
# registers that only the other reset clears, macro inputs, clock-gate enables
# and output ports). One corner a session, in func, with the hand-off's
# extracted parasitics and the constraints' derate.
#
# RESET_CORNER      slow or fast (slow)
# RESET_DATABASE    final database (build/flow/results/ihp-sg13g2/dbs/base/6_final.odb)
# RESET_SPEF        parasitics of the corner (build/handoff/dbs_<corner>.spef)
# RESET_SDC         constraints (constraints/func.sdc)
# RESET_APPEND      extra constraints read after RESET_SDC (for the failing runs)
# RESET_OUT         report folder (build/checks/reset_clears)

set corner [expr {[info exists ::env(RESET_CORNER)] ? $::env(RESET_CORNER) : "slow"}]
set results build/flow/results/ihp-sg13g2/dbs/base
set database [expr {[info exists ::env(RESET_DATABASE)] ? $::env(RESET_DATABASE) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(RESET_SPEF)] ? $::env(RESET_SPEF) : "build/handoff/dbs_$corner.spef"}]
set sdc [expr {[info exists ::env(RESET_SDC)] ? $::env(RESET_SDC) : "constraints/func.sdc"}]
set out [expr {[info exists ::env(RESET_OUT)] ? $::env(RESET_OUT) : "build/checks/reset_clears"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out

# The reset synchronizers: domain, instance prefix and launching clock
set synchronizers {
  core_rst_n u_core_reset_sync core_clk
  ctrl_rst_n u_ctrl_reset_sync ctrl_clk
}

set passed 0
set failed 0
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    say "PASS  $text"
  } else {
    incr ::failed
    say "FAIL  $text"
  }
  return $ok
}
proc finish {} {
  say "reset clears: $::passed passed, $::failed failed"
  say "reset clears: [expr {$::failed ? {FAIL} : {PASS}}]"
  set handle [open $::out/reset_clears_$::corner.txt w]
  puts $handle [join $::lines \n]
  close $handle
  exit [expr {$::failed ? 1 : 0}]
}

verdict [expr {$corner in {slow fast}}] "corner '$corner' is slow or fast"
# RESET_SPEF=estimate takes placement estimates, for trying the check on a
# placed database; it is never a sign-off figure.
set estimate [expr {$spef eq "estimate"}]
verdict [expr {!$estimate}] "parasitics extracted from routed wires ([expr {$estimate ? "placement estimates" : $spef}])"
foreach file [expr {$estimate ? [list $database $sdc] : [list $database $spef $sdc]}] {
  verdict [file exists $file] "input '$file' exists"
}
if {[info exists ::env(RESET_APPEND)]} {
  verdict [file exists $::env(RESET_APPEND)] "extra constraints '$::env(RESET_APPEND)' exist"
}
if {$failed > $estimate} {
  finish
}

# Views of the corner alone
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${cell}_[lindex $suffix 1].lib
}
read_db $database
set block [ord::get_db_block]

# The clear arcs are off unless enabled; enable them before any timing.
sta::set_preset_clr_arcs_enabled 1
verdict [expr {[sta::preset_clr_arcs_enabled] == 1}] "timer's preset and clear arcs enabled"

set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_cells
  }
}
set ::clock_tree_built [expr {$tree_cells > 0}]
verdict $::clock_tree_built "clock tree built ($tree_cells tree buffers), clocks propagated"
read_sdc $sdc
if {[info exists ::env(RESET_APPEND)]} {
  read_sdc $::env(RESET_APPEND)
  say "reset clears: extra constraints $::env(RESET_APPEND)"
}
if {$estimate} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
say "reset clears: $database, $sdc, $spef, $corner corner, func"

source [file join [file dirname [info script]] reset_walk.tcl]

proc sta_object {name kind} {
  if {$kind eq "port"} {
    return [lindex [get_ports -quiet $name] 0]
  }
  return [sta::find_pin $name]
}
proc endpoint_clock {path} {
  set clock [get_property $path endpoint_clock]
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}
# A pin that the mode holds still: a constant, or a scan data input whose
# scan enable is held at 0
proc held_still {name kind} {
  if {$kind eq "port"} {
    return ""
  }
  set pin [sta::find_pin $name]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return "constant $value"
  }
  lassign [split $name /] inst port
  if {$port eq "SCD"} {
    set enable [sta::find_pin "$inst/SCE"]
    if {$enable ne "NULL" && $enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
      return "scan data input, scan enable held at 0"
    }
  }
  return ""
}
# A macro input without a setup or hold check in the macro's library view is
# no endpoint for the timer (the SRAMs' BIST_EN pins)
proc unchecked_macro_pin {name kind} {
  if {$kind ne "macro"} {
    return 0
  }
  foreach edge [get_timing_edges -to [sta::find_pin $name]] {
    if {[$edge role] in {setup hold recovery removal}} {
      return 0
    }
  }
  return 1
}
proc through_clear {path} {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$previous ne "" && [lindex [split $previous /] 0] eq [lindex [split $name /] 0] && [lindex [split $previous /] end] in $::async_pins} {
      return "[lindex [split $previous /] 0] ([lindex [split $previous /] end] to [lindex [split $name /] end])"
    }
    set previous $name
  }
  return ""
}

set report $out/reset_clears_$corner.rpt
close [open $report w]
foreach {reset prefix launch_clock} $synchronizers {
  set launch [reset_launch $block $prefix]
  if {![verdict [expr {[llength $launch] == 1}] "$reset: one last synchronizer stage ${prefix}.stage2* ([llength $launch] found)"]} {
    continue
  }
  set launch [lindex $launch 0]
  set launch_name [$launch getName]
  set q [$launch findITerm Q]
  if {![verdict [expr {$q ne "NULL" && [$q getNet] ne "NULL"}] "$reset: $launch_name drives a net"]} {
    continue
  }
  lassign [reset_paths [$q getNet]] cleared endpoints
  say "reset clears: $reset from $launch_name ($launch_clock): [dict size $cleared] registers cleared, [dict size $endpoints] endpoints that it reaches and does not clear"
  verdict [expr {[dict size $cleared] > 0}] "$reset clears registers through their clear pins"
  set units [dict create]
  dict for {name kind} $endpoints {
    if {$kind eq "port"} {
      set unit [lindex [split $name {[}] 0]
    } else {
      set unit [lindex [split $name .] 0]
    }
    dict incr units "$kind $unit"
  }
  set listed {}
  dict for {key count} $units {
    lappend listed "$key $count"
  }
  say "reset clears: $reset endpoints by kind and unit: [join $listed {, }]"

  # Endpoints the mode holds still, and the ones to time
  set held [dict create]
  set key_of [dict create]
  set timed {}
  set objects {}
  set missing {}
  dict for {name kind} $endpoints {
    set object [sta_object $name $kind]
    if {$object eq "" || $object eq "NULL"} {
      lappend missing $name
      continue
    }
    set reason [held_still $name $kind]
    if {$reason ne ""} {
      dict lappend held $reason $name
      continue
    }
    lappend timed $name
    lappend objects $object
    dict set key_of $object $name
  }
  verdict [expr {[llength $missing] == 0}] "$reset: every endpoint found in the timer ([llength $missing] not found[expr {[llength $missing] ? ": [join [lrange $missing 0 9] {, }]" : ""}])"
  dict for {reason names} $held {
    say "reset clears: $reset: [llength $names] endpoints held still in func ($reason), not timed"
  }
  if {![llength $objects]} {
    verdict 0 "$reset: endpoints to time"
    continue
  }

  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [sta::find_instance $launch_name] -to $objects -path_delay $side \
      -group_path_count [expr {[llength $objects] + 10}] -endpoint_path_count 1 -sort_by_slack]
    set slack_of [dict create]
    set worst_of [dict create]
    set count_of [dict create]
    foreach path $paths {
      set object [get_property $path endpoint]
      set endpoint [expr {[dict exists $key_of $object] ? [dict get $key_of $object] : [get_full_name $object]}]
      set slack [get_property $path slack]
      if {[dict exists $slack_of $endpoint] && [dict get $slack_of $endpoint] <= $slack} continue
      dict set slack_of $endpoint $slack
      set class "[expr {[dict exists $endpoints $endpoint] ? [dict get $endpoints $endpoint] : "other"}] [endpoint_clock $path]"
      dict incr count_of $class
      if {![dict exists $worst_of $class] || [lindex [dict get $worst_of $class] 0] > $slack} {
        dict set worst_of $class [list $slack $endpoint $path]
      }
    }
    set unreported {}
    set unchecked {}
    foreach name $timed {
      if {[dict exists $slack_of $name]} continue
      if {[unchecked_macro_pin $name [dict get $endpoints $name]]} {
        lappend unchecked $name
      } else {
        lappend unreported $name
      }
    }
    if {[llength $unchecked]} {
      say "reset clears: $reset $check: [llength $unchecked] macro inputs have no $check check in the macro's library view, not timed: [join [lsort $unchecked] {, }]"
    }
    verdict [expr {[llength $unreported] == 0}] "$reset $check: a timed path to each of [expr {[llength $timed] - [llength $unchecked]}] endpoints ([llength $unreported] without one[expr {[llength $unreported] ? ": [join [lrange $unreported 0 9] {, }]" : ""}])"
    set worst ""
    foreach class [lsort [dict keys $worst_of]] {
      lassign [dict get $worst_of $class] slack endpoint path
      say [format "reset clears: %s %s %-22s %5d endpoints, worst %+.3f ns at %s, through %s" $reset $check $class [dict get $count_of $class] $slack $endpoint [through_clear $path]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint $path]
      }
    }
    if {$worst eq ""} {
      verdict 0 "$reset $check: no path reported"
      continue
    }
    lassign $worst slack endpoint path
    set handle [open $report a]
    puts $handle "=== $reset $check, $corner corner: worst path"
    close $handle
    report_checks -from [sta::find_instance $launch_name] -to [sta_object $endpoint [dict get $endpoints $endpoint]] \
      -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
    verdict [expr {$slack >= 0}] [format "%s %s worst slack %+.3f ns at %s (%s corner), at least 0 required" $reset $check $slack $endpoint $corner]
  }
}
finish
