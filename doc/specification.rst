DBS block specification
=======================

The DBS block is the Doppler beam-sharpening ground-map processor of an
airborne radar SoC. It takes range-compressed pulses on an AXI4-Stream input,
removes the platform's phase history, transforms each range bin across 32
pulses into 32 Doppler bins, detects the magnitude, and deposits every detected
cell into a Cartesian map tile. Finished tiles leave on a second AXI4-Stream
port. The block is hardened flat on IHP SG13G2 at 115 MHz and holds eight SRAM
macros.

Release 1.2 of the block is commit 959e27e of this repository: the layout
that the flow of commit da2aa5e builds (run H7), signed off with ``signoff
run signoff/dbs.toml --release`` and rebuilt by ``make signoff`` from a
clean checkout of that commit (run record *Closure, fourth round*). Release
1.1 is commit 53b1696, the layout of commit 92a586f's flow (run record
*Closure, third round*). Release 1.0 is commit 994885f, the layout of
commit e96e937's flow (run record *Closure, second round*).

This document is the specification that the RTL, the reference model
(``model/dbs_model.py``) and the testbench are built from. Ports, registers
and the order of events at the boundary are in :doc:`interface`. The review of
the plan is in :doc:`design_review`.

Data flow
---------

A subpatch is 32 pulses of 64 range bins. The units below process it in this
order. Each unit boundary is also a boundary of the reference model, so that
every unit can be checked alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input
     - ``dbs_ingest``
     - AXI4-Stream slave, framing checks, half-word writes into the filling dwell set
   * - Dwell buffers
     - ``dbs_dwell``
     - Two ping-pong sets, read by range bin with the range-walk offset
   * - Compensation
     - ``dbs_comp``
     - Second-order phase accumulator, sine/cosine table, complex multiply
   * - Azimuth FFT
     - ``dbs_fft``
     - 32-point radix-2\ :sup:`2` single-path delay feedback transform
   * - Detection
     - ``dbs_detect``
     - Magnitude as max + 3/8 min
   * - Clutter lock
     - ``dbs_clutter_lock``
     - Power sums, centroid divide, first-order loop
   * - Scan conversion
     - ``dbs_scan_conv``
     - Polar to Cartesian, overlap taper, split over two columns
   * - Blend
     - ``dbs_blend_lane``
     - Saturating read-modify-write, one lane per column bank
   * - Map tiles
     - ``dbs_map_tiles``
     - Ping-pong tiles, clear, 64-bit drain
   * - Control
     - ``dbs_regs``
     - AXI4-Lite register file on the control clock, interrupt
   * - Memory test
     - ``dbs_bist``
     - SRAM BIST port with request and acknowledge

The lane count is set by ``BLEND_LANES`` in ``dbs_pkg``. It is 2: lane 0 owns
the even map columns and lane 1 the odd ones. The value 1 is kept for
comparison only. One lane then takes both deposits of a cell in turn and the
input rate halves.

Number formats and rounding
---------------------------

All arithmetic is fixed point in two's complement. ``>>`` is an arithmetic
shift right, which rounds towards minus infinity. Every product is rounded half
up: half an LSB of the result is added and the sum is shifted. The rounded
forms are written out below for each product, and the RTL must give exactly
these bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - Input sample I and Q
     - Q1.15
     - 16
   * - Compensation output, FFT data
     - Q2.15
     - 17
   * - Compensation coefficient
     - Q1.12, +1.0 clamped to 4095
     - 13
   * - FFT twiddle
     - Q2.14, +1.0 held exactly as 16384
     - 16
   * - Phase
     - unsigned turns, 2\ :sup:`16` per turn
     - 16
   * - Magnitude
     - unsigned
     - 18
   * - Map amplitude sum
     - unsigned, saturating
     - 24
   * - Map weight sum
     - unsigned, saturating
     - 8

A Q1.15 sample can reach a magnitude of the square root of 2 (I = Q = -1.0),
and a rotation can move all of it into one component. The compensation output
is therefore 17 bits wide. The FFT halves at each stage and its twiddles keep
the magnitude, so 17 bits hold every FFT value without saturation. Detection
takes absolute values as unsigned numbers, so abs(-65536) never needs a sign
bit.

Input and framing
-----------------

``s_axis_tdata[15:0]`` is I and ``s_axis_tdata[31:16]`` is Q. Samples arrive
pulse by pulse, range bin 0 to 63 within a pulse. ``s_axis_tuser`` marks the
first sample of a subpatch (pulse 0, range bin 0) and ``s_axis_tlast`` the last
sample of every pulse (range bin 63).

The input unit counts the position (pulse p, range bin r) of every accepted
sample. Its rules are:

* After a core reset, and after a framing error, the unit hunts. It accepts and
  discards samples until one has ``tuser`` set, which starts a subpatch at
  (0, 0).
* A sample with ``tuser`` set at any other position is a framing error. The
  partial subpatch is discarded and the sample starts a new subpatch at (0, 0).
  Its ``tlast`` is judged at (0, 0).
* ``tlast`` must be set exactly at r = 63. A mismatch is a framing error. The
  partial subpatch is discarded, the sample too, and the unit hunts.
* After a complete subpatch the next sample starts the next subpatch at
  (0, 0), whether or not ``tuser`` is set.
* Every framing error increments ``FRAME_ERRORS`` and raises the
  ``FRAME_ERROR`` interrupt event. A sample that breaks both rules counts
  once: it is discarded and the unit hunts. Samples discarded while hunting
  are not counted.
* A new subpatch starts only while ``CTRL.ENABLE`` is set and a dwell set is
  empty. A sample that restarts a subpatch after a framing error needs only
  the empty set. Until then ``s_axis_tready`` is low, except for a sample
  taken a cycle ahead, which the next rule describes. While ``ENABLE`` is
  clear or no set is empty, ``s_axis_tready`` is low also while the unit
  hunts, apart from one sample taken in the cycle after a framing error, which
  waits and is then judged. Clearing ``ENABLE`` in mid subpatch lets that
  subpatch complete.
* On clean traffic with ``ENABLE`` set and no BIST request, ``s_axis_tready``
  stays high through a subpatch. It is decided a cycle ahead, so the first
  sample of a subpatch, or a sample that restarts one, can be taken and then
  held with ``s_axis_tready`` low: for a few cycles after a framing error or
  when ``ENABLE`` falls at the start, and until the test ends when a BIST
  request takes the set.

A complete subpatch holds 2,048 samples. Its dwell set then counts as full and
is handed to the read side.

Dwell buffers
-------------

Each dwell set is two RM_IHPSG13_1P_512x64_c2_bm_bist macros. Set A is
``u_dwell_a0`` and ``u_dwell_a1``, set B ``u_dwell_b0`` and ``u_dwell_b1``.
After reset set A fills first, and the sets then alternate with each
complete subpatch.

A word holds pulses 2j and 2j+1 of one range bin, so that one read returns two
consecutive samples in azimuth.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Macro in the set
     - r[5] (0 selects ``*0``, 1 selects ``*1``)
   * - Word address in the macro
     - {r[4:0], p[4:1]}
   * - Bits [31:0]
     - pulse with p[0] = 0, {Q, I}
   * - Bits [63:32]
     - pulse with p[0] = 1, {Q, I}

Each sample is written alone with the half-word bit mask.

The read side produces output range bins k = 0 to 63, and within each range
bin the pulses p = 0 to 31. Output range bin k reads stored range bin
r = k + W, where W is the signed ``RANGE_WALK`` value of the subpatch
(-64 to 63). Where r lies outside 0 to 63, the 32 samples of that output range
bin are zero and no macro read is made. A set counts as empty again once its
last word has been read.

Compensation
------------

The compensation removes a quadratic phase for the platform's acceleration and
the clutter-lock Doppler offset. For pulse p of a subpatch with Doppler offset
F (16 bits, from the clutter lock) and acceleration term A (``ACCEL``, signed
16 bits) the phase is

    ph(p) = (p * F + A * p * (p - 1) / 2) mod 2^16

The RTL forms it with two accumulators that restart at every range bin:
ph(0) = 0, f(0) = F, ph(p+1) = ph(p) + f(p), f(p+1) = f(p) + A, all modulo
2\ :sup:`16`. Note that ph(0) never depends on F.

The phase is rounded to 8 bits, i = ((ph + 128) >> 8) mod 256, and the
quadrant q = i[7:6] and offset j = i[5:0] select a cosine c and sine s from
the quarter-wave table Q below.

.. list-table::
   :header-rows: 1

   * - q
     - c
     - s
   * - 0
     - Q[j]
     - Q[64-j]
   * - 1
     - -Q[64-j]
     - Q[j]
   * - 2
     - -Q[j]
     - -Q[64-j]
   * - 3
     - Q[64-j]
     - -Q[j]

Q[j] = min(floor(4096 cos(2 pi j / 256) + 0.5), 4095) for j = 0 to 64. The
clamp holds cos 0 = 1.0 in 13 bits as 4095. The table is, from j = 0:

    4095 4095 4091 4085 4076 4065 4052 4036 4017 3996 3973 3948 3920 3889
    3857 3822 3784 3745 3703 3659 3612 3564 3513 3461 3406 3349 3290 3229
    3166 3102 3035 2967 2896 2824 2751 2675 2598 2520 2440 2359 2276 2191
    2106 2019 1931 1842 1751 1660 1567 1474 1380 1285 1189 1092 995 897 799
    700 601 501 401 301 201 101 0

The sample x = I + jQ is rotated by the conjugate coefficient c - js:

    yI = (xI * c + xQ * s + 2048) >> 12
    yQ = (xQ * c - xI * s + 2048) >> 12

Both results are 17-bit Q2.15 values, and no saturation is needed.

Azimuth FFT
-----------

Each range bin's 32 compensated samples x[n] (n = p) form one frame. The
transform is a decimation-in-frequency FFT factored as radix-2\ :sup:`2`,
radix-2\ :sup:`2`, radix 2. Every stage halves its result, so the output is
X[k] / 32 with X[k] = sum of x[n] W\ :sup:`nk`, W = exp(-2 pi j / 32).

Write n = 16 n1 + 8 n2 + n3 with n3 = 4 m1 + 2 m2 + m3, and let H(a, b) be the
rounded half sum (a + b + 1) >> 1 on each component. Multiplication by -j maps
(re, im) to (im, -re) and is exact. The stages are:

1. A[k1][n2][n3] = H(x[8 n2 + n3], (-1)\ :sup:`k1` x[16 + 8 n2 + n3])
2. B[k1][k2][n3] = H(A[k1][0][n3], (-1)\ :sup:`k2` (-j)\ :sup:`k1` A[k1][1][n3])
3. C = B[k1][k2][n3] times twiddle e = n3 (k1 + 2 k2)
4. D[q1][m2][m3] = H(C[2 m2 + m3], (-1)\ :sup:`q1` C[4 + 2 m2 + m3]), for each (k1, k2)
5. E[q1][q2][m3] = H(D[q1][0][m3], (-1)\ :sup:`q2` (-j)\ :sup:`q1` D[q1][1][m3])
6. F = E[q1][q2][m3] times twiddle e = 4 m3 (q1 + 2 q2)
7. G[q1][q2][q3] = H(F[m3 = 0], (-1)\ :sup:`q3` F[m3 = 1])

The output bin is k = k1 + 2 k2 + 4 q1 + 8 q2 + 16 q3. The FFT emits it at
time index t = 16 k1 + 8 k2 + 4 q1 + 2 q2 + q3 of the frame, so output t holds
bin k = bitrev5(t).

A twiddle multiply by W\ :sup:`e` uses c = C[e] and s = S[e], where
C[e] = floor(16384 cos(2 pi e / 32) + 0.5) and S[e] = floor(16384 sin(2 pi e /
32) + 0.5):

    yr = (xr * c + xi * s + 8192) >> 14
    yi = (xi * c - xr * s + 8192) >> 14

For e = 0 to 8 the values are C = 16384, 16069, 15137, 13623, 11585, 9102,
6270, 3196, 0 and S = 0, 3196, 6270, 9102, 11585, 13623, 15137, 16069, 16384.
The other exponents follow by symmetry: C[16 - e] = -C[e], S[16 - e] = S[e],
C[e + 16] = -C[e] and S[e + 16] = -S[e]. Exponents reach 21 in the first
twiddle and 12 in the second. The multiply by W\ :sup:`0` returns its input
unchanged.

Detection
---------

For each FFT output (I, Q):

    a = |I|, b = |Q|  (unsigned)
    mag = max(a, b) + ((3 * min(a, b) + 4) >> 3)

mag is an 18-bit unsigned value.

Clutter lock
------------

For each detected cell the power is P = (mag * mag + 32768) >> 16, and the
signed Doppler bin is d = k for k < 16 and d = k - 32 otherwise. Over all
2,048 cells of a subpatch the unit forms

    S0 = sum of P
    S1 = sum of d * P

The centroid C, in units of 1/256 bin, is 0 when S0 is 0, and otherwise
sign(S1) times min(floor(|S1| * 256 / S0), 4095). The quotient is truncated,
not rounded.

One Doppler bin is 2,048 phase units per pulse, so the centroid is C * 8
phase units. With G = ``LOOP_GAIN`` (0 to 7) the correction is

    delta = (C * 8 + R) >> G,  R = 2^(G-1) for G > 0, R = 0 for G = 0

The Doppler offset F of the next subpatch n + 1 is, in this order of
priority,

* ``DOPPLER_INIT`` of subpatch n + 1 when ``CTRL.LOCK_EN`` of subpatch n + 1 is
  clear, or when n + 1 is the first subpatch after a core reset,
* F(n) when ``CTRL.LOCK_HOLD`` of subpatch n + 1 is set, and
* (F(n) + delta(n)) mod 2\ :sup:`16` otherwise, with G taken from subpatch
  n + 1.

``DOPPLER_EST`` shows the offset of the latest subpatch that entered the
compensation, a held offset included. When the centroid of a subpatch has been
formed, the ``SUBPATCH_DONE`` interrupt event is raised and ``SUBPATCH_COUNT``
increments.

``LOCK_HOLD`` stops the loop without turning it off. The centroid is still
formed in every subpatch, and ``SUBPATCH_DONE`` and ``SUBPATCH_COUNT`` go on as
before, but no delta is applied while the bit is set. Once it is cleared, the
next offset is the held one plus the delta of the latest subpatch, with the
gain of the new subpatch. Note that the held value is F(n) itself. After a
subpatch with ``LOCK_EN`` clear it is that subpatch's ``DOPPLER_INIT``, not the
value that ``DOPPLER_INIT`` holds later. The hold changes no step of the
schedule, so the throughput is the same with the bit set or clear.

``CTRL.LOCK_HOLD`` and the identifier 0x0DB50101 are added in release 1.3 by a
metal-only ECO on the spare cells of the base layers (see Spare cells). The
base layers of release 1.3 without the ECO have no such bit, and their ``ID``
reads 0x0DB50100.

Scan conversion
---------------

A detected cell of output range bin k and Doppler bin d (u = d + 16) is placed
as follows. RANGE_START is unsigned Q8.8 pixels, RANGE_STEP unsigned Q4.8,
ANGLE_CENTER and ANGLE_STEP are phase units, and TILE_X0 and TILE_Y0 are
signed Q10.8 pixels.

1. Range: rng = min(RANGE_START + k * RANGE_STEP, 65535).
2. Angle: th = (ANGLE_CENTER + d * ANGLE_STEP) mod 2\ :sup:`16`. The cosine c
   and sine s come from th exactly as in the compensation (rounded to 8 bits,
   same table).
3. Position: x = (rng * s + 2048) >> 12 and y = (rng * c + 2048) >> 12, in
   signed Q9.8 pixels (18 bits).
4. Tile coordinates: cx = x - TILE_X0 and ry = y - TILE_Y0, 19-bit signed
   values that never wrap. The row is
   (ry + 128) >> 8, the left column col = cx >> 8 and the fraction
   f = cx mod 256.
5. Taper: T[u] from the table below.
6. Amplitude: a = (mag * T[u] + 128) >> 8.
7. Left deposit, at (row, col): amplitude (a * (256 - f) + 128) >> 8 and
   weight (T[u] * (256 - f) + 2048) >> 12.
8. Right deposit, at (row, col + 1): amplitude (a * f + 128) >> 8 and weight
   (T[u] * f + 2048) >> 12.

The taper is T[u] = min(floor(256 (0.5 - 0.5 cos(2 pi (u + 0.5) / 32)) + 0.5),
255). From u = 0 it reads:

    1 6 15 29 47 68 91 115 141 165 188 209 227 241 250 255
    255 250 241 227 209 188 165 141 115 91 68 47 29 15 6 1

A deposit whose row or column lies outside 0 to 31 is discarded before lane
addressing, so a column of 32 never wraps to 0. Every other deposit is made,
even when its amplitude and weight are zero. A cell gives at most one deposit
to each column bank, since col and col + 1 differ in their lowest bit.

Blend and map tiles
-------------------

A map tile is 32 x 32 pixels. Each of the two tiles has an even macro
(columns 0, 2, ..., 30) and an odd macro, each a two-port
RM_IHPSG13_2P_512x32_c2_bm_bist. Tile 0 is ``u_tile0_even`` and
``u_tile0_odd``, tile 1 ``u_tile1_even`` and ``u_tile1_odd``. A pixel at
(row, col) is word {row[4:0], col[4:1]} of the macro of bank col[0]. A pixel is
{weight[7:0], amplitude[23:0]}.

A deposit adds its amplitude and weight to the pixel, each sum saturating at
its maximum (16,777,215 and 255). All deposits are non-negative, so the final
pixel does not depend on the order of deposits within a tile.

Each lane reads the pixel on port A and writes the sum back on port B. From
address issue to write-back takes four cycles: issue, macro read and capture,
add, write. A deposit whose pixel was written by an earlier deposit after the
read edge takes the newer value from a forwarding history, newest first. A
port-A read of the word that port B writes on the same edge is suppressed, and
its data forwarded. The saturating adds and the forwarding select close in one
cycle, so that back-to-back deposits to one pixel add in order.

Tile 0 fills first after a core reset. A tile collects ``TILE_SUBPATCHES``
subpatches (the value of its first subpatch; 0 counts as 1). Once the last
cell of its last subpatch has entered the blend, the next cell goes to the
other tile. A tile drains only once all its subpatches are in it. There is no
flush: a tile that is partly filled when the input stops stays until more
subpatches arrive, and a core reset discards it. The complete tile starts to
drain when its last deposit has been written back, and it drains on the map
stream while the other fills, and each pixel pair is cleared one cycle after
the beat that carried it has been accepted. A tile is free again once its last
pair has been cleared.

When a deposit of a new tile reaches the blend while the other tile is still
draining or clearing, the whole region from the dwell read to the blend entry
stalls until the tile is free. The stall stops the FFT's idle shift as well. A
stall never drops or repeats a sample, a deposit or a beat.

After every release of the core reset, all four map macros are cleared through
port B (512 cycles, in parallel), and no deposit is made before the clear ends.

Drain order
-----------

A tile drains as one packet of 512 beats. Beat b carries row b >> 4 and column
pair b mod 16: ``m_axis_tdata[31:0]`` is the even pixel (column 2 (b mod 16))
and ``m_axis_tdata[63:32]`` the odd pixel. ``m_axis_tlast`` marks beat 511.
The last accepted beat raises the ``TILE_DONE`` interrupt event and increments
``TILE_COUNT``.

Configuration timing
--------------------

The control registers are written on the control clock. The core takes a copy
of all configuration registers (0x10 to 0x38) and of ``CTRL.LOCK_EN`` and
``CTRL.LOCK_HOLD`` when the dwell read of a subpatch starts, and the whole
subpatch uses that copy in every unit. A register write therefore takes effect
from the first subpatch whose read starts at least four core cycles after the
write response. The read of a subpatch starts after its last sample is
accepted and before the first sample of the subpatch after next is accepted.
``LOCK_EN`` and ``LOCK_HOLD`` are copied on the same edge, so a write of
``CTRL`` closer to a read start gives that subpatch the old value of both bits
or the new value of both. ``CTRL.ENABLE`` is the exception: the input unit
reads it directly at each subpatch start.

Throughput and the clutter-lock turnaround
------------------------------------------

The input takes one sample per cycle, so a subpatch fills a dwell set in 2,048
cycles. The set being written cannot be read, and a set is refilled only after
it has been read. The offset of subpatch n + 1 needs the centroid of subpatch
n, which exists only after the last FFT output of n has been detected and
summed. In steady state the read of n + 1 therefore waits for the turnaround
of n, and the period is 2,048 cycles plus the part of the turnaround that the
early read of n + 1 does not hide. The block must reach one subpatch every
2,112 cycles, which leaves 64 cycles.

The first sample of each range bin has phase 0 whatever the offset, so the read
of n + 1 and its first sample are issued early. An interlock at the
compensation multiplier holds that first sample until the second sample, whose
phase needs the new offset, can follow it, so that the frame enters the FFT
without a gap. The FFT keeps shifting on idle cycles while its input waits, so
that the last frame of n drains. Once drained, the FFT is empty and starts the
next frame from its first stage. Within a subpatch the FFT shifts only on a
valid input, so a gap inside a frame never corrupts it.

.. list-table::
   :header-rows: 1

   * - Step of the turnaround
     - Budget (cycles)
   * - Dwell read of the last sample to capture
     - 3
   * - Compensation (phase, table, complex multiply)
     - 4
   * - FFT drain of the last frame (31 inherent, 5 butterfly and 4 twiddle registers)
     - 40
   * - Detection and power
     - 4
   * - Bin weighting and final accumulate
     - 2
   * - Centroid divide (13 quotient bits, 2 or more per cycle)
     - 7
   * - Loop update and phase accumulator load
     - 3
   * - Less the early read of subpatch n + 1
     - -4
   * - Total
     - 59

This leaves 5 cycles of the 64. The sustained workload run of the testbench
prints the measured interval between the first accepted samples of
consecutive subpatches as ``FIGURE subpatch_cycles``.

BIST hand-over
--------------

The SRAM BIST port tests one macro at a time through its BIST pins, with the
core clock as BIST clock. The macro's BIST_EN has no timing arc, and no access
may happen in the cycle before or after it changes. The hand-over is:

1. You raise ``bist_req`` with ``bist_sel`` naming the macro.
2. ``dbs_bist`` asks the unit that owns the macro. A dwell macro is granted
   when its set is empty and not being filled. A sample that the input has
   taken but not yet written does not count as filling. It waits until the
   test ends. A map macro is granted when its tile is neither draining nor
   clearing and holds no deposit. From the grant on, the owner makes no access
   to that macro (MEN low), and new use waits: the input takes no new subpatch
   into that set and waits for it, even when the other set is empty, and the
   blend takes no deposit for that tile.
3. After two quiet cycles BIST_EN rises (on both ports of a map macro), and
   after two more ``bist_ack`` rises.
4. While ``bist_ack`` is high, the access presented on ``bist_men``,
   ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din`` and ``bist_bm`` in
   one cycle reaches the macro one cycle later, and read data appears on
   ``bist_dout`` four rising edges after the edge that sampled ``bist_ren``.
   Every access taken while ``bist_ack`` is high completes: the data of a
   read taken in the last cycle with ``bist_ack`` high appear at their fourth
   edge, after ``bist_ack`` has fallen. ``bist_dout`` holds each read's data
   until the next read's data appear or until ``bist_ack`` rises again; from
   the rise of ``bist_ack`` until the first read data appear, its value is
   not defined.
   One of the four is a read-back register beside the macro's column: the
   dwell unit registers the selected dwell word in the dwell column, and
   ``dbs_bist`` registers the selected map word, so that every macro reads
   with the same latency. The read-back crosses the die from the dwell column
   to the south pins, and in one cycle it missed setup at slow (run record
   *First whole sign-off run*).
5. When ``bist_req`` falls, ``bist_ack`` falls, BIST_EN falls after two quiet
   cycles, and the owner takes the macro back after two more. The contents
   count as lost: a dwell set is empty, and a map tile is cleared (512 cycles)
   as soon as the owner takes it back, before any deposit or new grant. A
   request withdrawn before ``bist_ack`` rises can still raise ``bist_ack``
   for one cycle, on the edge that samples ``bist_req`` low. Keep
   ``bist_req`` low for at least three cycles before the next request.

In scan test mode MEN, BIST_MEN and BIST_EN are held low at every macro.

Clocks, resets and modes
------------------------

``core_clk`` (8.695 ns, 115 MHz) clocks the datapath, the memories, both
streams and BIST. ``ctrl_clk`` (17.39 ns, 57.5 MHz) clocks the AXI4-Lite
register file and the interrupt. The control clock is divided from the core
clock outside the block, and both rising edges are aligned, so every path
between the two is timed as a synchronous path. There is no asynchronous
clock.

Each domain has its own active-low reset. A two-stage synchronizer in each
domain synchronizes both the assertion and the release, so every register of
the domain changes on a clock edge of its own domain when the reset comes and
goes. A reset takes effect two clock edges after the port goes low and ends
three clock edges after the port goes high.

The registers that sample the other domain clear as follows:

* Control domain: the samples of core status, counters and event toggles
  in ``dbs_regs`` clear with either reset. ``IRQ_STATUS``, ``irq`` and the
  read data register, which read those samples, clear with the control reset
  only.
* Core domain: the configuration staging registers of ``dbs_dwell`` (with
  the staging flip-flop of ``CTRL.LOCK_HOLD`` after the metal-only ECO) clear
  with either reset. The copy taken from them when a read starts clears with
  the core reset only, and so do the registers of ``dbs_ingest`` that read
  ``CTRL.ENABLE`` directly, so that a control reset alone lets the input
  finish its subpatch (reset table below).

Both resets are flip-flop outputs, so each clear is timed in two parts.
Sign-off's recovery and removal checks time the reset up to every clear pin.
The project's reset check (``make check-reset-clears``) times what a clear
then changes: from the last stage of each synchronizer, through the clear
arcs of the registers that it clears, to every endpoint that the same reset
does not clear (registers of the other domain, registers that only the other
reset clears, macro inputs, clock-gate enables and output ports). It runs in
``func`` at the slow and fast corners, with extracted parasitics and the 5%
derate, and fails on a negative slack or on an endpoint without a timed path.
Scan data inputs, which ``func`` holds, are not timed. The macros' BIST_EN
inputs have no setup or hold check in their library views, so neither check
times them.

Events cross from the core to the control domain as toggles. After either
reset, event detection stays off until both domains are out of reset and the
control side has loaded the current toggle value, so a reset never reports an
event that did not happen.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - The dwell sets empty, the pipeline is flushed and a partial subpatch is
       lost. A tile under drain is abandoned without ``m_axis_tlast``. The
       next subpatch uses ``DOPPLER_INIT``, also with ``LOCK_HOLD`` set. The
       map macros are cleared after release. The counters of the core side
       restart at zero. The register file, ``IRQ_STATUS`` and ``irq`` keep
       their values, and AXI4-Lite accesses go on.
   * - ``ctrl_rst_n`` alone
     - The registers return to their reset values, ``irq`` falls and AXI4-Lite
       transfers in progress are lost. The core goes on with the copy of the
       current subpatch. ``ENABLE`` is now clear, so the input stops at the
       next subpatch boundary, or after a subpatch that a ``tuser`` framing
       error restarts. Events that happen during the reset are not reported.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready``, ``m_axis_tvalid`` and ``bist_ack`` are low while the core
is in reset, and the AXI4-Lite ready and valid outputs are low while the
control domain is in reset. A transfer presented in the first cycle after a
reset ends is accepted once the synchronized reset has ended, as the AXI rules
allow.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``core_clk`` 8.695 ns, ``ctrl_clk`` 17.39 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - both 50 ns (20 MHz)
     - ``test_mode`` = 1, ``scan_en`` = 1

Every flip-flop is replaced by a scan flip-flop after synthesis and stitched
into 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``). No chain mixes the
two clocks, and no chain ends on the first stage of a synchronizer. In test
mode the reset synchronizers are bypassed, so both resets are controlled from
their ports, and the clock gates are open through their test enable.

Unit boundaries
---------------

The units meet at the boundaries below. Every name is a port of both units.
``clk`` is ``core_clk`` and ``rst_n`` the synchronized core reset unless the
table says otherwise. A multi-bit value is unsigned unless it is marked signed.

Core-wide signals
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``rst_n``
     - synchronized core reset, active low, from ``dbs_reset_sync``
   * - ``ctrl_rst_n``
     - synchronized control reset, for registers that sample the control domain
   * - ``test_mode``
     - port, held 0 in ``func``; opens clock gates and bypasses the reset synchronizers
   * - ``stall``
     - from ``dbs_map_tiles``; while high, every register from the dwell read
       to the blend entry holds, the FFT idle shift included. It is a function
       of registers only, never of an input port or of a stage's own enable.

Input to dwell
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``fill_ready``
     - dwell
     - an empty set, not held by BIST, can take a new subpatch
   * - ``fill_start``
     - input
     - pulse: the first sample of a subpatch is accepted this cycle (claims the set)
   * - ``fill_valid``, ``fill_sample[31:0]``, ``fill_pulse[4:0]``, ``fill_range[5:0]``
     - input
     - one sample to write ({Q, I})
   * - ``fill_done``
     - input
     - pulse, with the last sample: the set is full
   * - ``fill_abort``
     - input
     - pulse: framing error, the claimed set is empty again

Dwell to compensation
~~~~~~~~~~~~~~~~~~~~~

``dwell_valid``, ``dwell_sample[31:0]`` ({Q, I}), ``dwell_pulse[4:0]``,
``dwell_range[5:0]`` (output range bin k), ``dwell_first`` (first sample of the
subpatch) and ``dwell_last`` (last sample). ``comp_ready`` from the
compensation holds the read side for the interlock. The dwell unit also holds
the configuration copy (``ctx_*``, one per register of the configuration
table in :doc:`interface`), loaded on the cycle that the read of a subpatch
starts, and pulses ``read_start`` then.

Clutter lock to compensation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``centroid_valid`` and ``centroid[12:0]`` (signed) hold the centroid of the
latest completed subpatch until the compensation takes it with the pulse
``centroid_take``. The compensation holds the loop state F and the first-after-
reset flag, and computes F(n + 1) itself. It drives ``doppler_est[15:0]``.

Compensation to FFT
~~~~~~~~~~~~~~~~~~~

``comp_valid``, ``comp_re[16:0]``, ``comp_im[16:0]`` (signed),
``comp_range[5:0]``, ``comp_first``, ``comp_last``. ``fft_ready`` is low while
the FFT drains its last frame after ``comp_last``, and the compensation then
holds its output. A subpatch enters as 64 frames of 32 samples in pulse order.

FFT to detection
~~~~~~~~~~~~~~~~

``fft_valid``, ``fft_re[16:0]``, ``fft_im[16:0]`` (signed), ``fft_bin[4:0]``
(bin number k, not time index), ``fft_range[5:0]``, ``fft_first``,
``fft_last``.

Detection to clutter lock and scan conversion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``det_valid``, ``det_mag[17:0]``, ``det_bin[4:0]``, ``det_range[5:0]``,
``det_first``, ``det_last``. Both units take every cell.

Scan conversion to map tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cell_valid`` marks one polar cell, with ``cell_first`` and ``cell_last`` for
the subpatch. For each bank b (0 even, 1 odd): ``dep_valid[b]`` (the deposit
survived the drop rule), ``dep_addr[b][8:0]`` ({row, col[4:1]}),
``dep_amp[b][17:0]`` and ``dep_weight[b][7:0]``. With ``BLEND_LANES`` = 1 the
map tiles unit takes the two deposits of a cell in turn and raises ``stall``
for the second.

SRAM wrappers
~~~~~~~~~~~~~

``dbs_sram_dwell`` and ``dbs_sram_map`` hold the macro, tie A_DLY and B_DLY to
1, tie the inputs of a port that only reads, gate MEN, BIST_MEN and BIST_EN
low in test mode, and capture every DOUT bit in a flip-flop with no logic in
front (``a_dout_q``, ``b_dout_q``). The macro holds DOUT between reads, so
these flops load on every edge. Owners
and ``dbs_bist`` use only the captured data. ``dbs_sram_map`` asserts that its
two ports never enable the same word on one edge.

BIST to owners
~~~~~~~~~~~~~~

``bist_dwell_req[1:0]`` and ``bist_dwell_gnt[1:0]`` for sets A and B,
``bist_tile_req[1:0]`` and ``bist_tile_gnt[1:0]`` for tiles 0 and 1. A request
stays high from the hand-over until two quiet cycles after BIST_EN has
fallen. The owner raises the grant when the macro is free as stated above and
keeps the macro idle while the request is high. When the request falls the
owner treats the contents as lost.

Floorplan
---------

The floorplan follows the data flow from west to east: the input pins, the
dwell column, the middle region with the datapath, the map column and the map
stream pins. The outline is a rectangle of aspect 1.5, wider than tall.

The starting utilization of 54% counts the standard cells of the scan netlist
(before the clock tree and repair) plus the macros, over the core area less the
keep-out. The frozen RTL gives 711,459 um\ :sup:`2` of scan-netlist cells
(44,189 logic cells) and 1,203,010 um\ :sup:`2` of macros, so the core needs
1,914,469 / 0.54 = 3,545,313 um\ :sup:`2` outside the keep-out. With a margin
of 21 sites and 3 rows to the die edge, the keep-out takes
(250 - 10.08) x (250 - 11.34) = 57,259 um\ :sup:`2` of the core, and at 1.5:1
on the row and site grid the core is 2,333.28 x 1,546.02 um (409 rows). The
die is 2,353.44 x 1,568.70 um, and the starting utilization is 53.9%.

RTL freeze
~~~~~~~~~~

The RTL was frozen after the first routed pass, with the content of commit
43c81cc, and the outline above was fixed with it (``FROZEN_DIE_HEIGHT`` in
``flow/floorplan.py``). From then on the outline never grows, and an RTL
change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West edge
     - input stream pins at mid-height, input registers
   * - Dwell column (784 um wide)
     - set A (``u_dwell_a0`` R0 above ``u_dwell_a1`` MX) and set B (``u_dwell_b0``
       R0 above ``u_dwell_b1`` MX), pin edges of each pair facing a 120 um
       channel with the write logic, capture flip-flops and read select; the
       pairs back to back with a 30 um gap
   * - Middle region (about 720 um wide)
     - compensation, FFT, detection, clutter lock and scan conversion from west
       to east, control and BIST registers near the south pins
   * - Map column (685 um wide)
     - even macros (``u_tile0_even`` R0 above ``u_tile1_even`` MX) facing a
       130 um channel that holds lane 0, odd macros (``u_tile0_odd`` R0 above
       ``u_tile1_odd`` MX) facing a 130 um channel that holds lane 1, the pairs
       back to back with a 30 um gap, the top at least 50 um below the
       keep-out
   * - East edge
     - map stream pins opposite the gap between the map pairs, drain select and
       output registers
   * - South edge
     - AXI4-Lite, interrupt, BIST, scan, resets, and both clocks at the middle

The keep-out is 250 x 250 um at the north-east corner of the die, for the
chip's process and temperature monitor. It has a hard placement blockage and
routing blockages on Metal1 to Metal3, and its rows are cut before the grid is
built, so no Metal1 rail and no via below Metal4 lies inside it. Signals route
on Metal1 to Metal5, TopMetal1 carries the block grid, and nothing of the
block is drawn on TopMetal2.

Power grid
----------

Standard-cell rows have Metal1 rails. TopMetal1 carries vertical VDD and VSS
straps over the whole core, and these straps are the block's supply pins. Each
SRAM has its supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) on vertical Metal4,
so Metal5 straps cross every macro and join TopMetal1. ``VDDARRAY!`` connects
to VDD. The static drop on each rail must stay within 3% at the typical
corner, with the grid fed where the chip's TopMetal2 straps cross the
TopMetal1 straps (see :doc:`integration`).

Clock structure
---------------

Both clock pins enter at the middle of the south edge. The ``core_clk`` tree
runs from there to the dwell channels, the middle logic and the map channels.
Leaf clusters hold at most 8 sinks because of the kit's fanout limit of 8.

The 24 SRAM clock pins (port and BIST clocks of the eight macros) do not hang
on the register tree. A branch of their own leaves the root: a head buffer at
the clock pin, one buffer beside each macro column and one in each channel, so
that the macros are clocked earlier than the registers by a designed advance.
The advance is sized from the Liberty hold ranges of the macro inputs (data and
mask hold up to 1.22 ns, address hold up to 1.38 ns at the slow corner), which
puts it near 0.7 to 1.0 ns at slow on the routed block. The tree stage sets
it on placement estimates, where it read 0.18 ns less than on the routed
block in the first routed pass, so that stage aims at 0.62 to 0.80 ns. It gives the read path more time and
removes most hold delay at the macro inputs. The data and address paths into
the macros keep several nanoseconds. The closest macro inputs are the enables,
which carry the stall across the die from the map side.

The registers in the two edge strips, between the west edge and the dwell
column and between the map column and the east edge, do not hang on the
register tree either: the tree builder reaches them only around the macro
columns, and in the first routed pass the input registers were clocked up to
0.84 ns after the register mean at slow. Each strip has a branch of its own:
a head buffer at the clock pin, repeaters up the middle region to the mouth
of the column gap nearest to the strip's registers, one wire through the gap,
and two levels of buffers in the strip with at most eight loads each. Delay
buffers at the head bring the strip's mean arrival to within 0.05 ns of the
register mean at slow. The registers of a channel between two macros of a
column take the same kind of branch. A channel branch reads 0.06 to 0.17 ns
later against the register mean once routed than on the placement estimates
that balance it (run record Closure, third round), so the tree stage brings
its mean to 0.15 ns before the register mean, within the same 0.05 ns.
Every branch is measured again once its buffers are legalized, and loses or
gains a delay buffer at its head until it lies in its window: legalizing
spreads the delay buffers and lengthens the chain.

Port budgets count from the mean clock arrival, so every register on a port
path is held near the mean, on placement estimates at slow after the tree is
built. One more than 0.25 ns after it moves its clock pin up its branch to
the first tree net within 0.05 ns of the mean. One more than 0.25 ns before
it, which the tree builder hung on a net that drives further tree buffers,
moves its clock pin down its branch to the nearest net below within 0.05 ns
of the mean, or else within 0.15 ns, or else to the net below nearest the
mean, when that gains at least 0.05 ns. A register that the tree builder
leaves on a branch net, with a clock pin slew over 0.10 ns at slow on
placement estimates, gets a leaf buffer of its own.

The ``ctrl_clk`` tree is balanced to the ``core_clk`` registers that exchange
data with the control domain, by buffers at its root.

Spare cells
-----------

From release 1.3 the base layers hold spare cells, so that a later functional
change can be made in the metal layers alone. They sit in groups of 22 cells,
each with what a typical fix is built from:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Use in a fix
   * - ``dff``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a register bit, of the scan flip-flop with reset that every register
       of the block uses
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decodes, enables, AND and OR with an inverter
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 2
     - an AND-OR term, such as one more source in a read multiplexer
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a parity, compare or inversion under control
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a register's load enable or a select
   * - ``buf``
     - ``sg13g2_buf_2``
     - 2
     - a long new net, or a short hold delay
   * - ``dly``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold delay, such as a new path between the clock domains, which
       has 0.35 ns of inter-clock uncertainty in its hold check
   * - ``diode``
     - ``sg13g2_antennanp``
     - 2
     - an antenna fix on a net that the change routes
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - the group's own ties

A spare cell is named ``spare_gNN_KIND_K``. Its inputs are tied by its group's
tie cells, at most eight inputs to a tie cell because of the kit's fanout
limit: the flip-flops' reset and the NAND and inverter inputs high, all other
inputs low. Outputs are open and the diodes unconnected. Gates, diodes, tie
cells and tie nets are dont_touch, so that no repair resizes or removes them.
The flip-flops are left free for the tree builder, with their clock inputs
tied low so that no tree reaches them. Unused spare flip-flops are on no scan
chain; a flip-flop that a change uses joins a chain of its own clock.

Placement rule (``flow/spares_plan.py``, which writes ``flow/spares.json``):

* a lattice of points 175 um apart, every other point in each row, rows 175
  um apart and offset by one point, from the core's lower-left corner. In the
  Manhattan distance every point of the plane lies within 175 um of a lattice
  point, which leaves 25 um of the 200 um bound for the spread of a group's
  cells about its point;
* a point over a macro, closer to a macro than 24 um across or 16 um along
  (its 10 um halo and most of half a group), in a placement gap between
  macros or in the keep-out moves to the nearest free point, and points that
  land within 60 um of each other become one group;
* no group stands within 60 um of a channel's open end, inside or outside
  the channel, at the channel's height: the dwell channels' east ends and the
  map channels' west ends carry the macros' data to and from the middle
  region. A point there moves sideways, beside the macros. (In the base's
  first run a group at the east end of dwell set B's channel left 4 global
  route cells over capacity there; run record *Spare cells and the
  metal-only ECO*.)
* where snapping leaves free core farther than 185 um from every group, a
  group goes at the farthest free point, until none is;
* one more group at each place where a late change is likeliest: the
  register file with the configuration copy of the dwell unit, the
  compensation, the clutter lock, both dwell channels and both map channels.

The floorplan gives 90 groups: 75 on the lattice, 8 filling and 7 by data
flow, so 1,980 cells (180 flip-flops) of 26,944 um\ :sup:`2`, 299.4
um\ :sup:`2` a group. The flow stage ``spares`` creates them after the scan
stitch and before the tree: it places each group's flip-flops on the row
below its point and the other cells on the row above, and legalizes them with
the design. Every register of the block must then lie within 200 um
(Manhattan) of a spare flip-flop and of a spare group; the project's
floorplan check holds the placed design to this plan (count by kind, largest
distance, none in the keep-out or over a macro) and ``scripts/spares_report.tcl``
reports it.
