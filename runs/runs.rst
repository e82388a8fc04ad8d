Runs
====

Each row is one run of the flow or of sign-off that decided something. Setup
figures are at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns
uncertainty, hold figures at the fast corner. A dash means the run did not
reach the stage that gives the figure. Records of the runs are the ``.rst``
files beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um\ :sup:`2`)
     - Record
   * - first synthesis, two lanes
     - 8c96bdd
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 633,097 logic, 710,521 scan
     - ``first_synthesis.rst``
   * - first synthesis, one lane
     - 09f633e (scratch copy)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 620,519 logic, 695,244 scan
     - ``first_synthesis.rst``
   * - placement 1
     - 8c96bdd
     - detailed placement
     - -2.80
     - -5.65
     - not read
     - -
     - -
     - not read
     - ``placement.rst``
   * - placement 2
     - 2fdec64
     - detailed placement
     - +0.013
     - 0
     - -0.424 (ideal clocks)
     - -
     - -
     - 750,922
     - ``placement.rst``
   * - clock tree
     - 170e03b
     - clock tree, repaired
     - +0.086
     - 0
     - +0.030
     - -
     - -
     - 822,497
     - ``clock_tree_and_global_route.rst``
   * - global route
     - 7ce1a9b
     - global route, repaired
     - -0.387
     - -4.738
     - +0.001
     - 0
     - -
     - 836,972
     - ``clock_tree_and_global_route.rst``
   * - detailed route and first whole sign-off
     - fcbc2be
     - final database, GDS, whole sign-off run
     - -1.569 (sign-off)
     - -4.739 (sign-off)
     - -0.131 at ``scan_out`` (sign-off)
     - 0
     - 0 (router); kit DRC clean
     - 837,200
     - ``detailed_route.rst``, ``first_signoff.rst``
   * - closure tree 1, west strip branch
     - fcd80fc
     - clock tree, repaired; stopped in global route
     - +0.206
     - 0
     - -0.018 (blend loop)
     - -
     - -
     - 871,210
     - ``closure.rst``
   * - closure tree 2, both strips
     - efbe7ee
     - clock tree, repaired; stopped in global route
     - +0.209
     - 0
     - +0.057
     - -
     - -
     - 862,070
     - ``closure.rst``
   * - closure tree 3, port registers
     - 5feda3c
     - stopped in the tree stage's repair
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure.rst``
   * - closure tree 4 and route
     - 1187290
     - clock tree, global route, detailed route
     - +0.209 (tree), -0.152 (global route)
     - 0 (tree), -0.234 (global route)
     - +0.057 (tree), +0.061 (global route)
     - 0
     - 0 (router)
     - 862,836 (tree), 883,782 (global route)
     - ``closure.rst``
   * - closure ECO
     - 66c6d85
     - ECO on the routed database; result rejected (b7ac5fc)
     - +0.035 (ECO), -0.261 (kept)
     - 0 (ECO), -0.261 (kept)
     - -0.862 (ECO), -0.066 (kept)
     - -
     - 0 (router)
     - 889,600 (ECO), 883,869 (kept)
     - ``closure.rst``
   * - closure final and whole sign-off
     - b7ac5fc
     - final database, GDS, views, whole sign-off run
     - -0.666 (sign-off)
     - -2.722 (sign-off)
     - -0.039 at fast (sign-off)
     - 0
     - 0 (router); kit DRC clean, LVS clean
     - 883,869
     - ``closure.rst``
   * - second round, trees 5 to 7
     - 106b4f9 and an uncommitted trial
     - clock tree; stopped in or after the tree stage
     - -1.283 (tree 6), +0.211 (tree 7)
     - -23.487 (tree 6), 0 (tree 7)
     - -0.209 at slow, blend loop (tree 7)
     - -
     - -
     - 873,666 (tree 6)
     - ``closure_2.rst``
   * - second round, tree 8 and route
     - 3cb1b20
     - clock tree, global route, detailed route
     - +0.211 (tree), -0.141 (global route)
     - 0 (tree), -0.325 (global route)
     - -0.201 at fast (tree), +0.061 (global route)
     - 0
     - 0 (router)
     - 863,119 (tree), 883,840 (global route)
     - ``closure_2.rst``
   * - second round, ECO runs A and B
     - 106b4f9, 3cb1b20
     - ECO in the route session; both results rejected
     - -0.326 (A), -0.469 (B, extraction 12% high)
     - -4.934 (A), -2.898 (B)
     - +0.044 (A), +0.060 (B)
     - -
     - 0 (router)
     - 889,776 (A), 885,571 (B)
     - ``closure_2.rst``
   * - second round, ECO run C and whole sign-off
     - a579897
     - ECO accepted, final database, GDS, views, whole sign-off run
     - +0.155 (sign-off)
     - 0 (sign-off)
     - +0.037 at slow (sign-off)
     - 0
     - 9,583 minimum-area and 3 spacing faults (sign-off routing), DRC failed
     - 885,572
     - ``closure_2.rst``
   * - second round, ECO run D and whole sign-off
     - e96e937
     - ECO accepted, final database, GDS, views, whole sign-off run
     - +0.155 (sign-off)
     - 0 (sign-off)
     - +0.038 at slow (sign-off)
     - 0
     - 0 (router, sign-off routing); kit DRC clean, LVS clean; SIGNOFF PASS
     - 885,683
     - ``closure_2.rst``
   * - release run
     - 994885f
     - whole sign-off run with the release bars
     - +0.155 (sign-off)
     - 0 (sign-off)
     - +0.038 at slow (sign-off)
     - 0
     - kit DRC clean (without the extra rule sets), LVS clean; SIGNOFF PASS
     - 885,683
     - ``closure_2.rst``
   * - clean checkout of the release flow
     - 0375aec (flow of e96e937)
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder
     - +0.155 (sign-off)
     - 0 (sign-off)
     - +0.038 at slow (sign-off)
     - 0
     - SIGNOFF PASS, final SPEF equal to run D's; the clock report failed (12 port registers over 0.3 ns)
     - 885,683
     - ``closure_3.rst``
   * - third round, run E
     - 3a64944
     - channel branches balanced 0.15 ns before the mean; tree to final
     - +0.517 (final report)
     - 0 (final report)
     - +0.060 (final report)
     - 0
     - not judged by sign-off; the clock report failed (63 port registers over 0.3 ns)
     - 889,236
     - ``closure_3.rst``
   * - third round, run F
     - 1bccd74
     - every branch balanced again after legalization; tree to final
     - +0.529 (final report)
     - 0 (final report)
     - +0.059 (final report)
     - 0
     - clock report passed; sign-off electrical failed on 2 capacitance pins
     - 886,752
     - ``closure_3.rst``
   * - third round, run G and whole sign-off
     - 92a586f (views d680d78)
     - ECO limit margin; route to final, views, whole sign-off run
     - +0.265 (sign-off)
     - 0 (sign-off)
     - +0.052 at fast (sign-off)
     - 0
     - 0 (router, sign-off routing); kit DRC clean, LVS clean; SIGNOFF PASS; clock report passed
     - 886,808
     - ``closure_3.rst``
   * - release run of run G
     - 53b1696
     - whole sign-off run with the release bars
     - +0.265 (sign-off)
     - 0 (sign-off)
     - +0.052 at fast (sign-off)
     - 0
     - kit DRC clean (without the extra rule sets), LVS clean; SIGNOFF PASS; record 20 of 20
     - 886,808
     - ``closure_3.rst``
   * - clean checkout of run G's flow
     - d680d78
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, 7,254 s
     - +0.265 (sign-off)
     - 0 (sign-off)
     - +0.052 at fast (sign-off)
     - 0
     - SIGNOFF PASS, final SPEF and record equal to run G's; every project check passed
     - 886,808
     - ``closure_3.rst``
   * - fourth round, run H1
     - 9547b3c
     - tree stage on the branch layers, SRAM and ctrl_clk set last; route to final, views, whole sign-off run
     - +0.286 (sign-off)
     - 0 (sign-off)
     - +0.043 at fast (sign-off)
     - 0
     - SIGNOFF FAIL on one macro input slew (0.3812 ns against 0.38 ns at fast); DRC and LVS clean
     - 875,294
     - ``closure_4.rst``
   * - fourth round, run H3
     - b15b474
     - tree stage, with gates moved to their registers and 200 um tree buffer spacing
     - +0.153 (tree stage)
     - 0
     - +0.044 (tree stage)
     - -
     - -
     - 850,259
     - ``closure_4.rst``
   * - fourth round, run H5
     - 6d2a03a with the gate step of b15b474
     - tree stage, with gates moved to their registers
     - +0.153 (tree stage)
     - 0
     - +0.060 (tree stage)
     - -
     - -
     - 854,212
     - ``closure_4.rst``
   * - fourth round, run H4
     - 6d2a03a
     - a buffer beside each macro's clock pins; route to final
     - +0.147 (sign-off, slack only)
     - 0
     - +0.044 at fast (sign-off, slack only)
     - 0
     - not run
     - 874,951 (before the ECO)
     - ``closure_4.rst``
   * - fourth round, run H6
     - c07f468
     - H4 with a ctrl_clk step in the ECO; stopped in detailed routing
     - -
     - -
     - -
     - -
     - -
     - -
     - ``closure_4.rst``
   * - fourth round, run H7 and whole sign-off
     - da2aa5e (views and record 50e1598)
     - H1's tree and global route; ECO buffers macro inputs; route to final, views, whole sign-off run
     - +0.290 (sign-off)
     - 0 (sign-off)
     - +0.043 at fast (sign-off)
     - 0
     - 0 (router, sign-off routing); kit DRC clean, LVS clean; SIGNOFF PASS; every project check passed
     - 875,316
     - ``closure_4.rst``
   * - release run of run H7
     - 50e1598
     - whole sign-off run with the release bars
     - +0.290 (sign-off)
     - 0 (sign-off)
     - +0.043 at fast (sign-off)
     - 0
     - kit DRC clean (without the extra rule sets), LVS clean; SIGNOFF PASS; record 20 of 20
     - 875,316
     - ``closure_4.rst``
   * - fourth round, run H8
     - 2d9e7d8, 97b7696
     - repeaters only for loads over 300 um from their tree driver; up to 60 rounds of congestion repair; route to final, views, whole sign-off run (views and record not committed)
     - +0.035 (sign-off)
     - 0 (sign-off)
     - +0.049 at fast (sign-off)
     - 0 (after 34 rounds; 2 after the stock 30)
     - kit DRC clean, LVS clean; SIGNOFF FAIL on one macro output's load (65.43 fF against 64 fF at slow); spread 0.547 ns; not released
     - 871,875
     - ``closure_4.rst``
   * - clean checkout of release 1.2
     - 959e27e
     - ``make signoff`` from an empty build folder, 7,792 s
     - +0.290 (sign-off)
     - 0 (sign-off)
     - +0.043 at fast (sign-off)
     - 0
     - SIGNOFF PASS, 31 checks, record 20 of 20; final SPEF and views equal to run H7's; every project check passed
     - 875,316
     - ``closure_4.rst``
   * - release 1.3, run S1
     - d4f1761
     - 88 spare groups of 21 cells after placement; tree stage; global route stopped after 30 rounds (GRT-0116)
     - +0.153 (tree stage)
     - 0 (tree stage)
     - +0.044 at fast (tree stage)
     - 4 gcells, at the east end of dwell set B's channel, beside spare group g25
     - -
     - 880,900 (tree stage)
     - ``release13.rst``
   * - release 1.3, run S2
     - 7ee0d13
     - 90 groups, none at a channel's end; stopped in the tree stage to add a delay cell to each group
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release13.rst``
   * - release 1.3, run S3
     - 322cde3
     - 90 groups of 22 cells; to the final database, not signed off (serves the ECO's development)
     - +0.205 (routed, after the flow's ECO)
     - 0 (routed)
     - +0.028 at fast (routed)
     - 0
     - ctrl_clk registers 0.133 ns after their crossing registers, over 0.10 ns
     - 902,671 (routed)
     - ``release13.rst``
   * - release 1.3, run S4 (base)
     - afdfcff
     - ctrl_clk aimed 0.10 ns early at the tree stage; to the final database, views, whole sign-off run ``--record``
     - +0.152 (sign-off)
     - 0 (sign-off)
     - +0.027 at fast (sign-off)
     - 0
     - kit DRC clean with the extra rule sets, LVS clean; SIGNOFF PASS, 30 checks; every project check passed
     - 903,335
     - ``release13.rst``
   * - release 1.3, ECO on run S3's base
     - f7b0093
     - metal-only ECO stage: hold plan, edits from spares, route of the touched nets in rounds
     - -
     - -
     - -
     - -
     - 0 router and 0 antenna violations after two rounds; 3 held nets moved by the router, so the comparison stopped the stage
     - 0 cells added
     - ``release13.rst``
   * - release 1.3, ECO on run S4's base
     - 551a6bd (reverted in 2271ebf)
     - the same, with moved held nets counted as touched; stopped in round 1
     - -
     - -
     - -
     - -
     - 48 router violations after round 0; 143 held nets moved, four of them ctrl_clk tree nets
     - 0 cells added
     - ``release13.rst``
   * - run S4 rebuilt
     - 2ea5993
     - the flow of afdfcff from an empty build folder to the hand-off; reset check (new) on its final database
     - reset check -2.327 at slow
     - -
     - -
     - 0
     - not run (views equal to the committed ones byte for byte)
     - -
     - ``reset_clears.rst``
   * - run T1
     - b0b34aa
     - chains end beside their ports; reset clears repaired at placement, on the tree and in the route ECO; to the hand-off, whole sign-off run ``--record``, project checks
     - +0.229 (sign-off); reset check +0.077
     - 0 (sign-off)
     - +0.015 at fast (sign-off)
     - 0
     - kit DRC clean with the extra rule sets, LVS clean; SIGNOFF PASS, 30 checks; project checks passed but one item of the clock report (port register 0.344 ns, bound 0.300 ns)
     - 904,437
     - ``reset_clears.rst``
   * - run U0
     - 1b52ce7
     - port-clock step moves early port registers to the nearest leaf of the whole tree; clean clone, stopped after the tree stage
     - -
     - -
     - -
     - -
     - not run (211 port registers moved, many 400 to 1,050 um onto strip and channel leaves)
     - -
     - ``port_clock.rst``
   * - run U1
     - 8eef241 (views 1761ff0)
     - early port registers move down their own branch; clean clone, ``make signoff SIGNOFF_FLAGS=--record``
     - +0.144 (sign-off)
     - 0 (sign-off)
     - +0.014 at fast (sign-off)
     - 0
     - kit DRC clean with the extra rule sets, LVS clean; SIGNOFF PASS, 30 checks; every project check passed, the clock report at 0.241 ns
     - 904,578
     - ``port_clock.rst``
