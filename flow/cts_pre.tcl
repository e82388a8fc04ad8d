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

# Registers west of the dwell column off the tree
# The tree builder reaches them around the macros, late; they take a branch
# of their own after the tree is built (west_clock.tcl). The column is the
# macros in the west half of the core.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set ::west_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $middle} {
    set ::west_edge [expr {min($::west_edge, [[$inst getBBox] xMin])}]
  }
}
set ::west_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getBBox] xMax] > $::west_edge} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$block findBTerm core_clk] ni [$net getBTerms]} continue
    lappend ::west_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 918 "west clock: [llength $::west_clock_pins] register clock pins west of the dwell column taken off the tree"
