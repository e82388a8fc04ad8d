# Placement timing report

source scripts/load_placed.tcl
set reports build/flow/reports/ihp-sg13g2/dbs/base
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Count placed cells and area
set block [ord::get_db_block]
set cells 0
set logic 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set name [$master getName]
  if {![regexp {^sg13g2_(buf|tie|dlygate)} $name]} {
    incr logic
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die [$block getDieArea]
puts [format "placed: %d cells (%d without buffers and ties), %.0f um2 of cells, die %.2f x %.2f um" \
  $cells $logic $area [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Worst slack over both corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Blend loop alone
puts "placed: blend_loop group"
report_checks -path_group blend_loop -path_delay max -format full -fields {fanout} -digits 3 > $reports/3_place_blend_loop.rpt
report_checks -path_group blend_loop -path_delay max -format end -digits 3

# Worst paths by unit, with their logic depth
set unit_worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.3 -sort_by_slack]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  regexp {^([^.]+(?:\.g_[^.]+)?(?:\.u_[^.]+)?)} $to -> unit
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  if {![dict exists $unit_worst $unit]} {
    dict set unit_worst $unit [list $slack 1 $levels $from $to]
  } else {
    lassign [dict get $unit_worst $unit] worst count depth start end
    dict set unit_worst $unit [list $worst [incr count] $depth $start $end]
  }
}
puts "placed: [llength $paths] endpoints under 0.3 ns of slack"
set out [open $reports/3_place_units.txt w]
dict for {unit record} $unit_worst {
  lassign $record worst count depth start end
  set line [format "unit %-40s worst %7.3f ns, %4d endpoints, %2d cells deep: %s -> %s" $unit $worst $count $depth $start $end]
  puts $line
  puts $out $line
}
close $out
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout} -digits 3 > $reports/3_place_worst.rpt
