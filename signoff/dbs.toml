include = ["signoff/dbs.limits.toml", "signoff/dbs.power.toml", "signoff/dbs_common.toml"]
design = "design.json"
patience = 4
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/dbs/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dbs/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dbs/base/6_final.gds"

[[rebuilt]]
committed = "views/base/dbs.lef"
built = "build/handoff/dbs.lef"

[[rebuilt]]
committed = "views/base/dbs_slow.lib"
built = "build/handoff/dbs_slow.lib"

[[rebuilt]]
committed = "views/base/dbs_fast.lib"
built = "build/handoff/dbs_fast.lib"

[[rebuilt]]
committed = "views/base/dbs_pins.csv"
built = "build/handoff/dbs_pins.csv"

[[rebuilt]]
committed = "views/base/dbs_spares.csv"
built = "build/handoff/dbs_spares.csv"
