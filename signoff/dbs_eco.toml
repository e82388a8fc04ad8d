# Release 1.3: the base block after the metal-only ECO that adds CTRL.LOCK_HOLD
# and moves the identifier to 0x0DB50101 (eco/, doc/specification.rst,
# section Clutter lock). Spare cells of the base carry the change; the base's
# layers stay as they were.
include = ["signoff/dbs_eco.limits.toml", "signoff/dbs.power.toml", "signoff/dbs_common.toml"]
design = "eco/design.json"
patience = 4
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/eco/flow/results/ihp-sg13g2/dbs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dbs/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dbs/eco/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/dbs/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
# The ECO routes its nets on Metal2 and Metal3 (flow/eco_route.tcl), so the
# layers above Via3 keep the base's wires and vias
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A metal-only ECO on spare cells: every cell of the base stays where it is, and only the nets that the change touches are routed again"

# A metal-only change: spare cells are connected, and no cell of the base is
# added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Only the nets that the change touches are routed again: the ECO's netlist
# edits touch about 50 nets (3 flip-flops, 12 gates, one fanout split, the
# tie nets that the spares leave, hold delay cells), and every other net
# keeps the base's wiring, the clock tree's above all
[[goal]]
figure = "nets_rerouted"
max = 80

# Release 1.3's hand-off: the ECO'd block's views
[[rebuilt]]
committed = "views/dbs.lef"
built = "build/handoff-eco/dbs.lef"

[[rebuilt]]
committed = "views/dbs_slow.lib"
built = "build/handoff-eco/dbs_slow.lib"

[[rebuilt]]
committed = "views/dbs_fast.lib"
built = "build/handoff-eco/dbs_fast.lib"

[[rebuilt]]
committed = "views/dbs_pins.csv"
built = "build/handoff-eco/dbs_pins.csv"

[[rebuilt]]
committed = "views/dbs_spares.csv"
built = "build/handoff-eco/dbs_spares.csv"
