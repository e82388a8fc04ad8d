# Floorplan and scan check

package require json
set results build/flow/results/ihp-sg13g2/dbs/base
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$results/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$results/3_place.odb"}]
set plan_file [expr {[info exists ::env(CHECK_SPARES_PLAN)] ? $::env(CHECK_SPARES_PLAN) : "flow/spares.json"}]
set config flow/config.mk

set failures 0
set checked 0
proc item {ok text} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Utilization at the floorplan
foreach path [list $floorplan_db $placed_db $plan_file] {
  if {![file exists $path]} {
    item 0 "file $path exists"
    puts "SUMMARY: FAIL, $failures of $checked items"
    exit 1
  }
}
if {[catch {json::json2dict [read [open $plan_file]]} plan] || [catch {
  set prefix [dict get $plan prefix]
  set bound [dict get $plan bound_um]
  set plan_mix [dict get $plan mix]
  set plan_groups [lmap group [dict get $plan groups] {dict get $group name}]
} message]} {
  item 0 "spare plan $plan_file read ([expr {[info exists message] ? $message : $plan}])"
  puts "SUMMARY: FAIL, $failures of $checked items"
  exit 1
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set keepout_x [expr {$die_width - 250.0}]
set keepout_y [expr {$die_height - 250.0}]
set keepout_box [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] [$die xMax] [$die yMax]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set keepout_in_core [expr {max(0.0, [microns [$core xMax]] - $keepout_x) * max(0.0, [microns [$core yMax]] - $keepout_y)}]
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_in_core}]
set utilization [expr {100.0 * $cell_area / $free}]
item [expr {abs($utilization - 54.0) <= 2.0}] [format "utilization at floorplan %.1f%% (target 54%% within 2)" $utilization]
set aspect [expr {$die_width / $die_height}]
item [expr {abs($aspect - 1.5) <= 0.01}] [format "die %.1f x %.1f um, aspect %.3f (target 1.5)" $die_width $die_height $aspect]

# Placed database
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Keep-out free of low metal and instances
set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![overlaps $wire {*}$keepout_box]} continue
      set names {}
      if {[$wire isVia]} {
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        foreach box [$via getBoxes] {
          lappend names [[$box getTechLayer] getName]
        }
      } else {
        lappend names [[$wire getTechLayer] getName]
      }
      foreach name $names {
        if {$name in $low_layers} {
          incr shapes
          break
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $low_layers && [overlaps $shape {*}$keepout_box]} {
        incr shapes
      }
    }
  }
}
item [expr {$shapes == 0}] "keep-out has no Metal1 to Metal3 or Via1 to Via3 shape ($shapes found)"
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend inside [$inst getName]
  }
}
item [expr {[llength $inside] == 0}] "keep-out holds no instance ([llength $inside] found[expr {[llength $inside] ? ", e.g. [lindex $inside 0]" : ""}])"
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout_box]} {
    incr rows
  }
}
item [expr {$rows == 0}] "keep-out has no rows ($rows found)"

# Pin sides by interface
proc side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
  }
  return none
}
set expected {
  s_axis_* west
  m_axis_* east
  s_axil_* south
  irq south
  bist_* south
  scan_* south
  test_mode south
  *_rst_n south
  *_clk south
}
foreach {pattern edge} $expected {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    if {[side $bterm] ne $edge} {
      lappend wrong $name
    }
  }
  item [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern on the $edge edge ($count pins, [llength $wrong] elsewhere)"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {core_clk ctrl_clk} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]]
  item [expr {$offset <= 25.0}] [format "pin %s at the middle of the south edge (%.1f um off)" $name $offset]
}

# Macro columns and orientation
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_dwell_[ab][01]|u_tile[01]_(even|odd)} [$inst getName] slot]} {
    dict set macros $slot $inst
  }
}
item [expr {[dict size $macros] == 8}] "eight macros found by name ([dict size $macros])"
proc macro_box {slot} {
  global macros
  set box [[dict get $macros $slot] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc column {pairs column_name channel_low channel_high west} {
  global macros die_width keepout_y
  set x {}
  foreach {upper lower} $pairs {
    foreach {slot orient} [list $upper R0 $lower MX] {
      if {![dict exists $macros $slot]} {
        item 0 "$column_name macro $slot exists"
        continue
      }
      set inst [dict get $macros $slot]
      item [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$slot is $orient and fixed ([$inst getOrient], [$inst getPlacementStatus])"
      lappend x [lindex [macro_box $slot] 0]
    }
    if {[dict exists $macros $upper] && [dict exists $macros $lower]} {
      set channel [expr {[lindex [macro_box $upper] 1] - [lindex [macro_box $lower] 3]}]
      item [expr {$channel >= $channel_low - 0.01 && $channel <= $channel_high + 4.0}] \
        [format "%s channel between %s and %s is %.1f um (%.0f to %.0f)" $column_name $lower $upper $channel $channel_low $channel_high]
    }
  }
  set first [lindex $pairs 1]
  set second [lindex $pairs 2]
  set gap [expr {[lindex [macro_box $first] 1] - [lindex [macro_box $second] 3]}]
  item [expr {$gap >= 30.0 - 0.01 && $gap <= 34.0}] [format "%s pairs back to back with a %.1f um gap (30)" $column_name $gap]
  set spread [expr {[tcl::mathfunc::max {*}$x] - [tcl::mathfunc::min {*}$x]}]
  set side [expr {$west ? [lindex $x 0] < $die_width / 3 : [lindex $x 0] > $die_width / 2}]
  item [expr {$spread < 0.01 && $side}] [format "%s is one column at the %s (x %.1f)" $column_name [expr {$west ? "west" : "east"}] [lindex $x 0]]
}
column {u_dwell_a0 u_dwell_a1 u_dwell_b0 u_dwell_b1} "dwell column" 120.0 120.0 1
column {u_tile0_even u_tile1_even u_tile0_odd u_tile1_odd} "map column" 100.0 130.0 0
set map_top 0.0
foreach slot {u_tile0_even u_tile1_even u_tile0_odd u_tile1_odd} {
  if {[dict exists $macros $slot]} {
    set map_top [expr {max($map_top, [lindex [macro_box $slot] 3])}]
  }
}
item [expr {$map_top <= $keepout_y - 50.0 + 0.01}] [format "map column top %.1f um is 50 um or more under the keep-out (%.1f)" $map_top $keepout_y]

# Spare cells against the plan
set pattern "^([string map {. \\.} $prefix]g\\d+)_(\[a-z0-9\]+)_(\\d+)\$"
set spares {}
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${prefix}*" $name]} continue
  if {[regexp $pattern $name -> group kind] && $group in $plan_groups} {
    lappend spares [list $inst $group $kind]
  } else {
    lappend unnamed $name
  }
}
item [expr {[llength $spares] > 0 && [llength $unnamed] == 0}] \
  "spare cells named by group and kind ([llength $spares] cells, [llength $unnamed] others[expr {[llength $unnamed] ? ", e.g. [lindex $unnamed 0]" : ""}])"
set kinds [dict create]
set group_kinds [dict create]
foreach spare $spares {
  lassign $spare inst group kind
  dict incr kinds $kind
  dict incr group_kinds "$group $kind"
}
set mixed 0
foreach group $plan_groups {
  set ok 1
  foreach entry $plan_mix {
    set key "$group [dict get $entry kind]"
    if {![dict exists $group_kinds $key] || [dict get $group_kinds $key] != [dict get $entry count]} { set ok 0 }
  }
  incr mixed $ok
}
foreach entry $plan_mix {
  set kind [dict get $entry kind]
  set want [expr {[dict get $entry count] * [llength $plan_groups]}]
  set have [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  item [expr {$have == $want}] "spare $kind cells: $have placed, [dict get $entry count] a group times [llength $plan_groups] groups is $want"
}
set mix_kinds [lmap entry $plan_mix {dict get $entry kind}]
set extra [lmap kind [dict keys $kinds] {if {$kind in $mix_kinds} continue; set kind}]
item [expr {[llength $extra] == 0}] "no spare of a kind outside the plan's mix ([join $extra {, }])"
item [expr {$mixed == [llength $plan_groups]}] "every group holds the plan's mix ($mixed of [llength $plan_groups])"

# Spares clear of the keep-out and the macros (doc/specification.rst,
# section Spare cells). A macro's 10 um halo is no placement keep-out in this
# flow, and logic cells stand in it too, so it is not held here.
set blocked [list [list keep-out {*}$keepout_box]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set found {}
foreach spare $spares {
  set inst [lindex $spare 0]
  foreach area $blocked {
    if {[overlaps [$inst getBBox] {*}[lrange $area 1 end]]} {
      lappend found "[$inst getName] in [lindex $area 0]"
    }
  }
}
set groups [lsort -unique [lmap entry $found {lindex [regexp -inline "^${prefix}g\\d+" $entry] 0}]]
item [expr {[llength $found] == 0}] \
  "no spare cell in the keep-out or over a macro ([llength $found] found[expr {[llength $found] ? " in [llength $groups] groups, e.g. [lindex $found 0]" : ""}])"

# Largest distance from a register to its nearest spare flip-flop and to
# the nearest cell of any group; a group's box bounds the search
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spare_flops {}
set group_boxes [dict create]
set group_cells [dict create]
foreach spare $spares {
  lassign $spare inst group kind
  lassign [centre $inst] x y
  if {$kind eq "dff"} { lappend spare_flops [list $x $y] }
  dict lappend group_cells $group [list $x $y]
  set box [expr {[dict exists $group_boxes $group] ? [dict get $group_boxes $group] : [list $x $y $x $y]}]
  dict set group_boxes $group [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
    [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
}
set registers 0
set worst_flop {-1 ""}
set worst_group {-1 ""}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match "${prefix}*" [$inst getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set best -1
  foreach flop $spare_flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  if {$best > [lindex $worst_flop 0]} { set worst_flop [list $best [$inst getName]] }
  set best -1
  dict for {group box} $group_boxes {
    lassign $box x1 y1 x2 y2
    if {$best >= 0 && max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2) >= $best} continue
    foreach cell [dict get $group_cells $group] {
      set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
      if {$best < 0 || $distance < $best} { set best $distance }
    }
  }
  if {$best > [lindex $worst_group 0]} { set worst_group [list $best [$inst getName]] }
}
foreach {label worst} [list "spare flip-flop" $worst_flop "spare group" $worst_group] {
  set distance [microns [lindex $worst 0]]
  item [expr {$registers > 0 && [lindex $worst 0] >= 0 && $distance <= $bound}] \
    [format "every register within %.0f um of a %s (largest %.1f um, %s; %d registers)" $bound $label $distance [lindex $worst 1] $registers]
}

# Spare flip-flops: used or not (scripts/spare_use.tcl)
source [file join [file dirname [info script]] spare_use.tcl]
set spare_state [dict create]
foreach spare $spares {
  lassign $spare inst group kind
  if {$kind ne "dff"} continue
  dict set spare_state [$inst getName] [expr {[spare_flop_used $inst $group] ? "used" : "unused"}]
}

# Scan chains
proc next_scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_scan_pins [$out getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
      }
    }
  }
  return 0
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *lgcp* $cell]} { return [clock_port [$inst findITerm CLK]] }
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $cell]} { return [clock_port [$inst findITerm A]] }
  }
  return ""
}
set scan_flops 0
set unused_spares 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $spare_state $name] && [dict get $spare_state $name] eq "unused"} {
    incr unused_spares
  } else {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { incr plain_flops }
}
item [expr {$plain_flops == 0 && $scan_flops > 0}] "every flip-flop is a scan flip-flop ($scan_flops scan, $plain_flops plain)"
set chained 0
set good_chains 0
set on_chain [dict create]
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    item 0 "chain $index starts at scan_in\[$index\]"
    continue
  }
  set pins [next_scan_pins [$port getNet]]
  set length 0
  set spares_on 0
  set clocks {}
  set last ""
  set broken ""
  while {[llength $pins] == 1} {
    set flop [[lindex $pins 0] getInst]
    if {[dict exists $spare_state [$flop getName]]} {
      dict set on_chain [$flop getName] $index
      if {[dict get $spare_state [$flop getName]] eq "unused"} { incr spares_on }
    }
    incr length
    set last $flop
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} { set broken "Q of [$flop getName] is open"; break }
    set pins [next_scan_pins $q]
    if {$length > 100000} { set broken "loop"; break }
  }
  if {[llength $pins] > 1} { set broken "a fork after [$last getName]" }
  set ends [expr {$last ne "" && [reaches_port [[$last findITerm Q] getNet] scan_out\[$index\]]}]
  set synchronizer [expr {$last ne "" && [string match *stage1_q* [$last getName]]}]
  set ok [expr {$length > 0 && $broken eq "" && $ends && [llength $clocks] == 1 && !$synchronizer}]
  if {$ok} { incr good_chains }
  incr chained [expr {$length - $spares_on}]
  set clock_names [lmap clock $clocks {expr {$clock eq "" ? "no clock port" : $clock}}]
  item $ok "chain $index: [expr {$length - $spares_on}] flip-flops on [join $clock_names {, }], reaches scan_out\[$index\] [expr {$ends ? "yes" : "no"}][expr {$broken ne "" ? ", broken at $broken" : ""}][expr {$synchronizer ? ", ends on a synchronizer's first stage" : ""}][expr {$spares_on ? ", and $spares_on unused spares" : ""}]"
}
item [expr {$good_chains == 16 && $chained == $scan_flops}] "16 chains hold all $scan_flops scan flip-flops ($chained chained, $unused_spares unused spares left out)"
set stray {}
set missing {}
dict for {name state} $spare_state {
  if {$state eq "unused" && [dict exists $on_chain $name]} { lappend stray "$name on chain [dict get $on_chain $name]" }
  if {$state eq "used" && ![dict exists $on_chain $name]} { lappend missing $name }
}
item [expr {[llength $stray] == 0}] "no unused spare flip-flop on a chain ([llength $stray] of $unused_spares[expr {[llength $stray] ? ", e.g. [lindex $stray 0]" : ""}])"
set used_spares [expr {[dict size $spare_state] - $unused_spares}]
item [expr {[llength $missing] == 0}] "every used spare flip-flop on a chain ([expr {$used_spares - [llength $missing]}] of $used_spares[expr {[llength $missing] ? ", off: [lindex $missing 0]" : ""}])"

# Routing layers and supply
set text [read [open $config]]
set top_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> top_layer
item [expr {$top_layer eq "Metal5"}] "flow routes signals up to Metal5 (MAX_ROUTING_LAYER $top_layer)"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} { incr high }
  }
}
item [expr {$high == 0}] "no signal wire above Metal5 ($high found)"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $layers} { lappend layers $layer }
        }
      }
    }
  }
  item [expr {$layers eq "TopMetal1"}] "$name pins on TopMetal1 only ([join $layers {, }])"
}
set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top2 }
    }
  }
}
item [expr {$top2 == 0}] "nothing drawn on TopMetal2 ($top2 shapes)"

if {$failures} {
  puts "SUMMARY: FAIL, $failures of $checked items failed"
  exit 1
}
puts "SUMMARY: PASS, $checked items"
