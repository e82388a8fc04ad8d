# Metal-only ECO route

# Source this in a session that has read the base's 6_final.odb, then call
# ::eco_route_start, the edits (::eco_route_connect, ::eco_route_disconnect,
# ::eco_route_new_net), ::eco_route_nets and ::eco_route_verify.
#
# The router, given a routed database read back from disk, repairs every
# marker that its own checker finds and so moves nets that the change never
# touched (on the base, two nets whose Metal4 jogs stand closer to clock
# branch wires than the branches' non-default rule allows). It routes only
# nets that have guides, so each untouched net is held by taking off its
# guides and its non-default rule during the route. The router still writes
# back every net with a non-default rule, in the same shapes but encoded
# again, so each held net keeps a copy of its wire, which goes back where
# the shapes are unchanged.

# Wire decoder opcodes by name
foreach name {END_DECODE PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  set ::eco_route_opcode([set ::odb::dbWireDecoder_$name]) $name
}

# ECO route settings
set ::eco_route_threads 4
set ::eco_route_layers Metal2-Metal3
set ::eco_route_touched {}

# Shapes of a net's wire, sorted: wires with their width and end points,
# vias at their points, and patches
proc ::eco_route_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }

  # Take the patch offsets from the raw encoding: the decoder returns them
  # only through reference arguments, which Tcl cannot pass
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }

  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last ""
  set patch 0
  while {1} {
    set opcode $::eco_route_opcode([$decoder next])
    switch $opcode {
      END_DECODE {
        break
      }
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last ""
        if {$opcode eq "JUNCTION"} {
          set last [list {*}[$decoder getPoint] ""]
        }
      }
      RULE {
        set width [[$decoder getRule] getWidth]
      }
      POINT - POINT_EXT {
        if {$opcode eq "POINT"} {
          set point [list {*}[$decoder getPoint] ""]
        } else {
          set point [$decoder getPoint_ext]
        }
        if {$last ne ""} {
          lappend shapes [list wire [$layer getName] $width {*}[lsort [list $last $point]]]
        }
        set last $point
      }
      VIA - TECH_VIA {
        if {$opcode eq "VIA"} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lappend shapes [list via [$via getName] {*}[lrange $last 0 1]]
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
      }
      RECT {
        lassign $last x y
        lassign [lindex $patches $patch] x1 y1 x2 y2
        incr patch
        lappend shapes [list rect [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return [lsort $shapes]
}

# Grid lines as patterns of origin, count and step
proc ::eco_route_grid_patterns {lines} {
  set patterns {}
  set origin [lindex $lines 0]
  set count 1
  set step 0
  foreach line [lrange $lines 1 end] {
    set next [expr {$line - $origin - ($count - 1) * $step}]
    if {$count == 1} {
      set step $next
      incr count
    } elseif {$next == $step} {
      incr count
    } else {
      lappend patterns [list $origin $count $step]
      set origin $line
      set count 1
      set step 0
    }
  }
  lappend patterns [list $origin $count $step]
  return $patterns
}

# Start the ECO: record the wiring of every net and open an incremental
# global route, which records every net changed from here on
proc ::eco_route_start {} {
  set_thread_count $::eco_route_threads
  set block [ord::get_db_block]

  # Record the wiring of the start
  set ::eco_route_touched {}
  set ::eco_route_start_shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_route_start_shapes [$net getName] [::eco_route_shapes $net]
  }
  utl::info FLW 981 "eco route: wiring of [dict size $::eco_route_start_shapes] nets recorded"

  # Record the layer range and the gcell grid, which the global router sets
  # anew for the ECO's layers
  set ::eco_route_start_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
    [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  set grid [$block getGCellGrid]
  set ::eco_route_start_grid [list [::eco_route_grid_patterns [$grid getGridX]] [::eco_route_grid_patterns [$grid getGridY]]]

  # Use the global-route resources of the base flow (grt_pre.tcl), with the
  # ECO's nets on the lower signal layers
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
  set_routing_layers -signal $::eco_route_layers -clock $::eco_route_layers
  global_route -start_incremental
}

# Note a net as touched by the change
proc ::eco_route_touch {net} {
  if {$net ne "NULL" && [$net getName] ni $::eco_route_touched} {
    lappend ::eco_route_touched [$net getName]
  }
}

# Disconnect a pin from its net
proc ::eco_route_disconnect {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco route: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco route: no pin $pin_name on $inst_name"
  }
  ::eco_route_touch [$iterm getNet]
  $iterm disconnect
  return $iterm
}

# Connect a pin to a net, away from the net that it is on
proc ::eco_route_connect {inst_name pin_name net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "eco route: no net $net_name"
  }
  set iterm [::eco_route_disconnect $inst_name $pin_name]
  $iterm connect $net
  ::eco_route_touch $net
}

# Make a new net
proc ::eco_route_new_net {net_name {type SIGNAL}} {
  set block [ord::get_db_block]
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco route: net $net_name exists"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType $type
  ::eco_route_touch $net
  return $net
}

# Raw encoding of a wire
proc ::eco_route_encoding {wire} {
  set encoding {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend encoding [$wire getOpcode $index] [$wire getData $index]
  }
  return $encoding
}

# Hold a routed net: keep a copy of its wire, and take off its guides and
# its non-default rule
proc ::eco_route_hold {net} {
  set copy [odb::dbWire_create [ord::get_db_block]]
  $copy append [$net getWire]
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  return [list $copy $rule $guides]
}

# Put a held net's rule and guides back, and its own wire where the router
# wrote back the same shapes
proc ::eco_route_release {net hold} {
  lassign $hold copy rule guides
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper term
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $term
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [::eco_route_encoding $wire] eq [::eco_route_encoding $copy]} {
    odb::dbWire_destroy $copy
    return 0
  }
  if {$wire eq "NULL" || [::eco_route_shapes $net] ne [dict get $::eco_route_start_shapes [$net getName]]} {
    odb::dbWire_destroy $copy
    return 0
  }
  odb::dbWire_destroy $wire
  $copy attach $net
  return 1
}

# Route the touched nets, with every other net held. Antennas are checked
# and not repaired: repair_antennas adds diodes, which a metal-only change
# can't.
proc ::eco_route_nets {{drc_report ""}} {
  set block [ord::get_db_block]
  set start [clock seconds]

  # Route the touched nets globally
  foreach name $::eco_route_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 982 "eco route: [llength $::eco_route_touched] touched nets: [join $::eco_route_touched { }]"

  # Hold every other routed net
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $::eco_route_touched} continue
    dict set held [$net getName] [::eco_route_hold $net]
  }
  utl::info FLW 983 "eco route: [dict size $held] nets held without guides"

  # Skip pin access (five minutes on four threads) unless a touched pin
  # has no access point from the base's route, as a spare cell's output
  set route_args [list -verbose 1]
  set missing 0
  foreach name $::eco_route_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![llength [$iterm getPrefAccessPoints]]} {
        incr missing
      }
    }
  }
  if {$missing} {
    utl::info FLW 984 "eco route: $missing touched pins without an access point"
  } else {
    lappend route_args -no_pin_access
  }
  if {$drc_report ne ""} {
    lappend route_args -output_drc $drc_report
  }
  foreach {variable option} {DETAILED_ROUTE_END_ITERATION -droute_end_iter VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $option $::env($variable)
    }
  }

  # Route in detail, then put the held nets, the layer range and the gcell
  # grid back, also when the router stops
  set failed [catch {
    detailed_route {*}$route_args
    set violations [drt::detailed_route_num_drvs]
  } message options]

  # Destroying a held net's copy warns that the wire has no net (ODB-0062)
  suppress_message ODB 62
  set copies 0
  dict for {name hold} $held {
    incr copies [::eco_route_release [$block findNet $name] $hold]
  }
  unsuppress_message ODB 62
  utl::info FLW 985 "eco route: $copies untouched nets written back in their own encoding"
  lassign $::eco_route_start_layers bottom top clock_bottom clock_top
  $block setMinRoutingLayer $bottom
  $block setMaxRoutingLayer $top
  $block setMinLayerForClock $clock_bottom
  $block setMaxLayerForClock $clock_top
  set grid [$block getGCellGrid]
  $grid resetGrid
  lassign $::eco_route_start_grid patterns_x patterns_y
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
  if {$failed} {
    return -options $options $message
  }
  utl::info FLW 986 "eco route: touched nets routed in [expr {[clock seconds] - $start}] s, $violations router violations"

  # Check antennas
  set antennas [check_antennas]
  utl::info FLW 987 "eco route: $antennas antenna violations"
  return [list $violations $antennas]
}

# Compare every untouched net's wiring with the start, and report the
# touched nets routed again and their layers
proc ::eco_route_verify {} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name shapes} $::eco_route_start_shapes {
    if {$name in $::eco_route_touched} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [::eco_route_shapes $net] ne $shapes} {
      lappend changed $name
    }
  }
  set rerouted {}
  set layers [dict create]
  foreach name $::eco_route_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set shapes [::eco_route_shapes $net]
    set before {}
    if {[dict exists $::eco_route_start_shapes $name]} {
      set before [dict get $::eco_route_start_shapes $name]
    }
    if {$shapes ne $before} {
      lappend rerouted $name
    }
    foreach shape $shapes {
      if {[lindex $shape 0] ne "via"} {
        dict incr layers [lindex $shape 1]
      }
    }
  }
  utl::info FLW 988 "eco route: [llength $rerouted] nets routed again, on [join [lsort [dict keys $layers]] { }]: [join $rerouted { }]"
  if {[llength $changed]} {
    utl::error FLW 989 "eco route: [llength $changed] untouched nets changed: [join [lrange $changed 0 19] { }]"
  }
  utl::info FLW 990 "eco route: every untouched net has its start wiring"
}

# Another round on the same start: the nets named join the touched nets, and
# every touched net is made new for the incremental global route by taking
# one of its pins off and on again, so that all of them get guides and are
# routed again, with every other net held as before
proc ::eco_route_again {names} {
  set block [ord::get_db_block]
  set_routing_layers -signal $::eco_route_layers -clock $::eco_route_layers
  global_route -start_incremental
  foreach name [lsort -unique [concat $::eco_route_touched $names]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set inst_keep [$inst isDoNotTouch]
      set net_keep [$net isDoNotTouch]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch $net_keep
      $inst setDoNotTouch $inst_keep
    }
    ::eco_route_touch $net
  }
  utl::info FLW 991 "eco route: another round with [llength $names] more nets: [join $names { }]"
}

# Untouched nets named in a router violation report
proc ::eco_route_report_nets {report} {
  set nets {}
  if {![file exists $report]} { return $nets }
  foreach name [regexp -all -inline {net:(\S+)} [read [open $report]]] {
    if {[string match "net:*" $name]} continue
    if {$name ni $::eco_route_touched && $name ni $nets} { lappend nets $name }
  }
  return $nets
}
