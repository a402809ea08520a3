Clock trees and the SRAMs' early branch
=======================================

The register tree of ``clk`` is built by the tree builder over 10,576
registers (clock gates included) with a fanout limit of 8, buffers at most
151 um apart and a skew bound of 0.2 ns. The SRAM clock pins are taken off
the clock before the tree is built, so that they are not balanced with the
registers, and are then given a lead of about 0.9 ns at the slow corner, as
the design review asks (DR-5). Three tries were needed to get the lead
repeatable. All figures below are at the slow corner, on placement wire
estimates unless stated.

First try: pins on register-tree nets
-------------------------------------

Each SRAM clock pin was joined straight to the tree net nearest to it among
those whose driver switched 0.9 ns before the registers' mean (3.20 ns). The
leads came out anywhere from -0.24 ns to 0.80 ns::

   RB1.mem/A_CLK latency 2.861 ns, lead 0.340 ns
   T0.mem/A_CLK latency 3.443 ns, lead -0.241 ns
   RB2.mem/A_CLK latency 2.401 ns, lead 0.801 ns

The nets near a macro with the right arrival are mid-level nets with small
drivers, up to 540 um away, and the macro's clock pin and the stub to it
slow them down, for that net's registers too. A buffer of its own beside each
pin (second try) did not help: the stubs to the buffers' inputs stayed long,
and one pin ended at 5.9 ns.

Third try: a small tree for the SRAMs
-------------------------------------

The eight pins now get a tree of their own, built by the tree builder on the
net ``sram_clock`` from a root buffer at the middle of the pins (10 levels,
0.71 ns from the root). The root's input is fed from a register-tree net
chosen by arrival and distance to the root. Inverters of the tree were first
left out of the candidates, which left a gap between 1.0 and 1.5 ns and the
lead at 1.24 ns. With inverters in, the first feed gave 0.85 ns, but later
builds landed 0.12 to 0.36 ns off, because the stub to the root adds a delay
that the ranking cannot see. The flow therefore tries the twelve best
candidates and keeps the one nearest the aim::

   SRAM tree: 1.177 ns from the root's feed to the pins
     feed clknet_10_2_0_clk at 0.895 ns: SRAM latency 1.811 ns, -0.355 ns from the aim
     feed clknet_12_3_0_clk at 1.110 ns: SRAM latency 2.287 ns, +0.121 ns from the aim
     feed clknet_10_1_0_clk at 0.897 ns: SRAM latency 1.985 ns, -0.182 ns from the aim

The window was then set to 0.15 ns either side of 0.9 ns, both in the flow
and in the clock check, since no candidate came closer than 0.12 ns in that
build.

.. list-table:: Clock figures of the final layout at commit ff1abe6, extracted, slow corner
   :header-rows: 1

   * - figure
     - value
   * - ``clk`` registers, insertion delay
     - 3.27 to 3.54 ns, mean 3.39 ns
   * - ``clk`` register skew
     - 0.28 ns
   * - ``rec_clk`` registers, insertion delay
     - 0.72 to 0.73 ns
   * - SRAM clock lead
     - 1.02 to 1.04 ns (make check-clock)
   * - hold buffers inserted after the tree and at global route
     - 47 and 446

The tree as it stands at release 1.0
------------------------------------

The figures below come from the routed netlist and the sign-off timing
report (slow corner, mode func) of the release build, the ``make signoff``
at commit aac6c66; the record Clock tree by level lists every level with
the cells it uses, and is generated from the same files.

.. list-table:: The ``clk`` tree of the release build
   :header-rows: 1

   * - figure
     - value
   * - cells of the tree (buffers, inverters, 18 clock gates, the SRAM branch)
     - 3,373
   * - levels from the pin to a register
     - 42 to 47, median 44
   * - the first 13 levels
     - one chain of 13 inverters (nine ``inv_8``, one ``inv_4``, three ``inv_2``)
       before the first branch
   * - levels 1 to 41 (the trunk)
     - 726 cells, 536 of them (74%) driving one pin only
   * - levels 42 to 47 (the leaves)
     - 2,647 cells driving the 10,576 register clock pins, mostly ``buf_2``,
       ``inv_4`` and ``inv_8``
   * - buffers and inverters of drive strength 1
     - 251 of 3,355, most of them in the trunk (levels 23 to 42)
   * - insertion delay of the registers, sign-off clocks check, slow corner
     - mean 3.516 ns, skew 0.253 ns
   * - worst setup path: launch clock arrival (late) / capture (early)
     - 3.719 ns / 3.348 ns, 43 cells each
   * - shared part of the two clock paths
     - 16 cells, to ``clkbuf_15_1_0_clk``: 1.181 ns late, 1.069 ns early
   * - not shared, launch (late) / capture (early)
     - 2.538 ns / 2.280 ns
   * - clock reconvergence pessimism credit
     - 0.113 ns
   * - estimated OCV cost of the part not shared (derates 0.95 and 1.05)
     - 0.241 ns, 2.5% of the period, besides the 0.3 ns setup uncertainty

The tree builder ran with a fanout limit of 8, buffers at most 150 um apart
and a skew bound of 0.2 ns, and with every buffer and inverter of the kit
open to it. The clock pin sits in the middle of the west edge of a die
2,870 um wide, so the trunk crosses up to about 2.8 mm. At 150 um a stage it
becomes a long chain of repeaters, many of them single-fanout inverter
pairs, and where a stage drives a short wire the builder took drive-1 and
drive-2 cells. The registers of any two leaves therefore share only the
first 16 cells of about 43, and the 0.241 ns of derate on the rest comes
off the setup margin of every path between distant leaves, with the
0.113 ns of pessimism credit covering the shared part only. The deep trunk
also makes the insertion delay (3.5 ns, a third of the period) that the
neighbours must allow for at the pins. Setup (+0.849 ns) and hold
(+0.084 ns) pass at sign-off with this tree, and the layout is frozen, so
it stays as it is in release 1.0; it is listed as an open weakness.

What would be tried next, one change a run, each judged after the clock
tree stage by the tree's depth, the shared part of the worst paths, the
insertion delay and the setup slack:

- Drop the 150 um bound on the buffer distance, or raise it to what a
  drive-8 or drive-16 buffer carries on Metal4 and Metal5 within the slew
  limit, so that the trunk needs fewer repeaters.
- Give the builder only drive-4 to drive-16 buffers for the trunk and a
  drive-16 root, so that no drive-1 cell sits above the leaves.
- Route the trunk on Metal4 and Metal5 under a non-default rule with double
  width and spacing, for lower resistance and coupling per stage.
- Cluster the leaves by region before the trunk is built, so that registers
  that talk to each other (the warp's gather, a correlator lane) share more
  of their clock path and more pessimism is credited back.

