Closure, fourth round: the core_clk tree at its causes
=====================================================

Release 1.1 (commit 53b1696, run G) left two items open: the SRAM clock
advance, 0.583 to 0.714 ns at slow against the specification's 0.7 to
1.0 ns, and the ctrl_clk registers, 0.389 ns after the core_clk registers
that exchange data with them. Both came from the order of the tree stage.
Behind them sat the tree itself: at slow the core_clk registers of run G
arrive over 0.956 ns, and the channel branches moved 0.08 to 0.21 ns later
between the tree stage's estimates and the routed block, which the flow
offset with an empirical channel target of 0.15 ns. This round works on the
tree at those causes. It changes no RTL and no testbench. Every run restarts
at the tree stage from the placement of run G, whose inputs are unchanged,
on 8 threads.

The lock now holds the testbench and a pending list, ``tb/pending``, whose
one row lets any item stand open while a release after 1.1 is built. The
project's own ``signoff/pending`` was removed, since sign-off keeps one list.
``signoff run signoff/dbs.toml --only lock``: 3 of 3 items passed (files,
pending rows, limits).

New reports
-----------

Three scripts read a stage database, as ``make clock-branches`` does: on
placement estimates for the tree stage's ``4_cts.odb``, on the SPEF for the
final database. ``STAGE_RESULTS`` points them at another results folder.

- ``make clock-spread`` (``scripts/clock_spread.tcl``): the spread of the
  core_clk register arrivals at slow and fast, and for the earliest and the
  latest 5% at slow each register's clock gate level, leaf driver and its
  distance, the cells on the clock path, the path's wire and detour, and the
  layers of its routed wire; then every SRAM clock pin's advance and the
  ctrl_clk offset.
- ``make clock-cells`` (``scripts/clock_cells.tcl``): tree, repeater,
  branch, delay, leaf, dummy-load and hold buffers, the hold buffers split
  by the endpoints that they serve (functional, scan, port), and the clock
  wire by layer.
- ``make branch-paths`` (``scripts/branch_paths.tcl``): for each strip and
  channel branch, the worst setup path at slow and hold path at fast into
  and out of it.

Each prints a ``FAIL`` line and exits 1 on a missing database. Each reads
the SPEF once for each corner: read once without a corner, in a session
with both corners loaded, it left the fast corner's register mean 0.023 ns
early on run G's final database. ``scripts/clock_report.tcl`` (the project's clock
check) and ``scripts/clock_branches.tcl`` had the same fault; both now read
the SPEF for each corner. The project's earlier fast-corner clock figures
from those two scripts (run G: 0.097 ns at fast in the clock report) were
read that way.

The third round's slack figures for paths between a channel register and a
register off its branch came from a scratch session on run D's database.
They are withdrawn in ``closure_3.rst``; ``make branch-paths`` on run G's
final database gives +0.578 ns of setup at slow and +0.062 ns of hold at
fast for the closest such paths.

The spread of run G
-------------------

``make clock-spread`` on run G's final database and SPEF:

.. code-block:: text

   corner registers      mean  earliest    latest    spread
   slow        5138     1.987     1.702     2.658     0.956
   fast        5138     0.892     0.773     1.211     0.438

.. list-table::
   :header-rows: 1

   * -
     - Earliest 5% at slow
     - Latest 5% at slow
   * - Against the register mean
     - -0.285 to -0.196 ns
     - +0.166 to +0.671 ns
   * - Behind a clock gate
     - 244 of 257 (FFT stage 3 173, octant 71)
     - 197 of 257 (phase 81, table 40, pipe 38, odd 32, read 6)
   * - Cells on the clock path, mean
     - 10.4
     - 16.1
   * - Leaf driver distance, mean
     - 24.5 um
     - 30.3 um
   * - Routed clock wire from the pin, mean
     - 2,104 um
     - 2,504 um
   * - Detour (wire over the pin-to-register distance)
     - 1.32
     - 3.24
   * - Layers of that wire (Metal2, 3, 4, 5)
     - 28, 31, 40, 0%
     - 26, 31, 35, 7%

The late tail is not a matter of long leaves (30 um against 25) or of
buffer sizes (the tree builder uses ``sg13g2_buf_16`` throughout). It is
depth and detour: a late register sits 16 cells from the clock pin against
10 for an early one, and its clock wire runs three times the distance. Most
of the late registers are behind a clock gate. The latest, the control
unit's pipeline registers (``u_comp.pipe_clk``), take a gate and 18 buffers.
The tree builder treats the 13 clock gates as sinks of a separate tree and
builds a tree behind each gate from the gate's place. Placement had put the
gates up to 406 um from the centre of their registers (the dwell copy gate;
the FFT pipeline gate 326 um, run G's placement). But gated registers are
also among the earliest (FFT stage 3 and the octant), so the gate level
alone does not set the tail; the depth of each gate's own tree does.

Two attempts at the spread were judged at the tree stage (placement
estimates, ``make clock-spread`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run H1
     - Slow spread
     - Earliest, latest against the mean
   * - H1
     - (layers, estimates and order below)
     - 0.941 ns
     - -0.290, +0.651 ns
   * - H3
     - gates moved to the centre of their registers before the tree, and
       tree buffers every 200 um in place of 100 um
     - 1.073 ns
     - -0.398, +0.674 ns
   * - H5
     - gates moved to the centre of their registers only
     - 1.050 ns
     - (not read)

Both widened the spread, and neither is in the flow. In H3 the earliest 5%
were all ungated registers with a detour of 3.50, and the gated registers
of FFT stage 2 and the pipeline stayed late. ``-balance_levels``, which the
tree builder's documentation offers for gated trees, is obsolete in this
OpenROAD (CTS-0132) and changed nothing (its tree-stage log lines equalled
H1's). The spread target of 0.50 ns stays open; see the end of this record.

Clock layers, rule and estimates
--------------------------------

The tree's branch nets, those that drive only buffers, inverters and clock
gates, now route on Metal4 and Metal5 (``set_routing_layers -clock``,
``flow/clock_layers.tcl``) with a non-default rule of double spacing on
those layers (``create_ndr``, assigned before global routing). Nets that
drive registers or macros stay on the signal layers. The estimates that the
tree stage balances on take the resistance and capacitance of Metal4 and
Metal5 (``set_wire_rc -clock -layers``, ``flow/clock_rc.tcl``), in place of
the platform's single clock figure, which averages the lower layers too.
``scripts/load_stage.tcl`` reads the same, so the reports on ``4_cts.odb``
see what the tree stage saw.

Routed clock wire of core_clk by layer (``make clock-cells``, final
database):

.. list-table::
   :header-rows: 1

   * - Run
     - Wire
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - G
     - 147,299 um
     - 41%
     - 46%
     - 9%
     - 4%
   * - H1
     - 146,597 um
     - 27.6%
     - 24.6%
     - 22.3%
     - 25.6%

With the estimates on the branch layers, the channel target goes to 0: each
channel branch is balanced to the register mean like the strips. Drift of
each branch's mean at slow against the register mean, from the tree stage
(placement estimates) to the routed block (final SPEF), ``make
clock-branches``. Run G's tree stage is read with the scripts of commit
d3f09e5, on the platform's clock estimates that its tree stage used:

.. list-table::
   :header-rows: 1

   * - Branch
     - Run G tree
     - Run G routed
     - Run G drift
     - H1 tree
     - H1 routed
     - H1 drift
   * - east
     - -0.041
     - -0.014
     - +0.027
     - +0.070
     - +0.098
     - +0.028
   * - east_channel_0
     - -0.090
     - +0.119
     - +0.209
     - -0.032
     - +0.005
     - +0.037
   * - east_channel_2
     - -0.124
     - -0.025
     - +0.099
     - +0.029
     - +0.052
     - +0.023
   * - west
     - +0.057
     - +0.039
     - -0.018
     - +0.065
     - +0.051
     - -0.014
   * - west_channel_0
     - -0.154
     - +0.047
     - +0.201
     - +0.034
     - +0.097
     - +0.063
   * - west_channel_2
     - -0.177
     - -0.097
     - +0.080
     - +0.019
     - +0.015
     - -0.004
   * - tree
     - +0.033
     - -0.011
     - -0.044
     - -0.006
     - -0.017
     - -0.011

The channel branches now drift 0.00 to 0.06 ns in place of 0.08 to 0.21 ns,
and the strips as before. The empirical target of -0.15 ns is taken out.

Order of the tree stage
-----------------------

``flow/cts_post.tcl`` now builds the strip and channel branches, balances
them again once legalized, moves the late port registers and gives
branch-net registers leaf buffers, and only then builds the SRAM branch and
balances ctrl_clk against that final register tree. Both are measured again
after their own legalization: a delay buffer is added or taken out while
the SRAM advance's mean over the 24 pins lies outside 0.85 +/- 0.075 ns,
or while ctrl_clk lies more than 0.05 ns from the crossing registers
(``::sram_balance``, ``::ctrl_rebalance``; the shared cell procedures are in
``flow/clock_build.tcl``).

On H1's final database (final stage's report and ``make clock-spread``) the
SRAM advance is 0.700 to 0.808 ns at slow over the 24 pins, from 0.772 to
0.811 ns on the tree stage's estimates: the map tiles' pins ended 0.07 to
0.11 ns lower than estimated. The ctrl_clk registers arrive 0.064 ns after
the crossing core_clk registers at slow and 0.017 ns before them at fast.

The map tiles' pins were the lowest: each channel buffer drove the clock
pins of two macros directly, on a net that the router keeps on the signal
layers, and at H1's global route the macro pins spread over 0.25 ns at
slow, against 0.04 ns on the tree stage's estimates. Run H4 gave each macro
a buffer beside its clock pins (they lie within 30 um of one another), so
that the channel nets joined buffers only and routed on the branch layers.
Its final database had an SRAM advance of 0.751 to 0.899 ns at slow, but
ctrl_clk 0.161 ns after the crossing registers (flow's final report), and
sign-off gave it +0.147 ns of setup at slow (``signoff run --only slack`` on
its final database), on the clutter-lock divider
(``u_clutter_lock.divisor_triple[0]`` to ``remainder[24]``), whose capture
clock arrived 0.20 ns before its launch clock. That is below release 1.1's
+0.265 ns, which this round must keep, so the macro buffers are not in the
flow. Run H6 added to H4 a step in the ECO that measures ctrl_clk on the
extracted parasitics and takes a delay buffer out at the pin per 0.110 ns
of offset (tried on H4's routed database in a scratch session: 0.151 ns
late before, 0.038 ns late after one buffer out). It was stopped in
detailed routing once H4's setup figure was known, and the step is not in
the flow either.

The ctrl_clk delay chain reads about 0.10 ns later once routed than on the
tree stage's estimates, in H1 (0.040 ns early at the tree stage, 0.064 ns
late on the final database) and H4 (0.055 ns late, 0.161 ns late) alike,
and so did run G's (0.199 ns late, 0.389 ns late). H1 ends within the
0.10 ns asked for; the chain's drift itself is not mended.

Blend-loop step
---------------

H1's first tree stage ended with hold at -0.177 ns at slow and fast, on
``u_map_tiles.u_tile0_odd.a_dout_q[1]/SCD``. The blend-loop step
(``flow/cts_loop.tcl``) took every hold buffer on a loop net out, also one
whose output left the loop for a scan input, and marked the loop's nets so
that no later repair could put it back. It now takes out only a buffer
whose output is itself a loop net. Run again on the same tree, the step
moved no cell, and hold at the tree stage was +0.129 ns at slow and +0.061
ns at fast.

Hand-off abstract
-----------------

The LEF abstract now carries each signal pin's antenna figures, written by
``scripts/handoff_abstract.tcl`` from the final database, since OpenROAD's
``write_abstract_lef`` writes none: ``ANTENNAGATEAREA`` (the kit's gate
areas of the cell inputs on the pin's net), ``ANTENNADIFFAREA`` (its driver
or input diode) and ``ANTENNAPARTIALMETALAREA`` per layer (the net's routed
metal). ``make check-abstract`` fails an input without gate area or an
output without diffusion area, and its bad-input run drops the gate area of
``s_axis_tvalid``. ``doc/integration.rst`` states what the chip's check
reads.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Tree stage, slow spread
     - Routed
   * - H1
     - layers, rule and estimates; new order; channel target 0; blend-loop
       fix
     - 0.941 ns; SRAM 0.772 to 0.811 ns; ctrl_clk 0.040 ns before the
       crossing registers
     - final: setup +0.549 ns slow, hold +0.133 slow and +0.042 ns fast
       (flow's report); spread 0.928 ns; SRAM 0.700 to 0.808 ns; ctrl_clk
       0.064 ns after
   * - H3
     - H1 with gates to their registers and 200 um buffer spacing
     - 1.073 ns
     - not routed
   * - H5
     - H1 with gates to their registers
     - 1.050 ns
     - stopped after the tree stage
   * - H4
     - H1 with a buffer beside each macro's clock pins
     - 0.941 ns; SRAM 0.839 to 0.859 ns; ctrl_clk 0.055 ns after the
       crossing registers
     - final: setup +0.147 ns slow in sign-off; SRAM 0.751 to 0.899 ns;
       ctrl_clk 0.161 ns after; spread 0.922 ns (flow's report)
   * - H6
     - H4 with the ctrl_clk step in the ECO
     - (H4's tree)
     - stopped in detailed routing

Whole sign-off run of run H1
----------------------------

The views were rebuilt from H1's final database (``make views``), with the
antenna figures in the LEF. ``signoff run signoff/dbs.toml --record -j 6``
on that database and those views, in H1's build folder, ended in SIGNOFF
FAIL: 29 checks passed, ``electrical`` failed, and frozen, levels, faults
and record were not applicable (DRC 2,126 s of the run). The one failure is
a slew at a macro input at fast, in func and shift alike:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 169 s
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_map_tiles.u_tile1_even.u_macro/B_MEN 0.3812 ns (at most 0.38)
           fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_map_tiles.u_tile1_even.u_macro/B_MEN 0.3812 ns (at most 0.38)

The ECO had found that pin at 0.94 ns against the slow limit of 0.595 ns
and upsized its driver, a buffer about 300 um away at the end of the
channel; at fast the pin's limit is 0.38 ns. Figures of the run
(``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (release 1.1)
     - Run H1
   * - Setup, func, slow / typical / fast
     - +0.265 / +1.856 / +2.549 ns
     - +0.286 / +2.011 / +2.554 ns
   * - Setup, shift, slow
     - +23.700 ns
     - +24.426 ns
   * - Hold, func, slow / typical / fast
     - +0.163 / +0.104 / +0.052 ns
     - +0.113 / +0.077 / +0.043 ns
   * - Hold, shift, fast
     - +0.052 ns
     - +0.043 ns
   * - Mean clock arrival at slow, core_clk / ctrl_clk
     - 2.036 / 2.348 ns
     - 1.994 / 1.978 ns
   * - Port skew (sign-off ``clocks``)
     - 0.672 ns
     - 0.638 ns
   * - Clock slew at typical
     - 64.4 ps
     - 63.9 ps
   * - Power on the sustained workload, typical
     - 99.05 mW
     - 98.32 mW
   * - of it clock power
     - 28.96 mW
     - 28.41 mW
   * - IR drop, worst rail
     - 0.15%
     - 0.16%
   * - Cell area, placed cells
     - 886,808 um2, 56,145
     - 875,294 um2, 55,420
   * - DRC, LVS, routing, antenna
     - clean
     - clean

The project's checks passed on H1's database (``make -k`` of the targets of
``make signoff-checks``, each bad-input run failing as it should): clock
report 0.212 ns at slow and 0.093 ns at fast for the worst core_clk port
register (limit 0.3 ns), blend loop +0.873 ns, scan shift, abstract (44 of
44 with the antenna rule) and read-back of the views.

Clock cells and hold buffers on the final databases (``make clock-cells``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Run G
     - Run H1
   * - Tree buffers of the tree builder
     - 997
     - 996
   * - Repeaters on long tree nets
     - 38
     - 42
   * - Branch buffers (strips, channels, SRAM)
     - 232
     - 232
   * - Delay buffers (of them ctrl_clk)
     - 42 (15)
     - 45 (12)
   * - Register leaf buffers
     - 4
     - 3
   * - Dummy loads of the tree builder
     - 367
     - 367
   * - Hold buffers
     - 1,384
     - 654
   * - of them functional / scan / port / functional and scan
     - 953 / 207 / 125 / 92 (and 7 others)
     - 416 / 180 / 2 / 56

The hold buffers halved. Most of the drop is at the macro inputs (212 in
run G by the flow's own split, none in H1) and at the ports (125 to 2).
H1's SRAM advance is larger (0.70 to 0.81 ns against 0.58 to 0.71 ns), and
the advance covers most of the macro input hold by design; the cause of the
change at the ports was not analysed. The scan hold buffers fell only from
207 to 180. Ordering the scan chains by clock branch was not
tried in this round.

What stays open after this round
--------------------------------

- Register spread. H1's final database spreads the core_clk registers over
  0.928 ns at slow and 0.419 ns at fast (``make clock-spread``), against the
  0.50 ns aimed at; run G had 0.956 and 0.438 ns. The clock layers and the
  new order did not change the tree's shape, and two attempts at it (gates
  beside their registers, with and without 200 um buffer spacing) widened
  it. The late tail is the depth of some gated trees (16 cells on the path
  against 10) and their detour (3 times the distance). What limits it is the
  tree builder: it builds each gate's tree on its own, from the gate, and
  the flow cannot set how deep each one is. A third attempt would build the
  top of the tree itself (trunks to regions, the tree builder only below
  them, as ``signoff help closing`` describes for own trunks), or clone each
  gate beside its groups of registers; the second changes the netlist that
  the equivalence checks compare.
- The ctrl_clk delay chain reads about 0.10 ns later routed than estimated.
  H1 ends within the 0.10 ns asked for (0.064 ns), but by the margin that
  the tree stage happened to leave; the ECO step of run H6, which measures
  the chain on the routed wires, was not carried through a whole run.
- The SRAM advance's lowest pin is at 0.7004 ns on H1's final database,
  within the range by 0.4 ps. H4, with the macro buffers, gave 0.751 ns but
  +0.147 ns of setup on the clutter-lock divider, far from the macros; why
  that path lost 0.14 ns against H1 was not analysed.
- Scan chains ordered by clock branch, which might cut the 180 scan hold
  buffers, were not tried.

Run H7: macro inputs buffered by the ECO
----------------------------------------

The ECO's limit step (``::eco_limit_drivers`` in ``flow/eco.tcl``) upsized
the driver of a macro input with a slew miss, wherever that driver was.
It now puts a buffer beside the macro instead, off the edge that holds the
pin, for a miss or a value within 10% of the limit (commit da2aa5e). Run H7
restarts at the detailed route from H1's tree and global route, whose
inputs are unchanged; its routed database before the ECO equals H1's
(+0.143 ns setup at slow in the ECO's extraction, as for H1). The ECO added
12 buffers beside macro inputs, 46 hold buffers and resized 25 cells, and
its result passed the flow's acceptance (setup at slow +0.306 ns in the
ECO's extraction, no limit miss).

The views were rebuilt from H7's final database (``make views``), and
``signoff run signoff/dbs.toml --record -j 6`` on it ended in SIGNOFF PASS:
30 checks passed; frozen, levels, faults and record not applicable (DRC
2,170 s). It wrote ``runs/signoff.csv``. Every project check passed on the
same database (``make -k`` of the targets of ``make signoff-checks``, each
bad-input run failing as it should). A ``make signoff`` from a clean
checkout of the commit that holds these views and this record has not been
run; see the README.

Before and after, release 1.1 (run G) against run H7, both whole sign-off
runs unless the line names another source:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (release 1.1)
     - Run H7
   * - core_clk register spread, slow / fast (``make clock-spread``)
     - 0.956 / 0.438 ns
     - 0.927 / 0.419 ns
   * - Channel branch drift, tree stage to routed (``make clock-branches``)
     - +0.080 to +0.209 ns
     - -0.004 to +0.062 ns (H1's tree stage; H7's final database)
   * - Strip drift
     - -0.018 to +0.027 ns
     - -0.014 to +0.028 ns
   * - SRAM advance at slow, 24 pins (``make clock-spread``)
     - 0.583 to 0.714 ns
     - 0.7005 to 0.8107 ns
   * - ctrl_clk after the crossing core_clk registers at slow
     - 0.389 ns
     - 0.064 ns
   * - Clock power, typical, sustained workload
     - 28.96 mW
     - 28.41 mW
   * - Total power
     - 99.05 mW
     - 98.32 mW
   * - Tree, repeater, branch, delay, leaf, dummy-load buffers
     - 997, 38, 232, 42, 4, 367
     - 996, 42, 232, 45, 3, 367
   * - Hold buffers (functional, scan, port, mixed)
     - 1,384 (953, 207, 125, 99)
     - 654 (416, 180, 2, 56)
   * - Setup, func, slow / typical / fast
     - +0.265 / +1.856 / +2.549 ns
     - +0.290 / +1.999 / +2.545 ns
   * - Setup, shift, slow
     - +23.700 ns
     - +24.421 ns
   * - Hold, func, slow / typical / fast
     - +0.163 / +0.104 / +0.052 ns
     - +0.113 / +0.077 / +0.043 ns
   * - Hold, shift, slow / typical / fast
     - +0.163 / +0.104 / +0.052 ns
     - +0.141 / +0.091 / +0.043 ns
   * - Blend loop at slow, sign-off / ``make check-blend-loop``
     - +0.772 / +0.997 ns
     - +0.640 / +0.875 ns
   * - Port registers, core_clk, slow / fast (sign-off ``clocks``)
     - 0.249 / 0.097 ns
     - 0.216 / 0.093 ns
   * - Clock report, worst core_clk port register, slow / fast
     - 0.244 / 0.097 ns
     - 0.212 / 0.093 ns
   * - Clock slew at typical
     - 64.4 ps
     - 63.5 ps
   * - Electrical
     - 19 of 19
     - 19 of 19 (worst slew at fast 0.224 ns against 0.38 ns)
   * - IR drop, VDD / VSS
     - 0.14 / 0.15%
     - 0.16 / 0.15%
   * - DRC, LVS
     - clean; 180,013 instances
     - clean; 180,298 instances, 55,813 nets, 452 ports
   * - Cell area, placed cells
     - 886,808 um2, 56,145
     - 875,316 um2, 55,432
   * - Views read back, largest difference slow / fast
     - +0.315 / +0.104 ns
     - +0.283 / +0.089 ns

Hold at every corner and the blend loop are lower than in release 1.1 but
positive, as this round requires. Setup at slow stays above +0.265 ns.

Release run
-----------

``signoff run signoff/dbs.toml --release -j 6`` on the tree of commit
50e1598 (run H7's database, views and ``runs/signoff.csv``) ended in
SIGNOFF PASS: 31 checks passed, the record 20 of 20 against
``runs/signoff.csv``; frozen, levels and faults not applicable. Its DRC ran
the kit deck without the extra rule sets, which the release bars leave out
above 10,000 cells; the ``--record`` run above ran them and passed.

Clean clone
-----------

A clone of commit da2aa5e (run H7's flow) beside the working copy, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``. During its
detailed route it was moved to commit 50e1598, which adds run H7's views,
``runs/signoff.csv``, the layout picture and documents, none of which the
flow reads. Its tree stage's constraints, the ECO's acceptance report and
the final stage's report equal run H7's line for line, its final SPEF
equals run H7's apart from the header, and the LEF, both Liberty models and
the pin order that it built equal the committed views byte for byte.
Its ``make signoff`` exited with status 0 after 8,578 s (other runs shared
the machine for part of it): SIGNOFF PASS with 30 checks (the record
written, not compared, since the run had ``--record``), the
``runs/signoff.csv`` it wrote equal to the committed one, and every project
check passed with each bad-input run failing as it should. It is not the
clean checkout of the release commit that a release needs: it began at
da2aa5e and ran with ``--record``.

Run H8: repeaters for far loads only
------------------------------------

The third attempt at the spread started from a trace of the latest
registers' clock paths on run H7's tree stage (placement estimates). The
register ``u_scan_conv.dep_amp[1]``, 0.56 ns after the mean, hangs on leaf
buffer ``clkbuf_leaf_114_core_clk_regs``, which stands 44 um from its tree
buffer ``clkbuf_6_29_0_core_clk_regs``. Between the two stood six repeaters
in a row, placed from x 1,682 to 1,838 um, away from the leaf buffer at
x 1,495 um: about 800 um of wire and 0.68 ns at slow from the tree buffer's
output to the leaf buffer's input. The control unit's pipeline gate (the
latest registers of run G and H7) and the dwell copy gate sat behind such
chains too. They come from the flow's repeater step
(``flow/clock_repeaters.tcl``): it split a tree net with any load more than
300 um from its driver by a repeater halfway to the centre of all its
loads, and moved all of them, the near ones too, behind the repeater; a net
with one far load and a near one took a repeater each pass, six passes in
all, each nearer the far load. These chains are the depth and the detour
that the analysis of run G found at the late end; that analysis had put
them down to the clock gates' own trees.

Run H8 (commit 2d9e7d8) changes that step only: the loads over 300 um from
the driver, grouped by place, get a repeater halfway to them, and the near
loads stay on their driver. Its global route left two gcells one track over
(Metal3 and Metal5) at the mouth of the channel between dwell macros b1 and
b0 after the stock 30 rounds of congestion repair, with the overflow still
falling; with up to 60 rounds (commit 97b7696) it was clear at round 34.
H8 restarts from run H7's placement, whose inputs are the same. Its tree
stage ran with an earlier wording of the step's header comment; the code
was the same as in 2d9e7d8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H7
     - Run H8
   * - Repeaters on tree nets
     - 42
     - 15 at the tree stage, 14 in the final database
   * - Clock gates that the gate step lifted (tree stage log)
     - 9, registers 0.11 to 0.68 ns late
     - 2, 0.105 and 0.176 ns late
   * - core_clk spread at the tree stage, slow / fast (``make clock-spread``)
     - 0.941 / 0.415 ns
     - 0.487 / 0.235 ns
   * - core_clk spread at global route, slow (flow's report)
     - 0.978 ns
     - 0.496 ns
   * - Global route, setup at slow / hold at fast (flow's report)
     - -0.147 / -0.090 ns
     - -0.068 / +0.015 ns
   * - core_clk spread routed, slow / fast (``make clock-spread``)
     - 0.927 / 0.419 ns
     - 0.547 / 0.279 ns
   * - Latest registers against the mean, routed, slow
     - +0.637 ns (control unit pipeline, 19 cells)
     - +0.385 ns (five map-tile registers at the east edge, 16 cells)
   * - Branch drift, tree stage to routed, slow
     - -0.014 to +0.062 ns
     - -0.008 to +0.062 ns (west_channel_0 +0.062, east_channel_0 +0.037)
   * - SRAM advance at slow, 24 pins
     - 0.7005 to 0.8107 ns
     - 0.7212 to 0.8403 ns
   * - ctrl_clk after the crossing core_clk registers, slow
     - 0.064 ns
     - 0.102 ns (0.010 ns before them at the tree stage)
   * - Hold buffers (functional, scan, port, functional+scan)
     - 654 (416, 180, 2, 56)
     - 533 (335, 52, 124, 22)
   * - Clock power, typical, sustained workload (sign-off)
     - 28.41 mW
     - 27.83 mW
   * - Total power
     - 98.32 mW
     - 97.65 mW
   * - Setup at slow, ECO's extraction before / after the ECO
     - +0.143 / +0.306 ns
     - +0.140 / +0.059 ns
   * - Setup at slow, func (sign-off)
     - +0.290 ns
     - +0.035 ns (``u_comp.table_sin_q[9]`` to ``high_qs_q[21]``)
   * - Hold, func, slow / typical / fast (sign-off)
     - +0.113 / +0.077 / +0.043 ns
     - +0.097 / +0.068 / +0.049 ns
   * - Electrical (sign-off)
     - 19 of 19
     - 17 of 19: ``u_dwell.u_dwell_a1.u_macro/A_DOUT[56]`` drives 65.43 fF
       against 64 fF at slow
   * - Port registers, core_clk, slow / fast (sign-off ``clocks``)
     - 0.216 / 0.093 ns
     - 0.181 / 0.098 ns
   * - IR drop, VDD / VSS; LVS
     - 0.16 / 0.15%; clean
     - 0.14 / 0.17%; clean (180,261 instances)

``signoff run signoff/dbs.toml --record -j 6`` on H8's final database (its
views rebuilt in the run's own checkout) ended in SIGNOFF FAIL: 29 checks
passed and electrical failed on that one macro output, whose load the ECO's
own extraction had put under the limit. Every project check passed on the
same database. Its ``runs/signoff.csv`` was not committed.

H8 halves the spread and lowers clock power, hold buffers and the scan hold
buffers (180 to 52, without reordering the chains), and it keeps the SRAM
advance 21 ps inside its bound. It is not released, and the flow is set
back to run H7's (commit a28f57d), for two reasons. Setup at slow falls
from +0.290 to +0.035 ns, below release 1.1's +0.265 ns that this round
must keep. The worst path, from the phase table register
``u_comp.table_sin_q[9]`` to the pipeline register ``high_qs_q[21]``,
drives its loads through a chain of one buf_2 and five buf_1 repair
buffers (3.2 ns at slow in the ECO's extraction). In H7 the capture
registers, behind the pipeline gate, arrived about 0.6 ns after the mean,
and the path was not among the worst (H7's worst is +0.290 ns); in H8 the
capture clock arrives 0.18 ns before the launch clock. The ECO's changes
then took at least another 0.08 ns from the path (+0.140 ns or more
before, +0.059 ns after), which the ECO's own timing of the nets it
changed did not see. And the
ctrl_clk chain ends 0.102 ns after its crossing registers, over the
0.10 ns asked for, by the drift of about 0.10 ns that routing adds to it
and that H7 met only by the tree stage's margin. The spread target of
0.50 ns is missed by H8 too: five registers at the east edge of the map
column (``u_tile0_even.a_dout_q[31]`` and its neighbours) sit 750 um from
their tree buffer behind three repeaters, 0.385 ns after the mean, and
without them the routed spread would be about 0.41 ns. What a next round
would need is named in the README's open items.

Release 1.2
-----------

Release 1.2 is commit 959e27e: run H7's flow (that of commit da2aa5e), its
views, ``runs/signoff.csv`` and layout picture, with documents. A clone of
that commit beside the working copy, with an empty build folder, ran
``make signoff`` without flags, as a new user would. It exited with status
0 after 7,792 s (run H8's stages and sign-off shared the machine for most
of it). Every stage ran from synthesis on. Sign-off ended in SIGNOFF PASS
with 31 checks passed (frozen, levels and faults not applicable): the lock
3 of 3, rebuilt 4 of 4, goals 2 of 2, and the record 20 of 20 against the
committed ``runs/signoff.csv``. Every project check passed, and each
bad-input run failed as it should. The final SPEF equals run H7's apart
from its date line, the LEF, both Liberty models and the pin order that it
built equal the committed views byte for byte, and every figure and item
text of its sign-off report equals that of run H7's ``--record`` run, apart
from the bench's simulation time. The README's figures, which come from run
H7, are therefore those of this run too.

``signoff run signoff/dbs.toml --release -j 6`` on that checkout, after
its ``make signoff``, ended in SIGNOFF PASS with 31 checks passed, the
record 20 of 20 against ``runs/signoff.csv`` (1,026 s). Its DRC ran the kit
deck without the extra rule sets, which the release bars leave out above
10,000 cells; the ``make signoff`` run before it ran them and passed.

Before and after
----------------

Release 1.1 (run G) against release 1.2 (run H7), with run H8, the third
attempt at the spread, which is not released. Sign-off figures unless the
line names another source; spread, drift, SRAM advance and ctrl_clk offset
from ``make clock-spread`` and ``make clock-branches`` on each final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run G)
     - Release 1.2 (run H7)
     - Run H8 (not released)
   * - core_clk register spread, slow / fast
     - 0.956 / 0.438 ns
     - 0.927 / 0.419 ns
     - 0.547 / 0.279 ns
   * - Drift, tree stage to routed, slow: east, east_channel_0,
       east_channel_2
     - +0.027, +0.209, +0.099 ns
     - +0.028, +0.037, +0.024 ns
     - +0.009, +0.037, +0.003 ns
   * - west, west_channel_0, west_channel_2, tree
     - -0.018, +0.201, +0.080, -0.044 ns
     - -0.014, +0.062, -0.004, -0.011 ns
     - +0.009, +0.062, -0.006, -0.008 ns
   * - SRAM advance at slow, 24 pins
     - 0.583 to 0.714 ns
     - 0.7005 to 0.8107 ns
     - 0.7212 to 0.8403 ns
   * - ctrl_clk after the crossing core_clk registers, slow
     - 0.389 ns
     - 0.064 ns
     - 0.102 ns
   * - Clock power, typical, sustained workload
     - 28.96 mW
     - 28.41 mW
     - 27.83 mW
   * - Tree, repeater, branch, delay, leaf, dummy-load buffers
       (``make clock-cells``)
     - 997, 38, 232, 42, 4, 367
     - 996, 42, 232, 45, 3, 367
     - 999, 14, 232, 33, 1, 367
   * - Hold buffers (functional, scan, port, functional+scan)
     - 1,384 (953, 207, 125, 99)
     - 654 (416, 180, 2, 56)
     - 533 (335, 52, 124, 22)
   * - Setup, func, slow / typical / fast
     - +0.265 / +1.856 / +2.549 ns
     - +0.290 / +1.999 / +2.545 ns
     - +0.035 / +1.996 / +2.598 ns
   * - Hold, func, slow / typical / fast
     - +0.163 / +0.104 / +0.052 ns
     - +0.113 / +0.077 / +0.043 ns
     - +0.097 / +0.068 / +0.049 ns
   * - Blend loop at slow, sign-off / ``make check-blend-loop``
     - +0.772 / +0.997 ns
     - +0.640 / +0.875 ns
     - +0.687 / +0.960 ns
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical, one macro output)
   * - Wall time of ``make signoff`` from a clean checkout
     - 7,254 s (``--record``, clone of d680d78)
     - 7,792 s (release commit 959e27e, no flags)
     - not run
