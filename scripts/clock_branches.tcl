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

set ::report_name "clock branches"
source [file dirname [info script]]/clock_stage.tcl
# Arrivals are read once the timer has propagated the clocks
sta::worst_slack_cmd max

source [file dirname [info script]]/clock_branch_table.tcl
if {![::clock_branch_table]} {
  exit 1
}
