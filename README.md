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

The figures come from commit fcbc2be (frozen RTL, content of commit 43c81cc).
The block is not signed off: detailed routing had not finished when these
figures were taken, so timing is from the clock tree and global route stages
with estimated wires, and the layout checks have not run. The picture shows
the placed block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup at slow (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.695 ns, slack at least 0 | -0.387 ns (TNS -4.738 ns) at global route, +0.086 ns after the clock tree | global route, clock tree |
| Hold at fast (1.32 V, -40 C), 50 ps uncertainty | slack at least 0 | +0.001 ns at global route | global route |
| Blend loop (`blend_loop` group) at slow | positive slack | +0.317 ns at global route, +1.041 ns after the tree | global route, clock tree |
| Throughput | at most 2,112 cycles per subpatch | 2,105 cycles, 2 lanes | bench `workload` |
| Clutter-lock turnaround | within 64 cycles | 57 cycles | bench `workload` |
| Starting utilization | 54% | 53.9% | floorplan |
| Outline | 1.5:1, wider than tall | 2,353.44 x 1,568.70 um | floorplan |
| Keep-out | 250 x 250 um at the north-east corner | placement and Metal1 to Metal3 clear, 57 of 57 floorplan items | `make check-floorplan` on the placed block |
| Cells | about 32,000 (estimate), locked ceiling 64,000 | 44,189 logic cells | synthesis |
| Register clock arrival at ports | within 300 ps of the mean | up to 0.748 ns at slow, 85 registers outside | `make check-clocks` after the tree |
| SRAM clock advance at slow | 0.7 to 1.0 ns (plan) | 0.88 to 0.91 ns after the tree, 1.02 to 1.06 ns at global route | clock tree, global route |
| Scan | 16 chains, shift at 20 MHz | 16 chains of 295 to 337 flip-flops shift correctly | `make check-scan` after the tree |
| Static IR drop per rail | at most 3% | not measured | none |
| DRC and LVS | clean | not run | none |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff `mutants` |
| Coverage | 90% of lines and branches | 100% and 100% | signoff `coverage` |

The records in `runs/` give the commit of each run and the reports behind each
figure.

## Status

Closed:

- RTL of every unit at full size, frozen; the testbench passes all eleven
  runs bit-exact against the reference model, on RTL and on the synthesized
  and placed netlists from random starts.
- Mutants and coverage meet their bars; the four-state reset check passes.
- Floorplan, power grid, scan chains, placement and the clock tree as the plan
  designs them; the outline is frozen.
- Crossings, structure and equivalence pass on the clock-tree and global-route
  databases.

Open (each stands in `signoff/pending` with its figure):

- Detailed routing does not converge yet: 16,006 violations after the first
  iteration and 3,614 after the third, with congestion at the mouths of the
  dwell channels. There is therefore no final database, GDS or hand-off view,
  and the layout, decks and timing checks of `signoff` fail for want of
  `6_final.odb`.
- Setup at slow misses by 0.387 ns at global route.
- The core clock reaches the registers west of the dwell column up to 1.3 ns
  late, because the tree crosses the macro column; a branch through the dwell
  channels is needed.
- Static IR drop, power, DRC and LVS have not run.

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
