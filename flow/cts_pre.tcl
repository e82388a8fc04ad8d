# SRAM clock pins off the register tree

# Disconnect every macro clock pin before the tree is built. The tree
# builder would otherwise balance the macros against the registers, and
# the SRAM branch gives them a designed advance instead (sram_clock.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 910 "SRAM clock: [llength $::sram_clock_pins] macro clock pins taken off the tree"

# Registers in the edge strips off the tree
# The strips lie between the west edge and the dwell column and between the
# map column and the east edge. The tree builder reaches them around the
# macros, late; they take branches of their own after the tree is built
# (strip_clock.tcl). A column is the macros in one half of the core.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $middle} {
    set west_edge [expr {min($west_edge, [$box xMin])}]
  } else {
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
}
set ::strip_clock_pins [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $west_edge} {
    set side west
  } elseif {[$box xMin] >= $east_edge} {
    set side east
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$block findBTerm core_clk] ni [$net getBTerms]} continue
    dict lappend ::strip_clock_pins $side [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
foreach side {west east} {
  utl::info FLW 918 "$side clock: [llength [dict get $::strip_clock_pins $side]] register clock pins in the strip taken off the tree"
}
