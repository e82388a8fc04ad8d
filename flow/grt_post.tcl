# Timing at global route

source [file join [file dirname [info script]] .. scripts timing_summary.tcl]
estimate_parasitics -global_routing
::timing_summary grt $::env(REPORTS_DIR)/5_1_grt_timing.txt

# Each core_clk branch against the register mean on global-route
# parasitics, for comparison with the tree stage's estimates and the
# routed block (make clock-branches)
source [file join [file dirname [info script]] .. scripts clock_branch_table.tcl]
::clock_branch_table
