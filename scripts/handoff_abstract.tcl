# Abstract of the block

source scripts/handoff_setup.tcl
require_file $database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "handoff abstract: $database"

proc fail {text} {
  puts "handoff abstract: FAIL, $text"
  exit 1
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc by_position {a b} {
  foreach index {1 0 3 2} {
    set order [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$order} {
      return [expr {$order < 0 ? -1 : 1}]
    }
  }
  return 0
}

# Cut one rectangle out of a list of rectangles
proc subtract {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set result {}
  foreach box $boxes {
    if {![overlaps $box $cut]} {
      lappend result $box
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$y1 < $cy1} { lappend result [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend result [list $x1 $cy2 $x2 $y2] }
    set low [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$x1 < $cx1} { lappend result [list $x1 $low $cx1 $high] }
    if {$cx2 < $x2} { lappend result [list $cx2 $low $x2 $high] }
  }
  return $result
}

# Find the keep-out by its routing obstructions
set keepout ""
set free_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout ne "" && $coordinates ne $keepout} {
    fail "routing obstructions in more than one place"
  }
  set keepout $coordinates
  lappend free_layers [[$box getTechLayer] getName]
}
if {$keepout eq ""} {
  fail "no keep-out obstruction in the database"
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout && ![$blockage isSoft]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "the keep-out has no hard placement blockage"
}

# Take the routing layers up to the supply straps, with the cuts between
# A cut layer is free in the keep-out only between two free metal layers.
set layers {}
set below ""
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    lappend layers $layer
    if {[$layer getName] eq "TopMetal1"} break
  } elseif {$type eq "CUT" && $below ne ""} {
    lappend layers $layer
  }
  if {$type eq "ROUTING"} {
    set below $layer
  }
}
foreach layer $layers {
  if {[$layer getType] ne "CUT"} continue
  set lower [[$layer getLowerLayer] getName]
  set upper [[$layer getUpperLayer] getName]
  if {$lower in $free_layers && $upper in $free_layers} {
    lappend free_layers [$layer getName]
  }
}
puts "handoff abstract: keep-out [lmap value $keepout {expr {$value / double($dbu)}}] um, free on [join $free_layers {, }]"

# Check that no cell and no supply shape of the block lies in the keep-out
# Signal routing is held out of it by the routing obstructions.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
    fail "cell [$inst getName] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      if {![overlaps $box $keepout]} continue
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set bottom [$via getBottomLayer]
        set names [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$wire getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $free_layers} {
          fail "[$net getName] has a $name shape in the keep-out"
        }
      }
    }
  }
}

# Read the antenna areas of every library pin
# The Tcl interface of odb cannot return a terminal's antenna areas, so odb
# writes each library of the database as LEF and the areas are read back.
# A library pin with figures on several layers counts with the largest. Their
# sum could overstate the area, and a smaller area makes the chip's check
# stricter.
file mkdir $views/work
set pin_antenna [dict create]
foreach lib [[ord::get_db] getLibs] {
  set written $views/work/[$lib getName].lef
  odb::write_macro_lef $lib $written
  set handle [open $written]
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      continue
    }
    if {[regexp {^\s+PIN (\S+)} $line -> term]} {
      continue
    }
    if {![regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
      continue
    }
    set key [list $master $term $kind]
    if {![dict exists $pin_antenna $key] || [dict get $pin_antenna $key] < $area} {
      dict set pin_antenna $key $area
    }
  }
  close $handle
}

# Add up the gate and diffusion areas on each port's net
# The diffusion comes from the drivers and from the diodes beside the inputs.
proc net_antenna {net kind} {
  set total 0.0
  foreach iterm [$net getITerms] {
    set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
    if {[dict exists $::pin_antenna $key]} {
      set total [expr {$total + [dict get $::pin_antenna $key]}]
    }
  }
  return $total
}

# Add up the metal of each port's net on every layer
# Each segment and via enclosure counts whole, and all of the net's metal on
# a layer counts even where it reaches the pin only through a higher layer.
# The figure therefore errs high, which is the safe side for the chip's check.
proc net_metal {net} {
  set areas [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict incr areas [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          dict incr areas [$layer getName] [expr {[$box getDX] * [$box getDY]}]
        }
      }
    }
  }
  return $areas
}

# Collect the pins
set pins {}
set pin_shapes [dict create]
set gate_ports 0
set diff_ports 0
set metal_ports 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $coordinates]
      dict lappend pin_shapes $layer $coordinates
    }
  }
  if {![llength $shapes]} {
    fail "port [$bterm getName] has no pin shape"
  }
  set net [$bterm getNet]
  set gate 0.0
  set diff 0.0
  set metal {}
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set gate [net_antenna $net GATE]
    set diff [net_antenna $net DIFF]
    set metal [net_metal $net]
  }
  incr gate_ports [expr {$gate > 0}]
  incr diff_ports [expr {$diff > 0}]
  incr metal_ports [expr {[dict size $metal] > 0}]
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [$net getSigType] $shapes $gate $diff $metal]
}
puts "handoff abstract: gate area on $gate_ports ports, diffusion area on $diff_ports ports, metal area on $metal_ports ports"

# Obstruct every layer except the keep-out on its free layers
# Each pin keeps a clearance of its layer's spacing, so that the chip's
# router can reach it.
set obstructions {}
foreach layer $layers {
  set name [$layer getName]
  set boxes [list $die_box]
  if {$name in $free_layers} {
    set boxes [subtract $boxes $keepout]
  }
  if {[$layer getType] eq "ROUTING" && [dict exists $pin_shapes $name]} {
    set spacing [$layer getSpacing]
    foreach pin [dict get $pin_shapes $name] {
      lassign $pin x1 y1 x2 y2
      set boxes [subtract $boxes [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]]
    }
  }
  lappend obstructions $name $boxes
}

# Describe the footprint without the keep-out
# The chip may place its monitor there, so the overlap outline leaves it out.
set footprint [subtract [list $die_box] $keepout]

# Write the abstract
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
proc rect {box} {
  join [lmap value $box {um $value}] " "
}
set abstract $views/dbs.lef
set handle [open $abstract w]
puts $handle "# Generated by scripts/handoff_abstract.tcl from the final database of dbs (6_final.odb)."
puts $handle "# Do not edit: run make views."
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle ""
puts $handle "MACRO dbs"
puts $handle "  CLASS BLOCK ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  FOREIGN dbs 0 0 ;"
puts $handle "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach pin $pins {
  lassign $pin name direction type net_type shapes gate diff metal
  set use [dict get {SIGNAL SIGNAL POWER POWER GROUND GROUND CLOCK CLOCK} $type]
  if {$net_type eq "CLOCK"} {
    set use CLOCK
  }
  puts $handle "  PIN $name"
  puts $handle "    DIRECTION $direction ;"
  puts $handle "    USE $use ;"
  foreach layer $layers {
    set layer_name [$layer getName]
    if {[dict exists $metal $layer_name]} {
      puts $handle "    ANTENNAPARTIALMETALAREA [format %.4f [expr {[dict get $metal $layer_name] / double($dbu * $dbu)}]] LAYER $layer_name ;"
    }
  }
  if {$diff > 0} {
    puts $handle "    ANTENNADIFFAREA [format %.4f $diff] ;"
  }
  if {$gate > 0} {
    puts $handle "    ANTENNAGATEAREA [format %.4f $gate] ;"
  }
  puts $handle "    PORT"
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    puts $handle "      LAYER $layer ;"
    foreach box [lsort -command by_position [lmap shape [lsearch -all -inline -index 0 $shapes $layer] {lindex $shape 1}]] {
      puts $handle "        RECT [rect $box] ;"
    }
  }
  puts $handle "    END"
  puts $handle "  END $name"
}
puts $handle "  OBS"
puts $handle "    LAYER OVERLAP ;"
foreach box $footprint {
  puts $handle "      RECT [rect $box] ;"
}
foreach {name boxes} $obstructions {
  puts $handle "    LAYER $name ;"
  foreach box [lsort -command by_position $boxes] {
    puts $handle "      RECT [rect $box] ;"
  }
}
puts $handle "  END"
puts $handle "END dbs"
puts $handle ""
puts $handle "END LIBRARY"
close $handle
set counts [lmap {name boxes} $obstructions {format "%s %d" $name [llength $boxes]}]
puts "handoff abstract: [llength $pins] pins, obstruction rectangles [join $counts {, }]"
puts "handoff abstract: wrote $abstract"
