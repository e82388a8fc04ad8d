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
OpenROAD (CTS-0132) and changed nothing. The spread target of 0.50 ns stays
open; see the end of this record.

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

The map tiles' pins were the lowest because each channel buffer drove the
clock pins of two macros directly, on a net that the router keeps on the
signal layers: at H1's global route the macro pins spread over 0.25 ns at
slow, against 0.04 ns on the tree stage's estimates. Run H4 gives each
macro a buffer beside its clock pins (they lie within 30 um of one another),
so that the channel nets join buffers only and route on the branch layers.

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
     - RUN_H4_ROUTED
