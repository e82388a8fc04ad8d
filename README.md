# DBS ground-map processor

The DBS block is the Doppler beam-sharpening ground-map processor of an airborne
radar SoC. It takes range-compressed pulses on a 32-bit AXI4-Stream input,
removes the platform's phase history, transforms each range bin across 32
pulses into Doppler bins, detects the magnitude, locks the Doppler centroid and
deposits every cell into ping-pong 32 x 32 map tiles that drain on a 64-bit
AXI4-Stream output. It is a flat block on IHP SG13G2 at 115 MHz with eight
SRAM macros.

![Layout of the DBS block](runs/layout.png)

## The block at the head: spares, timed reset clears, port registers at the mean (not released)

The flow at the head builds run U1 (flow of commit 8eef241, views of commit
1761ff0; run records `runs/port_clock.rst`, `runs/reset_clears.rst` and
`runs/release13.rst`). It is the base with the spare cells planned for
release 1.3 (`doc/specification.rst`, section Spare cells); it times and
meets the paths through which a reset of one domain alone reaches the
domain that keeps running (section Clocks, resets and modes); and its
port-clock step moves a port register that the tree builder hung on a net
above the leaves down its own branch (section Clocking). It is not
released; release 1.2 (table under Targets and results) is still the
released block, and the spare cells' metal-only ECO is not built (under
Open).

A clone of commit 8eef241 with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--record` and built U1. Its sign-off failed only the
`rebuilt` check, because the committed views were still run T1's; `make
views` copied U1's views into commit 1761ff0. The clone took that commit
and ran `make signoff SIGNOFF_FLAGS=--record` again: every flow stage was
skipped by its stamp, and the run exited with status 0: `signoff run signoff/dbs.toml --record` ended in
SIGNOFF PASS, 30 checks passed, frozen, levels, faults and record not
applicable (its DRC took 2,755 s), and every project check passed, each
with its failing run on a bad input: floorplan with the spare plan,
spares, scan shift, blend loop, reset clears, clocks, abstract and
read-back of the views. The table's U1 figures come from that run, except
the SRAM advance, ctrl_clk offset and spread, which `make clock-spread`
read from the same final database. `runs/signoff.csv`, the views
(`views/base/`) and the layout picture (`runs/layout_base13.png`) are U1's.
The clock report holds every port register within 0.241 ns of the mean at
slow (sign-off's port skew 0.248 ns, bound 0.5 ns).

| Figure | Release 1.2 (run H7) | 1.3 base (run S4) | Run T1 | Head (run U1) |
|---|---|---|---|---|
| Setup WNS, func, slow / typical / fast | +0.290 / +1.999 / +2.545 ns | +0.152 / +2.013 / +2.622 ns | +0.229 / +2.034 / +2.654 ns | +0.144 / +2.016 / +2.643 ns |
| Hold WNS, func, slow / typical / fast | +0.113 / +0.077 / +0.043 ns | +0.141 / +0.093 / +0.027 ns | +0.130 / +0.090 / +0.015 ns | +0.128 / +0.090 / +0.014 ns |
| Shift, setup at slow; hold at fast | +24.421; +0.043 ns | +24.383; +0.027 ns | +24.679; +0.022 ns | +24.479; +0.021 ns |
| Blend loop at slow, project check | +0.875 ns | +0.970 ns | +1.067 ns | +0.996 ns |
| Reset clears, worst at slow / fast (`make check-reset-clears`) | not measured | -2.327 / +0.384 ns | +0.077 / +0.194 ns | +0.091 / +0.199 ns |
| SRAM advance at slow, 24 pins (`make clock-spread`) | 0.7005 to 0.8107 ns | 0.8173 to 0.8714 ns | 0.8330 to 0.8987 ns | 0.8807 to 0.9242 ns |
| ctrl_clk against its crossing registers, slow | 0.064 ns after | 0.039 ns after | 0.003 ns before | 0.008 ns before |
| Port registers, project report (0.3 ns) | 0.212 ns slow, 0.093 ns fast | 0.240 ns slow, 0.096 ns fast | 0.344 ns slow (over), 0.134 ns fast | 0.241 ns slow, 0.089 ns fast |
| core_clk register spread, slow / fast (not a target) | 0.927 / 0.419 ns | 1.024 / 0.453 ns | 0.947 / 0.427 ns | 0.951 / 0.429 ns |
| Power, clock power (typical, workload) | 98.32, 28.41 mW | 98.60, 28.66 mW | 98.56, 28.78 mW | 98.60, 28.81 mW |
| IR drop | 0.16% | 0.146% | 0.165% | 0.166% |
| Cell area; cells placed | 875,316 um2; 55,432 | 903,335 um2; 57,454 | 904,437 um2; 57,501 | 904,578 um2; 57,522 |
| Spare cells | none | 1,980 in 90 groups, 26,944 um2, all unused | the same | the same |
| Largest distance from a register to a spare flip-flop / group | - | 174.5 / 163.8 um (bound 200 um) | 176.1 / 164.0 um | 176.1 / 164.0 um |
| DRC, LVS, electrical | clean, clean, 19 of 19 | clean, clean, 19 of 19 | clean, clean, 19 of 19 | clean, clean, 19 of 19 |

The reset check (`make check-reset-clears`, `scripts/reset_clears.tcl`)
times, with the timer's clear arcs enabled, every path from the last stage
of each reset synchronizer through the clears of its registers to the
endpoints that the same reset does not clear, at slow and fast with the
hand-off's extracted parasitics and the 5% derate. Worst slack (run S4
rebuilt at commit 2ea5993, its views equal to the committed ones; runs T1
and U1):

| Reset, check | S4 slow | S4 fast | T1 slow | T1 fast | U1 slow | U1 fast |
|---|---|---|---|---|---|---|
| `core_rst_n` setup | -2.327 ns (`scan_out[0]`) | +1.214 ns | +0.077 ns (`scan_out[0]`) | +2.206 ns | +0.091 ns (`scan_out[0]`) | +2.201 ns |
| `core_rst_n` hold | +1.954 ns | +0.628 ns | +1.714 ns | +0.194 ns | +0.854 ns | +0.199 ns |
| `ctrl_rst_n` setup | -0.830 ns (`scan_out[15]`); -0.098 ns into the input unit | +2.075 ns | +0.118 ns (`u_ingest.frame_errors[7]`) | +2.468 ns | +0.457 ns (`u_ingest.s_axis_tready`) | +2.470 ns |
| `ctrl_rst_n` hold | +1.540 ns | +0.384 ns | +1.297 ns | +0.228 ns | +1.266 ns | +0.212 ns |

On S4 the core reset reached far registers through chains of buf_1
repair buffers (about 4 ns), and each scan chain ended in the north band,
up to 1.5 mm from its `scan_out` port. T1 ends each chain at the end nearer
its port and repairs these paths at placement, on the built tree and in the
route-stage ECO (`flow/reset_repair.tcl`, `flow/reset_paths.tcl`,
`flow/eco.tcl`). The SRAMs' BIST_EN inputs have no setup or hold check in
their library views, so neither sign-off nor the reset check times them;
scan data inputs that `func` holds are listed and not timed.

The unread-input allowance of both levels names write data bits 18 to 31
one by one (`signoff/dbs_common.toml`); `--only structure` passes at both
levels on the placed databases and in the whole sign-off run above.

CI: clean clones ran `.ci/run` with an empty HOME and passed: commit
b0b34aa in 13 min 51 s, and commit e3b20fb, which takes the ECO level out
of CI, in 11 min 34 s (aim 20 min). Later commits change no file that CI
reads.

Open:

- The ECO'd block of release 1.3 (`CTRL.LOCK_HOLD` and identifier
  0x0DB50101 as a metal-only ECO on the spares) is not built, and the ECO
  level (`signoff/dbs_eco.toml`) has no database. Its patches and scripts
  (`eco/`, `mk/eco.mk`, `mk/eco_layout.mk`, `flow/eco_hold.tcl`,
  `flow/eco_lock_hold.tcl`, `flow/eco_metal.tcl`, `flow/eco_route.tcl`)
  stay in the tree outside the build and CI, since the layout that the flow
  now builds is not the base they were made on. They run at commit 3540ba3
  (`make eco-src`, `make ci-eco-function`, `make eco-layout`; there `make
  signoff` takes both levels), where the ECO stage on run S4's base was
  stopped: holding the untouched nets by taking their guides away is no
  freeze, and the detailed router moved 143 of them, four of them ctrl_clk
  tree nets (`runs/release13.rst`).
- Hold at fast is +0.014 ns, at an output hold of a `scan_out` port: the
  chains end beside their ports, so that path is short. Release 1.2:
  +0.043 ns.
- Setup at slow, +0.144 ns, is 0.146 ns below release 1.2's and 0.085 ns
  below T1's, more than the 0.10 ns below release 1.2 that release 1.3
  allows. The worst path runs from `u_comp.table_sin_q[11]` to
  `u_comp.high_is_q[21]`, whose clock is the latest register arrival at
  slow; it was not traced further.
- The port-clock step counts no fanout: the leaf that took
  `u_bist.dwell_bist_bm[34]` then drove nine registers, over the fanout
  limit of 8, and the route-stage ECO split it
  (`clkbuf_leaf_288_core_clk_regs_eco_copy_1`). The flow's own limit
  report after the ECO lists the `core_clk` port at fanout 9: six
  buffers and three antenna diodes, two of them added by the detailed
  router. Sign-off's electrical check passes (19 of 19).
- U1 comes from one build. The second `make signoff` in the clone reused
  every flow stage by its stamp, so the block was built once from a clean
  checkout, and its sign-off and checks ran after the views commit.
- The two netlist walks in `scripts/reset_walk.tcl` share their loop; they
  were not merged, because the flow stages read that file and its content
  decides whether they run again.
- The core_clk spread and the other items under Status, which this round
  did not work on.

## Targets and results

Release 1.2 is commit 959e27e. The figures come from the whole sign-off
run `signoff run signoff/dbs.toml --record -j 6` on the final database of
run H7, the flow of commit da2aa5e
(the fourth closure round: clock branch nets on Metal4 and Metal5 with their
own rule, estimates on those layers, the SRAM advance and ctrl_clk set
against the final register tree, and macro inputs buffered by the ECO),
with the views of commit 50e1598, and from the project's own checks on the
same database (run record `runs/closure_4.rst`). The database was built in
the build folder, restarting at the detailed route from the tree and global
route of run H1, whose inputs are the same. The run ends in SIGNOFF PASS: 30 checks passed; frozen, levels, faults and record were not applicable
(6 jobs, beside other runs; its DRC took 2,170 s). A `make signoff` from a
clean checkout of commit 959e27e rebuilt the same database, views and
sign-off figures (Status, below).

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Setup, func, at slow (1.08 V, 125 C), 8.695 ns, 5% OCV, 0.26 ns uncertainty | slack at least 0 | +0.290 ns; typical +1.999 ns, fast +2.545 ns | closed |
| Hold, func, at slow, typical and fast | slack at least 0 | +0.113, +0.077 and +0.043 ns | closed |
| Shift mode, 20 MHz | slack at least 0 | setup +24.421 ns at slow; hold +0.141, +0.091 and +0.043 ns | closed |
| Blend loop (`blend_loop` group) at slow | positive slack | +0.640 ns in sign-off, +0.875 ns in `make check-blend-loop`; no hold delay inside the loop | closed |
| Throughput | at most 2,112 cycles per subpatch | 2,105 cycles with 2 lanes; clutter-lock turnaround 57 cycles | closed |
| Port registers against the mean clock arrival | within 0.5 ns (with macros) in sign-off; 0.3 ns in the project's clock report | sign-off `clocks`: core_clk 0.216 ns at slow, 0.093 ns at fast; clock report: 0.212 ns at slow, 0.093 ns at fast, no register over 0.3 ns | closed |
| Clock pin slew at typical | at most 150 ps | 63.5 ps, sign-off `clocks` 16 of 16 | closed |
| Slew, capacitance and fanout | Liberty limits, fanout 8 | none over at any corner (`electrical` 19 of 19); every port buffered | closed |
| SRAM clock advance | 0.7 to 1.0 ns at slow, every macro clock pin | 0.7005 to 0.8107 ns over the 24 pins (`make clock-spread`); macro input hold +0.051 ns at fast, read and write paths +1.197 and +1.177 ns at slow (final stage's report) | closed, 0.5 ps inside the bound at the lowest pin |
| ctrl_clk against the core_clk registers it exchanges data with | within 0.10 ns at slow | 0.064 ns after them at slow, 0.017 ns before them at fast (`make clock-spread`) | closed |
| core_clk register spread | 0.50 ns at slow (aim of this round) | 0.927 ns at slow, 0.419 ns at fast (`make clock-spread`); release 1.1: 0.956 and 0.438 ns. Run H8, not released: 0.547 and 0.279 ns | open |
| Power on the sustained workload, typical corner | not limited; clock power below release 1.1's 29.0 mW | 98.32 mW (clock 28.41 mW, macros 24.87 mW) over the sustained window of the workload run | closed |
| Static IR drop per rail | at most 3% | 0.16% on VDD, 0.15% on VSS, fed at the 341 assumed chip strap crossings of each rail | closed |
| Outline | 2,353.44 x 1,568.70 um, at most 3,691,842 um2 | 3,691,841 um2 (goal `die_area_um2` passes) | closed |
| Utilization | 54% at the start | 59.5% of the rows and macros after route (final stage's report) | recorded |
| Routing | no violation, Metal1 to Metal5, supply on TopMetal1 | sign-off `routing` 6 of 6; antenna check passes; branch clock nets on Metal4 and Metal5 with double spacing | closed |
| DRC and LVS | clean | DRC clean with the kit deck and its extra rule sets (3 of 3 items), the SRAM macros as black boxes; density rules not checked (sign-off's note), fill left to the chip; LVS clean (180,298 instances, 55,813 nets, 452 ports) | closed |
| Cells | about 32,000 (estimate), locked ceiling 64,000 | 44,537 logic cells; 55,432 cells placed | closed |
| Scan | 16 chains, shift at 20 MHz | 16 chains hold all 5,433 scan flip-flops and shift correctly (`make check-scan`) | closed |
| Function | bit-exact against the model | 15 of 15 bench items; gate-level simulation 22 of 22 | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | closed |
| Coverage | 90% of lines and branches | 100% and 100% | closed |
| Equivalence | final netlist against synthesis and RTL | 6 of 6 items | closed |
| Hand-off views | rebuilt from the final database; antenna figures in the LEF | `rebuilt` 4 of 4; LEF check 44 of 44 with the antenna figures; views within 0.283 ns of the block at slow and 0.089 ns at fast at every port | closed |
| Record | `runs/signoff.csv` | 18 figures of the `--record` run | closed |

## Status

Release 1.2 is commit 959e27e: run H7's block, built by the flow of commit
da2aa5e, with its views, `runs/signoff.csv` and layout picture. A clone of
that commit with an empty build folder ran `make signoff` without flags.
It exited with status 0 after 7,792 s, with SIGNOFF PASS and 31 checks
passed (the lock 3 of 3, rebuilt 4 of 4, goals 2 of 2, record 20 of 20
against the committed `runs/signoff.csv`), and every project check passed,
each with its failing run on a bad input. Its final SPEF equals run H7's
apart from the date line, the views that it built equal the committed ones
byte for byte, and every figure of its sign-off report equals that of run
H7's `--record` run apart from the bench's simulation time, so the table
above holds for that run too. `signoff run signoff/dbs.toml --release
-j 6` on that checkout ended in SIGNOFF PASS with the release bars: 31
checks, the record 20 of 20 (1,026 s). Its DRC left out the extra rule
sets above 10,000 cells, as the release bars do; the checkout's `make
signoff` ran them and passed. The flow at the head is no longer that of
959e27e: it adds the spare cells and the reset clears' repair (section
above).

Closed in this round (run record `runs/closure_4.rst`): the SRAM clock
advance, 0.7005 to 0.8107 ns at slow at all 24 macro clock pins (0.583 to
0.714 ns in release 1.1), and the ctrl_clk balance, 0.064 ns from the
crossing core_clk registers (0.389 ns). Both are now set after the last
balance of the register branches, and measured again once legalized. The
clock tree's branch nets route on Metal4 and Metal5 with a rule of their
own, the tree stage estimates on those layers, and the channel branches
drift 0.00 to 0.06 ns between the tree stage and the routed block (0.08 to
0.21 ns before), so the empirical channel target of -0.15 ns is gone.
Clock power is 28.41 mW (28.96 mW before) and the hold buffers 654 (1,384).
The hand-off LEF now carries each pin's antenna figures.

Release 1.1 is commit 53b1696: the block that the flow of commit 92a586f
builds (run G), with its views and `runs/signoff.csv`, signed off with
`signoff run signoff/dbs.toml --release` (SIGNOFF PASS, 31 checks). Release
1.0 is commit 994885f, the flow of commit e96e937 (run D). Both are
described in the run records `runs/closure_3.rst` and `runs/closure_2.rst`.

Open:

- core_clk register spread: 0.927 ns at slow in release 1.2 against the
  0.50 ns aimed at. Three attempts missed it. Two (clock gates moved beside
  their registers, runs H3 and H5) widened it. The third, run H8 (commits
  2d9e7d8 and 97b7696), found the cause of the late end: the flow's
  repeater step put the near loads of a tree net behind up to six
  repeaters placed toward one far load (0.68 ns on one leaf). With
  repeaters for far loads only, the routed spread fell to 0.547 ns at slow
  and 0.279 ns at fast, clock power to 27.83 mW and the hold buffers to 533
  (but those on port paths from 2 to 124).
  H8 is not released, and the flow is set back to H7's: sign-off setup at
  slow fell to +0.035 ns (release 1.1: +0.265 ns, which this round keeps),
  on a path from the phase table to the control pipeline that drives its
  loads through a chain of one buf_2 and five buf_1 repair buffers and
  that the late pipeline clock had hidden; one macro output
  (`u_dwell_a1` A_DOUT[56]) drove 65.43 fF against 64 fF; and ctrl_clk
  ended 0.102 ns after its crossing registers. What limits the spread in
  H8 is five map-tile registers at the east edge, 750 um from their tree
  buffer behind three repeaters (+0.385 ns); without them it would be about
  0.41 ns. A next round needs H8's repeater step with setup repair of that
  fanout chain at placement or the tree stage, a driver for the long
  macro-output net, and the ctrl_clk chain measured on routed wires.
- The SRAM advance's lowest pin lies 0.5 ps inside the 0.7 ns bound
  (21 ps in H8), and the ctrl_clk delay chain reads about 0.10 ns later
  routed than on the tree stage's estimates. Run H4 (a buffer beside each
  macro's clock pins) gave 0.751 ns but +0.147 ns of sign-off setup at
  slow, and an ECO step that measures ctrl_clk on the routed wires (run H6)
  was not carried through a whole run.
- Hold at every corner and the blend loop are positive but lower than in
  release 1.1 (hold +0.043 against +0.052 ns at fast; blend loop +0.640
  against +0.772 ns in sign-off).
- Scan chains ordered by clock branch were not tried. H8's tree alone cut
  the scan hold buffers from 180 to 52, which points at the spread rather
  than at the chain order.

## Using the repository

You need the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and `signoff`, the project's sign-off command,
which judges every result of the flow.

| Command | What it does |
|---|---|
| `make ci` | the test command: RTL testbench and mutants, model self-check, four-state reset check, flow through the spare cells with its checks and the spare plan's regeneration, early sign-off on the placed database, floorplan check on a bad layout |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make spares` | the spare cell groups of `flow/spares.json` (generated by `flow/spares_plan.py`; `make check-spares-plan` regenerates and compares it) |
| `make route` | setup repair of the reset clears at placement, clock trees with the strip, channel, SRAM and control branches, the reset clears' repair on the tree, global route, detailed route with the ECO in the same session |
| `make final` | the ECO's acceptance and fill, then the final database, netlist and GDS |
| `make handoff` | GDS, netlist, LEF with antenna figures, Liberty at slow and fast, SPEF at slow, typical and fast, SDC of each mode and pin order in `build/handoff/` |
| `make views` | the hand-off, then the LEF, both Liberty models, the pin order and the spare list copied into `views/base/` |
| `make signoff` | the base to its hand-off views, then `signoff run signoff/dbs.toml` and the project's own checks; it fails at the end if any failed. `SIGNOFF_FLAGS=--record` writes the base level's rows of runs/signoff.csv from the run |
| `make signoff-checks` | the project's own checks: floorplan, spares, scan shift, blend loop, reset clears, clocks, abstract and read-back of the views, each with its run on a bad input |
| `make check-reset-clears` | the paths from each reset synchronizer through the clear arcs to the endpoints that the same reset does not clear, setup and hold at slow and fast; `make check-reset-clears-fails` shows it failing on two bad inputs |
| `make clock-branches` | each core_clk branch's arrival against the register mean, at the tree stage and on the final database |
| `make clock-spread` | the spread of core_clk register arrivals, the clock paths of the earliest and latest 5%, the SRAM advance of every macro clock pin and the ctrl_clk offset |
| `make clock-cells` | tree, branch, delay, dummy-load and hold buffers by kind, hold buffers by endpoint, clock wire by layer |
| `make branch-paths` | the worst setup and hold paths into and out of each strip and channel branch |

The four reports take `STAGE_RESULTS` to read another results folder.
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
- `views/`: the committed LEF, Liberty models and pin order, which every whole sign-off run rebuilds and compares: `views/base/` holds the views of the base at the head (run U1, with the spare list), and `views/` those of release 1.2 until the ECO'd block is built
