Sizing survey of LANES
======================

``LANES`` is fixed at the first synthesis to come nearest the planned
31,000 placed cells. The full RTL at commit b5f980c (every unit in, before
the clock-gate sharing of the simulation work) was synthesized at 12, 13 and
16 lanes, with the slow Liberty, LEF wire estimates and four threads, by the
synthesis script with ``LANES`` and ``SYNTH_DIR`` set and the other settings
as the Makefile exports them; the command line is in the tools README
(Tools, section Sizing survey).

.. list-table:: Synthesized cells by lane count
   :header-rows: 1

   * - LANES
     - cells
     - flip-flops
     - cell area incl. SRAMs (um2)
     - estimated WNS (ns)
   * - 12
     - 50,763
     - 10,913
     - 2,787,525
     - -1.78
   * - 13
     - 49,457
     - 10,644
     - 2,763,922
     - -1.89
   * - 16
     - 54,644
     - 11,524
     - 2,847,754
     - -2.02

Thirteen lanes give the fewest cells, because each 13-lane batch is exactly
one row of shifts and needs one template window instead of up to three, so
``LANES`` is 13. A band then registers in 93,184 cycles plus about 25 cycles
of overhead, within the band period of 128,000 cycles.

The slack figures are the synthesis estimate with ideal clocks and fan-out
wire loads, before any repair. Their worst paths all lie in the warp's fetch
schedule (``u_warp.u_schedule``); placement with repair met the period at 16
lanes (see the first placement record).

The design misses the planned size by far. By unit, from the unit authors'
own synthesis runs (flat, slow corner): correlator 10,756 at 13 lanes
(planned about 14,800 with lanes, windows and control), warp about 20,300
(planned 6,500 with the write path), binning 6,106 (planned 2,500, because
short-frame completion needs a second row of pair sums, see the
specification), peak 3,215 (planned 1,500), shift field 2,993, record path
1,432, input 1,300 and output 242. With the 4,000 to 6,000 cells that
placement adds, 13 lanes will place at roughly 55,000 cells, so the planned
size is corrected to that figure. Even 12 lanes, the smallest the
specification allows, would not come nearer. A first attempt to shrink the
warp (narrower taps, per-window byte selects, counters in place of carried
row and beat) took it from 23,467 to 20,313 cells; its window loading and
fetch scheduling remain the largest parts.

The release build's size account (the run record Size account) counts the
synthesized and the routed netlist by class and by unit with one rule for
the cells that synthesis leaves unnamed, and its figures take the place of
the estimates above: warp 21,333, correlator 10,993, binning 6,076, peak
3,344, shift field 3,070, record path 2,754, input 1,416 and output 495
synthesized cells. The flow added 12,474 cells net, not 4,000 to 6,000, so
13 lanes routes at 62,129 standard cells rather than the 55,000 foreseen
here; the account names the parts.
