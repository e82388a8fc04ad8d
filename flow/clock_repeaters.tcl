# Clock repeaters

# Macros stop the tree builder from placing buffers over them, so a few
# tree nets cross a macro column in one wire of 1,000 um and more, which
# makes their registers up to 0.8 ns late. Split every tree net whose
# loads lie more than 300 um from the driver with a repeater halfway to
# them, until none is left. The placer legalizes the repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {300 * $dbu}]
set added 0
for {set pass 0} {$pass < 6} {incr pass} {
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || ![llength $loads]} continue
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set xs {}
    set ys {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend xs $x
      lappend ys $y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= $limit} continue
    set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $dbu}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $dbu}]
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lappend long [list $pins $x $y [lindex $loads 0]]
  }
  if {![llength $long]} break
  foreach item $long {
    lassign $item pins x y first
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_repeater_$added
    [$first getNet] setSigType CLOCK
    incr added
  }
}
utl::info FLW 917 "clock repeaters: $added added on long tree nets"
