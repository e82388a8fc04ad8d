# Timing of the ECO result, for its acceptance

# The ECO (eco.tcl) runs in the detailed-route session, and the flow writes
# its result as 5_2_route.odb. This session times that database as the ECO
# timed the one before it: the same extraction, constraints and report.
set ::dbs_root [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::dbs_root/flow/eco_common.tcl
::eco_extract 5_4_eco_after $::env(RESULTS_DIR)/5_2_route.odb
::eco_report after
