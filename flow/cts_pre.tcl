# Clock layers and estimates for the tree
source [file join [file dirname [info script]] clock_rc.tcl]
source [file join [file dirname [info script]] clock_layers.tcl]

# SRAM clock pins off the register tree

# Disconnect every macro clock pin before the tree is built. The tree
# builder would otherwise balance the macros against the registers, and
# the SRAM branch gives them a designed advance instead (sram_clock.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "SRAM clock: [llength $::sram_clock_pins] macro clock pins taken off the tree"

# Registers in the edge strips and the column channels off the tree
# The strips lie between the west edge and the dwell column and between the
# map column and the east edge. The channels are the gaps between two macros
# of one column, where the macros' pins face each other and the capture and
# port registers of the memories sit. The tree builder reaches both only
# around or into the macros: the strips late, and each channel through a
# chain of repeaters, which clocked a dwell-channel register 0.95 ns after
# the register mean at slow and failed setup by 0.666 ns (run record
# Closure, whole sign-off run). They take branches of their own after the
# tree is built (strip_clock.tcl). A column is the macros in one half of
# the core.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMax]
set east_edge [$core xMin]
set column_boxes [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column [expr {[$box xMin] < $middle ? "west" : "east"}]
  dict lappend column_boxes $column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$column eq "west"} {
    set west_edge [expr {min($west_edge, [$box xMin])}]
  } else {
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
}

# The channels of each column: x range of the column, y range of each gap
# between two macros stacked one above the other
set ::strip_min_registers 8
set channels {}
dict for {column boxes} $column_boxes {
  set boxes [lsort -integer -index 1 $boxes]
  set low_x [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    set bottom [lindex $boxes $i 3]
    set top [lindex $boxes [expr {$i + 1}] 1]
    if {$top > $bottom} {
      lappend channels [list ${column}_channel_$i $low_x $bottom $high_x $top]
    }
  }
}

set ::strip_clock_pins [dict create west {} east {}]
foreach channel $channels {
  dict set ::strip_clock_pins [lindex $channel 0] {}
}
# The blend loop's registers (constraints/func.sdc, group blend_loop) of
# one lane stay together: on a trial tree 30 of them were left on the tree
# beside the channel branches that clocked the rest, and the loop missed
# hold by 0.209 ns at slow between the two. Each lane's loop registers join
# the branch that holds most of them.
proc ::blend_lane {name} {
  if {([string match {u_map_tiles.g_lanes.u_lane*.wr_data*} $name] || \
       [string match {u_map_tiles.g_lanes.u_lane*.history*_data*} $name]) && \
      [regexp {u_lane(\d+)} $name -> lane]} {
    return $lane
  }
  return ""
}
set sides [dict create]
set lane_votes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set side ""
  if {[$box xMax] <= $west_edge} {
    set side west
  } elseif {[$box xMin] >= $east_edge} {
    set side east
  } else {
    foreach channel $channels {
      lassign $channel name low_x low_y high_x high_y
      if {[$box xMin] >= $low_x && [$box xMax] <= $high_x && [$box yMin] >= $low_y && [$box yMax] <= $high_y} {
        set side $name
        break
      }
    }
  }
  set lane [::blend_lane [$inst getName]]
  if {$lane ne "" && [string match *_channel_* $side]} {
    dict incr lane_votes "$lane $side"
  }
  if {$side eq "" && $lane eq ""} continue
  dict set sides [$inst getName] $side
}
set lane_side [dict create]
dict for {key votes} $lane_votes {
  lassign $key lane side
  if {![dict exists $lane_side $lane] || $votes > [lindex [dict get $lane_side $lane] 1]} {
    dict set lane_side $lane [list $side $votes]
  }
}
dict for {lane record} $lane_side {
  utl::info FLW 920 "blend loop lane $lane: its registers join [lindex $record 0] ([lindex $record 1] of them there)"
}
dict for {name side} $sides {
  set inst [$block findInst $name]
  set lane [::blend_lane $name]
  if {$lane ne "" && [dict exists $lane_side $lane]} {
    set side [lindex [dict get $lane_side $lane] 0]
  }
  if {$side eq ""} continue
  # Registers only: a clock gate left off the tree would take no tree for
  # its gated clock (one drove 101 registers directly on a trial tree)
  if {[string match *lgcp* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$block findBTerm core_clk] ni [$net getBTerms]} continue
    dict lappend ::strip_clock_pins $side [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
# A channel with only a few registers stays on the tree
dict for {side records} $::strip_clock_pins {
  if {[string match *_channel_* $side] && [llength $records] && [llength $records] < $::strip_min_registers} {
    utl::info FLW 919 "$side clock: [llength $records] registers stay on the tree"
    dict set ::strip_clock_pins $side {}
  }
}
dict for {side records} $::strip_clock_pins {
  foreach record $records {
    lassign $record inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
  }
  utl::info FLW 918 "$side clock: [llength $records] register clock pins taken off the tree"
}
