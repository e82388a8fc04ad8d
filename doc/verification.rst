Verification
============

The DBS block is verified against the Python reference model
(``model/dbs_model.py``), which follows :doc:`specification` bit for bit at
every unit boundary. The self-checking testbench ``tb/dbs_tb.sv`` is written
from the specification and :doc:`interface` alone. Its expected map beats,
counters and register writes come from the model through
``model/make_cases.py``, which writes the cases in ``tests/cases/``. ``signoff``
builds the bench with Verilator, runs it on the RTL and on the netlists, and
judges coverage and mutants.

You run the bench with ``signoff run signoff/dbs.toml --only bench``, and
coverage and mutants with ``--only coverage,mutants``. Each run of the bench is
selected by ``+test=NAME``. ``+dump_map`` prints every map beat, and
``+keep_going`` counts mismatching beats instead of stopping at the first. The
figures in this document come from these two commands on the present RTL and
bench, unless another run is named.

Testbench runs
--------------

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and its reason. In every
run the bench also checks, at every cycle:

- each accepted map beat and its ``m_axis_tlast`` against the expected beat,
  bit for bit
- that an offered map beat or AXI4-Lite response stays unchanged until it is
  taken
- that ``s_axis_tready``, ``m_axis_tvalid`` and ``bist_ack`` are low from the
  second core edge after ``core_rst_n`` falls to the second edge after it
  rises, and that the AXI4-Lite ready and valid outputs and ``irq`` are low
  over the same edges of ``ctrl_clk`` around ``ctrl_rst_n``
- that no handshake output and no valid map beat is unknown once a reset has
  ended, and that no response comes without a request
- a watchdog on the core cycles.

All runs except ``core_reset`` and ``registers`` end by comparing
``SUBPATCH_COUNT``, ``TILE_COUNT``, ``FRAME_ERRORS`` and ``DOPPLER_EST`` with
the model and ``STATUS`` with its idle value. The RTL adds two assertions of
its own: the map macro wrapper asserts that its two ports never enable one
word on one edge, and the FFT asserts that every frame starts and ends at a
frame boundary.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Ten subpatches of clutter and point targets, two per tile, with the
       clutter lock on, the source always valid and the sink always ready, and
       new geometry and range walk from subpatch 6. The run measures the
       interval between subpatch starts and prints it as ``FIGURE
       subpatch_cycles``, with ``FIGURE blend_lanes``, ``FIGURE
       lock_turnaround_cycles`` and the window of sustained input (``FIGURE
       sustained_from_ns`` and ``FIGURE sustained_to_ns``). Its activity gives
       the power figure.
   * - ``one_pixel``
     - Every cell of a subpatch lands on one pixel per bank, so each lane takes
       a deposit to the same pixel in every cycle. The first tile splits every
       cell evenly between the two pixels. The second takes three full-scale
       subpatches until the odd pixel saturates in amplitude and weight. The
       run also checks that its case keeps this form (one used pixel per bank
       in each tile, one saturated pixel).
   * - ``distances``
     - Repeats to one pixel at distances of 1 to 8, 10, 12, 13 and 15 cells in
       both lanes, over 26 pixels. The run fails if the case loses any
       distance from 1 to 5.
   * - ``stalls``
     - The four subpatches of the ``tiles`` case with ``m_axis_tready`` drawn
       at random, at a rate that changes every 160 cycles between 0% and
       100%, and with source pauses of 1 to 3 cycles and of 31 to 90 cycles
       anywhere in a pulse (seed 7). The run prints the cycles of input
       backpressure.
   * - ``full_scale``
     - -1.0 on I and Q (0x8000) with a Doppler offset of pi/4 per pulse, then
       alternating with full scale at an offset of pi per pulse, then a mix of
       both with acceleration and range walk 9.
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic at both phases of ``ctrl_clk``, with
       an input beat, an AXI4-Lite read and a BIST request in the first cycle
       after it ends (see below). ``irq`` holds through the reset,
       ``IRQ_STATUS`` and ``RANGE_STEP`` keep their values, ``SUBPATCH_COUNT``
       reads 0 in the reset and after it, ``TILE_COUNT`` reads 0 after it, and
       ``CORE_READY`` stays clear until the map clear ends. The next two tiles
       after each reset are bit-exact against the model from the start of the
       case.
   * - ``ctrl_reset``
     - ``ctrl_rst_n`` alone in mid-traffic at both phases, with a read
       response held open, and a read and a write in the first cycle after it
       ends (see below). The registers read their reset values, no event that
       did not happen is reported, ``irq`` is low, and with ``ENABLE`` clear
       the input stops at the next subpatch boundary for 120 cycles. The
       traffic stays bit-exact.
   * - ``bist``
     - BIST sessions in mid-traffic on dwell set B while set A fills, on the
       idle tile after a drain, and on the filling tile before its first
       deposit at ten points of the turnaround, then on all eight macros and
       both ports of each map macro while the block is idle. Each session
       changes ``bist_sel`` while the request is held, writes through the mask,
       and reads back at the latency of the specification, in the first
       acknowledged cycles, back to back, and across the fall of the request.
       Withdrawn requests are held from 1 to 7 cycles. The traffic stays
       bit-exact.
   * - ``framing``
     - Junk while hunting, a start flag inside a subpatch, an early and a
       missing last flag, a start flag with a last flag, and a start flag on a
       pulse boundary. Each error must reach ``FRAME_ERRORS`` and the
       interrupt, and the following subpatches are bit-exact.
   * - ``registers``
     - Reset values, widths and read-only registers, every byte lane alone,
       address and data in either order, a read and a write on one edge, a
       held write response and a held read response, W1C against events,
       ``SUBPATCH_DONE`` and ``TILE_DONE`` with their enables, ``FRAME_ERRORS``
       saturation, ``ID`` and the unmapped offset. Its one tile is compared
       against a tile of zeros that the run builds itself.
   * - ``corners``
     - ``RANGE_WALK`` at -64 and 63, the range limit, the centroid clamp,
       ``TILE_SUBPATCHES`` at 0 and 255, ``LOCK_EN`` off for one subpatch and
       ``ENABLE`` cleared in mid-subpatch.

Resets, throughput and the one-pixel stream
-------------------------------------------

:doc:`specification` (Clocks, resets and modes) states what each reset alone
does, and that no port accepts a transfer while the logic behind it is in
reset. A reset acts on the second edge of its clock after the port falls and
ends on the third edge after the port rises. A transfer presented in the first
cycle after the release is therefore taken on the fourth edge. The table gives
what the runs show.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Run
     - Result
   * - ``core_rst_n`` alone, in mid-traffic
     - ``core_reset``
     - Asserted during the drain of tile 0 (map beat 267) and of tile 2 (map
       beat 1,289) while the input streams, once with ``ctrl_clk`` high and
       once with it low. The control domain stays out of reset.
   * - Access in the first cycle after ``core_rst_n`` ends
     - ``core_reset``
     - A start beat, a read of ``STATUS`` and a BIST request for the idle
       dwell set B are presented in that cycle. The beat is taken on the
       fourth core edge. ``bist_ack`` may not rise before the seventh edge
       and rises on the tenth. It falls within three cycles of the request.
   * - ``ctrl_rst_n`` alone, in mid-traffic
     - ``ctrl_reset``
     - Asserted at input beats 5,306 and 7,353 while a read response is held
       open, once with ``ctrl_clk`` low and once with it high. The core domain
       stays out of reset.
   * - Access in the first cycle after ``ctrl_rst_n`` ends
     - ``ctrl_reset``
     - A read of ``IRQ_STATUS`` and a write of byte 1 of ``RANGE_STEP`` are
       presented in that cycle. Write address, write data and read address
       are all taken on the fourth control edge. The write takes effect
       (``RANGE_STEP`` reads 0x0A00, byte 0 at its reset value), and
       ``IRQ_STATUS`` reads 0.
   * - Back-to-back deposits to one pixel, bit-exact
     - ``one_pixel``
     - All 1,024 map beats of both tiles match the model. Each tile uses one
       pixel per bank, and the odd pixel of the second tile reads 0xFFFFFFFF.
   * - Sustained throughput
     - ``workload``
     - Intervals of 2,051 and 2,052 cycles while the dwell sets first fill,
       then 2,105 cycles seven times. ``FIGURE subpatch_cycles 2105`` with 2
       lanes gives ``lane_subpatch_cycles`` 2,105 against 2,112. The part of
       the clutter-lock turnaround that the early read does not hide is 57
       cycles.
   * - Activity for power
     - ``workload``
     - ``signoff`` takes the power activity from this run. The sustained
       input lasts from 817 ns to 182,412 ns of the 208,495 ns run.

The checks of the first cycle after each reset are directed. Before they were
added, ``core_reset`` presented the beat and the read without checking on
which edge the beat was taken, no BIST request met a core reset, and
``ctrl_reset`` presented only a read. The held windows of the port monitor
were also corrected. They began on the third edge after a reset port fell
instead of the second, and after a release of ``ctrl_rst_n`` with
``ctrl_clk`` high the window ended one control edge early, because it counted
cycles of the bench instead of control edges. The edge checks and the
windows that now start on the second edge were each seen to fail on a copy of
the RTL with the fault they target (input ready one edge late, the AXI4-Lite
ready outputs one edge late, and a three-stage reset synchronizer). The
window after a release with ``ctrl_clk`` high and the lower bound on
``bist_ack`` were not tried against a fault.

The lane figure is judged by the goals check of a whole ``signoff`` run, not
by the bench. Run record *First whole sign-off run* gives 95.6 mW at the
typical corner from the activity of this run, averaged over the whole run.

Project checks
--------------

``signoff`` makes every check that it lists. The scripts below cover the
rest, and each one also runs on a bad input that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Bad input that must fail
   * - Model self-check
     - ``make check-model``
     - a copy of the FFT with one wrong twiddle
   * - Four-state reset check (Icarus)
     - ``make check-xcheck``
     - the same run with both resets left high
   * - Floorplan and scan targets
     - ``make check-floorplan``
     - ``make check-floorplan-fails``: a cell in the keep-out and a turned macro
   * - Scan shift through every chain
     - ``make check-scan``
     - ``make check-scan-fails``
   * - Blend-loop path report
     - ``make check-blend-loop``
     - ``make check-blend-loop-fails``
   * - Reset clears into endpoints that the same reset does not clear, through
       the timer's clear arcs, setup and hold at slow and fast
     - ``make check-reset-clears``
     - ``make check-reset-clears-fails``: 2 pF on the ``CTRL`` register's
       outputs (negative setup), and its clear arcs disabled (endpoints without
       a timed path)
   * - Utilization, clock skew, insertion delay, SRAM clock advance
     - ``make check-clocks``
     - ``make check-clocks-fails``

The block is hardened flat, as one level with no hardened block inside it, so
no flat-timing step across a hierarchy applies. The slack check of
``signoff`` times every path of the block with its extracted parasitics.

Mutants and coverage
--------------------

``signoff`` draws 30 mutants over all modules and 20 more in control logic.
The runs of ``--only coverage,mutants`` before and after the checks above gave
the same verdict for every mutant and the same coverage.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Mutants over all modules
     - 27 of 30 caught (90%), 3 others proved equivalent and replaced
     - 85%
   * - Mutants in control logic
     - 19 of 20 caught (95%)
     - 70%
   * - Line coverage, all runs
     - 1,595 of 1,595 (100%)
     - 90%
   * - Branch coverage, all runs
     - 642 of 642 (100%)
     - 90%

The four survivors cannot be seen at the ports. For each one, a test that
could reach it was sought before it was listed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can see it
     - What was tried
   * - ``dbs_clutter_lock.sv`` line 107, bit 27 of the power sum stuck at 0
     - The FFT scales its output by 1/32, so the powers of a frame add to at
       most 1.14 x 2\ :sup:`31` / 2\ :sup:`16` (1.14 for max + 3/8 min). Over
       64 frames the power sum of a subpatch stays below about
       2\ :sup:`21.2`, and bits 22 and up never set.
     - The largest sum comes from a full-scale tone in one Doppler bin in every
       range bin. The first subpatch of ``full_scale`` is such a tone, and the
       bound still lies 2\ :sup:`5.8` below bit 27.
   * - ``dbs_fft_twiddle.sv`` line 172, a sign flag without reset
     - The flag loads on the same edges as its product register. After a
       reset it meets only the cleared product, and the negation of zero
       (inversion plus the rounding one) is zero.
     - ``core_reset`` resets the core twice in mid-subpatch with the twiddle
       multiplier active, and its next tiles are bit-exact.
   * - ``dbs_clutter_lock.sv`` line 208, bit 31 of the negative moment stuck at 1
     - Only bit 36, the sign, of that difference is read.
     - No stimulus reaches a bit that nothing reads.
   * - ``dbs_comp.sv`` line 309, the centroid hold clear
     - It differs only when a centroid is taken while the first-subpatch flag
       is set. The flag falls at the loop update of the first subpatch after a
       core reset, which that subpatch needs before it can pass the
       compensation, so its own centroid comes later. The core reset clears
       the clutter lock together with the flag.
     - ``core_reset`` sets the flag again twice with subpatches in flight, and
       ``corners`` turns ``LOCK_EN`` off for one subpatch and on again. Neither
       offers a centroid while the flag is set.

The exclusions in ``signoff/dbs.toml`` each give their reason: twiddle
exponents that the factoring never forms, an unreachable table default, the
positive centroid clamp, and the test-mode bypass of the reset synchronizers,
which the scan shift check drives instead.

Release 1.3 ECO
---------------

The metal-only ECO of release 1.3 adds ``CTRL.LOCK_HOLD`` and moves ``ID`` to
0x0DB50101 (see :doc:`specification`, Clutter lock). Its RTL, model and
testbench are patches in ``eco/`` against the frozen sources, which stay as
they are. ``make eco-src`` copies ``rtl/``, ``model/``, ``tb/`` and ``tests/``
to ``build/eco/src``, applies ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch`` with no fuzz and no offset, runs the patched model's
self-check, and generates the cases of the new and patched runs there with
the patched ``model/make_cases.py``. You then check the ECO level with
``signoff run signoff/dbs_eco.toml --only lock,design,bench,coverage,mutants``,
and ``make ci-eco-function`` does both. These targets, and the rest of the
ECO's, run at commit 3540ba3: the ECO was made on run S4's base, which the
flow no longer builds, so they stay outside the build and CI (README,
Open).

The patched model adds the hold to the loop update after the restart and
``LOCK_EN`` rules, and writes bit 2 of ``CTRL``. Its self-check adds one case
that runs the three rules in turn. With ``LOCK_HOLD`` clear it gives the eight
committed cases of ``tests/cases`` byte for byte, so every base run keeps its
data. The patched bench reads every case from ``build/eco/src/tests/cases``
and has 12 runs, the base runs and one more:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``lock_hold`` (new)
     - 48 subpatches of the ``lock_hold`` case, one per tile, then a core reset
       and the 3 subpatches of ``lock_hold_reset``. ``DOPPLER_EST`` is read in
       the middle of the fill of every subpatch and compared with the model's
       offset of the one before. In turn: the loop runs for three subpatches,
       ``LOCK_HOLD`` is set for three while the centroid moves from 213 to 708
       and back to 463 (offset held at 0x0618, with ``LOOP_GAIN`` and
       ``DOPPLER_INIT`` changed under the hold), and the hold is cleared with
       a new gain (0x0D54, the held offset plus the latest delta at G = 1).
       ``LOCK_HOLD`` is then set with ``LOCK_EN`` clear (0x1234, which is
       ``DOPPLER_INIT``), held into the next subpatch while ``DOPPLER_INIT``
       changes to 0x0C00 (0x1234 stays), and cleared. Next come 12 writes of
       ``CTRL`` against the read start of a subpatch (see below). Last,
       ``CTRL`` is set to 0x7 with ``DOPPLER_INIT`` 0x0A5C, ``core_rst_n`` is
       pulsed alone, ``CTRL`` must read 0x7 after it, and the first subpatch
       takes 0x0A5C, the second holds it and the third resumes the loop.
   * - ``registers`` (patched)
     - As the base run, with ``ID`` expected as 0x0DB50101 and ``CTRL`` three
       bits wide: reset 0, 0x7 after a write of ones, and each byte lane
       alone.
   * - ``ctrl_reset`` (patched)
     - As the base run, on the case ``tiles_hold``: the four subpatches of
       ``tiles`` and one more, with ``LOCK_HOLD`` set from subpatch 1 to 3 and
       ``DOPPLER_INIT`` changed to 0x0200 under the hold. Both control resets
       fall while ``CTRL`` reads ``LOCK_EN`` and ``LOCK_HOLD`` set (checked
       before each), and the restored hold keeps the offset at 0xF400 until
       subpatch 4 resumes the loop (0xF154).

Each write against a read start waits until the subpatch before has left the
pipeline and its tile has drained, so that the read of the racing subpatch
starts a fixed time after its last beat. The bench then presents that beat at
a different distance from the write of ``CTRL`` at each point. The model gives
both outcomes of each write: the old value's offset and tile in the case, the
new value's beside them (``alternate.hex``, ``offsets.hex``, ``races.hex``).
Every point must show one outcome in ``DOPPLER_EST`` and the same one in every
beat of its tile. A write whose response comes four or more cycles before the
last beat must take effect, because the read cannot start earlier than that
beat, and the outcomes must change once along the distances. The writes go
from (``LOCK_EN``, ``LOCK_HOLD``) (1, 0) to (1, 1) and back, and from (1, 0) to
(0, 1) and back. Each is preceded by a subpatch with the loop off and one with
it on, so that the held offset, the loop's offset and ``DOPPLER_INIT`` differ
and a mix of the two bits gives a third value, which the bench reports as
neither the old nor the new one.

.. list-table::
   :header-rows: 1

   * - Last beat after the write response (core cycles)
     - Writes
     - Outcome
   * - -8, -7, -6
     - 3
     - old value
   * - -3
     - 3
     - old value
   * - -2
     - 3
     - new value
   * - 3, 4, 6
     - 3
     - new value

Each kind of write shows both outcomes. Faults made by hand on a copy of the
patched RTL, one at a time, were each caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and message
   * - Hold ignored (the offset always adds the delta)
     - ``lock_hold``: ``DOPPLER_EST`` of subpatch 3, and ``ctrl_reset``: tile
       1 of ``tiles_hold``
   * - Hold ahead of ``DOPPLER_INIT``
     - ``lock_hold``: ``DOPPLER_EST`` of subpatch 8 (``LOCK_EN`` clear)
   * - Hold ahead of the restart after a core reset
     - ``lock_hold``: ``DOPPLER_EST`` 0 for subpatch 0 of ``lock_hold_reset``
   * - ``LOCK_HOLD`` copied one cycle before ``LOCK_EN``
     - ``lock_hold``: subpatch 19 neither old nor new (write from (1, 0) to
       (0, 1))
   * - ``LOCK_EN`` copied one cycle before ``LOCK_HOLD``
     - ``lock_hold``: subpatch 34 neither old nor new (write from (0, 1) to
       (1, 0))
   * - Bit 2 of ``CTRL`` not read back
     - ``registers``: ``CTRL`` 0x3 after writing ones

The runs of ``--only lock,design,bench,coverage,mutants`` at both levels, with
4 cores, gave:

.. list-table::
   :header-rows: 1

   * - Measure
     - ``dbs`` (base)
     - ``dbs_eco``
     - Bar
   * - Verdict
     - 5 checks passed
     - 5 checks passed
     -
   * - Bench runs
     - 11, all ``BENCH PASS``
     - 12, all ``BENCH PASS``
     - 12 at most
   * - Simulation time of all runs
     - 1.21 s
     - 2.09 s (``lock_hold`` 0.70 s, 122,024 cycles)
     - 40 s
   * - ``FIGURE subpatch_cycles``
     - 2,105
     - 2,105
     - 2,112
   * - Line coverage
     - 1,595 of 1,595
     - 1,599 of 1,599
     - 90%
   * - Branch coverage
     - 642 of 642
     - 643 of 643
     - 90%
   * - Mutants over all modules
     - 27 of 30 caught, 3 proved equivalent
     - 27 of 30 caught, 3 proved equivalent
     - 85%
   * - Mutants in control logic
     - 19 of 20 caught
     - 19 of 20 caught
     - 70%
   * - Time of the whole run
     - 233 s
     - 266 s, after 5 s of ``make eco-src``
     -

The draw of mutants places none on the lines of the ECO, and its four
survivors are those of the base level. A second draw (``--seed 2``) fails the
bar over all modules at both levels alike, with 25 of 30 caught (83%), while
its control draw passes. Its six survivors are the same at both levels, all
in base logic: ``update_delta_q`` and ``tag2_pulse_q`` without reset,
``angle_center_q[3]`` stuck at 1, the test-mode bypass of the reset
synchronizer, the first-subpatch term of the centroid hold and the FFT's
range register load. No test was added for them, because they lie outside
the ECO and the base bench is frozen.

Open points
-----------

- ``signoff/dbs.toml`` sets no ``[power]`` window, so the power figure averages
  the whole ``workload`` run. About 13% of it is the start-up and the 26 us
  after the last input beat, in which the last subpatches are processed and
  the last tile drains. Setting ``from_ns = "sustained_from_ns"`` and
  ``to_ns = "sustained_to_ns"`` would limit it to the sustained input.
- No run asserts ``ctrl_rst_n`` during an AXI4-Lite write. Only a held read
  response is lost in ``ctrl_reset``.
- The bench sees the stall of the datapath only as input backpressure and as
  bit-exact beats. With seed 7, ``stalls`` shows 8 cycles of input
  backpressure.
- The power figure has not been remade on the present RTL.
- The ECO level has not yet run ``gatesim`` or the scan shift simulation,
  which need its synthesized and final netlists. The four-state reset check
  was run once by hand on the patched RTL (the steps of ``scripts/xcheck.sh``
  on the files of ``eco/design.json``): 6,960 checks with no unknown output
  after reset, and 5,568 unknown in the run without reset, which must fail.
  No make target repeats it for the ECO level.
- The six survivors of the second draw of mutants stand without a test.
