# Clock branch cells

# Procedures that the branch scripts share (strip_clock.tcl,
# sram_clock.tcl, ctrl_clock.tcl): place a buffer on the row grid, make a
# clock net, and take out or add a delay buffer in front of a pin.
set ::core [[ord::get_db_block] getCoreArea]
set ::site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]

proc ::clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {[$::core xMin] + round(($x - [$::core xMin]) / double($::site_width)) * $::site_width}]
  set y [expr {[$::core yMin] + round(($y - [$::core yMin]) / double($::row_height)) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Return the delay buffer whose name matches pattern and that drives the
# input pin A of an instance, or ""
proc ::front_delay {inst_name pattern} {
  set block [ord::get_db_block]
  set net [[[$block findInst $inst_name] findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take out the delay buffer in front of an instance's input A: the
# instance takes the net in front of the buffer, and the buffer and its
# output net go. Returns the buffer's name, or "" with none there.
proc ::drop_front_delay {inst_name pattern} {
  set delay [::front_delay $inst_name $pattern]
  if {$delay eq ""} {
    return ""
  }
  set block [ord::get_db_block]
  set input [[$block findInst $inst_name] findITerm A]
  set out_net [$input getNet]
  set in_net [[$delay findITerm A] getNet]
  set name [$delay getName]
  $input disconnect
  $input connect $in_net
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out_net
  return $name
}

# Take out the delay buffer that a port drives first and hang its loads
# on the port's net. Returns the buffer's name, or "".
proc ::drop_port_delay {port_name pattern} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set delay ""
  foreach iterm [$port_net getITerms] {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq "" || [llength [$port_net getITerms]] != 1} {
    return ""
  }
  set out_net [[$delay findITerm X] getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set name [$delay getName]
  odb::dbInst_destroy $delay
  foreach iterm $loads {
    $iterm connect $port_net
  }
  odb::dbNet_destroy $out_net
  return $name
}
