# Clock tree stage report

set ::stage_database 4_cts.odb
source scripts/load_stage.tcl
source scripts/timing_summary.tcl
set reports build/flow/reports/ihp-sg13g2/dbs/base

# Time func with the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
::timing_summary cts $reports/4_cts_clock.txt
report_checks -path_group blend_loop -path_delay max -format full -fields {fanout} -digits 3 > $reports/4_cts_blend_loop.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 3 > $reports/4_cts_hold.rpt

# Hold buffers by the endpoints that they serve
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr kinds [join [::repair_buffer_kind [$inst getName]] +]
  }
}
set out [open $reports/4_cts_clock.txt a]
dict for {kind count} $kinds {
  ::summary_line $out "cts: $count hold buffers serve $kind endpoints"
}

# Time shift hold
read_sdc constraints/shift.sdc
foreach corner {slow fast} {
  lassign [::corner_slack $corner min] hold_wns hold_tns
  ::summary_line $out [format "cts: shift %s hold WNS %.3f TNS %.3f ns" $corner $hold_wns $hold_tns]
}
close $out
