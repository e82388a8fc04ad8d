# Clock tree and repair cells
#
# Counts the cells that the tree stage and timing repair put into a stage
# database, by kind, from their instance names and masters: the tree
# builder's buffers, the tree stage's repeaters, branch buffers, delay
# buffers and register leaf buffers, the dummy loads, the hold buffers and
# the other repair buffers. The hold buffers are split by the endpoints that
# they drive: a scan flip-flop's scan data or scan enable pin is scan, an
# output port or a register data pin reached from an input port is port,
# and anything else is functional. A hold buffer that drives logic takes the
# endpoints of the timed paths through it. The flow's own count by load pin
# (::repair_buffer_kind, as the tree stage logs it) follows for comparison.
# On a routed database (one with a SPEF beside it) the wire of each clock's
# nets follows, by layer.
#   CLOCK_STAGE   database of the flow's results folder to read (default the
#                 tree stage's 4_cts.odb)
#   STAGE_RESULTS results folder to read it from (default the build folder's)

set ::report_name "clock cells"
source [file dirname [info script]]/clock_stage.tcl
source flow/blend_loop.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort each cell into its kind and a finer row of that kind
set kinds [dict create]
set hold_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [string map {sg13g2_ {}} [[$inst getMaster] getName]]
  set kind ""
  if {[regexp {^clkbuf_repeater_} $name]} {
    set kind repeaters
    set row "tree nets"
  } elseif {[regexp {^clkbuf_(leaf_|regs_)?[0-9_]*(f_)?(.+)$} $name -> level fill net]} {
    set kind "tree buffers"
    set row [expr {$level eq "leaf_" ? "leaf, $net" : "$net"}]
  } elseif {[regexp {^delaybuf_\d+_(.+)$} $name -> net]} {
    set kind "tree buffers"
    set row "delay, $net"
  } elseif {[regexp {^((west|east)(_channel_\d+)?)_clock_delay_} $name -> branch]} {
    set kind "delay buffers"
    set row $branch
  } elseif {[regexp {^(sram|core|ctrl)_clock_delay_} $name -> branch]} {
    set kind "delay buffers"
    set row [dict get {sram "sram branch" core "register tree" ctrl ctrl_clk} $branch]
  } elseif {[regexp {^((west|east)(_channel_\d+)?)_clock_(head|repeater|strip|middle|leaf)} $name -> branch - - role]} {
    set kind "branch buffers"
    set row "$branch $role"
  } elseif {[regexp {^sram_clock_(head|dwell|map)(_.*_buffer)?$} $name -> column channel]} {
    set kind "branch buffers"
    set row [expr {$column eq "head" ? "sram head" : ($channel eq "" ? "sram column" : "sram channel")}]
  } elseif {$name eq "channel_clock_root"} {
    set kind "branch buffers"
    set row "channel root"
  } elseif {[regexp {^clock_leaf_} $name]} {
    set kind "register leaf buffers"
    set row "clock_leaf"
  } elseif {[regexp {^clkload} $name]} {
    set kind "dummy loads"
    set row clkload
  } elseif {[regexp {^hold(_macro)?\d} $name -> macro]} {
    set kind "hold buffers"
    set row [expr {$macro eq "" ? "hold" : "hold_macro"}]
    lappend hold_buffers $name
  } elseif {[regexp {^(buf|inv|dlygate)} $master] && [regexp {^[A-Za-z][A-Za-z_]*?_?\d*$} $name] && ![string match *.* $name]} {
    set kind "other repair buffers"
    regsub -all {\d+} $name N row
  }
  if {$kind eq ""} continue
  dict lappend kinds $kind $row $master
}

# Summarise masters as "buf_16 x3 buf_8 x1"
proc master_summary {masters} {
  set counts [dict create]
  foreach master $masters {
    dict incr counts $master
  }
  return [join [lmap {master number} [lsort -stride 2 -index 0 -dictionary -decreasing $counts] {string cat $master " x" $number}]]
}

puts [format "%-34s %6s  %s" kind cells masters]
foreach kind {"tree buffers" repeaters "branch buffers" "delay buffers" "register leaf buffers" "dummy loads" "hold buffers" "other repair buffers"} {
  set items [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
  set rows [dict create]
  foreach {row master} $items {
    dict lappend rows $row $master
  }
  puts [format "%-34s %6d  %s" $kind [expr {[llength $items] / 2}] [master_summary [lmap {row master} $items {set master}]]]
  foreach row [lsort -dictionary [dict keys $rows]] {
    set masters [dict get $rows $row]
    puts [format "  %-32s %6d  %s" $row [llength $masters] [master_summary $masters]]
  }
}

# Register data pins reached from an input port
set port_endpoints [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set port_endpoints [get_full_name [get_property $path_end endpoint]] 1
}
puts "clock cells: [dict size $port_endpoints] endpoints are reached from input ports"

# Return a hold buffer's endpoint classes, walking through the buffers and
# delay cells that it drives
proc endpoint_classes {inst {depth 0}} {
  global port_endpoints
  set classes {}
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]]} {
    lappend classes port
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    set pin [[$iterm getMTerm] getName]
    set full_name [string map {\\ {}} [$load getName]]/$pin
    if {[$master isBlock]} {
      lappend classes functional
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]] && $depth < 50} {
      lappend classes {*}[endpoint_classes $load [expr {$depth + 1}]]
    } elseif {$pin in {SCD SCE}} {
      lappend classes scan
    } elseif {[dict exists $port_endpoints $full_name]} {
      lappend classes port
    } elseif {[sequential $master]} {
      lappend classes functional
    } else {
      # Logic: classify the endpoints of the timed paths through the load
      foreach path_end [find_timing_paths -through [get_pins $full_name] -path_delay min \
          -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_property $path_end endpoint]
        set endpoint_name [get_full_name $endpoint]
        if {[get_property $endpoint is_port] || [dict exists $port_endpoints $endpoint_name]} {
          lappend classes port
        } elseif {[lindex [split $endpoint_name /] end] in {SCD SCE}} {
          lappend classes scan
        } else {
          lappend classes functional
        }
      }
    }
  }
  return [lsort -unique $classes]
}

proc sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Hold buffers by endpoint, and by the flow's own load classes
set classes [dict create]
set flow_kinds [dict create]
foreach name $hold_buffers {
  set inst [$block findInst $name]
  set found [endpoint_classes $inst]
  dict incr classes [expr {[llength $found] ? [join $found +] : "no load"}]
  dict incr flow_kinds [join [::repair_buffer_kind $name] +]
}
puts [format "%-34s %6s" "hold buffers by endpoint" cells]
foreach class [lsort [dict keys $classes]] {
  puts [format "  %-32s %6d" $class [dict get $classes $class]]
}
puts [format "%-34s %6s" "hold buffers by load (flow's kinds)" cells]
foreach kind [lsort [dict keys $flow_kinds]] {
  puts [format "  %-32s %6d" $kind [dict get $flow_kinds $kind]]
}

# Clock nets of each clock, from its port through buffers, inverters and
# clock gates
proc clock_nets {port_name} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port_name] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^sg13g2_(buf|clkbuf)} $master]} {
        set output X
      } elseif {[regexp {^sg13g2_inv} $master]} {
        set output Y
      } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      }
      if {$output eq ""} continue
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $nets
}

# Wire length by layer and via count of a routed net
proc net_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || \
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      if {$previous ne ""} {
        dict incr layers $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict incr layers "vias [[$via getBottomLayer] getName]" 1
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  $decoder -delete
  return $layers
}

if {!$routed} {
  puts "clock wire: unrouted"
  exit 0
}
set reached [dict create]
puts [format "%-10s %6s %10s  %s" clock nets "wire um" "by layer (um, share)"]
foreach clock {core_clk ctrl_clk} {
  set totals [dict create]
  set nets [clock_nets $clock]
  foreach net $nets {
    dict set reached [$net getName] 1
    dict for {layer value} [net_layers $net] {
      dict incr totals $layer $value
    }
  }
  set wire 0
  set vias 0
  dict for {layer value} $totals {
    if {[string match vias* $layer]} {
      incr vias $value
    } else {
      incr wire $value
    }
  }
  set parts {}
  foreach layer [lsort [dict keys $totals]] {
    if {[string match vias* $layer]} continue
    set value [dict get $totals $layer]
    lappend parts [format "%s %.0f (%.1f%%)" $layer [expr {double($value) / $dbu}] [expr {100.0 * $value / max($wire, 1)}]]
  }
  puts [format "%-10s %6d %10.0f  %s, %d vias" $clock [llength $nets] [expr {double($wire) / $dbu}] [join $parts ", "] $vias]
}
set others 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $reached [$net getName]]} {
    incr others
  }
}
puts "clock wire: $others nets of clock type are reached from neither clock port"
