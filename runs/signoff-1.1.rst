Release 1.1 sign-off runs
=========================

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
