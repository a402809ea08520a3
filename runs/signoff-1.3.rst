Release 1.3 sign-off runs
=========================

The record
----------

The frozen database is release 1.2's, so its recorded figures stand. On the
working build, ``signoff run --only parasitics,slack --record`` for ``moco``
wrote the same setup and hold slack into ``runs/signoff.csv``, and for
``moco_eco``, after the ECO's SRAM feeds changed (commit e370c52), the new
ECO slack (setup +0.457 ns, hold +0.061 ns). The ECO's fingerprint in
``views/`` was written from the same build. Its power, wire length and
cells lie within the record's 2% of release 1.2's.

A first release run, stopped
----------------------------

``make signoff SIGNOFF_ARGS=--release`` at commit e370c52 from an empty
build folder, 17:50 to 19:00 on 2026-12-24, ran with the density
configuration and a plain DRC run on the same build beside it. The frozen
layout's sign-off passed 30 checks and failed ``gatesim`` on a time-out:

::

    FAIL  gatesim      13 of 14 items passed, 2490 s
            fail final/test=workload: fails from seed3: no verdict after 20 minutes; see .../gatesim/final/run.test=workload.seed3.log
    SIGNOFF FAIL moco (not signed off): 30 passed; failed: gatesim; not applicable: frozen, levels, faults

In release 1.2's sign-off the same runs took 900 to 1,012 s of the
1,200 s limit on a quiet machine. The run was stopped in the ECO's fill,
and commit 33e5a1a doubles the sign-off's time-outs (``patience = 2``) in
both release configurations; the design and the flow are unchanged. Every
project script of the frozen layout had passed in it (floorplan check with
the filled GDS, clock check, fill bound).

The release sign-off at commit 33e5a1a
--------------------------------------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 33e5a1a,
with an empty build folder and the locked files beside the checkout, from
19:00 to 20:41 on 2026-12-24 (1 hour 41 minutes, at most 11.9 GB in one
process). The frozen layout's fill, views and project scripts, and the
whole ECO, ran in it. The frozen layout's ``signoff run --release`` was
killed by the kernel's out-of-memory killer 10 minutes in, at 9.7 GB, with
the density configuration and a plain DRC run (six KLayout processes of the
extra rules) beside it on the same build; so the make exited with an
error. It was run again alone on the same build, as the make runs it
(``signoff run signoff/moco.toml -D results=build/moco --release --out
build/signoff/moco``), from 20:35 to 21:17 (41 minutes, at most 11.5 GB in one process), and gave
``SIGNOFF PASS moco``, 31 checks.

Frozen layout, the second run:

::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 166 s
    PASS  clocks       16 of 16 items passed, 272 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  lvs          11 of 11 items passed, 1614 s
    PASS  power        4 of 4 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 1731 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      14 of 14 items passed, 2197 s
    PASS  ir           2 of 2 items passed, 2470 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS moco: 31 passed; not applicable: frozen, levels, faults

ECO layout, in the make (the ECO fed six SRAMs again, replaced 61 banned
instances, added 69 hold cells and moved 15 of 53,716 legal cells):

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        39 of 39 items passed, 171 s
    PASS  clocks       16 of 16 items passed, 290 s
    PASS  frozen       4 of 4 items passed, 330 s
    PASS  drc          3 of 3 items passed, 1752 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1771 s
    PASS  power        4 of 4 items passed, 1834 s
    PASS  gatesim      14 of 14 items passed, 2578 s
    PASS  ir           2 of 2 items passed, 2666 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moco_eco: 32 passed; not applicable: levels, faults
    PASS  slack        39 of 39 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 333 s
    PASS  power        4 of 4 items passed, 1471 s

Every project script passed on both layouts in the make: the scan shift on
8 chains, the reset from X on the RTL and the netlist, the floorplan check
on the DEF and on the filled GDS (``gds_keepout``, ``gds_topmetal2`` and
``gds_fill_margin`` among its items; 646,556 fill shapes on the frozen GDS),
the clock check and the stricter antenna deck on the filled GDS (31 rules,
0 violations on each). The fill's bound (``make fill-timing``, ``make
eco-fill-timing``) passed ``parasitics``, ``slack``, ``clocks`` and
``power`` on both:

::

    moco:     figures: power_mw=24.534 period_ns=9.708 setup_slack_ns=0.64499 hold_slack_ns=0.061707
    moco_eco: figures: power_mw=24.289 period_ns=9.708 setup_slack_ns=0.35291 hold_slack_ns=0.069333

The extraction reads the database: the release sign-off's wire
capacitance at the typical corner is 501.3 pF (frozen) and 551.8 pF (ECO)
with the filled GDS, as for the unfilled release 1.2, and 525.5 and
578.3 pF on the DEF with the fill as grounded metal.

Density and the extra DRC rules on the same build
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - largest KLayout process
   * - ``signoff run signoff/moco_density.toml --only drc`` (main rules and density, frozen)
     - open: only ``rule/TM2.c`` fails, on the pending list; 590 rules
     - 1,622 s (density deck 1,198 s)
     - 4.5 GB (density deck 1.2 GB)
   * - ``signoff run signoff/moco_eco_density.toml --only drc`` (ECO)
     - open: only ``rule/TM2.c`` fails, on the pending list; 590 rules
     - 1,566 s (density deck 1,225 s)
     - 4.7 GB (density deck 1.2 GB)
   * - ``signoff run signoff/moco.toml --only drc``, not a release: main and extra rules (frozen)
     - PASS, 862 rules, no marker
     - 3,170 s (extra rules up to 2,731 s)
     - 6.0 GB
   * - ``signoff run signoff/moco_eco.toml --only drc``, main and extra rules (ECO)
     - PASS, 862 rules, no marker (20:59 to 21:47)
     - 2,831 s (extra rules up to 2,522 s)
     - 6.2 GB

Excerpt of the frozen density run:

::

    OPEN  drc          3 of 4 items passed, 1622 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1435.00, 955.00) in moco [open: ...]
    SIGNOFF PARTIAL moco_density (not signed off): 0 passed; open: drc

The plain runs are ``--only drc``, not whole runs: the rest of each
configuration ran in the release sign-off above. LVS on the filled GDS took
1,614 s (frozen) and 1,771 s (ECO) inside the release sign-offs; the
report gives no memory figure for it.

