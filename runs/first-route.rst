First routed layouts and the first full sign-off
================================================

The flow was taken past placement for the first time: clock trees, repair on
the built clock, global routing with repair, antenna repair and fill,
detailed routing, the final netlist, the GDS and the hand-off views. Each
stage runs in seconds to a minute on four threads, so a whole layout from
synthesis to GDS takes about three and a half minutes.

Trial layout without chains
---------------------------

The first routed layout had the scan flops in place but no chains yet. The
router left no violations, and the flow's own timing on extracted wires
showed +0.04 ns of setup slack. The sign-off's timing check disagreed::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 64 ports meet logic with no buffer or pad between
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -3.4104 ns (at least 0), pix_sof to u_input.ready$_DFF_PN1_/D

The failing path ran from ``pix_sof`` through six delay cells
(``sg13g2_dlygate4sd3_1``, 3.8 ns together) before the input unit's logic.
The global-route stage had read the constraints without the flag that tells
the port budgets to count from the built tree's mean arrival, so its
timer placed the input's launch at an ideal clock edge, 3.2 ns before the
registers' clock. Hold at the inputs then looked 3.2 ns short, and hold
repair filled the gap with delay cells, which the sign-off, counting from the
mean arrival, saw as a setup miss. Every stage after the tree now sets the
flag before it reads the constraints. The ports got a buffer each
(``buffer_ports`` before design repair).

.. list-table:: Trial layout, sign-off figures (slow corner for setup, fast for hold)
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - hold WNS (ns)
     - electrical
   * - constraints read without the built tree
     - -3.41
     - +0.04
     - 64 ports without a buffer
   * - flag set after the tree, port buffers
     - +1.05
     - +0.02
     - pass

With both fixes, the sign-off's timing and layout groups passed on the trial
layout (placement, antenna, parasitics, electrical, slack, corners, grid,
macros, constraints, clocks, exceptions, power, drop and routing). Its
routing check took 29 minutes.

Stitched layout, first full sign-off
------------------------------------

After the chains were stitched, the first full sign-off (``make signoff`` at
commit 5977a9c) failed setup in functional mode on the scan ports alone::

   fail setup/func/slow_1p08V_125C: -2.2184 ns (at least 0), scan_in[6] to u_record.u_write.g_word[8].fifo_word[19]$_DFFE_PP_/SCD
   fail output_setup/func/slow_1p08V_125C: -1.62 ns (at least 0), u_peak.down[8]$_DFFE_PP_/Q to scan_out[4]

The functional constraints had just given the scan ports the tester's
10 ns budgets of scan shift, which cannot fit in one 9.708 ns period. In
functional mode ``scan_en`` is low, so no flop takes its scan input, and
``scan_out`` is read only in shift. The equivalence proof, which holds
``scan_en`` at 0 and leaves ``scan_in`` free, shows that ``scan_in`` reaches
no register in this mode. Setup from ``scan_in`` and to ``scan_out`` is
therefore not checked in functional mode, while hold stays checked, and scan
shift times both at 40 ns.

The same run showed the testbench now catching enough mutants, so the
pending row for mutants had to go. Everything else passed, the design-rule
check and LVS included. With the change to the functional constraints, the
next full sign-off (commit ff1abe6, ``signoff.rst``) passed.
