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
               goes on. With data bit 31 set it is a test-mode reset instead
               (see below), and data bits 23 to 0 give its hold in ``clk``
               cycles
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

A test-mode reset checks that ``test_mode`` bypasses the ``rec_clk`` side's
reset synchronizer. The testbench raises ``test_mode``, parks ``rec_clk``
low, pulls ``rec_rst_n`` low for two ``clk`` cycles (``rec_valid`` must be
low meanwhile) and then gives ``rec_clk`` a single rising edge. With the
synchronizer bypassed that edge starts the record side, so the records that
arrive while ``rec_clk`` then stays parked for the hold wait in the FIFO.
With a synchronized release the record side would still be in reset and
would drop them. After the hold ``rec_clk`` runs again, and ``test_mode``
falls four ``rec_clk`` cycles later, once the synchronizer's own stages are
high. The reset starts once every earlier beat and idle word has been played,
and the stimulus goes on during the hold. The case places it where the FIFO
is empty, so the records are checked as if there had been no reset at all.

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
template is loaded costs about 650,000 cycles of registration at 13 lanes,
whatever else it does, so the features that need one are gathered into few
frames. No case has more than one full frame with a template, besides frames
cut by ``rst_n`` after band 0. Frames whose registration is not the point run
without a template, and a faulty template packet unloads the template where a
case needs a cheap frame after one with a template.

.. table:: Cases

   ===============  ================================================================  ======  ========  ======  =======  ====
   case             contents                                                          frames  template  output  records  MB
   ===============  ================================================================  ======  ========  ======  =======  ====
   workload         template, then a frame at 100 frames/s (row pacing 4023) with     1       1         1       98       0.41
                    neurons changing in brightness and nonrigid motion of up to 4
                    raw pixels
   notemplate       two frames at full rate without a template. The output equals     2       0         2       196      0.72
                    the input, and every shift is zero and not measured. Between
                    the frames a test-mode ``rec_rst_n`` stops ``rec_clk`` after
                    one edge until a pause after row 79 of frame 1, so that band
                    0 of frame 1 must wait in the FIFO
   packets          a malformed template header, a template, then malformed headers   3       1         3       196      1.05
                    of other types (unknown type, reserved bits, wrong length),
                    which leave the template loaded. Frame 0 moves by up to 15 raw
                    pixels, beyond the search range and past the image edges,
                    with smoothing off and ``max_shift`` 40, which clamps. A
                    configuration sent right after it, while its bands still
                    register, would smooth, clamp at 6 and invalidate every
                    patch. Then every kind of faulty payload (early ``pix_eol``, a
                    beat without ``pix_pkt``, a ``pix_sof`` inside the payload, no
                    ``pix_eol`` at the end), each of which leaves no template, so
                    frame 1 runs without one, with the packet errors in its band
                    0 records. A 72-row frame 2 has records off
   short            a 200-row frame ended by a normal frame, which has a misplaced    4       0         4       392      1.19
                    and a missing ``pix_eol`` and two rows and ten beats beyond row
                    255, a 40-row frame ended by a template packet, an idle gap
                    while the next frame start is held, a frame without a complete
                    row, a template packet cut short by the ``pix_sof`` of a
                    100-row frame, and that frame ended by a configuration packet
   resets           ``rst_n`` in row 100 of a frame, dropped beats, ``rst_n`` after   3       1         3       140      0.63
                    2,000 beats of a template packet, then configuration
                    (``max_shift`` 8) and a synthetic template, each first beat
                    offered in the first cycle after the reset, and a synthetic
                    frame cut by ``rst_n`` in row 80 once its band 0 has
                    registered. Then a frame without a template, with
                    ``rec_rst_n`` alone at its row 150
   backpressure     a 240-row frame with a template, ended inside row 240. A          3       1         3       294      0.86
                    saturated 72 x 72 corner and a ``score_threshold`` between
                    the ninth and tenth weakest patch leave the flat patch and a
                    few others invalid, to be filled. ``out_ready`` is held low
                    for 128 x 1024 cycles from about output row 80 and is random
                    after it. A malformed template packet ends the frame, then a
                    72-row frame with ``rec_ready`` held low for 64 x 1024 cycles
                    so that records drop, ``rst_n`` with records queued, and
                    another 72-row frame
   template_timing  template, then a sheared frame whose rows 0 to 223 come at full    2       2         2       112      0.53
                    rate and whose band 6 rows come at 100 frames/s after a pause.
                    Its vertical shift rises along x up to column 128 and falls
                    beyond it, by 1/64, 1/32, 1/16, 3/32 and 1/8 pixel a pixel
                    from band to band, at a different phase in each band, and
                    neighbouring field values reach the limit of 16. A saturated
                    72 x 72 corner makes patch (0, 0) flat, and a
                    ``score_threshold`` of -1 makes it valid at (0, 0). A new
                    template follows its last row, with an idle gap after the
                    header, and then a frame of another scene, paced for its
                    first 8 rows, then at full rate and cut by ``rst_n`` in row
                    80 once its band 0 has registered
   ===============  ================================================================  ======  ========  ======  =======  ====

Frames are counted in the table when they have at least one complete row.
The files take 5.4 MB in all (1.7 MB compressed). The ``out_ready`` hold in
``backpressure`` is placed in the stimulus just before input row 192, which
the row buffer admits only when the warp has reached about output row 80, so
the hold starts near output row 80 whatever the lane count. Band 3 is then
registering, and the hold of 131,072 cycles outlasts a band's registration
even at 12 lanes (107,520 cycles), so the input waits before row 193 and
band 4 then waits with all three slots in use. The frame ends inside a row,
so the binning unit's completion first turns its pair-sum line back to the
last complete row, and with a template the generated rows show in the scores
of bands 5 and 6.

In ``template_timing`` the first frame's rows 0 to 223 run at full rate, and
an idle time of 100,000 cycles lets bands 0 to 5 finish before the 32 rows of
band 6 are paced at 4023 cycles. When the template follows row 255, the
correlator is busy with band 6 alone, as at 100 frames/s, at about half the
cycles of a fully paced frame. The 16 idle cycles between the template's
header and its payload must not let the payload in early.

In ``resets`` and ``template_timing`` a frame with a template is cut by a
``rst_n`` reset after an idle time of 100,000 cycles, which is a band at 13
lanes with some margin. Its band 0 records and output rows 0 to 32 are
expected before the reset, so they show that the template (and in
``resets`` the configuration) was taken. Note that the testbench checks the
output of a section that ends in a reset only as a prefix and its records as
a subsequence, so these are checked as far as they arrive. At 13 lanes all of
them arrive.

The synthetic frame and template in ``resets`` are each a row profile plus a
column profile, so every score is a row term plus a column term, and the
band's refinement can be set exactly. The template has one row one level
brighter than the rest, which reads the frame's binned row sums back along
dy, and the frame's rows 12 and 13 are 5 and 1 brighter once every 32
columns. This gives a = 1 and D = 9, so 8a falls one count short of D and
the y fraction of 4/9 must round to 0. Bright columns two columns apart give
dx = 2 binned pixels, which ``max_shift`` 8 clamps.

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
                        input exactly and every record is a zero shift.
                        A test-mode ``rec_rst_n`` between them must lose
                        no record
   ``packets``          malformed headers and payloads, packets cut short   DR-3          R2-4
                        by ``pix_sof`` or ``pix_pkt`` low, faulty
                        template packets that unload the template, large
                        shifts against ``max_shift`` with smoothing off,
                        a configuration between frames that would change
                        every value of the frame before, and records off
   ``short``            a 200-row frame, misplaced and missing              DR-3          R2-1
                        ``pix_eol``, beats after row 255, a short frame
                        ended by a template packet, a held frame start
                        after an idle gap, a frame with no complete row,
                        a frame ended by a configuration
   ``resets``           ``rst_n`` in mid-frame, beats before the first      DR-3, DR-8    R2-2, R2-3
                        ``pix_sof``, ``rst_n`` inside a template packet,
                        configuration and template right after reset
                        (shown in band 0 of their frame, with a fraction
                        one count short of 1/2), ``rec_rst_n`` alone in
                        mid-frame
   ``backpressure``     ``out_ready`` held low for 131,072 cycles from      DR-2, DR-8,   R2-3
                        about output row 80, then random, in a short        DR-9
                        frame with a template, a flat patch and a score
                        threshold that marks a few patches invalid. A
                        malformed template, ``rec_ready`` held low so
                        that records are dropped and counted, ``rst_n``
                        with records queued
   ``template_timing``  shears of 1/64 to 1/8 row per pixel, rising and     DR-1, DR-7,
                        falling in every band, at several sub-pixel         DR-9
                        phases, in a frame whose band 6 rows come at
                        100 frames/s. No output row may stall, and a flat
                        patch that is valid picks (0, 0). A template right
                        after that frame, then the next frame paced and
                        at full rate, up to its band 0. Prints the
                        hold-off figure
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
                                ``rec_rst_n``. After a test-mode ``rec_rst_n`` no record may be
                                skipped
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

The runs below were made with the RTL at commit fdb6db9 (13 lanes) by the
sign-off's bench check, which builds the testbench with Verilator
(``--binary --timing``, four build jobs, the PDK's cell and SRAM models) and
adds up the CPU time of the runs. Every run passes. The times were taken on
a shared 15-core machine and grow with its load, by about a fifth at a load
of 15 in these runs.

.. table:: Testbench runs in Verilator

   ===================  ============  ========  ===============================================
   run                  clk cycles    seconds   figures
   ===================  ============  ========  ===============================================
   ``workload``         1,129,345     5.4       band_cycles 93,272, no stalls
   ``notemplate``       52,574        0.3
   ``packets``          705,484       3.4
   ``short``            79,482        0.4
   ``resets``           141,826       0.7
   ``backpressure``     768,835       3.7
   ``template_timing``  843,099       4.0       out_row_stalls 0, template hold-off 89,246
   total                3,720,645     17.9
   ===================  ============  ========  ===============================================

The design simulates at about 210,000 cycles a second. With a stand-in
module in place of the design the testbench ran 157,000 cycles in 0.1 s, and
reading the case files takes a few hundredths of a second a run, so the time
is almost all in the design's cycles. Of those, a frame with a template costs
about 650,000 cycles of registration at 13 lanes, whatever else it checks.
The eleven runs before this set took 6.8 million cycles and 30 s of CPU time
on the same machine, with six full frames with a template at full rate and
two paced ones. The former runs ``constant`` and ``slopes`` are now the
first frame of ``template_timing``, ``flat`` is the frame of
``backpressure`` and ``edges`` is frame 0 of ``packets``, and the first frame
of ``template_timing`` no longer repeats the workload's fully paced frame.
The waits for a band of a frame cut by ``rst_n`` were also shortened from
a band at 12 lanes to one at 13.

Under the four-state simulator every run passes too, with the same models,
in 8.6 s for all seven.

A run must be able to fail. ``notemplate`` was run against a copy of its
expected files in which one output beat (beat 20,000) and one record (word
49) had a bit flipped. It reported the record as not expected, the next
record as skipping one expected record with ``rec_ready`` high and a
``dropped`` field of 0, and the output beat with the expected and the seen
data, and ended with ``BENCH FAIL``. With a local copy of the reset
synchronizer whose bypass was removed, the test-mode reset of
``notemplate`` failed with 14 expected records skipped.

Mutants
~~~~~~~

The sign-off's mutant check catches 27 of the 30 mutants drawn over all
modules (at least 26 needed), one of them, ``slot_write[0]`` of the slots
stuck at 1, by a hang of the bench, and 16 of the 20 drawn in control logic
(at least 14), in release 1.4's sign-off. The check set aside the lost reset
of ``complete_busy`` in the binning unit and drew another in its place. Three survivors of the earlier runs are caught by
stimuli made for them: the rounding pattern in ``resets`` catches a mutant
of the peak unit's remainder test, the frame of ``backpressure`` that ends
inside a row catches an inverted bit of the binning unit's pair-sum line on
its way round, and the idle gap in ``short`` catches a mutant that raises
``pix_ready`` while a frame start is held. The others cannot change an
output, for these reasons:

.. table:: Surviving mutants

   =============================================  ==========================================================
   mutant                                         why no run can show it
   =============================================  ==========================================================
   moco_warp_schedule.sv:128, bit 2 of the base   it only changes which row a younger look-ahead beat
   row of the second look-ahead beat              prefetches. The window tag comes from the fetched row, so
                                                  the beat finds its row missing and fetches it again when
                                                  it is oldest, and no data can change. A stall would need
                                                  the banks to run out of cycles, which the row-buffer
                                                  schedule model never saw at the gradient limit, and in
                                                  ``template_timing`` the mutant did not change the number
                                                  of row-buffer reads
   moco_field_band.sv:86, ``band_packet_error``   the register is loaded with a band's last patch, a cycle
   without reset                                  before the band's records start, and is read only by them
   moco_warp_queue.sv:149, data of the fourth     the write queue never holds more than two words. The
   write-queue slot                               field's gradient limit is enforced inside the block, and
                                                  the schedule model stays at two words for every field it
                                                  swept up to that limit, as does every run here
   moco_input.sv:348, band-buffer rule without    the row-buffer rule is the tighter one. Any row it admits
   its ``!= 0`` term                              leaves at least one binned row of band-buffer margin, since
                                                  the warp's oldest row never passes the correlator's next
                                                  band. The least margin in all runs is 1
   moco_input.sv:376, ``in_rows_done[7]``         both make the count read higher than the rows done (by 128
   inverted, and moco_input.sv:217, bit 0 of      or 256, or as 2n - 1), which can only relax the warp's
   ``rows_done_n`` stuck at 1                     rows-done test. That test never binds anyway: a row's band
                                                  is final only 31 rows later, and the least margin over all
                                                  runs is 48 rows against the 15 needed
   moco_correlator.sv:385, ``run_start`` as the   a band starts only when the correlator is not busy, and the
   condition in ``compute_batch``                 compute stage stops before a band finishes, so ``go`` is
                                                  low whenever ``run_start`` is high and the register holds
                                                  either way
   moco_binning.sv:72, ``complete_busy``          it is read only while the input completes a short frame,
   without reset                                  which starts with ``complete_valid``, and the generator
                                                  sets it in that same cycle
   =============================================  ==========================================================

The margins quoted were measured with probes bound into the design for this
purpose only, outside the testbench.

Reset during a record write
---------------------------

Either reset may be asserted alone and at any moment (Tramore-MOCO
specification, section Resets and clocks), and so also just before the
``clk`` edge at which the record FIFO takes a record. The FIFO's ``clk``-side
registers that the reset leaves alone must then not load from logic that the
reset changes at once. These are the write pointers, which only ``rec_rst_n``
clears, the words and the drop count. Such a register samples an input that
is still moving, so some of its bits take the new value and some the old. A
zero-delay simulation cannot show this, because every register there sees
the reset at the same instant. This test therefore runs the record path on
cell models that turn such a load into an unknown.

A short ``rst_n`` pulse is a case of its own. The band unit takes ``rst_n``
through the retiming stages, and when their first stage samples the falling
``rst_n_sync`` late, the band unit runs on until the third ``clk`` edge after
the assertion, after the synchronizer has already released. The shift-field
slots and stream can then leave reset an edge before the band unit is reset
and take a value of the band that the reset cut off. Unless the band unit's
reset clears them again, every later band is one slot off. Only the
corrected pixels show this, so the test also compares the output with the
model's.

Set-up
~~~~~~

The record unit (``moco_record``) and the shift-field band unit
(``moco_field_band``) are synthesized each on its own by the project's
synthesis script, with the top set to the unit, and run as netlists. The rest
of the block runs as RTL. The flops and the clock gate of both netlists run on
our own models in ``tb/moco_rdc_cells.sv``, which carry the kit's cell and pin
names and are read as sources, so they take precedence over the kit's models.
The combinational cells come from the kit's models, read as a library. A flop
type or clock gate in a netlist without a model stops the test.

The testbench (``moco_rdc_tb`` in ``tb/moco_rdc_tb.sv``) notes the time at
which it asserts the reset, and the models act on what changes in that time
step. In a zero-delay run every change that the assertion causes lies in that
step, and nothing else changes before the next clock edge. A ``rec_clk`` edge
in the same step would hide the rule, so it fails the run.

.. table:: Cell models at the first active clock edge after the assertion

   ===========================================  ==============================================
   input                                        result
   ===========================================  ==============================================
   D of a flop changed at the assertion         x, unless the flop's own reset holds it
   the same, in a synchronizer's first stage    0 or 1 at random, drawn from the run's seed
   (name holds ``stage1``, ``sync1``,
   ``first_stage`` or ``meta``)
   GATE of the clock gate changed at the        an x pulse on GCLK while CLK is high
   assertion
   clock input of a flop goes through x         x, unless D equals Q
   ===========================================  ==============================================

Only a net change counts, so that a glitch inside the step in the zero-delay
netlist is not taken for a moving input. Every injection prints a line that
starts with ``rdc:`` and names the instance.

The retiming of the band unit's reset (``u_record_reset_sync``, a
``moco_reset_retime``) runs as RTL, where its first stage always takes the
new value at once. In the pulse run the testbench makes it resolve late
instead. A module bound into ``moco_reset_retime`` (``moco_rdc_late_stage``)
forces ``stage1`` of that one instance to its old value, 1, from the
assertion to the next falling ``clk`` edge, so that it takes 0 only at the
second edge. This is what a first stage may do when its input falls 0.1 ns
before the edge, through the clear-to-Q of the synchronizer and its bypass
multiplexer or through metastability. The band unit then sees the reset
just after the third edge, which the slots and stream, on ``rst_n_sync``
alone, would take as their first edge out of reset.

Stimulus and runs
~~~~~~~~~~~~~~~~~

``model/rdc_case.py`` writes the stimulus, the expected output beats and the
expected records from the reference model into ``build/rdc/case``. Before the
reset there is a CONFIG packet with ``record_en`` set, a TEMPLATE packet and
one frame at full rate. After a ``rst_n`` there is a new template and a new
frame of the same scene, moved otherwise. At power-up both resets are held low
together for 16 ``clk`` cycles. The testbench counts the records offered on
``rec_wr_valid`` between ``u_field`` and ``u_record`` and asserts the reset
0.1 ns before the ``clk`` edge of offer n, which moves the write pointer from
n - 1 to n. ``rst_n`` is held for 8 ``clk`` cycles and ``rec_rst_n`` for 4
``rec_clk`` cycles, and ``rec_ready`` and ``out_ready`` stay high. The pulse
of ``rst_n_pulse`` lasts 0.05 ns and ends 0.05 ns before the edge, and the
testbench treats the 8 ``clk`` cycles after its assertion as the reset.

The pulse falls before offer 26, at step 18 of band 1 of the first frame.
With the late first stage the band unit gives offers 27 and 28 at the next
two edges, and offer 28 carries ``value_last``, band 1's last value, at the
first edge at which ``rst_n_sync`` no longer holds the slots in reset. The
timing is narrow. A pulse before offer 27 or 28 shows nothing, because the
value then comes while ``rst_n_sync`` still holds the slots, and nor does
one before offer 25, because the band unit has been reset before it gets to
the value.

.. table:: Runs

   ====================  ===========  =======  ================  ==============================================
   run                   reset        offer    write pointer     notes
   ====================  ===========  =======  ================  ==============================================
   ``rst_n:8``           rst_n        8        7 to 8            band 0 of the first frame
   ``rst_n:24``          rst_n        24       23 to 24          word 7 already holds record 8
   ``rst_n_pulse:26``    rst_n pulse  26       25 to 26          band 0 is in slot 0, band 1 ends at offer 28
   ``rec_rst_n:8``       rec_rst_n    8        7 to 8            word 0 holds record 1
   ``rec_rst_n:16``      rec_rst_n    16       15 to 16          every bit of the pointer moves
   ====================  ===========  =======  ================  ==============================================

Every run is made with seeds 1 and 2. Seed 2 makes the first stages on the
``clk`` side's path from ``rec_rst_n`` keep the old value, which is the latest
that the ``clk`` side can see that reset. A band of records takes about 93,000
cycles, so the check stops two whole bands after the reset. After a ``rst_n``
it also waits for output rows 0 to 64 of the new frame (4,160 beats), which
the warp takes from the field of bands 0 and 1 alone. The rest of the frames
is not checked.

.. table:: Checks

   =========================  ================================================================
   item                       check
   =========================  ================================================================
   FIFO registers             no ``write_pointer``, ``write_gray``, ``dropped`` or
                              ``fifo_word`` register of ``u_record`` (synchronizer stages
                              aside) turns from known to x from the assertion on. Each of the
                              four groups must be found in the netlist
   offers                     every record offered equals the model's, in order, and
                              ``rec_wr_valid`` is never x
   records before the reset   each is the next expected record and reports 0 dropped
   after ``rst_n``            the record on the port at the assertion comes first, and records
                              from before the reset may follow in order up to ``rec_clk`` edge
                              6 after the assertion. Then come the 28 records of bands 0 and 1
                              of the new frame, in order, equal to the model's and free of x.
                              The first reports the records offered before the release (for
                              the pulse, in the 8 cycles after the assertion) less those of
                              them delivered (and less any drops already reported), up to 255
   after ``rec_rst_n``        the first record was offered at or after the assertion. It
                              reports at least the offers from the fourth ``clk`` edge after
                              the assertion up to it and at most those from the first edge.
                              The records then follow in order, equal to the model's, with 0
                              dropped, to the end of the second whole band
   output                     ``out_valid`` is never x, and every beat (``out_valid`` high,
                              ``out_ready`` held high) equals the model's in ``out_data``,
                              ``out_sof`` and ``out_eol``. Beats before a ``rst_n`` and every
                              beat of a ``rec_rst_n`` run continue the first frame. From the
                              assertion of a ``rst_n`` on, they are the new frame's from its
                              first beat, at least up to the end of row 64
   late first stage           in the pulse run, ``u_record_reset_sync.stage1`` holds 1 at the
                              first edge and 0 after the second. An RTL with a
                              ``moco_reset_retime`` but none of that name fails
   the run                    a missing case file or netlist, a time-out at 600,000 ``clk``
                              cycles or a run that ends without its verdict line fails
   =========================  ================================================================

Two of these bounds are readings of the specification. The ``rec_clk`` side
notices a ``rst_n`` through a synchronized status bit and may load records
from the FIFO until it does. The status bit may be set up to three ``clk``
edges late (two ``rec_clk`` edges), and the first stage of its synchronizer
may resolve an edge late, so a record loaded up to ``rec_clk`` edge 5 and
delivered at edge 6 still counts as one from before the reset. The ``clk``
side likewise learns of a ``rec_rst_n`` through a two-stage synchronizer. When
its first stage keeps the old value, records are taken into the FIFO at the
first three ``clk`` edges and lost without being counted, so the lower bound
starts at the fourth edge.

Running the test
~~~~~~~~~~~~~~~~

``make rdc-sim`` synthesizes both units from the RTL files of ``design.json``
and makes the ten runs one after the other, with the netlists, the case and
a log a run (``<reset>_<offer>_seed<seed>.log``) in ``build/rdc``. It prints
the verdict line of each run with its time, and fails if any run fails.
``RDC_SEEDS`` and ``RDC_RUNS`` select other seeds and runs.

``make rdc-sim-fails`` applies ``tests/cases/rdc_fault.patch`` to a copy of
``rtl/`` and ``design.json`` in ``build/rdc/fault`` and makes the same runs.
Each must fail on an unknown FIFO register or a wrong record. The patch takes
the retimed record reset out again, back to the RTL of release 1.3. The
target then applies ``tests/cases/rdc_slot_fault.patch`` to another copy in
``build/rdc/slot_fault``, which puts the slots and stream back on
``rst_n_sync`` alone, and makes the pulse run with both seeds. It must fail
on wrong output. Both patches are made against a tree whose slots and stream
are reset by both resets, and the target runs only on such a tree.

Results
~~~~~~~

On the RTL of release 1.3 every run fails. After a ``rst_n`` the pointers are
loaded in part, with bits 3 to 0 of ``write_pointer`` and bit 3 of
``write_gray`` unknown, as in a split capture of 01111 and 01100.
``rec_valid`` then turns unknown and no record comes after the reset. After a
``rec_rst_n`` the drop count takes x in bit 0 and then in the others, and the
first record after the reset reports an unknown number dropped. The pulse
fails as ``rst_n:24`` does, with ``write_pointer[1:0]`` and ``write_gray[1]``
unknown (25 to 26), while its output after the reset is right, because the
band unit, slots and stream of that RTL share ``rst_n_sync``. With the retimed
record reset every run passes.

.. table:: Runs on both RTL versions, seed 1 (seed 2 where it differs)

   ====================  ==========================================  =============================================
   run                   release 1.3                                 retimed record reset
   ====================  ==========================================  =============================================
   ``rst_n:8``           x into ``write_pointer[3:0]`` and           pass. 9 offered before the reset, 4 delivered,
                         ``write_gray[3]``, x pulse from the word    the first record after reports 5 dropped
                         clock gate, ``rec_valid`` x, time-out
   ``rst_n:24``          the same, and word 7 (record 8) x           pass, 6 dropped (25 offered, 19 delivered)
   ``rst_n_pulse:26``    x into ``write_pointer[1:0]`` and           pass, 8 dropped (28 offered, 20 delivered)
                         ``write_gray[1]``, ``rec_valid`` x,
                         time-out
   ``rec_rst_n:8``       x into ``dropped[0]``, word 0 x, first      pass, 5 dropped within 4 to 7 (seed 2: 4)
                         record after the reset ``Xx004877``
   ``rec_rst_n:16``      the same, first record ``xx005075``         pass, 11 dropped within 10 to 13 (seed 2: 10)
   ====================  ==========================================  =============================================

In every run on the retimed record reset the output beats equal the model's.
After a ``rst_n`` there are exactly the 4,160 beats of rows 0 to 64 before
the run ends, and in ``rst_n:24`` and the pulse run 2,112 beats (rows 0 to
32) of the first frame come before the reset. The ``rec_rst_n`` runs compare
4,293 and 6,340 beats of the first frame.

With the slots and stream on ``rst_n_sync`` alone, the pulse run fails on
its output, with both seeds, and every record is still right. The band unit
gives band 1's last value at the slots' first edge out of reset, so band 0 of
the new frame goes to slot 1 while the stream reads it from slot 0. Already
the first beat after the reset is wrong, as are 4,275 of the 4,293
compared::

   moco_rdc_tb: FAIL output: output beat 0 after the reset (row 0 beat 0) is eol 0 sof 1 data 2b2b2b2b, the model's is eol 0 sof 1 data 312a2d2f (1940556.390 ns)
   RDC FAIL reset=rst_n_pulse offer=26 cycles=389605 offers=56 delivered_before=20 late=3 after=28 first_dropped=8 expected=8 beats_before=2112 beats_after=4293 injections=10 x_clock=0 unknowns=0 record_errors=0 output_errors=4275 bench_errors=0

A run takes 8 to 12 s with the simulator on four threads, and ``make rdc-sim``
takes 100 to 110 s with both syntheses. A run on the RTL of release 1.3 that
loses its record port runs into the time-out and takes 15 to 19 s.
``make rdc-sim-fails`` takes about 3 minutes.

The test does not cover everything. Only the two units run as netlists. The
rest of the block is RTL, whose registers load normally at an edge through x
and never take an unknown. Only the assertion is modelled, not the release, and only
one reset a run. The runs cover five write positions, two seeds and two bands
after each reset, with ``rec_ready`` and ``out_ready`` high, so no FIFO-full
drop or output stall meets a reset. Only one late first stage is tried, that
of ``u_record_reset_sync`` in the pulse run, and the pulse's timing is chosen
for it. The seeds do not change the pulse run. The watched registers are
found by name, and the testbench reads ``rec_wr_valid`` inside ``moco`` by
name too, so a renamed register or net makes the run fail rather than pass.
A renamed retiming instance fails the pulse run. If ``moco_reset_retime``
itself were renamed, the pulse would act alone and pass, but then the pulse
run would pass on the slot fault too, and ``make rdc-sim-fails`` fails.

The runs also report x pulses from four of the correlator's clock gates
(``go_gate``, ``stage1_gate``, ``product_gate``, ``accumulate_gate``) at an
``rst_n`` assertion, and x in the band unit's ``held_dy``, whose registers
have no reset. The correlator is RTL here, so its registers behind those
gates load normally, and the test judges none of them. No record or output
beat after the reset was wrong in any passing run. A ``rec_rst_n`` with drops
pending and a record written in the three ``clk`` edges after it loses those
drops with the record (Tramore-MOCO specification, section "Resets and
clocks"); no run has drops pending at a reset.
