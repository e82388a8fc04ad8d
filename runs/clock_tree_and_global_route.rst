Clock tree and global route
===========================

The clock tree and global route ran on the placement of the RTL that was
later frozen (content of commit 43c81cc). Timing at slow is with 5% derates
and 0.26 ns uncertainty, with propagated clocks.

Clock tree
----------

The SRAM clock pins turned out to be 24, not 8: each two-port macro has A, B
and two BIST clocks, each single-port macro one clock and one BIST clock. All
of them leave the register tree and hang on a branch of their own from the
root, with a head buffer at the south-middle pin, one buffer beside each macro
column and one in each channel (``flow/sram_clock.tcl``). The control clock
gets 17 buffers at its root to meet the core registers that it exchanges data
with. Hold repair first put 20 delay cells on nets that the blend loop shares
with macro inputs; a separate step moved them onto the 40 macro pins behind
them.

.. code-block:: text

   cts: slow setup WNS 0.086 TNS 0.000, hold WNS 0.181 TNS 0.000, blend_loop setup 1.041 hold 0.388 ns
   cts: fast setup WNS 2.529 TNS 0.000, hold WNS 0.030 TNS 0.000, blend_loop setup 5.344 hold 0.120 ns
   cts: slow core_clk latency 1.951 mean 2.206 to 2.954 ns over 5041 registers, skew 1.003 ns
   cts: slow SRAM clock pins 1.298 to 1.324 ns, advance 0.882 ns (latest pin) to 0.908 ns (earliest)
   cts: fast SRAM clock pins 0.762 to 0.770 ns, advance 0.339 ns (latest pin) to 0.346 ns (earliest)
   cts: slow macro read path setup 1.506, write path setup 0.852, macro input hold 0.186 ns
   cts: 676 hold buffers, 0 of them inside the blend loop

The core clock skew of 1.0 ns at slow comes from the registers west of the
dwell column (input registers and dwell capture flip-flops), which the tree
reaches across the 784 um macro column. It is still open: the fix is a
designed branch through the dwell channels and the west strip.

Global route
------------

The layer adjustments of 0.65, 0.5 and 0.15 overflowed at the mouths of the
dwell channels (2,472 at iteration 5) and did not converge, so that run was
stopped. With 0.5, 0.25, 0.15 and 0.1 on Metal2 to Metal5 the overflow is 0. A
run without repair at global route read -1.9 ns on long unbuffered wires and
was stopped in detailed route. A full repair then stalled for 230 passes at
-0.175 ns and stopped on a protected blend-loop net, so the repair now takes
the worst tenth of the failing endpoints after those nets are released.
``scan_en`` and ``test_mode`` had 5,338 loads on one wire and are buffered to
the fanout limit.

.. code-block:: text

   grt: 52991 cells, 836972 um2 of cells
   grt: slow setup WNS -0.387 TNS -4.738, hold WNS 0.158 TNS 0.000, blend_loop setup 0.317 hold 0.400 ns
   grt: fast setup WNS 2.450 TNS 0.000, hold WNS 0.001 TNS 0.000, blend_loop setup 5.073 hold 0.123 ns
   grt: slow core_clk latency 1.946 mean 2.221 to 3.502 ns over 5041 registers, skew 1.556 ns
   grt: slow SRAM clock pins 1.165 to 1.207 ns, advance 1.015 ns (latest pin) to 1.056 ns (earliest)
   grt: slow macro read path setup 1.576, write path setup 0.268, macro input hold 0.330 ns
   grt: 774 hold buffers, 0 of them inside the blend loop

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - At global route
   * - Setup WNS at slow
     - +0.086 ns
     - -0.387 ns (TNS -4.738 ns)
   * - Hold WNS at fast
     - +0.030 ns
     - +0.001 ns
   * - ``blend_loop`` setup at slow
     - +1.041 ns
     - +0.317 ns
   * - Overflow
     - -
     - 0
   * - Cells, area
     - 51,337, 822,497 um\ :sup:`2`
     - 52,991, 836,972 um\ :sup:`2`

The first detailed route ended when the session that had started it ended,
after its second iteration. It was started again from the same global route.

