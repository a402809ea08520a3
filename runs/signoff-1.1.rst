Release 1.1 sign-off runs
=========================

The release sign-off at commit 77e1f52
--------------------------------------

The record first: on the working build of commit 5a32dc7, whose sources
differ from commit 77e1f52 only in the record and the pending list and
whose databases' fingerprints equalled the committed ones on this machine, ``signoff run
--only bench,size,placement,routing,power,slack,sdc,constrained,exceptions,record
--record`` for ``moco`` and the same with ``frozen`` for ``moco_eco`` wrote
the 17 figures of each into ``runs/signoff.csv`` (the command refuses
``--record`` in a release run, and a release compares with the record).

Then ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
77e1f52, with an empty build folder and the locked files beside the
checkout, from 03:23 to 04:47 on 2026-12-24 (1 hour 24 minutes of wall
time on this machine's 15 cores, at most 8.9 GB of memory in one process, a
build folder of 4.7 GB). With ``--release`` both sign-offs in it are
``signoff run --release``: nothing may be open, so a pending item counts as
a failure. Excerpt of the frozen layout's sign-off:

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 136 s
    PASS  clocks       16 of 16 items passed, 284 s
    PASS  lvs          11 of 11 items passed, 1387 s
    PASS  power        4 of 4 items passed, 1464 s
    PASS  drc          3 of 3 items passed, 1742 s
    PASS  ir           2 of 2 items passed, 2317 s
    FAIL  goals        6 of 9 items passed, 0 s
            fail placed_cells: 54115 (at most 50000) [open: ...]
            fail clock_latency_ns: 2.893 (at most 2.5) [open: ...]
            fail clock_skew_ns: 0.78569 (at most 0.25) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL moco (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

and of the ECO's, on the layout that ``make eco`` built in the same run
(68 banned instances replaced, none left, 0 of 54,055 legal cells moved, 694
cells added, 1,388 nets routed again, RB1 and T0 fed again):

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        39 of 39 items passed, 152 s
    PASS  frozen       4 of 4 items passed, 346 s
    PASS  drc          3 of 3 items passed, 2118 s
    PASS  ir           2 of 2 items passed, 2471 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moco_eco: 32 passed; not applicable: levels, faults

The three failed goals are the missed aims, each marked open by the pending
list. Every other check passed on both layouts: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
rebuilt and record, and frozen on the ECO. The figures equal those of the
make signoff at commit 2cf1150 below, whose databases are the same.

The project's scripts in the same make, on both layouts: the scan shift
passed on all 8 chains; the reset from X passed on the netlist and the RTL;
the floorplan check passed every item (the frozen outline, 55.0% routed
utilization, 55.1% for the ECO); the stricter antenna deck read 31 rules and
found 0 violations on each GDS; the clock check passed the levels (13 to
23), drive strengths (no drive-1 cell above the leaves) and the SRAM leads
(1.016 to 1.092 ns frozen, 1.012 to 1.072 ns ECO), and listed its two aims
as open: register spread 0.752 ns and mean insertion 2.769 ns on the frozen
layout, 0.788 ns and 3.100 ns on the ECO.

A release run of over 10,000 cells leaves out the kit's extra DRC rules
(590 rules ran, with the note "the kit's extra rules were not run"). On the
same build, a plain ``signoff run signoff/moco_eco.toml`` from 04:49 to
05:52 ran them on the ECO layout: 862 rules, no marker, and ``SIGNOFF PASS
moco_eco: 32 passed; not applicable: levels, faults``. Then a plain
``signoff run signoff/moco.toml`` from 05:58 to 06:50 ran them on the
frozen layout: 862 rules, no marker, and ``SIGNOFF OPEN moco (not signed
off): 30 passed; open: goals; not applicable: frozen, levels, faults``,
the three goals failing as open items of the pending list and nothing else
failing.

Figures of the release run (report.json of each sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - routed standard cells
     - 54,115
     - 54,809
   * - power at the workload, typical corner; clock network
     - 24.27 mW; 11.09 mW
     - 24.06 mW; 10.81 mW
   * - clk mean insertion delay, register skew (sign-off clocks)
     - 2.893 ns, 0.786 ns
     - 3.235 ns, 0.811 ns
   * - setup / hold WNS, function mode
     - +0.636 / +0.058 ns
     - +0.376 / +0.090 ns
   * - setup / hold WNS, shift mode
     - +1.668 / +0.058 ns
     - +1.499 / +0.090 ns
   * - static IR drop, worst rail
     - 0.070%
     - 0.062%
   * - utilization (sign-off placement)
     - 55.0%
     - 55.1%
   * - wire length
     - 3,383,424 um
     - 3,388,056 um
   * - testbench run time in the sign-off
     - 19.5 s
     - 20.9 s
   * - lines / branches covered; mutants caught, all / control
     - 99.4% / 97.8%; 86.7% / 75.0%
     - the same


The ``make signoff`` at commit 2cf1150
--------------------------------------

Run in the working build (``build/moco`` of stages built at that commit),
from 20:08 on 2026-12-23, on this machine's 15 cores. The frozen layout's
sign-off ran in full; the make was stopped in its ECO part, ten minutes into
the ECO's sign-off, because the DRC with the kit's extra rules (97 minutes
on the frozen layout) would not have ended within the session. Excerpt of
the frozen layout's sign-off (``signoff run signoff/moco.toml``):

::

    PASS  drc          3 of 3 items passed, 5814 s
    PASS  lvs          11 of 11 items passed, 2252 s
    PASS  slack        39 of 39 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  power        4 of 4 items passed, 1922 s
    PASS  ir           2 of 2 items passed, 2776 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    FAIL  goals        6 of 9 items passed, 0 s
            fail placed_cells: 54115 (at most 50000)
            fail clock_latency_ns: 2.893 (at most 2.5)
            fail clock_skew_ns: 0.78569 (at most 0.25)
    FAIL  record       12 of 19 items passed, 0 s
            fail power_mw: 24.269, recorded as 40.15 (within 0.803)
            fail synth_cells: 41454, recorded as 49655 (within 993)
    SIGNOFF FAIL moco (not signed off): 29 passed; failed: goals, record; not applicable: frozen, levels, faults

The 29 checks that passed are lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and rebuilt. The goals that passed
are synth_cells (41,454 of at most 42,000), power_mw (24.27 of at most
34.1 mW), die_area_um2 and the three bench goals. The record holds release
1.0's figures, which release 1.1 changes on purpose.

The project's scripts in the same make, on the frozen layout: the scan shift
passed on all 8 chains; the reset from X passed on the netlist and the RTL;
the floorplan check passed every item (the die held to the frozen
2,870 x 1,910 um, 55.0% routed utilization in the band); the stricter
antenna deck read 31 rules and found 0 violations; the clock check failed
its two aims (register spread 0.752 ns against 0.25 ns, mean insertion
2.769 ns against 2.5 ns), which the pending list has listed since, and
passed the leads (1.016 to 1.092 ns), levels (13 to 23) and drive strengths.
