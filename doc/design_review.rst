Tramore-MOCO design review
==========================

The plan was reviewed against the requirements alone, by working concrete
cases through it and recomputing its budgets. Every fault that could be shown
with a failing case is listed below with the fix now in the specification and
the test or run that must show it. The runs are the testbench's (see the
verification plan) and the flow's (see runs/).

.. table:: Review of the plan

   =====  ===============================================  ========  =====================================================  ==========================================
   row    failing case                                     severity  fix                                                    covered by
   =====  ===============================================  ========  =====================================================  ==========================================
   DR-1   Shear of 1/64 row per pixel: rows 40 and 42      high      Bank = {r[0], r[1] xor w[0]}, fetches decided two      Schedule model (runs/ record of the
          need word 7 in one beat, and with bank                     beats ahead, three-word windows a row, soonest         row-buffer schedule); bench run
          {r[0], w[0]} both ask the same bank, so the                needed first, fetches before writes, and the two       ``slopes`` with zero output stalls
          warp stalls (4 to 31 stalls a row)                         interpolation stages merged to stay within seven
                                                                     cycles
   DR-2   ``out_ready`` falls at output row 80. Input goes  high      A band starts only when the shift-field unit has a     Bench run ``backpressure`` (held low
          on to row 193 and band 4 finds all three slots             free slot, so the stall reaches ``pix_ready``          from row 80 for 131,072 cycles) and
          in use                                                     between rows                                           the slot assertion in the RTL
   DR-3   A 200-row frame leaves band 5 unstarted; a       high      An early ``pix_sof`` completes the frame by            Bench runs ``short`` and ``resets``
          reset inside a template packet makes a data                repeating its last row, beats after a reset are
          beat look like a header; a configuration                   dropped up to the next ``pix_sof``, packets carry
          lands while rows 172 to 255 are still to come              type and length, settings are used per frame
   DR-4   The size counted logic cells only (clock,        high      The 31,000 are placed cells including buffers, ties    First synthesis and placement with
          scan-enable, reset and tie trees, hold cells               and hold cells, and ``LANES`` is free from 12 to 24    cells by class (runs/), and the
          add 4,500 to 6,000), and the lane rule blocked                                                                    workload's band figure
          sizing below 16 lanes
   DR-5   With a 0.3 ns SRAM clock lead, hold at A_DIN     medium    The SRAM clock pins get an early branch about 0.9 ns   Min-delay checks at every macro's
          and A_ADDR is about -0.46 ns at the slow corner            ahead of the registers at the slow corner              A_DIN and A_ADDR after the clock tree
   DR-6   At each patch-row turn two windows in one        medium    A three-word prefetch a window, with the next          Bench run ``workload`` band figure at
          template macro need a word in the same cycle,              row's first words loaded during the current row        the chosen ``LANES``
          448 cycles a band
   DR-7   A template after row 255 at 100 frames/s waits   medium    None in the hardware, since both template macros       Bench run ``template_timing``
          for band 6, and the next frame's first rows                are in use and the SRAM count is fixed. The bound is    (hold-off figure) and the interface
          wait at the source                                         a condition on the host                                 specification
   DR-8   ``rst_n`` alone with five records queued and      medium    A record already offered stays valid until taken,      Bench run ``backpressure`` with the
          ``rec_valid`` high withdrew the record and lost            and flushed records are counted on the ``rec_clk``    port protocol check
          the count                                                  side
   DR-9   A flat patch has all scores 0, and a strict      medium    Ties go to the shift nearest zero, no refinement       Bench run ``flat``
          maximum in raster order picks (-6, -6)                     with a zero denominator, a patch without contrast is
                                                                     invalid and takes its neighbours' value
   DR-10  The correlator channel's horizontal tracks are   medium    Lane selects beside the windows (8 bits a lane),       Channel usage at the first global route
          mostly taken by through buses                              serial score read-out, sparse Metal5 straps in the
                                                                     channels
   DR-11  A bilinear weight of 16 does not fit in 4 bits,  low       Weights 0 to 16, computed in one stage with rounding   Bench runs ``notemplate`` (output equals
          so a zero shift does not give the input                                                                           input) and ``constant``
   DR-12  Uniform Metal5 straps miss the SRAMs' 38.8 um    low       Metal5 straps placed by query over each macro's        The flow's check for unconnected
          ``VDD!`` stubs on RB2, RB3, T0 and T1                      supply stubs                                           supplies and the IR-drop map
   =====  ===============================================  ========  =====================================================  ==========================================

A second review of the plan gave four more cases.

.. table:: Second review

   =====  ===============================================  ========  =====================================================  ==========================================
   case   failing case                                     severity  fix                                                    covered by
   =====  ===============================================  ========  =====================================================  ==========================================
   R2-1   A template packet after a short frame is held    high      The first beat of a packet also ends a frame early,    Bench run ``short``
          until the frame's bands register, which never              which is completed before the packet is taken
          happens, so the input hangs
   R2-2   Configuration and template sent after reset are  high      ``pix_sof`` also marks the first beat of every         Bench run ``resets``
          dropped, and a reset inside a packet lets data             packet, and after a reset beats are dropped up to
          look like a header                                         the next ``pix_sof`` of a frame or packet
   R2-3   ``rst_n`` clears the FIFO write pointer, which   high      The write pointer is reset only by ``rec_rst_n``.      Bench runs ``resets`` and
          can reach the ``rec_clk`` side ahead of the                On ``rst_n`` the writes stop and the read side         ``backpressure``
          reset status, so stale records go out with a               skips to the stopped pointer and counts the
          false count                                                difference
   R2-4   A configuration between frames is applied at      medium    The frame's settings are copied at its first beat,     Bench run ``packets``
          the next frame start, while bands of the                   and the peak and shift-field units take them when
          previous frame still register                              they start band 0 of that frame
   =====  ===============================================  ========  =====================================================  ==========================================

Checked and held: the memory mappings fill every macro exactly, the 27-bit
accumulator holds the largest score (66,585,600), the SRAM read paths leave
about 1.4 ns at the slow corner, the band buffer needs at most 44 of its 64
rows, and 130 pins fit the four edges.
