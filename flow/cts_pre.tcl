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
