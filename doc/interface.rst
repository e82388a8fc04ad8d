DBS interface
=============

This document gives every port and register of the DBS block, and the outcome
wherever two requests can meet on one address or resource. The function behind
the ports is in :doc:`specification`.

Ports
-----

Every port is registered at the block boundary on the clock named. Budgets
count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 115 MHz
   * - ``ctrl_clk``
     - in
     - 1
     -
     - south
     - control clock, 57.5 MHz, rising edges aligned with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - south
     - core reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - south
     - control reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``core_clk``
     - west
     - Q in [31:16], I in [15:0], Q1.15
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     - input sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - input sample accepted when high with ``tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - west
     - last sample of a pulse
   * - ``s_axis_tuser``
     - in
     - 1
     - ``core_clk``
     - west
     - first sample of a subpatch
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - east
     - odd pixel in [63:32], even pixel in [31:0]
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - east
     - map beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - east
     - map beat accepted when high with ``tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - east
     - last beat of a tile
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``ctrl_clk``
     - south
     - write address (byte address, bits [1:0] ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``ctrl_clk``
     - south
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``ctrl_clk``
     - south
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``ctrl_clk``
     - south
     - byte enables
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``ctrl_clk``
     - south
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``ctrl_clk``
     - south
     - always OKAY (0)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``ctrl_clk``
     - south
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``ctrl_clk``
     - south
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``ctrl_clk``
     - south
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``ctrl_clk``
     - south
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``ctrl_clk``
     - south
     - always OKAY (0)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``ctrl_clk``
     - south
     - read data handshake
   * - ``irq``
     - out
     - 1
     - ``ctrl_clk``
     - south
     - interrupt, active high level
   * - ``bist_req``
     - in
     - 1
     - ``core_clk``
     - south
     - request BIST access to the macro in ``bist_sel``
   * - ``bist_sel``
     - in
     - 3
     - ``core_clk``
     - south
     - macro: 0 ``u_dwell_a0``, 1 ``u_dwell_a1``, 2 ``u_dwell_b0``, 3 ``u_dwell_b1``, 4 ``u_tile0_even``, 5 ``u_tile0_odd``, 6 ``u_tile1_even``, 7 ``u_tile1_odd``
   * - ``bist_port``
     - in
     - 1
     - ``core_clk``
     - south
     - 0 port A, 1 port B of a map macro; ignored for a dwell macro
   * - ``bist_ack``
     - out
     - 1
     - ``core_clk``
     - south
     - the macro is in BIST mode and takes accesses
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1
     - ``core_clk``
     - south
     - access enables, as the macro's BIST_MEN, BIST_WEN and BIST_REN
   * - ``bist_addr``
     - in
     - 9
     - ``core_clk``
     - south
     - word address
   * - ``bist_din``, ``bist_bm``
     - in
     - 64
     - ``core_clk``
     - south
     - write data and bit mask; a map macro uses bits [31:0]
   * - ``bist_dout``
     - out
     - 64
     - ``core_clk``
     - south
     - read data, four rising edges after the edge that sampled ``bist_ren``
       (see the BIST hand-over in :doc:`specification`); a map macro's read
       returns zero in bits [63:32]
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - scan chain outputs

The supplies VDD and VSS are TopMetal1 straps over the whole block.

Registers
---------

The registers sit on the AXI4-Lite port at the byte offsets below. Reads of an
unmapped offset return zero, writes to it are ignored, and every response is
OKAY. Writes honour ``s_axil_wstrb`` byte by byte. Bits not listed read zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, [1] ``LOCK_EN``, [2] ``LOCK_HOLD``
     - 0
     - input enable, clutter-lock loop enable, hold of the Doppler offset
       (bit 2 from the release 1.3 ECO)
   * - 0x04
     - ``STATUS``
     - RO
     - [0] ``CORE_READY``, [1] ``FILL_TILE``, [2] ``DRAINING``, [3] ``BIST_ACTIVE``, [5:4] ``DWELL_FULL``
     - 0
     - core out of reset with the map clear done, tile that takes the next
       cell (it changes as the last cell of a tile enters the blend), a tile
       draining, ``bist_ack``, sets A and B each holding a complete subpatch
       whose read has not ended
   * - 0x08
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``TILE_DONE``, [1] ``SUBPATCH_DONE``, [2] ``FRAME_ERROR``
     - 0
     - events, each cleared by writing 1
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - [2:0]
     - 0
     - ``irq`` is high while any enabled status bit is set
   * - 0x10
     - ``RANGE_WALK``
     - RW
     - [6:0], signed
     - 0
     - range-walk offset W of the dwell read
   * - 0x14
     - ``ACCEL``
     - RW
     - [15:0], signed
     - 0
     - quadratic phase term A, phase units per pulse squared
   * - 0x18
     - ``DOPPLER_INIT``
     - RW
     - [15:0]
     - 0
     - Doppler offset when the loop is off or restarts
   * - 0x1C
     - ``LOOP_GAIN``
     - RW
     - [2:0]
     - 0
     - loop gain shift G
   * - 0x20
     - ``RANGE_START``
     - RW
     - [15:0]
     - 0
     - range of output bin 0, Q8.8 pixels
   * - 0x24
     - ``RANGE_STEP``
     - RW
     - [11:0]
     - 0
     - range step per bin, Q4.8 pixels
   * - 0x28
     - ``ANGLE_CENTER``
     - RW
     - [15:0]
     - 0
     - angle of Doppler bin 0, phase units
   * - 0x2C
     - ``ANGLE_STEP``
     - RW
     - [15:0], signed
     - 0
     - angle step per Doppler bin, phase units
   * - 0x30
     - ``TILE_X0``
     - RW
     - [17:0], signed
     - 0
     - x of the tile's column 0, Q10.8 pixels
   * - 0x34
     - ``TILE_Y0``
     - RW
     - [17:0], signed
     - 0
     - y of the tile's row 0, Q10.8 pixels
   * - 0x38
     - ``TILE_SUBPATCHES``
     - RW
     - [7:0]
     - 1
     - subpatches per tile, 0 counts as 1
   * - 0x3C
     - ``DOPPLER_EST``
     - RO
     - [15:0]
     - 0
     - Doppler offset F of the latest subpatch, 0 after a core reset until a
       subpatch enters the compensation
   * - 0x40
     - ``SUBPATCH_COUNT``
     - RO
     - [15:0]
     - 0
     - subpatches completed since the core reset, wrapping
   * - 0x44
     - ``FRAME_ERRORS``
     - RO
     - [15:0]
     - 0
     - framing errors since the core reset, saturating
   * - 0x48
     - ``TILE_COUNT``
     - RO
     - [15:0]
     - 0
     - tiles drained since the core reset, wrapping
   * - 0x4C
     - ``ID``
     - RO
     - [31:0]
     - 0x0DB50101
     - block identifier (0x0DB50100 before the release 1.3 ECO)

The configuration registers are 0x10 to 0x38. The core copies them at the
start of each subpatch's dwell read (see :doc:`specification`).
``ENABLE``, ``LOCK_EN`` and ``LOCK_HOLD`` are read as the specification
states. The read-only counters come from the core domain and read zero while
the core is in reset.

``CTRL.LOCK_HOLD`` and the identifier 0x0DB50101 come with the metal-only ECO
of release 1.3. The base layers of release 1.3 without the ECO have no bit 2 in
``CTRL`` (it reads 0 and ignores writes there) and read ``ID`` as 0x0DB50100,
so software can tell the two apart by ``ID``.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AXI4-Lite write address and write data in different cycles
     - Either may come first. The block writes the register and raises
       ``s_axil_bvalid`` on the control clock edge after the one that accepts
       the later of address and data. One write is in flight at a time.
   * - AXI4-Lite read and write accepted in the same cycle, same register
     - The read returns the value before the write.
   * - ``IRQ_STATUS`` write of 1 and a new event on the same bit and cycle
     - The event wins and the bit stays set.
   * - Register write and a subpatch start
     - The subpatch uses the old or the new value of the whole register, never
       a mix of bytes of one write. Which one depends on timing within four
       core cycles of the write response. ``CTRL.LOCK_EN`` and
       ``CTRL.LOCK_HOLD`` are taken together, old or new, never one of each.
   * - BIST request and traffic on the same macro
     - The request waits until the owner grants it (see the BIST hand-over in
       the specification). No sample, deposit or beat is lost. While a dwell
       macro is under test, the input takes no new subpatch into its set and
       waits for it, even when the other set is empty. While a map macro is
       under test, the blend waits for its tile.
   * - BIST request changing ``bist_sel`` while ``bist_req`` is high
     - No effect. The macro is chosen when the request is taken.
   * - Drain of one tile and fill of the other
     - Independent. A deposit for a tile that is still draining or clearing
       waits, and the input stalls behind it.
   * - Deposits to one pixel in consecutive cycles or at any distance
     - Each adds to the result of the one before, in order.
   * - Port A read and port B write of one map macro word on one edge
     - Never made: the read is suppressed and its data forwarded.
   * - ``core_rst_n`` during input, processing or drain
     - See the reset table in the specification. The open map packet is not
       completed.
   * - ``ctrl_rst_n`` during an AXI4-Lite transfer
     - The transfer is lost with no response. The master must be reset with it.
   * - Any access in the first cycle after a reset ends
     - Held off by the ready signals until the synchronized reset ends (three
       edges of the port's clock after the reset port rises), then accepted as
       usual.
