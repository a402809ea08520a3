Tramore-MOCO interface
======================

This is what a user of the block sees at its ports. The function behind it is
in the Tramore-MOCO specification, whose formats and rules are not repeated
here.

Ports
-----

Every data port is registered at the block's edge, and no output depends
combinationally on an input. All streams use valid/ready: a beat is
transferred on a rising clock edge at which both are high, and a source that
raises valid holds the beat unchanged until it is taken.

.. table:: Ports

   ==============  =====  ====  =========  ==============================================
   port            width  dir   clock      meaning
   ==============  =====  ====  =========  ==============================================
   clk             1      in               pixel clock, 103 MHz
   rst_n           1      in    async      pixel-domain reset, active low
   rec_clk         1      in               record clock, 50 MHz, asynchronous to clk
   rec_rst_n       1      in    async      record-domain reset, active low
   pix_valid       1      in    clk        input beat valid
   pix_ready       1      out   clk        input beat taken when both are high
   pix_data        32     in    clk        four pixels, [7:0] leftmost, or a packet word
   pix_sof         1      in    clk        first beat of a frame or of a packet
   pix_eol         1      in    clk        last beat of a row or of a packet
   pix_pkt         1      in    clk        every beat of a packet
   out_valid       1      out   clk        output beat valid
   out_ready       1      in    clk        output beat taken when both are high
   out_data        32     out   clk        four corrected pixels, [7:0] leftmost
   out_sof         1      out   clk        first beat of a frame
   out_eol         1      out   clk        last beat of a row
   rec_valid       1      out   rec_clk    record valid
   rec_ready       1      in    rec_clk    record taken when both are high
   rec_data        32     out   rec_clk    shift record
   rec_last        1      out   rec_clk    last record of a band
   scan_en         1      in    both       scan shift enable
   test_mode       1      in    static     test mode, bypasses the reset synchronizers
   scan_in         8      in    both       scan chain inputs, chain 7 on rec_clk
   scan_out        8      out   both       scan chain outputs
   ==============  =====  ====  =========  ==============================================

In functional mode ``scan_en`` and ``test_mode`` must be low. ``scan_in`` is
then ignored, and ``scan_out`` shows the last flop of each chain and carries
no data that a neighbour may use. In scan shift, chains 0 to 6 shift on
``clk`` and chain 7 on ``rec_clk``, each by one flop a cycle, with both
resets held high. A chain's length is in the stitch's list of the layout
(1,510 or 1,511 flops on ``clk`` and 68 on ``rec_clk``).

Input stream
------------

A frame is 256 rows of 64 beats, with ``pix_sof`` on its first beat and
``pix_eol`` on the last beat of every row. A packet is a header beat with
``pix_sof`` and ``pix_pkt`` high, followed by its payload with ``pix_pkt``
high and ``pix_eol`` on the last beat. Packets come only between frames.

.. table:: Packet header

   =======  ======================================
   bits     field
   =======  ======================================
   31:24    type: 0x01 CONFIG, 0x02 TEMPLATE
   23:16    reserved, zero
   15:0     payload length in beats (1 or 4096)
   =======  ======================================

The CONFIG payload is one configuration word. The TEMPLATE payload is the
128x128 template in raster order, four pixels a beat, byte 0 leftmost.

Configuration
-------------

The block has no register bus. Its settings arrive as CONFIG packets and take
effect from the next frame.

.. table:: Configuration word

   ======  ===============  =======  ================================================
   bits    field            reset    meaning
   ======  ===============  =======  ================================================
   0       smooth_en        1        smooth each band's shifts along the band
   1       record_en        1        send shift records
   7:2     max_shift        48       clamp, 1/8 binned pixel (1/4 raw); 56..63 act as 55
   31:8    score_threshold  0        patch is valid only if its best score is above it
   ======  ===============  =======  ================================================

Status
------

The block's status goes out with the shift records.

.. table:: Record word

   ======  ==============  ===============================================================
   bits    field           meaning
   ======  ==============  ===============================================================
   31:24   dropped         records dropped since the last one delivered, saturating at 255
   23:17   frame           frame number, from 0 after ``rst_n``, wrapping at 128
   16      frame_error     a framing error since the previous band became ready
   15      packet_error    a malformed packet since the previous band became ready
   14      measured        the patch was valid (its value was not filled from neighbours)
   13:11   band            band k, 0 to 6
   10:8    column          patch column j, 0 to 6
   7       axis            0 for dx, 1 for dy
   6:0     shift           final field value V, signed, 1/8 binned pixel
   ======  ==============  ===============================================================

Each band gives 14 records in the order dx, dy of column 0, then of column 1,
up to column 6, with ``rec_last`` on the 14th. A frame gives 98 records. A
framing error is a short frame, a frame without a complete row, rows beyond
256, or a misplaced ``pix_eol``.

An error counts for the first band that becomes ready after the beat that
shows it. Band k becomes ready with the last beat of row 32k + 63 (an error on
that beat counts for band k), or during a short frame's completion. A short
frame's own framing error therefore goes to the first band that its completion
makes ready.

Flow control and timing
-----------------------

Once the first beat of a row has been taken, the block takes the rest of the
row at one beat a cycle, and a packet likewise from its first payload beat.
The one exception is a frame that ends inside a row, where the hold of its
completion comes after the beat with ``pix_sof`` that ended it (see the
table). Apart from that, ``pix_ready`` can be low only between rows and
packets and between a TEMPLATE header and its payload, for these reasons:

.. table:: Input hold-off

   =================================  =====================================================
   cause                              how long
   =================================  =====================================================
   ``rst_n`` and its synchronizer     until two ``clk`` edges after release
   end of a row                       the cycle after its last beat
   row buffer full                    until the warp passes the row's old occupant
   band buffer full                   until the correlator finishes a band
   beat outside a row                 while row 0 of the next frame cannot be admitted,
                                      the cycle after the beat is taken, or the first
                                      cycle in which it is offered after an idle cycle
   malformed packet header            the cycle after it
   TEMPLATE payload                   until the correlator has finished every band
                                      received before the packet
   short-frame completion             until the missing binned rows are generated. When
                                      the frame ends inside a row, the hold comes after
                                      the beat with ``pix_sof`` that ended it, inside the
                                      next row or packet
   =================================  =====================================================

``pix_ready`` is a register, set a cycle ahead, before the block has seen the
next beat. It is low for the cycle after the last beat of a row, so that a
``pix_sof`` that follows waits at the port if the frame must first be
completed. Outside a row, while row 0 of the next frame cannot be admitted,
it is low for one cycle around each beat, so that the first beat of a frame
waits at the port. No data are lost, and every row is still taken at one beat
a cycle. After reset, for example, two frames sent back to back with no
template and ``out_ready`` high have their rows start 65 cycles apart. When
row 255 of a frame is taken while the output is held at row 143, row 0 of the
next frame cannot be admitted, and the dropped beats that follow are taken
one every two cycles.

At 100 frames/s with evenly spaced rows neither buffer ever fills, and the
hold at the end of a row falls in the gap before the next row. A TEMPLATE
packet sent right after row 255 waits until band 6 of that frame has
registered, up to 128,000 cycles (at 12 lanes 107,520 plus overhead), and
then takes 4,097 cycles. A host that sends it in the idle time before a frame
must therefore leave 132,100 cycles between the last row and the next frame,
or the first rows of that frame (up to about 33 rows at 100 frames/s) wait at
the source. CONFIG packets and dropped beats wait for no other cause.

``out_ready`` may be low at any time. The output then stops, and in turn the
correlator and the input, between rows, without loss. ``rec_ready`` may be low
at any time without effect on the pixel path. Records then wait in the
16-entry FIFO and the port's register, and once both are full (17 records)
every further record is dropped and counted.

Where requests meet
-------------------

.. table:: Outcomes where requests meet on one resource

   ===================================  ===================================================
   requests                             outcome
   ===================================  ===================================================
   row-buffer fetch and input write     the fetch goes first, the write waits in a
   on one bank                          four-entry queue. With the queue full, the oldest
                                        write goes first and the output stalls one cycle
   two fetches on one bank              the one needed soonest goes first, then by row
   band-buffer write and correlator     the write goes first, the read one cycle later.
   read on one macro                    Scores do not change
   TEMPLATE packet and correlator       the packet's payload waits (see above). Frames
                                        received before it use the old template, frames
                                        after it the new one
   CONFIG packet and frames in flight   frames received before it keep their settings,
                                        even where their bands register after the packet
   record and full FIFO                 the new record is dropped and counted
   ``rst_n`` with records in the FIFO   entries moved onto the port within five ``rec_clk``
                                        edges of the assertion are delivered in order. The
                                        other unread entries, and records written in the
                                        three ``clk`` edges after the assertion, are skipped
                                        and counted in the next record delivered. A record
                                        already offered stays valid until taken
   ``rec_rst_n`` with records queued    the FIFO is emptied without count, with any record
                                        written in the three ``clk`` edges after the
                                        assertion and the drops that it carries. Records
                                        that arrive later during the reset are dropped and
                                        counted
   ===================================  ===================================================

Resets
------

.. table:: Resets

   ============  ==========================================  ===================================
   reset         clears                                       keeps running
   ============  ==========================================  ===================================
   rst_n         input, binning, correlator, peak, shift      record port and FIFO read side,
                 field, warp, output, settings, template,     which flush and count
                 frame number, FIFO write requests
   rec_rst_n     record port, both FIFO pointers              the pixel path
   ============  ==========================================  ===================================

During ``rst_n``, and for two ``clk`` edges after its release, ``pix_ready`` and
``out_valid`` are low. The first beat may be offered in the first cycle after
that. Every beat is then taken and dropped up to the next beat with
``pix_sof``. During ``rec_rst_n`` and two ``rec_clk`` edges after its release,
``rec_valid`` is low. A record can be taken in the first cycle after that.
Neither reset accepts a transfer while the logic behind the port is in reset.
