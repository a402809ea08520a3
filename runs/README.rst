Runs
====

.. list-table:: Runs of the flow
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, cells and macros)
   * - first placement, 16 lanes, die 2,680 x 1,790 um (first-placement.rst)
     - 4521e8d
     - detailed placement
     - +0.17
     - 0
     - -0.60 (before the clock tree)
     - 0.96 of target, top 1% of bins
     - not routed
     - 3,067,000 (65% utilization)
   * - placement, 13 lanes, die 2,870 x 1,910 um (make place RESULTS_DIR=build/ci)
     - 2ce71ca
     - detailed placement
     - -1.37
     - -1.53
     - -0.64 (before the clock tree)
     - 0.0995 final global-placement overflow
     - not routed
     - 2,979,059 (55% utilization, 58,377 cells)
   * - placement, 13 lanes, setup repair on the legal placement (make place)
     - 803e5a6
     - detailed placement
     - +1.23
     - 0
     - -0.64 (before the clock tree)
     - 0.0995 final global-placement overflow
     - not routed
     - 2,971,676 (55% utilization, 57,564 cells)
   * - trial route without chains, sign-off timing and layout groups (first-route.rst)
     - f9c4c07
     - GDS
     - -3.41 (constraints read without the built tree)
     - -190.3
     - +0.04
     - 0 (global route, all edges with free tracks)
     - 0 (router)
     - 3,025,731
   * - the same with the tree flag and port buffers (first-route.rst)
     - f9c4c07
     - GDS
     - +1.05
     - 0
     - +0.024
     - 0
     - 0 (router)
     - 3,025,731
   * - first full sign-off, stitched chains (first-route.rst)
     - 5977a9c
     - full sign-off
     - -2.22 (scan ports in functional mode)
     - -13.75
     - +0.030
     - 0
     - 0 (sign-off DRC)
     - 3,025,464 (56% utilization)
   * - full sign-off, SIGNOFF PASS (signoff.rst)
     - ff1abe6
     - full sign-off
     - +0.849 (func), +1.286 (shift)
     - 0
     - +0.084
     - 0
     - 0 (sign-off DRC)
     - 3,025,464 (56% utilization, 62,137 cells without fillers)
   * - ECO after the kit update, full sign-off of the ECO, SIGNOFF PASS (eco.rst)
     - af2e78c
     - full sign-off (make eco-signoff)
     - +0.405 (func)
     - 0
     - +0.095
     - 0
     - 0 (sign-off DRC)
     - 3,025,464 plus 180 hold buffers (no cell moved)

   * - one make signoff over the frozen layout and the ECO, SIGNOFF PASS for both (signoff.rst)
     - f29e048
     - full sign-off of both layouts
     - +0.849 (frozen), +0.405 (ECO)
     - 0
     - +0.084 (frozen), +0.095 (ECO)
     - 0
     - 0 (sign-off DRC, both)
     - 3,025,464 (frozen), plus 180 hold buffers (ECO)
   * - the same make signoff from an empty build folder, with the fingerprint and stricter antenna checks inside, SIGNOFF PASS for both (signoff.rst)
     - 3215c71
     - full sign-off of both layouts
     - +0.849 (frozen), +0.405 (ECO)
     - 0
     - +0.084 (frozen), +0.095 (ECO)
     - 0
     - 0 (sign-off DRC, both)
     - 3,025,464 (frozen), plus 180 hold buffers (ECO)
   * - release 1.1: make signoff SIGNOFF_ARGS=--release from an empty build folder, SIGNOFF PASS for the ECO, the frozen layout failing only its three missed aims (signoff-1.1.rst)
     - 77e1f52
     - full sign-off of both layouts
     - +0.636 (frozen), +0.376 (ECO)
     - 0
     - +0.058 (frozen), +0.090 (ECO)
     - 36 gcell edges over the adjusted capacity by 47 tracks, all with free tracks (33 congested cells)
     - 0 (sign-off DRC, both)
     - 2,974,127 (frozen: 1,090,246 of cells and 1,883,882 of SRAMs)
   * - release 1.2: make signoff SIGNOFF_ARGS=--release from an empty build folder, SIGNOFF PASS for both layouts (signoff-1.2.rst)
     - cd53d0e
     - full sign-off of both layouts
     - +0.683 (frozen), +0.458 (ECO)
     - 0
     - +0.058 (frozen), +0.081 (ECO)
     - 31 congested cells of the routing grid after global routing
     - 0 (sign-off DRC, both)
     - 2,985,257 (frozen: 1,101,375 of cells and 1,883,882 of SRAMs)
   * - release 1.3: make signoff SIGNOFF_ARGS=--release from an empty build folder, both layouts filled, SIGNOFF PASS for both layouts (signoff-1.3.rst)
     - 33e5a1a
     - full sign-off of both layouts, filled GDS
     - +0.683 (frozen), +0.457 (ECO); with the fill as grounded metal +0.645, +0.353
     - 0
     - +0.058 (frozen), +0.061 (ECO); with the fill +0.062, +0.069
     - 31 congested cells of the routing grid after global routing (release 1.2's routing)
     - 0 (sign-off DRC, main and extra rules, both)
     - 2,985,257 (frozen, unchanged)
   * - release 1.4: the record reset retimed, both layouts laid out again, make signoff SIGNOFF_ARGS=--release on the working build, SIGNOFF PASS for both layouts (release-1.4-runs.rst, signoff-1.4.rst)
     - ec296c0
     - full sign-off of both layouts, filled GDS
     - +1.262 (frozen), +0.928 (ECO); with the fill as grounded metal +1.219, +0.889
     - 0
     - +0.065 (frozen), +0.050 (ECO); with the fill +0.076, +0.046
     - not read for this run
     - 0 (sign-off DRC, main rules, both)
     - 2,985,645 (frozen: 1,101,764 of cells and 1,883,882 of SRAMs)

Records: ``lanes-survey.rst`` (the choice of ``LANES``), ``rowbuf-schedule.rst``
(the row-buffer port model), ``first-placement.rst``, ``clock-tree.rst`` (the
SRAMs' early branch), ``first-route.rst`` (the first routed layouts and full
sign-offs), ``signoff.rst`` (the passing full sign-offs, release 1.0 and its worst
paths), ``eco.rst`` (the kit update and the ECO on the frozen layout).
Release 1.1: ``release-1.1-runs.rst`` (every run that decided the release
1.1 design: clock gating, ties, placement, the clock trunk and taps, the SRAM
leads, placement density), ``release-1.1.rst`` (release 1.0 against 1.1,
generated by ``release_compare.py`` with ``clock_figures.tcl``) and
``repair-reasons.rst`` (``repair_reasons.py``, repair cells by reason at
both releases), ``register-arrivals.rst`` (``register_arrivals.tcl``, the
spread of the registers' clock arrivals by clock gate and tap),
``signoff-1.1.rst`` (the release 1.1 sign-off runs) and
``clock_trim_experiment.tcl`` and ``clock_trim_routed_experiment.tcl`` (the
trims of register groups tried after the release sign-off had started, at
the tree stage and on a routed database; not part of the flow).
Release 1.2: ``release-1.2-runs.rst`` (every run that decided the release
1.2 clock design, failed ones too: the trees through the gates, the trim
stage, the ECO's tap balance and hold margin, the tree's power),
``release-1.2.rst`` (releases 1.0, 1.1 and 1.2, generated by
``release_table.py`` with ``release_figures.tcl``) and ``signoff-1.2.rst``
(the release 1.2 sign-off runs); ``register-arrivals.rst`` is regenerated
from the release 1.2 build.
Release 1.3: ``release-1.3-runs.rst`` (every run that decided the fill,
failed ones too: the fill's passes and spacings, the clearance of clock
wires, the bound on the fill's capacitance, the ECO's SRAM feeds),
``signoff-1.3.rst`` (the release 1.3 sign-off runs, the density runs and the
plain runs) and ``density-1.3.rst`` (density by layer and fill by layer of
both filled layouts, from ``density_table.py``). Release 1.4: ``release-1.4-runs.rst`` (the fault of the record FIFO, its
test and the review's cases, and the layout runs that changed the flow, failed
ones too), ``signoff-1.4.rst`` (the release 1.4 sign-off runs) and
``density-1.4.rst`` (density by layer and fill by layer of both filled
layouts). ``moco_layout.png``, the
README's picture, is the routed frozen layout at 6 um a pixel (``make image
IMAGE_DEF=build/moco/6_final.def IMAGE_PNG=runs/moco_layout.png
IMAGE_RESOLUTION=6.0``).
Generated from the release build by the scripts named beside them:
``size-account.rst`` (``size_account.py``, cells by class and unit),
``clock-tree-levels.rst`` (``clock_tree.py``, the clock tree level by level)
and ``signoff-paths.rst`` (``worst_paths.py``, the worst paths of both
layouts).

The 13-lane placement of commit 2ce71ca missed the period by 1.37 ns. Its
paths were not read before the next change, which repairs setup once more
after legalization, since legalizing moves cells away from the crowded pin
edges. The placement of commit 803e5a6 then met the period with 1.23 ns to
spare on the slow corner, with clock gates, scan flops, 5% derates and the
uncertainty in, so the placed-timing aim of about 5% of the period is met.
WNS and hold of routed runs are the sign-off's (slow corner for setup, fast
for hold, extracted); placement rows are the flow's own estimate.
