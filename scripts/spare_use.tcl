# Whether a spare cell is used (scripts/check_floorplan.tcl,
# scripts/spares_report.tcl, scripts/scan_trace.tcl)
#
# A spare flip-flop is used when a functional pin leaves its group's tie
# nets or its Q reaches more than the scan path: a scan hookup alone does not
# use it.

# A net is one of the group's tie nets by its name
proc spare_tie_net {net group} {
  return [regexp "^${group}_(lo|hi)_\\d+\$" [$net getName]]
}

# Loads that only carry the scan path: scan inputs, scan outputs, and
# buffers, delay cells and inverters that lead only to them
proc spare_scan_only {net depth} {
  if {$depth > 20} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match {scan_out\[*} [$bterm getName]]} { return 0 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} { return 0 }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![spare_scan_only [$out getNet] [expr {$depth + 1}]]} { return 0 }
    }
  }
  return 1
}

proc spare_flop_used {inst group} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {![spare_scan_only $net 0]} { return 1 }
    } elseif {[[$iterm getMTerm] getName] ni {SCD SCE} && ![spare_tie_net $net $group]} {
      return 1
    }
  }
  return 0
}
