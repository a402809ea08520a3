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
