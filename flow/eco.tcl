# ECO on the routed block

# The routed and filled database is timed on extracted parasitics at slow
# and fast, with the constraints of both modes, and the last misses are
# repaired there: design limits (slew, capacitance, fanout), setup, hold in
# func, then hold in shift. Only new and resized cells move, only the nets
# whose pins changed are routed again, and the gaps are filled again. The
# result is 5_4_eco.odb, which the final stage finishes.
set ::dbs_root [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(DBS_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics, as the finished block will have them
proc ::eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

source $::dbs_root/scripts/timing_summary.tcl
proc ::eco_report {label} {
  ::timing_summary eco_$label $::env(REPORTS_DIR)/5_4_eco_$label.txt
  utl::info FLW 951 "eco $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
}
::eco_extract 5_4_eco_before
::eco_report before

# Record every net's pins and every cell's place, master and status
proc ::eco_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}
set before_nets [::eco_signatures]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair on the routed wires
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0.04 -verbose

# Shift mode hold, with the shift constraints read over func
read_sdc $::env(DBS_SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.04 -verbose
read_sdc $::env(DBS_SDC)
set_propagated_clock [all_clocks]

# Keep hold buffers out of the blend loop, as the tree stage does
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set loop_buffers [::blend_loop_members $added]
utl::info FLW 952 "eco: [llength $added] hold buffers, [llength $loop_buffers] in the blend loop"
if {[llength $loop_buffers]} {
  remove_buffers {*}$loop_buffers
}

# Place only new and resized cells: the others are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] master status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route again only the nets whose pins changed or moved
set after_nets [::eco_signatures]
set changed 0
dict for {name terms} $after_nets {
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr new_cells
  } elseif {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::info FLW 953 "eco: $new_cells new cells, $resized resized, $changed nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill again and time the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
::eco_extract 5_4_eco_after
::eco_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
