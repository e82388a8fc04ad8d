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
--record` on the final database of the closure run (flow of commit b7ac5fc,
RTL with the BIST read-back register; the ECO result was rejected, so the
final database is the routed one), and from the project's own checks on the
same database (`runs/closure.rst`). That run ends in SIGNOFF FAIL (28 checks passed; slack and electrical failed), and the block
is not signed off: every miss stands in `signoff/pending`. Release 1.0 is not
declared. The run was made on the build folder that the stage runner keeps,
not from a clean checkout.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 8.695 ns, 5% OCV, 0.26 ns uncertainty | slack at least 0 | -0.666 ns on 18 of 12,813 endpoints, from dwell-channel registers to the input ready and fill registers | open |
| Hold at slow, typical and fast | slack at least 0 | met at slow; -0.012 ns at typical (2 endpoints) and -0.039 ns at fast (36 endpoints) from the input registers to the data pins of dwell set B | open |
| Shift mode, 20 MHz | slack at least 0 | met at every corner | closed |
| Blend loop (`blend_loop` group) at slow | positive slack | +0.920 ns, no hold delay inside the loop (`make check-blend-loop`) | closed |
| Throughput | at most 2,112 cycles per subpatch | 2,105 cycles with 2 lanes; clutter-lock turnaround 57 cycles | closed |
| Port registers against the mean clock arrival | within 0.5 ns (with macros) in sign-off; 0.3 ns in the project's clock report | sign-off `clocks` 16 of 16; clock report 0.400 ns at slow (one register, `u_dwell.u_dwell_a0.dout_q[33]`), 0.237 ns at fast | closed in sign-off, open against 0.3 ns |
| Clock pin slew at typical | at most 150 ps | within, sign-off `clocks` 16 of 16 | closed |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | 15 slew, 20 capacitance and 1 fanout pins over at slow (321 and 92 before); every port buffered | open |
| SRAM clock advance | 0.7 to 1.0 ns at slow | 0.536 to 0.537 ns at the set B dwell macros, 0.857 to 0.870 ns at the other six | open |
| Power on the sustained workload, typical corner | not limited | 100.5 mW (clock 30.5 mW, macros 24.9 mW) over the sustained window of the workload run | recorded |
| Static IR drop per rail | at most 3% | 0.19% on VDD, 0.24% on VSS, fed at the 341 assumed chip strap crossings of each rail | closed |
| Outline | 2,353.44 x 1,568.70 um, at most 3,691,842 um2 | 3,691,841 um2 (goal `die_area_um2` passes) | closed |
| Utilization | 54% at the start | 58.8% of the core less the keep-out after route | recorded |
| Routing | no violation, Metal1 to Metal5, supply on TopMetal1 | 0 router violations, 0 opens, 0 shorts, no net above Metal5, antenna check passes | closed |
| DRC and LVS | clean | DRC clean with the kit deck (862 rules, 3 of 3 items); LVS clean (179,770 instances, 56,186 nets, 452 ports) | closed |
| Cells | about 32,000 (estimate), locked ceiling 64,000 | 44,537 logic cells, 55,797 placed cells | closed |
| Scan | 16 chains, shift at 20 MHz | 16 chains hold all 5,433 scan flip-flops and shift correctly (`make check-scan`) | closed |
| Function | bit-exact against the model | 15 of 15 bench items; gate-level simulation 22 of 22 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | closed |
| Coverage | 90% of lines and branches | 100% and 100% | closed |
| Equivalence | final netlist against synthesis and RTL | 6 of 6 items | closed |
| Hand-off views | rebuilt from the final database | `rebuilt` 4 of 4; LEF check 43 of 43; views within 0.27 ns of the block at slow and 0.09 ns at fast at every port | closed |
| Record | `runs/signoff.csv` | not committed: the run wrote 18 figures, but a record of a failing layout would hold later runs to it | open |

## Status

Closed: the RTL of every unit at full size with its testbench, mutants and
coverage; the BIST read-back register and its review; the floorplan, grid,
scan chains and routing; the clock branches to both edge strips, which bring
the port registers within sign-off's 0.5 ns (0.838 ns before); equivalence,
crossings, structure, gate-level simulation and power in sign-off; the
hand-off views with their LEF check and their read-back in a wrapper.

Open, each in `signoff/pending` with its figure and cause:

- Setup at slow misses by 0.666 ns on 18 endpoints. The launching registers
  in the dwell channels are clocked about 0.95 ns after the capturing input
  registers, because the tree reaches the channels through a chain of six
  clock repeaters, and two hold delay cells (1.44 ns) sit on the same path.
- Hold misses by 0.039 ns at fast at the data pins of dwell set B, whose
  clock pins arrive later than the other macros' (advance 0.536 ns).
- 15 slew, 20 capacitance and 1 fanout pins break their limits at slow: the
  new read-back registers drive long nets to the BIST registers
  (`u_dwell.dwell_bist_dout[46]`, 434 fF), and one gated clock root drives 16
  loads (`clkbuf_0_u_fft.u_stage5.stage_clk`).
- The ECO stage (`flow/eco.tcl`) fixed the setup miss on a trial, but its
  detailed route stops on wires read back from the database (DRT-1010), and
  the full route that follows made hold, clock spread and limits worse, so
  `scripts/eco_accept.py` rejected it. A working incremental route is open.
- The project's clock report holds port registers to 0.3 ns; one is at
  0.400 ns at slow.
- `runs/signoff.csv` is not committed; it is recorded once a whole run passes.
- Release 1.0: the release run (`signoff run signoff/dbs.toml --release`) and a
  `make signoff` from a clean checkout were not run in this round; the release
  waits for the items above.

## Using the repository

You need the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command,
which judges every result of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL testbench and mutants, model self-check, four-state reset check, flow through global placement with its checks, early sign-off, floorplan check on a bad layout |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make route` | clock trees with the SRAM, strip and control branches, global route, detailed route |
| `make final` | the ECO on the routed database and its acceptance, then the final database, netlist and GDS |
| `make handoff` | GDS, netlist, LEF, Liberty at slow and fast, SPEF at slow, typical and fast, SDC of each mode and pin order in `build/handoff/` |
| `make views` | the hand-off, then the LEF, both Liberty models and the pin order copied into `views/` |
| `make signoff` | the whole block to the hand-off views, then `signoff run signoff/dbs.toml` and the project's own checks; it fails at the end if either failed |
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
