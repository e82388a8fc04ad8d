# ECO timing: extraction and report, shared by the ECO (eco.tcl) and its
# acceptance (eco_after.tcl)

source $::dbs_root/scripts/timing_summary.tcl

# Parasitics of a routed database at the sign-off corners: slow with maximum
# RC and fast with minimum RC, 11% from the kit's nominal extraction rules
# (the sign-off tool's timing notes, corners and parasitics). They are
# extracted in a session of their own (eco_extract.tcl), because
# extract_parasitics drops the router's patch wires from the database in
# memory, and read here.
proc ::eco_extract {name database} {
  set ::env(ECO_DATABASE) $database
  set ::env(ECO_SPEF) $::env(RESULTS_DIR)/$name
  exec openroad -no_init -exit $::dbs_root/flow/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

# Timing summary and limit report of one label (before, after)
proc ::eco_report {label} {
  ::timing_summary eco_$label $::env(REPORTS_DIR)/5_4_eco_$label.txt
  set file $::env(REPORTS_DIR)/5_4_eco_${label}_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  set violations [regexp -all {VIOLATED} [read $handle]]
  close $handle
  utl::info FLW 951 "eco $label: $violations slew, capacitance and fanout violations"
}
