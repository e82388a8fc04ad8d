# Blend loop hold buffers

# Hold repair may put a delay cell on a net that the blend loop shares
# with a macro input, which lengthens the one-cycle loop. Move each such
# delay to the macro pins behind it, then mark the loop's nets so that no
# later repair buffers them.
set ::stage_database 4_cts.odb
source scripts/load_stage.tcl
source flow/blend_loop.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Return the nets reached from nets through logic, one way
proc ::logic_cone {nets direction} {
  set seen [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        set pins [$inst getITerms]
        set wanted output
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        set pins [$inst getITerms]
        set wanted input
      } else {
        continue
      }
      foreach other $pins {
        if {[$other getSigType] in {POWER GROUND}} continue
        if {($wanted eq "output" && [$other isOutputSignal]) || ($wanted eq "input" && [$other isInputSignal])} {
          set next [$other getNet]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $seen
}

# Find the loop's nets
set starts {}
set ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_map_tiles.g_lanes.u_lane* $name]} continue
  if {[string match *.wr_data* $name] || [string match *.history*_data* $name]} {
    lappend starts [[$inst findITerm Q] getNet]
  }
  if {[string match *.wr_data* $name]} {
    lappend ends [[$inst findITerm D] getNet]
  }
}
set forward [::logic_cone $starts forward]
set backward [::logic_cone $ends backward]
set loop_nets {}
dict for {name net} $forward {
  if {[dict exists $backward $name]} {
    lappend loop_nets $net
  }
}
puts "blend loop: [llength $starts] source registers, [llength $loop_nets] nets"

# Move each delay cell inside the loop to the macro pins behind it. A
# delay cell whose output leaves the loop (a side branch to a scan input or
# another register) does not lengthen the loop and stays: taken out, it
# left a scan path from a loop register 0.177 ns short of hold, which no
# later repair could mend on the loop's marked nets.
set loop_names [dict create]
foreach net $loop_nets {
  dict set loop_names [$net getName] 1
}
set moved 0
set macro_pins {}
foreach net $loop_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match hold* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {![dict exists $loop_names [$output getName]]} continue
    dict for {name reached} [::logic_cone [list $output] forward] {
      foreach load [$reached getITerms] {
        if {[[[$load getInst] getMaster] isBlock] && [$load isInputSignal]} {
          lappend macro_pins [[$load getInst] getName]/[[$load getMTerm] getName]
        }
      }
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr moved
  }
}
set macro_pins [lsort -unique $macro_pins]
estimate_parasitics -placement
foreach pin $macro_pins {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] -buffer_name hold_macro
}
puts "blend loop: $moved delay cells moved to [llength $macro_pins] macro pins"

# Keep later repair off the loop's nets
foreach net $loop_nets {
  $net setDoNotTouch 1
}

# Repair what hold is left outside the loop
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $results/4_cts.odb
