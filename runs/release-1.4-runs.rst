Release 1.4: the record reset retimed
=====================================

Release 1.4 mends a reset-domain crossing in the record FIFO and lays out
both databases again. The runs below were made on this machine on
2026-12-25.

The fault
---------

Either reset may be asserted alone at any moment (specification, section
"Resets and clocks"). In release 1.3 an ``rst_n`` assertion cleared the
shift-field band unit's ``busy`` and ``step`` and set the FIFO's
``flush_request`` between clock edges, so ``accept`` of the write side fell
at a moment unrelated to ``clk``. The binary and Gray write pointers, the
word clock gate's enable and the drop count load on ``accept``, and no
``rst_n`` clears them, so a capture in the setup window could take some bits
old and some new. A ``rec_rst_n`` did the same to the drop count and the
words through ``rec_running`` and the pointers. A zero-delay RTL run cannot
show it.

The test
--------

``make rdc-sim`` runs the record and band units as netlists inside the RTL,
on cell models in which a register whose input moves at the assertion takes
x at its next edge and a synchronizer's first stage resolves at random
(verification plan, section "Reset during a record write"). On release 1.3's
RTL (``make rdc-sim-fails``) every run failed:

::

    rdc: x into ...u_record.u_write.write_pointer[0..3] at 985561.014 ns
    rdc: x into ...u_record.u_write.write_gray[3] at 985561.014 ns
    moco_rdc_tb: FAIL unknown: ...write_pointer[0] turned x at 985561.014 ns
    RDC FAIL reset=rst_n offer=8 ... unknowns=186 record_errors=2
    rdc: x into ...u_record.u_write.dropped[0] at 985561.014 ns   (rec_rst_n:8)
    moco_rdc_tb: FAIL record: the first record after rec_rst_n reports X dropped, outside 4 to 7

The fix
-------

The band unit and the FIFO's write side take each reset through two more
``clk`` stages without reset (``moco_reset_retime``), so they see an
assertion only just after a ``clk`` edge, and the pointers, words and drop
count load from logic that is steady at every edge. With it every run of
``make rdc-sim`` passed.

A review of the change worked cases through the RTL cycle by cycle and
showed four faults (design review, section "Release 1.4 review", RV-10 to
RV-13). The one that needed RTL: an ``rst_n`` pulse shorter than a ``clk``
period, which the retiming's first stage can take an edge late, let the
shift-field slots leave reset an edge before the band unit was reset and
take the last value of the aborted band, so that every later band was read
from the wrong slot. The slots and stream are now reset by both resets, and
the run ``rst_n_pulse:26`` of ``make rdc-sim`` compares the output with the
model's: it failed on the RTL without that change (4,275 of 4,293 beats
wrong, every record right) and passes with it.

On the RTL of commit 68388f8, ``make rdc-sim`` passed all ten runs in 100
to 110 s and ``make rdc-sim-fails`` failed every run on release 1.3's RTL
and the pulse run on the slots' old reset, as it must.

Layout
------

Both databases were laid out again from synthesis with the flow of release
1.3. Three runs needed a change of the flow:

.. list-table::
   :header-rows: 1

   * - run
     - what happened
     - change
   * - 1: the first layout of the retimed reset
     - the clock trim stopped (``domain error``): a tap whose net fed only SRAM clock buffers gave an empty register sample, whose mean was 0/0. The ECO's tap balance stopped the same way
     - both skip a tap that drives no register
   * - 2: sign-off slack, clocks and electrical on both layouts
     - slew at ``T0.mem/A_DIN[28]`` 0.6095 ns frozen and 0.6153 ns ECO, over the 0.5952 ns limit. The net runs 561 um from its flop beside the SRAM to a repair buffer; the router's own extraction gave 0.558 ns on the ECO's layout, 10% below the sign-off's
     - a 5% slew margin in the repair after global routing cleared the frozen layout but not the ECO's, whose repair saw 0.558 ns. A 12% margin at global routing and in the ECO cleared the ECO's and moved the frozen pin to 0.6477 ns, since the global-route estimate does not see it
   * - 3: slew repaired on the routed extraction
     - the repair after global routing as in release 1.3, and ``repair_design -slew_margin 12`` on the extracted wires in the clock trim (one buffer) and in the ECO
     - sign-off electrical passed on both layouts, and has since
   * - 4: the slots and stream on both resets
     - the layout moved: frozen setup +1.262 ns (the worst path, in the warp's schedule, had +0.565 ns on run 3's placement), hold +0.065 ns, skew 0.190 ns; ECO setup +0.928 ns, hold +0.050 ns, but the ECO's register skew 0.363 ns at sign-off against its aim of 0.30 (0.270 ns on the router's extraction)
     - see below
   * - 5: ECO group balance after the SRAM feeds
     - 21 groups padded, ECO skew 0.269 ns at sign-off, setup +0.928 ns, hold +0.050 ns
     - kept

The ECO's skew came from its SRAM feeds. The ECO feeds all eight SRAM clock
buffers again from other tree nets, and a net that loses an SRAM's buffer and
stub gets faster for its other loads. On the sign-off's extraction (with
``runs/release_figures.tcl`` reading the sign-off's SPEF) the earliest groups
were the binning's line-gate copies, 0.19 to 0.23 ns ahead of the median,
against -0.03 to +0.01 ns on the frozen layout; the latest were clock-gate
leaves and one leaf of ``clk_tap_2_0``, 0.12 to 0.14 ns behind. The tap
balance, which runs before the feeds, did not see them. The ECO now pads,
after the feeds, every group more than 0.09 ns ahead of the median on the
timer with a buffer of drive 2 or 4 in front of its leaf driver. A first try
that put the same step before the feeds padded no group.

The frozen layout and the ECO were rebuilt after a change of comments in
the RTL; the netlists and DEF had the same SHA-256 as before.

Figures of the layout runs
--------------------------

Sign-off ``--only`` runs on the working build (slack, clocks and
electrical; ECO skew from the sign-off's clocks figure):

.. list-table::
   :header-rows: 1

   * - run
     - frozen setup / hold (ns)
     - ECO setup / hold (ns)
     - skew frozen / ECO (ns)
     - electrical
   * - 2 (no slew margin)
     - +0.565 / +0.060
     - +0.467 / +0.055
     - not taken
     - frozen and ECO fail at ``T0.mem/A_DIN[28]``
   * - 3 (slew repaired on extraction)
     - +0.565 / +0.060
     - +0.467 / +0.055
     - not taken
     - pass
   * - 4 (slots on both resets)
     - +1.262 / +0.065
     - +0.928 / +0.050
     - 0.190 / 0.363
     - pass
   * - 5 (ECO group balance)
     - +1.262 / +0.065
     - +0.928 / +0.050
     - 0.190 / 0.269
     - pass

Not run for release 1.4: the kit's extra DRC rules on the filled GDS (the
release's sign-off leaves them out above 10,000 cells, and release 1.3 ran
them in plain runs of about 50 minutes each), and a rebuild from an empty
build folder (the release ran on the working build; see
``signoff-1.4.rst``).
