# DBS ground-map processor

The DBS block is the Doppler beam-sharpening ground-map processor of an airborne
radar SoC. It takes range-compressed pulses on a 32-bit AXI4-Stream input,
removes the platform's phase history, transforms each range bin across 32
pulses into Doppler bins, detects the magnitude, locks the Doppler centroid and
deposits every cell into ping-pong 32 x 32 map tiles that drain on a 64-bit
AXI4-Stream output. It is a flat block on IHP SG13G2 at 115 MHz with eight
SRAM macros.

![Layout of the DBS block](runs/layout.png)

## Targets and results

The figures come from the whole sign-off run `signoff run signoff/dbs.toml
--record -j 6` on the final database of run G, the flow of commit 92a586f
(the third closure round: clock branches balanced again after legalization,
channel branches set before the register mean, and an ECO limit margin),
with the views of commit d680d78, and from the project's own checks on the
same database (run record `runs/closure_3.rst`). The database was built in
the build folder, restarting at the tree stage from the unchanged placement;
a `make signoff` from a clean checkout of d680d78 rebuilt the same database
and is recorded under Status. The run ends in SIGNOFF PASS: 30 checks
passed; frozen, levels, faults and record were not applicable (2,043 s on 6
jobs, beside another run).

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Setup, func, at slow (1.08 V, 125 C), 8.695 ns, 5% OCV, 0.26 ns uncertainty | slack at least 0 | +0.265 ns; typical +1.856 ns, fast +2.549 ns | closed |
| Hold, func, at slow, typical and fast | slack at least 0 | +0.163, +0.104 and +0.052 ns | closed |
| Shift mode, 20 MHz | slack at least 0 | setup +23.700 ns at slow; hold +0.163, +0.104 and +0.052 ns | closed |
| Blend loop (`blend_loop` group) at slow | positive slack | +0.772 ns in sign-off, +0.997 ns in `make check-blend-loop`; no hold delay inside the loop | closed |
| Throughput | at most 2,112 cycles per subpatch | 2,105 cycles with 2 lanes; clutter-lock turnaround 57 cycles | closed |
| Port registers against the mean clock arrival | within 0.5 ns (with macros) in sign-off; 0.3 ns in the project's clock report | sign-off `clocks`: core_clk 0.249 ns at slow, 0.097 ns at fast; clock report: 0.244 ns at slow, 0.097 ns at fast, no register over 0.3 ns | closed |
| Clock pin slew at typical | at most 150 ps | 64 ps, sign-off `clocks` 16 of 16 | closed |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | none over at any corner (`electrical` 19 of 19); every port buffered | closed |
| SRAM clock advance | 0.7 to 1.0 ns at slow | 0.583 to 0.714 ns (final stage's report, flow parasitics); macro input hold +0.178 ns at fast, read and write paths +1.055 and +1.237 ns at slow | open: below 0.7 ns at 10 of 12 pins |
| ctrl_clk balanced to the core_clk registers it exchanges data with | balanced at the tree stage | ctrl_clk 0.389 ns after them at slow (final stage's report); the paths meet setup and hold in sign-off | open: balance lost after the branches were balanced again |
| Power on the sustained workload, typical corner | not limited | 99.05 mW (clock 29.0 mW, macros 24.9 mW) over the sustained window of the workload run | recorded |
| Static IR drop per rail | at most 3% | 0.14% on VDD, 0.15% on VSS, fed at the 341 assumed chip strap crossings of each rail | closed |
| Outline | 2,353.44 x 1,568.70 um, at most 3,691,842 um2 | 3,691,841 um2 (goal `die_area_um2` passes) | closed |
| Utilization | 54% at the start | 59.8% of the rows and macros after route (final stage's report) | recorded |
| Routing | no violation, Metal1 to Metal5, supply on TopMetal1 | sign-off `routing` 6 of 6; antenna check passes | closed |
| DRC and LVS | clean | DRC clean with the kit deck and its extra rule sets (862 rules, 3 of 3 items); LVS clean (180,013 instances, 56,525 nets, 452 ports) | closed |
| Cells | about 32,000 (estimate), locked ceiling 64,000 | 44,537 logic cells; 56,145 cells placed (final stage's report) | closed |
| Scan | 16 chains, shift at 20 MHz | 16 chains hold all 5,433 scan flip-flops and shift correctly (`make check-scan`, 72 of 72) | closed |
| Function | bit-exact against the model | 15 of 15 bench items; gate-level simulation 22 of 22 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | closed |
| Coverage | 90% of lines and branches | 100% and 100% | closed |
| Equivalence | final netlist against synthesis and RTL | 6 of 6 items | closed |
| Hand-off views | rebuilt from the final database | `rebuilt` 4 of 4; LEF check 43 of 43; views within 0.315 ns of the block at slow and 0.104 ns at fast at every port | closed |
| Record | `runs/signoff.csv` | 18 figures of the `--record` run | closed |

## Status

Signed off: the final database of run G passes every check of `signoff run
signoff/dbs.toml` (SIGNOFF PASS, above), every project check passes, each
with its failing run on a bad input (`make signoff-checks`), and
`signoff/pending` is empty. A clean clone of commit d680d78 (run G's flow
and views) ran `make signoff SIGNOFF_FLAGS=--record` once from an empty
build folder: exit status 0 after 7,254 s (2 h 01 min, with other runs on
the machine for part of it), SIGNOFF PASS with 30 checks, the lock
compared, every project check passed, the same final SPEF as run G, and the
same `runs/signoff.csv` as committed. Closed in this round: the project's
clock report at slow (0.347 ns before, 0.244 ns now). Two causes were found
and fixed: the column channels' branches drift later against the register
mean once routed, and every branch's delay chain gained wire when its
buffers were legalized. The second made the tree stage move 66 input
registers onto a strip net in run E.

Release 1.1 is commit 53b1696: the block that the flow of commit 92a586f
builds (run G), with its views and `runs/signoff.csv`. `signoff run
signoff/dbs.toml --release -j 6` on that tree ended in SIGNOFF PASS (31
checks, the record compared against `runs/signoff.csv`, 951 s). Its DRC ran
the kit deck without its extra rule sets, which the release bars leave out
above 10,000 cells; the `--record` run ran them and passed. The clean
checkout above is of d680d78; from there to 53b1696 only the record,
documents and a report script changed, none of which the flow reads.

Release 1.0 is commit 994885f, the flow of commit e96e937 (run D). A clean
clone of 0375aec (that flow, with `SIGNOFF_FLAGS` added to the Makefile)
ran `make signoff SIGNOFF_FLAGS=--record` in 9,156 s: it rebuilt run D's
database and views, sign-off passed (29 checks; the lock check was not
applicable there), and the project's clock report failed, as release 1.0
records (12 port registers over 0.3 ns at slow).

Open:

- The SRAM clock advance at slow is 0.583 to 0.714 ns, below the
  specification's 0.7 to 1.0 ns at 10 of the 12 macro clock pins.
  `sram_clock.tcl` sets it before the strips and channels are balanced, and
  they moved the register mean about 0.1 ns earlier. The macro paths it
  serves are met.
- The ctrl_clk registers arrive 0.389 ns after the core_clk registers that
  exchange data with them at slow. `ctrl_clock.tcl` balances ctrl_clk
  before the branches are balanced again. Those paths meet timing in
  sign-off, and the constraints already carry 0.3 ns of pin-to-pin skew
  between the clocks.

## Using the repository

You need the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command,
which judges every result of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL testbench and mutants, model self-check, four-state reset check, flow through global placement with its checks, early sign-off, floorplan check on a bad layout |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route` | clock trees with the SRAM, strip, channel and control branches, global route, detailed route with the ECO in the same session |
| `make final` | the ECO's acceptance and fill, then the final database, netlist and GDS |
| `make handoff` | GDS, netlist, LEF, Liberty at slow and fast, SPEF at slow, typical and fast, SDC of each mode and pin order in `build/handoff/` |
| `make views` | the hand-off, then the LEF, both Liberty models and the pin order copied into `views/` |
| `make signoff` | the whole block to the hand-off views, then `signoff run signoff/dbs.toml` and the project's own checks; it fails at the end if either failed. `SIGNOFF_FLAGS=--record` writes runs/signoff.csv from the run |
| `make clock-branches` | each core_clk branch's arrival against the register mean, at the tree stage and on the final database |
| `make signoff-checks` | the project's own checks: floorplan, scan shift, blend loop, clocks, abstract and read-back of the views, each with its run on a bad input |

Each flow stage reruns only when the content of its inputs changes
(`scripts/flow_stage.py`). `build/` is where every result lands, and nothing
in it is committed.

## Documents

- `doc/specification.rst`: the function, the number formats, the floorplan and the clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/integration.rst`: notes for the chip's top level, the views and their read-back
- `doc/design_review.rst`: the reviews and the test that covers each finding
- `doc/verification.rst`: the testbench runs, the mutant survivors and the project's own checks
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the committed LEF, Liberty models and pin order, which every whole sign-off run rebuilds and compares
