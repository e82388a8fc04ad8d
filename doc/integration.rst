Integration notes
=================

The DBS block is delivered as a hard macro for the chip's top level. This
page lists what you need to place, connect, supply and time it. Ports and
registers are in :doc:`interface`, the function in :doc:`specification`.

Views
-----

``make handoff`` builds every view from the routed database into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``dbs.gds``
   * - Abstract
     - ``dbs.lef``
   * - Timing models
     - ``dbs_slow.lib`` (1.08 V, 125 C) and ``dbs_fast.lib`` (1.32 V, -40 C),
       each written in a session with one corner loaded
   * - Netlist
     - ``dbs.v``
   * - Parasitics
     - ``dbs.spef``
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
   * - Pin order
     - ``dbs_pins.csv``, each pin with its edge, position along the edge,
       direction, layer and coordinates

Placement
---------

The block is a rectangle of 2,353.44 x 1,568.70 um. Place it in R0 with the
input stream edge to the west, towards range compression, and the map stream
edge to the east, towards the frame memory interface. The 250 x 250 um
keep-out at the block's north-east corner is reserved for the chip's process
and temperature monitor. The block draws nothing below Metal4 inside it, and
the chip may use it as it needs.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply
straps. TopMetal2 is free for the chip over the whole block.

Clocks
------

``ctrl_clk`` must be ``core_clk`` divided by two in the chip's clock
generator, with rising edges aligned at the divider. Every path between the
two domains is timed as a synchronous path. The skew between the two clock
pins of the block must stay within 0.3 ns at every corner, and the block's
constraints add that 0.3 ns to the uncertainty of every path between the two
clocks. The chip's timing models of the block hold the port arcs only, so a
larger pin skew is not seen at the top and must be prevented there.

Resets
------

Both resets are active low and may be asserted and released at any time. Hold
each reset low for at least three cycles of its clock with the clock running.
Reset the AXI4-Lite master together with ``ctrl_rst_n``. A ``core_rst_n``
during a map drain leaves the open packet without ``m_axis_tlast``, so the
frame memory interface should be reset with it or discard an unfinished tile.

Supply
------

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide in pairs at a 75.6 um
pitch over the whole core. Connect them from TopMetal2. The block's static
drop of at most 3% per rail is computed with the supply fed only where the
chip's TopMetal2 straps cross the block's straps. The assumed chip grid is
horizontal TopMetal2 pairs at a 151.2 um pitch, every second TopMetal1 pitch,
centred on the core, with VDD and VSS 12.2 um apart as in a TopMetal1 pair.
``scripts/power_sources.tcl`` writes these crossings into
``signoff/dbs.power.toml``.
A sparser chip grid raises the block's drop. The chip's own drop down to those
crossings adds to the block's and is part of the chip's budget.

Test
----

In scan test, hold ``test_mode`` high. Both reset synchronizers are then
bypassed, so the reset ports control every register, and the clock gates are
open. Shift with ``scan_en`` high at up to 20 MHz through the 16 chains from
``scan_in[15:0]`` to ``scan_out[15:0]``. No chain mixes the two clocks.

The SRAM BIST port tests one macro at a time through the request and
acknowledge protocol of the specification. Run it with the input stream idle,
or accept that the block waits for the macro's owner to release it.
