# Stage database for the clock reports
#
# Shared by clock_branches.tcl, clock_spread.tcl, clock_cells.tcl and
# branch_paths.tcl. Reads the stage database with both corners and the
# func constraints against the built tree. A database with a SPEF beside it
# (6_final.odb) is timed on that SPEF, read for each corner by name: read
# once without a corner, in a session with both corners loaded, it left the
# fast corner's register mean 0.023 ns early on run G's final database. A
# database without one (4_cts.odb) is timed on placement estimates.
#   CLOCK_STAGE   database of the flow's results folder to read (default the
#                 tree stage's 4_cts.odb)
#   STAGE_RESULTS results folder to read it from (default the build folder's)
# The caller sets ::report_name first; ::database, ::source and ::routed
# come back.

set ::stage_database [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts.odb"}]
set ::database [expr {[info exists ::env(STAGE_RESULTS)] ? $::env(STAGE_RESULTS) : "build/flow/results/ihp-sg13g2/dbs/base"}]/$::stage_database
if {![file exists $::database]} {
  puts "FAIL  $::report_name: database '$::database' does not exist"
  exit 1
}
source [file dirname [info script]]/load_stage.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef [file rootname $::database].spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::source $spef
  set ::routed 1
} else {
  estimate_parasitics -placement
  set ::source "placement estimates"
  set ::routed 0
}
source flow/clock_latency.tcl
puts "$::report_name: $::database on $::source"
