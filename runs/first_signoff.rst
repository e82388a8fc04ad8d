First whole sign-off run
========================

``signoff run signoff/dbs.toml`` ran once on the routed block of commit
fcbc2be (frozen RTL), with ``6_final.odb``, ``6_final.gds`` and the
synthesized netlist ``1_2_yosys.v``. The project's own checks ran on the same
database. This was the first run to reach every check.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 37 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 102 s
   FAIL  electrical   6 of 19 items passed, 153 s
           fail slew/func/slow_1p08V_125C: 321 pins over; worst _128050_/A1 5.114 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 92 pins over; worst u_bist.dwell_bist_bm[30]$_DFF_PN0_/Q 478.4 fF (at most 300)
   FAIL  slack        39 of 42 items passed, 163 s
           fail setup/func/slow_1p08V_125C: -1.5686 ns (at least 0), u_bist.target[1]$_DFFE_PN0P_/Q to u_bist.bist_dout[13]$_DFFE_PN0P_/D; 8 of 12619 endpoints miss, by 4.739 ns in all
           fail output_hold/func/fast_1p32V_m40C: -0.13091 ns (at least 0), u_fft.u_stage3.line_im[56]$_DFF_PN0_/Q to scan_out[8]; 10 of 179 endpoints miss, by 0.8205 ns in all
   FAIL  clocks       12 of 16 items passed, 392 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.83848 ns (at most 0.5), u_ingest.skid_data_q[8]$_DFFE_PN0P_/CLK at 2.915, mean 2.077; 85 of 408 port registers over
           fail slew/func/typ_1p20V_25C: 327.86 ps (at most 150), u_dwell.dwell_full[1]$_DFFE_PN0P_/CLK; 1 of 5336 pins over
   PASS  gatesim      22 of 22 items passed, 426 s
   PASS  routing      6 of 6 items passed, 699 s
   PASS  rtl          7 of 7 items passed, 882 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  lvs          11 of 11 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 3208 s
   SIGNOFF FAIL dbs (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Checks that passed besides: lock, design, coverage (100% of lines and
branches), mutants (27 of 30, 19 of 20), size (44,183 logic cells), structure,
crossings, equiv, grid, macros, parasitics, corners, sdc, constrained,
exceptions and power. Static drop is 0.20% on VDD and 0.17% on VSS with the
grid fed at 341 assumed chip strap crossings per rail.

The project's own checks on the final database:

.. code-block:: text

   blend loop: PASS  blend loop worst slack 0.793 ns at the slow corner, at least 0 required
   blend loop: PASS  no hold delay cell inside the loop (0 found)
   scan shift: 72 passed, 0 failed
   clock report: utilization 57.5% (837200 um2 of cells, 1203010 um2 of macros, 3550038 um2 of core less the keep-out)
   clock report: FAIL  core_clk slow port registers within 0.300 ns of the mean arrival (85 outside, worst 0.812 at u_ingest.skid_data_q[8])
   clock report: 40 hold delay cells and 964 other buffers in front of the macro inputs

Causes, as read from the reports:

- The setup miss is one path family: the BIST read-back selects among the
  capture flip-flops of the dwell macros at the west edge and loads
  ``bist_dout`` near the south pins in one cycle. It needs a register stage
  near the dwell column, which changes the read latency on ``bist_dout`` and
  therefore the specification.
- The output hold miss is at the scan chain ends, which drive ``scan_out``
  directly. The functional constraints give those ports a budget, and the flow
  repaired hold on them only in the shift session.
- The port skew comes from the tree: the registers west of the dwell column
  are reached across the macro column. The capacitance misses are the BIST
  data and mask registers, each of which drives the same bit of four dwell
  macros.

Power on the workload run is 95.6 mW, and the run measured 2,105 cycles per
subpatch with 2 lanes (``lane_subpatch_cycles`` 2,105 against 2,112). DRC ran
the kit's deck and its extra rule sets (53 minutes), without the density
rules, and with the SRAM macros as black boxes. The scan chain ends also meet
seven ``scan_out`` ports with no buffer (``electrical`` item
``port_buffers``).

``signoff/pending`` was written after this run and lists every failing item
with its figure. None was waived, and no limit was changed.
