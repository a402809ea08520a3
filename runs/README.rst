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

Records: ``lanes-survey.rst`` (the choice of ``LANES``), ``rowbuf-schedule.rst``
(the row-buffer port model), ``first-placement.rst``.

The 13-lane placement misses the period by 1.37 ns on a few paths (TNS
-1.53 ns), against the aim of staying within about 5% of 9.708 ns. The
synthesis estimate put the worst paths in the warp's fetch schedule
(``u_warp.u_schedule``), and placement repair at 16 lanes had met them; the
paths of this run have not been read yet.
