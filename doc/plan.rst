Tramore-MOCO specification
==========================

Tramore-MOCO is the motion corrector of the miniscope trace-extraction chip.
It registers every raw 256x256 frame against a stored 128x128 template in 49
patches, turns the 49 patch shifts into a smooth shift field and resamples the
frame through that field, so that the trace extractor behind it sees a frame
that is aligned with the template. It is one flat block (top module and
sign-off level ``moco``) in IHP SG13G2, clocked by ``clk`` at 103 MHz, with
eight of the kit's single-port SRAMs.

This document is the specification. The ports, packets and records are
tabulated in the interface specification (Tramore-MOCO interface), and the
faults found in the plan with their tests are in the design review table
(Tramore-MOCO design review).

Overview
--------

A frame arrives on the ``pix_`` stream, four 8-bit pixels per 32-bit beat, 64
beats per row and 256 rows. Every row is written into the row buffer and, in
pairs, averaged 2x2 into the band buffer. Each band of 32 raw rows (16 binned
rows) with its 32 rows above forms a patch band of 64 raw rows, which holds
seven patches of 64x64 raw pixels at a stride of 32 pixels. Once the last row
of a patch band is binned, the correlator compares each mean-removed 32x32
binned patch with the binned template over all 169 shifts of up to 6 binned
pixels each way. The peak unit picks the best shift of each patch and refines
it to 1/8 binned pixel. The shift-field unit fills, clamps and smooths the
seven shift pairs of the band against their neighbours, sends them as records
and interpolates them for every output pixel. The warp reads the 2x2 source
neighbourhood of each output pixel from the row buffer and resamples it
bilinearly onto the ``out_`` stream.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - function
     - storage
   * - input (``u_input``)
     - port register, packet decoder, frame and row rules, flow control
     - configuration registers
   * - binning (``u_binning``)
     - 2x2 average, band-buffer writes, patch means
     - pair-sum line
   * - correlator
     - ``LANES`` lanes over the band and template
     - B0, B1, T0, T1
   * - (``u_correlator``)
     - buffers
     - 
   * - peak (``u_peak``)
     - best shift and parabolic refinement
     - one row of scores
   * - shift field
     - fill, clamp, smooth, records, interpolation
     - three band slots
   * - (``u_field``)
     - 
     - 
   * - warp (``u_warp``)
     - row-buffer writes, gather, bilinear resampling
     - RB0 to RB3
   * - output (``u_output``)
     - two-entry skid buffer
     - 
   * - record (``u_record``)
     - asynchronous FIFO and ``rec_`` port
     - 16 x 32-bit FIFO

Coordinates and number formats
------------------------------

Raw pixels are addressed as (y, x), row y from 0 (top, first received) to 255
and column x from 0 (left) to 255. Byte i of a beat (bits 8i+7 to 8i) is pixel
x = 4c + i of beat c, so ``pix_data[7:0]`` is the leftmost pixel. Every 64-bit
memory word holds eight pixels, byte i being pixel 8w + i of word w, built from
beats 2w (low half) and 2w + 1 (high half).

Binned pixels are addressed as (v, u) with 0 <= v, u <= 127:

::

  bin(v, u) = (p(2v, 2u) + p(2v, 2u+1) + p(2v+1, 2u) + p(2v+1, 2u+1) + 2) >> 2

so the average is rounded half up. The template T(v, u) is binned-sized and is
loaded as a packet.

A shift (dy, dx) is the displacement of the frame's content relative to the
template: a frame for which p(y, x) = q(y - dy, x - dx) for a full-size image q
whose binning is the template gives the shift (dy, dx). Shifts are carried in
three units:

.. list-table:: Shift units
   :header-rows: 1

   * - quantity
     - unit
     - range
   * - correlator shift (dy, dx)
     - binned pixel, integer
     - -6 to 6
   * - patch shift and field value V
     - 1/8 binned pixel (1/4 raw)
     - -55 to 55, 7 bits
   * - interpolated field F
     - 1/16 raw pixel
     - -220 to 220, 9 bits

Every right shift ``>>`` in this document is arithmetic (a floor), so
``(a + 2^(n-1)) >> n`` rounds half up, also for negative a.

Frames and rows
---------------

A frame is 256 rows of 64 beats. ``pix_sof`` marks its first beat, ``pix_eol``
the last beat of every row, and ``pix_pkt`` is low on all of them. A row always
ends with its 64th beat. A ``pix_eol`` on another beat, or a missing one on the
64th, is a framing error and changes nothing else.

A frame that ends early, because a ``pix_sof`` (of a frame or of a packet)
arrives before its row 256 is complete, is completed as if its last complete
row L had been repeated up to row 255. The partial row, if any, is discarded.
The warp reads row min(r, L) for every source row r, and the binning unit
generates the missing binned rows itself (each equal to the binning of row L
with itself) at full speed, so that all seven bands register and every output
frame has 256 rows. The completion is a framing error. A frame with no
complete row is not a frame: it produces nothing and is also a framing error.
Beats after row 255 and before the next ``pix_sof`` are dropped and are a
framing error.

After a ``rst_n`` reset, every beat is accepted and dropped up to the next beat
with ``pix_sof`` high, which starts a frame or a packet.

Frames that give output are numbered from 0 after reset (7 bits, wrapping),
in the order of their first beats. The shift-field unit keeps this number,
counting the frames whose band 0 it processes.

Packets
-------

A packet starts with a header beat that has ``pix_sof`` and ``pix_pkt`` high,
and its payload beats have ``pix_pkt`` high and ``pix_sof`` low. The last
payload beat has ``pix_eol`` high. The header holds the type in bits 31 to 24
and the payload length in beats in bits 15 to 0. Bits 23 to 16 are reserved
and must be zero.

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - payload beats
     - effect
   * - 0x01
     - CONFIG
     - 1
     - new settings, used from the next frame
   * - 0x02
     - TEMPLATE
     - 4096
     - new template, used from the next frame

A packet is malformed if its type is unknown, its length is not the one of its
type, bits 23 to 16 are not zero, ``pix_eol`` is not high exactly on its last
payload beat, or a beat with ``pix_sof`` high or ``pix_pkt`` low arrives
before its last payload beat. A malformed packet has no effect, except that a
malformed template packet leaves no template loaded. Every packet whose
header has type 0x02 is a template packet, even if the rest of its header is
wrong. The beats that follow a malformed packet, a template header with a
wrong length or reserved bits included, are dropped up to the next
``pix_sof`` without waiting for the correlator. A beat that starts a packet
ends a frame in progress early (see Frames and rows).

The template packet carries T(v, u) in raster order, four binned pixels a beat
(beat n holds row n >> 5 and columns 4(n & 31) to 4(n & 31) + 3). The first
header beat of a template packet is accepted, and the block then holds
``pix_ready`` low until the correlator has finished every band of every frame
received before it (up to about 128,000 cycles after the last row at
100 frames/s, see the interface specification). The new template is used for
every frame that starts after the packet. Until a template has been loaded
after reset, and after a malformed template packet, every patch is invalid
and every shift is zero, so that the output equals the input.

The configuration word is:

.. list-table:: Configuration word
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - smooth_en
     - 1
     - horizontal smoothing of the band's shifts
   * - 1
     - record_en
     - 1
     - shift records are sent
   * - 7:2
     - max_shift
     - 48
     - clamp in 1/8 binned pixel; above 55 acts as 55
   * - 31:8
     - score_threshold
     - 0
     - a patch whose best score is not above it is invalid

A configuration packet waits only for the one-cycle holds between rows and
packets (see Flow control), and for the completion of a frame that it ends
early. Its word goes into a pending register, which is copied into the
frame's settings when the first beat of the next frame is accepted. The peak
unit and the shift-field unit take the frame's settings when they start band
0 of that frame, so every band of a frame uses one configuration.

Registration
------------

Patch (k, j), with band k and column j from 0 to 6, covers raw rows 32k to
32k + 63 and raw columns 32j to 32j + 63, so binned rows 16k to 16k + 31 and
binned columns 16j to 16j + 31. Its mean is

::

  m(k, j) = (S + 512) >> 10, with S the sum of its 1024 binned pixels,

and its mean-removed pixel is P(y, x) = bin(16k + y, 16j + x) - m(k, j), from
-255 to 255, for 0 <= y, x <= 31. The score of shift (dy, dx) is

::

  C(dy, dx) = sum over y, x of P(y, x) * T(c(16k + y - dy), c(16j + x - dx))

where c clamps to 0..127. It is a 27-bit signed number. The shifts are
numbered s = 13(dy + 6) + (dx + 6) from 0 to 168.

The best shift (dy*, dx*) has the highest score. Between equal scores the one
with the smaller dx^2 + dy^2 wins, and then the smaller s, so that a flat patch
(all scores 0) gives (0, 0). The patch is valid if its best score is above
score_threshold, compared as signed numbers.

Refinement in x uses c0 = C(dy*, dx* - 1), c1 = C(dy*, dx*) and
c2 = C(dy*, dx* + 1). With a = c2 - c0 and D = 2 c1 - c0 - c2, the fraction is

::

  q = sign(a) * (the number of k in 0..3 with 8|a| >= (2k + 1) D)

if D > 0 and ``|dx*| < 6``, and q = 0 otherwise. This is round(4a / D) with halves
away from zero, the parabola's vertex in 1/8 binned pixel. Refinement in y is
the same along dy. The patch shift is dx8 = 8 dx* + qx and dy8 = 8 dy* + qy,
each from -52 to 52. An invalid patch keeps its computed values, which are
then replaced by the shift-field unit.

Shift field
-----------

Each band's seven pairs are processed when the band's last patch arrives,
each component on its own, with U_j the final value of column j in band k - 1
of the same frame:

1. Fill. A valid patch keeps its value f_j = dx8 (or dy8). An invalid patch
   takes (a + b + 1) >> 1 if both its left and right neighbours a, b are valid,
   the one valid neighbour if there is one, else U_j if k > 0, else 0.
   Neighbours outside 0..6 count as invalid, and only measured values count
   as neighbours.
2. Clamp to -M..M, with M = min(max_shift, 55).
3. Smooth, if smooth_en: h_j = (c_(j-1) + 2 c_j + c_(j+1) + 2) >> 2, where the
   missing neighbours at j = 0 and j = 6 are replaced by c_j itself.
4. Limit against the band above (k > 0): u_j = clamp(h_j, U_j - 16, U_j + 16).
5. Limit along the band, from left to right: g_0 = u_0 and
   g_j = clamp(u_j, g_(j-1) - 16, g_(j-1) + 16).

The final values V_j = g_j then differ from every neighbour by at most
16 (2 binned pixels), which is the gradient limit that the row buffer is
sized for, and lie within -M..M.

The field at output pixel (y, x) is interpolated bilinearly between the patch
centres, which lie at raw coordinate 32j + 32 (and 32k + 32):

::

  X = clamp(x - 32, 0, 192), j0 = min(X >> 5, 6), j1 = min(j0 + 1, 6), tx = X - 32 j0

and the same for y with k0, k1 and ty. With the values V in 1/4 raw pixel,

::

  A = (32 - tx)(32 - ty) V(k0, j0) + tx (32 - ty) V(k0, j1)
      + (32 - tx) ty V(k1, j0) + tx ty V(k1, j1)
  F = (A + 128) >> 8

gives the field F in 1/16 raw pixel, separately for x (Fx, from dx8) and y
(Fy, from dy8). Rows 0 to 32 use band 0 alone, and an output row y needs band
k1 if ty > 0 and band k0 otherwise.

Warp
----

Output pixel (y, x) samples the frame at (y + Fy/16, x + Fx/16):

::

  sy = 16y + Fy, iy = sy >> 4, ay = sy & 15 (and sx, ix, ax alike)

  out = ((16 - ax)(16 - ay) p(iy, ix) + ax (16 - ay) p(iy, ix + 1)
         + (16 - ax) ay p(iy + 1, ix) + ax ay p(iy + 1, ix + 1) + 128) >> 8

where p(r, c) reads row min(clamp(r, 0, 255), L) and column clamp(c, 0, 255).
The weights run from 0 to 16, so a zero field gives out = p(y, x) exactly.

The output stream has the input's format: ``out_sof`` on the first beat of
row 0 and ``out_eol`` on the last beat of every row. Every frame gives exactly
256 rows.

Records
-------

When a band's values are final, the shift-field unit sends 14 records, dx then
dy of patches 0 to 6, if the frame's record_en is set. The last has
``rec_last`` high. The word layout is in the interface specification. Records
pass through a 16-entry asynchronous FIFO to ``rec_clk`` and wait there and
in the port's register. Once the FIFO and the port's register are full
(17 records), or while the ``rec_clk`` side is in reset, a record is dropped
and counted, and the count (saturating at 255) goes out in bits 31 to 24 of
the next record that is delivered. ``rec_ready`` never stalls the pixel
path.

Schedules
---------

Band registration
~~~~~~~~~~~~~~~~~

Band k of a frame becomes ready when binned row 16k + 31 has been written. The
correlator takes ready bands in order and starts one only when the shift-field
unit has a free slot. A band runs its seven patches in order, and each patch
runs ceil(169 / LANES) batches. A batch gives each lane one shift, the lanes
taking ``LANES`` consecutive shifts in raster order, and runs over the 1024
patch pixels in raster order, one pixel a cycle, broadcast to every lane.
Batches run back to back. At the end of a batch the accumulators are copied
into score registers, which are read out serially to the peak unit while the
next batch runs. A band therefore takes 7 x ceil(169 / LANES) x 1024 cycles
plus an overhead of at most 100 cycles:

.. list-table:: Band registration time
   :header-rows: 1

   * - LANES
     - batches a patch
     - cycles a band
   * - 12
     - 15
     - 107,520
   * - 13
     - 13
     - 93,184
   * - 16
     - 11
     - 78,848
   * - 24
     - 8
     - 57,344

The overhead is counted from the edge at which the last beat of raw row
32k + 63 is taken on ``pix_`` to the edge at which the band's ``rec_last``
record is taken on ``rec_``, with the correlator idle and a slot free when the
band becomes ready, and ``rec_ready`` high. Batches and patches follow each
other without a gap. At 13 lanes the steps below add up to 86 to 88 cycles,
with the phase of ``rec_clk``, and the worst band of the testbench's
``workload`` test takes 88 cycles more than the formula:

.. list-table:: Band overhead at 13 lanes
   :header-rows: 1

   * - from
     - to
     - cycles
   * - last beat of raw row 32k + 63 taken
     - band in the ready queue, correlator started
     - 14
   * - correlator started
     - first pixel, once the first template and patch words are in
     - 5
   * - last pixel
     - last score, through the lane pipeline and the read-out of the last
       batch (13 scores)
     - 17
   * - last score
     - result of patch 6 from the peak unit
     - 8
   * - result of patch 6
     - first record of the band written into the FIFO
     - 9
   * - first record written
     - ``rec_last`` record taken on ``rec_``, after the crossing and 14
       records at one a ``rec_clk`` cycle (16 to 17 ``rec_clk`` cycles)
     - 33 to 35

If the pointer synchronizer of the FIFO takes one more ``rec_clk`` edge, the
last step takes 2 cycles more. Every value is below the band period at
100 frames/s, 1,030,000 / 8 = 128,750 cycles, and the specification's limit
of 128,000, also with the overhead. A band whose frame has no template
streams 169 zero scores a patch instead, in 1,183 cycles a band.

Template feed
~~~~~~~~~~~~~

A batch spans up to three template rows (one when ``LANES`` is 13). For each,
a window of 13 template pixels slides one pixel a cycle along the row, and
each lane picks its pixel from one window by a select that is fixed for the
batch. A patch row needs 44 template pixels (binned columns 16j - 6 to
16j + 37, clamped), six words in 32 cycles. Two of the three rows can sit in
the same macro (T0 holds even rows, T1 odd rows), so each window has a
three-word prefetch and loads the first words of the next patch row during the
last cycles of the current one. A patch-row turn costs no cycle.

Row buffer
~~~~~~~~~~

Output rows between band centres need two bands, so output row y starts when
band k1 (or k0) is final, which is at input row 32k + 95 plus the registration
time. Its sources lie within 14 rows either way. The row buffer holds 128 raw
rows, circular, with frame row r in slot r mod 128, so the input may run up
to 128 rows ahead of the oldest row that the warp can still read.

Each bank is one single-port macro:

::

  bank = {r[0], r[1] xor w[0]}, address = {r[6:1], w[4:1]}

for row r and word w (0 to 31). Two consecutive words of a row, and the same
word of rows r, r + 1 and r + 2, always lie in different banks. Input words
alternate between the two banks of their row, one write every four cycles on
each.

Row-buffer fetch arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The warp keeps a window of up to three words for each source row in use and
decides its fetches two beats ahead of use, from the field of those beats.
Each bank serves the fetch needed soonest, and fetches go before writes.
Input words wait in a four-entry write queue for a cycle in which their bank
has no fetch. If the queue is full when a word arrives, the oldest write goes
first and the warp stalls one cycle. Note that this is the only case in which
the warp stalls while ``out_ready`` is high.

Gather pipeline
~~~~~~~~~~~~~~~

Read address (cycle 0), SRAM access (1), capture in a register at the macro
(2), byte select from the row windows (3), the four weighted products (4),
sum, rounding and the output register (5). The earliest fetch for a beat is
issued two cycles ahead of its address stage, so no data take more than seven
cycles from read address to output register.

Flow control
~~~~~~~~~~~~

``pix_ready`` is a register, set a cycle before the block sees the beat that
it lets in. A row whose first beat is taken is taken at one beat a cycle, and
a packet likewise from its first payload beat. ``pix_ready`` falls for the
cycle after the last beat of every row, so that a ``pix_sof`` that follows
waits at the port if the frame must first be completed. Outside a row, while
row 0 of the next frame cannot be admitted, it falls for the cycle after each
beat taken, and for the first cycle of a beat offered after an idle cycle, so
that the first beat of a frame waits at the port. A malformed packet header
is followed by one cycle with ``pix_ready`` low. None of these loses data, and
a row is still taken at one beat a cycle. The first beat of a row r of frame F
is taken only when:

* the row buffer slot is free: r + 256 F - 128 is below the oldest row that
  the warp can still read, which is the global index of
  min(max(y - 15, 0), L) in the frame of the output row y that the warp is on,
  and
* for an odd row, the band buffer slot is free: binned row 128 F + (r >> 1) - 64
  is below the first binned row of the oldest band that the correlator has not
  finished.

The header beat of a template packet is taken, and its payload only once the
correlator has finished every band received before it. Configuration packets
and dropped beats wait for no other cause. The completion of a short frame is
generated under the band-buffer rule alone, before the beat that ended the
frame is processed. A ``pix_sof`` that arrives inside a row finds
``pix_ready`` high and is taken, so the hold of the completion comes after it,
inside the next row or packet. For example, when the first frame after reset,
with no template, has 100 rows and 20 beats of row 100 and is followed by a
frame, beat 1 of the new frame's row 0 waits 15,265 cycles. Apart from this
case and the template payload, ``pix_ready`` falls only between rows and
packets.

The shift-field unit has three band slots. A band starts in the correlator
only when a slot is free, and a slot is freed once the field stream has passed
the last output row that needs its band (row 32k + 63, or row 255 for band 6).
Holding ``out_ready`` low therefore stops the correlator, then the binning,
then ``pix_ready`` between rows, and nothing is overwritten.

Resets and clocks
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - clk
     - 9.708 ns
     - everything except the record port
   * - rec_clk
     - 20.0 ns
     - record FIFO read side and ``rec_`` port

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The shift-field band unit and the record
FIFO's write side take their resets from those synchronizers through two
more ``clk`` stages (``moco_reset_retime``), so they see an assertion two or
three ``clk`` edges later, always just after an edge, and a release exactly
two ``clk`` edges after the synchronizer's. The shift-field slots and stream
are reset by both. After an ``rst_n`` pulse shorter than a ``clk`` period
they can leave reset an edge before the band unit is reset and take a value
of the band that the reset cut off, and the band unit's reset clears them
again. The
FIFO's write pointers, words and drop count are left alone by one reset or
both, and they load from logic that these resets clear. Were that logic
cleared between edges, a register could take some bits of the old value and
some of the new, for example a write pointer that no longer matches its Gray
copy. In ``test_mode`` every synchronizer and retiming stage is bypassed.

A ``rst_n`` reset clears the pixel path: the frame state, the configuration
(to its reset values) and the template, which is forgotten. While it is
asserted, and until the synchronizer releases it, ``pix_ready`` and
``out_valid`` are low. The record FIFO's write side stops within three ``clk``
edges of the assertion. Records that the shift-field unit gives until then
are written or dropped as usual. The read side notices the reset through a
synchronized status bit within five ``rec_clk`` edges of the assertion, and
until then can still move FIFO entries onto the port. It then moves its read
pointer to the stopped write pointer and counts the entries that it skips as
dropped. The write pointer is reset only by ``rec_rst_n``, so that the read
side never sees a pointer jump. A record already offered on ``rec_`` stays
valid until taken.

A ``rec_rst_n`` reset alone clears the record port and the FIFO (both
pointers). The unread entries are lost without being counted, and so are the
records that the ``clk`` side writes before its reset takes effect, within
three ``clk`` edges of the assertion, with the drops pending that such a
record carries. While the ``clk`` side is in reset, it drops and counts
records, and the pixel path runs on. The read side leaves reset two
``rec_clk`` edges after the release and samples the write pointer through two
more stages, so at the specified 50 MHz the ``clk`` side's reset has cleared
the pointer long before.

At power-up, both resets must be asserted together across at least three
``clk`` edges. The drop count of the FIFO's write side has no reset, so that
drops pending at either reset alone are still counted (but for a record
written just after a ``rec_rst_n``, as above), and it is cleared only
while both sides are in reset, which the retiming stages see from the second
edge. Without that, the first record after power-up can report drops that
never happened.

The crossings are the two reset synchronizers, the reset-status synchronizers
in each direction, and the FIFO's Gray-coded pointers. Each is bounded by a
``set_max_delay`` of at most 9.7 ns.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with the test
enable on ``scan_en``.

Scan
----

Every flip-flop is a scan flip-flop, in eight chains: chains 0 to 6 on
``clk``, balanced within 5%, and chain 7 on ``rec_clk``. In shift mode
(``scan_en`` and ``test_mode`` high) both clocks run at 25 MHz. Every SRAM is
disabled while ``scan_en`` is high. No chain starts or ends on a synchronizer
stage. The scan ports are declared in the RTL, with ``scan_out`` tied low
until the chains are stitched after the first global placement.

Memories
--------

Every macro sits behind a wrapper that ties the BIST inputs off, ties
``A_DLY`` to 1 and drops ``A_MEN`` while ``scan_en`` is high. The wrappers are
instantiated in the top module under the names below.

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - macro
     - holds
     - bank and address
   * - RB0..RB3
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - raw rows
     - bank = {r[0], r[1] ^ w[0]}, address = {r[6:1], w[4:1]}
   * - T0, T1
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - template rows
     - macro = v[0], address = {v[6:1], w[3:0]}
   * - B0, B1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - binned band rows
     - macro = w[0], address = {b[5:0], w[3:1]}

Here b is the binned row modulo 64. The band buffer is written by the binning
unit and read by the correlator. A write and a read of one macro in the same
cycle are resolved in favour of the write, and the correlator's two-word
prefetch absorbs the delay.

Floorplan
---------

The die is a rectangle of about 1.5:1, long side east-west, sized for 54%
starting utilization and fixed at RTL freeze. The first estimate came from
the macro area and an expected 0.70 mm2 of standard cells, and gave
2,680 x 1,790 um. The frozen outline is derived from the standard-cell area
measured on the placed 13-lane design, after scan swap, port buffers and
design repair, and before the clock tree:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - area or size
   * - six 1024x64 macros, 784.48 x 336.46 um
     - 1.584 mm2
   * - two 512x64 macros, 784.48 x 191.34 um
     - 0.300 mm2
   * - standard cells, placed (measured)
     - 1.089 mm2
   * - cells and macros at 54%
     - 5.505 mm2
   * - die at 1.5:1, rounded to 10 um
     - 2,870 x 1,910 um (5.482 mm2)
   * - core, 7.56 um inside the die
     - 2,854.9 x 1,894.9 um (5.410 mm2)

The width is the square root of 1.5 times the area (2,874 um) and the height
is the width over 1.5, both rounded to 10 um. On this core the placed design
fills 55.0%, and the routed one 56% with the clock trees, hold buffers and
antenna diodes. The flow's floorplan check holds the placed utilization to
51% to 57%.

The macros form two columns of four, with a logic column between them and
logic regions to the west and east. Every macro has its pins on one long
edge, and only R0 and MX orientations are used, so that the pins face a
horizontal channel. From south to north:

.. list-table:: Floorplan bands
   :header-rows: 1

   * - band (height)
     - west column
     - middle column
     - east column
   * - 336 um
     - RB0, MX
     - warp addressing, field interpolation
     - RB1, MX
   * - warp channel, 220 um
     - capture registers, row windows, gather and resampling, write queue
     - (across the channel)
     - (across the channel)
   * - 336 um
     - RB2, R0
     - peak unit, shift-field unit
     - RB3, R0
   * - 40 um
     - blank macro edges facing each other
     - 
     - 
   * - 336 um
     - T0, MX
     - template windows
     - T1, MX
   * - correlator channel, 310 um
     - capture registers, lanes along the channel, score registers
     - (across the channel)
     - (across the channel)
   * - 191 um
     - B0, R0
     - 
     - B1, R0

The regions are about 500 um wide in the west, 784.5 um for each macro
column, 380 um in the middle and 200 um in the east. The west region holds
the input port, the packet decoder and the binning unit next to the mouth of
the correlator channel, the row-buffer write path next to the mouth of the
warp channel, and the record FIFO in its north-west corner. The east region
holds the output port. A 150 um square in the south-east corner is kept free
for the chip's process monitor, about 80 um clear of RB1.

The pins are placed by edge: ``pix_`` and the clocks and resets in the middle
of the west edge, ``out_`` on the east edge at the height of the warp channel,
``rec_`` on the north edge above the west region, and the scan ports on the
south edge below it. The gather data cross the warp channel from both macro
columns to the middle, the template feed crosses the correlator channel to
the middle, and the patch pixel is broadcast from the middle to every lane.

Power grid and layers
---------------------

Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps and
TopMetal1 straps, which are the block's supply pins. TopMetal2 belongs to the
chip, which is taken to feed TopMetal1 from TopMetal2 straps about 200 um
apart, so the drop analysis places its sources at those crossings. The
static drop must stay within 3% on each rail, which the chip shares out with
its own grid.

The SRAMs bring their supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) up on
Metal4. The ``VDD!`` stubs are only 38.8 um long at the pin edge, so the
Metal5 straps over each macro are placed by query from the macro's
orientation to cross them. Inside the two channels the Metal5 straps are
sparse, because the channels' horizontal tracks carry the buses.

Clock tree
----------

There is one tree for ``clk`` and one for ``rec_clk``, both entering at the
clock pins in the middle of the west edge, with the kit's fanout limit of 8
on every net. In release 1.0 the tree builder built the ``clk`` tree from the
pin over its 10,576 registers, clock gates included (42 to 47 levels, 3.5 ns
at the slow corner), and the eight SRAM clock pins hung on an early branch
of their own, fed from the net whose arrival gave a lead of about 0.9 ns
(window 0.75 to 1.05 ns) over the mean of all registers. Release 1.1 builds
a designed trunk with taps by region, puts every clock gate behind buffers
at its flops, and feeds each SRAM clock pin by itself for a lead of 0.95 to
1.10 ns over its own registers; section "Release 1.1" gives the design and
its derivation. Release 1.2 keeps the trunk, has the tree builder build the
branches behind the clock gates on the registers themselves, feeds the SRAMs
from the trunk and tap nets, and trims the arrivals on the routed database
(section "Release 1.2").

The macros' input hold times are large (A_DIN 1.0 ns and A_ADDR 0.85 ns at
the slow corner), and the lead clears hold at their inputs with few delay
cells while it adds to the read margin. The stub to an SRAM's clock buffer
adds a delay that estimates foretell poorly, so the flow tries the twelve
best candidate nets and keeps the one nearest the aim, and the clock check
holds the extracted leads to the window.

Sizing
------

``LANES`` is a parameter of ``moco`` from 12 to 24, fixed at the first
synthesis to come nearest 31,000 placed cells. The counts behind the choice
are in the run records. The planned size was an estimate, and the block is
larger than it at any lane count. At 13 lanes the release build synthesizes
to 49,655 standard cells and routes at 62,129 (fillers and decaps not
counted; the eight SRAMs aside). The run records' size account counts both
netlists by cell class and by unit; the excess over the planned 31,000 falls
into these parts:

- Synthesized logic, 49,655 cells against about 31,000. The warp is 21,333
  cells against the 6,500 planned for it with the row-buffer write path: its
  gather keeps the four-row window and the captured taps in 2,872 registers
  and selects the taps through wide multiplexers (4,377 ``a22oi`` cells).
  Binning is 6,076 against 2,500 (its line store is 3,211 registers), the
  peak unit 3,344 against 1,500 and the record path 2,754 against 1,000. The
  correlator, at 10,993, is near its share at 13 lanes.
- Load-enable logic, inside the count above. The kit has no flip-flop with
  an enable, so each of the 4,670 registers with a load enable (of 10,644)
  gets a multiplexer whose hold branch feeds its output back to its D pin:
  9,266 gates, about a fifth of the synthesized cells.
- Registers: 10,644 against the 6,700 planned. The scan swap replaces each
  flip-flop by a scan flip-flop one for one, and the reset is inside the
  flip-flop cell, so neither adds cells.
- The flow's cells, 12,474 net against the 4,000 to 6,000 planned: 8,831
  timing and electrical repair buffers, 3,531 tie cells (1,662 of them on
  the SRAMs' unused and test pins), 3,382 buffers and inverters of the clock
  trees, 499 hold buffers and 132 port buffers, less 3,901 synthesized cells
  that repair took out or replaced (3,288 buffers, 447 inverters, 164 gates
  and the two shared tie cells).

The plan's size is corrected to these figures, and the outline follows the
measured area.

Release 1.1 synthesizes to 41,454 standard cells and routes at 54,115
(section "Release 1.1"; the size account of the run records counts both by
class and unit). Clock gates take the place of most load-enable
multiplexers (531 inferred gates over 3,989 bits), so the other logic falls
from 29,164 to 24,517 cells; the flow adds 12,661 net, among them 3,528 tie
cells, 1,373 buffers behind the clock gates, 1,156 cells of the clock
trunk, the taps' trees and the SRAM feeds, 877 hold cells and the repair buffers that the
fanout limit of 8 asks for.

Release 1.1
-----------

Release 1.1 takes out cells and power that the layout, rather than the
function, put into release 1.0, with the RTL at the freeze and the testbench
unchanged. The aims, all at the slow corner unless stated, are: at most
42,000 synthesized cells; at most 50,000 routed standard cells; power at the
workload at most 34.1 mW (15% below 40.15 mW; typical corner, the same
activity source); a ``clk`` mean insertion delay of at most 2.5 ns over at
most 25 levels from the pin to a register, with no drive-1 buffer or
inverter above the leaf level; and a register skew of at most 0.25 ns. Every
target and limit of release 1.0 holds at both layouts. The sign-off measures
the first, second and the last three as goals; the clock check holds the
levels and drive strengths. An aim that three different, well-founded
attempts miss is listed as pending with its best figure and cause.

Outline and utilization. The outline is fixed at RTL freeze (design review,
RV-1): the die (2,870 x 1,910 um), the pin positions, the keep-out and the
macro places stay as in release 1.0, and the neighbours' pin orders do not
change. The placed design fills 54.0% of the core (release 1.0: 55.0%); the
floorplan check's band is set from this figure, three points either way.

Clock gating by synthesis. The kit has no flip-flop with an enable, so each
enable register holds its value through a multiplexer, about 16.3 um2 a bit
(``a22oi_1`` and ``inv_1``). Synthesis infers ``sg13g2_slgcp_1`` gates
instead for enables of at least 3 bits, at most 8 bits a gate:

- area: the gate (30.8 um2) pays for itself from 30.8 / 16.3 = 1.9 bits, so
  from 2 bits;
- power, typical corner, from the kit's Liberty: a flop's clock pin takes
  about 0.026 pJ a cycle (0.011 pJ of internal energy an edge and 2.9 fF),
  the gate's clock pin 0.023 pJ a cycle (0.0077 pJ an edge and 5.0 fF), and
  its output 0.015 pJ in each cycle that it opens. Open in half the cycles,
  a gate over n bits saves 0.013 n - 0.030 pJ a cycle, which is positive from
  n = 2.3, so from 3 bits;
- at most 8 bits, the kit's fanout limit, so that a gate never needs a tree
  of its own in synthesis.

Synthesis reads its own constraints file: gatesyn leaves an enable on its
multiplexer if the registers behind it or those that compute it have an
asynchronous reset on a path under a timing exception or under case
analysis, which the sign-off's reset bounds and the held ``test_mode`` are.
There, ``test_mode`` is a timed input, the resets are timed inputs with a
zero budget (tighter than the sign-off's bound) and the two clocks are
asynchronous groups. The inferred gates' ``SCE`` pins are joined to
``scan_en`` with the scan swap, so that every flop shifts and the capture
clock is still gated by the function. Synthesis infers 531 gates over 3,989
bits; 107 bits in small sets and 5 with a late enable keep their
multiplexers. The equivalence proof reads the synthesis hints, with the
gates proved as the enables that they replace.

Clock gates in the tree. The kit's only gate is of drive 1 (design review,
RV-3), too weak for the sign-off's 150 ps clock edge behind eight flops and
their wire. Every gate, inferred or instantiated, drives at most 8
``sg13g2_buf_4`` buffers, and each buffer stands at the middle of at most 8
of the gate's flops that lie within 150 um (half-perimeter of their box). A
gate with more groups than that is copied, each copy taking the same clock,
enable and scan enable: the RTL's 18 gates become 88 (the binning pair-sum
line's gate alone serves 2,304 flops). The gates and their buffers are the
leaves of the taps' trees. Release 1.2 replaces these buffers by branches
that the tree builder builds (section "Release 1.2").

Tie cells. Every flop has a reset pin, and the 10,288 flops without a reset
tie it high; the SRAMs' unused and test pins are tied too. The floorplan
gives each load its own tie cell, so that global placement sees no net of
thousands of loads, and on the first placement the ties are merged again: at
most 8 loads a tie (the kit's fanout limit), a wire of at most half the tie
net's capacitance, and at most 140 um of wire. A tied net holds its value
only through the tie cell, so a neighbour that switches couples onto it about
the share of its capacitance that lies beside that neighbour; with at most
half the wire's capacitance beside switching nets and the wire at most half
the net's, a glitch stays within a quarter of the supply, below the inputs'
threshold. Eight loads of 2.9 fF give 23 fF of pins, and as much wire is
134 um, hence 140 um. laypnr's own rule for what a tie can hold binds before
these: the ties come to 3,528 against release 1.0's 3,531, and to 3,366 with
no limit of wire at all.

Repairs. Each repair cell is counted by its reason (slew, capacitance,
fanout, wire length, setup, hold, crosstalk) at release 1.0 and 1.1 in the
run records. The router's cures of nets that switching neighbours could
throw (resets, SRAM inputs, wires over the SRAMs) answer no limit of the
specification and are off; release 1.0 cured 69 nets so. The fanout limit of
8 alone asks for at least 4,571 repeaters on the placed netlist, 1,600 of
them on ``scan_en``, which reaches all 11,201 scan and gate enables.

Clock trunk. ``clk`` enters at the middle of the west edge. A trunk of
``sg13g2_buf_16`` runs from a root beside the pin to the die's centre along
the 40 um blank strip at mid-height, and from there as an H of equal lengths:
an arm to the middle of each half of the die along the strip, a branch from
each arm to the middle of each row of regions (in the warp and correlator
channels), and halves of the row's columns down to one tap at the middle of
each of 16 regions, 8 columns of 359 um by 2 rows of 955 um. The strip
between the macros of each column is walled off from both channels by the
macros, so it has a tap of its own, as many cells from the pin as the
others. The trunk is 56 cells, 6 from the pin to every tap, on Metal4 and
Metal5 at double spacing, and held from the repairs; the kit update's ban of
drive 16 resizes them in place to drive 8. Each register and gate joins the
tap of its region, and the tree builder builds each tap's tree of
``sg13g2_buf_2`` to ``buf_8``, at most 6 sinks a leaf buffer, with a slew aim
of 0.25 ns. The tree builder balances each tap's tree alone, so the taps
whose registers arrive early on the mean get ``sg13g2_buf_8`` cells in front
of their tap cell (one adds about 0.1 ns), up to the latest tap's mean.

SRAM clock lead. Each SRAM clock pin has a ``sg13g2_buf_8`` of its own beside
it, fed from a net of the tree below a tap whose arrival gives that SRAM a
lead of 0.95 to 1.10 ns at the slow corner over the registers that drive its
``A_DIN`` and ``A_ADDR`` (design review, RV-2). The feeds aim at 1.06 ns,
near the top of the window: release 1.0's leads of 1.03 to 1.07 ns (taken
the same way) left +0.12 ns of hold at the fast corner into its worst SRAM
input, and a lead of 0.96 ns left +0.07 ns on the first release 1.1 layout.
The extracted leads of the routed layout come out 0.01 to 0.12 ns below the
placement estimates at the clock-tree stage, so the feeds aim 0.04 ns higher
there. The kit update moves the leads by up to 0.09 ns either way, so the
ECO feeds again, from another net of the same tree, any SRAM whose lead the
update takes out of the window; no cell moves for it.

Placement. The congestion map of the first release 1.1 layout (global
routing after the tree) had 36 congested cells of the routing grid, 27 of
them where the warp channel meets the middle column, against release 1.0's
139 (65 on the strip and 63 in the warp channel of the west column); the
router finished without violations. A placement density of 0.50 in place of
0.55 cut them to 3, and a padding of one site on each side of every cell to
4, but both spread the registers and lengthened the clock trees (mean
insertion 3.52 and 3.27 ns against 2.77 ns, up to 31 and 28 levels, and
1,250 to 1,750 more cells). The density stays at 0.55 without padding; the
area given back lies in the channels as free rows.

Release 1.2
-----------

Release 1.2 balances the ``clk`` network on the registers' arrivals, through
the clock gates, and changes nothing else: the function, the RTL at the
freeze, the testbench, the outline, pins, keep-out, macro places and the
trunk's geometry stay as in release 1.1, and the neighbours' pin orders do
not change. Release 1.1's frozen layout showed a register skew of 0.786 ns
in the sign-off's clocks check at a mean insertion delay of 2.893 ns, and
877 hold cells (694 more in its ECO): its tap trees were built with the tap
nets alone listed to the tree builder, which left every gate and its
hand-placed ``sg13g2_buf_4`` cells standing and balanced the gates' clock
pins, not the registers behind them.

Aims, at the slow corner unless stated: register skew (``clock_skew_ns``)
at most 0.25 ns frozen and 0.30 ns after the ECO; mean ``clk`` insertion
delay (``clock_latency_ns``) at most 2.5 ns frozen; at most 500 hold cells
in the frozen layout and at most 200 added by the ECO; at most 25 levels
from the pin to a register and no drive-1 buffer or inverter above the leaf
level; each SRAM's lead 0.95 to 1.10 ns against its own registers at both
layouts; power at the workload at most 24.75 mW (release 1.1's 24.27 mW
plus 2%); at most 54,115 routed standard cells (release 1.1's count); at
most 42,000 synthesized cells. Every target and limit of release 1.0 holds
at both layouts. The sign-off measures skew, insertion delay, power and the
cell counts as goals; the clock check holds the levels, drive strengths,
SRAM leads and hold cells.

The run records' size account counts release 1.2's cells by class and
unit (53,771 routed standard cells at the release sign-off).

Routed cells. Release 1.1's aim of 50,000 routed cells lay below the floor
that its own record derives for the synthesized netlist of 41,454 cells:
4,571 repeaters for the fanout limit of 8, 3,528 tie cells under the
placer's tie rule and about 1,330 leaf buffers for 10,644 registers at 8
sinks come to 41,454 + 4,571 + 3,528 + 1,330 = 50,883 cells before any
setup or hold cell. That miss stays in release 1.1's record as it stands;
release 1.2 holds the count at release 1.1's 54,115 and does not add to it.

Clock gates in the tree. The tree builder builds the branch behind each
gate with the gate's registers as its sinks (flow/clock_tree.tcl). A gate's
registers are split by the tap region they lie in, and then in two along
the longer side of their box until each group has at most 48 registers
within 300 um (half-perimeter); each group after the first gets a copy of
the gate with the same clock, enable and scan enable, standing at the middle
of its registers. 48 registers are six leaf buffers of at most 6 sinks each,
two levels below the gate's buffer, so that no gated branch is deeper than
the tap tree has to match. The sign-off's proof of the final netlist against
the synthesized one matches every register's clock, so it covers each copy.
The RTL's own gates (``u_correlator.go_gate``, the field unit's gates) are
treated like the inferred ones. The branches are built in order of nesting,
a gate behind another gate first, and then the tap trees, so that each tree
is built with the delay behind the gates that it drives already standing and
balances the registers behind them against the free ones. While the trees
are built, cells of drive 16 (banned by the kit update) and drive 1 are
barred, since the tree builder sizes its cells by load beyond its list.

Load of a clock gate (design review, RV-5). ``sg13g2_slgcp_1``, the kit's
only gate, gives a 0.163 ns edge into 23.4 fF at the slow corner and about
0.150 ns into 21 fF. A flop's clock pin is 2.75 fF, so five flops are
13.7 fF, and 20 fF leaves 6.3 fF of wire, 5.7 fF before the kit update's
10% (0.145 fF/um: 40 um). A gate drives its load itself only where pins and
wire, the wire's capacitance raised 10%, come to at most 20 fF; above that
it drives one ``sg13g2_buf_4`` (3.5 fF of input) at the middle of its
registers, put in before its branch is built, which is the group's leaf
driver or the root of its branch. The stage stops if any gate drives more
than 20 fF once the trees stand.

Tap trees. Each tap's tree is built with a slew aim of 0.15 ns and up to
450 um of wire between two of its cells. With 150 um, repeaters were strung
over the 955 um regions, and the mean insertion delay on the stage's
estimates was 0.29 ns later (run records, release 1.2); a slew aim of
0.25 ns made it 0.07 ns later.

Tap balance. The taps are balanced on their registers' mean arrivals at the
clock-tree stage: each tap earlier than the latest gets ``sg13g2_buf_8``
cells in front of its tap cell (one adds about 0.1 ns). The latest tap's
mean, and so the insertion delay, is set by the deepest tap tree; with the
trees above, it lies below the 2.5 ns aim. On extracted wires the taps'
means differ from the estimates' by up to 0.15 ns, which the trim stage
corrects.

SRAM clock feeds (design review, RV-4). With the taps near 1.2 to 1.7 ns
and the registers near 2.2 ns, a lead of 0.95 to 1.10 ns asks for an
SRAM clock pin at 1.1 to 1.25 ns. A feed below a tap's tree (at least
0.15 ns more than the tap) would come too late, so each SRAM's
``sg13g2_buf_8`` is fed from the trunk node or tap net whose arrival gives
the lead; a trunk net takes a feed within the kit's fanout limit of 8. An
SRAM's own clock buffer is never offered as a feed.

Trim stage (flow/clock_trim.tcl, design review, RV-6 and RV-7). On the
routed database, on extracted wires, rounds of changes bring the registers'
arrivals nearer their median, judged on the timer's arrivals, which lie a
constant offset (about 0.11 ns) after the sign-off procedure's:

- taps first: a tap whose sampled mean lies more than 0.03 ns from the
  median gets a buffer of drive 4 or 8 in front of its tap cell, or the last
  buffer in front of it resized or taken out, whichever brings it nearest;
- then groups, the registers of one leaf driver: a group more than 0.06 ns
  from the median gets its leaf buffer resized within drive 2, 4 and 8, or a
  buffer of drive 2 or 4 in front of its leaf driver (about 0.10 to 0.15 ns
  a step). The kit's delay cells, whose 0.18 to 0.25 ns step is wider than
  the SRAM window and which are of drive 1, are not used, and a clock gate
  is never resized;
- an SRAM whose lead, taken as the clock check takes it, leaves 1.00 to
  1.09 ns is fed again from the clock net that brings the lead nearest
  1.06 ns on the timer, a net that fed it before in the stage excepted;
- the new and resized cells are legalized with the rest held, and only the
  nets that the changes touch are routed again, then extracted.

A round that does not narrow the registers' spread stops the stage with an
error; no round is made once the spread is within 0.18 ns (the 0.25 ns aim
less about 0.03 ns between the sign-off's measure and the clock check's, and
the hold repair's routing) and every lead within 1.00 to 1.09 ns. Hold is
then repaired at both corners on the extracted wires with the flow's margin
of 0.05 ns, every net without wires is routed again, and the stage stops if
a net is left open. The hold cells of each stage are counted in the record.

ECO (design review, RV-8). The kit update bans drive 16, and the trunk's
cells are resized in place to drive 8, which slows the far taps more than
the near ones. After the resize, on extracted wires with the updated kit,
each tap may take one change: a buffer of drive 2, 4 or 8 in front of its
cell, its cell or the last buffer in front of it resized within drive 2, 4
and 8, or that buffer taken out. Each change is tried on the timer, and the
changes are chosen together for the aim that leaves the taps' means nearest
each other; a tap within 0.02 ns of the aim is left. That is at most one
cell a tap, 18 in all, inside the rule that 95% of the legal cells keep
their place. Hold is then repaired with a margin of 0.02 ns: the ECO times
the extracted wires of the routed layout, which the sign-off reads too,
where the flow's 0.05 ns margin covers the estimates before routing; with
0.05 ns the ECO padded every endpoint between 0.02 and 0.05 ns and added
262 hold cells against the aim of 200 (run records, release 1.2).

Release 1.3: fill and density
-----------------------------

Release 1.3 fills both layouts and holds them to the kit's density rules,
and changes nothing else: the function, the RTL at the freeze, the
testbench, the outline, pins, keep-out, macro places, the grid and the
clock network stay as in release 1.2, and the neighbours' pin orders do not
change. Release 1.2's GDS files carry no fill, and the kit's density deck
was never run on them. The sign-off command runs that deck after fill
(``decks.density``); a rule broken by too much metal or active area could
not be mended by the chip's fill.

Aims: every density rule on a layer that the block draws met on both
layouts; the sign-off's DRC (main and extra rules), LVS and the stricter
antenna deck clean on the filled GDS, which is the GDS handed over; no shape
in the keep-out and none on TopMetal2 in the final GDS; setup and hold at
least 0 with the fill counted, both modes, both layouts; every target of the
specification and every aim of release 1.2 held, at both layouts. A figure
that the fill moves is recorded before and after.

Density before fill. The kit's density deck on release 1.2's frozen GDS
(global density over the die, 5,481,700 um2; run records, release 1.3):

.. list-table::
   :header-rows: 1

   * - layer
     - unfilled
     - rule (global; each 800 um window)
   * - Activ
     - 37.74%
     - 35% to 55%; 25% to 65%
   * - GatPoly
     - 26.77%
     - at least 15%
   * - Metal1
     - 40.21%
     - 35% to 60%; 25% to 75%
   * - Metal2
     - 16.30%
     - as Metal1
   * - Metal3
     - 18.95%
     - as Metal1
   * - Metal4
     - 18.93%
     - as Metal1
   * - Metal5
     - 8.28%
     - as Metal1
   * - TopMetal1
     - 5.76%
     - 25% to 70%
   * - TopMetal2
     - 0
     - 25% to 70%

Metal2 to Metal5 and TopMetal1 were below their minimums over the die, and
Metal2 to Metal5 in 22 to 28 of the 28 windows. The cells and the SRAMs set
the rest: the SRAMs' own metal covers 38% (Metal1, Metal2), 41% (Metal3) and
48% (Metal4) of their outlines, the rows hold the cells and the filler and
decap cells of release 1.2, and Activ, GatPoly and Metal1 already meet their
rules.

Where the fill is made. The fill is made in the GDS after stream-out, by a
scripted stage (``make fill``, ``scripts/fill_gds.py``), and not in the
database. The database of each layout, with its fingerprints in ``views/``,
then stays release 1.2's, so the frozen layout and the ECO's start are
unchanged. The kit-update ECO works on the database, which holds no fill;
its GDS is filled afresh by the same stage (``make eco-fill``), so no fill
has to be taken out where the ECO works. The sign-off holds the GDS to the
database and allows fill in the design's top cell, on the kit's filler
datatype. The cost is that the extraction, which reads the database, does
not see the fill, so its effect on timing is bounded instead (below).

Where fill may go. Fill is plain boxes on each layer's filler datatype (22)
in the top cell:

- Metal1 to Metal5 over the block, with no fill inside an SRAM's outline on
  Metal1 to Metal4, which its abstract blocks (Metal5 and TopMetal1 may lie
  over the SRAMs);
- TopMetal1 over the block;
- Activ and GatPoly only where no cell stands: every cell's and SRAM's
  outline, grown by 1.2 um, is kept clear, so that no device layer lies
  over a cell;
- nothing on TopMetal2, which is the chip's;
- nothing in the 150 um keep-out of the process monitor;
- a margin at the outline and at the keep-out's edges of 1.2 um on Metal1
  to Metal5, Activ and GatPoly, and 4.9 um on TopMetal1.

The margins are the largest spacing that the kit asks of fill on each
layer: 0.42 um between metal fill and metal (MnFil.c), 1.1 um between
Activ fill and GatPoly or Cont (AFil.c) and between GatPoly fill and Activ
or NWell (GFil.d, e), 3 um between TopMetal1 fill and TopMetal1 (TM1Fil.c)
and 4.9 um between it and TRANS (TM1Fil.d). A neighbour's shape that abuts
the outline is then at least that far from the block's fill, and a
neighbour's fill with the same margin lies 2.4 um (9.8 um on TopMetal1)
away, above the fill-to-fill spacings (MnFil.b 0.42, TM1Fil.b 3 um).

Fill shapes and spacings (kit rules in brackets):

- Metal1 to Metal5: boxes of 1 to 5 um on a side (MnFil.a1, MFil.a2). A
  first pass puts 5 um squares on open ground, then passes of 5 x 2, 5 x 1
  and 2 x 1 um boxes, long side along the layer's routing direction (east
  on Metal1, 2 and 4, north on Metal3 and 5), fill the narrower gaps. Each
  pass runs on its grid and again on that grid moved by half a pitch; a box
  is kept only where it touches nothing blocked.
- Space to drawn metal: 0.6 um on Metal1, 4 and 5, and the kit's 0.42 um
  (MnFil.c) on Metal2 and 3, which need the most fill. The first pass's
  squares stand 1.5 um apart on Metal1, 4 and 5 (59% of open ground) and
  0.8 um apart on Metal2 and 3 (74%), so that even a window of open ground
  stays under the window maximum of 75% (MnFil.k). The later passes keep
  0.6 um from the boxes already placed, and the kit's 0.42 um (MnFil.b) on
  Metal2 and 3.
- Clock wires: fill keeps 2 um from a clock net's wire on the same layer
  and 1 um from it on the layers above and below, so that no fill lies over
  or under a clock wire. The clock nets switch every cycle and carry most of
  the block's switched capacitance; with the fill only at the spacings
  above, grounded fill raised the clock nets' wire capacitance by 12.7% and
  the power bound to 24.76 mW, over the release 1.2 aim of 24.75 mW. With
  this clearance around clock wires the clock nets' capacitance rises by
  2.7% (run records, release 1.3). The clock wires are read from the routed
  DEF (nets of ``USE CLOCK``).
- TopMetal1: 10 x 5, then 5 x 10 and 5 x 5 um boxes (TM1Fil.a, a1), 3 um
  apart and 3 um from drawn TopMetal1 (TM1Fil.b, c).
- Activ: 3.4 um squares 1.6 um apart (AFil.a, a1, b, the kit's own
  pattern). GatPoly: 4.2 x 1.4 um bars 1.1 um apart (GFil.a, b, c), 1.1 um
  from the Activ fill (GFil.d).

The die is cut into 100 um strips that are filled side by side; a box keeps
half its pass's spacing from its strip's edges, so the fill does not depend
on how many strips run at once. The stage stops if the streamed GDS already
holds fill or draws TopMetal2, if it does not find the eight SRAMs, or if
the DEF has no routed clock net.

How the fill came to this (run records, release 1.3): 1.0 um from drawn
metal and 5 x 2 um boxes 1.2 um apart gave Metal2 13.6% of fill, 29.9% in
all; 0.6 um with the passes above gave Metal2 32.1% and Metal3 34.5%, both
below 35%; the kit's 0.42 um and 0.8 um between squares on Metal2 and 3
gave 35.9% and 38.1%; the passes moved by half a pitch gave 37.4% and
39.4%. Keeping clear of the clock wires took Metal2 back to 35.8%, and the
kit's 0.42 um between fill boxes in the later passes on Metal2 and 3 brought
it to 36.9%. Of Metal2's free ground at least 1 um wide outside the SRAMs
(2.6 mm2) the fill covers about 1.1 mm2: the rest lies in gaps between
wires that no box of the kit's minimum size fits at the kit's spacings.

Timing with the fill counted. The extraction reads the database, which
holds no fill, so it does not count the fill. Its capacitance is bounded by
making the fill grounded metal: ``make fill-timing`` writes a copy of the
final DEF in which every metal fill box of the GDS is a shape of VSS
(``scripts/fill_bound_def.py``), and runs the sign-off's own extraction and
timing (``parasitics``, ``slack``, ``clocks``, ``power``) on it. The
extraction reads those shapes: the wire capacitance at the typical corner
rose from 501.3 to 525.5 pF (+4.8%; per net: median +2.7%, 99th
percentile +27.8%; clock nets +2.8%). A floating conductor adds less
capacitance to a net than the same conductor held at ground (grounding it can only raise the energy that a
net at 1 V stores with the other nets at 0 V), and the timing treats every
coupling capacitance as grounded, so the slack on this copy is a lower
bound of the slack with the real, floating fill. Activ and GatPoly fill lie
only where no cell stands and no wire runs below Metal1, and are left out
of the bound. The figures before and after are in the run records (release
1.3) and the README.

ECO. The ECO works on the database, as before; its GDS is filled afresh by
the same stage from its own stream (about 9 minutes on four workers), and
its fill is bounded the same way (``make eco-fill-timing``). One change:
the fill, timed as grounded metal, raises the SRAM leads by up to 0.05 ns,
since the registers' clock wires gain more than the SRAM feeds, and it took
release 1.2's ECO lead of ``B1.mem`` from 1.086 to 1.122 ns, over the
window. The ECO now feeds again any SRAM whose lead, taken on its
estimates less their known excess, leaves 0.95 to 1.05 ns, with an aim of
1.02 ns, so that the lead stays in the window with the fill. Six SRAMs are
fed again; their leads are 0.987 to 1.062 ns unfilled and 1.017 to 1.088 ns
with the fill's bound (run records, release 1.3). No cell moves, and the
feeds' nets are routed again with the rest of the ECO's.

Density configurations. The release configurations do not run the density
deck, since TopMetal2's minimum (TM2.c, 25%) cannot be met by a block that
draws no TopMetal2; ``signoff/moco_density.toml`` and
``signoff/moco_eco_density.toml`` run it on the filled GDS of each layout
with the main DRC rules and the same locked limits, and TM2.c stays open
there, on the pending list, as the chip's. The floorplan check reads the
final filled GDS of each layout: no shape on any layer inside the keep-out,
none on TopMetal2, and every fill box inside its layer's margin at the
outline.

Unit interfaces
---------------

Every signal below is in the ``clk`` domain unless stated. Frame numbers
inside the block are 2 bits (``frame_id``), enough because no unit is more
than one frame behind the input. Global row indices are frame_id x 256 + row
(10 bits, wrapping), and global binned rows frame_id x 128 + binned row
(9 bits, wrapping).

Input to warp (row-buffer writes and row progress):

.. list-table:: Input to warp
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - wr_valid
     - 1
     - a pixel beat of a real row, one a cycle at most
   * - wr_row
     - 8
     - frame row r
   * - wr_beat
     - 6
     - beat c in the row
   * - wr_data
     - 32
     - the beat
   * - in_frame_id
     - 2
     - frame being received
   * - in_rows_done
     - 9
     - complete real rows of that frame so far
   * - in_closed
     - 1
     - that frame's input is complete
   * - in_last_row
     - 8
     - L of that frame when closed
   * - prev_last_row
     - 8
     - L of the frame before it

The warp returns ``warp_frame_id`` (2 bits) and ``warp_oldest_row`` (8 bits),
the oldest row of that frame that it can still read. A real row counts as done
when its last beat has been handed to the warp. The warp does not start an
output row until the rows it needs are done and out of its write queue.

Input to binning: the same beat stream (``wr_valid``, ``wr_row``, ``wr_beat``,
``wr_data``) plus ``complete_valid`` with ``complete_last_row`` (8 bits), a
request to generate the rest of a short frame. Binning answers
``complete_busy`` while it does so. It also needs ``bin_frame_id`` (2 bits)
with each row.

Binning to correlator: band-buffer writes ``bb_wr_valid``, ``bb_wr_row``
(6 bits, binned row mod 64), ``bb_wr_word`` (4 bits), ``bb_wr_data``
(64 bits), never refused; and a queue of ready bands, head signals
``band_valid``, ``band_frame_id`` (2), ``band_index`` (3), ``band_means``
(7 x 8 bits), ``band_frame_error``, ``band_packet_error``, popped by
``band_pop``. The flags say that a framing or packet error was seen after the
previous band became ready and before this one did.

Input to correlator: template writes ``tp_wr_valid``, ``tp_wr_row`` (7),
``tp_wr_word`` (4), ``tp_wr_data`` (64), and ``template_loaded``, sampled
by the correlator when it starts band 0 of a frame.

Correlator to input: ``corr_next_binned_row`` (9 bits), the global binned row
that starts the oldest band not finished by the correlator (or the next band
to become ready), and so both the band-buffer admission bound and the template
hold-off test (the correlator has finished everything exactly when it equals
(``in_frame_id`` + 1) x 128).

Correlator to peak: ``score_valid``, ``score`` (27 bits, signed), ``score_last``
(shift 168), in shift order, with ``score_patch`` (3), ``score_band`` (3),
``score_frame_id`` (2) and the band's two error flags on the first score.

Peak to shift field: ``patch_valid``, ``patch_dx8``, ``patch_dy8`` (7 bits
each, signed), ``patch_measured``, ``patch_column`` (3), ``patch_band`` (3),
``patch_frame_id`` (2), and the band's error flags.

Shift field to correlator: ``slot_free``. The correlator pulses ``band_start``
when it starts a band, which reserves the slot.

Shift field to warp: the field stream, one entry an output beat in raster
order, ``field_valid``/``field_ready``, ``field_x`` and ``field_y`` (4 x 9 bits
each, pixel i in bits 9i+8 to 9i, signed, 1/16 raw pixel), ``field_row`` (8),
``field_beat`` (6), ``field_frame_id`` (2).

Shift field to record: ``rec_wr_valid`` with ``rec_wr_data`` (24 bits, record
bits 23 to 0) and ``rec_wr_last`` (the band's 14th record). The record unit
adds the drop count.

Warp to output: ``pixel_valid``/``pixel_ready``, ``pixel_data`` (32),
``pixel_sof``, ``pixel_eol``.

Frame settings: ``cfg_smooth_en``, ``cfg_record_en``, ``cfg_max_shift`` (6),
``cfg_score_threshold`` (24), the frame's copy made at the frame's first beat;
the peak and shift-field units load them when they start band 0.
