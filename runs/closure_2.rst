Closure, second round
=====================

The whole sign-off run of the first closure round (``closure.rst``) failed on
slack and electrical. This record follows the second round: the cause of
each miss, the fix, and the runs that judged it. Every run here starts from
an empty build folder, synthesizes and places once (commit e5c288f's RTL and
scripts; placement is unchanged in this round) and restarts at the clock
tree stage. The flow stages run on 8 threads.

Causes found in the first round's misses
----------------------------------------

- Setup at slow, -0.666 ns: ``u_dwell.fill_set_q`` in a dwell channel was
  clocked 0.95 ns after the capturing input registers. The tree builder
  reached the channels between two macros of a column only through a chain
  of repeaters (``clock_repeaters.tcl`` halves a long tree net again and
  again, and every register of the channel sat behind the whole chain).
- Hold at fast, -0.039 ns at dwell set B: left to an ECO whose route failed.
- 20 capacitance misses: design repair judged them on its own estimate of
  the wires and left them; the drivers are ``sg13g2_sdfrbpq_1`` flip-flops
  (0.3 pF allowed; ``sg13g2_sdfrbpq_2`` allows 0.6 pF).
- Fanout 16 at ``clkbuf_0_u_fft.u_stage5.stage_clk``: the root of one
  gated clock's tree.
- The ECO: a detailed route of a database read back from disk routes every
  net again. A trial on a small block with one SRAM (the kit's 512 x 64
  macro and about 200 registers, in a scratch folder) showed the
  difference. Read back from disk, the unchanged routed block took 70
  router violations in its first iteration and came out with other wires
  (99,301 um and 4,299 vias before, 99,307 um and 4,306 vias after). In the
  session that had routed it, a second ``detailed_route`` found nothing to
  do (99,234 um and 4,228 vias before and after), and an edit of 20 delay
  cells on 40 nets routed to no violation in 31 s.

Clock branches for the column channels
--------------------------------------

``cts_pre.tcl`` now takes the registers of each channel between two macros
of one column off the tree, as it did for the two edge strips, and
``strip_clock.tcl`` gives each channel the same branch: a head at the clock
pin, repeaters to the channel's mouth, a buffer at the registers' centre,
middle and leaf buffers grouped along the channel, and delay buffers at the
head until the channel's mean arrival meets the register mean at slow.
Four trees led to the one that was routed:

.. list-table::
   :header-rows: 1

   * - Tree
     - Commit
     - Change
     - Outcome
   * - 5
     - 106b4f9, before its last edit
     - channel branches
     - stopped in the tree stage: the branch of the upper dwell channel
       measured 0.000 ns. ``clock_latency.tcl`` compared the database's
       names (``dout_q\[3\]``) with the timer's (``dout_q[3]``), so every
       strip and channel was balanced on its registers without a bracket
       in their name, and that channel had none. Fixed in 106b4f9.
   * - 6
     - 106b4f9
     - names compared without the escapes
     - setup -1.283 ns at slow, latest core_clk register 5.051 ns: a clock
       gate in a dwell channel (``u_dwell.u_read_gate``) went onto the
       branch, and the tree builder, which no longer saw its clock, built
       no tree for its 101 registers (slew 3.2 ns). The four channel heads
       also gave the core_clk pin nine loads.
   * - 7
     - uncommitted, between 106b4f9 and 3cb1b20
     - clock gates stay on the tree; the channels share one root buffer
     - setup +0.211 ns, but the blend loop missed hold by 0.209 ns at slow:
       30 of the lanes' loop registers had stayed on the tree beside the
       channel branches that clocked the rest.
   * - 8
     - 3cb1b20
     - each lane's loop registers join the branch that holds most of them
     - routed

Tree 8, from ``4_cts_clock.txt`` (placement parasitics):

.. code-block:: text

   cts: slow setup WNS 0.211 TNS 0.000, hold WNS 0.011 TNS 0.000, blend_loop setup 0.941 hold 0.477 ns
   cts: fast setup WNS 2.626 TNS 0.000, hold WNS -0.201 TNS -0.201, blend_loop setup 5.304 hold 0.152 ns
   cts: slow core_clk latency 1.915 mean 2.230 to 2.893 ns over 5138 registers, skew 0.978 ns
   cts: fast core_clk latency 0.988 mean 1.107 to 1.485 ns over 5138 registers, skew 0.497 ns
   cts: slow SRAM clock pins 1.523 to 1.544 ns, advance 0.685 ns (latest pin) to 0.706 ns (earliest)

and from the tree stage's log:

.. code-block:: text

   [INFO FLW-0920] blend loop lane 0: its registers join east_channel_2 (85 of them there)
   [INFO FLW-0920] blend loop lane 1: its registers join east_channel_0 (75 of them there)
   [INFO FLW-0962] west_channel_0 clock: 3 repeaters, 4 middle and 30 leaf buffers
   [INFO FLW-0962] east_channel_0 clock: 3 repeaters, 7 middle and 50 leaf buffers
   [INFO FLW-0965] west_channel_0 clock: strip 2.174 ns, registers 2.184 ns, offset -0.011 ns at slow
   [INFO FLW-0965] west_channel_0 clock: strip 0.989 ns, registers 1.089 ns, offset -0.100 ns at fast

The one hold miss at fast runs from ``u_lane1.wr_data[4]`` to the scan
input of ``u_lane1.add_amp[11]``, a net that the tree stage had marked
do-not-touch as part of the blend loop; the ECO repairs it. Global route had
no overflow; from ``5_1_grt_timing.txt``:

.. code-block:: text

   grt: slow setup WNS -0.141 TNS -0.325, hold WNS 0.096 TNS 0.000, blend_loop setup 0.609 hold 0.501 ns
   grt: fast setup WNS 2.598 TNS 0.000, hold WNS 0.061 TNS 0.000, blend_loop setup 5.163 hold 0.166 ns
   grt: slow core_clk latency 2.004 mean 2.340 to 3.072 ns over 5138 registers, skew 1.068 ns
   grt: slow SRAM clock pins 1.362 to 1.440 ns, advance 0.900 ns (latest pin) to 0.978 ns (earliest)
   Total          2114837        439439           20.78%             0 /  0 /  0

The ECO in the route session
----------------------------

``flow/eco.tcl`` now runs as the hook after detailed routing and its
antenna repair, in the same session. It writes the routed database as it
stands (``5_2_route_plain.odb``), extracts it with the kit's rules scaled to
the sign-off corners (maximum RC at slow, minimum at fast, 11% from nominal,
as the sign-off tool's timing notes give), and then:

- copies a clock buffer that drives more than eight loads beside each
  further group of eight;
- repairs slew, capacitance and fanout (10% margins), setup (0.3 ns margin)
  and hold (0.05 ns margin), and repairs the limits once more;
- gives each driver of a limit miss that repair left the next drive
  strength of its kind, and a macro output pin a buffer beside it;
- takes hold buffers off the blend loop's functional paths, keeping those
  that drive only scan data pins;
- places the new and resized cells with all others locked, routes the
  changed nets, repairs antennas, and extracts and times the result.

``scripts/eco_accept.py`` passes the ECO result on if no met slack fails,
no missed slack gets worse, the core_clk spread at slow grows by at most
0.02 ns and no limit miss is added; ``flow/fill.tcl`` fills the one that
passes. Two trial runs came before the run that made the final database:

.. list-table::
   :header-rows: 1

   * - ECO run
     - Commit
     - Database
     - Changes
     - Outcome
   * - A
     - 106b4f9
     - tree 4 of the first round, routed again
     - wire-length repair on the routed block: 548 new cells, 1,100 nets
       routed again
     - slow setup -0.629 to -0.326 ns, fast hold -0.031 to +0.044 ns, but
       limit misses 38 to 159 and core_clk spread 1.422 to 1.609 ns:
       rejected. The wire-length cap is no longer applied on the routed
       block.
   * - B
     - 3cb1b20
     - tree 8
     - 94 new cells, 20 resized, 268 nets routed again
     - hold met at both corners (slow -0.130 to +0.028 ns, fast -0.115 to
       +0.060 ns), limit misses 31 to 24, but slow setup -0.278 to -0.469
       ns and the spread 0.970 to 1.000 ns: rejected. The second
       extraction read 12% high (total capacitance 691.0 pF against
       615.9 pF at slow on nets that the ECO had not touched):
       ``adjust_rc`` scales a new extraction by the ratio of the next
       factor to the last one, so the slow one after the ECO was 1.11 /
       0.89 of nominal. Fixed in a579897, which also gives setup repair a
       0.3 ns margin and keeps the lanes' scan-path hold buffers.

Run C, of a579897 on tree 8, routed the block again as run B had (the same
router violations at every iteration, and the same figures before the ECO).
From its route log:

.. code-block:: text

   eco_before: slow setup WNS -0.278 TNS -1.036, hold WNS -0.130 TNS -0.351, blend_loop setup 0.917 hold 0.496 ns
   eco_before: fast setup WNS 2.591 TNS 0.000, hold WNS -0.115 TNS -1.952, blend_loop setup 5.456 hold 0.168 ns
   eco_before: slow core_clk latency 1.808 mean 2.153 to 2.777 ns over 5138 registers, skew 0.970 ns
   [INFO FLW-0951] eco before: 31 slew, capacitance and fanout violations
   [INFO FLW-0958] eco: clock net clknet_0_u_fft.u_stage5.stage_clk drove 16 loads, 1 copies of clkbuf_0_u_fft.u_stage5.stage_clk
   [WARNING FLW-0947] eco: limit miss driven by _111408_/Y, no larger sg13g2_o21ai_1
   [INFO FLW-0948] eco: 14 drivers of limit misses upsized, 3 macro outputs buffered
   [INFO FLW-0952] eco: 90 hold buffers, 0 in the blend loop
   [INFO FLW-0953] eco: 94 new cells, 21 resized, 276 nets to route again
   eco_after: slow setup WNS 0.174 TNS 0.000, hold WNS 0.053 TNS 0.000, blend_loop setup 0.938 hold 0.496 ns
   eco_after: fast setup WNS 2.591 TNS 0.000, hold WNS 0.049 TNS 0.000, blend_loop setup 5.462 hold 0.168 ns
   eco_after: slow core_clk latency 1.808 mean 2.154 to 2.777 ns over 5138 registers, skew 0.969 ns
   [INFO FLW-0951] eco after: 3 slew, capacitance and fanout violations

The ECO's detailed route began at 2,452 violations and ended at none in five
iterations, then needed one antenna round. The three limit misses left are
slews at map macro address pins: ``u_tile1_even`` B_ADDR[0] 0.76 ns (its
driver, an ``sg13g2_o21ai_1``, has no larger size), ``u_tile1_odd``
B_ADDR[5] 0.61 ns and ``u_tile1_even`` A_ADDR[4] 0.60 ns, against 0.595 ns.
The stage passed the ECO result on (``5_5_eco_accept.txt``):

.. code-block:: text

   kept   slow setup WNS: -0.278 before, 0.174 after the ECO
   kept   slow hold WNS: -0.130 before, 0.053 after the ECO
   kept   fast setup WNS: 2.591 before, 2.591 after the ECO
   kept   fast hold WNS: -0.115 before, 0.049 after the ECO
   kept   slow core_clk skew: 0.970 before, 0.969 after the ECO
   kept   limit violations: 31.000 before, 3.000 after the ECO
   eco accept: the ECO result passes on

The route stage with the ECO took 57 minutes on 8 threads, while another
run shared the machine.

Whole sign-off run of run C
---------------------------

The final database of run C (``make final``, 7 minutes) timed on the
flow's own parasitics at +0.425 ns setup and +0.064 ns hold at slow, +0.058
ns hold at fast. Its views were committed (347524b), and
``signoff run signoff/dbs.toml --record -j 6`` judged it with the pending
list of the first round still in place. Timing passed at every corner and
in both modes (worst slacks from the run's reports: setup +0.155 ns at
slow, +1.924 ns at typical, +2.608 ns at fast; hold +0.037, +0.065 and
+0.051 ns; shift hold +0.038, +0.065 and +0.051 ns), and the capacitance and
fanout misses were gone; the check failed only on the stale pending rows
there. Two other checks failed:

.. code-block:: text

   FAIL  electrical   13 of 21 items passed, 210 s
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_map_tiles.u_tile1_even.u_macro/B_ADDR[0] 0.7061 ns (at most 0.5952), u_map_tiles.u_tile1_odd.u_macro/B_ADDR[5] 0.615 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_map_tiles.u_tile1_even.u_macro/B_ADDR[0] 0.5693 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_map_tiles.u_tile1_even.u_macro/B_ADDR[0] 0.4673 ns (at most 0.38)
   FAIL  routing      5 of 9 items passed, 575 s
   fail rules/Metal_Spacing/Metal2: 3 in /var/cache/dbs-build/signoff/dbs/routing/violations.txt: u_clutter_lock.remainder[8] at 1149.592 478.612 um, ...
   fail rules/Min_Area/Metal2: 7597 in /var/cache/dbs-build/signoff/dbs/routing/violations.txt: _000337_ at 904.800 391.020 um, ...
   fail rules/Min_Area/Metal3: 1439 in /var/cache/dbs-build/signoff/dbs/routing/violations.txt: _005345_ at 455.040 526.680 um, ...
   fail rules/Min_Area/Metal4: 547 in /var/cache/dbs-build/signoff/dbs/routing/violations.txt: _042894_ at 496.800 543.480 um, ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The slews are the address pins that the ECO left (above). The routing
faults come from the ECO itself: it extracted parasitics in the route
session, ``extract_parasitics`` dropped the router's patch wires from the
database in memory, and the flow then wrote that database. Commit 76309fa
gives a driver of a limit miss four times its drive or a buffer; commit
e96e937 extracts in an openroad session of its own (``flow/eco_extract.tcl``)
and times the ECO result in the acceptance stage (``flow/eco_after.tcl``).
The rest of the run passed, among them LVS, power, IR, clocks, gate-level
simulation and the die-area goal; the record check failed on its stale
pending row. The run wrote ``runs/signoff.csv``, which is not committed.

Run D and its whole sign-off run
--------------------------------

Run D, of e96e937, routed the block again as runs B and C had. The ECO read
parasitics extracted in a session of its own, and they gave the same
figures before the ECO as the in-session extraction of run C. It changed one
cell more (four buffers: three at macro outputs, one after the
``sg13g2_o21ai_1``), and the acceptance stage timed its result in a session
of its own:

.. code-block:: text

   [INFO FLW-0948] eco: 14 drivers of limit misses upsized, 4 buffers added at macro outputs and at drivers with no larger size
   [INFO FLW-0952] eco: 91 hold buffers, 0 in the blend loop
   [INFO FLW-0953] eco: 95 new cells, 21 resized, 278 nets to route again
   eco_after: slow setup WNS 0.174 TNS 0.000, hold WNS 0.053 TNS 0.000, blend_loop setup 0.937 hold 0.496 ns
   eco_after: fast setup WNS 2.591 TNS 0.000, hold WNS 0.053 TNS 0.000, blend_loop setup 5.462 hold 0.168 ns
   eco_after: slow core_clk latency 1.808 mean 2.153 to 2.773 ns over 5138 registers, skew 0.966 ns
   [INFO FLW-0951] eco after: 0 slew, capacitance and fanout violations
   eco accept: the ECO result passes on

The final stage's own report (``6_final_timing.txt``, flow parasitics at
nominal RC):

.. code-block:: text

   final: 56072 cells, 885683 um2 of cells
   final: slow setup WNS 0.425 TNS 0.000, hold WNS 0.064 TNS 0.000, blend_loop setup 1.131 hold 0.493 ns
   final: fast setup WNS 2.558 TNS 0.000, hold WNS 0.058 TNS 0.000, blend_loop setup 5.381 hold 0.169 ns
   final: slow core_clk latency 1.753 mean 2.091 to 2.705 ns over 5138 registers, skew 0.952 ns
   final: fast core_clk latency 0.830 mean 0.960 to 1.274 ns over 5138 registers, skew 0.444 ns
   final: slow SRAM clock pins 1.230 to 1.321 ns, advance 0.770 ns (latest pin) to 0.861 ns (earliest)
   final: utilization 59.8% of the rows and macros (cells and macros 2088693 um2)

Its views were rebuilt (``make views``; the Liberty models changed, the LEF
and the pin order did not), the pending list was emptied, and
``signoff run signoff/dbs.toml --record -j 12`` judged it:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  bench        15 of 15 items passed, 27 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  crossings    4 of 4 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 96 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  electrical   19 of 19 items passed, 96 s
   PASS  corners      12 of 12 items passed, 101 s
   PASS  slack        42 of 42 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  macros       11 of 11 items passed, 128 s
   PASS  coverage     22 of 22 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 184 s
   PASS  exceptions   3 of 3 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 210 s
   PASS  clocks       16 of 16 items passed, 210 s
   PASS  sdc          21 of 21 items passed, 212 s
   PASS  gatesim      22 of 22 items passed, 290 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  rtl          7 of 7 items passed, 522 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  lvs          11 of 11 items passed, 730 s
   PASS  drc          3 of 3 items passed, 1903 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbs: 30 passed; not applicable: frozen, levels, faults, record

Worst slacks from the run's reports: setup +0.155 ns at slow, +1.924 ns at
typical and +2.608 ns at fast; hold +0.038, +0.063 and +0.051 ns; the same
hold in shift, whose setup is +23.618 ns at slow. IR drop 0.14% on VDD and
0.15% on VSS, power 99.07 mW. DRC ran the kit deck with its extra rule sets
(862 rules) and found nothing; LVS compared 180,060 instances, 56,464 nets
and 452 ports. The run took 1,903 s on 12 jobs, while the project's own
checks ran beside it, and wrote ``runs/signoff.csv`` (committed in
994885f).

The project's own checks on the same database (``make -k`` over every check
of ``signoff-checks``, each with its run on a bad input, all of which failed
as they should):

.. code-block:: text

   check floorplan: SUMMARY: PASS, 57 items
   scan shift: 72 passed, 0 failed
   blend loop: worst slack 1.131 ns from u_map_tiles.g_lanes.u_lane0.history1_data[1]$_DFF_PN0_/Q to u_map_tiles.g_lanes.u_lane0.wr_data[12]$_DFF_PN0_/D, 39 cells between the registers
   FAIL  core_clk slow port registers within 0.300 ns of the mean arrival (12 outside, worst 0.347 at u_bist.bist_dout[8]$_DFFE_PN0P_/CLK)
   PASS  core_clk fast port registers within 0.300 ns of the mean arrival (0 outside, worst 0.110 at u_fft.u_stage3.line_im[17]$_DFF_PN0_/CLK)
   core_clk  slow       5138     1.753     2.091     2.705     0.952       407     0.347     0.300
   core_clk  fast       5138     0.806     0.935     1.242     0.436       407     0.110     0.300
   ctrl_clk  slow        295     2.287     2.294     2.302     0.015        63     0.008     0.348
   ctrl_clk  fast        295     0.955     0.961     0.970     0.015        63     0.009     0.348
   check abstract: 43 passed, 0 failed
   PASS  slow hold at 237 inputs: views +0.153 ns (bist_din[61]) to +0.303 ns (scan_in[14]) from the block, tolerance 0.5 ns
   PASS  fast hold at 237 inputs: views +0.041 ns (bist_din[61]) to +0.090 ns (scan_in[9]) from the block, tolerance 0.2 ns

The clock report, which holds port registers to 0.3 ns of the mean (a
project target tighter than sign-off's 0.5 ns), fails at slow on 12
registers, the BIST read-back output registers ``u_bist.bist_dout`` at the
south pins the farthest (0.347 ns from the mean; sign-off's ``clocks`` check
puts ``u_bist.bist_dout[8]`` at 2.52 ns against a port-register mean of 2.145
ns). The tree stage moves a port register up its branch only when it reads
more than 0.25 ns after the mean on placement parasitics
(``port_clock.tcl``), and these drifted past 0.3 ns after routing. This
stays open; the cause of the drift was not traced in this round.

Release run
-----------

With ``runs/signoff.csv`` and the views committed (994885f),
``signoff run signoff/dbs.toml --release -j 12`` judged the same database.
Its DRC ran the kit deck without the extra rule sets, which the release bars
leave out above 10,000 cells (the run above had run them):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 30 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  electrical   19 of 19 items passed, 121 s
   PASS  crossings    4 of 4 items passed, 122 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  coverage     22 of 22 items passed, 126 s
   PASS  corners      12 of 12 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  macros       11 of 11 items passed, 152 s
   PASS  exceptions   3 of 3 items passed, 256 s
   PASS  constrained  19 of 19 items passed, 257 s
   PASS  clocks       16 of 16 items passed, 257 s
   PASS  sdc          21 of 21 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 280 s
   PASS  gatesim      22 of 22 items passed, 338 s
   PASS  power        4 of 4 items passed, 446 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  rtl          7 of 7 items passed, 612 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  drc          3 of 3 items passed, 835 s
   PASS  lvs          11 of 11 items passed, 838 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbs: 31 passed; not applicable: frozen, levels, faults

Release 1.0 is commit 994885f. The run took 838 s.
