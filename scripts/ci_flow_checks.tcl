# Flow checks through placement

source scripts/load_placed.tcl
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Read the constraints, failing on any name that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc constraints/func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename ::ci_$command $command
}
verdict [expr {![llength $unmatched]}] "every name in constraints/func.sdc matches ([llength $unmatched] unmatched: [join $unmatched {; }])"

# Every endpoint constrained
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]

# Unused spare flip-flops have their clock pins tied low by design
# (doc/specification.rst, section Spare cells): their lines, and a warning
# left with no line, are taken out. Any other unclocked pin stays.
set block [ord::get_db_block]
set kept {}
set spare_clocks 0
set group {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^\s+(spare_g\d+_dff_\d+)/CLK$} $line -> flop]} {
    set net [[[$block findInst $flop] findITerm CLK] getNet]
    if {$net ne "NULL" && [regexp {^spare_g\d+_lo_\d+$} [$net getName]]} {
      incr spare_clocks
      continue
    }
  }
  if {[regexp {^Warning: There (are|is) (\d+) unclocked register/latch pins?\.$} $line]} {
    if {[llength $group] > 1} { lappend kept {*}$group }
    set group [list $line]
    continue
  }
  if {[llength $group] && [string match "  *" $line]} {
    lappend group $line
    continue
  }
  if {[llength $group] > 1} { lappend kept {*}$group }
  set group {}
  lappend kept $line
}
if {[llength $group] > 1} { lappend kept {*}$group }
set setup_report [string trim [join $kept "\n"]]
puts "check_setup: $spare_clocks clock pins of unused spare flip-flops, tied low, left out"
verdict [expr {$setup_report eq ""}] "check_setup is clean"
if {$setup_report ne ""} {
  puts [join [lrange [split $setup_report "\n"] 0 20] "\n"]
}

# Macros legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      set clear 0
    }
  }
  verdict [expr {$inside && $on_grid && $fixed && $clear}] "macro [$inst getName] inside the core $inside, on grid $on_grid, fixed $fixed, overlaps nothing $clear"
}
set placement_failed [catch {check_placement -verbose} placement_message]
verdict [expr {!$placement_failed}] "check_placement is clean[expr {$placement_failed ? " ($placement_message)" : ""}]"

# Supply pins connected
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
verdict [expr {![llength $open_supply]}] "every supply pin is connected ([llength $open_supply] open[expr {[llength $open_supply] ? ", e.g. [lindex $open_supply 0]" : ""}])"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $grid_ok "check_power_grid -net $net"
}

if {$failures} {
  puts "ci-flow: FAIL, $failures checks failed"
  exit 1
}
puts "ci-flow: PASS"
