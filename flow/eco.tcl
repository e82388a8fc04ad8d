# ECO on the routed block, in the detailed-route session

# The flow sources this after detailed routing and its antenna repair
# (POST_DETAIL_ROUTE_TCL), before it writes 5_2_route.odb. The routed
# database is first written as it stands (5_2_route_plain.odb), then timed
# on extracted parasitics at slow and fast with the func constraints, and
# the last misses are repaired there: design limits (slew, capacitance,
# fanout), setup and hold in func. Shift hold was repaired after the tree
# (cts_shift.tcl). Only new and resized cells move, only the nets whose pins
# changed are routed again, and the router keeps every other wire. The
# extraction runs in a session of its own (flow/eco_extract.tcl), because
# extract_parasitics drops the router's patch wires from the database in
# memory, and the flow writes that database after this hook: in the run of
# a579897 that left 7,597 Metal2, 1,439 Metal3 and 547 Metal4 minimum-area
# faults in the routed block.
#
# It runs in the route session because the router, given a routed database
# read back from disk, does not keep its wires: in the first ECO (run record
# Closure, ECO on the routed database) it stopped on wires it read as not
# orthogonal (DRT-1010), and once those were taken out it routed every net
# again from the guides, which moved the latest core_clk register 1.2 ns
# later. Within the session that routed the block, a further detailed_route
# routes only what changed. scripts/eco_accept.py then passes the ECO result
# on only if it is no worse than 5_2_route_plain.odb.
# The flow sources its hooks inside a procedure: run this one at global level
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}
set ::dbs_root [file normalize [file join [file dirname [info script]] ..]]
set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_plain.odb
utl::info FLW 950 "eco: routed database written as 5_2_route_plain.odb"

source $::dbs_root/flow/eco_common.tcl
set_propagated_clock [all_clocks]
::eco_extract 5_4_eco_before $::env(RESULTS_DIR)/5_2_route_plain.odb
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

# Clock nets over the kit's fanout limit of 8 (one gated clock's root buffer
# drove 16 loads in the whole sign-off run of the closure database): the
# driving buffer is copied beside each further group of eight loads, so
# every load keeps the same number of stages and its timing repair below
# sees the new nets
proc ::eco_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set loads [lsort -integer -index 1 $loads]
    set count [expr {int(ceil(double([llength $loads]) / $limit))}]
    for {set g 1} {$g < $count} {incr g} {
      set group [lrange $loads [expr {$g * [llength $loads] / $count}] [expr {($g + 1) * [llength $loads] / $count - 1}]]
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_eco_copy_$g]
      $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block [$net getName]_eco_copy_$g]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    utl::info FLW 958 "eco: clock net [$net getName] drove [llength $loads] loads, [expr {$count - 1}] copies of [$inst getName]"
  }
  utl::info FLW 959 "eco: $copies clock buffer copies for the fanout limit of $limit"
}

# Repair on the routed wires, within an incremental global route that
# records every net changed from here on
global_route -start_incremental
::eco_split_clock_fanout 8

# The tree stage marks the blend loop's nets do-not-touch so that no repair
# buffers them (cts_loop.tcl). That also kept hold repair from a scan path
# that leaves the loop (u_lane1.wr_data[4] to add_amp[11], -0.201 ns at fast
# after the tree). Here the marks come off for the repair, hold buffers
# inside the loop are taken out again below, and the marks go back on.
set ::eco_untouched {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::eco_untouched [$net getName]
  }
}
utl::info FLW 945 "eco: [llength $::eco_untouched] do-not-touch nets opened for the repair"
# Limits only, without the wire-length cap of the earlier stages: on the
# routed block that cap found 403 wires and its 444 buffers made 1,100 nets
# to route again (trial on the routed database of commit b7ac5fc's flow)
repair_design -slew_margin 10 -cap_margin 10 -verbose
# The resizer times the nets that it changes on its own estimate: on the
# closure database it read +0.097 ns after one resize on a path that the
# extraction then put at about -0.2 ns, so setup is repaired with room
# The reset clears' paths are repaired with the rest (flow/reset_paths.tcl):
# this session writes the routed database and no constraints.
source $::dbs_root/flow/reset_paths.tcl
reset_paths_on
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05 -verbose
# Delay cells that hold repair put in front of macro pins can break their
# slew limit at fast (seen on a trial block): repair the limits once more
repair_design -slew_margin 10 -cap_margin 10 -verbose

# The input pins on a net, as the timer names them
proc ::eco_input_pins {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  return $loads
}

# What design repair leaves: it judged the last limit misses on its own
# estimate of the wires and left 20 capacitance misses of the extracted
# block in place (trial on the routed database of commit b7ac5fc's flow).
# Each driver of a remaining miss takes the next drive strength of its kind
# (sg13g2_sdfrbpq_1 allows 0.3 pF, sg13g2_sdfrbpq_2 0.6 pF); a macro output
# pin gets a buffer beside it instead.
# A standard-cell driver within 10% of its limit is taken too, since the
# ECO's own route changes wires: in run F of the third closure round two
# flip-flops that were not misses before that route
# (u_dwell.u_dwell_a1.dout_q[40] and [33], each driving a 430 um net) came
# out at 0.325 and 0.312 pF against 0.30 pF in sign-off.
set ::eco_limit_margin 0.10
set ::eco_macro_inputs [dict create]
proc ::eco_limit_drivers {} {
  set file $::env(REPORTS_DIR)/5_4_eco_repair_limits.rpt
  report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set block [ord::get_db_block]
  set db [ord::get_db]
  set drivers [dict create]
  set near 0
  foreach {line name limit value status} [regexp -all -line -inline {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((VIOLATED|MET)\)$} $text] {
    set violated [expr {$status eq "VIOLATED"}]
    if {!$violated && $value <= (1.0 - $::eco_limit_margin) * $limit} continue
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      utl::warn FLW 946 "eco: limit miss at $name, no instance found"
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} continue
    # A macro input takes a buffer of its own beside the macro: upsizing a
    # driver far away left u_tile1_even's B_MEN at 0.3812 ns against its
    # 0.38 ns limit at fast in run H1's sign-off, at the end of a long wire
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      dict set ::eco_macro_inputs $name $iterm
      continue
    }
    if {![$iterm isOutputSignal]} {
      set net [$iterm getNet]
      set iterm ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set iterm $candidate
        }
      }
      if {$iterm eq ""} continue
    }
    # Near misses count only at standard cells: a macro output would take a
    # buffer on its read path
    if {!$violated && [[[$iterm getInst] getMaster] isBlock]} continue
    if {!$violated && ![dict exists $drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      incr near
    }
    dict set drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
  }
  utl::info FLW 949 "eco: [dict size $drivers] drivers of limit misses, $near of them within [expr {round(100 * $::eco_limit_margin)}]% of the limit only"
  set macro_buffers 0
  dict for {name iterm} $::eco_macro_inputs {
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    if {[$box yMin] + [$box yMax] > [$macro_box yMin] + [$macro_box yMax]} {
      set y [expr {double([$macro_box yMax]) / $dbu + 5}]
    } else {
      set y [expr {double([$macro_box yMin]) / $dbu - 5}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [string map {\\ {}} $name]] \
      -location [list [expr {double([$box xMin]) / $dbu}] $y] \
      -buffer_name eco_macro_input_buffer_$macro_buffers
    incr macro_buffers
  }
  utl::info FLW 955 "eco: $macro_buffers buffers beside macro inputs with limit misses"
  set upsized 0
  set buffered 0
  dict for {name iterm} $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set loads [::eco_input_pins [$iterm getNet]]
      set box [$iterm getBBox]
      set macro_box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      if {[$box yMin] + [$box yMax] > [$macro_box yMin] + [$macro_box yMax]} {
        set y [expr {double([$macro_box yMax]) / $dbu + 5}]
      } else {
        set y [expr {double([$macro_box yMin]) / $dbu - 5}]
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
        -location [list [expr {double([$box xMin]) / $dbu}] $y] \
        -buffer_name eco_limit_buffer_$buffered
      incr buffered
      continue
    }
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} continue
    # Four times the drive where the kind has it: one step left macro
    # address pins at the slow limit (0.60 ns against 0.595 ns)
    set bigger ""
    foreach next [list [expr {$size * 4}] [expr {$size * 2}]] {
      set candidate [$db findMaster $stem$next]
      if {$candidate ne "NULL"} {
        set bigger $candidate
        break
      }
    }
    if {[$inst isDoNotTouch]} {
      utl::warn FLW 947 "eco: limit miss driven by $name, which is do-not-touch"
      continue
    }
    if {$bigger ne ""} {
      replace_cell [get_cells [$inst getName]] [$bigger getName]
      incr upsized
      continue
    }
    # A gate with no larger size (sg13g2_o21ai_1 at a map macro's B_ADDR[0],
    # 0.76 ns against 0.595 ns after the ECO of a579897) gets a buffer beside
    # it that drives its loads
    set loads [::eco_input_pins [$iterm getNet]]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name eco_limit_buffer_$buffered
    incr buffered
  }
  utl::info FLW 948 "eco: $upsized drivers of limit misses upsized, $buffered buffers added at macro outputs and at drivers with no larger size"
}
::eco_limit_drivers

# Keep hold buffers out of the blend loop, as the tree stage does
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend added [$inst getName]
  }
}
# A hold buffer that drives only scan data pins (SCD) lies on a scan path
# between two loop registers, not on the loop's functional path, and stays:
# the lanes' scan paths missed hold by 0.130 ns at slow on the closure
# database because the filter had taken such buffers out.
set loop_buffers {}
foreach name [::blend_loop_members $added] {
  set inst [$block findInst $name]
  set scan_only [expr {$inst ne "NULL"}]
  if {!$scan_only} {
    lappend loop_buffers $name
    continue
  }
  foreach load [[[$inst findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
      set scan_only 0
    }
  }
  if {!$scan_only} {
    lappend loop_buffers $name
  }
}
utl::info FLW 952 "eco: [llength $added] hold buffers, [llength $loop_buffers] in the blend loop"
if {[llength $loop_buffers]} {
  remove_buffers {*}$loop_buffers
}
foreach name $::eco_untouched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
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

# Route again only the nets whose pins changed, moved or were resized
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
foreach {variable option} {DETAILED_ROUTE_END_ITERATION -droute_end_iter VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# The flow writes the result as 5_2_route.odb; the acceptance stage times it
# (flow/eco_after.tcl)
