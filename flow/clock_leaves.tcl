# Registers on branch nets

# The tree builder can hang a register on a net that also drives tree
# buffers. Such a net spans the branch, and the register's clock pin takes
# the slew of the whole branch wire (328 ps at typical at
# u_dwell.dwell_full[1] in the first whole sign-off run, against 150 ps;
# 0.142 ns at slow on placement estimates, where a leaf pin reads about
# 0.04 ns). Each register on a branch net whose clock pin reads over
# 0.10 ns at slow gets a buffer of its own beside it. Clock gates stay where
# gate_clock.tcl lifted them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit 0.10
estimate_parasitics -placement
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^sg13g2_(buf|clkbuf|inv)} [$master getName]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *lgcp* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $slew_limit} {
      lappend moved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    }
  }
}
set index 0
foreach item $moved {
  lassign $item inst_name pin_name slew
  set box [[$block findInst $inst_name] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $inst_name/$pin_name] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name clock_leaf_$index
  [[[$block findInst $inst_name] findITerm $pin_name] getNet] setSigType CLOCK
  utl::info FLW 966 [format "clock leaves: %s/%s (%.3f ns at slow) moved off a branch net" $inst_name $pin_name $slew]
  incr index
}
utl::info FLW 967 "clock leaves: $index registers given a buffer of their own"
