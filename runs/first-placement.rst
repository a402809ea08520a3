First placement at 16 lanes
===========================

This is the first run of the full RTL through synthesis, floorplan, scan swap,
global placement, repair and detailed placement (``make place``), with
``LANES`` at its default of 16 and the outline at the plan's estimate of
2,680 x 1,790 um. Timing is at the placement stage: ideal clocks, wires
estimated from placement, both corners loaded.

.. image:: moco_placed.png
   :width: 100%

Results
-------

.. list-table:: Synthesis and placement
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (registers)
     - 53,374 (11,524)
   * - placed standard cells
     - 62,659
   * - standard-cell area
     - 1.183 mm2
   * - utilization, cells and macros over the core
     - 65%
   * - setup WNS, TNS (slow corner)
     - +0.17 ns, 0
   * - hold WNS (fast corner, before the clock tree)
     - -0.60 ns, at the SRAM data inputs
   * - routing estimate of global placement, top 1% of bins
     - 0.96 of the target

.. list-table:: Placed cells by class
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - scan flip-flops
     - 11,524
     - 731,976
   * - clock gates
     - 36
     - 1,110
   * - tie cells
     - 3,664
     - 26,592
   * - buffers
     - 6,503
     - 49,771
   * - inverters
     - 9,383
     - 53,273
   * - other logic
     - 31,549
     - 320,552
   * - SRAM macros
     - 8
     - 1,883,882

These counts are of the 16-lane netlist of this first run. The release
build's cells, at 13 lanes, are counted by class and by unit in the run
record Size account.

The worst setup paths end in the warp's fetch schedule
(``u_warp.u_schedule.place_valid``). The hold misses at the SRAM inputs are
the ones that the early SRAM clock branch is planned to clear (design review
DR-5), and nothing repairs hold before the clock tree.

The outline does not fit the netlist. The plan counted about 6,700 flip-flops
and 0.70 mm2 of cells after scan, and the netlist has 11,524 flip-flops
(binning 3,211, warp 2,872, correlator 2,686) and 1.18 mm2 of placed cells, so
the core is 65% full and the floorplan check fails its utilization band of 51%
to 57%. A trial with the measured cell area in the outline's derivation gave a
die of 2,920 x 1,950 um, 54.7% utilization, every floorplan check passing,
a warp channel of 284 um and a correlator channel of 404 um, and a setup WNS
of +0.71 ns. The die stays at the plan's estimate until the RTL is frozen and
``LANES`` is chosen; the cell count is about twice the planned 31,000, so even
12 lanes will not bring it near.

What was checked
----------------

The early sign-off passes on the placed layout in both modes (constraints,
exceptions and their reasons, nothing unconstrained), and the equivalence
checker proves the placed netlist equal to the RTL with ``scan_en`` held low.
Not checked at this stage: the clock tree, hold repair, routing, parasitics,
the power grid's drop and the scan chains, which are not stitched yet.

The sign-off's crossing check, run by hand on the placed layout, passes the
record FIFO's entries and fails the reset: in functional mode the raw
``rst_n`` reaches the clear pins of 830 registers. Synthesis builds the test
bypass of the top's reset synchronizer (``test_mode ? rst_n : stage2``) from
gates with the consensus term ``rst_n & stage2``, which keeps the output from
glitching but leaves a path from ``rst_n`` that case analysis cannot cut:

.. code-block:: text

   rst_n_sync = (stage2 & rst_n) | !((test_mode | !stage2) & !(rst_n & test_mode))

Synthesis warns of it (a choice before a clear built of gates) and asks for a
multiplexer cell there. The record unit's synchronizers came out as
``sg13g2_mux2_1`` and pass. The fix belongs in the synchronizer wrapper, as
an instantiated kit multiplexer.
