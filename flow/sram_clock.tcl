# SRAM clock branch

# The eight macros take core_clk from a branch of their own that leaves the
# root ahead of the register tree: a head buffer at the clock pin, one
# buffer for each macro column and one in each channel. Their clock pins
# then arrive earlier than the registers by the advance below, which covers
# most of the macro input hold (1.2 to 1.4 ns at slow) and lengthens the
# read path by as much. The specification's range is 0.7 to 1.0 ns on the
# routed block. Measured here on placement estimates, the advance read
# 0.88 ns and grew to 1.06 ns once routed (run records Clock tree and global
# route, Detailed route), so the window here sits 0.18 ns lower.
set ::sram_advance_low 0.62
set ::sram_advance_high 0.80

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::core [$block getCoreArea]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc ::sram_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {[$::core xMin] + round(($x - [$::core xMin]) / double($::site_width)) * $::site_width}]
  set y [expr {[$::core yMin] + round(($y - [$::core yMin]) / double($::row_height)) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::sram_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Group the clock pins by channel
set channels [dict create]
set root_net ""
foreach record $::sram_clock_pins {
  lassign $record inst_name pin_name net_name
  set root_net $net_name
  regexp {u_(dwell_[ab]|tile[01]_(even|odd))} $inst_name -> slot
  set channel [expr {[string match dwell* $slot] ? $slot : "map_[lindex [split $slot _] 1]"}]
  dict lappend channels $channel [list $inst_name $pin_name]
}
set root [$block findNet $root_net]

# Put the head buffer on the clock pin
set port_box [[lindex [$root getBTerms] 0] getBBox]
set head [::sram_buffer sram_clock_head sg13g2_buf_16 [$port_box xMin] [expr {[$::core yMin] + $::row_height}]]
[$head findITerm A] connect $root
set trunk [::sram_net sram_clock_trunk]
[$head findITerm X] connect $trunk

# Put one buffer in each channel, at the middle of its clock pins
set column_loads [dict create]
dict for {channel pins} $channels {
  set xs {}
  set ys {}
  set macros {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend macros [$block findInst $inst_name]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [::sram_buffer sram_clock_${channel}_buffer sg13g2_buf_4 $x $y]
  set net [::sram_net sram_clock_$channel]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    lassign $pin inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
  }
  dict lappend column_loads [expr {[string match dwell* $channel] ? "dwell" : "map"}] [list $buffer $macros]
  utl::info FLW 911 "SRAM clock: $channel buffer drives [llength $pins] macro clock pins"
}

# Put one buffer beside each macro column, between its two channels
set head_x [lindex [$head getLocation] 0]
dict for {column loads} $column_loads {
  set ys {}
  set left {}
  set right {}
  foreach load $loads {
    lassign $load buffer macros
    lappend ys [lindex [$buffer getLocation] 1]
    foreach macro $macros {
      lappend left [[$macro getBBox] xMin]
      lappend right [[$macro getBBox] xMax]
    }
  }
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[tcl::mathfunc::max {*}$right] < $head_x} {
    set x [expr {[tcl::mathfunc::max {*}$right] + 10 * $dbu}]
  } else {
    set x [expr {[tcl::mathfunc::min {*}$left] - 10 * $dbu}]
  }
  set buffer [::sram_buffer sram_clock_$column sg13g2_buf_8 $x $y]
  [$buffer findITerm A] connect $trunk
  set net [::sram_net sram_clock_${column}_column]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [[lindex $load 0] findITerm A] connect $net
  }
}

# Measure the advance at slow: register mean less the latest macro pin
set sram_pin_names {}
foreach record $::sram_clock_pins {
  lappend sram_pin_names [lindex $record 0]/[lindex $record 1]
}
proc ::sram_advance {pins} {
  estimate_parasitics -placement
  set registers [::clock_latency::register_mean core_clk slow]
  lassign [::clock_latency::pins $pins core_clk slow] earliest mean latest
  return [list [expr {$registers - $latest}] $registers $earliest $latest]
}
lassign [::sram_advance $sram_pin_names] advance registers earliest latest
utl::info FLW 912 [format "SRAM clock: registers %.3f ns, macro pins %.3f to %.3f ns, advance %.3f ns at slow" \
  $registers $earliest $latest $advance]

# Delay the branch while the advance is too large
set added 0
while {$advance > $::sram_advance_high && $added < 12} {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins sram_clock_head/A] \
    -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$::core yMin]) / $dbu + 8}]] \
    -buffer_name sram_clock_delay_$added
  incr added
  lassign [::sram_advance $sram_pin_names] advance registers earliest latest
  utl::info FLW 913 [format "SRAM clock: %d delay buffers on the branch, advance %.3f ns" $added $advance]
}

# Delay the register tree while the advance is too small
while {$advance < $::sram_advance_low && $added < 12} {
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if {[[$iterm getInst] getName] ne "sram_clock_head"} {
      lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $tree_loads \
    -location [list [expr {double([$port_box xMin]) / $dbu + 4}] [expr {double([$::core yMin]) / $dbu + 8}]] \
    -buffer_name core_clock_delay_$added
  incr added
  lassign [::sram_advance $sram_pin_names] advance registers earliest latest
  utl::info FLW 914 [format "SRAM clock: %d delay buffers ahead of the register tree, advance %.3f ns" $added $advance]
}
