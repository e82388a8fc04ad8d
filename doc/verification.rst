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
     - BIST requests in mid-traffic on all eight macros and both ports of each
       map macro, write and read-back, withdrawn requests, ``bist_sel``
       changed while the request is held, and requests for the filling tile
       that stall the datapath with cells inside it; traffic bit-exact.
   * - ``framing``
     - Each kind of framing error, ``FRAME_ERRORS`` and the interrupt, and
       bit-exact recovery.
   * - ``registers``
     - Reset values, every byte lane alone, address and data in either order,
       a read and a write on one edge, a held read response, W1C against
       events, ``FRAME_ERRORS`` saturation, ``ID`` and ``irq``.
   * - ``corners``
     - ``RANGE_WALK`` at -64 and 63, the range limit, the centroid clamp,
       ``TILE_SUBPATCHES`` at 0 and 255, ``LOCK_EN`` off for one subpatch and
       ``ENABLE`` cleared in mid-subpatch.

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

Mutants and coverage
--------------------

``signoff`` draws 30 mutants over all modules and 20 more in control logic.
The runs catch 27 of 30 and 19 of 20. The four survivors cannot be seen at the
ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can see it
   * - ``dbs_clutter_lock.sv`` line 107, bit 27 of the power sum stuck at 0
     - The FFT scaling bounds the power sum of a subpatch below about
       2\ :sup:`21.2`, so bits 22 and up never set.
   * - ``dbs_fft_twiddle.sv`` line 172, a sign flag without reset
     - Until its first load the flag only meets a product register that is
       zero, and a negated zero is zero.
   * - ``dbs_clutter_lock.sv`` line 208, bit 31 of the negative moment stuck at 1
     - Only bit 36, the sign, of that difference is read.
   * - ``dbs_comp.sv`` line 309, the centroid hold clear
     - It differs only when a centroid is taken while the first-subpatch flag
       is set, and that flag falls before any centroid can exist.

All runs together reach 100% of the lines and branches. The exclusions in
``signoff/dbs.toml`` each give their reason: twiddle exponents that the
factoring never forms, an unreachable table default, the positive centroid
clamp, and the test-mode bypass of the reset synchronizers, which the scan
shift check drives instead.
