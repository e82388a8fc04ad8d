# Reset clears: the netlist walk that the reset check and the flow share
#
# From a reset synchronizer's last stage, the registers whose clear or preset
# pin its net reaches through logic alone; from their outputs, the endpoints
# that the clears reach and that the same reset does not clear.

# Clear and preset pins of the library's registers
set ::async_pins {RESET_B SET_B}

# The last stage of a synchronizer: the second flip-flop under its instance
proc reset_launch {block prefix} {
  set launch {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.stage2*" [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend launch $inst
    }
  }
  return $launch
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}
proc signal_iterm {iterm} {
  return [expr {[$iterm getSigType] in {SIGNAL CLOCK RESET}}]
}

# Registers whose clear or preset pin the net reaches through logic alone,
# and the other sequential or port endpoints that it reaches on the way
proc reset_fanout {start_net} {
  set cleared [dict create]
  set direct [dict create]
  set pending [list $start_net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set direct [$bterm getName] port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![signal_iterm $iterm]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_sequential $master]} {
        if {$pin in $::async_pins} {
          dict set cleared [$inst getName] $inst
        } else {
          dict set direct "[$inst getName]/$pin" [inst_class $inst]
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [list $cleared $direct]
}

# Endpoints that the cleared registers' outputs reach through logic, less the
# registers that the same reset clears
proc clear_cone {cleared} {
  set endpoints [dict create]
  set pending {}
  dict for {name inst} $cleared {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set endpoints [$bterm getName] port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![signal_iterm $iterm]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_sequential $master]} {
        if {![dict exists $cleared [$inst getName]]} {
          dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" [inst_class $inst]
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $endpoints
}

proc inst_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master findMTerm CLK] eq "NULL"} {
    return latch
  }
  return register
}

# Registers that the reset clears, and the endpoints {name class} that it
# reaches through their clears, or directly, and does not clear
proc reset_paths {start_net} {
  lassign [reset_fanout $start_net] cleared direct
  set endpoints [clear_cone $cleared]
  dict for {name kind} $direct {
    set inst_name [lindex [split $name /] 0]
    if {$kind eq "port" || ![dict exists $cleared $inst_name]} {
      dict set endpoints $name $kind
    }
  }
  return [list $cleared $endpoints]
}
