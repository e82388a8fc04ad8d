Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) listed in
:doc:`verification`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After power-up, BIST or a core reset in mid-tile, the map macros hold
       unknown data or old sums, and the first deposits add onto them.
     - high
     - All four map macros are cleared through port B after every core reset
       release, and a tile after BIST. No deposit is made before the clear
       ends.
     - ``core_reset`` (next two tiles bit-exact), every run starting from
       unknown macro contents
   * - DR-2
     - The macro clock runs during a stall while the capture flop is held, so
       a one-cycle stall drops one word and repeats the next. The drain can
       lose a pixel pair that it has already cleared.
     - high
     - Each macro is a stage of the stalled region or sits in a read pipe
       that never stalls. The drain clears only accepted beats and its output
       register loads on the raw ``m_axis_tready``. A stall wins over the FFT
       idle shift.
     - ``stalls`` (random ``m_axis_tready``, source pauses mid-pulse and
       mid-subpatch)
   * - DR-3
     - With issue, capture, add and write, the sequence A, B, A adds the second
       A after the first has left the pipeline and missed the macro read.
     - high
     - A forwarding history holds every write from the read edge to the add,
       newest match first. A port-A read of the word written on the same edge
       is suppressed.
     - ``one_pixel``, ``distances`` (distances 1 to 5 and a few-pixel random
       stream)
   * - DR-4
     - Counting every register gave a clutter-lock turnaround of 63 to 64 of
       the 64 cycles available.
     - medium
     - Radix-2\ :sup:`2` FFT with two twiddle multipliers, and an early dwell
       read with an interlock at the compensation multiplier. The
       specification counts 59 cycles.
     - ``workload`` (``FIGURE subpatch_cycles``), locked goal
       ``lane_subpatch_cycles``
   * - DR-5
     - Both map-macro ports can address one word on one edge, where the
       datasheet promises nothing.
     - medium
     - The read is suppressed and forwarded, the clear write trails the drain
       read by one cycle, and the map wrapper asserts that the ports never
       meet.
     - wrapper assertion, live in every run
   * - DR-6
     - The BIST port can take a macro in mid-traffic with MEN high around the
       BIST_EN change.
     - medium
     - Request and grant with the owner, two quiet cycles around each BIST_EN
       change, contents lost after the test, all enables low in test mode.
     - ``bist``
   * - DR-7
     - A reset of one domain clears a flag next to an edge of the other clock,
       and pulses are lost or seen twice between the clocks.
     - medium
     - Both resets are synchronized at assertion and release, registers that
       sample the other domain take its synchronized reset, and events cross
       as toggles.
     - ``core_reset``, ``ctrl_reset`` (each at both control-clock phases)
   * - DR-8
     - Full-scale inputs wrap in the compensation and the FFT, and
       abs(-32768) does not fit 16 bits.
     - medium
     - Q2.15 from the compensation to detection, unsigned absolute values, and
       a coefficient that clamps +1.0 to 4095.
     - ``full_scale`` (cases in ``tests/cases``), model self-check
   * - DR-9
     - A placement blockage does not cut rows, so Metal1 rails and via stacks
       would cross the keep-out.
     - medium
     - Rows are cut under the keep-out before the grid, and the grid makes no
       shape below Metal4 there.
     - floorplan check in CI, seen to fail on a bad layout
   * - DR-10
     - SRAM input hold was understated, which left about 2,000 delay cells
       unbudgeted, and a hold fix on the blend result would enter the loop.
     - medium
     - The SRAM clock advance is sized from the Liberty hold ranges, the rest
       is fixed on the macro-pin branch, and unused macro inputs are tied.
     - hold at slow and fast in every sign-off run, ``blend_loop`` path report
   * - DR-11
     - The one-lane fallback could not meet the throughput goal nor reach both
       map channels.
     - low
     - The goal counts lanes, and one lane sits between the two map pairs.
       Two lanes are kept (see R2-3).
     - lane counts at first synthesis in ``runs/``
   * - DR-12
     - The cell estimate was light on arithmetic, since the kit has no
       full-adder cell.
     - low
     - Estimates raised and replaced by the first synthesis.
     - first-synthesis cell count in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A register that samples the other domain and is cleared asynchronously
       by that domain's reset changes inside the setup window of its own
       domain's registers.
     - high
     - The reset synchronizers synchronize assertion as well as release, so
       every clear, in its own domain and across, is a timed recovery and
       removal path.
     - recovery and removal in every sign-off run, ``core_reset``,
       ``ctrl_reset``
   * - R2-2
     - Skew between the ``core_clk`` and ``ctrl_clk`` pins from separate chip
       branches is neither budgeted nor visible at chip level.
     - medium
     - A maximum pin-to-pin skew is a requirement in the integration notes,
       and it is added to the uncertainty of paths between the two clocks.
     - setup and hold of crossing paths in every sign-off run
   * - R2-3
     - The nearest-size rule picks one lane, and halves the input rate, when
       nothing has overrun.
     - medium
     - Two lanes are kept unless the two-lane netlist exceeds the locked cell
       ceiling or cannot be placed at 54% starting utilization.
     - lane counts at first synthesis in ``runs/``
   * - R2-4
     - A BIST request in mid-drain or mid-fill cuts a map packet or mixes two
       subpatches.
     - medium
     - A map macro is granted only when its tile is neither draining nor
       clearing and holds no deposit, a dwell macro only when its set is
       empty. New use waits until the test ends.
     - ``bist``
   * - R2-5
     - A toggle crossing reports a false event after one domain is reset
       alone with an odd event count.
     - medium
     - Event detection stays off after either reset until both domains run
       and the previous value has been loaded from the sampled toggle.
     - ``ctrl_reset``, ``core_reset`` (odd and even event counts)
   * - R2-6
     - The tile end is undefined, and a deposit at column 32 wraps to column
       0.
     - medium
     - A tile ends after ``TILE_SUBPATCHES`` subpatches once the last deposit
       is written back, and a deposit outside the tile is discarded before
       lane addressing.
     - ``distances`` and ``workload`` (edge columns), model

BIST read-back register
-----------------------

The read-back register beside the macro column adds one edge to every BIST
read (see the BIST hand-over in :doc:`specification`). The ``bist`` run was
extended to read every macro, and both ports of each map macro, in the
sessions taken while the stream runs and in those taken while the block is
idle. Every read gave its word, bit-exact, four edges after its sampling edge.
This held for a read in the first cycle in which ``bist_ack`` is high, for
reads with no idle cycle between them and right after a write, and for reads
taken after ``bist_req`` fell. Note that a map tile is cleared before its
test. The reads in the first acknowledged cycle return zero there, so they
show the latency of that cycle only on the dwell macros.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - A read taken in the last cycle in which ``bist_ack`` is high, after
       ``bist_req`` has fallen, is due on ``bist_dout`` when ``bist_ack`` is
       already low. The BIST hand-over does not say whether its data appear,
       nor how many cycles ``bist_ack`` stays high after ``bist_req`` falls
       (two in the ``bist`` run). With the load window closed one edge
       early, the earlier ``bist`` run passed.
     - medium
     - None in the RTL, which returns the word at its fourth edge. The
       ``bist`` run now reads in every cycle in which ``bist_ack`` is seen
       high after the fall, and checks each word at its fourth edge and not
       one edge before. The BIST hand-over in :doc:`specification` now states
       that every access taken while ``bist_ack`` is high completes.
     - ``bist``
   * - R3-2
     - ``bist_dout`` has no specified value away from the edge at which read
       data appear. In the ``bist`` run it holds the last word through the
       hand-back, and it shows an earlier output of the macro from the second
       edge after ``bist_ack`` rises until the first read data appear.
     - low
     - None in the RTL. A tester compares ``bist_dout`` only at the fourth
       edge after each read. The BIST hand-over in :doc:`specification` now
       states that the value is held until the next read and not defined
       before the first.
     - ``bist`` (printed, not checked)
