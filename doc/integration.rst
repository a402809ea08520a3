Tramore-MOCO integration notes
==============================

``moco`` is handed to chip integration as a hard block of 2,870 x 1,910 um
with its own clock trees, scan chains and power grid. It sits between the
sensor interface on its west side and the trace extractor on its east side,
and both neighbours abut it. The figures below come from the whole ``make
signoff`` at commit 3215c71, and equal those of the earlier full sign-offs.

Views
-----

``make gds views pin-orders`` builds every view into ``build/moco/``. Only
the pin orders and the fingerprints of the databases are kept in the
repository, in ``views/``, and the sign-off checks that they equal the ones
just built. The fingerprints (``views/moco_frozen_sha256.txt`` from ``make
frozen-manifest``, ``views/moco_eco_sha256.txt`` from ``make eco-manifest``)
are the SHA-256 sums of the synthesized netlist, the final DEF and the final
netlist, so a rebuild from a clean checkout that changes any of them fails
the sign-off. The GDS has no fingerprint, since its stream holds the time it
was written; it is made from the final DEF and the kit's layouts alone.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file under ``build/moco/``
     - notes
   * - layout
     - ``6_final.gds``
     - kit cells and SRAMs merged, top cell ``moco``
   * - abstract
     - ``views/moco.lef``
     - every routing layer blocked over the die
   * - timing models
     - ``views/moco_slow.lib``, ``moco_typ.lib``, ``moco_fast.lib``
     - one session a corner, inputs without a driving cell
   * - netlist
     - ``views/moco.v`` (``6_final.v`` is the same netlist)
     - with scan chains and clock trees
   * - parasitics
     - ``views/moco.spef``
     - nominal extraction rules
   * - constraints
     - ``views/moco.sdc``, and ``constraints/`` by mode
     - functional mode; scan shift is in ``constraints/moco_shift.sdc``
   * - pin orders
     - ``views/moco_west_pins.txt``, ``views/moco_east_pins.txt``
     - south to north, with layer and place

After the late kit update the block is delivered as its ECO layout.
``make eco-gds eco-views`` writes the same views of it into
``build/moco/eco/``, timed on the updated kit, with the same constraints and
pins as the frozen layout.

Clocks and resets
-----------------

``clk`` (103 MHz) and ``rec_clk`` (50 MHz) are asynchronous to each other
and enter in the middle of the west edge. The block's trees reach the
registers of ``clk`` 3.27 to 3.54 ns after the pin at the slow corner (mean
3.39 ns), and those of ``rec_clk`` after 0.72 to 0.73 ns. The port budgets
(3.9 ns for the pixel and corrected streams, 11 ns for the record stream)
count from that mean arrival, so a neighbour that launches or captures on
the chip's clock edge at the block's pin must allow for the block's
insertion delay, or the chip balances its own tree to it. The timing models
carry the insertion delay in their arcs.

``rst_n`` and ``rec_rst_n`` are asserted asynchronously and released through
two-stage synchronizers inside the block, so they need no timing at the
chip level beyond a release within one period of its clock (9.7 ns bound).

Scan
----

There are eight chains. Chains 0 to 6 shift on ``clk`` with 1,510 or 1,511
flops each, and chain 7 on ``rec_clk`` with 68 flops. ``scan_en`` high
selects shift, ``test_mode`` high bypasses the reset synchronizers so that
the tester drives every reset pin, and both resets are held high while
shifting. Shift runs at 25 MHz on both clocks. The scan ports sit on the
south edge below the west region. The ordered flop list of each chain is
written by the stitch step to ``build/moco/scan_chains.txt``.

Power and layers
----------------

Signals use Metal1 to Metal5. The supply pins are TopMetal1 straps
(``VDD`` and ``VSS``, 2.2 um wide at a 75.6 um pitch, running north-south),
and TopMetal2 is left to the chip. The block's drop analysis assumes that
the chip feeds those straps from TopMetal2 straps about 200 um apart, and
the static drop stays within the 3% that the chip allows the block for each
rail. Power at the sign-off's workload was 40.15 mW at the typical corner (40.20 mW
for the ECO layout).

Keep-out
--------

A 150 um square at the south-east corner of the block holds no cells, no
wires and no supply straps, and carries placement and routing blockages on
every layer, for the chip's process monitor.

Fill and antennas
-----------------

The block carries filler cells in every free site but no metal or active
fill, and its metal density was not checked here: the sign-off command does
not judge density, so the chip's fill and density check cover the block's
area. The abstract LEF gives each signal pin its antenna gate, diffusion and
metal areas from the final layout, so the chip's router can judge the wires
that it adds to the block's pins. Inside the block the GDS passes the kit's
antenna rules under a stricter copy of the deck, which takes only diffusion
that the layers up to each one join as protection (``make antenna-strict``).
