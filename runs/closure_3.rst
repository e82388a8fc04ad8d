Closure, third round
====================

The second round (``closure_2.rst``) ended in SIGNOFF PASS on the final
database of run D (flow of commit e96e937), with two items open: the
project's clock report, which holds core_clk port registers to 0.3 ns of the
register mean and failed at slow (12 registers, ``u_bist.bist_dout[8]`` the
farthest at 0.347 ns), and a ``make signoff`` from a clean checkout. This
record follows both. Every run here restarts at the tree stage from the
placement of the second round, whose inputs are unchanged; the flow stages
run on 8 threads.

Cause of the clock report miss
------------------------------

``scripts/clock_branches.tcl`` (``make clock-branches``) reports each core_clk
branch's arrivals against the mean of all 5,138 core_clk registers: on the
tree stage's database with placement estimates, as the tree stage balances
it, and on the final database with its SPEF. For run D:

.. code-block:: text

   clock branches: /var/cache/dbs-old/4_cts.odb on placement estimates
   clock branches: 5138 core_clk registers, mean 2.230 ns at slow and 1.107 ns at fast
   branch           registers slow mean  earliest    latest fast mean  earliest    latest
   east                   188    +0.139    +0.121    +0.150    +0.022    +0.006    +0.032
   east_channel_0         395    +0.056    +0.022    +0.088    -0.078    -0.116    -0.050
   east_channel_2         260    +0.070    +0.031    +0.085    -0.028    -0.066    -0.011
   tree                  3843    -0.037    -0.314    +0.663    +0.010    -0.119    +0.378
   west                    98    +0.202    +0.196    +0.208    +0.062    +0.058    +0.066
   west_channel_0         237    +0.166    +0.150    +0.184    -0.034    -0.049    -0.016
   west_channel_2         117    +0.138    +0.122    +0.156    -0.010    -0.021    +0.001

   clock branches: /var/cache/dbs-old/6_final.odb on /var/cache/dbs-old/6_final.spef
   clock branches: 5138 core_clk registers, mean 2.091 ns at slow and 0.935 ns at fast
   branch           registers slow mean  earliest    latest fast mean  earliest    latest
   east                   188    +0.100    +0.087    +0.113    -0.011    -0.020    -0.001
   east_channel_0         395    +0.194    +0.179    +0.215    +0.020    +0.006    +0.035
   east_channel_2         260    +0.165    +0.153    +0.174    +0.022    +0.014    +0.029
   tree                  3843    -0.065    -0.338    +0.614    -0.008    -0.129    +0.308
   west                    98    +0.104    +0.098    +0.109    -0.006    -0.009    -0.004
   west_channel_0         237    +0.337    +0.327    +0.350    +0.077    +0.070    +0.086
   west_channel_2         117    +0.196    +0.182    +0.216    +0.027    +0.017    +0.038

(The databases of run D were copied to a scratch folder before the next tree
overwrote them; the script then took a database path in ``CLOCK_DATABASE``,
and now reads a stage database of the results folder named in
``CLOCK_STAGE``.) Two effects show:

- Between the tree and the routed block, the column channels' branches move
  0.06 to 0.17 ns later against the mean at slow, while the edge strips move
  0.04 to 0.10 ns earlier. The BIST read-back registers sit in the
  west_channel_0 branch, which moved the most.
- Already at the end of the tree stage every branch lies 0.06 to 0.20 ns
  after the mean, although ``strip_clock.tcl`` had balanced each to within
  0.05 ns (its closing lines, ``FLW-0965``, read -0.011 ns for
  west_channel_0 and +0.029 ns for the west strip). The second cause was
  found in run E, below.

The slack figures that stood here for paths between a channel register and
a register off its branch on run D's final database came from a scratch STA
session and are withdrawn. ``make branch-paths`` (``scripts/branch_paths.tcl``,
commit 3349f96) measures them from a committed script; on run G's final
database and SPEF, the closest setup path at slow that enters or leaves a
channel branch has +0.578 ns (east_channel_2, into the branch) and the closest
hold path at fast +0.062 ns (west_channel_0, into the branch, on a scan data
pin). Run D's database no longer exists, so its figures were not measured
again.

Run E: channel branches balanced before the mean
------------------------------------------------

Commit 3a64944 balances each channel branch to 0.15 ns before the register
mean (``::strip_channel_target``) within the same 0.10 ns window; the strips
keep a target of 0. The channels took 6, 3, 6 and 3 delay buffers instead of
8, 5, 8 and 5. The routed block's channels landed within 0.07 ns of the
mean, but the clock report failed again, on the west strip:

.. code-block:: text

   FAIL  core_clk slow port registers within 0.300 ns of the mean arrival (63 outside, worst 0.325 at u_ingest.skid_data_q[5]$_DFFE_PN0P_/CLK)
   PASS  core_clk fast port registers within 0.300 ns of the mean arrival (0 outside, worst 0.137 at u_ingest.skid_data_q[5]$_DFFE_PN0P_/CLK)

   clock branches: build/flow/results/ihp-sg13g2/dbs/base/6_final.odb on build/flow/results/ihp-sg13g2/dbs/base/6_final.spef
   clock branches: 5138 core_clk registers, mean 2.045 ns at slow and 0.923 ns at fast
   branch           registers slow mean  earliest    latest fast mean  earliest    latest
   east                   188    +0.073    +0.060    +0.090    -0.031    -0.041    -0.018
   east_channel_0         395    +0.020    +0.003    +0.042    -0.063    -0.079    -0.046
   east_channel_2         260    -0.004    -0.017    +0.002    -0.060    -0.069    -0.054
   tree                  3909    -0.010    -0.285    +0.661    +0.016    -0.104    +0.329
   west                    32    +0.418    +0.413    +0.423    +0.167    +0.161    +0.172
   west_channel_0         237    +0.060    +0.048    +0.073    -0.043    -0.050    -0.033
   west_channel_2         117    -0.068    -0.079    -0.053    -0.094    -0.102    -0.086

From the tree stage's log of run E:

.. code-block:: text

   [INFO FLW-0965] west clock: strip 2.214 ns, registers 2.148 ns, offset 0.066 ns at slow
   [INFO FLW-0971] port clock: u_ingest.sample_data_q[3]$_DFFE_PN0P_/CLK 0.272 ns after the mean, moved to west_clock_strip_net (0.030 ns)
   [INFO FLW-0972] port clock: 68 port registers moved up their branch
   [INFO FLW-0967] clock leaves: 70 registers given a buffer of their own

The west strip read +0.066 ns at the end of ``strip_clock.tcl`` and +0.27 ns
when ``port_clock.tcl`` measured it. Between the two, only
``ctrl_clock.tcl`` (which touches ctrl_clk alone) and a legalization ran.
Each branch's delay buffers go in at one point beside its head, 32 of them
for the six branches together with the 15 of ctrl_clk; legalizing spreads
them, and every link of a delay chain gains wire. In run D's tree the eight
delay buffers of west_channel_0 each took 0.109 to 0.156 ns, against about
0.09 ns a step while they were being added. With the channels earlier, the
register mean fell by about 0.05 ns, the west strip's port registers
crossed ``port_clock.tcl``'s 0.25 ns, and 66 of them moved onto the strip
net, each with a leaf buffer of its own (``clock_leaves.tcl``). The extra
load on the strip net made the 32 registers left on the strip's leaves
0.42 ns late at slow after routing.

Run E's other figures, for the record (``6_final_timing.txt``, flow
parasitics): setup +0.517 ns at slow, hold +0.131 ns at slow and +0.060 ns
at fast, SRAM clock advance 0.700 to 0.819 ns at slow, write-path setup into
the macros +1.073 ns at slow.

Run F: every branch balanced again after legalization
-----------------------------------------------------

Commit 1bccd74 adds ``::strip_rebalance`` to ``strip_clock.tcl``: after the
legalization that follows ``ctrl_clock.tcl``, the tree stage measures every
branch again and takes out the delay buffer in front of its head while the
branch is later than its window, or adds one while it is earlier, then
legalizes again. From the tree stage's log:

.. code-block:: text

   [INFO FLW-0968] west clock: legalized, offset 0.276 ns at slow, target 0.000 ns
   [INFO FLW-0969] west clock: west_clock_delay_616012 taken out, offset 0.166 ns at slow
   [INFO FLW-0969] west clock: west_clock_delay_516011 taken out, offset 0.039 ns at slow
   [INFO FLW-0968] east clock: legalized, offset 0.150 ns at slow, target 0.000 ns
   [INFO FLW-0969] east clock: east_clock_delay_616019 taken out, offset 0.056 ns at slow
   [INFO FLW-0969] east clock: east_clock_delay_516018 taken out, offset -0.047 ns at slow
   [INFO FLW-0968] west_channel_0 clock: legalized, offset -0.072 ns at slow, target -0.150 ns
   [INFO FLW-0969] west_channel_0 clock: west_channel_0_clock_delay_516025 taken out, offset -0.166 ns at slow
   [INFO FLW-0968] west_channel_2 clock: legalized, offset -0.079 ns at slow, target -0.150 ns
   [INFO FLW-0969] west_channel_2 clock: west_channel_2_clock_delay_216028 taken out, offset -0.194 ns at slow
   [INFO FLW-0968] east_channel_0 clock: legalized, offset -0.103 ns at slow, target -0.150 ns
   [INFO FLW-0968] east_channel_2 clock: legalized, offset -0.087 ns at slow, target -0.150 ns
   [INFO FLW-0969] east_channel_2 clock: east_channel_2_clock_delay_216037 taken out, offset -0.210 ns at slow
   [INFO FLW-0969] east_channel_2 clock: delay buffer added, offset -0.118 ns at slow
   [INFO FLW-0972] port clock: 2 port registers moved up their branch
   [INFO FLW-0967] clock leaves: 4 registers given a buffer of their own

A delay step after legalization is 0.09 to 0.13 ns, wider than the 0.10 ns
window, so east_channel_2 took one buffer out and one back in. The tree
stage's branch table (placement estimates):

.. code-block:: text

   clock branches: 5138 core_clk registers, mean 2.159 ns at slow and 1.077 ns at fast
   branch           registers slow mean  earliest    latest fast mean  earliest    latest
   east                   188    -0.041    -0.059    -0.030    -0.060    -0.076    -0.050
   east_channel_0         395    -0.090    -0.124    -0.059    -0.140    -0.178    -0.113
   east_channel_2         260    -0.124    -0.163    -0.109    -0.109    -0.147    -0.092
   tree                  3843    +0.033    -0.244    +0.733    +0.039    -0.090    +0.410
   west                    98    +0.057    +0.051    +0.063    -0.000    -0.004    +0.003
   west_channel_0         237    -0.154    -0.170    -0.136    -0.166    -0.182    -0.149
   west_channel_2         117    -0.177    -0.194    -0.159    -0.141    -0.152    -0.130

and its timing summary (``4_cts_clock.txt``):

.. code-block:: text

   cts: slow setup WNS 0.181 TNS 0.000, hold WNS 0.145 TNS 0.000, blend_loop setup 0.952 hold 0.477 ns
   cts: fast setup WNS 2.621 TNS 0.000, hold WNS -0.015 TNS -0.021, blend_loop setup 5.308 hold 0.152 ns
   cts: slow core_clk latency 1.915 mean 2.159 to 2.892 ns over 5138 registers, skew 0.978 ns
   cts: slow SRAM clock pins 1.542 to 1.563 ns, advance 0.596 ns (latest pin) to 0.617 ns (earliest)

Its routed block met the clock report (``make check-clocks`` on the final
database):

.. code-block:: text

   PASS  core_clk slow port registers within 0.300 ns of the mean arrival (0 outside, worst 0.244 at u_fft.u_stage3.line_im[17]$_DFF_PN0_/CLK)
   PASS  core_clk fast port registers within 0.300 ns of the mean arrival (0 outside, worst 0.102 at u_map_tiles.m_axis_tdata[15]$_DFFE_PN0P_/CLK)
   core_clk  slow       5138     1.702     1.987     2.658     0.955       407     0.244     0.300
   core_clk  fast       5138     0.752     0.869     1.183     0.431       407     0.102     0.300

but ``signoff run signoff/dbs.toml --only electrical,clocks,slack`` on it
failed on two capacitance pins (slack and clocks passed):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 97 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_dwell.u_dwell_a1.dout_q[40]$_DFF_PN0_/Q 324.5 fF (at most 300), u_dwell.u_dwell_a1.dout_q[33]$_DFF_PN0_/Q 312.3 fF (at most 300)

Each of the two flip-flops drives a net of about 430 um to a wire buffer
(``wire18970``, ``wire18976``). Neither driver was among the misses that
the ECO read after its repairs (``5_4_eco_repair_limits.rpt``, 12 pins), so
the ECO did not upsize them; both were over the limit in its extraction
after its own route (``5_5_eco_accept.txt``: 25 limit pins before the ECO,
2 after), and the acceptance rule passed the result on, since it was still
better than the database without the ECO. On the first net a load,
``u_dwell.u_dwell_a1.dout_q[44]``, is now ``sg13g2_sdfrbpq_2``; whether the
ECO upsized it and so routed the net again was not traced, nor why the
second net grew.

Run F's other figures (``6_final_timing.txt``, flow parasitics): setup
+0.529 ns at slow, hold +0.180 ns at slow and +0.059 ns at fast, blend loop
+1.015 ns, SRAM clock advance 0.583 to 0.715 ns at slow, write-path setup
into the macros +1.256 ns at slow, utilization 59.8%.

Commit 92a586f makes ``flow/eco.tcl`` upsize every standard-cell driver
within 10% of its slew or capacitance limit as well as those over it
(``::eco_limit_margin``); a macro output near its limit is left, since a
buffer there would sit on the read path. On run F's final database at
nominal extraction, the 10% rule selects exactly these two drivers.

A clean checkout of the release flow
------------------------------------

Beside these runs, a clean clone of commit 0375aec (the flow of commit
e96e937, release 1.0, plus ``SIGNOFF_FLAGS`` in the Makefile) in a scratch
folder with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``
once. It took 9,156 s of wall time, while two tree-to-route runs and a CI
run shared the machine. In that folder sign-off found no locked limits to
compare, so its ``lock`` check was not applicable; the other runs of this
record compare them.

- Its final SPEF equals run D's except for the header lines, so the flow
  rebuilt run D's database from committed files.
- ``signoff run``: SIGNOFF PASS, 29 passed; not applicable: lock, frozen,
  levels, faults, record. ``rebuilt`` passed 4 of 4 (the views it built equal
  the committed ones), DRC with the extra rule sets passed in 2,196 s, and
  the ``runs/signoff.csv`` that it wrote equals the committed one.
- The project's own checks then failed, on the clock report only, with run
  D's figures (12 port registers outside 0.3 ns, worst
  ``u_bist.bist_dout[8]`` at 0.347 ns). That recipe stopped at its first
  failing sub-make, so the abstract and read-back checks did not run.
  ``signoff-checks`` now runs every check with ``make -k`` and fails at the
  end.

Run G: the ECO's limit margin
-----------------------------

Run G (commit 92a586f) restarted at the detailed route; the tree and global
route of run F were kept. The ECO, from the route log:

.. code-block:: text

   [INFO FLW-0951] eco before: 25 slew, capacitance and fanout violations
   [INFO FLW-0949] eco: 24 drivers of limit misses, 13 of them within 10% of the limit only
   [INFO FLW-0948] eco: 22 drivers of limit misses upsized, 2 buffers added at macro outputs and at drivers with no larger size
   [INFO FLW-0952] eco: 22 hold buffers, 0 in the blend loop
   [INFO FLW-0953] eco: 24 new cells, 26 resized, 144 nets to route again

and its acceptance (``5_5_eco_accept.txt``, extraction at the sign-off RC
corners):

.. code-block:: text

   kept   slow setup WNS: 0.286 before, 0.281 after the ECO
   kept   slow hold WNS: 0.027 before, 0.139 after the ECO
   kept   fast setup WNS: 2.540 before, 2.540 after the ECO
   kept   fast hold WNS: -0.029 before, 0.053 after the ECO
   kept   slow core_clk skew: 0.969 before, 0.969 after the ECO
   kept   limit violations: 25.000 before, 0.000 after the ECO
   eco accept: the ECO result passes on

The final stage's report (``6_final_timing.txt``, flow parasitics):

.. code-block:: text

   final: slow setup WNS 0.529 TNS 0.000, hold WNS 0.181 TNS 0.000, blend_loop setup 0.997 hold 0.490 ns
   final: fast setup WNS 2.531 TNS 0.000, hold WNS 0.059 TNS 0.000, blend_loop setup 5.322 hold 0.169 ns
   final: slow core_clk latency 1.702 mean 1.987 to 2.658 ns over 5138 registers, skew 0.956 ns
   final: slow SRAM clock pins 1.273 to 1.404 ns, advance 0.583 ns (latest pin) to 0.714 ns (earliest)
   final: slow crossing core_clk registers 1.913 ns, ctrl_clk registers 2.302 ns, difference -0.389 ns
   final: slow macro read path setup 1.055, write path setup 1.237, macro input hold 0.478 ns
   final: utilization 59.8% of the rows and macros (cells and macros 2089818 um2)

Run G's branches after routing (``make clock-branches``, final database):

.. code-block:: text

   clock branches: build/flow/results/ihp-sg13g2/dbs/base/6_final.odb on build/flow/results/ihp-sg13g2/dbs/base/6_final.spef
   clock branches: 5138 core_clk registers, mean 1.987 ns at slow and 0.869 ns at fast
   branch           registers slow mean  earliest    latest fast mean  earliest    latest
   east                   188    -0.014    -0.024    +0.001    -0.029    -0.037    -0.018
   east_channel_0         395    +0.119    +0.104    +0.139    +0.017    +0.003    +0.031
   east_channel_2         260    -0.025    -0.039    -0.013    -0.026    -0.035    -0.019
   tree                  3843    -0.011    -0.285    +0.671    +0.004    -0.117    +0.312
   west                    98    +0.039    +0.033    +0.042    -0.007    -0.011    -0.005
   west_channel_0         237    +0.047    +0.037    +0.066    -0.006    -0.013    +0.007
   west_channel_2         117    -0.097    -0.113    -0.077    -0.066    -0.075    -0.055

Every branch's mean now lies within 0.12 ns of the register mean at slow,
and every branch register within 0.14 ns. From the tree to the routed block
the channels moved 0.08 to 0.21 ns later against the mean and the strips
stayed within 0.03 ns of where the tree put them.

Two figures moved the wrong way with the earlier channels and strips:

- The SRAM clock advance at slow is now 0.583 to 0.714 ns, below the
  specification's 0.7 to 1.0 ns at 10 of the 12 macro clock pins (the clock
  report's own bounds, 0.5 to 1.2 ns, pass). ``sram_clock.tcl`` sets the
  advance before the strips and channels are built; they then moved the
  register mean about 0.1 ns earlier. The macro input hold (+0.178 ns at
  fast) and the read and write paths (+1.055 and +1.237 ns at slow) are met.
- The ctrl_clk registers now arrive 0.389 ns after the core_clk registers
  that exchange data with them at slow (0.199 ns at the end of the tree
  stage of runs F and G, 0.095 ns in run E's). ``ctrl_clock.tcl`` balances
  ctrl_clk before the branches are balanced again. The paths between the
  two clocks meet setup and hold in sign-off.

Both are listed as open in the README.

The views were rebuilt from run G's final database (``make views``): both
Liberty models changed, the LEF and the pin order did not (commit d680d78).
After run G, a comment in ``flow/eco.tcl`` was corrected (code unchanged),
so the build folder's route stage ran the script before that edit.

Whole sign-off run of run G
---------------------------

``signoff run signoff/dbs.toml --record -j 6`` on run G's final database,
with the views of commit d680d78, while the clean checkout below ran beside
it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  bench        15 of 15 items passed, 28 s
   PASS  crossings    4 of 4 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 161 s
   PASS  slack        42 of 42 items passed, 173 s
   PASS  corners      12 of 12 items passed, 174 s
   PASS  coverage     22 of 22 items passed, 175 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  exceptions   3 of 3 items passed, 386 s
   PASS  clocks       16 of 16 items passed, 386 s
   PASS  constrained  19 of 19 items passed, 386 s
   PASS  sdc          21 of 21 items passed, 392 s
   PASS  macros       11 of 11 items passed, 449 s
   PASS  routing      6 of 6 items passed, 475 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  rtl          7 of 7 items passed, 790 s
   PASS  lvs          11 of 11 items passed, 792 s
   PASS  gatesim      22 of 22 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 2035 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbs: 30 passed; not applicable: frozen, levels, faults, record

From its reports: setup +0.265 ns at slow, +1.856 ns at typical and +2.549
ns at fast; hold +0.163, +0.104 and +0.052 ns; the same hold in shift, whose
setup is +23.700 ns at slow; blend loop +0.772 ns at slow. Port registers
(``clocks``): core_clk 0.249 ns from its port-register mean of 2.036 ns at
slow and 0.097 ns from 0.871 ns at fast; ctrl_clk 0.011 ns from 2.348 ns
and 0.009 ns from 0.964 ns. Clock pin slew 64 ps at typical. IR drop 0.14%
on VDD and 0.15% on VSS, power 99.05 mW. DRC ran 862 rules and found
nothing; LVS compared 180,013 instances, 56,525 nets and 452 ports. The run
wrote ``runs/signoff.csv``: against run D's record, setup rose from 0.155 to
0.265 ns, hold from 0.037 to 0.052 ns, cell area from 885,683 to 886,808
um2, and power fell from 99.07 to 99.05 mW.

The project's own checks on the same database (``make -k`` over every
check of ``signoff-checks``, with the earlier stages marked done), each with
its run on a bad input, all of which failed as they should:

.. code-block:: text

   check floorplan: SUMMARY: PASS, 57 items
   scan shift: 72 passed, 0 failed
   PASS  blend loop worst slack 0.997 ns at the slow corner, at least 0 required
   PASS  core_clk slow port registers within 0.300 ns of the mean arrival (0 outside, worst 0.244 at u_fft.u_stage3.line_im[17]$_DFF_PN0_/CLK)
   PASS  core_clk fast port registers within 0.300 ns of the mean arrival (0 outside, worst 0.097 at u_fft.u_stage3.line_im[17]$_DFF_PN0_/CLK)
   clock report: 23 passed, 0 failed
   check abstract: 43 passed, 0 failed
   PASS  slow hold at 237 inputs: views +0.169 ns (s_axil_bready) to +0.315 ns (scan_in[9]) from the block, tolerance 0.5 ns
   PASS  slow setup at 237 inputs: views -0.082 ns (bist_din[52]) to +0.173 ns (scan_in[15]) from the block, tolerance 0.5 ns
   PASS  slow setup at 179 outputs: views -0.032 ns (scan_out[15]) to +0.108 ns (scan_out[14]) from the block, tolerance 0.5 ns
   PASS  fast hold at 237 inputs: views +0.055 ns (bist_din[61]) to +0.104 ns (scan_in[9]) from the block, tolerance 0.2 ns
   PASS  fast setup at 237 inputs: views +0.001 ns (bist_din[52]) to +0.076 ns (scan_in[15]) from the block, tolerance 0.2 ns
   PASS  fast setup at 179 outputs: views -0.016 ns (scan_out[15]) to +0.013 ns (scan_out[1]) from the block, tolerance 0.2 ns

The timing models (``views/``) give the insertion delay of the rising edge
over all sinks: core_clk 1.003 to 2.383 ns at slow and 0.432 to 1.087 ns at
fast, ctrl_clk 2.297 to 2.323 ns and 0.945 to 0.961 ns.

Release run of run G
--------------------

With ``runs/signoff.csv`` from the run above committed (53b1696),
``signoff run signoff/dbs.toml --release -j 6`` judged the same database,
beside the clean checkout below. Its DRC ran the kit deck without the extra
rule sets (590 rules), as the release bars do above 10,000 cells; the
``--record`` run ran them (862 rules) and passed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  bench        15 of 15 items passed, 41 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  crossings    4 of 4 items passed, 102 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 169 s
   PASS  electrical   19 of 19 items passed, 170 s
   PASS  slack        42 of 42 items passed, 175 s
   PASS  corners      12 of 12 items passed, 178 s
   PASS  coverage     22 of 22 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  constrained  19 of 19 items passed, 327 s
   PASS  clocks       16 of 16 items passed, 327 s
   PASS  sdc          21 of 21 items passed, 332 s
   PASS  macros       11 of 11 items passed, 424 s
   PASS  power        4 of 4 items passed, 478 s
   PASS  routing      6 of 6 items passed, 490 s
   PASS  lvs          11 of 11 items passed, 781 s
   PASS  gatesim      22 of 22 items passed, 783 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  rtl          7 of 7 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  ir           2 of 2 items passed, 943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dbs: 31 passed; not applicable: frozen, levels, faults

The run took 951 s. The record check compared 20 figures with
``runs/signoff.csv`` and passed.

make signoff from a clean checkout of d680d78
---------------------------------------------

A clean clone of commit d680d78 (run G's flow and views), beside this
repository's folder and with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` once. It ended with exit status 0 after 7,254 s of
wall time (2 h 01 min); run G's sign-off and the release run above shared the
machine during part of it. Its final SPEF equals run G's except for the
header lines, and its final stage's report equals run G's line for line.
Sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 96 s
   PASS  slack        42 of 42 items passed, 101 s
   PASS  clocks       16 of 16 items passed, 212 s
   PASS  lvs          11 of 11 items passed, 737 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dbs: 30 passed; not applicable: frozen, levels, faults, record

(every other check passed as well). The ``runs/signoff.csv`` that it wrote
equals the one committed in 53b1696 from run G's ``--record`` run. The
project's own checks then passed, each with its failing run on a bad input:

.. code-block:: text

   SUMMARY: PASS, 57 items
   scan shift: 72 passed, 0 failed
   PASS  blend loop worst slack 0.997 ns at the slow corner, at least 0 required
   PASS  core_clk slow port registers within 0.300 ns of the mean arrival (0 outside, worst 0.244 at u_fft.u_stage3.line_im[17]$_DFF_PN0_/CLK)
   PASS  core_clk fast port registers within 0.300 ns of the mean arrival (0 outside, worst 0.097 at u_fft.u_stage3.line_im[17]$_DFF_PN0_/CLK)
   clock report: 23 passed, 0 failed
   check abstract: 43 passed, 0 failed
   PASS  slow hold at 237 inputs: views +0.169 ns (s_axil_bready) to +0.315 ns (scan_in[9]) from the block, tolerance 0.5 ns
   PASS  fast hold at 237 inputs: views +0.055 ns (bist_din[61]) to +0.104 ns (scan_in[9]) from the block, tolerance 0.2 ns

Commits d680d78 to 53b1696 change ``runs/signoff.csv``, documents, the run
records, the layout picture and ``scripts/clock_branches.tcl`` with its make
target. The flow reads none of them; ``make signoff
SIGNOFF_FLAGS=--record`` writes ``runs/signoff.csv`` rather than reading
it. A clean checkout of 53b1696 therefore runs the same stages on the same
inputs. That checkout itself was not built.

Release 1.1
-----------

Release 1.1 is commit 53b1696: the block that the flow of commit 92a586f
builds (run G), with its views and ``runs/signoff.csv``. The release run
above judged that tree (SIGNOFF PASS, 31 checks), and the clean checkout
above built the same database and passed sign-off and every project check.
Open in this release: the SRAM clock advance below the specification's 0.7
ns at 10 of 12 macro clock pins, and the ctrl_clk balance (0.389 ns), both
above.
