# Clock gate levels

# The tree builder hangs each clock gate on a leaf net, so the registers
# behind a gate arrive later than the rest by the gate and its own tree.
# Move each gate's clock pin up its branch, to the net whose arrival
# brings its registers nearest the clock's mean.
set block [ord::get_db_block]

# Return the register clock pins below a net, through buffers
proc ::gated_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[::gated_registers $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]} {
      lappend pins [string map [list "\\" ""] [$inst getName]]/CLK
    }
  }
  return $pins
}

# Return the net's arrival in ns at slow, at its driver's output
proc ::net_arrival {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [::clock_latency::pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock slow]
    }
  }
  return 0.0
}

estimate_parasitics -placement
set latencies [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      set name [string map [list "\\" ""] [get_full_name $pin]]
      dict set latencies $clock $name [expr {1e9 * [dict get $corners slow]}]
    }
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set registers [::gated_registers [[$inst findITerm GCLK] getNet]]

  # Find the gate's clock and how late its registers are
  set clock ""
  foreach candidate [dict keys $latencies] {
    if {[dict exists $latencies $candidate [lindex $registers 0]]} {
      set clock $candidate
    }
  }
  if {$clock eq "" || ![llength $registers]} continue
  set values [dict values [dict get $latencies $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set gated 0.0
  foreach pin $registers {
    set gated [expr {$gated + [dict get $latencies $clock $pin]}]
  }
  set late [expr {$gated / [llength $registers] - $mean}]
  if {$late < 0.1} continue

  # Walk up the branch to the net nearest the target arrival
  set arrival [::clock_latency::pin [$inst getName]/CLK $clock slow]
  set target [expr {$arrival - $late}]
  set best $leaf
  set best_error $late
  set net $leaf
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set error [expr {abs([::net_arrival $net $clock] - $target)}]
    if {$error < $best_error && $loads < 8} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq $leaf} continue

  # Move the clock pin and drop a leaf buffer left without loads
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
  utl::info FLW 915 [format "clock gate %s: %d registers %.3f ns late, moved to %s" \
    [$inst getName] [llength $registers] $late [$best getName]]
  if {![llength [$leaf getITerms]] || [llength [$leaf getITerms]] == 1} {
    foreach iterm [$leaf getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $leaf
  }
}
utl::info FLW 916 "clock gates: $moved moved up their branches"
