Release 1.2 sign-off runs
=========================

The release sign-off at commit cd53d0e
--------------------------------------

The record first: on the working build of the flow of commit b647dc4, whose
design and flow equal those of commit cd53d0e (the commits between them
change only the record, the fingerprints, the pending list, documents and
record scripts), ``signoff run --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,record
--record`` for ``moco`` and for ``moco_eco`` wrote the 17 figures of each
into ``runs/signoff.csv``, and ``signoff run --only
bench,size,placement,frozen,clocks,goals,record --record`` for ``moco_eco``
renewed its cells-moved figure (0.028%). The command refuses ``--record``
in a release run, and a release compares with the record. The fingerprints
in ``views/`` were written from the same build.

Then ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
cd53d0e, with an empty build folder and the locked files beside the
checkout, from 09:17 to 10:45 on 2026-12-24 (1 hour 28 minutes of wall
time on this machine's 15 cores, at most 8.9 GB of memory in one process, a
build folder of 4.9 GB). With ``--release`` both sign-offs in it are
``signoff run --release``: nothing may be open. Excerpt of the frozen
layout's sign-off:

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 242 s
    PASS  rtl          7 of 7 items passed, 795 s
    PASS  lvs          11 of 11 items passed, 1520 s
    PASS  power        4 of 4 items passed, 1809 s
    PASS  drc          3 of 3 items passed, 1938 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      14 of 14 items passed, 2210 s
    PASS  ir           2 of 2 items passed, 2524 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS moco: 31 passed; not applicable: frozen, levels, faults

and of the ECO's, on the layout that ``make eco`` built in the same run (61
banned instances replaced, none left, 8 taps balanced, 69 hold cells added,
15 of 53,716 legal cells moved, 221 nets routed again, no SRAM fed again):

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 145 s
    PASS  clocks       16 of 16 items passed, 228 s
    PASS  frozen       4 of 4 items passed, 340 s
    PASS  drc          3 of 3 items passed, 1702 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 2343 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moco_eco: 32 passed; not applicable: levels, faults

Every check passed on both layouts: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals and
record, and frozen on the ECO. The goals hold release 1.2's aims: frozen
53,771 routed cells (at most 54,115), 24.46 mW (at most 24.75), mean
insertion 2.315 ns (at most 2.5), register skew 0.192 ns (at most 0.25),
41,454 synthesized cells (at most 42,000); ECO register skew 0.230 ns (at
most 0.30) and 0.028% of the legal cells moved (at most 5%).

The project's scripts in the same make, on both layouts: the scan shift
passed on all 8 chains; the reset from X passed on the netlist and the RTL;
the floorplan check passed every item (the frozen outline, 55.2% routed
utilization on both); the stricter antenna deck read 31 rules and found 0
violations on each GDS; the clock check passed every item: on the frozen
layout register spread 0.150 ns (2.133 to 2.282 ns), mean insertion
2.191 ns, levels 12 to 18, no drive-1 cell above the leaves, SRAM leads
1.010 to 1.045 ns and 171 hold cells (at most 500); on the ECO spread
0.159 ns (at most 0.30), levels 12 to 19, leads 1.005 to 1.086 ns and 69
hold cells added (at most 200).

A release run of over 10,000 cells leaves out the kit's extra DRC rules
(the drc check's note "the kit's extra rules were not run"). On the same
build, a plain ``signoff run signoff/moco_eco.toml`` from 10:52 to 11:56
ran them on the ECO layout: 862 KLayout rules, no marker, and ``SIGNOFF
PASS moco_eco: 32 passed; not applicable: levels, faults``, with the same
figures as the release run (record passed, 20 of 20).
Then a plain ``signoff run signoff/moco.toml`` from 11:56 to 12:42 ran them
on the frozen layout: 862 KLayout rules, no marker, and ``SIGNOFF PASS
moco: 31 passed; not applicable: frozen, levels, faults``, with the same
figures as the release run (record passed, 19 of 19).
