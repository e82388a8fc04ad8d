# SRAM clock branch

# The eight macros take core_clk from a branch of their own that leaves the
# root ahead of the register tree: a head buffer at the clock pin, one
# buffer for each macro column and one in each channel. Their clock pins
# then arrive earlier than the registers by the advance below, which covers
# most of the macro input hold (1.2 to 1.4 ns at slow) and lengthens the
# read path by as much. The specification's range is 0.7 to 1.0 ns at slow
# on the routed block, for every macro clock pin. The branch is built and
# its advance set once the register branches are balanced for the last
# time (cts_post.tcl): set before that, the advance of run G read 0.583 to
# 0.714 ns on the routed block, since the strips' and channels' second
# balance moved the register mean about 0.1 ns earlier. The mean advance
# over the pins is brought into a window around the middle of the range;
# one delay buffer moves it by about 0.15 ns.
set ::sram_advance_target 0.85
set ::sram_advance_window 0.15

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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
set head [::clock_buffer sram_clock_head sg13g2_buf_16 [$port_box xMin] [expr {[$::core yMin] + $::row_height}]]
[$head findITerm A] connect $root
set trunk [::clock_net sram_clock_trunk]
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
  set buffer [::clock_buffer sram_clock_${channel}_buffer sg13g2_buf_4 $x $y]
  set net [::clock_net sram_clock_$channel]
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
  set buffer [::clock_buffer sram_clock_$column sg13g2_buf_8 $x $y]
  [$buffer findITerm A] connect $trunk
  set net [::clock_net sram_clock_${column}_column]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [[lindex $load 0] findITerm A] connect $net
  }
}

# Measure the advance at slow: register mean less the macro pins' arrival
set ::sram_pin_names {}
foreach record $::sram_clock_pins {
  lappend ::sram_pin_names [lindex $record 0]/[lindex $record 1]
}
proc ::sram_advance {} {
  estimate_parasitics -placement
  set registers [::clock_latency::register_mean core_clk slow]
  lassign [::clock_latency::pins $::sram_pin_names core_clk slow] earliest mean latest
  return [list [expr {$registers - $mean}] $registers $earliest $latest]
}
proc ::sram_report {code label} {
  lassign [::sram_advance] advance registers earliest latest
  utl::info FLW $code [format "SRAM clock: %s, registers %.3f ns, macro pins %.3f to %.3f ns, advance %.3f to %.3f ns (mean %.3f ns) at slow" \
    $label $registers $earliest $latest [expr {$registers - $latest}] [expr {$registers - $earliest}] $advance]
  return $advance
}

# Bring the mean advance into its window: delay buffers in front of the
# head while the advance is too large, taken out again while it is too
# small, and delay ahead of the register tree if the branch alone is too
# late. Called here and again after legalization (cts_post.tcl).
proc ::sram_balance {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[$block findBTerm core_clk] getBBox]
  set high [expr {$::sram_advance_target + $::sram_advance_window / 2}]
  set low [expr {$::sram_advance_target - $::sram_advance_window / 2}]
  set advance [::sram_report 912 $label]
  set changes 0
  while {$advance > $high && $changes < 12} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins sram_clock_head/A] \
      -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$::core yMin]) / $dbu + 8}]] \
      -buffer_name sram_clock_delay_[incr ::sram_delay_index]
    incr changes
    set advance [::sram_report 913 "delay buffer added"]
  }
  while {$advance < $low && $changes < 12} {
    set name [::drop_front_delay sram_clock_head sram_clock_delay_*]
    if {$name eq ""} break
    incr changes
    set advance [::sram_report 913 "$name taken out"]
  }
  while {$advance < $low && $changes < 12} {
    set root [[$block findBTerm core_clk] getNet]
    set tree_loads {}
    foreach iterm [$root getITerms] {
      if {[[$iterm getInst] getName] ne "sram_clock_head"} {
        lappend tree_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $tree_loads \
      -location [list [expr {double([$port_box xMin]) / $dbu + 4}] [expr {double([$::core yMin]) / $dbu + 8}]] \
      -buffer_name core_clock_delay_[incr ::sram_delay_index]
    incr changes
    set advance [::sram_report 913 "delay buffer ahead of the register tree"]
  }
  return $changes
}
set ::sram_delay_index 0
::sram_balance built
