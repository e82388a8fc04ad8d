# Clock repeaters

# Macros stop the tree builder from placing buffers over them, so a few
# tree nets cross a macro column in one wire of 1,000 um and more, which
# makes their registers up to 0.8 ns late. Split every tree net whose
# loads lie more than 300 um from the driver: the far loads, grouped by
# place, each group get a repeater halfway to them, until none is left.
# Loads within 300 um stay on their driver. The placer legalizes the
# repeaters.
#
# The first version of this step moved all of a net's loads behind the
# repeater, the near ones too. A net with one far load then put its near
# loads behind up to six repeaters in a row, placed ever nearer the far
# load and away from them: on run H7's tree, a leaf buffer 44 um from its
# tree buffer took six repeaters and about 800 um of wire, 0.68 ns at slow
# from the tree buffer to the leaf buffer on placement estimates, and such
# registers made the late end of the core_clk spread.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {300 * $dbu}]
set group_radius [expr {150 * $dbu}]

proc ::repeater_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
    lassign [::repeater_centre [$driver getInst]] driver_x driver_y

    # The far loads, each with its place
    set far {}
    foreach iterm $loads {
      lassign [::repeater_centre [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }

    # Group the far loads that lie within 150 um of the group's first
    while {[llength $far]} {
      lassign [lindex $far 0] first first_x first_y
      set group {}
      set rest {}
      foreach item $far {
        lassign $item iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $group_radius} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set xs {}
      set ys {}
      set pins {}
      foreach item $group {
        lassign $item iterm x y
        lappend xs $x
        lappend ys $y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $dbu}]
      set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $dbu}]
      lappend long [list $pins $x $y [lindex $group 0 0]]
    }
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
utl::info FLW 917 "clock repeaters: $added added on long tree nets, near loads left on their drivers"
