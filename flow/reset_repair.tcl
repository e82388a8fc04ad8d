# Reset clears: setup repair of the paths through the clear arcs
# (flow stages reset-place and reset-tree)
#
# A reset that clears a register changes its output, and that change travels
# on into endpoints that the same reset does not clear: registers of the
# other domain, macro inputs, clock-gate enables and output ports. The
# project's reset check (scripts/reset_clears.tcl) times those paths. The
# flow's other repair steps do not see them, since the timer's clear arcs are
# off, so on its own the flow builds the reset nets for recovery alone: in
# run S4 the core reset reached far registers through chains of buf_1 repair
# buffers, and its clears missed setup by up to 2.3 ns at slow.
#
# RESET_REPAIR_STAGE=place  after the spare cells, 3_place.odb, ideal clocks
# RESET_REPAIR_STAGE=tree   after the blend-loop step, 4_cts.odb, built tree
#
# Each repairs setup with the clear arcs on and the paths into registers of
# the same reset set aside (flow/reset_paths.tcl), in a session of its own
# that writes the database alone, so that no stage's constraints carry the
# exceptions.

set stage $::env(RESET_REPAIR_STAGE)
set settings {
  place {3_place.odb 0 0.25}
  tree {4_cts.odb 1 0.10}
}
if {![dict exists $settings $stage]} {
  error "reset repair: stage '$stage' is not place or tree"
}
lassign [dict get $settings $stage] ::stage_database ::clock_tree_built margin
source scripts/load_stage.tcl
source flow/reset_paths.tcl
set block [ord::get_db_block]

# The platform's cells that the flow does not use
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

estimate_parasitics -placement
read_sdc constraints/func.sdc
reset_paths_on

# Worst setup slack from each synchronizer's last stage
proc reset_worst {label} {
  foreach prefix {u_core_reset_sync u_ctrl_reset_sync} {
    set launch [lindex [reset_launch [ord::get_db_block] $prefix] 0]
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -from [sta::find_instance [$launch getName]] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    utl::info FLW 942 [format "reset repair %s: %s worst setup slack %+.3f ns at %s (slow)" $label $prefix $worst $endpoint]
  }
}
reset_worst before
report_worst_slack -max -digits 3

# Repair to the stage's margin: the estimates at placement know no clock
# tree, and the tree stage's no routed wire.
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
reset_worst after
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $results/$::stage_database
