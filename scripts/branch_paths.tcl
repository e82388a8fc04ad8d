# Paths across clock branch boundaries
#
# Reports, for each strip and channel branch of core_clk (registers clocked
# through the *_clock_* buffers of strip_clock.tcl, named as in
# clock_branches.tcl), the worst setup slack at slow and the worst hold
# slack at fast of the paths between a register on the branch and a
# register off it, with their start and end points: out for paths launched
# on the branch and captured off it, in for the reverse.
# This is the slack that moving a branch earlier or later against the
# register mean can spend. Registers off the branch are every other
# flip-flop of either clock. Macros are left out, since the final report's
# macro read and write paths cover them.
#
# A database with a SPEF beside it (6_final.odb) is timed on that SPEF, one
# without (4_cts.odb) on placement estimates, with constraints/func.sdc.
# Both corners share one session, and the SPEF is read once for each corner
# by name. Read without a corner in a session of two, it left the fast
# corner's clock latencies about 0.02 ns short, and hold at fast differed
# by up to 0.010 ns from a session of the fast corner alone. Read by corner,
# the two agree to the picosecond, as do the estimates.
#   CLOCK_STAGE   database of the flow's results folder to read (default the
#                 tree stage's 4_cts.odb)
#   STAGE_RESULTS results folder to read it from (default the build folder's)

set ::report_name "branch paths"
source [file dirname [info script]]/clock_stage.tcl

# Each register's branch is named by the buffer that drives its clock pin
source [file dirname [info script]]/clock_branch_table.tcl

# Flip-flops by branch
set members [dict create]
set branch_by_cell [dict create]
set all {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  lappend all $cell
  set branch [::branch_of $pin]
  dict lappend members $branch $cell
  dict set branch_by_cell [get_full_name $cell] $branch
}
set branches [lsort [lsearch -all -inline -regexp [dict keys $members] {^(west|east)(_channel_\d)?$}]]
if {![llength $branches]} {
  puts "FAIL  branch paths: no register is clocked from a strip or channel branch"
  exit 1
}

# Return a pin's name with the branch of its register
proc point_name {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set branch [expr {[dict exists $::branch_by_cell $cell] ? [dict get $::branch_by_cell $cell] : "none"}]
  return "[get_full_name $pin] ($branch)"
}

# Return the worst path of a search as "slack startpoint endpoint"
proc worst_path {options} {
  set worst ""
  foreach path_end [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [point_name [get_property $path_end startpoint]] [point_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

puts [format "%-15s %9s %-4s %-5s %-4s %8s  %s" branch registers way check at slack "startpoint -> endpoint"]
foreach branch $branches {
  set on [dict get $members $branch]
  set inside [dict create]
  foreach cell $on {
    dict set inside [get_full_name $cell] 1
  }
  set off {}
  foreach cell $all {
    if {![dict exists $inside [get_full_name $cell]]} {
      lappend off $cell
    }
  }
  foreach {check corner side} {setup slow max hold fast min} {
    foreach way {out in} from [list $on $off] to [list $off $on] {
      set worst [worst_path [list -from $from -to $to -path_delay $side -scenes $corner]]
      if {$worst eq ""} {
        puts [format "%-15s %9d %-4s %-5s %-4s %8s" $branch [llength $on] $way $check $corner none]
        continue
      }
      lassign $worst slack startpoint endpoint
      puts [format "%-15s %9d %-4s %-5s %-4s %8.3f  %s -> %s" $branch [llength $on] $way $check $corner $slack $startpoint $endpoint]
    }
  }
}
