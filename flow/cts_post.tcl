# Clock branches and timing repair after the tree

set flow_dir [file dirname [info script]]
source $flow_dir/clock_latency.tcl
source $flow_dir/blend_loop.tcl
set_propagated_clock [all_clocks]

# Repeat long tree wires and lift the clock gates. Then the branches to
# the edge strips and the column channels, balanced again once legalized;
# the port registers' and branch registers' clock pins; and last, against
# that final register tree, the SRAM branch's advance and the control
# clock's balance, each set again once legalized.
source $flow_dir/clock_build.tcl
source $flow_dir/clock_repeaters.tcl
detailed_placement
source $flow_dir/gate_clock.tcl
source $flow_dir/strip_clock.tcl
detailed_placement
if {[::strip_rebalance]} {
  detailed_placement
}
source $flow_dir/port_clock.tcl
source $flow_dir/clock_leaves.tcl
detailed_placement
source $flow_dir/sram_clock.tcl
source $flow_dir/ctrl_clock.tcl
detailed_placement
set changes [::sram_balance legalized]
incr changes [::ctrl_rebalance]
if {$changes} {
  detailed_placement
  ::sram_report 914 "legalized again"
  lassign [::ctrl_clock_gap $::ctrl_crossing] gap core control
  utl::info FLW 927 [format "ctrl_clk: legalized again, gap %.3f ns at slow" $gap]
}

# Read the constraints again against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(DBS_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold, at both corners
repair_timing_helper -setup
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper -hold

# Count the hold buffers by the endpoints that they serve
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  dict incr kinds [join [::repair_buffer_kind [$inst getName]] +]
}
dict for {kind count} $kinds {
  utl::info FLW 930 "hold buffers: $count serve $kind endpoints"
}

# Take any hold buffer out of the blend loop
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set loop_buffers [::blend_loop_members $added]
utl::info FLW 931 "hold buffers in the blend loop: [llength $loop_buffers]"
if {[llength $loop_buffers]} {
  remove_buffers {*}$loop_buffers
}

# Legalize the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
