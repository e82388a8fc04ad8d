First synthesis: cell count, lane count and outline
===================================================

The whole RTL was synthesized by the flow (``make synth``, Yosys with
``read_slang``, ABC with the area script, synthesis buffers removed) with
``BLEND_LANES`` = 2 (commit 8c96bdd) and, in a scratch copy of the RTL, with
``BLEND_LANES`` = 1. The count excludes buffers and ties.

.. code-block:: text

   BLEND_LANES = 2: {"logic_cells": 44179, "flops": 5333, "clock_gates": 13, "buffers": 46158, "ties": 2, "macros": 8,
                     "logic_area_um2": 633096.8, "scan_cell_area_um2": 710520.9, "macro_area_um2": 1203010.2}
   BLEND_LANES = 1: synthesis: 43860 logic cells (5147 flip-flops, 13 clock gates), 45853 buffers, 2 ties, 8 macros
                    synthesis: logic area 620519 um2, after scan replacement 695244 um2, macros 1203010 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes
     - One lane
   * - Logic cells
     - 44,179
     - 43,860
   * - Flip-flops
     - 5,333
     - 5,147
   * - Scan-netlist cell area
     - 710,521 um\ :sup:`2`
     - 695,244 um\ :sup:`2`

One lane saves only 319 cells, because the second lane is replaced by a
serializer that holds both deposits of a cell. Both counts lie about 12,000
cells above the plan's estimate of 32,000, mostly in arithmetic: the unit
syntheses gave 12,435 cells for the FFT, 6,959 for the compensation, 7,908 for
scan conversion and 4,097 for the clutter lock, against 9,000, 4,500, 5,000
and 3,000 planned. Nothing was padded or cut to move the count.

The nearest-size rule of the plan would select one lane by 319 cells and halve
the input rate with nothing overrun. The review changed the rule (R2-3): two
lanes stay unless the two-lane netlist exceeds the locked ceiling of 64,000
cells or cannot be placed at 54% starting utilization. It does neither, so
``BLEND_LANES`` stays 2.

The outline follows from the two-lane scan netlist:
(710,521 + 1,203,010) / 0.54 = 3,543,576 um\ :sup:`2` outside the keep-out,
3,606,076 um\ :sup:`2` with it, a core of 2,333.28 x 1,546.02 um and a die of
2,353.44 x 1,568.70 um at aspect 1.500. The RTL is not frozen yet, so this
outline is the current one, not the frozen one.
