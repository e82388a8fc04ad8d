# Stage database with both corners

# STAGE_RESULTS names another results folder, such as a copy of an earlier run
set results [expr {[info exists ::env(STAGE_RESULTS)] ? $::env(STAGE_RESULTS) : "build/flow/results/ihp-sg13g2/dbs/base"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Read the views
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell $sram_cells {
  read_liberty -corner slow $sram/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${cell}_fast_1p32V_m55C.lib
}
read_db $results/$::stage_database
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. flow clock_rc.tcl]
