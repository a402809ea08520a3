Release 1.4 sign-off runs
=========================

The record
----------

Both databases were laid out again, so on the working build ``signoff run
--record`` renewed ``runs/signoff.csv`` for both configurations with the
checks that give its figures (bench, size, placement, routing, power,
slack, parasitics, constrained, exceptions, sdc, electrical and clocks, and
frozen and goals for the ECO), at commit ec296c0. The fingerprints in
``views/`` were written from the same build by ``make frozen-manifest`` and
``make eco-manifest``.

The release sign-off at commit ec296c0
--------------------------------------

``make signoff SIGNOFF_ARGS=--release`` at commit ec296c0, on the working
build of that commit (every layout stage's inputs unchanged, so make redid
none), from 09:01 to 10:34 on 2026-12-25, with the ECO's density run beside
it for its first 20 minutes. Excerpt of the frozen layout's sign-off:

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 165 s
    PASS  slack        39 of 39 items passed, 165 s
    PASS  clocks       16 of 16 items passed, 289 s
    PASS  rtl          7 of 7 items passed, 1416 s
    PASS  power        4 of 4 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 1898 s
    PASS  lvs          11 of 11 items passed, 2025 s
    PASS  drc          3 of 3 items passed, 2083 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      14 of 14 items passed, 2127 s
    PASS  ir           2 of 2 items passed, 2636 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS moco: 31 passed; not applicable: frozen, levels, faults

The project's scripts on the frozen layout in the same run: scan shift
passed on all 8 chains; reset from X passed on the netlist and the RTL; all
ten runs of ``make rdc-sim`` passed; the floorplan check passed on the DEF
and the filled GDS; the clock check passed (skew 0.180 ns on the flow's
extraction, leads 1.035 to 1.074 ns, 187 hold cells); the stricter antenna
deck found 0 violations; the fill's bound (``make fill-timing``) passed
parasitics, slack, clocks and power (setup +1.219 ns, hold +0.076 ns, skew
0.201 ns, 24.50 mW).

and of the ECO's, on the layout that ``make eco`` built (63 banned
instances replaced, none left, 16 taps balanced, 8 SRAMs fed again, 21
groups padded, 25 hold cells added, 16 of 53,707 legal cells moved):

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        39 of 39 items passed, 202 s
    PASS  clocks       16 of 16 items passed, 412 s
    PASS  frozen       4 of 4 items passed, 438 s
    PASS  drc          3 of 3 items passed, 2299 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      14 of 14 items passed, 2351 s
    PASS  ir           2 of 2 items passed, 2759 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moco_eco: 32 passed; not applicable: levels, faults

The project's scripts on the ECO layout: the floorplan check on the DEF and
the filled GDS, the clock check (skew 0.195 ns on the flow's extraction,
leads 0.966 to 1.041 ns, 25 hold cells added), the stricter antenna deck (0
violations) and the fill's bound (``make eco-fill-timing``: setup +0.889 ns,
hold +0.046 ns, skew 0.283 ns, 24.33 mW) passed. ``make signoff`` exited 0
at 10:34, after 1 hour 33 minutes, at most 12.0 GB in one process.

Density
-------

On the same build, ``signoff run signoff/moco_density.toml --only drc`` and
``moco_eco_density.toml`` left only ``rule/TM2.c`` open on each layout
(1,730 s and 1,126 s), as ``signoff/pending`` lists:

::

    OPEN  drc          3 of 4 items passed, 1126 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1435.00, 955.00) in moco

The density by layer is in ``density-1.4.rst``.

CI
--

``.ci/run`` from a fresh clone of commit ec296c0 with an empty HOME passed
in 16 minutes 33 s, with the release sign-off running beside it; a first CI
run at commit 581cc68, with two ``--record`` runs beside it, had passed in
the same time.
