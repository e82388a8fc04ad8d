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

The figures come from the first whole sign-off run, `signoff run
signoff/dbs.toml`, on the routed block of commit fcbc2be (frozen RTL), and from
the project's own checks on the same database (`runs/first_signoff.rst`). The
block is not signed off: the run ends in SIGNOFF FAIL, and every miss
stands in `signoff/pending`.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 8.695 ns, 5% OCV, 0.26 ns uncertainty | slack at least 0 | -1.569 ns on 8 of 12,619 endpoints, all on the BIST read-back | open |
| Hold at slow, typical and fast, 50 ps uncertainty | slack at least 0 | met between registers; -0.131 ns at fast from scan chain ends to `scan_out` | open |
| Control clock, 17.39 ns, with the clock pin skew between the clocks | slack at least 0 | met | closed |
| Blend loop (`blend_loop` group) at slow | positive slack | +0.793 ns, no hold delay inside the loop | closed |
| Throughput | at most 2,112 cycles per subpatch | 2,105 cycles with 2 lanes; clutter-lock turnaround 57 cycles | closed |
| Port registers against the mean clock arrival | within 0.5 ns (with macros) | 0.838 ns at slow, 85 of 408 registers over | open |
| Slew and capacitance | Liberty limits | 321 slew and 92 capacitance pins over at slow | open |
| Power on the sustained workload, typical corner | not limited | 95.6 mW | recorded |
| Static IR drop per rail | at most 3% | 0.20% on VDD, 0.17% on VSS, fed at the assumed chip strap crossings | closed |
| Starting utilization | 54% | 53.9%; 57.5% after the tree and repair | closed |
| Outline | 1.5:1, wider than tall | 2,353.44 x 1,568.70 um, frozen | closed |
| Keep-out | 250 x 250 um at the north-east corner, nothing below Metal4 | 57 of 57 floorplan items on the placed block | closed |
| Routing | no violation, Metal1 to Metal5, supply on TopMetal1 | 0 router violations, 0 antenna violations | closed |
| DRC and LVS | clean | DRC clean with the kit deck (3 of 3 items), LVS clean (11 of 11) | closed |
| Cells | about 32,000 (estimate), locked ceiling 64,000 | 44,189 logic cells, 53,033 placed cells | closed |
| SRAM clock advance | 0.7 to 1.0 ns at slow (plan) | 1.055 to 1.068 ns at slow, 0.505 to 0.510 ns at fast | closed |
| Scan | 16 chains, shift at 20 MHz | 16 chains hold all 5,336 flip-flops and shift correctly | closed |
| Function | bit-exact against the model | 11 of 11 runs on RTL, and on the synthesized and final netlists from 4 starts each | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | closed |
| Coverage | 90% of lines and branches | 100% and 100% | closed |
| Equivalence | final netlist against synthesis and RTL | proved; 24 of 19,046 RTL points rest on random cycles | closed |

## Status

Closed: the RTL of every unit at full size, frozen, with its testbench,
mutants and coverage; the floorplan, power grid, scan chains, clock tree and
routing of the plan; equivalence, crossings, structure, gate-level simulation,
power and static IR drop in sign-off.

Open, each in `signoff/pending` with its figure and cause:

- Setup at slow misses by 1.569 ns on the BIST read-back, which selects the
  capture flip-flops of the dwell macros across the die in one cycle.
- Scan chain ends drive `scan_out` with no hold delay in the functional mode.
- The core clock reaches the registers west of the dwell column up to 0.84 ns
  after the mean, because the tree crosses the macro column. A branch through
  the dwell channels is needed.
- Slew and capacitance limits are broken on the long BIST nets to the dwell
  macros and on nets left unbuffered by the repair at global route.
- The scan chain ends reach `scan_out` with no port buffer.
- `runs/signoff.csv` is not recorded yet.
- No ECO stage has run on the routed database yet, and the hand-off views come
  from this failing layout. Their SPEF was written before four clock buffers
  were renamed in the final stage and lacks those four nets.

## Using the repository

You need the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command,
which judges every result of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL testbench and mutants, model self-check, four-state reset check, flow through global placement with its checks, early sign-off, floorplan check on a bad layout |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make signoff` | the whole block from a clean checkout to GDS, then `signoff run signoff/dbs.toml` and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC and pin order in `build/handoff/` |

`build/` is where every result lands, and nothing in it is committed.

## Documents

- `doc/specification.rst`: the function, the number formats, the floorplan and the clocking
- `doc/interface.rst`: ports, registers and ordering rules
- `doc/integration.rst`: notes for the chip's top level
- `doc/design_review.rst`: the review of the plan and the test that covers each finding
- `doc/verification.rst`: the testbench runs and the project's own checks
- `runs/`: the table of runs and a record of each run that decided something
