# Clock branches to the edge strips and the column channels

# The input registers sit in the strip between the west edge and the dwell
# column, and the output registers in the strip between the map column and
# the east edge. Reached around the macros by the tree builder, the west ones
# were clocked up to 0.84 ns later than the register mean at slow (run record
# First whole sign-off run), and, once the west had its branch, the east ones
# up to 0.64 ns (run record Closure, first tree). They leave the tree before
# it is built (cts_pre.tcl) and take a branch of their own after it: a head
# buffer at the clock pin, repeaters up the middle region to the mouth of the
# column gap nearest to them, one wire through the gap, and two levels of
# buffers in the strip with at most eight loads each. Delay buffers at the
# head then bring the strip's mean arrival to the register mean at slow.
# A channel between two macros of a column (cts_pre.tcl) takes the same
# branch: its gap is the channel itself, and its buffers are grouped along
# the channel rather than up the strip.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::strip_spacing [expr {300 * $dbu}]
set ::strip_window 0.10
# A channel branch reads later against the register mean once routed than
# on the placement estimates that balance it here: by 0.17 ns
# (west_channel_0), 0.14 (east_channel_0), 0.10 (east_channel_2) and
# 0.06 ns (west_channel_2) at slow between the tree and the final database
# of run D (run record Closure, second round), which left the BIST
# read-back registers 0.35 ns after the mean against the clock report's
# 0.3 ns. The edge strips read earlier instead (0.04 and 0.10 ns). A
# channel branch is therefore balanced to 0.15 ns before the mean, within
# the same window.
set ::strip_channel_target 0.0
set ::strip_branches [dict create]

# Group loads along the longer side of their spread, by height in a strip
# and by x in a channel, into clusters of at most eight
proc ::strip_groups {items size} {
  set xs [lmap item $items {lindex $item 2}]
  set ys [lmap item $items {lindex $item 3}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$x_spread > $y_spread ? 2 : 3}] $items]
  set count [expr {int(ceil(double([llength $items]) / $size))}]
  set groups {}
  for {set g 0} {$g < $count} {incr g} {
    set first [expr {$g * [llength $items] / $count}]
    set last [expr {($g + 1) * [llength $items] / $count - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}

proc ::strip_centre {group} {
  set xs {}
  set ys {}
  foreach item $group {
    lappend xs [lindex $item 2]
    lappend ys [lindex $item 3]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc ::strip_offset {names corner} {
  estimate_parasitics -placement
  set all [::clock_latency::register_mean core_clk $corner]
  set strip [::clock_latency::register_mean core_clk $corner $names]
  return [list [expr {$strip - $all}] $strip $all]
}

# The channels' branches share one root buffer at the clock pin, so that
# the pin drives no more than the kit's fanout limit of 8
proc ::strip_channel_root {port_net} {
  set block [ord::get_db_block]
  set net [$block findNet channel_clock_root_net]
  if {$net ne "NULL"} {
    return $net
  }
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set root [::clock_buffer channel_clock_root sg13g2_buf_16 \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$::core yMin] + 3 * $::row_height}]]
  [$root findITerm A] connect $port_net
  set net [::clock_net channel_clock_root_net]
  [$root findITerm X] connect $net
  return $net
}

# Build the branch of one strip (west or east) or channel (west_channel_N,
# east_channel_N); the name's first word gives the column
proc ::strip_branch {side records} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix ${side}_clock
  set column [lindex [split $side _] 0]

  # The registers and their mean position
  set pins {}
  foreach record $records {
    lassign $record inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    lappend pins [list $inst [$inst findITerm $pin_name] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set port_net [$block findNet [lindex $records 0 2]]
  set root $port_net
  if {[string match *_channel_* $side]} {
    set root [::strip_channel_root $port_net]
  }
  lassign [::strip_centre $pins] strip_x strip_y

  # The column of this side, and its gap nearest to the registers' mean height
  set middle [expr {([$::core xMin] + [$::core xMax]) / 2}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {($column eq "west") == ([$box xMin] < $middle)} {
      lappend macros [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set gap_y ""
  for {set i 0} {$i < [llength $macros] - 1} {incr i} {
    set y [expr {([lindex $macros $i 1] + [lindex $macros [expr {$i + 1}] 0]) / 2}]
    if {$gap_y eq "" || abs($y - $strip_y) < abs($gap_y - $strip_y)} {
      set gap_y $y
    }
  }
  set xs {}
  foreach macro $macros {
    lappend xs [lindex $macro 2] [lindex $macro 3]
  }
  if {$column eq "west"} {
    set mouth_x [expr {[tcl::mathfunc::max {*}$xs] + 12 * $dbu}]
  } else {
    set mouth_x [expr {[tcl::mathfunc::min {*}$xs] - 12 * $dbu}]
  }
  utl::info FLW 961 [format "%s clock: %d registers, gap at y %.1f um, mouth at x %.1f um" \
    $side [llength $pins] [expr {double($gap_y) / $dbu}] [expr {double($mouth_x) / $dbu}]]

  # Head buffer at the clock pin
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  set head_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set head_y [expr {[$::core yMin] + 2 * $::row_height}]
  set head [::clock_buffer ${prefix}_head sg13g2_buf_16 $head_x $head_y]
  [$head findITerm A] connect $root
  set net [::clock_net ${prefix}_trunk_0]
  [$head findITerm X] connect $net

  # Repeaters north from the pin, then across to the gap's mouth
  set rise [expr {abs($gap_y - $head_y)}]
  set length [expr {$rise + abs($head_x - $mouth_x)}]
  set count [expr {int(ceil(double($length) / $::strip_spacing))}]
  set direction [expr {$mouth_x < $head_x ? -1 : 1}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $rise} {
      lappend points [list $head_x [expr {$head_y + $along}]]
    } else {
      lappend points [list [expr {$head_x + $direction * ($along - $rise)}] $gap_y]
    }
  }
  set index 0
  foreach point $points {
    incr index
    set buffer [::clock_buffer ${prefix}_repeater_$index sg13g2_buf_16 {*}$point]
    [$buffer findITerm A] connect $net
    set net [::clock_net ${prefix}_trunk_$index]
    [$buffer findITerm X] connect $net
  }

  # One wire through the gap to a buffer in the middle of the strip
  set far [::clock_buffer ${prefix}_strip sg13g2_buf_16 $strip_x $gap_y]
  [$far findITerm A] connect $net
  set strip_net [::clock_net ${prefix}_strip_net]
  [$far findITerm X] connect $strip_net

  # Leaf buffers beside their registers
  set leaves {}
  set index 0
  foreach group [::strip_groups $pins 8] {
    lassign [::strip_centre $group] x y
    set leaf [::clock_buffer ${prefix}_leaf_$index sg13g2_buf_8 $x $y]
    set leaf_net [::clock_net ${prefix}_leaf_${index}_net]
    [$leaf findITerm X] connect $leaf_net
    foreach item $group {
      [lindex $item 1] connect $leaf_net
    }
    lappend leaves [list $leaf [$leaf findITerm A] $x $y]
    incr index
  }

  # Middle buffers, each for up to eight leaves
  set index 0
  set middles [::strip_groups $leaves 8]
  foreach group $middles {
    if {[llength $middles] == 1} {
      set middle_net $strip_net
    } else {
      lassign [::strip_centre $group] x y
      set buffer [::clock_buffer ${prefix}_middle_$index sg13g2_buf_16 $x $y]
      [$buffer findITerm A] connect $strip_net
      set middle_net [::clock_net ${prefix}_middle_${index}_net]
      [$buffer findITerm X] connect $middle_net
    }
    foreach item $group {
      [lindex $item 1] connect $middle_net
    }
    incr index
  }
  utl::info FLW 962 [format "%s clock: %d repeaters, %d middle and %d leaf buffers" \
    $side [llength $points] [expr {[llength $middles] > 1 ? [llength $middles] : 0}] [llength $leaves]]

  # Measure the strip against the register mean, and delay the branch at
  # its head while the strip is early
  set names [dict create]
  foreach record $records {
    dict set names [lindex $record 0] 1
  }
  set target [expr {[string match *_channel_* $side] ? $::strip_channel_target : 0.0}]
  lassign [::strip_offset $names slow] offset strip all
  utl::info FLW 963 [format "%s clock: strip %.3f ns, registers %.3f ns, offset %.3f ns at slow, target %.3f ns" \
    $side $strip $all $offset $target]
  set added 0
  while {$offset < $target - $::strip_window / 2 && $added < 16} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins ${prefix}_head/A] \
      -location [list [expr {double($head_x) / $dbu + 6}] [expr {double($head_y) / $dbu}]] \
      -buffer_name ${prefix}_delay_$added
    incr added
    lassign [::strip_offset $names slow] offset strip all
    utl::info FLW 964 [format "%s clock: %d delay buffers, offset %.3f ns at slow" $side $added $offset]
  }
  return $names
}

foreach side [dict keys $::strip_clock_pins] {
  if {![llength [dict get $::strip_clock_pins $side]]} {
    utl::info FLW 960 "$side clock: no registers taken off the tree"
    continue
  }
  set names($side) [::strip_branch $side [dict get $::strip_clock_pins $side]]
  dict set ::strip_branches $side $names($side)
}
foreach side [array names names] {
  foreach corner {slow fast} {
    lassign [::strip_offset $names($side) $corner] offset strip all
    utl::info FLW 965 [format "%s clock: strip %.3f ns, registers %.3f ns, offset %.3f ns at %s" \
      $side $strip $all $offset $corner]
  }
}

# Balance again once legalized
#
# The delay buffers of every branch go in at one point beside its head, and
# legalizing spreads them with the root buffers of the other branches and
# of ctrl_clk, so each link of a delay chain gains wire. In the tree stage
# of commit 3a64944 that made the west strip 0.2 ns later than it measured
# here: +0.066 ns after the mean at the end of this script, +0.27 ns once
# legalized, so that port_clock.tcl moved 66 of its registers onto the
# strip net. The tree stage therefore calls this after the legalization
# that follows ctrl_clock.tcl: each branch, measured again, loses the delay
# buffer in front of its head while it is later than its target window and
# gains one while it is earlier.
proc ::strip_rebalance {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::strip_branches]} {
    return 0
  }
  set changes 0
  dict for {side names} $::strip_branches {
    set prefix ${side}_clock
    set target [expr {[string match *_channel_* $side] ? $::strip_channel_target : 0.0}]
    lassign [::strip_offset $names slow] offset strip all
    utl::info FLW 968 [format "%s clock: legalized, offset %.3f ns at slow, target %.3f ns" $side $offset $target]
    set steps 0
    while {$offset > $target + $::strip_window / 2 && $steps < 8} {
      set name [::drop_front_delay ${prefix}_head ${prefix}_delay_*]
      if {$name eq ""} break
      incr steps
      incr changes
      lassign [::strip_offset $names slow] offset strip all
      utl::info FLW 969 [format "%s clock: %s taken out, offset %.3f ns at slow" $side $name $offset]
    }
    set head_box [[$block findInst ${prefix}_head] getBBox]
    while {$offset < $target - $::strip_window / 2 && $steps < 8} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins ${prefix}_head/A] \
        -location [list [expr {double([$head_box xMin]) / $dbu + 6}] [expr {double([$head_box yMin]) / $dbu}]] \
        -buffer_name ${prefix}_delay_late_$steps
      incr steps
      incr changes
      lassign [::strip_offset $names slow] offset strip all
      utl::info FLW 969 [format "%s clock: delay buffer added, offset %.3f ns at slow" $side $offset]
    }
  }
  return $changes
}
