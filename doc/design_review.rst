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
       every clear is launched by a flip-flop on a clock edge. Recovery and
       removal time the reset up to each clear pin; the clear's change at
       the register output, on its way into endpoints that the same reset
       does not clear, is timed through the clear arcs by the project's
       reset check. Which registers read the other domain, and which reset
       clears them, is listed in the specification, section Clocks, resets
       and modes. The flow repairs those paths at placement and on the
       built tree (``flow/reset_repair.tcl``).
     - recovery and removal in every sign-off run; ``make
       check-reset-clears`` (slow and fast, with its failing run
       ``make check-reset-clears-fails``) in ``make signoff``;
       ``core_reset``, ``ctrl_reset``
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

Release 1.3: CTRL.LOCK_HOLD and the identifier
----------------------------------------------

Release 1.3 adds ``CTRL.LOCK_HOLD`` and moves ``ID`` to 0x0DB50101 by a
metal-only ECO on the spare cells of the base layers. The change was reviewed
before the patch against the requirements, :doc:`specification` and
:doc:`interface`, by working cases through the priorities of the offset rule,
the timing of the configuration copy, each reset alone, scan, the register
readback and the identifier. The findings below are fixed in the
specification. The runs named are those of the ECO level's testbench (see
Release 1.3 ECO in :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The rule lists the hold beside the restart and ``LOCK_EN`` with no
       order. With ``LOCK_EN`` clear and ``LOCK_HOLD`` set (``DOPPLER_INIT``
       0x1234, previous offset 0x098C) one reading gives 0x1234 and the other
       0x098C. In the first subpatch after a core reset with the hold set, the
       held value would be the cleared offset register, 0.
     - medium
     - The specification gives the order: the restart and a clear
       ``LOCK_EN`` first, then the hold, then the loop. The reset table says
       that the first subpatch after a core reset takes ``DOPPLER_INIT`` also
       with ``LOCK_HOLD`` set.
     - ``lock_hold`` (subpatch 8, and the first subpatch after its core
       reset), seen to fail with either order reversed
   * - R4-2
     - A hold right after a subpatch with ``LOCK_EN`` clear, with a new
       ``DOPPLER_INIT`` written for the held subpatch, holds 0x0C00 if the
       hold keeps the initial value and 0x1234 if it keeps F(n).
     - low
     - The held value is F(n) itself, stated in Clutter lock.
     - ``lock_hold`` (subpatch 9)
   * - R4-3
     - On release the delta could come from the last subpatch before the
       hold or from the latest one, and the gain from either.
     - low
     - The delta of the latest subpatch with the gain of the new one, as in
       the loop without hold. The centroid is formed under the hold, and
       ``SUBPATCH_DONE`` and ``SUBPATCH_COUNT`` go on.
     - ``lock_hold`` (subpatch 6, gain from 0 to 1 at the release)
   * - R4-4
     - ``LOCK_EN`` and ``LOCK_HOLD`` share byte 0 of ``CTRL``. If they were
       staged or copied on different edges, a write from (1, 0) to (0, 1)
       within four cycles of a read start could give (1, 1), the held F(n),
       where the old value gives F(n) + delta(n) and the new one
       ``DOPPLER_INIT``.
     - medium
     - Both bits are staged and copied on the same edges. Configuration
       timing and the ordering rules state it.
     - ``lock_hold`` (12 writes against a read start, in both directions),
       seen to fail with either bit copied one cycle early
   * - R4-5
     - ``ctrl_rst_n`` falls while the offset is held. ``CTRL`` returns to 0,
       but the staging flip-flop of the hold samples the control domain and,
       without the control reset, would change inside the setup window of
       the core registers as ``CTRL`` clears (the case of R2-1).
     - medium
     - The staging flip-flop is cleared by both resets, as the other staging
       registers are. The core keeps the copy of the current subpatch.
     - ``ctrl_reset`` (both resets with ``LOCK_EN`` and ``LOCK_HOLD`` set);
       open: to be covered also by the crossings check of the ``dbs_eco``
       sign-off run, which needs its netlist
   * - R4-6
     - The ECO's three flip-flops are on two clocks: ``CTRL`` bit 2 on
       ``ctrl_clk``, the staging and copy flip-flops on ``core_clk`` (the copy
       through the copy clock gate). A used spare stitched into a chain of
       the other clock makes a chain that mixes the clocks.
     - medium
     - A used spare flip-flop joins a chain of its own clock (Spare cells in
       the specification).
     - open: to be covered by the scan shift simulation on the ``dbs_eco``
       final database (see E-4)
   * - R4-7
     - On the base layers ``CTRL`` bit 2 reads 0 and ignores writes, so
       software that sets ``LOCK_HOLD`` on a block without the ECO gets no
       hold and no error.
     - low
     - ``ID`` moves to 0x0DB50101, and :doc:`interface` says how each block
       reads.
     - ``registers`` (``ID`` 0x0DB50101, ``CTRL`` reset 0, 0x7 after writing
       ones, each byte lane alone)

Checked without a fault: the schedule and throughput (the hold only selects
the next value of the offset register, and ``workload`` gives 2,105 cycles at
both levels), ``DOPPLER_EST`` under the hold, the other rows of the reset
table, and the read data bits that stay 0 with the new identifier (19, 22, 25
and 28 to 31).

The review of the release 1.3 plan, which covers the spare cells and the
ECO's flow, gave the findings below. The layout team's items are open until
the ECO's database exists.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A detailed route started on the base's final database stops on the
       pre-routed macro and port pins (DRT-1010). With those wires removed it
       routes every net again from the guides, as in the first closure round
       (run record *Closure of the first sign-off misses*: 20,735
       violations, ``core_clk`` skew from 1.316 to 2.502 ns, hold at fast
       from -0.066 to -0.862 ns). A metal-only ECO has no buffer to mend a
       moved clock wire, the SRAM clock advance had 0.5 ps of margin, and
       every metal mask would change.
     - high
     - The ECO routes only the nets that the change touches and holds every
       other net as it was, with a goal on ``nets_rerouted``. The clock
       reports (SRAM advance, ``ctrl_clk`` offset, port registers, spread) run
       again on the ECO'd block.
     - open: to be covered by ``[frozen]`` in the ``dbs_eco`` sign-off run
       with its ``nets_rerouted`` goal, and the clock reports on the ECO'd
       database
   * - E-2
     - The bench has 11 runs, seven new directed runs would make 18, and the
       design check allows 12, with all runs under 40 s together.
     - medium
     - One new run, ``lock_hold``, plays the hold cases in sequence. The
       identifier is in the patched ``registers`` run, and ``ctrl_rst_n``
       while holding in the patched ``ctrl_reset`` run.
     - ``signoff run signoff/dbs_eco.toml --only design,bench``: 12 runs,
       every one ``BENCH PASS``, 2.09 s of simulation together
   * - E-3
     - A landing drops the case of a hold with ``LOCK_EN`` clear, a mutant of
       the priority of ``DOPPLER_INIT`` over the hold survives, CI passes, and
       the miss shows hours later in ``make signoff``.
     - medium
     - ``make ci-eco-function`` builds the patched copy, then runs the ECO
       level's lock, design, bench, coverage and mutants checks as for
       ``dbs``; it belongs in ``make ci`` whenever the ECO is in the
       build.
     - ``ci-eco-function`` in ``make ci`` up to commit 3540ba3: its sign-off
       command passed its 5 checks in 266 s on 4 cores, after 5 s of ``make
       eco-src``. The ECO level's early check (``make eco-signoff-early``)
       ran on the ECO's netlist edits applied to the placed base
       (``scripts/eco_placed.tcl``): lock, sdc, constrained and exceptions
       passed in 82 s. Open since: the ECO's targets left the build and CI
       when the flow's layout stopped being the base the ECO was made on
       (README, Open).
   * - E-4
     - The floorplan check, the scan trace and the scan shift simulation count
       every scan flip-flop and pass only if the 16 chains hold all of them.
       The stitch stops on a scan flip-flop whose clock reaches no clock
       port. Spares placed before the stitch stop the flow, and spares placed
       after it fail the counts.
     - medium
     - Spares are created after the stitch and marked by name. The chain
       counts leave unused spares out, a check item holds that no unused
       spare is on a chain and every used one is, and the scan check reads
       each level's own final database.
     - open: to be covered by the CI floorplan check (with its failing run)
       and the scan shift simulation at both levels
   * - E-5
     - The base's ECO stage repairs antennas with ``repair_antennas``, which
       inserts diodes. One violation on an ECO net adds a cell and fails
       ``[frozen]`` ``base_layers``.
     - low
     - Each spare group holds antenna diodes. The ECO stage does not run
       ``repair_antennas`` and fixes a violation by a layer change or a spare
       diode.
     - open: to be covered by ``[frozen]`` and ``antenna`` in the ``dbs_eco``
       sign-off run
