# Clock arrival spread
#
# Reports how far the core_clk registers spread in arrival at slow and fast,
# and what the earliest and the latest 5% at slow have in common: branch,
# clock gates, leaf driver, cells and wire on the clock path, and the metal
# layers of that wire. It shows whether the spread comes from the tree's
# depth, its wire or a few shared drivers. Registers are flip-flops,
# including those behind clock gates. Macros and the gates themselves are
# left out, as in the register mean of the port budgets. It also reports the
# SRAM clock pins' advance on the register mean and the ctrl_clk registers'
# offset from the core_clk registers that exchange data with them.
#
# A database with a SPEF beside it (6_final.odb) is timed on that SPEF and
# its clock paths are measured on the routed wires: the length from driver
# to load along each net's route, by layer. A database without one
# (4_cts.odb) is timed on placement estimates, and a path's length there is
# the sum of the Manhattan distances from each driver to its load.
#   CLOCK_STAGE   database of the flow's results folder to read (default the
#                 tree stage's 4_cts.odb)
#   STAGE_RESULTS results folder to read it from (default the build folder's)

set ::report_name "clock spread"
source [file dirname [info script]]/clock_stage.tcl
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]

# Each register's branch is named by the buffer that drives its clock pin
source [file dirname [info script]]/clock_branch_table.tcl

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return the hops of a clock pin's path from the port, port first: each
# {driver load net}, where the driver is an instance or the port's bterm
proc clock_hops {iterm} {
  set hops {}
  for {set level 0} {$level < 64} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set hops [linsert $hops 0 [list [lindex $bterms 0] $iterm $net]]
      }
      break
    }
    set hops [linsert $hops 0 [list $driver $iterm $net]]
    set inst [$driver getInst]
    set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} break
  }
  return $hops
}

# Routed wire of a net as a graph of points: {x y layer} nodes, each edge
# {node length layer}. A via is an edge of length 0 on layer "via". A
# segment is split where another point of the net lies on it, because the
# router joins a branch to the middle of a segment without a junction.
proc wire_graph {net} {
  set wire [$net getWire]
  set edges [dict create]
  if {$wire eq "NULL"} {
    return $edges
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set junctions [dict create]
  set segments {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $junctions $junction] ? [dict get $junctions $junction] : ""}]
      if {$previous ne "" && [lindex $previous 2] ne $layer} {
        set previous [list {*}[lrange $previous 0 1] $layer]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      set node [list [lindex $point 0] [lindex $point 1] $layer]
      if {![dict exists $edges $node]} {
        dict set edges $node {}
      }
      if {$previous ne "" && $previous ne $node} {
        lappend segments [list $previous $node]
      }
      set previous $node
      dict set junctions [$decoder getJunctionId] $node
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
      if {$previous ne ""} {
        set node [list [lindex $previous 0] [lindex $previous 1] $layer]
        if {![dict exists $edges $node]} {
          dict set edges $node {}
        }
        dict lappend edges $previous [list $node 0 via]
        dict lappend edges $node [list $previous 0 via]
        set previous $node
        dict set junctions [$decoder getJunctionId] $node
      }
    }
  }
  $decoder -delete

  # Split each segment at the points that lie on it
  set by_row [dict create]
  foreach node [dict keys $edges] {
    lassign $node x y layer
    dict lappend by_row "$layer y $y" $x
    dict lappend by_row "$layer x $x" $y
  }
  foreach segment $segments {
    lassign $segment from to
    lassign $from x1 y1 layer
    lassign $to x2 y2
    if {$y1 == $y2} {
      set low [expr {min($x1, $x2)}]
      set high [expr {max($x1, $x2)}]
      set nodes {}
      foreach x [lsort -integer -unique [dict get $by_row "$layer y $y1"]] {
        if {$x >= $low && $x <= $high} {
          lappend nodes [list $x $y1 $layer]
        }
      }
    } elseif {$x1 == $x2} {
      set low [expr {min($y1, $y2)}]
      set high [expr {max($y1, $y2)}]
      set nodes {}
      foreach y [lsort -integer -unique [dict get $by_row "$layer x $x1"]] {
        if {$y >= $low && $y <= $high} {
          lappend nodes [list $x1 $y $layer]
        }
      }
    } else {
      set nodes [list $from $to]
    }
    for {set i 1} {$i < [llength $nodes]} {incr i} {
      set a [lindex $nodes [expr {$i - 1}]]
      set b [lindex $nodes $i]
      set length [manhattan $a $b]
      dict lappend edges $a [list $b $length $layer]
      dict lappend edges $b [list $a $length $layer]
    }
  }

  # Join the points that land on one pin: the router may pass through a
  # load's pin from one of its access points to another
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layers {}
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set inside {}
    foreach node [dict keys $edges] {
      lassign $node x y layer
      if {$layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend inside $node
      }
    }
    set inside [lsort -index 0 -integer [lsort -index 1 -integer $inside]]
    for {set i 1} {$i < [llength $inside]} {incr i} {
      set a [lindex $inside [expr {$i - 1}]]
      set b [lindex $inside $i]
      set length [manhattan $a $b]
      dict lappend edges $a [list $b $length [lindex $a 2]]
      dict lappend edges $b [list $a $length [lindex $b 2]]
    }
  }
  return $edges
}

# Return the graph's nodes inside a box, or else the one nearest its centre
proc nodes_at {edges box} {
  set found {}
  foreach node [dict keys $edges] {
    lassign $node x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend found $node
    }
  }
  if {[llength $found]} {
    return [list 1 $found]
  }
  set middle [centre $box]
  set best ""
  foreach node [dict keys $edges] {
    set distance [manhattan $node $middle]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return [list 0 [expr {$best eq "" ? {} : [list $best]}]]
}

# Routed length from a net's driver to one of its loads, by layer:
# {matched {layer dbu ...}}, where matched is 0 when a pin had to take the
# nearest point of the wire
set ::routes [dict create]
proc routed_hop {driver load net} {
  set key [$net getName]
  if {![dict exists $::routes $key]} {
    set edges [wire_graph $net]
    lassign [nodes_at $edges [$driver getBBox]] matched sources
    set distance [dict create]
    set previous [dict create]
    foreach node $sources {
      dict set distance $node 0
    }
    set queue $sources
    while {[llength $queue]} {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set here [dict get $distance $node]
      foreach edge [dict get $edges $node] {
        lassign $edge next length layer
        set there [expr {$here + $length}]
        if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
          dict set distance $next $there
          dict set previous $next [list $node $length $layer]
          lappend queue $next
        }
      }
    }
    dict set ::routes $key [list $edges $matched $distance $previous]
  }
  lassign [dict get $::routes $key] edges matched distance previous
  lassign [nodes_at $edges [$load getBBox]] load_matched targets
  set best ""
  foreach node $targets {
    if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < [dict get $distance $best])} {
      set best $node
    }
  }
  set layers [dict create]
  if {$best eq ""} {
    return [list 0 $layers]
  }
  set node $best
  while {[dict exists $previous $node]} {
    lassign [dict get $previous $node] node length layer
    if {$layer ne "via"} {
      dict incr layers $layer $length
    }
  }
  return [list [expr {$matched && $load_matched}] $layers]
}

# Measure every core_clk register at slow and fast
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set name [get_full_name $pin]
  set slow [::clock_latency::pin $name core_clk slow]
  if {$slow == 0.0} continue
  lappend registers [list $name $slow [::clock_latency::pin $name core_clk fast] $pin]
}
set count [llength $registers]
if {!$count} {
  puts "FAIL  clock spread: no core_clk register has an arrival"
  exit 1
}
set registers [lsort -real -index 1 $registers]

# Spread at each corner
puts [format "%-6s %9s %9s %9s %9s %9s" corner registers mean earliest latest spread]
foreach corner {slow fast} index {1 2} {
  set values [lmap register $registers {lindex $register $index}]
  set mean($corner) [expr {[tcl::mathop::+ {*}$values] / $count}]
  set earliest($corner) [tcl::mathfunc::min {*}$values]
  set latest($corner) [tcl::mathfunc::max {*}$values]
  puts [format "%-6s %9d %9.3f %9.3f %9.3f %9.3f" $corner $count $mean($corner) \
    $earliest($corner) $latest($corner) [expr {$latest($corner) - $earliest($corner)}]]
}
puts "clock spread: earliest at slow [lindex $registers 0 0], latest at slow [lindex $registers end 0]"

# Describe one register's clock path
set port_centre [centre [$port getBBox]]
set ::approximate 0
proc describe {register} {
  global dbu port_centre routed
  lassign $register name slow fast pin
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set hops [clock_hops $iterm]
  set gates {}
  set masters [dict create]
  set estimate 0
  set length 0
  set layers [dict create]
  foreach hop $hops {
    lassign $hop driver load net
    set load_centre [centre [[$load getInst] getBBox]]
    if {[string match *dbBTerm* $driver]} {
      set driver_centre $port_centre
    } else {
      set cell [$driver getInst]
      set driver_centre [centre [$cell getBBox]]
      set master [string map {sg13g2_ {}} [[$cell getMaster] getName]]
      dict incr masters $master
      if {[string match *lgcp* $master]} {
        lappend gates [$cell getName]
      }
    }
    set estimate [expr {$estimate + [manhattan $driver_centre $load_centre]}]
    if {$routed} {
      lassign [routed_hop $driver $load $net] matched by_layer
      if {!$matched} {
        incr ::approximate
      }
      dict for {layer value} $by_layer {
        dict incr layers $layer $value
        incr length $value
      }
    }
  }
  if {!$routed} {
    set length $estimate
  }
  set register_centre [centre [$inst getBBox]]
  set leaf [[lindex $hops end 0] getInst]
  set leaf_distance [manhattan $register_centre [centre [$leaf getBBox]]]
  set reach [manhattan $port_centre $register_centre]
  set summary [join [lmap {master number} [lsort -stride 2 -index 0 -dictionary -decreasing $masters] {string cat $master " x" $number}]]
  return [dict create name $name slow $slow fast $fast branch [::branch_of $pin] gates $gates \
    leaf [$leaf getName] leaf_master [string map {sg13g2_ {}} [[$leaf getMaster] getName]] \
    leaf_distance [expr {double($leaf_distance) / $dbu}] \
    cells [tcl::mathop::+ {*}[dict values $masters]] masters $summary length [expr {double($length) / $dbu}] \
    detour [expr {$reach ? double($length) / $reach : 0.0}] layers $layers]
}

proc short_layer {layer} {
  return [string map {TopMetal TM Metal M} $layer]
}

proc mean_of {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# Return the most frequent keys of a count dict, as "key (count)"
proc most_frequent {counts number} {
  set ranked [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 [expr {2 * $number - 1}]]
  return [join [lmap {key value} $ranked {string cat $key " (" $value ")"}] ", "]
}

# Earliest and latest 5% at slow
set size [expr {int(ceil(0.05 * $count))}]
set groups [list earliest [lrange $registers 0 [expr {$size - 1}]] latest [lreverse [lrange $registers end-[expr {$size - 1}] end]]]
foreach {group members} $groups {
  puts ""
  puts [format "clock spread: %s 5%% at slow, %d registers" $group $size]
  puts [format "%7s %7s %7s %7s %-15s %5s %6s %7s %8s %6s %-14s %-30s %-44s %s" \
    slow fast "slow d" "fast d" branch gates cells "leaf um" "wire um" detour layers "path cells" "leaf driver" register]
  set rows {}
  foreach register $members {
    set row [describe $register]
    lappend rows $row
    set layer_names [lsort [lmap layer [dict keys [dict get $row layers]] {short_layer $layer}]]
    puts [format "%7.3f %7.3f %+7.3f %+7.3f %-15s %5d %6d %7.1f %8.1f %6.2f %-14s %-30s %-44s %s" \
      [dict get $row slow] [dict get $row fast] [expr {[dict get $row slow] - $mean(slow)}] \
      [expr {[dict get $row fast] - $mean(fast)}] [dict get $row branch] [llength [dict get $row gates]] \
      [dict get $row cells] [dict get $row leaf_distance] [dict get $row length] [dict get $row detour] \
      [expr {$routed ? [join $layer_names ,] : "unrouted"}] [dict get $row masters] \
      "[dict get $row leaf] [dict get $row leaf_master]" [dict get $row name]]
  }

  # Summary of the group
  set gate_levels [dict create]
  set branches [dict create]
  set leaves [dict create]
  set gates [dict create]
  set layers [dict create]
  foreach row $rows {
    dict incr gate_levels [llength [dict get $row gates]]
    dict incr branches [dict get $row branch]
    dict incr leaves "[dict get $row leaf] [dict get $row leaf_master]"
    foreach gate [dict get $row gates] {
      dict incr gates $gate
    }
    dict for {layer value} [dict get $row layers] {
      dict incr layers $layer $value
    }
  }
  set slow_values [lmap row $rows {dict get $row slow}]
  set fast_values [lmap row $rows {dict get $row fast}]
  set cells [mean_of [lmap row $rows {dict get $row cells}]]
  set leaf_distance [mean_of [lmap row $rows {dict get $row leaf_distance}]]
  set length [mean_of [lmap row $rows {dict get $row length}]]
  set detour [mean_of [lmap row $rows {dict get $row detour}]]
  puts [format "%s: slow %.3f to %.3f ns (%+.3f to %+.3f against the mean), fast %.3f to %.3f ns (%+.3f to %+.3f)" \
    $group [tcl::mathfunc::min {*}$slow_values] [tcl::mathfunc::max {*}$slow_values] \
    [expr {[tcl::mathfunc::min {*}$slow_values] - $mean(slow)}] [expr {[tcl::mathfunc::max {*}$slow_values] - $mean(slow)}] \
    [tcl::mathfunc::min {*}$fast_values] [tcl::mathfunc::max {*}$fast_values] \
    [expr {[tcl::mathfunc::min {*}$fast_values] - $mean(fast)}] [expr {[tcl::mathfunc::max {*}$fast_values] - $mean(fast)}]]
  puts "$group: gate levels [join [lmap level [lsort -integer [dict keys $gate_levels]] {string cat $level ": " [dict get $gate_levels $level]}] {, }]"
  puts "$group: branches [most_frequent $branches 10]"
  puts [format "%s: mean %.2f cells on the path, leaf driver %.1f um away, path %.0f um %s, detour %.2f" \
    $group $cells $leaf_distance $length [expr {$routed ? "of routed wire" : "of driver-to-load distance"}] $detour]
  if {$routed} {
    set total [tcl::mathop::+ 0 {*}[dict values $layers]]
    puts "$group: layers [join [lmap layer [lsort [dict keys $layers]] {format {%s %.1f%%} [short_layer $layer] [expr {100.0 * [dict get $layers $layer] / max($total, 1)}]}] {, }]"
  } else {
    puts "$group: layers unrouted"
  }
  puts "$group: most frequent leaf drivers [most_frequent $leaves 5]"
  puts "$group: clock gates [expr {[dict size $gates] ? [most_frequent $gates 5] : "none"}]"
  set top_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 1]
  set top_branch [lindex [lsort -integer -decreasing -stride 2 -index 1 $branches] 0]
  puts [format "%s verdict: %d registers %+.3f to %+.3f ns against the slow mean, %d behind a clock gate, %d on %s, %d leaf drivers (largest %d registers), %.2f cells, leaf %.1f um, path %.0f um, detour %.2f" \
    $group $size [expr {[tcl::mathfunc::min {*}$slow_values] - $mean(slow)}] [expr {[tcl::mathfunc::max {*}$slow_values] - $mean(slow)}] \
    [expr {$size - ([dict exists $gate_levels 0] ? [dict get $gate_levels 0] : 0)}] \
    [dict get $branches $top_branch] $top_branch [dict size $leaves] $top_leaf $cells $leaf_distance $length $detour]
}
if {$routed && $::approximate} {
  puts "clock spread: $::approximate hops had a pin outside the routed wire and took its nearest point"
}

# SRAM clock pins against the register mean
puts ""
puts [format "%-48s %9s %9s %9s %9s" "SRAM clock pin" slow fast "slow adv" "fast adv"]
set advances [dict create slow {} fast {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_(BIST_)?CLK$} $pin_name]} continue
    set name [$inst getName]/$pin_name
    if {[$iterm getNet] eq "NULL"} {
      puts [format "%-48s %s" $name "not connected"]
      continue
    }
    set line [format "%-48s" $name]
    set times {}
    foreach corner {slow fast} {
      lappend times [::clock_latency::pin $name core_clk $corner]
    }
    foreach corner {slow fast} time $times {
      append line [format " %9.3f" $time]
    }
    foreach corner {slow fast} time $times {
      set advance [expr {$mean($corner) - $time}]
      dict lappend advances $corner $advance
      append line [format " %9.4f" $advance]
    }
    puts $line
  }
}
foreach corner {slow fast} {
  set values [dict get $advances $corner]
  if {![llength $values]} {
    puts "FAIL  clock spread: no SRAM clock pin found"
    exit 1
  }
  puts [format "SRAM clock advance at %s: %.4f to %.4f ns over %d pins" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Control clock against the core_clk registers that exchange data with it
set crossing [::clock_latency::crossing_registers core_clk ctrl_clk]
foreach corner {slow fast} {
  set core [::clock_latency::register_mean core_clk $corner $crossing]
  set control [::clock_latency::register_mean ctrl_clk $corner]
  puts [format "ctrl_clk offset at %s: %+.3f ns (ctrl_clk registers %.3f ns, %d crossing core_clk registers %.3f ns)" \
    $corner [expr {$control - $core}] $control [dict size $crossing] $core]
}
