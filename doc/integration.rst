Tramore-MOCO integration notes
==============================

``moco`` is handed to chip integration as a hard block of 2,870 x 1,910 um
with its own clock trees, scan chains and power grid. It sits between the
sensor interface on its west side and the trace extractor on its east side,
and both neighbours abut it. These notes go with release 1.3 of the block,
commit 33e5a1a, and give below what each release changes for the
neighbours against the one before. Release 1.3's figures come from its
``make signoff SIGNOFF_ARGS=--release`` from an empty build folder (the
README names the run). To rebuild any release, check out its commit and run
``make signoff``. A fresh clone has no tags: each release is named by its
commit (1.2 is cd53d0e, 1.1 is 77e1f52, 1.0 is 975ae89).

Release 1.3: what the neighbours see
------------------------------------

Release 1.3 adds fill to the GDS of both layouts and changes nothing else.
The databases are release 1.2's, with the same fingerprints, so the
outline, every pin, the keep-out, the macro places, the supply straps, the
abstract LEF, the Liberty models, the netlist, the SPEF and the pin orders
are release 1.2's. The GDS handed over is now the filled one
(``6_filled.gds``), and the chip's fill and density check can take the
block's area as done on every layer but TopMetal2 (section "Fill and
density" below).

Release 1.2: what the neighbours see
------------------------------------

Release 1.2 changes only the ``clk`` network below the trunk's taps and the
stages after it. The outline (2,870 x 1,910 um), every pin's place and
layer, the keep-out, the macro places and the TopMetal1 supply straps stay
as in release 1.1: the pin orders in ``views/`` rebuild unchanged, and the
abstract LEF has the same size, pins and layers; only its antenna figures
at the pins change with the wiring inside. What changes, from the release
sign-off (the ranges of insertion delay from the clock check in the same
make):

.. list-table:: Release 1.1 and 1.2 at the block's edge
   :header-rows: 1

   * - what
     - release 1.1
     - release 1.2
   * - ``clk`` insertion delay from the pin to the registers, slow corner
     - 2.45 to 3.20 ns (mean 2.77 ns in the clock check; 2.893 ns by the sign-off)
     - 2.13 to 2.28 ns (mean 2.19 ns in the clock check; 2.315 ns by the sign-off)
   * - ``clk`` insertion delay of the ECO layout for the kit update
     - 2.79 to 3.58 ns (3.235 ns by the sign-off)
     - 2.47 to 2.63 ns (mean 2.54 ns; 2.663 ns by the sign-off)
   * - ``rec_clk`` insertion delay, slow corner
     - 1.25 to 1.26 ns
     - 1.17 to 1.20 ns
   * - power at the workload, typical corner
     - 24.27 mW (clock network 11.09 mW)
     - 24.46 mW (clock network 11.25 mW)
   * - Liberty timing models
     - arcs with release 1.1's insertion delay
     - rebuilt at the same three corners from the new layout: every arc from and to a port that counts from a clock moves with the insertion delay above, about 0.6 ns earlier for ``clk``; a chip balanced to release 1.1's models is to be balanced again
   * - abstract LEF size, pins and layers, pin orders, outline, supply straps
     - 
     - unchanged
   * - abstract LEF antenna figures at the pins
     - 
     - new figures from the new wiring; the chip's antenna check reads them

The port budgets still count from the mean arrival of the block's own
registers, so a neighbour that times its paths against the models needs no
other change.

Release 1.1: what the neighbours saw
-------------------------------------

Release 1.1 keeps the outline (2,870 x 1,910 um), every pin's place and
layer, the keep-out and the TopMetal1 supply straps of release 1.0: the pin
orders in ``views/`` rebuild unchanged, and the abstract LEF has the same
size, pins and layers; only its antenna figures at the pins change with the
wiring inside. What changes, from the release sign-off at commit 77e1f52
(the ranges of insertion delay from the clock check in the same make):

.. list-table:: Release 1.0 and 1.1 at the block's edge
   :header-rows: 1

   * - what
     - release 1.0
     - release 1.1
   * - ``clk`` insertion delay from the pin to the registers, slow corner
     - 3.27 to 3.54 ns (mean 3.39 ns in the clock check; 3.516 ns by the sign-off)
     - 2.45 to 3.20 ns (mean 2.77 ns in the clock check; 2.893 ns by the sign-off)
   * - ``rec_clk`` insertion delay, slow corner
     - 0.72 to 0.73 ns
     - 1.25 to 1.26 ns
   * - power at the workload, typical corner
     - 40.15 mW (clock network 13.06 mW)
     - 24.27 mW (clock network 11.09 mW)
   * - static drop, worst rail
     - 0.081%
     - 0.070%
   * - Liberty timing models
     - arcs with release 1.0's insertion delay
     - rebuilt at the same three corners from the new layout, so every arc from and to a port that counts from a clock moves with the insertion delay above; a chip balanced to release 1.0's models is to be balanced again
   * - abstract LEF size, pins and layers, pin orders, supply straps
     - 
     - unchanged
   * - abstract LEF antenna figures at the pins
     - 
     - new figures from the new wiring; the chip's antenna check reads them

The port budgets still count from the mean arrival of the block's own
registers, so a neighbour that times its paths against the models needs no
other change. The ECO layout of release 1.1 for the kit update changes the
same figures in the same way.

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
     - ``6_filled.gds``
     - kit cells and SRAMs merged, with fill, top cell ``moco``; ``6_final.gds`` is the same layout before fill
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
``make eco-fill eco-views`` writes the same views of it into
``build/moco/eco/``, timed on the updated kit, with the same constraints and
pins as the frozen layout.

Clocks and resets
-----------------

``clk`` (103 MHz) and ``rec_clk`` (50 MHz) are asynchronous to each other
and enter in the middle of the west edge. The block's trees reach the
registers of ``clk`` 2.13 to 2.28 ns after the pin at the slow corner (mean
2.19 ns in the clock check, 2.315 ns by the sign-off), and those of
``rec_clk`` after 1.17 to 1.20 ns (release 1.2; release 1.1: 2.45 to 3.20 ns
and 1.25 to 1.26 ns; release 1.0: 3.27 to 3.54 ns and 0.72 to 0.73 ns). The port budgets
(3.9 ns for the pixel and corrected streams, 11 ns for the record stream)
count from that mean arrival, so a neighbour that launches or captures on
the chip's clock edge at the block's pin must allow for the block's
insertion delay, or the chip balances its own tree to it. The timing models
carry the insertion delay in their arcs.

``rst_n`` and ``rec_rst_n`` are asserted asynchronously and released through
two-stage synchronizers inside the block, so they need no timing at the
chip level beyond a release within one period of its clock (9.7 ns bound).
The shift-field band unit and the record FIFO's write side see a reset two
or three ``clk`` edges after its assertion, so ``clk`` must run while a reset
is asserted. At power-up, both resets must be asserted together across at
least three ``clk`` edges. The record FIFO's drop count has no reset of its own and is
cleared only while both sides of the block are in reset. Without that, the
first record after power-up can report drops that never happened.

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
rail. The sign-off's static analysis feeds ``VDD`` at 322 points and ``VSS``
at 313, one where each of those chip straps, at y = 95 um and every 200 um
above it, crosses a TopMetal1 strap of the block, with ideal supplies there.

.. list-table:: Drop, power and electrical margins at the release 1.2 sign-off (commit cd53d0e)
   :header-rows: 1

   * - figure
     - frozen layout
     - ECO layout
   * - static drop, VDD
     - 0.066% (0.79 mV), worst at ``clkbuf_leaf_2__00555__copy1_leaf`` (1272.9, 1424.6 um)
     - 0.061% (0.74 mV), worst at ``clk_tap_3_1`` (1266.7, 1425.5 um)
   * - static drop, VSS
     - 0.052% (0.63 mV), worst at ``clk_trunk_east_strip_3`` (2152.6, 968.1 um)
     - 0.046% (0.56 mV), worst at ``u_correlator.gen_lane[0].lane.product[13]$_DFF_P_`` (1259.5, 1429.1 um)
   * - power at the workload, typical corner
     - 24.46 mW: internal 18.60, switching 5.70, leakage 0.16; of it the
       clock network 11.25 and the SRAMs 2.08 (release 1.1: 24.27 mW, clock
       network 11.09; release 1.0: 40.15 mW, 13.06)
     - 24.20 mW, clock network 10.94 (release 1.1: 24.06 mW)
   * - worst slew against its limit, slow corner
     - 0.469 ns of 0.595 ns at ``B1.mem/A_WEN``
     - 0.515 ns of 0.595 ns at ``B1.mem/A_WEN``
   * - worst capacitance against its limit, slow corner
     - 248.3 fF of 300 fF at ``u_warp.u_queue.rb_din[42]$_DFFE_PP_/Q``
     - 272.3 fF of 300 fF, same pin
   * - fanout
     - 8 of 8 at ``_31355_/Y``
     - 8 of 8, same pin
   * - clock slew at the registers, typical corner
     - 81.8 ps of 150 ps
     - 84.6 ps of 150 ps

Release 1.3's frozen layout is the same database, and its release
sign-off gave the same figures. Its ECO layout, whose SRAM feeds moved,
draws 24.21 mW and drops 0.061% on VDD. With the fill counted as grounded
metal the frozen layout draws 24.53 mW and the ECO 24.29 mW.

The power figure takes the activity of every pin (100% of 196,785 pins
annotated on the frozen layout) from the testbench's ``workload`` run, 1,129,345 cycles of
``clk`` with ``clk`` at 9.708 ns and ``rec_clk`` at 20 ns, simulated on the
final netlist without cell delays, so glitch power is left out.

Keep-out
--------

A 150 um square at the south-east corner of the block holds no cells, no
wires, no supply straps and no fill, and carries placement and routing
blockages on every layer, for the chip's process monitor. The floorplan
check reads the filled GDS of each layout and finds no shape on any layer
inside it.

Fill and density
----------------

Both layouts are handed over filled. The fill is in the GDS alone
(``build/moco/6_filled.gds`` and ``build/moco/eco/6_filled.gds``, from
``make fill`` and ``make eco-fill``), as plain boxes on the kit's filler
datatype (22) in the top cell ``moco``; the DEF, the netlists and the
abstract hold none. It covers Metal1 to Metal5 and TopMetal1 over the
block, with none inside the SRAMs on Metal1 to Metal4, and Activ and
GatPoly where no cell stands. It keeps 1.2 um from the outline on Metal1 to
Metal5, Activ and GatPoly and 4.9 um on TopMetal1, so that an abutting
neighbour's shapes at the edge break no spacing rule, and keeps clear of
the keep-out by the same margins.

The sign-off's density deck (``signoff run signoff/moco_density.toml
--only drc`` and ``signoff/moco_eco_density.toml``) passes every rule on a
layer that the block draws, over the die and in every 800 um window:

.. list-table:: Density of the filled layouts (runs/density-1.3.rst)
   :header-rows: 1

   * - layer
     - rule: die; window
     - frozen: die (windows)
     - ECO: die (windows)
   * - Activ
     - 35 to 55%; 25 to 65%
     - 38.18% (35.70 to 39.57%)
     - 38.17% (35.69 to 39.56%)
   * - GatPoly
     - at least 15%
     - 26.92% (23.01 to 30.68%)
     - 26.92% (23.01 to 30.69%)
   * - Metal1
     - 35 to 60%; 25 to 75%
     - 41.27% (39.81 to 42.37%)
     - 41.27% (39.80 to 42.37%)
   * - Metal2
     - 35 to 60%; 25 to 75%
     - 36.94% (28.68 to 45.50%)
     - 36.94% (28.69 to 45.47%)
   * - Metal3
     - 35 to 60%; 25 to 75%
     - 38.63% (29.99 to 47.35%)
     - 38.62% (29.99 to 47.35%)
   * - Metal4
     - 35 to 60%; 25 to 75%
     - 37.67% (30.91 to 42.80%)
     - 37.64% (30.95 to 42.68%)
   * - Metal5
     - 35 to 60%; 25 to 75%
     - 39.56% (32.45 to 43.31%)
     - 39.53% (32.46 to 43.38%)
   * - TopMetal1
     - 25 to 70%
     - 29.44% (27.97 to 30.62%)
     - 29.41% (28.02 to 30.57%)
   * - TopMetal2
     - 25 to 70% (the chip's)
     - 0.00% (0.00 to 0.00%)
     - 0.00% (0.00 to 0.00%)

TopMetal2 is the chip's. The block draws nothing on it and its fill puts
nothing there, so the kit's minimum TopMetal2 density (TM2.c, 25%) is left
to the chip's straps and fill over the block's area; it is the one open
row of the density configurations. The sign-off's DRC, main and extra
rules, its LVS and a stricter copy of the kit's antenna deck pass on the
filled GDS of both layouts.

The extraction reads the database, which holds no fill, so the views'
SPEF and Liberty models leave the fill out. Its effect is bounded by timing
a copy of the layout in which every metal fill box is grounded metal
(``make fill-timing``); the figures with that bound are in the README and
the release notes, and every target holds with it.

Antennas
--------

The abstract LEF gives each signal pin its antenna gate, diffusion and
metal areas from the final layout, so the chip's router can judge the wires
that it adds to the block's pins. Inside the block the GDS passes the kit's
antenna rules under a stricter copy of the deck, which takes only diffusion
that the layers up to each one join as protection (``make antenna-strict``).

