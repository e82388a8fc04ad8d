# Clock routing layers and rule

# Branch nets of the clock trees (nets that drive only buffers, inverters
# and clock gates) route on Metal4 and Metal5: the global router keeps a
# clock net that drives registers or macros on the signal layers. On the
# lower layers the branch wires took the higher resistance of Metal2 and
# Metal3, and the channel branches arrived 0.06 to 0.17 ns later on the
# routed block than on the estimates that balanced them (run record
# Closure, second round).
set_routing_layers -clock Metal4-Metal5

# Branch nets also take double spacing on those layers, which halves their
# coupling to neighbouring signal wires. The width stays the layer's own,
# so its resistance in the estimates (clock_rc.tcl) holds.
proc ::clock_branch_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^sg13g2_(buf|clkbuf|inv|clkinv|lgcp|slgcp)} [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {$loads && !$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

proc ::clock_branch_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_branch] eq "NULL"} {
    create_ndr -name clock_branch -spacing {Metal4:Metal5 *2}
  }
  set rule [$block findNonDefaultRule clock_branch]
  set count 0
  foreach net [::clock_branch_nets] {
    $net setNonDefaultRule $rule
    incr count
  }
  utl::info FLW 980 "clock layers: $count branch nets on Metal4 and Metal5 with double spacing"
}
