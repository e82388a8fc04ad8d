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
::eco_route_start

# The change, then the hold cells of its new paths from the plan that
# flow/eco_hold.tcl made in a session of its own
eco::apply
source $out/eco_hold_plan.tcl
eco::hold_replay $::eco::hold_plan
foreach name [dict keys $::eco::touched] {
  ::eco_route_touch [[ord::get_db_block] findNet $name]
}

# Route the touched nets alone and verify every other net
lassign [::eco_route_nets $reports/eco_route_drc.rpt] violations antennas
::eco_route_verify
set handle [open $reports/eco_edits.txt w]
puts $handle [join $::eco::log "\n"]
puts $handle "touched nets: [llength $::eco_route_touched]"
puts $handle "router violations: $violations"
puts $handle "antenna violations: $antennas"
close $handle
if {$violations != 0 || $antennas != 0} {
  error "eco: $violations router and $antennas antenna violations on the touched nets"
}

write_db $out/6_1_fill.odb
file copy -force $base/6_final.sdc $out/6_1_fill.sdc
file copy -force $base/6_final.sdc $out/6_final.sdc
puts "eco: wrote $out/6_1_fill.odb"
