# Fill of the accepted routed database

# scripts/eco_accept.py copies the routed database that passes on, with or
# without the ECO, to 5_4_eco_accepted.odb; this fills its gaps as the
# flow's fill step does and writes 5_5_eco_accepted.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_accepted.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_accepted.odb
