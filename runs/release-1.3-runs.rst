Release 1.3: the runs that decided the fill
===========================================

Each run below changed or settled a part of the release 1.3 fill, failed
ones too. All were made on this machine on 2026-12-24 on release 1.2's
databases (the build of commit cd53d0e, whose fingerprints equal the
committed ones), which release 1.3 leaves unchanged. Densities are of the
whole die (5,481,700 um2), as the kit's density deck takes them; "fill" is
the share of the die that the fill adds on a layer.

Density of release 1.2
----------------------

The kit's density deck (``density.drc``, four threads, 904 s) on release
1.2's frozen GDS, unfilled:

::

    Activ      Density % = 37.74%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 26.77%  [Min = 15.00%]
    Metal1     Density % = 40.21%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 16.30%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 18.95%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 18.93%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  8.28%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.76%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Besides the global minimums of Metal2 to Metal5, TopMetal1 and TopMetal2,
the window minimum failed in 25 (Metal2), 22 (Metal3), 22 (Metal4) and 28
(Metal5) of the 28 windows, at 5.0% to 24.9%. The ECO's GDS gave the same
figures within 0.01%. Inside an SRAM's outline the SRAM's own metal covers
38.4% (Metal1), 38.1% (Metal2), 41.3% (Metal3) and 47.9% (Metal4), and our
grid 12.5% of Metal5, so no window over the SRAMs needs fill on Metal1 to
Metal4.

Fill
----

.. list-table::
   :header-rows: 1

   * - run
     - fill (Metal2, Metal3, Metal4, Metal5, TopMetal1)
     - what it showed
   * - A: one process; 1.0 um from drawn metal, 5 x 2 um boxes 1.2 um apart, then 1.2 um squares 0.6 um apart, on one grid; Metal2 alone
     - Metal2 13.6% (29.9% in all)
     - far below 35%, and 18 minutes for one layer: testing 1.7 million small candidate boxes against the whole layer at once. The fill is cut into 100 um strips in worker processes from here on (under 2 minutes for every layer on eight)
   * - B: 0.6 um from drawn metal; 5 um squares 1.5 um apart, then 5 x 2, 5 x 1 and 2 x 1 um boxes along the routing direction, 0.6 um apart
     - 15.8%, 15.6%, 20.3%, 31.5%, 24.3%
     - Metal2 32.1% and Metal3 34.5% in all, below 35%; Metal4, Metal5 and TopMetal1 met
   * - C: B with the kit's 0.42 um from drawn metal and squares 0.8 um apart on Metal2 and 3
     - 19.6%, 19.1%
     - 35.9% and 38.1%. Squares 0.6 um apart on Metal2 gave only 0.6% more and would fill open ground to 80%, over the window maximum of 75%, so 0.8 um (74%) stays
   * - D: C with each pass run again on its grid moved by half a pitch
     - 21.1%, 20.4%, 21.8%, 33.4%, 26.7%
     - 37.4%, 39.4%, 40.7%, 41.7% and 32.4% in all. The kit's density deck on this GDS (574 s): every rule met but TopMetal2's (lowest windows: Metal2 29.5%, Metal3 30.8%, Metal4 34.4%, Metal5 34.6%). The sign-off's main DRC and density on it (``moco_density``): only ``rule/TM2.c`` failed; its LVS passed (930 s)
   * - D, timed with the fill as grounded metal (``make fill-timing``)
     - wire capacitance 501.3 to 534.1 pF at the typical corner (+6.5%); clock nets +12.7%, other nets +6.3%
     - frozen setup +0.616 ns, hold +0.049 ns; ECO +0.254 ns, +0.068 ns. But register skew 0.242 ns (aim 0.25), mean insertion 2.442 ns (2.5) and power 24.757 mW, over the 24.75 mW aim: the clock network took 11.25 to 11.53 mW
   * - E: D with no fill within 2 um of a clock wire on its layer or within 1 um of it on the next layers
     - 19.5%, 18.6%, 18.7%, 31.3%, 23.7%
     - clock nets' capacitance +2.7% in place of +12.7% (other nets +4.7%); Metal2 35.8% in all. With 0.5 um on the next layers: +3.3%, and Metal2 only 0.1% more, so 1 um stays
   * - F: E with the kit's 0.42 um between fill boxes in the later passes on Metal2 and 3 (the release 1.3 fill)
     - 20.6%, 19.7%, 18.7%, 31.3%, 23.7%
     - 36.9%, 38.6%, 37.7%, 39.6% and 29.4% in all; lowest windows 28.7%, 30.0%, 30.9% and 32.5% on Metal2 to Metal5 (``runs/density_table.py``)

The fill of the ECO's GDS, made afresh by the same stage, differs from the
frozen one's by under 0.05% of the die on any layer (``6_fill.txt`` of each
build).

The sign-off's DRC with the extra rules (a plain ``signoff run
signoff/moco_eco.toml --only drc``) on fill D of release 1.2's ECO layout
passed, 2,771 s:

::

    PASS  drc          3 of 3 items passed, 2771 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Timing with the fill
--------------------

The bound runs of fill F on the working build (``make fill-timing`` and
``make eco-fill-timing``, the sign-off's ``parasitics``, ``slack``,
``clocks`` and ``power`` on the DEF with the fill as VSS metal), against
the sign-off of the unfilled databases, and the SRAM leads from
``runs/release_figures.tcl`` on the same extractions:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, unfilled
     - frozen, fill bound
     - ECO of release 1.2, unfilled
     - ECO of release 1.2, fill bound
   * - setup WNS, function mode (ns)
     - +0.683
     - +0.645
     - +0.458
     - +0.353
   * - hold WNS, fast corner (ns)
     - +0.058
     - +0.062
     - +0.081
     - +0.082
   * - register skew, ``clock_skew_ns`` (ns)
     - 0.192
     - 0.193
     - 0.230
     - 0.242
   * - mean insertion, ``clock_latency_ns`` (ns)
     - 2.315
     - 2.339
     - 2.663
     - 2.694
   * - power at the workload (mW)
     - 24.46
     - 24.53
     - 24.20
     - 24.28
   * - SRAM leads (ns)
     - 1.010 to 1.045
     - 1.016 to 1.072
     - 1.005 to 1.086
     - 1.015 to 1.122 (``B1.mem``)
   * - wire capacitance, typical corner (pF)
     - 501.3
     - 525.5
     - 551.8
     - 578.3

With fill D, before the clock keep-out, the frozen bound had been +0.616 /
+0.049 ns, skew 0.242 ns, insertion 2.442 ns and 24.757 mW.

The ECO's lead of ``B1.mem`` with the fill's bound, 1.122 ns, left the
window. The fill raises the leads because the registers' clock wires gain
more capacitance than an SRAM's short feed. The ECO now feeds again any
SRAM whose lead, on its estimates less their known excess, leaves 0.95 to
1.05 ns, aiming at 1.02 ns (``flow/eco.tcl``). Run in a copy of the
working build:

::

    SRAM B1.mem fed again: lead 1.138 ns from clk_trunk_east_1_6_6_clk, now 1.058 ns from clk_tap_5_1_delay1_clk on the estimates
    SRAM RB0.mem fed again: lead 1.093 ns from clk_trunk_west_0_2_2_clk, now 1.069 ns from clk_trunk_west_0_2_3_clk on the estimates
    SRAM RB1.mem fed again: lead 1.140 ns from clk_trunk_east_0_4_5_clk, now 1.056 ns from clk_tap_6_0_delay1_clk on the estimates
    SRAM RB2.mem fed again: lead 1.177 ns from clk_trunk_west_0_2_2_clk, now 1.076 ns from clk_tap_2_0_delay1_clk on the estimates
    SRAM RB3.mem fed again: lead 1.173 ns from clk_trunk_east_0_4_5_clk, now 1.069 ns from clk_tap_5_0_delay1_clk on the estimates
    SRAM T1.mem fed again: lead 1.095 ns from clk_trunk_east_1_4_4_clk, now 1.033 ns from clk_tap_6_1_delay1_clk on the estimates
    eco: srams_fed_again 6

The ECO's leads became 0.987 to 1.062 ns unfilled (clock check) and 1.017
to 1.088 ns with the fill's bound; its register spread in the clock check
0.208 ns (aim 0.30), hold cells 69, cells moved 15 of 53,716 as before. The
sign-off's slack on it: setup +0.457 ns, hold +0.061 ns unfilled (the
hold falls, since the feeds now give the SRAMs less lead), and +0.353 /
+0.069 ns with the fill's bound. This is the release 1.3 ECO.

Unchecked
---------

The fill's effect on timing is bounded, not extracted: the extraction
reads the database, which holds no fill. The bound treats the fill as
grounded metal, which adds at least the capacitance of the floating fill,
and it leaves the Activ and GatPoly fill out, which lie only where no cell
stands. The views (SPEF, Liberty) are those of the unfilled database.
