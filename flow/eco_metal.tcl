# Metal-only ECO stage of release 1.3 (level dbs_eco)
#
# Starts from the base's final database and builds the change of
# flow/eco_lock_hold.tcl from spare cells alone, then routes only the nets
# that the change touches, with every other net held as it was
# (flow/eco_route.tcl). No cell is added, moved, resized or removed, no
# repair_antennas runs and no fill is placed again. A router violation or an
# antenna violation on the touched nets stops the stage: it is to be fixed by
# a layer change or a spare diode, not by a repair that adds cells.
#
# Writes 6_1_fill.odb and 6_1_fill.sdc of the flow variant eco, from which
# the flow's final report and GDS steps make 6_final.* (mk/eco_layout.mk).

set base build/flow/results/ihp-sg13g2/dbs/base
set out build/flow/results/ihp-sg13g2/dbs/eco
set reports build/flow/reports/ihp-sg13g2/dbs/eco
file mkdir $out $reports

# The database alone: the edits and the route need no timing views
read_db $base/6_final.odb

source flow/eco_route.tcl
source flow/eco_lock_hold.tcl
# The touched nets may take Metal4: five of them already run on it in the
# base, and an incremental global route limited to Metal2 and Metal3 stops
# on them (an assertion in GlobalRouter::removeWireUsage). Metal5 and
# TopMetal1 stay as they are.
set ::eco_route_layers Metal2-Metal4
::eco_route_start

# The change, then the hold cells of its new paths from the plan that
# flow/eco_hold.tcl made in a session of its own
eco::apply
source $out/eco_hold_plan.tcl
eco::hold_replay $::eco::hold_plan
foreach name [dict keys $::eco::touched] {
  ::eco_route_touch [[ord::get_db_block] findNet $name]
}

# Route the touched nets alone. Where the router leaves a violation against
# a held net (a spare's pin under a wire that the base routed over it), that
# net joins the touched nets in another round; an antenna violation gets a
# spare diode near the net's farthest load. At most three more rounds.
proc ::eco_diodes {report} {
  set words [regexp -all -inline {\S+} [read [open $report]]]
  set added {}
  foreach name $::eco_route_touched {
    if {$name ni $words} continue
    set net [[ord::get_db_block] findNet $name]
    set driver [::eco::driver $net]
    if {$driver eq ""} continue
    set from [::eco::centre [$driver getInst]]
    set far ""
    set far_distance -1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set d [::eco::distance [::eco::centre [$iterm getInst]] $from]
      if {$d > $far_distance} { set far [$iterm getInst]; set far_distance $d }
    }
    if {$far eq ""} continue
    set diode [::eco::spare diode [::eco::centre $far]]
    ::eco::move $diode A $net
    lappend added "[$diode getName] on $name"
  }
  return $added
}
set round 0
while {1} {
  lassign [::eco_route_nets $reports/eco_route_drc_$round.rpt] violations antennas
  if {$violations == 0 && $antennas == 0} break
  if {$round == 3} break
  set more [::eco_route_report_nets $reports/eco_route_drc_$round.rpt]
  if {$antennas} {
    check_antennas -report_violating_nets -report_file $reports/eco_antennas_$round.rpt
    foreach entry [::eco_diodes $reports/eco_antennas_$round.rpt] {
      ::eco::say "antenna: $entry"
    }
  }
  incr round
  ::eco_route_again $more
}
::eco_route_verify
set handle [open $reports/eco_edits.txt w]
puts $handle [join $::eco::log "\n"]
puts $handle "touched nets: [llength $::eco_route_touched]"
puts $handle "rounds of the route: [expr {$round + 1}]"
puts $handle "router violations: $violations"
puts $handle "antenna violations: $antennas"
close $handle
if {$violations != 0 || $antennas != 0} {
  error "eco: $violations router and $antennas antenna violations on the touched nets after [expr {$round + 1}] rounds"
}

write_db $out/6_1_fill.odb
file copy -force $base/6_final.sdc $out/6_1_fill.sdc
file copy -force $base/6_final.sdc $out/6_final.sdc
puts "eco: wrote $out/6_1_fill.odb"
