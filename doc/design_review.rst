Tramore-MOCO design review
==========================

The plan was reviewed against the requirements alone, by working concrete
cases through it and recomputing its budgets. Every fault that could be shown
with a failing case is listed below with the fix now in the specification and
the test or run that must show it. The runs are the testbench's (see the
verification plan) and the flow's (see runs/).

.. list-table:: Review of the plan
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Shear of 1/64 row per pixel: rows 40 and 42 need word 7 in one beat, and with bank {r[0], w[0]} both ask the same bank, so the warp stalls (4 to 31 stalls a row)
     - high
     - Bank = {r[0], r[1] xor w[0]}, fetches decided two beats ahead, three-word windows a row, soonest needed first, fetches before writes, and the two interpolation stages merged to stay within seven cycles
     - Schedule model (runs/ record of the row-buffer schedule); bench run ``template_timing`` with zero output stalls
   * - DR-2
     - ``out_ready`` falls at output row 80. Input goes on to row 193 and band 4 finds all three slots in use
     - high
     - A band starts only when the shift-field unit has a free slot, so the stall reaches ``pix_ready`` between rows
     - Bench run ``backpressure`` (held low from row 80 for 131,072 cycles) and the slot assertion in the RTL
   * - DR-3
     - A 200-row frame leaves band 5 unstarted; a reset inside a template packet makes a data beat look like a header; a configuration lands while rows 172 to 255 are still to come
     - high
     - An early ``pix_sof`` completes the frame by repeating its last row, beats after a reset are dropped up to the next ``pix_sof``, packets carry type and length, settings are used per frame
     - Bench runs ``short`` and ``resets``
   * - DR-4
     - The size counted logic cells only (clock, scan-enable, reset and tie trees, hold cells add 4,500 to 6,000), and the lane rule blocked sizing below 16 lanes
     - high
     - The 31,000 are placed cells including buffers, ties and hold cells, and ``LANES`` is free from 12 to 24
     - First synthesis and placement with cells by class (runs/), and the workload's band figure
   * - DR-5
     - With a 0.3 ns SRAM clock lead, hold at A_DIN and A_ADDR is about -0.46 ns at the slow corner
     - medium
     - The SRAM clock pins get an early branch about 0.9 ns ahead of the registers at the slow corner
     - Min-delay checks at every macro's A_DIN and A_ADDR after the clock tree
   * - DR-6
     - At each patch-row turn two windows in one template macro need a word in the same cycle, 448 cycles a band
     - medium
     - A three-word prefetch a window, with the next row's first words loaded during the current row
     - Bench run ``workload`` band figure at the chosen ``LANES``
   * - DR-7
     - A template after row 255 at 100 frames/s waits for band 6, and the next frame's first rows wait at the source
     - medium
     - None in the hardware, since both template macros are in use and the SRAM count is fixed. The bound is a condition on the host
     - Bench run ``template_timing`` (hold-off figure) and the interface specification
   * - DR-8
     - ``rst_n`` alone with five records queued and ``rec_valid`` high withdrew the record and lost the count
     - medium
     - A record already offered stays valid until taken, and flushed records are counted on the ``rec_clk``    p side
     - Bench run ``backpressure`` with the ort protocol check
   * - DR-9
     - A flat patch has all scores 0, and a strict maximum in raster order picks (-6, -6)
     - medium
     - Ties go to the shift nearest zero, no refinement with a zero denominator, a patch without contrast is invalid and takes its neighbours' value
     - Bench runs ``template_timing`` and ``backpressure``
   * - DR-10
     - The correlator channel's horizontal tracks are mostly taken by through buses
     - medium
     - Lane selects beside the windows (8 bits a lane), serial score read-out, sparse Metal5 straps in the channels
     - Channel usage at the first global route
   * - DR-11
     - A bilinear weight of 16 does not fit in 4 bits, so a zero shift does not give the input
     - low
     - Weights 0 to 16, computed in one stage with rounding
     - Bench run ``notemplate`` (output equals input)
   * - DR-12
     - Uniform Metal5 straps miss the SRAMs' 38.8 um ``VDD!`` stubs on RB2, RB3, T0 and T1
     - low
     - Metal5 straps placed by query over each macro's supply stubs
     - The flow's check for unconnected supplies and the IR-drop map

A second review of the plan gave four more cases.

.. list-table:: Second review
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A template packet after a short frame is held until the frame's bands register, which never happens, so the input hangs
     - high
     - The first beat of a packet also ends a frame early, which is completed before the packet is taken
     - Bench run ``short``
   * - R2-2
     - Configuration and template sent after reset are dropped, and a reset inside a packet lets data look like a header
     - high
     - ``pix_sof`` also marks the first beat of every packet, and after a reset beats are dropped up to the next ``pix_sof`` of a frame or packet
     - Bench run ``resets``
   * - R2-3
     - ``rst_n`` clears the FIFO write pointer, which can reach the ``rec_clk`` side ahead of the reset status, so stale records go out with a false count
     - high
     - The write pointer is reset only by ``rec_rst_n``. On ``rst_n`` the writes stop and the read side skips to the stopped pointer and counts the difference
     - Bench runs ``resets`` and ``backpressure``
   * - R2-4
     - A configuration between frames is applied at the next frame start, while bands of the previous frame still register
     - medium
     - The frame's settings are copied at its first beat, and the peak and shift-field units take them when they start band 0 of that frame
     - Bench run ``packets``

Checked and held: the memory mappings fill every macro exactly, the 27-bit
accumulator holds the largest score (66,585,600), the SRAM read paths leave
about 1.4 ns at the slow corner, the band buffer needs at most 44 of its 64
rows, and 130 pins fit the four edges.

Release 1.1 review
------------------

The specification's section "Release 1.1" was reviewed against the
requirements and the rest of the specification, with release 1.0's sign-off
figures. Three cases were shown, and the specification was fixed.

.. list-table:: Review of the release 1.1 plan
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - At the 50,000-cell aim the standard-cell area falls from 1.14 to about 0.92 mm2, and the 54% rule gives about 2,760 x 1,840 um: the east edge moves 110 um west, the mid-west ``pix_`` and clock pins about 35 um south, the pin orders of both neighbours no longer match, and the keep-out and the TopMetal1 supply pins move
     - high
     - The die, pins, keep-out and macro positions stay as in release 1.0 (the outline is fixed at RTL freeze and the RTL is unchanged); the utilization falls, and the area given back goes to the channels
     - The sign-off's die-area goal and its ``rebuilt`` check of the pin orders in ``views/``; the floorplan check, which holds the die to 2,870 x 1,910 um and the utilization to a band set from release 1.1's measured area. Run: the release sign-off at commit 77e1f52 (goals' die area, rebuilt and the floorplan check passed on both layouts)
   * - RV-2
     - Hold at an ``A_DIN`` pin at the fast corner is the lead plus clock-to-output and wire, less the SRAM's hold time and 50 ps: a lead of 0.90 ns at the slow corner leaves about +0.02 ns, 0.85 ns about -0.01 ns and release 1.0's low end of 0.75 ns about -0.06 ns, and hold repair would put delay cells on up to 512 SRAM data pins in the channels
     - medium
     - A lead of 0.95 to 1.10 ns at the slow corner, measured at each SRAM against the registers that drive its ``A_DIN`` and ``A_ADDR``
     - The clock check's lead window, each SRAM against its own registers; the sign-off's hold slack at the fast corner, with the worst SRAM pin's hold recorded for release 1.0 and 1.1 (run records, release 1.1). Run: the release sign-off at commit 77e1f52 (leads 1.016 to 1.092 ns frozen, 1.012 to 1.072 ns ECO; hold slack passed at every corner)
   * - RV-3
     - Every clock gate is ``sg13g2_slgcp_1``, the kit's only gate, of drive 1; the binning pair-sum line alone has 1,152 gated flops, so a gate that serves more than 8 flops must drive buffers and stands above the leaf level, and "no drive-1 cell above the leaf level" failed by construction
     - low
     - The aim is "no drive-1 buffer or inverter above the leaf level"; each gate drives at most 8 loads, its flops or buffers of drive 2 or more, or is copied until it does, and the copies count in the cell and power aims
     - The clock check's count of buffers and inverters by drive and level; the sign-off's fanout check. Run: the release sign-off at commit 77e1f52 (no drive-1 cell above the leaves; fanout at most 8 on both layouts)

Checked and held: 34.1 mW is 15% below 40.15 mW; the chains hold all 10,644
flops; 25 levels at release 1.0's 78 ps a level give about 1.94 ns, inside
2.5 ns; the 40 um blank strip at mid-height gives the trunk a Metal4 and
Metal5 path; ``SCE`` on ``scan_en`` keeps every flop shifting; the record
clock, the crossings and the domain resets are not touched by the change.

Release 1.2 review
------------------

The specification's section "Release 1.2" was reviewed against the
requirements, the rest of the specification and the locked limits, with
release 1.1's sign-off figures and the kit's Liberty tables (slow corner
1.08 V and 125 C, fast corner 1.32 V and -40 C, clock wire 0.145 fF/um).
Five cases were shown, and the specification was fixed.

.. list-table:: Review of the release 1.2 plan
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - RV-4
     - With the trunk kept, the taps arrive near 1.5 ns. With the registers at the 2.5 ns insertion aim, an SRAM fed by one ``sg13g2_buf_8`` below its tap (200 um and the 3.8 fF ``A_CLK`` pin, 0.15 ns at the slow corner) has a lead of at most 0.85 ns, under the 0.95 ns floor; release 1.1's feeds, 0.34 ns below the taps, would give about 0.66 ns, and at about 0.47 of the slow delay at the fast corner the worst SRAM input's hold would fall from +0.119 ns to about -0.05 ns, with up to about 590 hold cells on the eight SRAMs' data and address pins
     - high
     - An SRAM's clock pin is fed from the trunk node or tap net that gives the lead, and the taps are balanced on their registers' arrivals aimed at the insertion aim, so that both ask for the same arrival
     - The clock check's lead window, each SRAM against its own registers, at both layouts; the sign-off's hold slack at the fast corner, with the worst SRAM input's hold recorded at both layouts. Run: the release sign-off at commit cd53d0e (leads 1.010 to 1.045 ns frozen, 1.005 to 1.086 ns ECO; worst SRAM input hold +0.120 ns frozen and +0.111 ns ECO at the fast corner on the flow's extraction, both at T0; hold slack passed at every corner)
   * - RV-5
     - ``sg13g2_slgcp_1`` gives a 0.163 ns edge into 23.4 fF at the slow corner. Eight ``sdfrbp_1`` clock pins are 22.0 fF, 0.154 ns with no wire, and with 60 um of cluster wire (8.7 fF) 0.208 ns. The edge holds only up to about 21 fF, about five flops within 50 um, and five flops on 52 um go from 0.150 to 0.155 ns with the kit update's 10% more wire capacitance. The kit's only gate cannot be resized, so a late group driven by a gate has nothing for a trim to change
     - high
     - A gate's load is bounded by capacitance, 20 fF with its wire's capacitance raised 10%; above it the gate drives one buffer of drive 4, which is the group's leaf driver or the root of the group's branch
     - The clock-tree stage, which stops where a gate drives more than 20 fF once the trees stand; the sign-off's clock-edge and electrical checks at both layouts. Run: the release sign-off at commit cd53d0e (674 gates drive a buffer, every gate 3.5 to 19.6 fF once the trees stand; the sign-off's clocks and electrical checks passed on both layouts); the bound set to 3 fF stopped the stage (run records, release 1.2)
   * - RV-6
     - The kit's smallest delay cell, ``sg13g2_dlygate4sd1_1``, adds 0.18 to 0.25 ns at the slow corner, wider than the 0.15 ns SRAM window, so one before a group that drives an SRAM's ``A_DIN`` moves a lead of 0.95 ns to 1.13 to 1.20 ns; a leaf driver resized from ``buf_4`` to ``buf_8`` at 31 fF moves a lead of 0.97 ns to 0.92 ns. The delay cell is also of drive 1
     - medium
     - The trim pads with buffers of drive 2 or 4 (about 0.10 to 0.15 ns a step), uses no delay cells, and feeds again any SRAM whose lead its changes take out of 0.96 to 1.09 ns
     - The clock check's lead window and its count of drive-1 cells above the leaves, after the trim. Run: the release sign-off at commit cd53d0e (no delay cell in the clock tree, no drive-1 cell above the leaves, leads in the window on both layouts)
   * - RV-7
     - Hold repair leaves paths just above zero (release 1.1: +0.058 ns). A pad of about 0.12 ns at the fast corner ahead of a group makes every path into it -0.06 ns; a leaf driver upsized from ``buf_4`` to ``buf_8`` launches the group 0.023 ns earlier and takes that from paths out of it. A trim that only re-routes its nets and re-measures timing sends these to sign-off
     - high
     - Hold is repaired at both corners after the trim, its nets routed again, and those cells count in the hold-cell aims
     - The sign-off's hold slack at the fast corner in both modes, and the hold cells counted by stage in the record. Run: the release sign-off at commit cd53d0e (hold slack +0.058 ns frozen and +0.081 ns ECO in both modes; 171 hold cells: 24 at the clock-tree stage, 147 at global routing, 0 in the trim)
   * - RV-8
     - At the slow corner ``buf_16`` adds 0.307 ps and ``buf_8`` 0.608 ps per fF. A trunk stage with 300 um of wire and two trunk inputs goes from 23 to 39 ps of load delay after the resize, with a slower edge into the next stage, about +25 ps a loaded stage. The east taps, about nine loaded stages from the mid-west pin, move about 0.2 ns and a west tap 0.03 to 0.06 ns: about 0.15 ns of skew between taps, three times the 0.05 ns between the frozen and ECO skew aims, and about 0.07 ns at the fast corner, above release 1.1's +0.058 ns hold WNS; this fits release 1.1's ECO adding 694 hold cells
     - medium
     - After the resize, the ECO balances the taps again, one change a tap (a buffer in front of its cell, or its cell resized), at most 18 cells, before hold repair
     - The ECO's sign-off clocks figures and its hold-cell count against the aim of 200. Run: the release sign-off at commit cd53d0e (8 taps changed, 69 hold cells added against 200, skew 0.230 ns against 0.30 ns by the ECO's goals)

Checked and held: the trunk's geometry, the pins and the outline are
untouched, so the pin orders rebuild unchanged; the gates' ``SCE`` stays on
``scan_en``, so in shift every gate is open and the balanced tree serves both
modes; the cell aim of release 1.2 is release 1.1's count, which the removed
hand-placed gate buffers (1,373) leave room for.

Release 1.4 review
------------------

Release 1.3's record FIFO loaded registers that a reset leaves alone from
logic that the reset clears between clock edges (RV-9). The retimed record
reset that mends it was then reviewed against the specification's sections
"Records" and "Resets and clocks" and the RTL, with cases worked cycle by
cycle and shown in short simulations of the RTL; four faults were shown and
fixed.

.. list-table:: Review of the release 1.4 change
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - RV-9
     - Seven records in the FIFO (write pointer 00111, Gray 00100) and the 8th offered when ``rst_n`` falls in the setup window of the ``clk`` edge. The synchronizer clears the band unit's ``busy`` and ``step`` and sets ``flush_request`` at once, so ``accept`` falls between edges while the pointers, the word gate and the drop count load on it. A split capture (01111 against 01100) sends stale records of the previous frame after the reset, with a wrong drop count; a ``rec_rst_n`` in a write splits the drop count and the words alike
     - high
     - The band unit and the FIFO's write side take each reset through two more ``clk`` stages (``moco_reset_retime``), so an assertion reaches them only just after an edge
     - ``make rdc-sim`` (runs ``rst_n:8``, ``rst_n:24``, ``rec_rst_n:8``, ``rec_rst_n:16``) and ``make rdc-sim-fails`` on release 1.3's RTL
   * - RV-10
     - ``rst_n`` low for 0.2 ns just before edge E. The synchronizer releases after E+1, but the retiming's first stage samples the falling ``rst_n_sync`` late and the band unit is reset only just after E+2. The slots, out of reset at E+2, take the aborted band's last value, and band 0 of the next frame goes to slot 1 while the stream reads slot 0: the output is wrong until the next ``rst_n``
     - high
     - The slots and the stream are reset by ``rst_n_sync`` and the retimed reset together, so the band unit's reset clears them again
     - ``make rdc-sim`` run ``rst_n_pulse:26`` with the output compared to the model's, and its failing case ``tests/cases/rdc_slot_fault.patch`` in ``make rdc-sim-fails``
   * - RV-11
     - ``rec_ready`` low, the FIFO full and 5 records dropped. One record is taken, then ``rec_rst_n`` falls. At the second ``clk`` edge the write side still takes a record, which clears the drop count into its word, and the word is lost with the reset: the first record after reports 2 dropped where release 1.3 reported 8
     - medium
     - The specification and the interface say that a record written in the three ``clk`` edges after a ``rec_rst_n`` is lost with the drops that it carries, as the unread entries are
     - Documents only; no run has drops pending at a reset (verification plan, section "Reset during a record write")
   * - RV-12
     - Six records queued with record 0 on the port, ``rec_ready`` rising with ``rst_n``: records 1 to 3 from the FIFO are still delivered, while the interface's table said that only a record already offered stays
     - medium
     - The interface's table says that entries moved onto the port within five ``rec_clk`` edges of the assertion are delivered in order
     - ``make rdc-sim`` (records from before the reset accepted up to ``rec_clk`` edge 6)
   * - RV-13
     - The specification said that the retimed resets see a release two or three edges late; the release comes exactly two ``clk`` edges after the synchronizer's
     - low
     - Wording of the specification's section "Resets and clocks"
     - None needed

Checked and held: an ``rst_n`` of a ``clk`` period or more resets the band
unit and the write side for at least a cycle; after a release the pixel
units come out two edges before the band unit, and no patch can come that
soon; a patch result at the assertion is cleared by the band unit's reset
before any record can be written; the flush counts every skipped entry and
record dropped meanwhile; at power-up from an unknown state both resets
across three ``clk`` edges clear the drop count; in ``test_mode`` both
retiming stages are bypassed.
