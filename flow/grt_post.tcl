# Timing at global route

source [file join [file dirname [info script]] .. scripts timing_summary.tcl]
estimate_parasitics -global_routing
::timing_summary grt $::env(REPORTS_DIR)/5_1_grt_timing.txt
