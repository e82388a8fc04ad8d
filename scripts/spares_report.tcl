# Spare cell report

package require json
package require json::write

set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "build/flow/results/ihp-sg13g2/dbs/base/6_final.odb"}]
set out [expr {[info exists ::env(SPARES_OUT)] ? $::env(SPARES_OUT) : "build/flow/reports/ihp-sg13g2/dbs/base"}]
set plan_file [expr {[info exists ::env(SPARES_PLAN)] ? $::env(SPARES_PLAN) : "flow/spares.json"}]

# Read the plan and the database
foreach path [list $plan_file $database] {
  if {![file exists $path]} {
    puts "spares report: $path not found"
    exit 1
  }
}
set handle [open $plan_file]
set plan [json::json2dict [read $handle]]
close $handle
set prefix [dict get $plan prefix]
set bound [dict get $plan bound_um]
set mix [dict create]
foreach entry [dict get $plan mix] {
  dict set mix [dict get $entry kind] [list [dict get $entry cell] [dict get $entry count]]
}
set plan_groups [dict create]
foreach group [dict get $plan groups] {
  dict set plan_groups [dict get $group name] [list [dict get $group x] [dict get $group y] [dict get $group site]]
}
puts "spares report: plan $plan_file, [dict size $plan_groups] groups, database $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sort the cells into spares, registers and logic
set pattern "^([string map {. \\.} $prefix]g\\d+)_(\[a-z0-9\]+)_(\\d+)\$"
set spares {}
set registers {}
set logic_masters [dict create]
set skipped_masters [dict create]
set logic_area 0.0
set logic_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match "${prefix}*" $name]} {
    if {![regexp $pattern $name -> group kind index] || ![dict exists $mix $kind] || ![dict exists $plan_groups $group]} {
      puts "spares report: $name has the spare prefix but no group and kind of the plan"
      exit 1
    }
    lappend spares [list $inst $group $kind]
    continue
  }
  if {[$master isBlock]} continue
  if {[$master isSequential]} {
    lappend registers $inst
  }
  set cell [$master getName]
  set type [$master getType]
  set repeater [regexp {^sg13g2_(buf|dlygate|clkbuf)} $cell]
  set inserted_inverter [expr {[string match *inv* $cell] && [$inst getSourceType] eq "TIMING"}]
  set reason ""
  if {$type eq "CORE_SPACER"} {
    set reason "filler or decap"
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set reason "tap or end cap"
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set reason "antenna diode"
  } elseif {$repeater} {
    set reason "buffer or delay cell"
  } elseif {$inserted_inverter} {
    set reason "inserted inverter"
  }
  if {$reason ne ""} {
    dict incr skipped_masters [list $cell $reason]
    continue
  }
  dict incr logic_masters $cell
  incr logic_count
  set logic_area [expr {$logic_area + [area $master]}]
}
if {![llength $spares]} {
  puts "spares report: no cell named ${prefix}* in $database"
  exit 1
}
puts "spares report: [llength $spares] spare cells, $logic_count logic cells, [llength $registers] registers"

source [file join [file dirname [info script]] spare_use.tcl]

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
  }
  return 0
}

# Used: an output drives a load, or an input is off the group's tie nets.
# A flip-flop's scan pins and scan-only loads do not count, because a scan
# hookup alone does not use it. A tie cell is used when its net leaves the
# group's tie nets or reaches a cell outside the group.
proc used {inst group kind} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$kind in {tielo tiehi}} {
        if {![spare_tie_net $net $group]} { return 1 }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![string match "${group}_*" [[$load getInst] getName]]} { return 1 }
        }
        if {[llength [$net getBTerms]]} { return 1 }
      } elseif {$kind eq "dff"} {
        if {![spare_scan_only $net 0]} { return 1 }
      } elseif {[has_load $net]} {
        return 1
      }
    } elseif {[$iterm isInputSignal]} {
      if {$kind eq "dff" && $pin in {SCD SCE}} continue
      if {![spare_tie_net $net $group]} { return 1 }
    }
  }
  return 0
}

# Spare cells by group
set groups [dict create]
set group_kinds [dict create]
set group_rows {}
set kinds [dict create]
set rows {}
set spare_area 0.0
set spare_flops {}
set spare_cells {}
foreach item [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign $item inst group kind
  set master [$inst getMaster]
  set is_used [used $inst $group $kind]
  lassign [centre $inst] x y
  set box [$inst getBBox]
  if {![dict exists $groups $group]} {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 0]
  }
  lassign [dict get $groups $group] x1 y1 x2 y2 count used_count
  dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}] [incr count] [expr {$used_count + $is_used}]]
  dict lappend group_kinds $group $kind
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0}}] placed used_kind
  dict set kinds $kind [list [incr placed] [expr {$used_kind + $is_used}]]
  set spare_area [expr {$spare_area + [area $master]}]
  lappend rows [list [$inst getName] [$master getName] $kind $group [microns $x] [microns $y] [expr {$is_used ? "used" : "unused"}]]
  lappend spare_cells [list $x $y $group [$inst getName]]
  if {$kind eq "dff"} {
    lappend spare_flops [list $x $y [$inst getName]]
  }
}

# Largest distance from a register to its nearest spare flip-flop, and to
# the nearest cell of any group; a group's box bounds the search
proc box_distance {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
}
set group_cells [dict create]
foreach cell $spare_cells {
  dict lappend group_cells [lindex $cell 2] $cell
}
set worst_flop [list -1 "" ""]
set worst_group [list -1 "" ""]
foreach inst $registers {
  lassign [centre $inst] x y
  set best ""
  set best_name ""
  foreach flop $spare_flops {
    lassign $flop fx fy fname
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_name $fname
    }
  }
  if {$best > [lindex $worst_flop 0]} {
    set worst_flop [list $best [$inst getName] $best_name]
  }
  set best ""
  set best_group ""
  foreach {group box} $groups {
    if {$best ne "" && [box_distance $x $y $box] >= $best} continue
    foreach cell [dict get $group_cells $group] {
      lassign $cell cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set best_group $group
      }
    }
  }
  if {$best > [lindex $worst_group 0]} {
    set worst_group [list $best [$inst getName] $best_group]
  }
}
set register_masters [dict create]
foreach inst $registers {
  dict incr register_masters [[$inst getMaster] getName]
}
puts [format "spares report: largest distance to a spare flip-flop %.1f um, to a group %.1f um (bound %.0f um)" \
  [microns [lindex $worst_flop 0]] [microns [lindex $worst_group 0]] $bound]

# Text report
file mkdir $out
set text [open $out/spares.txt w]
puts $text "Spare cells of $database"
puts $text "Plan $plan_file: [dict size $plan_groups] groups, bound $bound um\n"

puts $text "Cells by kind"
puts $text [format "%-8s %-18s %6s %6s %6s %6s" kind cell plan placed used left]
set spare_total 0
set used_total 0
dict for {kind entry} $mix {
  lassign $entry cell count
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0}}] placed used_kind
  incr spare_total $placed
  incr used_total $used_kind
  puts $text [format "%-8s %-18s %6d %6d %6d %6d" $kind $cell [expr {$count * [dict size $plan_groups]}] $placed $used_kind [expr {$placed - $used_kind}]]
}
puts $text [format "%-8s %-18s %6s %6d %6d %6d" total "" "" $spare_total $used_total [expr {$spare_total - $used_total}]]
puts $text [format "%-8s %-18s %6s %6d" logic "" "" $logic_count]
puts $text ""

set ratio [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
puts $text "Area"
puts $text [format "spare cells  %9.1f um2" $spare_area]
puts $text [format "logic cells  %9.1f um2" $logic_area]
puts $text [format "ratio        %9.2f %%" $ratio]
puts $text "Logic cells are the standard cells that are not spares, fillers, decaps, taps,"
puts $text "antenna diodes, buffers or delay cells, or inverters inserted by timing repair"
puts $text "or the clock tree. Masters counted as logic:"
foreach {cell count} [lsort -stride 2 -index 0 $logic_masters] {
  puts $text [format "  %-22s %6d" $cell $count]
}
puts $text "Masters left out:"
foreach {key count} [lsort -stride 2 -index 0 $skipped_masters] {
  puts $text [format "  %-22s %6d  %s" [lindex $key 0] $count [lindex $key 1]]
}
puts $text ""

puts $text "Groups (centre of the cells' bounding box against the plan point, um)"
puts $text [format "%-10s %8s %8s %8s %8s %7s %5s %4s  %-9s %s" group plan_x plan_y x y offset cells used contents site]
dict for {group box} $groups {
  lassign $box x1 y1 x2 y2 count used_count
  lassign [dict get $plan_groups $group] plan_x plan_y site
  set x [microns [expr {($x1 + $x2) / 2.0}]]
  set y [microns [expr {($y1 + $y2) / 2.0}]]
  set offset [expr {abs($x - $plan_x) + abs($y - $plan_y)}]
  set contents [dict create]
  foreach kind [dict get $group_kinds $group] { dict incr contents $kind }
  set differences {}
  dict for {kind entry} $mix {
    set have [expr {[dict exists $contents $kind] ? [dict get $contents $kind] : 0}]
    if {$have != [lindex $entry 1]} { lappend differences "$kind $have" }
  }
  set label [expr {[llength $differences] ? [join $differences {, }] : "as planned"}]
  puts $text [format "%-10s %8.2f %8.2f %8.2f %8.2f %7.2f %5d %4d  %-9s %s" $group $plan_x $plan_y $x $y $offset $count $used_count $label $site]
  lappend group_rows [list $group $plan_x $plan_y $x $y $offset $count $used_count $site $contents]
}
foreach group [dict keys $plan_groups] {
  if {![dict exists $groups $group]} {
    puts $text [format "%-10s missing from the database" $group]
  }
}
puts $text "Planned contents of a group: [join [lmap {kind entry} $mix {format "%d %s" [lindex $entry 1] $kind}] {, }]"
puts $text ""

puts $text "Used spares"
set used_rows [lsearch -all -inline -index 6 $rows used]
if {![llength $used_rows]} {
  puts $text "  none"
}
foreach row $used_rows {
  puts $text [format "  %-22s %-18s %8.2f %8.2f" [lindex $row 0] [lindex $row 1] [lindex $row 4] [lindex $row 5]]
}
puts $text "A flip-flop's scan pins alone do not make it used.\n"

puts $text "Distance from a register to its nearest spare (Manhattan, cell centres)"
puts $text "Registers: [llength $registers], every sequential standard cell that is not a spare\
  ([join [lmap {cell count} $register_masters {format "%d %s" $count $cell}] {, }])"
puts $text [format "nearest spare flip-flop  %7.1f um  register %s, flip-flop %s" \
  [microns [lindex $worst_flop 0]] [lindex $worst_flop 1] [lindex $worst_flop 2]]
puts $text [format "nearest group            %7.1f um  register %s, group %s" \
  [microns [lindex $worst_group 0]] [lindex $worst_group 1] [lindex $worst_group 2]]
puts $text "bound                    [format %7.1f $bound] um"
close $text

# Machine-readable report
set kind_items {}
dict for {kind entry} $mix {
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0}}] placed used_kind
  lappend kind_items $kind [json::write object cell [json::write string [lindex $entry 0]] \
    plan [expr {[lindex $entry 1] * [dict size $plan_groups]}] placed $placed used $used_kind]
}
set group_items {}
foreach row $group_rows {
  lassign $row group plan_x plan_y x y offset count used_count site contents
  set content_items {}
  dict for {kind count_kind} $contents { lappend content_items $kind $count_kind }
  lappend group_items [json::write object name [json::write string $group] plan_x $plan_x plan_y $plan_y \
    x [format %.3f $x] y [format %.3f $y] offset_um [format %.3f $offset] cells $count used $used_count site [json::write string $site] \
    contents [json::write object {*}$content_items]]
}
set used_names [lmap row $used_rows {json::write string [lindex $row 0]}]
json::write indented 1
set report [json::write object \
  generator [json::write string "scripts/spares_report.tcl"] \
  database [json::write string $database] \
  plan [json::write string $plan_file] \
  groups_planned [dict size $plan_groups] \
  groups_placed [dict size $groups] \
  spare_cells $spare_total \
  spare_used $used_total \
  logic_cells $logic_count \
  spare_area_um2 [format %.2f $spare_area] \
  logic_area_um2 [format %.2f $logic_area] \
  spare_area_percent [format %.3f $ratio] \
  kinds [json::write object {*}$kind_items] \
  used [json::write array {*}$used_names] \
  registers [llength $registers] \
  bound_um $bound \
  worst_flop_distance [json::write object um [format %.2f [microns [lindex $worst_flop 0]]] \
    register [json::write string [lindex $worst_flop 1]] spare [json::write string [lindex $worst_flop 2]]] \
  worst_group_distance [json::write object um [format %.2f [microns [lindex $worst_group 0]]] \
    register [json::write string [lindex $worst_group 1]] group [json::write string [lindex $worst_group 2]]] \
  groups [json::write array {*}$group_items]]
set handle [open $out/spares.json w]
puts $handle $report
close $handle

# Hand-off list
set handle [open $out/spares.csv w]
puts $handle "# Generated by scripts/spares_report.tcl from $database; x and y are cell centres in um"
puts $handle "instance,cell,kind,group,x,y,status"
foreach row $rows {
  lassign $row name cell kind group x y status
  puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name $cell $kind $group $x $y $status]
}
close $handle
puts "spares report: wrote $out/spares.txt, spares.json and spares.csv"
