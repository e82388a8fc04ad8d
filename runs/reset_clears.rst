Reset clears across the domains
===============================

Sign-off's timing analysis turns on recovery and removal for the resets and
nothing more. OpenSTA leaves the timing arcs from the clear and preset pins to
the register outputs disabled unless a script enables them, and no script of
the project did, so nothing timed the change that a clear makes at a register
output on its way into registers that keep running. This record lists the
runs that measured and mended those paths. Flow runs use 8 threads, the
reset check 2 to 4.

The check
---------

``make check-reset-clears`` (``scripts/reset_clears.tcl``, netlist walk in
``scripts/reset_walk.tcl``) reads the final database one corner a session,
slow and fast, in ``func`` with the hand-off's extracted SPEF of that corner
(``build/handoff/dbs_slow.spef``, ``dbs_fast.spef``) and the constraints' 5%
derate, and enables the clear and preset arcs
(``sta::set_preset_clr_arcs_enabled 1``). From the last stage of each reset
synchronizer it finds the registers whose clear pins the reset reaches
through logic, then the endpoints that their outputs reach and that the same
reset does not clear. It reports the worst setup and hold slack from the
synchronizer to those endpoints, by kind (register, macro, port) and
capturing clock, and fails on a negative slack or on an endpoint without a
timed path. Scan data inputs whose scan enable ``func`` holds at 0 are listed
and not timed, and so are the SRAMs' BIST_EN inputs, which have no setup or
hold check in the macros' library views (sign-off does not time them either).

``make check-reset-clears-fails`` runs it at slow with two bad inputs read
after the constraints. 2 pF on the outputs of the ``CTRL`` register
(``scripts/reset_clears_slow.sdc``) gave ctrl_rst_n setup -8.868 ns at
``u_ingest.skid_data_q[17]``; the ``CTRL`` register's clear arcs disabled
(``scripts/reset_clears_cut.sdc``) left 151 input-unit endpoints without a
timed path. Both runs failed, on run S4's database (below).

Endpoints on run S4's netlist: the core reset clears 5,214 registers and
reaches 2,141 pins that it does not clear: 1,948 macro inputs, 148 ports, 31
pins of control-domain registers in ``dbs_regs`` and 14 of core registers and
clock-gate enables; 12 of the register pins are scan data inputs that
``func`` holds. The control reset clears 440 registers and reaches 387 pins:
151 of registers in ``dbs_ingest``, 182 in ``dbs_dwell``, 22 in other core
units, 32 ports; 56 of the register pins are scan data inputs that ``func``
holds.

Run S4 rebuilt
--------------

A build folder emptied by the change of machine was rebuilt with ``make
handoff`` at commit 2ea5993 (the flow of afdfcff). Its five base views equal
the committed ``views/base`` byte for byte, so it is run S4's layout. The
check on its final database:

.. list-table::
   :header-rows: 1

   * - Reset, check
     - slow
     - fast
   * - ``core_rst_n`` setup
     - -2.327 ns at ``scan_out[0]`` (through ``u_dwell.u_dwell_a0.dout_q[33]``);
       macros -1.856 ns at ``u_dwell_a0`` A_MEN; clock-gate enable -1.407 ns
       (``u_dwell.u_copy_gate``); ``bist_ack`` -0.986 ns; control registers
       +2.526 ns
     - +1.214 ns
   * - ``core_rst_n`` hold
     - +1.954 ns
     - +0.628 ns (``u_regs.irq_status[1]``)
   * - ``ctrl_rst_n`` setup
     - -0.830 ns at ``scan_out[15]``; core registers -0.098 ns at
       ``u_ingest.skid_data_q[17]`` (from ``CTRL.ENABLE``)
     - +2.075 ns
   * - ``ctrl_rst_n`` hold
     - +1.540 ns
     - +0.384 ns (``u_dwell.ctx_range_start[7]``)

Causes, read from the worst paths:

- The core reset's tree was built for recovery alone. From the synchronizer
  at the south edge (x 1,145 um) it reached the far registers through chains
  of buf_1 repair buffers, about 4 ns at slow.
- The scan chains snaked from the south band north, so each chain's last
  flip-flop lay in the north band, up to 1.5 mm from its ``scan_out`` port on
  the south edge: 1.2 to 1.4 ns of wire buffers. In ``func`` the port is timed
  against both clocks, and a reset clears that flip-flop.
- The macro enables and the clock-gate enable are reached through the map
  tiles' state registers, late because of the tree; at the macros the SRAM
  clock's advance (0.8 ns) shortens the cycle further.

Trials on run S4's placement (not runs of the flow)
  Setup repair with the clear arcs on for every path chased 1,680 failing
  endpoints inside the core reset's own registers (worst -3.19 ns), whose
  ends are both in reset, and was stopped. With those paths set aside it went
  from -2.15 to -0.29 ns (308 buffers, 38 resizes) on placement estimates;
  what stayed was the chain ends' wire to ``scan_out``. ``unset_path_exceptions``
  on the exception lists did not end within 20 minutes, so the exceptions
  live only in sessions that write no constraints.

Run T1
------

Flow of commit b0b34aa: chains end at the end nearer their ``scan_out`` port
(``flow/scan_stitch.tcl``); setup repair of the reset clears, with the paths
into registers of the same reset set aside (``flow/reset_paths.tcl``), at
placement after the spares (stage ``reset-place``, ideal clocks, margin
0.25 ns), on the built tree after the blend-loop step (stage ``reset-tree``,
margin 0.10 ns), and in the route-stage ECO with the other setup paths
(``flow/eco.tcl``, margin 0.3 ns). From synthesis at the same netlist; placement
onwards new.

- Placement: reset paths -1.318 ns before repair (run S4's placement:
  -2.140 ns), +0.242 ns after it (65 buffers, 7 resizes); all setup +0.242 ns.
- Tree: -0.674 ns before, +0.110 ns (core) and +0.132 ns (control) after
  (25 buffers, 7 resizes); hold +0.056 ns on estimates, unchanged.
- Global route: 0 gcells over capacity; setup -0.133 ns on its estimates
  (run S3: -0.124 ns).
- Route-stage ECO: 185 setup endpoints below the 0.3 ns margin at its
  start, worst -0.442 ns at ``u_dwell.u_copy_gate``'s enable, with the reset
  clears among them; the ECO passed acceptance (setup +0.045 -> +0.247 ns
  at slow, hold +0.003 -> +0.007 ns at fast, 39 -> 0 limit violations).
- Whole sign-off run ``signoff run signoff/dbs.toml --record -j 6`` on the
  final database: SIGNOFF PASS, 30 checks (1,691 s). Setup +0.229 /
  +2.034 / +2.654 ns at slow, typical and fast (worst path still the clutter
  lock's divider); hold +0.130 / +0.090 / +0.015 ns, the fast one an output
  hold at ``scan_out[10]`` (registers +0.022 ns); removal +0.147 ns at fast;
  port skew 0.350 ns at slow (bound 0.5 ns); power 98.56 mW, clock
  28.78 mW; IR drop 0.165%; cell area 904,437 um2, 57,501 cells placed;
  DRC and LVS clean; electrical 19 of 19.
- Reset check (``make check-reset-clears``), 23 of 23 items at each corner:

  .. list-table::
     :header-rows: 1

     * - Reset, check
       - slow
       - fast
     * - ``core_rst_n`` setup
       - +0.077 ns at ``scan_out[0]`` (through ``u_bist.dwell_bist_bm[33]``);
         macros +0.384 ns; clock-gate enables +0.626 ns; ports on core_clk
         +0.496 ns; control registers +2.562 ns
       - +2.206 ns
     * - ``core_rst_n`` hold
       - +1.714 ns
       - +0.194 ns at ``scan_out[5]``
     * - ``ctrl_rst_n`` setup
       - +0.118 ns at ``u_ingest.frame_errors[7]`` (from ``CTRL.ENABLE``);
         ``scan_out[15]`` +0.490 ns
       - +2.468 ns
     * - ``ctrl_rst_n`` hold
       - +1.297 ns
       - +0.228 ns at ``u_dwell.ctx_range_start[8]``

  ``make check-reset-clears-fails`` on T1: -4.318 ns with the loaded
  ``CTRL`` register, and endpoints without a timed path with its clear arcs
  disabled; both failed as expected.
- Project checks (``make -k`` of the ``signoff-checks`` targets with the flow
  stages marked done, 476 s): all passed with their failing runs, except
  ``make check-clocks``: ``u_bist.dwell_bist_bm[34]``, behind input port
  ``bist_bm[34]``, is clocked 0.344 ns before the core_clk register mean at
  slow (bound 0.300 ns), straight from the sixth-level tree buffer
  ``clkbuf_6_8_0_core_clk_regs`` instead of a leaf. The tree builder hung it
  there (so in ``4_cts.odb``, at x 532 um on the south edge), and
  ``flow/port_clock.tcl`` moves only port registers that are late by over
  0.25 ns. Not mended in T1; run U1 mends it (``port_clock.rst``).
- ``make clock-spread``: SRAM advance 0.8330 to 0.8987 ns at slow; ctrl_clk
  registers 0.003 ns before their crossing core_clk registers at slow;
  register spread 0.947 / 0.427 ns at slow and fast.
- Spare report: 1,980 spares, all unused; largest distance from a register
  to a spare flip-flop 176.1 um, to a group 164.0 um.

Excerpts in ``runs/reset_clears/`` are the check's own summaries
(``scripts/reset_clears.tcl``, ``reset_clears_<corner>.txt``) and the worst
core-reset setup path of its report, for S4 and T1. S4's were run on the
rebuilt S4 database in another build folder, whose path they name.

Clean checkout: a clone of commit 1ecd7d1 with an empty build folder ran
``make signoff`` without flags. Up to global route it gave T1's figures:
the same ``reset repair`` lines at placement and on the tree, the same
global-route timing summary, a ``route.guide`` equal byte for byte, and
the route ECO's ``5_4_eco_before.txt``, ``5_4_eco_after.txt`` and
``5_5_eco_accept.txt`` equal to T1's. Its final stage, sign-off and checks
had not ended when this record was written.
