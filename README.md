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
--record -j 12` on the final database of the flow of commit e96e937 (clock
branches for the column channels, ECO in the detailed-route session, result
accepted), and from the project's own checks on the same database (run
record `runs/closure_2.rst`). The database was built stage by stage in one
session from an empty build folder, not from a clean checkout. That run ends
in SIGNOFF PASS: 30 checks passed; frozen, levels, faults and record were not applicable (1,903 s on 12 jobs). The release run of the same database is recorded under Status.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Setup, func, at slow (1.08 V, 125 C), 8.695 ns, 5% OCV, 0.26 ns uncertainty | slack at least 0 | +0.155 ns; typical +1.924 ns, fast +2.608 ns | closed |
| Hold, func, at slow, typical and fast | slack at least 0 | +0.038, +0.063 and +0.051 ns | closed |
| Shift mode, 20 MHz | slack at least 0 | setup +23.618 ns at slow; hold +0.038, +0.063 and +0.051 ns | closed |
| Blend loop (`blend_loop` group) at slow | positive slack | +0.924 ns in sign-off, +1.131 ns in `make check-blend-loop`; no hold delay inside the loop | closed |
| Throughput | at most 2,112 cycles per subpatch | 2,105 cycles with 2 lanes; clutter-lock turnaround 57 cycles | closed |
| Port registers against the mean clock arrival | within 0.5 ns (with macros) in sign-off; 0.3 ns in the project's clock report | sign-off `clocks` 16 of 16; clock report 0.347 ns at slow (12 registers over 0.3 ns, `u_bist.bist_dout[8]` the worst), 0.110 ns at fast | closed in sign-off, open against 0.3 ns |
| Clock pin slew at typical | at most 150 ps | within, sign-off `clocks` 16 of 16 | closed |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | none over at any corner (`electrical` 19 of 19); every port buffered | closed |
| SRAM clock advance | 0.7 to 1.0 ns at slow | 0.770 to 0.861 ns (final stage's report, flow parasitics) | closed |
| Power on the sustained workload, typical corner | not limited | 99.07 mW (clock 29.0 mW, macros 24.9 mW) over the sustained window of the workload run | recorded |
| Static IR drop per rail | at most 3% | 0.14% on VDD, 0.15% on VSS, fed at the 341 assumed chip strap crossings of each rail | closed |
| Outline | 2,353.44 x 1,568.70 um, at most 3,691,842 um2 | 3,691,841 um2 (goal `die_area_um2` passes) | closed |
| Utilization | 54% at the start | 59.8% of the rows and macros after route (final stage's report) | recorded |
| Routing | no violation, Metal1 to Metal5, supply on TopMetal1 | sign-off `routing` 6 of 6; antenna check passes | closed |
| DRC and LVS | clean | DRC clean with the kit deck and its extra rule sets (862 rules, 3 of 3 items); LVS clean (180,060 instances, 56,464 nets, 452 ports) | closed |
| Cells | about 32,000 (estimate), locked ceiling 64,000 | 44,537 logic cells; 56,072 cells placed (final stage's report) | closed |
| Scan | 16 chains, shift at 20 MHz | 16 chains hold all 5,433 scan flip-flops and shift correctly (`make check-scan`) | closed |
| Function | bit-exact against the model | 15 of 15 bench items; gate-level simulation 22 of 22 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | closed |
| Coverage | 90% of lines and branches | 100% and 100% | closed |
| Equivalence | final netlist against synthesis and RTL | 6 of 6 items | closed |
| Hand-off views | rebuilt from the final database | `rebuilt` 4 of 4; LEF check 43 of 43; views within 0.31 ns of the block at slow and 0.10 ns at fast at every port | closed |
| Record | `runs/signoff.csv` | 18 figures of the `--record` run, committed in 994885f | closed |

## Status

Signed off: the final database of the flow of commit e96e937 passes every
check of `signoff run signoff/dbs.toml` (SIGNOFF PASS, above), and
`signoff/pending` is empty. Closed in this round: the column channels' clock
branches, which brought setup at slow from -0.666 ns to +0.155 ns; the ECO in
the detailed-route session with extraction in a session of its own, which
met hold at every corner and left no slew, capacitance or fanout miss; the
views rebuilt from that database and read back in a wrapper.

Release 1.0 is commit 994885f: the block that the flow of commit e96e937
builds, with its views and `runs/signoff.csv` committed. `signoff run
signoff/dbs.toml --release -j 12` on that tree ended in SIGNOFF PASS (31
checks passed, the record compared against `runs/signoff.csv`, 838 s). That
run's DRC ran the kit deck without its extra rule sets, which the release
bars leave out above 10,000 cells; the `--record` run ran them and passed.
The commits after 994885f change documents only.

Open:

- The project's clock report holds port registers to 0.3 ns of the mean, a
  target tighter than sign-off's 0.5 ns. At slow 12 registers lie outside it,
  the BIST read-back output registers the farthest (0.347 ns in the clock
  report; sign-off measures 0.375 ns against its 0.5 ns). At fast all are
  within 0.110 ns. The tree stage moves only registers more than 0.25 ns
  late on placement parasitics; the drift after routing was not traced.
- The database was built stage by stage in one session from an empty build
  folder (`make place`, then the later stages with the earlier ones marked
  done), not by one `make signoff` from a clean checkout. A clean checkout of
  commit a579897 was started beside it and stopped when that flow changed.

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
