Verification
============

The block is verified against the Python reference model
(``model/dbs_model.py``), which follows :doc:`specification` bit for bit at
every unit boundary. The self-checking testbench ``tb/dbs_tb.sv`` was written
from the specification and :doc:`interface` alone. Its expected map beats come
from the model through ``model/make_cases.py``, which writes the cases in
``tests/cases/``. ``signoff`` runs the bench on the RTL and on the netlists and
judges coverage and mutants.

Testbench runs
--------------

Every run checks each drained map beat bit-exact, the core counters against
the model, and stops on a watchdog. The map macro wrapper asserts in every run
that its two ports never enable one word on one edge.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Ten subpatches, two per tile, loop on, source always valid and sink
       always ready, a configuration change in mid-run. Prints
       ``FIGURE subpatch_cycles``, ``FIGURE blend_lanes`` and the measured
       clutter-lock turnaround, and gives the activity for power.
   * - ``one_pixel``
     - Every deposit of a bank lands on one pixel, back to back, until the
       amplitude sum saturates.
   * - ``distances``
     - Repeats to one pixel at distances 1 to 8 and more in both lanes, over
       26 pixels, including deposits at the tile edges.
   * - ``stalls``
     - Random ``m_axis_tready`` with long low stretches that stall the whole
       region, and source pauses mid-pulse and mid-subpatch.
   * - ``full_scale``
     - 0x8000 on I and Q at phases of pi/4 steps, alternating full scale.
   * - ``core_reset``
     - A core reset alone in mid-tile at both phases of the control clock,
       with an input sample and an AXI4-Lite access in the first cycle after
       it ends. The next tiles are bit-exact from unknown map contents.
   * - ``ctrl_reset``
     - A control reset alone in mid-traffic at both phases, registers back at
       reset values, no false interrupt, input stopping at the subpatch
       boundary with ``ENABLE`` clear.
   * - ``bist``
     - A BIST request in mid-traffic on a dwell macro and a map macro, write
       and read-back, ``bist_sel`` changed while the request is held, traffic
       bit-exact.
   * - ``framing``
     - Each kind of framing error, ``FRAME_ERRORS`` and the interrupt, and
       bit-exact recovery.
   * - ``registers``
     - Reset values, byte strobes, address and data in either order, a read
       and a write on one edge, W1C against events, ``ID`` and ``irq``.

Project checks
--------------

``signoff`` makes every check that it lists. The scripts below cover the
rest. Each one is seen to fail on a bad input by its own make target.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Bad input that must fail
   * - Model self-check
     - ``python3 model/check_model.py``
     - a copy of the FFT with one wrong twiddle
   * - Four-state reset check (Icarus)
     - ``scripts/xcheck.sh``
     - the same run with both resets left high
   * - Floorplan and scan targets
     - ``make check-floorplan``
     - ``make check-floorplan-fails``: a cell in the keep-out and a turned macro
   * - Scan shift through every chain
     - ``make check-scan``
     - see the target's own fail run
   * - Blend-loop path report
     - ``make check-blend-loop``
     - see the target's own fail run
   * - Utilization, clock skew, insertion delay, SRAM clock advance
     - ``make check-clocks``
     - see the target's own fail run
