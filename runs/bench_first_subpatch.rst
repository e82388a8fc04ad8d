Testbench: first subpatch after reset
=====================================

The first run of the ten testbench runs on the integrated RTL (commit
749180a) passed only ``registers``. The other nine failed on their first
tile:

.. code-block:: text

   workload   tile 0 beat 4,  row 0 col 9:  expected c0000000, got c000005f
   full_scale tile 0 beat 18, row 1 col 5:  expected 03000000, got 030007c0
   ctrl_reset input took 1 beats of a new subpatch at beat 6144 with ENABLE clear

Weights always matched and only amplitudes differed, so the fault sat ahead of
detection. A monitor on the unit boundaries compared each stream of the first
two subpatches with the model: the dwell read and the compensation output of
subpatch 0 matched all 2,048 samples, the FFT output of subpatch 0 failed from
its third frame on, and every FFT frame of subpatch 1 matched. The FFT stage
counters sit behind clock gates. A reset that is already low when simulation
starts gives no falling edge, and a closed gate gives no clock edge, so those
counters kept their start values until the first drain restarted them. Silicon
would clear them through the asynchronous reset, but the gate-level runs of
sign-off start from random values in the same way.

``dbs_clock_gate`` now keeps its gate open while reset is held, so every
register behind a gate sees clock edges during reset (commit 0986221). The same
commit stops the input port from taking the first sample of the next subpatch
while the samples it holds complete the open one, which the ``ctrl_reset`` run
had caught, and lets the framing-error toggle flip at most every second core
cycle, so that the control clock sees every event.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (749180a)
     - After (0986221)
   * - Bench runs passing
     - 1 of 10
     - 10 of 10
   * - ``FIGURE subpatch_cycles``
     - not printed
     - 2105 (goal at most 2,112)
   * - Clutter-lock turnaround
     - not printed
     - 57 cycles
