Placement: repair chain in the blend loop
=========================================

The first full placement (commit 8c96bdd, 44,179 logic cells, die
2,353.44 x 1,568.70 um) missed setup at the slow corner by 2.80 ns, all of it
on one lane's result register. Timing repair had strung a chain of single
buffers into the saturating add of lane 0:

.. code-block:: text

   u_map_tiles.g_lanes.u_lane0.wr_data[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.05   10.85   -2.80 (VIOLATED)
        0.36    0.00    3.70 ^ rebuffer15115/A (sg13g2_buf_1)
        ...
        0.03    0.00    9.95 ^ rebuffer15076/A (sg13g2_buf_1)

The placement picture and the cell locations showed lane logic spread into the
30 um gaps between the back-to-back map macros. No macro pin faces a gap, so
every cell there lengthened the loop between the result register, the
forwarding select and the adder, and repair then tried to buffer its way
across.

Hard placement blockages now fill the gaps between back-to-back macros in both
columns (``flow/macro_place.tcl``), and cells added by repair get their
supplies connected in the placement hook. The next run (commit 2fdec64) met
setup without a repair chain in the loop.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - Before (8c96bdd)
     - After (2fdec64)
   * - Setup WNS
     - -2.80 ns
     - +0.013 ns
   * - Setup TNS
     - -5.65 ns
     - 0
   * - ``blend_loop`` worst slack
     - -2.66 ns
     - +0.887 ns (7.18 ns arrival, 31 cells deep)
   * - Hold WNS at the fast corner
     - not read
     - -0.424 ns, at SRAM data inputs, left for the clock tree stage

The three closest paths after the fix, by unit (from
``reports/3_place_units.txt``):

.. code-block:: text

   unit u_map_tiles      worst 0.013 ns, 20 cells deep: m_axis_tready -> u_map_tiles.tile_count[15]
   unit u_fft.u_twiddle  worst 0.088 ns, 39 cells deep: u_fft.u_stage2.out_re[3] -> u_fft.u_twiddle.re_cosine_q[27]
   unit u_bist           worst 0.188 ns, 11 cells deep: u_bist.target[1] -> u_bist.bist_dout[14]

These figures use placement parasitics and ideal clocks. The tree, routing
and extraction were not part of this run. The repair hook has no guard against
a new repair chain, so a later placement can bring one back.
