Port registers at the mean clock arrival
========================================

Port budgets count from the mean clock arrival at the port registers
(integration notes, Clocks), and the project's clock report
(``make check-clocks``, ``scripts/clock_report.tcl``) holds every port
register within 0.3 ns of the core_clk register mean. On run T1 it failed one
item: ``u_bist.dwell_bist_bm[34]``, the register behind input port
``bist_bm[34]``, was clocked 0.344 ns before the mean at slow. This record
lists the runs that mended it. Flow runs use 8 threads.

Cause
-----

Read on run U0's tree-stage database (below), whose tree up to the
port-clock step is T1's:

- The register sits on the south edge at x 532 um, under the west macro
  column and outside its channels, so it stays on the tree built by the
  tree builder. The builder hung it straight on
  ``clknet_6_8_0_core_clk_regs``, the net of a sixth-level buffer at
  (691, 38) um that also drives four leaf buffers (``clkbuf_leaf_285`` to
  ``288``) along the edge. The registers beside it hang on those leaves, one
  buffer later.
- ``flow/port_clock.tcl`` moved a port register only when it was more than
  0.25 ns after the mean; an early one stayed. ``flow/clock_leaves.tcl``
  gives a register on a branch net a buffer of its own only when its clock
  pin's slew exceeds 0.10 ns, and the sixth-level buf_16 drives it faster.
- On placement estimates, the plain register tree's leaves read about
  0.27 ns before the mean at slow; the gated clocks' leaves (``u_comp``
  phase clock, ``u_dwell`` copy clock) and the strip and channel branches
  read later. The register read 0.335 ns before the mean.

Run U0 (commit 1b52ce7, stopped at the tree stage)
--------------------------------------------------

A clean clone with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``. Its port-clock step sent each port register more
than 0.20 ns before the mean to the nearest leaf net of the whole buffer tree
whose registers arrived within 0.05 ns of the mean (else 0.15 ns). It moved
211 registers (``FLW-0975``), many onto strip and channel leaves 400 to
1,050 um away: with the plain tree's leaves at about -0.27 ns there was no
near leaf in the window, and the 0.20 ns bound took in registers that sat
on those leaves. The run was stopped after the tree stage.

Run U1 (commit 8eef241)
-----------------------

The port-clock step now moves a port register more than 0.25 ns before the
mean (the late side's bound) only down its own branch: to a net below its
net, through tree buffers, whose driver's output arrives within 0.05 ns of
the mean, else within 0.15 ns, the nearest such, else the one nearest the
mean, and only with a gain of at least 0.05 ns. A register on a leaf has
no net below and stays. On U0's tree database, with the register hung back
on ``clknet_6_8_0_core_clk_regs``, the step moved it alone, to
``clknet_leaf_288_core_clk_regs``.

A clean clone of 8eef241 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``. Synthesis, placement and the reset repair at
placement and on the tree gave T1's figures (the same ``FLW-0942`` lines:
-1.318 to +0.242 ns at placement, -0.674 to +0.110 ns core and +0.132 ns
control on the tree).

- Tree stage: the step moved the register from 0.335 ns before the mean to
  ``clknet_leaf_288_core_clk_regs`` (0.214 ns before, buffer 24.4 um away)
  and nothing else early; two late port registers moved up their branch, as
  before. The clock report on ``4_cts.odb`` (placement estimates): port
  registers within 0.238 ns at slow and 0.145 ns at fast, none outside.
  Flow summary: setup +0.212 / +2.729 ns, hold +0.135 / +0.050 ns at slow /
  fast; SRAM advance 0.849 to 0.891 ns; ctrl_clk 0.095 ns before the crossing
  registers.
- Global route: 0 gcells over capacity; setup -0.160 ns on its estimates
  (T1 -0.133 ns).
- Route-stage ECO: accepted; setup at slow +0.208 -> +0.164 ns, hold at fast
  +0.001 -> +0.006 ns, limit violations 37 -> 1 (T1: 39 -> 0). The leaf
  that took the register then drove nine registers, over the fanout limit
  of 8; the ECO split it (``clkbuf_leaf_288_core_clk_regs_eco_copy_1`` drives
  five of them, the register among them). The one limit left is the
  ``core_clk`` port's fanout of 9 in the flow's own report: six buffers and
  three antenna diodes (one at the input, two added by the detailed
  router); sign-off's electrical check passes (19 of 19).
- Final stage report: setup +0.400 / +2.597 ns, hold +0.147 / +0.023 ns at
  slow / fast, blend loop +0.996 ns at slow; 57,522 cells, 904,578 um2.
- ``make clock-spread`` on the final database: SRAM advance 0.8807 to
  0.9242 ns at slow over the 24 pins (bound 0.7 to 1.0 ns); ctrl_clk
  registers 0.008 ns before their crossing core_clk registers at slow
  (bound 0.10 ns), 0.054 ns at fast; register spread 0.951 / 0.429 ns.

The first ``make signoff`` of the clone failed in sign-off's ``rebuilt``
check (1 of 5: only the pin order equal), since the committed views were
T1's; the other checks that had ended passed. It was stopped there.
``make views`` copied U1's views, commit 1761ff0 holds them, and the clone
took that commit and ran ``make signoff SIGNOFF_FLAGS=--record`` again:
every flow stage was skipped by its stamp (inputs unchanged), and sign-off
and the project checks ran on U1's database.

That second ``make signoff`` exited with status 0:

- ``signoff run signoff/dbs.toml --record``: SIGNOFF PASS, 30 checks;
  frozen, levels, faults and record not applicable (DRC 2,755 s). Setup
  +0.144 / +2.016 / +2.643 ns at slow, typical and fast, the slow path from
  ``u_comp.table_sin_q[11]`` to ``u_comp.high_is_q[21]`` (T1 +0.229 ns);
  hold +0.128 / +0.090 / +0.014 ns, the fast one an output hold at
  ``scan_out[10]`` (registers +0.021 ns); shift setup +24.479 ns at slow,
  hold +0.021 ns at fast; port skew 0.248 ns at slow, 0.087 ns at fast
  (bound 0.5 ns); power 98.60 mW, clock 28.81 mW; IR drop 0.166%; cell area
  904,578 um2, 57,522 cells placed; DRC and LVS clean; electrical 19 of 19.
  ``runs/signoff.csv`` rewritten from it.
- ``make check-clocks``: PASS; core_clk port registers within 0.241 ns of
  the mean at slow (``u_bist.bist_dout[43]``) and 0.089 ns at fast, none
  outside 0.3 ns; ctrl_clk within 0.005 and 0.006 ns.
  ``make check-clocks-fails`` failed as expected.
- ``make check-reset-clears``: 23 of 23 items at each corner. Worst setup
  +0.091 ns (core reset, ``scan_out[0]``) and +0.457 ns (control reset,
  ``u_ingest.s_axis_tready``) at slow; worst hold +0.199 ns
  (``scan_out[5]``) and +0.212 ns at fast. ``make check-reset-clears-fails``
  failed as expected (-3.984 ns with the loaded ``CTRL`` register).
- ``make check-blend-loop``: +0.996 ns at slow (T1 +1.067 ns); its bad
  input failed (-1.612 ns).
- Floorplan, spare report (1,980 spares, none used; largest distance from
  a register to a spare flip-flop 176.1 um, to a group 164.0 um), scan
  shift, abstract and read-back of the views passed, each with its failing
  run.

Not done: the fanout of the leaf that takes a moved register is not
counted by the port-clock step (above: the route ECO split it), and U1 was
built once.
