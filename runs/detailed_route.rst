Detailed route and final database
=================================

Detailed routing ran on the global-route database of the frozen RTL with 8
threads. The first attempt stopped after its second iteration when the session
that had started it ended. The second attempt, from the same global route,
converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16006.
   [INFO DRT-0199]   Number of violations = 4159.
   [INFO DRT-0199]   Number of violations = 3614.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 22 antenna violations.
   [INFO DRT-0199]   Number of violations = 948.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 44:34.89[h:]min:sec. CPU time: user 19293.44 sys 106.35 (725%). Peak memory: 4131756KB.

The final stage adds fill cells (no decaps), writes the database, netlist,
parasitics and GDS, and renames the four SRAM channel clock buffers that the
clock tree stage had given their nets' names (``scripts/final_names.tcl``).
The parasitics file was written before that rename, so the flow's own final
timing reads four clock nets without parasitics. Sign-off extracts its own.

.. code-block:: text

   final: 53033 cells, 837200 um2 of cells
   final: slow setup WNS -0.734 TNS -0.976, hold WNS 0.050 TNS 0.000, blend_loop setup 0.793 hold 0.395 ns
   final: fast setup WNS 2.270 TNS 0.000, hold WNS -0.113 TNS -0.538, blend_loop setup 5.263 hold 0.129 ns
   final: slow core_clk latency 1.771 mean 2.032 to 3.018 ns over 5041 registers, skew 1.246 ns
   final: slow SRAM clock pins 0.964 to 0.977 ns, advance 1.055 ns (latest pin) to 1.068 ns (earliest)
   final: fast SRAM clock pins 0.419 to 0.424 ns, advance 0.505 ns (latest pin) to 0.510 ns (earliest)
   final: slow macro read path setup 1.615, write path setup 0.241, macro input hold 0.389 ns
   final: 774 hold buffers, 0 of them inside the blend loop
   final: utilization 58.4% of the rows and macros (cells and macros 2040211 um2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Final database (flow's estimate)
   * - Setup WNS at slow
     - -0.387 ns
     - -0.734 ns (TNS -0.976 ns)
   * - Hold WNS at fast
     - +0.001 ns
     - -0.113 ns (TNS -0.538 ns)
   * - ``blend_loop`` setup at slow
     - +0.317 ns
     - +0.793 ns
   * - Router violations
     - -
     - 0
   * - Cells, area
     - 52,991, 836,972 um\ :sup:`2`
     - 53,033, 837,200 um\ :sup:`2`

The sign-off figures of this database are in ``first_signoff.rst``.

``runs/layout.png`` shows the final GDS, drawn by ``scripts/layout_image.py``
with the kit's layer colours. ``scripts/placed_image.py`` draws a stage
database before GDS in the same way, from a DEF that openroad writes.
