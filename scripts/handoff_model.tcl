# Timing model at one corner

# Each corner is written in a session of its own: with several corners
# loaded, a model takes the slow clock-to-output at the fast corner too.
set corner $::env(DBS_CORNER)
set results build/flow/results/ihp-sg13g2/dbs/base
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]

# Read one corner
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${cell}_[lindex $suffix 1].lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read func without the boundary driver
# The model would otherwise count the driving cell into every arc.
set ::clock_tree_built 1
set views build/handoff
file mkdir $views
set sdc [open constraints/func.sdc]
set text [read $sdc]
close $sdc
file mkdir build/flow/views
set filtered [open build/flow/views/func_no_driver.sdc w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $filtered $line
  }
}
close $filtered
read_sdc build/flow/views/func_no_driver.sdc

# Write the model
write_timing_model -library_name dbs_$corner -cell_name dbs $views/dbs_$corner.lib
puts "handoff: wrote $views/dbs_$corner.lib"
