Closure of the first sign-off misses
====================================

The first whole sign-off run (``first_signoff.rst``) failed on slack, clocks,
electrical and record. This record follows each class from the tool's own
lines to the cause, the fix and the figures before and after. All runs here
use 8 threads for the flow stages and start from the RTL with the BIST
read-back register (commit f9dd704), synthesized and placed once at commit
fcd80fc; each later run restarts at the clock tree stage.

BIST read-back (slack, setup at slow)
-------------------------------------

The path that failed, from the first whole run's ``timing/func/slow`` report:

.. code-block:: text

   Startpoint: u_bist.target[1]$_DFFE_PN0P_
   Endpoint: u_bist.bist_dout[13]$_DFFE_PN0P_
     6  116.5148    0.7372    0.6968    3.2737 ^ place14240/X (sg13g2_buf_1)
     6  192.4065    1.0427    1.2582    4.5319 v _128642_/Y (sg13g2_nor2_1)
     1  357.3293    4.5657    3.5396    8.7741 ^ _142738_/Y (sg13g2_a22oi_1)
     1  218.9200    1.3816    1.1122   11.1762 ^ place11396/X (sg13g2_buf_1)
                                      -1.5686   slack (VIOLATED)

The select decodes in ``dbs_bist`` at the south pins, gates the capture
flip-flops in both dwell channels and returns to the south pins in one cycle,
and three of its nets were long and unbuffered (slews of 1.0 to 4.6 ns). Two
causes, two fixes: the read-back now takes a register beside the dwell column
(and one for the map word in ``dbs_bist``), so each half of the path crosses
the die once, and design repair caps wire length (next section). The read
latency is four edges; the specification, the interface and the ``bist`` run
follow, and design review R3-1 and R3-2 record the review of the change.

Electrical (slew, capacitance, port buffers)
--------------------------------------------

The first whole run found 321 slew and 92 capacitance pins over their limits
at slow. The worst nets ran 500 um and more from one small gate
(``_128044_``, a ``nor2_1``, over 557 um; ``dwell_bist_bm[30]`` from one
flip-flop to four macros, 478 fF). Repair at global route had found only 128
slew and 18 capacitance violations on its own parasitics, and timing repair
later removed buffers. Fixes:

- ``repair_place.tcl`` and ``grt_pre.tcl`` run ``repair_design`` with a
  400 um wire cap and 20% slew and capacitance margins. At placement it found
  1,156 long wires and inserted 1,518 buffers; before global route, 603 long
  wires (left by buffer removal during placement repair) took 607 buffers.
- ``SKIP_BUFFER_REMOVAL = 1`` for timing repair from the tree on.
- ``scan_stitch.tcl`` gives a chain end a port buffer where the port was
  tied low in the RTL and had none (seven ``scan_out`` ports).

Clocks
------

The tree builder reached the registers in the strips outside the macro
columns only around the columns. ``strip_clock.tcl`` takes them off the tree
and gives each strip a branch through its column's gap, balanced at slow by
delay buffers at the head. ``port_clock.tcl`` moves a port register more than
0.25 ns after the mean up its branch. ``clock_leaves.tcl`` gives a register
left on a branch net its own leaf buffer. Each tree below was judged with the
project's clock report (``scripts/clock_report.tcl``) on ``4_cts.odb``, on
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - Commit
     - Change
     - core_clk at slow: earliest, mean, latest (ns)
     - Port registers over 0.3 ns at slow / fast, worst
     - Outcome
   * - first whole run, routed
     - 43c81cc
     - none
     - 1.771, 2.032, 3.018
     - 85 / 66, 0.812 ns (``u_ingest.skid_data_q[8]``)
     - sign-off 0.838 ns against 0.5
   * - 1
     - fcd80fc
     - west strip branch
     - 1.955, 2.216, 2.881
     - 17 / 10, 0.639 ns (``u_map_tiles.skid_count_q[0]``, east strip)
     - stopped at global route
   * - 2
     - efbe7ee
     - both strips
     - 1.852, 2.159, 2.881
     - 2 / 1, 0.571 ns (``u_dwell.u_dwell_a0.dout_q[33]``, a chain end)
     - stopped at global route
   * - 3
     - 5feda3c
     - port registers up their branch
     - not read
     - ``dout_q[40]`` 0.557 ns, no net found within four buffers
     - stopped in repair
   * - 4
     - 1187290
     - up to eight buffers, fallback within 0.15 ns
     - 1.852, 2.159, 2.881
     - 0 / 0, 0.280 ns at slow (``u_bist.map_bist_b_men[1]``), 0.161 ns at fast
     - routed

Tree 4, from ``4_cts_clock.txt``:

.. code-block:: text

   cts: slow setup WNS 0.209 TNS 0.000, hold WNS 0.146 TNS 0.000, blend_loop setup 0.958 hold 0.386 ns
   cts: fast setup WNS 2.608 TNS 0.000, hold WNS 0.057 TNS 0.000, blend_loop setup 5.310 hold 0.119 ns
   cts: slow core_clk latency 1.852 mean 2.159 to 2.881 ns over 5138 registers, skew 1.029 ns
   cts: fast core_clk latency 0.922 mean 1.061 to 1.458 ns over 5138 registers, skew 0.537 ns
   cts: slow ctrl_clk latency 2.194 mean 2.204 to 2.219 ns over 295 registers, skew 0.025 ns
   cts: fast ctrl_clk latency 0.940 mean 0.949 to 0.965 ns over 295 registers, skew 0.025 ns
   cts: slow SRAM clock pins 1.413 to 1.443 ns, advance 0.716 ns (latest pin) to 0.747 ns (earliest)
   cts: slow macro read path setup 1.395, write path setup 1.618, macro input hold 0.246 ns
   cts: fast macro read path setup 5.792, write path setup 5.576, macro input hold 0.062 ns

The strips' branches, from the tree stage's log:

.. code-block:: text

   [INFO FLW-0965] east clock: strip 2.144 ns, registers 2.154 ns, offset -0.010 ns at slow
   [INFO FLW-0965] east clock: strip 1.034 ns, registers 1.059 ns, offset -0.025 ns at fast
   [INFO FLW-0965] west clock: strip 2.138 ns, registers 2.154 ns, offset -0.015 ns at slow

The register-to-register spread stays near 1.0 ns at slow. The latest
registers sit behind chains of clock repeaters in the dwell channels; the
paths between them are timed with the propagated tree, and setup holds
+0.209 ns at slow after the tree.

The SRAM clock advance was 1.055 to 1.068 ns on the first routed block
against the specification's 0.7 to 1.0 ns. The tree stage measured 0.88 ns
for it, so it now aims at 0.62 to 0.80 ns on placement estimates (0.716 to
0.747 ns on tree 4).

Hold at ``scan_out`` in func
----------------------------

The chain ends drove ``scan_out`` directly, and hold was repaired with a
0.03 ns margin. With the port buffers in place the tree stage repairs hold at
both corners in func with a 0.06 ns margin (``HOLD_SLACK_MARGIN``), and the
ECO stage repairs what is left on extracted parasitics.

Global and detailed route of tree 4
-----------------------------------

Global route had no overflow. Before it, ``grt_pre.tcl`` found 603 wires over
400 um and buffered them; repair on global-route parasitics then found 65
slew and 24 capacitance violations (with the 20% margins) and inserted 81
buffers. From ``5_1_grt_timing.txt``:

.. code-block:: text

   grt: slow setup WNS -0.152 TNS -0.234, hold WNS 0.143 TNS 0.000, blend_loop setup 0.356 hold 0.392 ns
   grt: fast setup WNS 2.486 TNS 0.000, hold WNS 0.061 TNS 0.000, blend_loop setup 5.095 hold 0.127 ns
   grt: slow core_clk latency 1.908 mean 2.236 to 3.287 ns over 5138 registers, skew 1.379 ns
   grt: fast core_clk latency 0.914 mean 1.072 to 1.766 ns over 5138 registers, skew 0.853 ns
   grt: slow macro read path setup 1.299, write path setup 1.674, macro input hold 0.310 ns
   Total          2114837        442579           20.93%             0 /  0 /  0

Setup reads worse on global-route parasitics than after the tree and after
extraction, so detailed routing started at -0.152 ns. It converged to 0
violations, with two rounds of antenna repair (9 and 1 violations), in
49 minutes on 8 threads.

ECO on the routed database
--------------------------

``flow/eco.tcl`` extracts the routed database and times it with the func
constraints at slow and fast:

.. code-block:: text

   eco_before: slow setup WNS -0.261 TNS -0.261, hold WNS 0.100 TNS 0.000, blend_loop setup 0.920 hold 0.397 ns
   eco_before: fast setup WNS 2.256 TNS 0.000, hold WNS -0.066 TNS -0.637, blend_loop setup 5.315 hold 0.133 ns
   [INFO FLW-0951] eco before: 22 slew, capacitance and fanout violations
   [INFO FLW-0952] eco: 72 hold buffers, 0 in the blend loop
   [INFO FLW-0953] eco: 516 new cells, 4 resized, 1010 nets to route again
   [INFO FLW-0957] eco: detailed route stopped (DRT-1010), 35 nets read as not orthogonal

The incremental detailed route stopped on wires at macro and port pins that
the router, reading the database back in a new session, takes as not
orthogonal; the same happened on a trial copy of the earlier routed
database. The stage then took out those nets' wires and routed again, and
the router routed every net again from the guides (20,735 violations at the
first iteration, then three rounds of antenna repair, 131, 4 and 1
violations). That route was worse than the first one:

.. code-block:: text

   eco_after: slow setup WNS 0.035 TNS 0.000, hold WNS -0.302 TNS -1.074, blend_loop setup 0.863 hold 0.383 ns
   eco_after: fast setup WNS 2.119 TNS 0.000, hold WNS -0.862 TNS -19.592, blend_loop setup 5.296 hold 0.129 ns
   eco_after: slow core_clk latency 1.762 mean 2.071 to 4.264 ns over 5138 registers, skew 2.502 ns
   [INFO FLW-0951] eco after: 147 slew, capacitance and fanout violations

The repair itself fixed the one setup miss at slow (-0.261 to +0.035 ns),
but the new route of every net lengthened clock and signal wires: the latest
core_clk register arrived 1.2 ns later, and slews of 4.5 ns stood on nets
that the repair had just buffered. ``scripts/eco_accept.py`` now compares the
two summaries and passes the ECO result on only if it is no worse; here it
passed the routed database on (``5_5_eco_accept.txt``):

.. code-block:: text

   kept   slow setup WNS: -0.261 before, 0.035 after the ECO
   worse  slow hold WNS: 0.100 before, -0.302 after the ECO
   worse  fast setup WNS: 2.256 before, 2.119 after the ECO
   worse  fast hold WNS: -0.066 before, -0.862 after the ECO
   worse  slow core_clk skew: 1.316 before, 2.502 after the ECO
   worse  limit violations: 22.000 before, 147.000 after the ECO
   eco accept: the ECO result is worse in slow hold WNS, fast setup WNS, fast hold WNS, slow core_clk skew, limit violations; the routed database 5_3_fillcell.odb passes on

So the final database of this run is the routed database without ECO edits,
and the misses it had on extracted parasitics (one setup endpoint at slow,
hold at fast, 22 limit violations) stand for sign-off to judge. A working ECO
needs the incremental detailed route to accept a database read back from
disk; that is open.

Final database and whole sign-off run
-------------------------------------

The final stage finished the routed database (``make final``, flow of commit
b7ac5fc). Its own timing on the flow's parasitics (``6_final_timing.txt``):

.. code-block:: text

   final: 55797 cells, 883869 um2 of cells
   final: slow setup WNS -0.261 TNS -0.261, hold WNS 0.100 TNS 0.000, blend_loop setup 0.920 hold 0.397 ns
   final: fast setup WNS 2.256 TNS 0.000, hold WNS -0.066 TNS -0.637, blend_loop setup 5.315 hold 0.133 ns
   final: slow core_clk latency 1.746 mean 2.046 to 3.062 ns over 5138 registers, skew 1.316 ns
   final: fast core_clk latency 0.812 mean 0.943 to 1.576 ns over 5138 registers, skew 0.763 ns
   final: slow ctrl_clk latency 2.188 mean 2.194 to 2.204 ns over 295 registers, skew 0.016 ns
   final: fast ctrl_clk latency 0.935 mean 0.942 to 0.951 ns over 295 registers, skew 0.017 ns
   final: slow SRAM clock pins 1.176 to 1.510 ns, advance 0.536 ns (latest pin) to 0.870 ns (earliest)
   final: slow macro read path setup 1.229, write path setup 1.585, macro input hold 0.100 ns
   final: fast macro read path setup 5.807, write path setup 5.418, macro input hold -0.066 ns

The project's checks on the final database (``build/logs`` of the session,
``make -k`` over every check of ``signoff-checks``, 687 s):

.. code-block:: text

   check floorplan: 45 passed, 0 failed
   scan shift: 72 passed, 0 failed
   blend loop: 5 passed, 0 failed
   clock report: 22 passed, 1 failed
   FAIL  core_clk slow port registers within 0.300 ns of the mean arrival (1 outside, worst 0.400 at u_dwell.u_dwell_a0.dout_q[33]$_DFF_PN0_/CLK)
   PASS  core_clk fast port registers within 0.300 ns of the mean arrival (0 outside, worst 0.237 at u_dwell.u_dwell_a0.dout_q[33]$_DFF_PN0_/CLK)
   core_clk  slow       5138     1.746     2.046     3.062     1.316       407     0.400     0.300
   core_clk  fast       5138     0.791     0.918     1.540     0.749       407     0.237     0.300
   ctrl_clk  slow        295     2.188     2.194     2.204     0.016        63     0.008     0.348
   ctrl_clk  fast        295     0.918     0.924     0.933     0.015        63     0.008     0.348
   check abstract: 43 passed, 0 failed
   PASS  slow hold at 237 inputs: views +0.158 ns (bist_din[3]) to +0.266 ns (scan_in[9]) from the block, tolerance 0.5 ns
   PASS  fast hold at 237 inputs: views +0.046 ns (bist_din[3]) to +0.088 ns (scan_in[9]) from the block, tolerance 0.2 ns

Every run on a bad input failed as it should (floorplan, scan, blend loop,
clocks, abstract, read-back).

The whole sign-off run, ``signoff run signoff/dbs.toml --record -j 10``, with
an empty pending list:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  coverage     22 of 22 items passed, 114 s
   PASS  placement    3 of 3 items passed, 152 s
   PASS  antenna      1 of 1 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 236 s
   FAIL  electrical   1 of 19 items passed, 237 s
   fail slew/func/slow_1p08V_125C: 15 pins over; worst wire18183/A 3.044 ns (at most 2.507), _130767_/Y 3.027 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 20 pins over; worst u_dwell.dwell_bist_dout[46]$_DFF_PN0_/Q 433.6 fF (at most 300), u_dwell.dwell_bist_dout[40]$_DFF_PN0_/Q 399.5 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_fft.u_stage5.stage_clk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 3 pins over; worst u_dwell.u_dwell_b0.u_macro/A_BIST_BM[52] 0.7152 ns (at most 0.476), u_dwell.u_dwell_b1.u_macro/A_BIST_BM[52] 0.7129 ns (at most 0.476)
   fail capacitance/func/typ_1p20V_25C: 11 pins over; worst u_dwell.dwell_bist_dout[46]$_DFF_PN0_/Q 388 fF (at most 300), u_dwell.dwell_bist_dout[40]$_DFF_PN0_/Q 357.8 fF (at most 300)
   fail fanout/func/typ_1p20V_25C: 1 pins over; worst clkbuf_0_u_fft.u_stage5.stage_clk/X 16 (at most 8)
   fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_dwell.u_dwell_b0.u_macro/A_BIST_BM[52] 0.5407 ns (at most 0.38), u_dwell.u_dwell_b1.u_macro/A_BIST_BM[52] 0.5383 ns (at most 0.38)
   fail capacitance/func/fast_1p32V_m40C: 4 pins over; worst u_dwell.dwell_bist_dout[46]$_DFF_PN0_/Q 342.4 fF (at most 300), u_dwell.dwell_bist_dout[40]$_DFF_PN0_/Q 316.1 fF (at most 300)
   fail fanout/func/fast_1p32V_m40C: 1 pins over; worst clkbuf_0_u_fft.u_stage5.stage_clk/X 16 (at most 8)
   PASS  crossings    4 of 4 items passed, 241 s
   FAIL  slack        39 of 42 items passed, 247 s
   fail setup/func/slow_1p08V_125C: -0.6663 ns (at least 0), u_dwell.fill_set_q$_DFFE_PN0P_/Q to u_ingest.s_axis_tready$_DFF_PN0_/D; 18 of 12813 endpoints miss, by 2.722 ns in all
   fail hold/func/typ_1p20V_25C: -0.011736 ns (at least 0), u_ingest.fill_sample[4]$_DFFE_PN0P_/Q to u_dwell.u_dwell_b0.u_macro/A_DIN[4]; 2 of 12813 endpoints miss, by 0.02294 ns in all
   fail hold/func/fast_1p32V_m40C: -0.038693 ns (at least 0), u_ingest.fill_sample[4]$_DFFE_PN0P_/Q to u_dwell.u_dwell_b0.u_macro/A_DIN[4]; 36 of 12813 endpoints miss, by 0.4313 ns in all
   PASS  grid         7 of 7 items passed, 251 s
   PASS  corners      12 of 12 items passed, 254 s
   PASS  macros       11 of 11 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  exceptions   3 of 3 items passed, 465 s
   PASS  constrained  19 of 19 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 466 s
   PASS  sdc          21 of 21 items passed, 470 s
   PASS  gatesim      22 of 22 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  power        4 of 4 items passed, 862 s
   PASS  routing      6 of 6 items passed, 942 s
   PASS  rtl          7 of 7 items passed, 1104 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  lvs          11 of 11 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 3342 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dbs (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record

The setup miss at slow: the launching register ``u_dwell.fill_set_q`` is
clocked at 2.788 ns, behind six clock repeaters that carry the tree into the
dwell channel, and the capturing ``u_ingest.s_axis_tready`` at 1.844 ns; two
hold delay cells (0.75 and 0.69 ns) on shared segments of the path take the
rest. The hold misses end at the data pins of dwell set B, whose clock pins
the SRAM branch reaches 0.32 ns later than the other macros' after routing.
The capacitance misses start at the new read-back registers, whose nets run
to the BIST registers at the south pins.

The ``clocks`` check holds every port register within its bound (``core_clk``
at slow: 0.420 ns from the mean at ``u_dwell.u_dwell_a0.dout_q[33]``, against
0.838 ns in the first whole run; 0.292 ns at typical, 0.221 ns at fast). The
run also passed DRC (862 rules of the kit deck), LVS, routing, antenna, IR
(0.19% on VDD, 0.24% on VSS), power (100.5 mW), the die-area goal, the
rebuilt views and every function check. It wrote 18 figures to
``runs/signoff.csv``; that file is not committed, because it would hold later
runs to a failing layout. The run took 3,354 s on 10 cores.
