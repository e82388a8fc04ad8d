# Clock arrival by branch
#
# Reports, for each core_clk branch of the tree stage (the edge strips and
# column channels of strip_clock.tcl, the SRAM branch, and the built tree),
# the registers' mean, earliest and latest arrival against the mean of all
# core_clk registers, at slow and fast. A database with a SPEF beside it
# (6_final.odb) is timed on that SPEF; one without (4_cts.odb) on placement
# estimates, as the tree stage balances it. Comparing the two shows how far
# each branch drifts between the tree and the routed block.
#   CLOCK_STAGE  database of the flow's results folder to read (default the
#                tree stage's 4_cts.odb)
#   STAGE_RESULTS results folder to read it from (default the build folder's)

set ::stage_database [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts.odb"}]
set database [expr {[info exists ::env(STAGE_RESULTS)] ? $::env(STAGE_RESULTS) : "build/flow/results/ihp-sg13g2/dbs/base"}]/$::stage_database
if {![file exists $database]} {
  puts "FAIL  clock branches: database '$database' does not exist"
  exit 1
}
source [file dirname [info script]]/load_stage.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
# The SPEF is read for each corner by name (see clock_spread.tcl)
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set source $spef
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}
source flow/clock_latency.tcl
puts "clock branches: $database on $source"
# Arrivals are read once the timer has propagated the clocks
sta::worst_slack_cmd max

source [file dirname [info script]]/clock_branch_table.tcl
if {![::clock_branch_table]} {
  exit 1
}
