# Scan chain trace

set database $::env(SCAN_DATABASE)
set out $::env(SCAN_OUT)
set prefix $::env(SCAN_SPARE_PREFIX)
read_db $database
set block [ord::get_db_block]

# Classify masters by their signal pins
proc signal_pins {master direction} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# A buffer, inverter or delay cell: one input and one output
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

proc repeater_output {inst} {
  return [$inst findITerm [lindex [signal_pins [$inst getMaster] OUTPUT] 0]]
}

proc is_inverter {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

# Trace a clock pin back through repeaters and clock gates to a port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_repeater $driver]} {
      set iterm [$driver findITerm [lindex [signal_pins [$driver getMaster] INPUT] 0]]
    } else {
      return "logic:[$driver getName]"
    }
  }
  return "too deep"
}

# Find the scan inputs and scan ports that a net reaches through repeaters
proc scan_successors {net inverted} {
  set found {}
  set pending [list [list $net $inverted]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_repeater $inst]} {
        set next [[repeater_output $inst] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next [expr {$inverted ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $found
}

source [file join [file dirname [info script]] spare_use.tcl]

# Count the scan flip-flops and sort out the spares
set scan_flops {}
set spare_state [dict create]
set spare_pattern "^([string map {. \\.} $prefix]g\\d+)_dff_\\d+\$"
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set name [$inst getName]
  lappend scan_flops $name
  if {[string match "${prefix}*" $name]} {
    if {![regexp $spare_pattern $name -> group]} {
      error "scan trace: $name has the spare prefix but is no spare flip-flop of a group"
    }
    dict set spare_state $name [expr {[spare_flop_used $inst $group] ? "used" : "unused"}]
  }
}
set used_spares [llength [lsearch -all [dict values $spare_state] used]]
puts "scan trace: [llength $scan_flops] scan flip-flops in $database, [dict size $spare_state] of them spares ($used_spares used)"

# Follow each chain from its scan input
set chain_file [open $out/chains.tsv w]
puts $chain_file "chain\tlength\tinverted\tclocks\tend\tlast\terror"
set spare_chain [dict create]
set flop_file [open $out/flops.tsv w]
puts $flop_file "chain\tposition\tflop\tclock\tspare"
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} continue
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set inverted 0
  set clocks {}
  set end ""
  set last ""
  set error ""
  set visited {}
  while {$net ne "NULL"} {
    set successors [scan_successors $net $inverted]
    if {[llength $successors] != 1} {
      set error "net [$net getName] reaches [llength $successors] scan inputs or ports"
      break
    }
    lassign [lindex $successors 0] kind target inverted
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      set error "loop at $name"
      break
    }
    dict set visited $name 1
    incr length
    set clock [clock_port [$target findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set spare [expr {[dict exists $spare_state $name] ? [dict get $spare_state $name] : ""}]
    puts $flop_file "$index\t$length\t$name\t$clock\t$spare"
    if {$spare ne ""} {
      dict set spare_chain $name $index
    }
    set last $name
    set q [$target findITerm Q]
    set net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
    if {$net eq "NULL"} {
      set error "$name has no Q net"
    }
  }
  puts $chain_file "$index\t$length\t$inverted\t[join $clocks ,]\t$end\t$last\t$error"
  puts "scan trace: chain $index from $bterm, $length flip-flops on [join $clocks ,] to [expr {$end eq {} ? {nowhere} : $end}] $error"
}
close $chain_file
close $flop_file

# List the spare flip-flops with their state and chain
set spare_file [open $out/spares.tsv w]
puts $spare_file "flop\tstate\tchain"
dict for {name state} $spare_state {
  puts $spare_file "$name\t$state\t[expr {[dict exists $spare_chain $name] ? [dict get $spare_chain $name] : ""}]"
}
close $spare_file
puts "scan trace: wrote $out/spares.tsv"

# Find instances that share a net's name, which Verilog does not allow
set clash_file [open $out/name_clashes.txt w]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    puts $clash_file [$inst getName]
  }
}
close $clash_file

# Write the netlist for simulation
write_verilog $out/netlist.v
puts "scan trace: wrote $out/netlist.v"
