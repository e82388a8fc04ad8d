# Reset clears in the flow's timing repair
#
# Sign-off times each reset up to the clear pins (recovery and removal), and
# the project's reset check (scripts/reset_clears.tcl) times what the clear
# then changes: from each synchronizer's last stage through the clear arcs to
# the endpoints that the same reset does not clear. reset_paths_on gives a
# repair step those paths: it enables the timer's clear arcs and sets aside
# the paths through a clear into registers that the same reset clears (both
# ends are in reset, as in the check). Call it only in a session that writes
# no constraints: the exceptions are not taken back (unset_path_exceptions
# ran for over 20 minutes on these lists without ending).

source [file join [file dirname [info script]] .. scripts reset_walk.tcl]

proc reset_paths_on {} {
  set block [ord::get_db_block]
  sta::set_preset_clr_arcs_enabled 1
  foreach prefix {u_core_reset_sync u_ctrl_reset_sync} {
    set launch [reset_launch $block $prefix]
    if {[llength $launch] != 1} {
      utl::error FLW 940 "reset paths: [llength $launch] last stages under $prefix, one expected"
    }
    set launch [lindex $launch 0]
    lassign [reset_paths [[$launch findITerm Q] getNet]] cleared endpoints
    set outputs {}
    set registers {}
    dict for {name inst} $cleared {
      lappend registers [sta::find_instance $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend outputs [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set from [sta::find_instance [$launch getName]]
    set_false_path -from $from -through $outputs -to $registers
    utl::info FLW 941 "reset paths: $prefix clears [dict size $cleared] registers and reaches [dict size $endpoints] endpoints that it does not clear"
  }
}
