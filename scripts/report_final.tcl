# Final stage report

set ::stage_database 6_final.odb
source scripts/load_stage.tcl
source scripts/timing_summary.tcl
set reports build/flow/reports/ihp-sg13g2/dbs/base

# Time func on the extracted parasitics
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
::timing_summary final $reports/6_final_timing.txt
report_checks -path_group blend_loop -path_delay max -format full -fields {fanout} -digits 3 > $reports/6_final_blend_loop.rpt

# Report utilization after routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set macros 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macros [expr {$macros + double([$box getDX]) * [$box getDY]}]
  }
}
set out [open $reports/6_final_timing.txt a]
::summary_line $out [format "final: utilization %.1f%% of the rows and macros (cells and macros %.0f um2)" \
  [expr {100.0 * $used / ($rows + $macros)}] [expr {$used / $dbu / $dbu}]]
close $out
