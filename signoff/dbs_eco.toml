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
odb = "build/eco/layout/6_final.odb"
gds = "build/eco/layout/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/dbs/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "A metal-only ECO on spare cells: every cell of the base stays where it is, and only the nets that the change touches are routed again"
