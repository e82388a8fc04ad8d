# Timing repair after placement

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
