# West clock branch

# The input registers sit in the strip between the west edge and the dwell
# column. Reached around the macros by the tree builder, they were clocked
# up to 0.84 ns later than the register mean at slow (run record First whole
# sign-off run). They leave the tree before it is built (cts_pre.tcl) and take
# this branch after it: a head buffer at the clock pin, repeaters up the
# middle region to the east mouth of the dwell gap nearest to them, one wire
# through the gap, and two levels of buffers in the strip with at most eight
# loads each. Delay buffers at the head then bring the strip's mean arrival
# to the register mean at slow.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::west_spacing [expr {300 * $dbu}]
set ::west_window 0.10

if {![llength $::west_clock_pins]} {
  utl::info FLW 960 "west clock: no registers west of the dwell column"
  return
}

# The registers and their mean position
set west_pins {}
set ys {}
foreach record $::west_clock_pins {
  lassign $record inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  lappend west_pins [list $inst [$inst findITerm $pin_name] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root [$block findNet [lindex $::west_clock_pins 0 2]]
set strip_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# The gap between dwell macros nearest to the registers' mean height
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] <= $::west_edge} {
    lappend macros [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
  }
}
set macros [lsort -integer -index 0 $macros]
set gap_y ""
set column_east 0
for {set i 0} {$i < [llength $macros] - 1} {incr i} {
  set low [lindex $macros $i 1]
  set high [lindex $macros [expr {$i + 1}] 0]
  set y [expr {($low + $high) / 2}]
  if {$gap_y eq "" || abs($y - $strip_y) < abs($gap_y - $strip_y)} {
    set gap_y $y
  }
}
foreach macro $macros {
  set column_east [expr {max($column_east, [lindex $macro 2])}]
}
utl::info FLW 961 [format "west clock: %d registers, gap at y %.1f um, column east edge %.1f um" \
  [llength $west_pins] [expr {double($gap_y) / $dbu}] [expr {double($column_east) / $dbu}]]

# Head buffer at the clock pin
set port_box [[lindex [$root getBTerms] 0] getBBox]
set head_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set head_y [expr {[$::core yMin] + 2 * $::row_height}]
set head [::sram_buffer west_clock_head sg13g2_buf_16 $head_x $head_y]
[$head findITerm A] connect $root
set net [::sram_net west_clock_trunk_0]
[$head findITerm X] connect $net

# Repeaters north from the pin, then west to the gap's east mouth
set mouth_x [expr {$column_east + 12 * $dbu}]
set points {}
set length [expr {abs($gap_y - $head_y) + abs($head_x - $mouth_x)}]
set count [expr {int(ceil(double($length) / $::west_spacing))}]
for {set i 1} {$i <= $count} {incr i} {
  set along [expr {$length * $i / $count}]
  if {$along <= abs($gap_y - $head_y)} {
    lappend points [list $head_x [expr {$head_y + $along}]]
  } else {
    lappend points [list [expr {$head_x - ($along - abs($gap_y - $head_y))}] $gap_y]
  }
}
set index 0
foreach point $points {
  incr index
  set buffer [::sram_buffer west_clock_repeater_$index sg13g2_buf_16 {*}$point]
  [$buffer findITerm A] connect $net
  set net [::sram_net west_clock_trunk_$index]
  [$buffer findITerm X] connect $net
}

# One wire through the gap to a buffer in the middle of the strip
set xs {}
foreach pin $west_pins {
  lappend xs [lindex $pin 2]
}
set strip_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set far [::sram_buffer west_clock_strip sg13g2_buf_16 $strip_x $gap_y]
[$far findITerm A] connect $net
set strip_net [::sram_net west_clock_strip_net]
[$far findITerm X] connect $strip_net

# Group loads by height into clusters of at most eight
proc ::west_groups {items size} {
  set items [lsort -integer -index 3 $items]
  set count [expr {int(ceil(double([llength $items]) / $size))}]
  set groups {}
  for {set g 0} {$g < $count} {incr g} {
    set first [expr {$g * [llength $items] / $count}]
    set last [expr {($g + 1) * [llength $items] / $count - 1}]
    lappend groups [lrange $items $first $last]
  }
  return $groups
}
proc ::west_centre {group} {
  set xs {}
  set ys {}
  foreach item $group {
    lappend xs [lindex $item 2]
    lappend ys [lindex $item 3]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Leaf buffers beside their registers
set leaves {}
set index 0
foreach group [::west_groups $west_pins 8] {
  lassign [::west_centre $group] x y
  set leaf [::sram_buffer west_clock_leaf_$index sg13g2_buf_8 $x $y]
  set leaf_net [::sram_net west_clock_leaf_${index}_net]
  [$leaf findITerm X] connect $leaf_net
  foreach item $group {
    [lindex $item 1] connect $leaf_net
  }
  lappend leaves [list $leaf [$leaf findITerm A] $x $y]
  incr index
}

# Middle buffers, each for up to eight leaves
set index 0
set middles [::west_groups $leaves 8]
foreach group $middles {
  if {[llength $middles] == 1} {
    set middle_net $strip_net
  } else {
    lassign [::west_centre $group] x y
    set middle [::sram_buffer west_clock_middle_$index sg13g2_buf_16 $x $y]
    [$middle findITerm A] connect $strip_net
    set middle_net [::sram_net west_clock_middle_${index}_net]
    [$middle findITerm X] connect $middle_net
  }
  foreach item $group {
    [lindex $item 1] connect $middle_net
  }
  incr index
}
utl::info FLW 962 [format "west clock: %d repeaters, %d middle and %d leaf buffers" \
  [llength $points] [expr {[llength $middles] > 1 ? [llength $middles] : 0}] [llength $leaves]]

# Measure the strip against the register mean
set west_names {}
foreach record $::west_clock_pins {
  dict set west_names [lindex $record 0] 1
}
proc ::west_offset {west_names corner} {
  estimate_parasitics -placement
  set all [::clock_latency::register_mean core_clk $corner]
  set west [::clock_latency::register_mean core_clk $corner $west_names]
  return [list [expr {$west - $all}] $west $all]
}
lassign [::west_offset $west_names slow] offset west all
utl::info FLW 963 [format "west clock: strip %.3f ns, registers %.3f ns, offset %.3f ns at slow" $west $all $offset]

# Delay the branch at its head while the strip is early
set added 0
while {$offset < -$::west_window / 2 && $added < 16} {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins west_clock_head/A] \
    -location [list [expr {double($head_x) / $dbu + 6}] [expr {double($head_y) / $dbu}]] \
    -buffer_name west_clock_delay_$added
  incr added
  lassign [::west_offset $west_names slow] offset west all
  utl::info FLW 964 [format "west clock: %d delay buffers, offset %.3f ns at slow" $added $offset]
}
foreach corner {slow fast} {
  lassign [::west_offset $west_names $corner] offset west all
  utl::info FLW 965 [format "west clock: strip %.3f ns, registers %.3f ns, offset %.3f ns at %s" \
    $west $all $offset $corner]
}
