Spare cells and the metal-only ECO
==================================

Release 1.2 (commit 959e27e, run H7) has no spare cells, so any change after
the chip's base masks needs new base masks. Release 1.3 puts spare cells into
the base layers and makes a first functional change, ``CTRL.LOCK_HOLD`` and
the identifier 0x0DB50101, as a metal-only ECO on them (doc/specification.rst,
sections Spare cells and Clutter lock; doc/design_review.rst, section Release
1.3). This record lists every run of that work, the failed ones too. Flow
runs restart at the spares stage from the placement of run H7, whose inputs
are unchanged, on 8 threads; ECO routes run on 4.

The lock now holds ``signoff/dbs_eco.limits.toml`` beside the base's limits,
the bench and the pending list. ``signoff run signoff/dbs.toml --only lock``
and the same for ``signoff/dbs_eco.toml``: 3 of 3 items each (3 locked files
unchanged, the pending rows, the level's limits included).

Spare plan
----------

``flow/spares_plan.py`` writes ``flow/spares.json`` from the floorplan's
values; ``flow/spares.tcl`` is the flow stage ``spares`` between placement
(after the scan stitch) and the tree. The first plan had 88 groups of 21
cells (no delay cell, 16 um clearance from the macros both ways, no rule for
the channels' ends). On run H7's placement, with the groups added,
``scripts/check_floorplan.tcl`` passed every item but one: 111 cells of 23
groups stood within a macro's 10 um halo. The halo is not a placement
keep-out in this flow (2,239 logic cells stand in it too) and the
specification bars only the keep-out and the macros, so the item was taken
out of the check. Sign-off's structure, equivalence and crossings checks
passed on that netlist (``--only``, 18, 28 and 30 s), and its early check
passed with the spare flip-flops' clock pins tied low.

Base runs
---------

Run S1 (commit d4f1761, first plan)
  The tree stage gave setup +0.153 ns at slow (run H7: +0.215 ns), hold
  +0.159 and +0.044 ns, SRAM advance 0.847 to 0.886 ns. Global route stopped
  with 4 gcells over capacity after 30 rounds (GRT-0116), all at x 864 to
  871 um, y 511 to 576 um: the east end of dwell set B's channel, where the
  macros' read data leave for the middle region. The congestion report names
  the tie nets of group ``spare_g25``, whose point the plan had snapped to
  x 885 um, right at that end. Cause: a group in the mouth of a channel.
  Fix (commit 7ee0d13): no group within 60 um of a channel's open end, a
  point there moves sideways beside the macros, and 24 um clearance across
  from a macro. 90 groups.

Run S2 (the plan of commit 7ee0d13, 90 groups of 21 cells), stopped
  Stopped in the tree stage to add a delay cell to every group: the ECO's
  edits on run H7's netlist with the groups added (below) showed its two new
  paths between clocks short by 0.067 and 0.069 ns of hold at fast on
  placement estimates, and two buffers of a group did not mend one of them.

Run S3 (the plan of commit 322cde3, 90 groups of 22 cells)
  Tree stage: setup +0.153 ns at slow, hold +0.144 and +0.052 ns, SRAM
  advance 0.850 to 0.891 ns; ctrl_clk balanced to -0.034 ns after
  legalizing. Global route clean (0 gcells over), setup -0.124 ns on its
  estimates (run H7: -0.147 ns). Routed, before and after the flow's own
  ECO: setup -0.098 and +0.205 ns at slow (run H7: +0.143 and +0.306 ns),
  hold +0.016 and +0.028 ns at fast, SRAM advance 0.739 to 0.846 ns, and
  the ctrl_clk registers 0.133 ns after their crossing core_clk registers
  at slow, over the specification's 0.10 ns. Between the tree stage and the
  routed block that offset moved 0.099 ns later (run H7: 0.116 ns), so the
  tree stage's window of +-0.05 ns about 0 leaves it to chance. Fix (commit
  afdfcff): the tree stage aims ctrl_clk 0.10 ns early. S3's final
  database serves the ECO's development below; it is not signed off.

Run S4 (commit afdfcff, S3's placement and spares)
  Tree stage: ctrl_clk 0.061 ns early after legalizing (two delay buffers
  taken out), setup +0.153 ns at slow. Global route clean, setup -0.038 ns
  on its estimates, ctrl_clk 0.006 ns early. Routed, before the flow's own
  ECO: setup -0.142 ns at slow, hold +0.028 ns at fast, SRAM advance 0.795
  to 0.856 ns at slow, ctrl_clk 0.025 ns after its crossing registers.
  After it: setup +0.169 ns at slow (flow's estimate), 0 limit violations.
  Final report: setup +0.431 ns at slow, hold +0.028 ns at fast.

  Whole sign-off run ``signoff run signoff/dbs.toml --record -j 6`` on its
  final database (with its views copied into ``views/base/``): SIGNOFF
  PASS, 30 checks passed (lock 3 of 3, rebuilt 5 of 5 with the spare list,
  goals 2 of 2), frozen, levels, faults and record not applicable. Setup
  WNS +0.152, +2.013 and +2.622 ns at slow, typical and fast; hold +0.141,
  +0.093 and +0.027 ns; shift setup +24.383 ns at slow; blend loop +0.743
  ns at slow; electrical 19 of 19; clock pin slew 64.8 ps; power 98.60 mW
  (clock 28.66 mW); IR drop 0.146%; DRC clean with the extra rule sets; LVS
  clean; 57,454 cells placed, 903,335 um2 of cells. The worst setup path is
  the clutter lock's divider (``u_clutter_lock.divisor_triple[0]`` to
  ``remainder[24]``), 0.138 ns below release 1.2's +0.290 ns; run H4 had
  shown that path to move by 0.14 ns with small placement changes, and the
  cause in S4 was not traced further.

  Project checks on the same database (one make call with the flow's
  stages marked done): check-model, check-xcheck, check-floorplan (77
  items, largest distance from a register 174.5 um to a spare flip-flop and
  163.8 um to a group), check-floorplan-fails (9 items fail as they
  should), spares-report (1,980 spares, all unused; 26,944 um2, 3.73% of
  722,719 um2 of logic cells), check-scan (16 chains, 5,433 flip-flops, 180
  unused spares off the chains) and its failing run, check-blend-loop
  (+0.970 ns) and its failing run, check-clocks (core_clk port registers
  within 0.240 ns at slow and 0.096 ns at fast) and its failing run,
  check-abstract and its failing run, handoff-readback (10 of 10) and its
  failing run: all passed. ``make clock-spread``: SRAM advance 0.8173 to
  0.8714 ns at slow over the 24 pins, ctrl_clk 0.039 ns after its 380
  crossing registers at slow, register spread 1.024 ns at slow and 0.453 ns
  at fast.

  A first attempt at those checks through ``make signoff-checks`` started
  the flow again from synthesis, because the make that it calls does not
  carry the outer make's ``-o`` flags, and was stopped at placement. It
  rewrote ``1_2_yosys.v`` while the sign-off run was going (its equivalence
  check had read the file before, its gate-level simulation after); the
  rewritten netlist differs from run H7's only in the checkout's path in
  its source attributes (``diff``: 21,756 lines, all ``src`` attributes).
  The floorplan and the first two placement steps were rewritten too and are
  not inputs of the final database.

ECO development
---------------

``flow/eco_lock_hold.tcl`` makes the change's netlist edits from spare
cells alone: ``ctrl_value[2]`` on ``ctrl_clk`` with a spare multiplexer as
its load enable, two OR terms in the read data (bit 2 for ``CTRL``, bit 0
for the identifier, whose select comes from read data bit 26's D), the
staging and copy flip-flops of the hold, and the offset enable gated by an
AND-OR-invert gate, with the loads that do not lead to the offset kept on
the ungated enable. Each new flip-flop joins the clock leaf and scan
chain of a nearby register of its own clock root. On run H7's final
netlist with the spare groups added (not legalized, for the netlist only),
sign-off's equivalence against the synthesized patched RTL passed (6 of 6,
33 s), and against the base RTL failed on 18 registers
(``s_axil_rdata[0]``, the 16 offset bits and ``s_axil_rdata[2]``).

``flow/eco_route.tcl`` routes only the touched nets. Four ways were tried on
run H7's final database with a test change of four edits (9 nets):

- the incremental global route and a detailed route of the database read
  back from disk (the sequence of sign-off's closing notes): 0 violations
  in 12 min 44 s, but two untouched nets far from the edits were routed
  again, because the router repairs every marker of its own checker, and
  their Metal4 jogs stand closer to clock branch wires than the branches'
  non-default rule allows;
- every untouched net made special, its wires held as fixed special
  wiring: routes once its guides are cleared (1 min 39 s, 9 nets changed),
  but any pin access then crashes (signal 11 in ``dbITerm::setAccessPoint``),
  so it cannot connect a spare output;
- pin access first, then the nets held: 22 min and 3 violations left;
- every untouched net held by taking away its guides and its non-default
  rule while the touched nets are routed, then both put back and each
  net's own wire encoding restored where its shapes are unchanged: exactly
  the 9 touched nets changed (shapes, wire encoding and DEF text agree), 0
  router and 0 antenna violations, new wires on Metal2 and Metal3 only,
  5 min 34 s; 11 nets in 11 min 36 s with a spare's open output, which needs
  pin access. Sign-off ``--only frozen,routing,antenna``: frozen 5 of 5,
  routing 6 of 6, antenna passed; cells added, removed, resized and moved
  0, ``nets_rerouted`` 9 and 11. This is the method of the ECO stage. Its
  verification fails on a bad input: one Metal3 segment added to an
  untouched net after the route stops it with FLW-0989.

Continuous integration
----------------------

CI now also builds the patched copy (``make eco-src``), runs the ECO
level's lock, design, bench, coverage and mutants checks
(``ci-eco-function``), the four-state reset check of the patched RTL, the
ECO's edits on the placed base with the ECO level's early check
(``eco-signoff-early``), and the spare plan's regeneration check. A clean
clone of commit 7ee0d13 ran ``.ci/run`` with an empty HOME and failed in
``ci-flow`` after 13 min: ``check_setup`` listed the 180 spare flip-flops'
clock pins as unclocked. The CI flow check now leaves out exactly those
pins whose net is a spare tie net; on a scratch copy of the placed base with
a register's clock moved onto a tie net and one spare's clock taken off its
tie, it fails and names both. A clean clone of commit adef403 then ran
``.ci/run`` with an empty HOME and passed in 17 min 13 s (both levels'
lock, design, bench, coverage and mutants checks, 5 of 5 each; both
four-state reset checks; the flow through the spares; both levels' early
checks; the floorplan check's failing run).

ECO on run S3's base
--------------------

The ECO stage on run S3's final database (not signed off, since its
ctrl_clk offset misses; the netlist and spares are those of run S4), 4
threads:

- Hold plan (``flow/eco_hold.tcl``, own session, 300 s): one spare delay
  cell on each new path between clocks, ``lock_hold_q`` (-0.014 ns at fast
  on placement estimates) and ``ctx_lock_hold`` (-0.052 ns).
- First attempt: the stage stopped in ``global_route -end_incremental`` on
  an assertion in ``GlobalRouter::removeWireUsage``, with or without timing
  views and parasitics in the session. Five of the 53 touched nets already
  ran on Metal4 in the base, and the ECO's route was limited to Metal2 and
  Metal3. With Metal2 to Metal4 (and, in a parallel try, to Metal5) the
  global route ran; with Metal2 to Metal4 the detailed route of the
  touched nets alone ended with 5 violations after 10 iterations: 4 shorts
  and 1 spacing on Metal2, each between a new wire at a spare cell's pin and
  a held net that the base had routed over that pin (``net15164``,
  ``net13811``, ``net11056``), and 1 antenna violation. So Metal4 changes;
  Metal5 and TopMetal1 keep the base's wires.
- Second attempt, in rounds (the stage of commit f7b0093): round 0 ran the
  router's full iterations, which cleared the shorts by moving the three
  held nets, and left 1 antenna violation on ``eco_ctrl_value_2``; a spare
  diode (``spare_g75_diode_0``) went on it, and round 1 routed all touched
  nets again: 0 router and 0 antenna violations, new wires on Metal2,
  Metal3 and Metal4 only, 462 held nets written back in their own
  encoding. The comparison then failed the stage (FLW-0989) on the three
  held nets that the router had moved in round 0.

ECO on run S4's base
--------------------

The stage of commit 551a6bd, which counted held nets that the router moves
as touched, on run S4's final database, 4 threads. Hold plan as on S3. Round
0: 897 s of detailed route, 48 router violations left, 0 antenna
violations, and the router had moved 143 held nets to clear markers against
the touched nets' new wires, among them four ctrl_clk tree nets
(``clknet_0_ctrl_clk``, ``clknet_2_0_0_ctrl_clk``,
``clknet_3_1__leaf_ctrl_clk``, ``clknet_leaf_22_ctrl_clk``), most of them
in the register file's region. The run was stopped in round 1. Taking a
net's guides away does not freeze it: the detailed router rips up any net
in a marker's window, guides or not, and on S4's base (the same placement
and spares as S3, another clock tree and route) the touched nets' pins sat
under far more base wiring. Commit 551a6bd was reverted: a moved held net
fails the stage again.

Next: pick spare cells whose pins no base wire covers (the spare choice
can read the base's wires over each pin), keep the spare cells' pins free
in the base's route (small routing obstructions over their output pins),
and look again at holding the untouched nets as fixed wiring (special nets
crashed in pin access, FIXED wires stall the router).
