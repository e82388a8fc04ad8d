# Timing repair after placement

# Buffer long wires
# Repair after global placement judges slew and capacitance on estimated
# wires only, and left nets of 500 um and more on one small gate. Cap the
# length of every signal wire, with the margins of the flow's own repair.
estimate_parasitics -placement
repair_design -max_wire_length $::env(DBS_MAX_WIRE_UM) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Repair setup with both corners loaded. Hold waits for the clock tree.
# Only the worst tenth of the failing endpoints is worked on here, which
# keeps the step short; the tree stage repairs the rest.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 10

# Legalize the repaired cells and connect their supplies
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 900 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_tns
