# Hand-off paths and corners

# The database folder and the output folder can be given from outside, so
# that the views can be written from any copy of the final database.
set results [expr {[info exists ::env(HANDOFF_RESULTS)] ? $::env(HANDOFF_RESULTS) : "build/flow/results/ihp-sg13g2/dbs/base"}]
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set database $results/6_final.odb
file mkdir $views

# Liberty of each corner: standard cells, then the SRAMs
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set corner_suffix {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner {corner} {
  global platform sram sram_cells corner_suffix
  lassign [dict get $corner_suffix $corner] cells macros
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  foreach cell $sram_cells {
    read_liberty $sram/${cell}_$macros.lib
  }
}

proc require_file {path} {
  if {![file exists $path]} {
    puts "handoff: FAIL, missing $path"
    exit 1
  }
}

# Worst setup and hold slack of the paths through each signal port
# A port without a timed path (a clock, a constant or an unread input) gets
# "none".
proc port_slack_lines {} {
  set lines {}
  foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_name $object}]] {
    set direction [get_property [get_ports $port] direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach side {max min} {
      # Each path group gives its own worst path, so take the least of them.
      set worst ""
      foreach path [find_timing_paths $through [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
    }
    lappend lines "port\t$port\t$direction\t[join $slacks \t]"
  }
  return $lines
}
