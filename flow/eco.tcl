# ECO on the routed block

# The routed and filled database is timed on extracted parasitics at slow
# and fast with the func constraints, and the last misses are
# repaired there: design limits (slew, capacitance, fanout), setup and hold
# in func. Shift hold was repaired after the tree (cts_shift.tcl). Only
# new and resized cells move, only the nets whose pins changed are routed
# again, and the gaps are filled again. The result is 5_4_eco.odb, which
# the final stage finishes.
set ::dbs_root [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read once, after the parasitics: the port budgets
# refer to clock pins, and a second reading over them stopped the timer.
set empty [open $::env(RESULTS_DIR)/5_4_eco_none.sdc w]
close $empty
load_design 5_3_fillcell.odb 5_4_eco_none.sdc
set block [ord::get_db_block]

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
  set file $::env(REPORTS_DIR)/5_4_eco_${label}_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  set violations [regexp -all {VIOLATED} [read $handle]]
  close $handle
  utl::info FLW 951 "eco $label: $violations slew, capacitance and fanout violations"
}
::eco_extract 5_4_eco_before
set ::clock_tree_built 1
read_sdc $::env(DBS_SDC)
set_propagated_clock [all_clocks]
::eco_report before

# Record every net's pins and every cell's place, master and status
proc ::eco_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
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
repair_design -max_wire_length $::env(DBS_MAX_WIRE_UM) -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal -verbose
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0.04 -verbose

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

# Return whether a net's wire has a segment that is not orthogonal
# The database shifts a wire's end to the new pin when a cell is resized;
# the detailed router stops on such a segment (DRT-1010).
proc ::eco_diagonal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        return 1
      }
      set last $point
    }
  }
}

# Route again only the nets whose pins changed, moved or were resized, and
# any net whose wire is no longer orthogonal
set after_nets [::eco_signatures]
set changed 0
set diagonal 0
dict for {name terms} $after_nets {
  set net [$block findNet $name]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $terms} {
    if {![::eco_diagonal $net]} continue
    incr diagonal
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 954 "eco: $diagonal unchanged nets with a wire that is not orthogonal"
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

# Wires that the incremental global route left with a segment that is not
# orthogonal are taken out and routed again
for {set round 0} {$round < 3} {incr round} {
  set diagonal {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [::eco_diagonal $net]} {
      lappend diagonal $net
    }
  }
  utl::info FLW 955 "eco: [llength $diagonal] nets with a wire that is not orthogonal after global route"
  if {![llength $diagonal]} break
  global_route -start_incremental
  foreach net $diagonal {
    utl::info FLW 956 "eco: wire of [$net getName] taken out"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
}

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
# The router stops on a wire that it reads as not orthogonal (DRT-1010); it
# names the net in the log. Such nets lose their wires and are routed again.
proc ::eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco"}]
  set log $::env(LOG_DIR)/$stem.log
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set start [file size $log]
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    after 2000
    set handle [open $log]
    seek $handle $start
    set text [read $handle]
    close $handle
    set names {}
    foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $text] {
      lappend names $name
    }
    set names [lsort -unique $names]
    utl::info FLW 957 "eco: detailed route stopped ($message), [llength $names] nets read as not orthogonal"
    if {![llength $names]} {
      error $message
    }
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  error "eco: detailed route did not finish"
}
::eco_detailed_route $route_args

# Rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  ::eco_detailed_route $route_args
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
