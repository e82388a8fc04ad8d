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
