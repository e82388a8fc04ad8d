# Scan chain stitching

source [file join [file dirname [info script]] scan_cells.tcl]

set ::scan_chains 16
set block [ord::get_db_block]

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match *lgcp* $cell]} {
      return [clock_port [$inst findITerm CLK]]
    }
    if {[regexp {^sg13g2_(buf|inv|clkbuf)} $cell]} {
      return [clock_port [$inst findITerm A]]
    }
  }
  return ""
}

# Follow a port through its port buffer, if it has one
proc port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip of flops in 20 um bands, alternating direction
proc snake {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr {20 * $dbu}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split a domain's flops into west-to-east strips, one per chain
proc strips {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [snake [lrange $sorted $first $last]]
  }
  return $chains
}

# Sort scan flops by clock domain
set domains [dict create core_clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $::scan_twin] [[$inst getMaster] getName]] < 0} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', not from a clock port"
  }
  dict lappend domains $port $inst
}
set core_count [llength [dict get $domains core_clk]]
set ctrl_count [llength [dict get $domains ctrl_clk]]
set total [expr {$core_count + $ctrl_count}]

# Share the chains in proportion, at least one for each domain
set ctrl_chains [expr {max(1, round(double($::scan_chains) * $ctrl_count / $total))}]
set core_chains [expr {$::scan_chains - $ctrl_chains}]
set chains [concat [strips [dict get $domains core_clk] $core_chains] [strips [dict get $domains ctrl_clk] $ctrl_chains]]

# Stitch each chain from scan_in to scan_out
# A chain ends at whichever of its two ends lies nearer its scan_out port,
# so that the last flip-flop's output reaches the port on a short wire: in
# func a reset clears that flip-flop, and the port is timed through the
# clear (scripts/reset_clears.tcl).
proc port_distance {inst port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  lassign [centre $inst] x y
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}
set index 0
foreach chain $chains {
  if {[port_distance [lindex $chain 0] scan_out\[$index\]] < [port_distance [lindex $chain end] scan_out\[$index\]]} {
    set chain [lreverse $chain]
  }
  # Never end on a reset synchronizer's first stage
  if {[string match *stage1_q* [[lindex $chain end] getName]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }

  set previous [port_net scan_in\[$index\]]
  set link 0
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] scan_chain_${index}_$link]
    incr link
  }

  # Move the port off its tie cell onto the last flop
  set port [$block findBTerm scan_out\[$index\]]
  set tied [$port getNet]
  set sink $port
  while {$tied ne "NULL"} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set sink [[$driver getInst] findITerm A]
    set tied [$sink getNet]
  }
  if {$tied ne "NULL"} {
    $sink disconnect
  }
  if {$sink eq $port} {
    # A port tied low in the RTL gets no port buffer at placement, so the
    # chain end gets one here, beside the port.
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_${index}_port]
    $port connect $port_net
    [$buffer findITerm X] connect $port_net
    set sink [$buffer findITerm A]
  }
  $sink connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }

  set clock [clock_port [[lindex $chain 0] findITerm CLK]]
  puts "scan: chain $index has [llength $chain] flip-flops on $clock"
  incr index
}
puts "scan: $core_count core_clk and $ctrl_count ctrl_clk flip-flops in $core_chains and $ctrl_chains chains"
