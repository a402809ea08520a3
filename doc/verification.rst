Tramore-MOCO verification
=========================

The block is checked by a self-checking testbench that plays a case from
``tests/cases`` into ``moco`` and compares every output beat and every record
with those of a reference model. The cases and the expected results are made
by the model's case generator and committed with it.

Cases and the reference model
-----------------------------

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/moco_model.py``) follows the Tramore-MOCO
specification bit for bit at the level of transactions. It reads the input
stream beat by beat, applies the frame, row and packet rules, and for every
frame that gives output it computes the binning, the patch means and all 169
scores of each patch, the best shift and its refinement, the five shift-field
steps, the records, the interpolated field and the warp, all in integer
arithmetic. The scores are computed with NumPy, so a frame with a template
takes about 0.1 s.

The model has no clock, no ``LANES`` and no flow control. Its results
therefore hold for every lane count and every timing, and everything that
depends on time is left to the testbench: stalls and the figures, the
``dropped`` field of the records (the model writes it as zero), and the
records lost around a ``rec_clk`` reset.

Each frame uses the settings and the template that were in force when its
first beat was taken. A frame that is cut off by a ``rst_n`` reset is
represented by what it may have produced before the reset: the records of the
bands whose rows had all arrived, and the output rows that need only those
bands (row y needs band k1 if ty > 0 and band k0 otherwise). Frames taken
completely before a reset keep all their output in that section.

The specification leaves a few points open. The model reads them as follows,
and the cases keep clear of those marked as refused.

.. table:: Readings of the specification in the model

   =========================================  ================================================
   situation                                  reading
   =========================================  ================================================
   the moment a band becomes ready            taken in stream order, at the last beat of raw
                                              row 32k + 63. An error on that beat counts in
                                              the band. The cases keep every error at least
                                              256 beats or idle cycles away from a real band
                                              becoming ready (the generator checks this), so
                                              the binning unit's latency cannot move an error
                                              into another band
   errors after band 6 of a frame             counted in band 0 of the next frame that gives
                                              output, and forgotten at a ``rst_n`` reset
   short frame                                the completion error is seen before the
                                              generated bands, so it lands in the first
                                              generated band. The error of a malformed packet
                                              that ended the frame lands after them
   header with type 0x02 but a wrong length   the packet is a malformed template packet and
   or reserved bits set                       leaves no template loaded, as does a template
                                              packet with a good header and a faulty payload
   ``pix_eol`` high on a header beat          the packet is malformed
   ``pix_pkt`` high without ``pix_sof``       refused
   inside a frame
   a beat without ``pix_sof`` right after a   refused (after a complete frame such beats are
   good packet or an empty frame              dropped and are a framing error)
   end of stimulus inside a frame or packet   refused, since the block would wait for the rest
   ``max_shift`` from 56 to 63                acts as 55, but no case can tell, because a
                                              measured shift never exceeds 48 (a best shift at
                                              the border is not refined)
   =========================================  ================================================

On the workload frames, which move by up to about 4 raw pixels, the final
field is within 0.3 raw pixel of the true displacement at the patch centres
on average and within about 1.1 pixels everywhere. The template is not
mean-removed, so a bright neuron cut by a patch edge pulls the peak of that
patch. The fine texture in the generated scenes keeps this small.

Case files
~~~~~~~~~~

Every case is a folder ``tests/cases/<case>`` with three files that the
testbench reads with ``$readmemh``: ``stim.hex``, ``exp_out.hex`` and
``exp_rec.hex``. Each line is one 40-bit word written as 10 hex digits, with
the opcode in the upper byte and 32 bits of data below it. The first line of
every file is a ``//`` comment saying that the file is generated, by which
generator and command, and that it must not be edited. Every file ends with
an END word (opcode 0xFF).

``stim.hex`` is what the testbench drives:

.. table:: Stimulus words

   ==========  ==================================================================
   opcode      meaning
   ==========  ==================================================================
   0x00-0x07   one input beat. Opcode bits 2 to 0 are ``pix_pkt``, ``pix_eol``
               and ``pix_sof``, and the data is ``pix_data``
   0x10        ``pix_valid`` stays low for data ``clk`` cycles before the next
               beat, on top of any pacing
   0x11        row pacing from here on. The first beat of each later row or
               packet is offered no earlier than data ``clk`` cycles after the
               first beat of the previous one was offered (4023 gives
               100 frames/s). Zero turns pacing off
   0x20        ``rst_n`` reset. Once every earlier beat has been taken, ``rst_n``
               is driven low for data ``clk`` cycles. The next beat is offered
               in the first cycle in which ``pix_ready`` can be high again
   0x21        ``rec_rst_n`` reset. ``rec_rst_n`` is driven low for data
               ``rec_clk`` cycles at this point of the stream, while the input
               goes on
   0x30        ``out_ready`` pattern from here on. Data bits 31 to 16 give the
               mode: 0 always ready, 1 held low for data[15:0] x 1024 ``clk``
               cycles from the next output row boundary and then high, 2 random
               with half the cycles ready, from the run's seed
   0x31        ``rec_ready`` pattern from here on, coded as for 0x30
   0xFF        end of stimulus. The testbench then waits for every expected
               beat and record, under its watchdog
   ==========  ==================================================================

``exp_out.hex`` holds the expected output beats in order, and ``exp_rec.hex``
the expected records in order:

.. table:: Expected words

   ==========  ==================================================================
   opcode      meaning
   ==========  ==================================================================
   0x00-0x03   ``exp_out.hex``: one output beat. Opcode bits 1 and 0 are
               ``out_eol`` and ``out_sof``, and the data is ``out_data``
   0x00, 0x01  ``exp_rec.hex``: one record. Opcode bit 0 is ``rec_last``, and
               the data is the record word with bits 31 to 24 (``dropped``)
               zero
   0x40        section boundary for the n-th ``rst_n`` reset of ``stim.hex``,
               with n (counted from 1) as data
   0xFF        end
   ==========  ==================================================================

The beats observed before a ``rst_n`` reset must equal a prefix of the
section before its marker, which may be empty or complete. After the reset
the comparison starts again at the first beat after the marker. A
``rec_rst_n`` reset starts no section.

Records are checked with bits 31 to 24 masked. The records received must be a
subsequence, in order, of the expected records of their section. Within a
section, and with no reset of either domain between two received records,
the ``dropped`` field of the second must equal the number of expected records
skipped between them, saturating at 255. Around a reset the field must be at
least the number that the rules force, and the testbench reports it. With
``rec_ready`` always high and no reset, no record may be skipped.

The workload run prints three figures, spelled exactly as below, and other
runs may print them too:

.. table:: Figures

   ===============================  ===========================================================
   line                             measures
   ===============================  ===========================================================
   ``FIGURE band_cycles N``         worst band: ``clk`` cycles from the last input beat of raw
                                    row 32k + 63 to the time at which the band's ``rec_last``
                                    record is observed, in ``clk`` cycles
   ``FIGURE in_row_stalls N``       ``clk`` cycles inside an input row, after its first beat is
                                    taken and before its last, with ``pix_valid`` high and
                                    ``pix_ready`` low
   ``FIGURE out_row_stalls N``      ``clk`` cycles inside an output row, after its first beat
                                    and before its last, with ``out_ready`` high and
                                    ``out_valid`` low
   ===============================  ===========================================================

The cases
~~~~~~~~~

The scenes are made to look like a miniscope's field of view: a smooth
background with vignetting, 48 soft neurons, fine texture and a wide haze,
with shot noise. A frame is the scene moved by a smooth displacement of a few
raw pixels and rounded to 8 bits, and the template is the binning of the
unmoved scene, so the true shift of every frame is known. A frame whose
template is loaded costs about 550,000 cycles of registration in the
testbench at 16 lanes (650,000 at 13), so no case has more than one such
frame apart from the two paced ones, and frames whose registration is not the
point run without a template. A faulty template packet unloads the template
where a case needs a cheap frame after one with a template.

.. table:: Cases

   ===============  ================================================================  ======  ========  ======  =======  ====
   case             contents                                                          frames  template  output  records  MB
   ===============  ================================================================  ======  ========  ======  =======  ====
   workload         template, then a frame at 100 frames/s (row pacing 4023) with     1       1         1       98       0.41
                    neurons changing in brightness and nonrigid motion of up to 4
                    raw pixels
   notemplate       two frames back to back at full rate without a template. The      2       0         2       196      0.72
                    output equals the input, and every shift is zero and not
                    measured
   constant         one frame moved by (2, -3) raw pixels with noise above row 128    1       1         1       98       0.41
                    and by one pixel in x without noise below it. A saturated
                    72 x 72 corner makes patch (0, 0) flat, and a
                    ``score_threshold`` of -1 makes it valid at (0, 0)
   slopes           a sheared frame. The vertical shift rises along x up to column    1       1         1       98       0.41
                    128 and falls beyond it, by 1/64, 1/32, 1/16, 3/32 and 1/8 pixel
                    a pixel from band to band, at a different phase in each band.
                    Neighbouring field values reach the limit of 16
   packets          a malformed template header, a template, then malformed headers   2       1         2       98       0.81
                    of other types (unknown type, reserved bits, wrong length),
                    which leave the template loaded. Frame 0
                    has records off, smoothing on and ``max_shift`` 10, which
                    clamps. A configuration sent right after it, while its bands
                    still register, switches records on, smoothing off and
                    ``max_shift`` to 40. Then every kind of faulty payload (early
                    ``pix_eol``, a beat without ``pix_pkt``, a ``pix_sof`` inside
                    the payload, no ``pix_eol`` at the end), each of which leaves no
                    template, so frame 1 runs without one and sends its records.
                    Frame 0 must send no record
   short            a 200-row frame ended by a normal frame, which has a misplaced    4       0         4       392      1.19
                    and a missing ``pix_eol`` and two rows and ten beats beyond row
                    255, a 40-row frame ended by a template packet, a frame without
                    a complete row, a template packet cut short by the ``pix_sof``
                    of a 100-row frame, and that frame ended by a configuration
                    packet
   resets           ``rst_n`` in row 100 of a frame, dropped beats, ``rst_n`` after   3       1         3       140      0.63
                    2,000 beats of a template packet, then configuration
                    (``max_shift`` 8) and template, each first beat offered in the
                    first cycle after the reset, and a frame cut by ``rst_n`` in row
                    80 once its band 0 has registered. Then a frame without a
                    template, with ``rec_rst_n`` alone at its row 150
   backpressure     ``out_ready`` held low for 128 x 1024 cycles from about output    3       1         3       294      0.87
                    row 80 of a frame with a nonzero field, then random. A malformed
                    template packet follows, then a 72-row frame with ``rec_ready``
                    held low for 64 x 1024 cycles so that records drop, ``rst_n``
                    with records queued, and another 72-row frame
   flat             a 200-row frame with a saturated 72 x 72 corner, ended by a       1       1         1       98       0.37
                    configuration packet. Its ``score_threshold`` lies between the
                    ninth and tenth weakest patch, so the flat patch and a few
                    others, most of them in the completed bands, are invalid and
                    filled
   template_timing  template, a frame at 100 frames/s, a new template right after     2       2         2       112      0.53
                    its last row, and a frame of another scene, paced for its first
                    8 rows, then at full rate and cut by ``rst_n`` in row 80 once
                    its band 0 has registered
   edges            smoothing off with ``max_shift`` 63 and shifts of up to 15 raw    2       1         2       98       0.77
                    pixels, beyond the search range and reaching far past the image
                    edges. A configuration sent right after the frame switches
                    records off, and a faulty template packet lets the next frame
                    run without a template
   ===============  ================================================================  ======  ========  ======  =======  ====

Frames are counted in the table when they have at least one complete row.
The files take 7.1 MB in all (2.4 MB compressed). The ``out_ready`` hold in
``backpressure`` is placed in the stimulus just before input row 192, which
the row buffer admits only when the warp has reached about output row 80, so
the hold starts near output row 80 whatever the lane count. Band 3 is then
registering, and the hold of 131,072 cycles outlasts a band's registration
even at 12 lanes (107,520 cycles), so the input waits before row 193 and
band 4 then waits with all three slots in use.

In ``resets`` and ``template_timing`` a frame with a template is cut by a
``rst_n`` reset after an idle time of 120,000 cycles, which is a band at 12
lanes with some margin. Its band 0 records and output rows 0 to 32 are
expected before the reset, so they show that the template (and in
``resets`` the configuration) was taken. Note that the testbench checks the
output of a section that ends in a reset only as a prefix and its records as
a subsequence, so these are checked as far as they arrive. At 16 lanes all of
them arrive.

Every header of type 0x02 unloads the template, also one that is malformed
by its length. ``packets`` sends its malformed template header before the
template is loaded, so it does not show this.

Making and checking the cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases are made by ``python3 model/gen_cases.py`` (all of them, or the
cases named on the command line) with Python 3.11 and NumPy. Every random
draw comes from fixed seeds through NumPy's PCG64 uniform stream, which NumPy
keeps stable across versions, and normal deviates are made from it in the
generator, so the files can be regenerated byte for byte.
``python3 model/gen_cases.py --check`` regenerates every case in memory,
compares it with the committed files and exits with 1 on any difference.

The model's own tests run with ``python3 -m pytest tests/test_model.py``
(pytest is the only package they need beyond NumPy). They check the binning
and the scores against a direct sum, the refinement on hand-computed scores,
the tie rule and the flat patch, the recovery of constant shifts within 1/8
binned pixel on nearly every patch, that a model with the shift's sign
flipped fails that check, the fill, clamp and smoothing rules and the limit
of 16 between neighbours over random bands, the interpolation at the patch
centres, the direction of the warp and an exact output for a zero field, the
stream rules (short frames, rows beyond 255, misplaced ``pix_eol``, malformed
packets, settings per frame and reset sections), and that ``--check`` passes
on the committed cases and fails on an edited file.

Testbench
---------

The top-level testbench (``moco_tb`` in tb/moco_tb.sv) is written from the
specification and the interface specification. It instantiates ``moco`` as
``dut`` with its default parameters, runs ``clk`` at ``+period_ns`` (9.708 ns
by default) and ``rec_clk`` at 20 ns, and plays one case of tests/cases per
run, chosen by ``+test=CASE``. Random ``out_ready`` and ``rec_ready`` patterns
draw from ``+seed=N`` (1 by default). A run passes when every output beat and
record matched, the last expected beat and the last expected record of the
final section arrived, and no protocol check failed. It then prints
``BENCH PASS`` as its last line, and otherwise ``BENCH FAIL`` followed by an
``$error``. When ``rec_ready`` was held low or ``rec_rst_n`` asserted in the
final section, its last records can be dropped for good (a full FIFO drops
the newest record), so the run then ends once every beat has arrived and the
record port has been idle with ``rec_ready`` high for 256 ``rec_clk``
cycles.

Every input is changed at the falling edge of its clock and every output is
sampled there, so that no run depends on the order of events at the rising
edge, in RTL or in a netlist. Nothing is judged until each reset has been
low for three edges of its clock, which gate-level runs from a random start
need.

Runs
~~~~

.. table:: Testbench runs

   ===================  ==================================================  ============  ===========
   run                  what it covers                                      review rows   second
                                                                                          review
   ===================  ==================================================  ============  ===========
   ``workload``         template, then a frame of smooth motion at          DR-4, DR-6
                        100 frames/s. Sustained throughput (no row may
                        wait), the band figure over all seven bands and
                        the stall figures, and the activity for power
   ``notemplate``       two frames without a template. Output equals the    DR-11
                        input exactly and every record is a zero shift
   ``constant``         constant shifts of (2, -3) and (0, 1) raw pixels    DR-11, DR-9
                        against a template, in one frame. A flat patch
                        that is valid picks (0, 0)
   ``slopes``           shears of 1/64 to 1/8 row per pixel, rising and     DR-1
                        falling in every band, at several sub-pixel
                        phases. No output row may stall
   ``packets``          malformed headers and payloads, packets cut short   DR-3          R2-4
                        by ``pix_sof`` or ``pix_pkt`` low, faulty
                        template packets that unload the template, a
                        configuration between frames that turns records
                        off and on, and a clamp at ``max_shift``
   ``short``            a 200-row frame, misplaced and missing              DR-3          R2-1
                        ``pix_eol``, beats after row 255, a short frame
                        ended by a template packet, a frame with no
                        complete row, a frame ended by a configuration
   ``resets``           ``rst_n`` in mid-frame, beats before the first      DR-3, DR-8    R2-2, R2-3
                        ``pix_sof``, ``rst_n`` inside a template packet,
                        configuration and template right after reset
                        (shown in band 0 of their frame),
                        ``rec_rst_n`` alone in mid-frame
   ``backpressure``     ``out_ready`` held low for 131,072 cycles from      DR-2, DR-8    R2-3
                        about output row 80, then random, a malformed
                        template, ``rec_ready`` held low so that records
                        are dropped and counted, ``rst_n`` with records
                        queued
   ``flat``             a saturated corner patch and a score threshold      DR-9
                        that marks a few patches invalid, in a short
                        frame with a template
   ``template_timing``  a template right after a frame at 100 frames/s,     DR-7
                        then the next frame paced and at full rate, up to
                        its band 0. Prints the hold-off figure
   ``edges``            large shifts against ``max_shift`` with smoothing                 R2-4
                        off, then a new configuration for the next frame
   ===================  ==================================================  ============  ===========

The rows DR-5, DR-10 and DR-12 are checked in the flow, not in simulation.

Checks
~~~~~~

.. table:: What every run checks

   ===========================  ===============================================================
   port or item                 check
   ===========================  ===============================================================
   ``out_``                     every beat (data, ``out_sof``, ``out_eol``) against exp_out.hex,
                                in order. Beats seen before a ``rst_n`` reset must be a prefix of
                                the section before its marker
   ``rec_``                     the records (bits 31 to 24 masked) form a subsequence of their
                                section. The dropped field equals the number of expected records
                                skipped since the previous record when no reset lies between
                                them, and is at least the number skipped in the new section after
                                a ``rst_n`` reset. With ``rec_ready`` high and no reset, no record
                                may be skipped
   valid/ready                  ``out_valid`` and ``rec_valid`` hold their beat unchanged until
                                it is taken. A record offered before ``rst_n`` stays offered
   ``pix_ready``                never low inside a row (64 beats counted from ``pix_sof``) or
                                inside a packet, except before the first payload beat of a
                                template. High in the first cycle after ``rst_n`` and two edges
                                of its synchronizer
   resets                       ``pix_ready`` and ``out_valid`` low while ``rst_n`` is low and for
                                two ``clk`` edges after its release, ``rec_valid`` likewise for
                                ``rec_rst_n``
   unknowns                     no X on ``pix_ready``, ``out_valid`` or ``rec_valid`` once reset
                                has acted, nor on data and markers while valid is high
   throughput                   at 100 frames/s with evenly spaced rows no row waits, as long as
                                the section has seen no short frame, dropped beat or
                                ``out_ready`` pattern. A template payload sent right after a
                                frame at that rate waits at most 128,000 cycles
   watchdog                     a run fails when it is not done within a bound computed from its
                                stimulus: the beats, gaps, pacing and holds, 140,000 cycles for
                                each band of a frame with a template and 3,000 for one without
   ===========================  ===============================================================

Every run prints ``FIGURE in_row_stalls``, ``FIGURE out_row_stalls`` and, once
a band's last record has been timed, ``FIGURE band_cycles`` (the worst band,
from the last beat of raw row 32k + 63 to its ``rec_last`` record). The
``template_timing`` run also prints ``FIGURE template_holdoff_cycles``, the
longest time that ``pix_ready`` was low before a template payload. Other runs
give that time only in their summary line, since the sign-off takes a figure
from the workload or else from the first run that prints it. The summary line
before the verdict gives the cycles, beats, records, resets, hold-off and
errors of the run.

A few points of the case format are settled by the testbench as follows. An
idle word adds its cycles after any pacing wait. The ``rec_ready`` hold of
mode 1 starts, like that of ``out_ready``, at the next output row boundary
and lasts N x 1024 ``clk`` cycles. A record that does not match in its section is
matched in the next one once that section's ``rst_n`` has been asserted. The
case files may hold up to 524,288 words for stim.hex and exp_out.hex and
16,384 for exp_rec.hex.

Results
~~~~~~~

The runs below were made with the RTL at commit 8681a85 (all units in, 16
lanes), built as the sign-off does it (``verilator --binary --timing -j 4``,
with the PDK's cell and SRAM models). Every run passes. The times are wall
clock on a shared 15-core machine and vary with its load.

.. table:: Testbench runs in Verilator

   ===================  ============  ========  ========================================
   run                  clk cycles    seconds   figures
   ===================  ============  ========  ========================================
   ``workload``         1,115,011     12.0      band_cycles 78,938, no stalls
   ``notemplate``       40,576        0.7
   ``constant``         566,475       4.9
   ``slopes``           566,473       7.1       out_row_stalls 0
   ``packets``          588,632       7.8
   ``short``            79,482        1.0
   ``resets``           161,826       1.4
   ``backpressure``     682,828       7.9       template hold-off 155,541
   ``flat``             566,475       8.0
   ``template_timing``  1,267,943     17.2      template hold-off 74,928
   ``edges``            584,379       4.8
   total                6,220,100     73
   ===================  ============  ========  ========================================

The earlier cases, with two frames with a template in most runs, took
13,498,403 cycles and 262 s at commit 27ffc49, against the 40 s that the
sign-off allows for all runs together. The design then simulated at about
50,000 cycles a second. With a pass-through stand-in in place of the design
the testbench alone costs about 2 us a cycle, so most of the time is the
design's, and a profile put about 40% of it in the simulator's trigger
evaluation for the design's gated clocks. The current cases take 6,220,100
cycles at 16 lanes. At 13 lanes each of the six full frames with a template
outside the paced runs registers about 100,000 cycles longer, which gives
about 6.85 million. The runs are still above the budget at this speed.

Under the four-state simulator (``poppy sim``), ``notemplate`` passes in
6.3 s and ``resets`` in 55 s, six to nine times slower than Verilator. The
SRAM models' hold checks report violations at every access in these
zero-delay runs (1,528 warnings in ``resets``), which do not change any
result.

A run must be able to fail. ``notemplate`` was run against a copy of its
expected files in which one output beat (beat 20,000) and one record (word
49) had a bit flipped. It reported the record as not expected, the next
record as skipping one expected record with ``rec_ready`` high and a
``dropped`` field of 0, and the output beat with the expected and the seen
data, and ended with ``BENCH FAIL``.
