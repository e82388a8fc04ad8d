Integration notes
=================

The DBS block is delivered as a hard macro for the chip's top level. This
page gives what you need to place, connect, supply, clock, reset, test and
time it. Ports and registers are in :doc:`interface`, the function in
:doc:`specification`.

Unless a figure names another source, it comes from the final database of
commit da2aa5e's flow, with the views built from it: the routed database
with the ECO that the flow accepted (run H7 in the run record *Closure,
fourth round*), which is release 1.2 (commit 959e27e). The whole
sign-off run of that database (``signoff run signoff/dbs.toml --record``)
is recorded there and in the README. Release 1.1 (commit 53b1696) is the database of commit 92a586f's flow (run G, run
record *Closure, third round*), and release 1.0 (commit 994885f) that of
commit e96e937's flow (run record *Closure, second round*).

Views
-----

``make handoff`` builds every view from the final database into
``build/handoff/``. ``HANDOFF_RESULTS`` and ``HANDOFF_DIR`` on the make
command line name another database folder and output folder. ``make views``
copies the abstract, both timing models and the pin order into ``views/``,
where they are kept under version control, and every whole sign-off run checks
that the copies equal the views just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Leaves out
   * - Layout
     - ``dbs.gds``
     - all
     - nothing (the SRAM macros are the kit's own cells)
   * - Netlist
     - ``dbs.v``
     - all
     - physical cells without a signal pin (fill)
   * - Abstract
     - ``dbs.lef``
     - all
     - antenna ratios inside the block (``ANTENNAMAXAREACAR``)
   * - Timing model
     - ``dbs_slow.lib``
     - 1.08 V, 125 C
     - see below
   * - Timing model
     - ``dbs_fast.lib``
     - 1.32 V, -40 C (SRAMs at -55 C, the kit's nearest view)
     - see below
   * - Parasitics
     - ``dbs_slow.spef``, ``dbs_typ.spef``, ``dbs_fast.spef``
     - max RC, nominal, min RC
     - nothing
   * - Constraints
     - ``dbs_func.sdc``, ``dbs_shift.sdc``
     - all
     - nothing
   * - Pin order
     - ``dbs_pins.csv``
     - all
     - the supply pins, which are straps over the whole block

The netlist and the parasitics are written from the final database after the
final renaming of cells that share a net's name. The parasitics are extracted
with the flow's OpenRCX rules and the cut resistances of the technology LEF,
exactly as sign-off extracts them. The slow and fast files scale the nominal
capacitance by 1.12 and 0.88 through the SPEF capacitance unit, and leave the
resistance unchanged. Note that the flow's own ``6_final.spef`` is written
before the renaming and must not be used, because a net whose cell is renamed
then loses its annotation. Four clock buffer nets lost theirs on the routed
database of commit fcbc2be. The final database of commit da2aa5e's flow
needed no renaming.

The constraint files are the block's constraints as OpenSTA reads them on
the final database with the clock trees propagated, written out with every
value resolved. They stand alone. Each port budget counts from the clock
arrival at one named register (``-reference_pin``), the register nearest the
mean port-register arrival at the slow, typical and fast corners together.

The timing models are written by OpenSTA's ``write_timing_model``, one
session per corner with only that corner's Liberty loaded, from the
functional constraints with the parasitics of that corner. The driving cell is
taken off both clock ports, so the arcs start at the clock pin. Each model
holds a setup and a hold constraint or a clock-to-output table for every
signal port with a timed path. For each clock pin it holds the minimum and
maximum insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. The models leave out the following, and your timing
must allow for it:

* Paths between registers inside the block. The block's own sign-off covers
  them.
* The 5% derate. ``write_timing_model`` ignores ``set_timing_derate``, so the
  arcs are nominal. Derate the clock-to-output arcs as you derate any cell.
  The setup and hold constraints at the inputs cannot be derated this way.
  They are optimistic by up to 0.29 ns at slow and 0.09 ns at fast on the
  final database of commit da2aa5e's flow (see `Read-back of the views`_).
* The dependence of the input constraints on the input and clock slew. They
  are single values, taken with the ``sg13g2_buf_4`` driver of the block's
  constraints at each data input and an ideal edge at each clock pin.
* Separate early and late clock-to-output delays. One table serves both setup
  and hold.
* The shift mode. Time scan shift on the netlist with ``dbs_shift.sdc``.

Placement
---------

The block is a rectangle of 2,353.44 x 1,568.70 um. Place it in R0 with the
input stream edge to the west, towards range compression, and the map stream
edge to the east, towards the frame memory interface. The block uses Metal1
to Metal5 for signals and TopMetal1 for its supply straps. The abstract
obstructs Metal1 to TopMetal1 and the cuts between them over the whole block,
apart from a clearance of the layer's spacing around each pin. TopMetal2 is
free for you over the whole block, and the abstract draws nothing on it.

Each signal pin of the abstract carries the antenna areas of its net inside
the block, written from the final database (the figures below are those of
commit da2aa5e's flow). ``ANTENNAGATEAREA`` is the gate
area of the cell inputs on the net, and ``ANTENNADIFFAREA`` the diffusion of
its driver or of the ``sg13g2_antennanp`` diode that is placed beside every
input. Both are sums of the kit's figures for those cell pins. A data input
carries 0.1092 or 0.1807 um2 of gate area and at least 2.0154 um2 of
diffusion, an output 0.2992 to 1.4136 um2 of diffusion, and ``core_clk`` 4.992
um2 of gate area. ``ANTENNAPARTIALMETALAREA`` gives the net's routed metal on
each layer. It counts all of that metal, also where it reaches the pin only
through a higher layer, so it errs high. Nineteen inputs are unused inside the
block (``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``s_axil_wdata[31:18]``
and ``s_axil_wstrb[3]``). They connect to nothing and carry no figure, and
your antenna check needs none for them, because no gate lies behind them.

The 250 x 250 um keep-out at the north-east corner (x from 2,103.44 to
2,353.44 um, y from 1,318.70 to 1,568.70 um) is reserved for the chip's
process and temperature monitor. The block places no cell there and draws
nothing on Metal1, Via1, Metal2, Via2 or Metal3 inside it. The abstract leaves
these layers free in the keep-out, and its overlap outline (``OBS LAYER
OVERLAP``) excludes the corner, so you may place the monitor there and route
it on Metal1 to Metal3. The block's Metal4 and Metal5 signal wires and its
TopMetal1 straps may cross the keep-out, so Via3 and the layers above stay
obstructed there.

The block's GDS holds filler cells but no metal fill. Its sign-off DRC ran
the kit's deck and its extra rule sets with the SRAM macros as black boxes,
and did not check the density rules (a note of its DRC check).
Metal and active density, and the fill that meets them, are left to the
chip's own fill and DRC.

Pin order
---------

Every signal pin is a 0.2 um wide rectangle at the block's edge, 0.72 um
deep. ``dbs_pins.csv`` lists the 450 signal pins around the block: the west
edge from south to north, then the south edge from west to east, then the
east edge from south to north. No pin lies on the north edge. Each row gives
the side, the position along the edge, the port, its direction, the layer,
the clock and the pin centre. The clock is the clock of the registers behind
the port in the functional mode. A port with no timed path there (an unread
input, a constant output, ``test_mode`` and ``scan_en``) takes the clock of
its budget. Bits of one bus are not in bit order, because the pins
were placed by wire length inside the interface's range.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pitch (um)
     - Range along the edge (um)
     - Ports
   * - West
     - Metal3
     - 0.84
     - 769.86 to 799.26
     - input stream (36)
   * - South
     - Metal2
     - 0.96
     - 815.52 to 1,056.48
     - memory test (210), scan (32)
   * - South
     - Metal2
     - 0.96
     - 1,163.04 to 1,176.48
     - resets, ``test_mode``, ``scan_en``, ``core_clk`` (1,172.64) and
       ``ctrl_clk`` (1,176.48)
   * - South
     - Metal2
     - 0.96
     - 1,187.04 to 1,281.12
     - AXI4-Lite and ``irq`` (99)
   * - East
     - Metal3
     - 0.84
     - 700.98 to 756.42
     - map stream (67)

Clocks
------

``ctrl_clk`` must be ``core_clk`` divided by two in the chip's clock
generator, with rising edges aligned at the divider. Every path between the
two domains is timed as a synchronous path. The two clock pins of the block
must be reached within 0.3 ns of each other at every corner. The functional
constraints allow for that skew by raising the uncertainty of every path
between the two clocks by 0.3 ns, to 0.56 ns for setup and 0.35 ns for hold.
The timing models hold only the port arcs, so a larger pin skew is not seen
at the top and must be prevented there.

Port budgets count from the mean clock arrival at the block's port registers.
Balance your tree so that your registers that exchange data with the block
are clocked that much later than the block's clock pin. The mean below counts
from the clock edge at the pin, with the ``sg13g2_buf_4`` driver of the
constraints ahead of it. The spread is the largest distance of a port
register from the mean. The figures come from the ``clocks`` check of the
whole sign-off run of the final database of commit da2aa5e's flow.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at port registers (ns)
     - Spread (ns)
     - Port registers
   * - ``core_clk``
     - slow
     - 1.994
     - 0.216
     - 407
   * - ``core_clk``
     - fast
     - 0.876
     - 0.093
     - 407
   * - ``ctrl_clk``
     - slow
     - 1.978
     - 0.010
     - 63
   * - ``ctrl_clk``
     - fast
     - 0.825
     - 0.011
     - 63

The timing models of the final database of commit da2aa5e's flow give the insertion
delay of the rising edge from an ideal edge at the clock pin over all sinks,
the SRAM clock pins included.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - ``min_clock_tree_path`` (ns)
     - ``max_clock_tree_path`` (ns)
   * - ``core_clk``
     - slow
     - 0.898
     - 2.342
   * - ``core_clk``
     - fast
     - 0.398
     - 1.090
   * - ``ctrl_clk``
     - slow
     - 1.928
     - 1.952
   * - ``ctrl_clk``
     - fast
     - 0.805
     - 0.825

The minimum of ``core_clk`` is the SRAM clock branch, which clocks the macros
before the registers by design. ``make clock-spread`` on the final database
of commit da2aa5e's flow puts the 24 macro clock pins 0.7005 to 0.8107 ns
ahead of the mean register arrival at slow, within the specification's 0.7
to 1.0 ns, and 0.320 to 0.384 ns at fast. The final stage's report gives the
macro input hold +0.051 ns at fast, and the read and write paths +1.197 and
+1.177 ns at slow.

Supply
------

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, 31 of each net in
pairs at a 75.6 um pitch over the whole core. Connect them from TopMetal2.
The block's static drop was computed with the supply fed only where your
TopMetal2 straps are assumed to cross the block's straps. The assumed chip
grid is 11 horizontal TopMetal2 pairs at a 151.2 um pitch, twice the
TopMetal1 pitch, centred on the core. VDD lies at y = 34.45 + 151.2 k um (k
from 0 to 10) and VSS 12.2 um below each VDD strap, as in a TopMetal1 pair.
That gives 341 feed points on each rail. ``scripts/power_sources.tcl`` writes
them from the placed database into ``signoff/dbs.power.toml``.

On these feed points the whole sign-off run of the final database of commit
da2aa5e's flow measured a static drop of 0.16% on VDD and 0.15% on VSS at
the typical corner, against
the specification's limit of 3% per rail. A sparser chip grid raises the block's
drop. Your own drop down to the crossings adds to the block's, so the 3% is
shared between the two levels.

Resets
------

Both resets are active low. Each enters a two-stage synchronizer on its own
clock, so it may be asserted and released at any time. A reset takes effect two
clock edges after the port goes low and ends three clock edges after it goes
high. Hold each reset low for at least three cycles of its clock with the
clock running.

At power-up, assert both resets with both clocks running and release them in
either order. Then program the configuration registers and set
``CTRL.ENABLE``. After either reset, event detection stays off until both
domains are out of reset, so no interrupt is raised for an event that did not
happen.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - The dwell sets empty and a partial subpatch is lost. A tile under
       drain is abandoned without ``m_axis_tlast``, so reset the frame memory
       interface with it or discard an unfinished tile. The map macros are
       cleared in 512 cycles after release. The core counters restart at zero.
       The registers, ``IRQ_STATUS`` and ``irq`` keep their values, and
       AXI4-Lite accesses go on.
   * - ``ctrl_rst_n`` alone
     - The registers return to their reset values, ``irq`` falls, and an
       AXI4-Lite transfer in progress is lost without a response, so reset the
       AXI4-Lite master with it. ``ENABLE`` is then clear, and the input stops
       at the next subpatch boundary. The core finishes its current subpatch.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready``, ``m_axis_tvalid`` and ``bist_ack`` are low while the core
is in reset, and the AXI4-Lite ready and valid outputs are low while the
control domain is in reset.

Memory test
-----------

The SRAM BIST port tests one macro at a time, on ``core_clk``. Run it with the
input stream idle, or accept that the block waits for the macro's owner to
release it.

#. Raise ``bist_req`` with ``bist_sel`` naming the macro (0 to 3 the dwell
   macros, 4 to 7 the map macros) and, for a map macro, ``bist_port``.
   ``bist_sel`` is taken with the request, and a later change has no effect.
#. The owner grants the macro once it is free: a dwell set when it is empty
   and not being filled, a map tile when it is neither draining nor clearing
   and holds no deposit yet.
#. The macro's BIST_EN rises two quiet cycles after the grant, and
   ``bist_ack`` two cycles after that.
#. While ``bist_ack`` is high, the access on ``bist_men``, ``bist_wen``,
   ``bist_ren``, ``bist_addr``, ``bist_din`` and ``bist_bm`` reaches the macro
   one cycle after the edge that samples it. Read data appear on
   ``bist_dout`` four rising edges after the edge that sampled ``bist_ren``,
   for every macro, and stay there until the next read's data appear. A map
   macro returns zero in bits [63:32]. A read taken in the last cycle with
   ``bist_ack`` high still completes, at its fourth edge after ``bist_ack``
   has fallen. From the rise of ``bist_ack`` until the first read data
   appear, ``bist_dout`` is not defined.
#. Lower ``bist_req``. ``bist_ack`` falls, BIST_EN falls after two quiet
   cycles, and the owner takes the macro back two cycles later. Its contents
   count as lost, and a map tile is cleared (512 cycles) before its next
   deposit.

With a read latency of three rising edges, the read-back path from the dwell
column to ``bist_dout`` missed setup by 1.569 ns at slow in the first whole
sign-off run. The fourth edge is a register beside each macro column on that
path. In the whole sign-off run of the database of commit da2aa5e's flow
every path meets setup at every corner (worst +0.290 ns at slow, on another
path).

Scan test
---------

Hold ``test_mode`` high in scan test. Both reset synchronizers are then
bypassed, so the reset ports control every register, and the clock gates are
open. Shift with ``scan_en`` high through the 16 chains from ``scan_in[k]`` to
``scan_out[k]``. No chain mixes the two clocks. In scan test the SRAM enables
are held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
   * - 0, 2, 4, 6, 8, 10 and 12
     - ``core_clk``
     - 342
   * - 1, 3, 5, 7, 9, 11, 13 and 14
     - ``core_clk``
     - 343
   * - 15
     - ``ctrl_clk``
     - 295

The chains hold all 5,433 flip-flops. The lengths come from the scan shift
simulation (``make check-scan``) on the final database of commit da2aa5e's
flow.
Shift at up to 20 MHz, as ``dbs_shift.sdc`` gives: both clocks at 50 ns with
rising edges aligned, ``test_mode`` and ``scan_en`` at 1, and 20 ns input and
output budgets on every port against its clock (the scan ports against
both). Uncertainty and derate are those of the functional mode. Its worst hold
slack in the whole sign-off run of the database of commit da2aa5e's flow was
+0.141 ns at slow and +0.043 ns at fast, so keep the skew between your scan
launch and the block's clock pins small.

Read-back of the views
----------------------

``make handoff-readback`` reads the views back as the chip would. A wrapper
netlist instantiates ``dbs`` once, with every signal pin on a port of its
name, and links it against the abstract and the timing model of one corner.
The wrapper is timed in OpenROAD with the functional constraints of the block,
the blend-loop path group left out because it names registers inside the
block. The clocks are propagated through the ``sg13g2_buf_4`` drivers of the
constraints, and each port budget is moved by the clock arrival of the
register that the block's budgets count from, so that the outside registers
are clocked as late as that register. The block itself is timed flat on the
final database with the parasitics of the same corner. For each port the
worst setup and hold slack of the paths through it are compared.

The comparison holds every port to within 0.5 ns at slow and 0.2 ns at fast.
These bounds allow for the derate that the models leave out, which grows with
the clock insertion delay and with the port path behind each input. ``make
handoff-readback-fails`` shows the comparison failing on a slow model whose
setup constraint at ``s_axis_tdata[0]`` was lengthened by 1 ns.

The differences below are the views' slack less the block's own, from the
final database of commit da2aa5e's flow (``make handoff-readback``). A
positive difference means that the views are optimistic.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Ports
     - Smallest difference (ns)
     - Largest difference (ns)
   * - slow
     - setup at inputs
     - 237
     - -0.101 (``bist_din[37]``)
     - +0.151 (``s_axis_tvalid``)
   * - slow
     - hold at inputs
     - 237
     - +0.145 (``s_axil_wstrb[2]``)
     - +0.283 (``scan_in[14]``)
   * - slow
     - setup at outputs
     - 179
     - -0.023 (``s_axil_rdata[14]``)
     - +0.081 (``scan_out[1]``)
   * - slow
     - hold at outputs
     - 179
     - -0.074 (``scan_out[0]``)
     - +0.016 (``s_axil_rdata[14]``)
   * - fast
     - setup at inputs
     - 237
     - -0.001 (``bist_din[37]``)
     - +0.089 (``s_axis_tvalid``)
   * - fast
     - hold at inputs
     - 237
     - +0.043 (``bist_din[7]``)
     - +0.088 (``scan_in[11]``)
   * - fast
     - setup at outputs
     - 179
     - -0.021 (``bist_ack``)
     - +0.001 (``scan_out[15]``)
   * - fast
     - hold at outputs
     - 179
     - -0.002 (``scan_out[15]``)
     - +0.017 (``bist_ack``)

The outputs agree within 0.09 ns, because their clock-to-output arcs are
derated in the wrapper as in the block. The inputs are optimistic, most of
all for hold, because their constraints carry no derate. The largest hold
differences are at the scan inputs, whose paths carry long hold delay chains.
Keep a hold slack of at least 0.29 ns at slow and 0.09 ns at fast at the
block's inputs when you time with the models, or time those inputs flat with
the netlist and the parasitics. The 34 ports without a timed path (both
clocks, ``test_mode``, ``scan_en``, the 19 unread inputs and the 11 constant
outputs) have none in the views either.

Note that the block's own setup slack at ``scan_in[1]``, from the
``ctrl_clk`` budget of that port into a ``core_clk`` scan flip-flop, was
-0.283 ns at slow on the routed database of commit fcbc2be, and the same path
failed in the first whole sign-off run. On the final database of commit
92a586f's flow it is +0.965 ns at slow, and the views show +0.989 ns there.
