Release 1.1: the runs that decided the design
==============================================

Each run below changed or settled a part of the release 1.1 design, failed
ones too. All were made on this machine at four threads, from the working
tree between commits 710dd64 and b7c908e (the runs of the first table before
710dd64), each in a build folder of its own; a run is named by what it
changed against the one before. "Cells" are standard cells and SRAMs, fill
and decap cells left out. Clock figures are those of the final stage's clock
report (slow corner, extracted wires): the registers' mean insertion delay
and the spread from the earliest to the latest register, which is wider than
the sign-off's skew figure. Where a run stopped before routing, the figure
is the tree builder's estimate on the placement.

Synthesis: clock gates
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - inferred gates / bits
     - cells
     - what it showed
   * - ``set_clock_gating -cells sg13g2_slgcp_1 -min_bits 3 -max_bits 8``, the sign-off's functional constraints
     - 0 / 0
     - 49,663
     - gatesyn's note counts only 117 candidate bits (34 in small sets, 83 with a late or untimed enable); the 4,670 enable registers are not candidates
   * - the same without ``set_keep_registers``; with ``set_reset_inputs``; with a bare clock constraint; with ``-period 12``
     - 0 / 0 each
     - 49,689 to 50,030
     - not the register policy, the reset naming or the clock
   * - the units alone (binning, warp, record write side)
     - 105 / 809, 148 / 1,184, 83 / 546
     - 
     - gates are inferred in a unit; the record path with its reset synchronizers gets none ("no enable can be taken")
   * - record write side with its reset synchronizers; the same with ``test_mode`` and the resets as timed inputs; with ``test_mode`` under case analysis
     - 0; 80 / 528; 0
     - 
     - an enable behind registers whose asynchronous reset is on an untimed path, or one under case analysis, keeps its multiplexer
   * - whole block: case analysis on ``test_mode`` and ``scan_en`` taken off, the reset exceptions kept
     - 0 / 0
     - 49,467
     - the reset exceptions (bound and hold false path) alone also stop every gate
   * - reset exceptions replaced by input delays, case analysis kept
     - 0 / 0
     - 49,679
     - so does the case analysis alone
   * - both: ``test_mode`` timed, resets timed inputs
     - 531 / 3,989
     - 42,232
     - gates inferred; ``rec_rst_n`` into ``clk`` registers is then a crossing that misses the clock estimate by 1.08 ns
   * - the same with the two clocks as asynchronous groups (``constraints/moco_synth.sdc``)
     - 531 / 3,989
     - 42,163
     - clock estimate met; the synthesis constraints adopted
   * - at least 2 bits in place of 3
     - 542 / 4,012
     - 42,445
     - more cells; the width stays at 3 (derived in the specification)
   * - high effort
     - 531 / 3,989
     - 41,462
     - adopted: under the 42,000 aim, in 85 s

The equivalence proof of the placed netlist against the RTL, with the
synthesis hints and ``clock_gates: as_enables``, passed (EQUIVALENT, exit 0,
3 min 55 s).

Tie cells
---------

Runs on the first release 1.1 placement (3,528 to 11,434 ties: one a load
after the floorplan).

.. list-table::
   :header-rows: 1

   * - run
     - ties after merging
     - what it showed
   * - own merge: loads in squares of 40 um share a tie, at most 8
     - 4,855
     - design repair then added 1,072 buffers behind ties that "held too many pins or too much wire" (RSZ-9912): laypnr has its own rule of what a tie can hold
   * - ``share_tie_cells`` at 8 loads and 40 um of wire
     - 4,977
     - the 40 um bound of a first noise estimate binds
   * - at 8 loads, 140 um, wire share 0.5 (adopted)
     - 3,508
     - no buffer behind a tie
   * - at 8 loads, no wire bound, wire share 0.5; at 140 um and share 1.0; with neither bound
     - 3,508; 3,370; 3,366
     - the tool's own rule binds; sharing further takes the wire share above half the net's capacitance

Placement
---------

On the synthesis of 42,163 cells (medium effort), placed cells and worst
setup slack after detailed placement:

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - setup (ns)
     - what it showed
   * - timing-driven global placement (as release 1.0)
     - 50,377
     - +0.556
     - 
   * - without timing
     - 50,794
     - +0.407
     - more repair buffers after placement (4,138 in 1,656 nets); timing-driven stays
   * - ``set_opt_config -spend_slack 1``; ``repair_timing -recover_power 100`` after placement
     - 50,180; 50,254
     - +0.397; +0.177
     - under 0.4% fewer cells for most of the slack; not adopted
   * - synthesis at high effort
     - 49,412
     - +1.155
     - adopted

The fanout limit of 8 alone needs at least 4,571 repeaters on the placed
netlist (counted on the trees of every net of more than 8 pins); the placed
netlist holds 7,226. ``scan_en``, with 11,201 pins, needs 1,600 of them.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - mean insertion, spread (ns)
     - levels
     - setup / hold (ns)
     - what it showed
   * - release 1.0's tree on the release 1.1 netlist
     - 54,021
     - 2.98, 0.31
     - 
     - +0.975 / +0.084
     - the baseline
   * - trunk of 20 ``buf_8``, 8 taps (4 x 2), the RTL's gates' own trees built
     - (tree stage)
     - 3.3, 4.3
     - 
     - 
     - the flops behind the binning line's gate (2,304) arrive at 6.97 ns: a gate's own tree is not balanced against the taps
   * - the RTL's gates copied to 8 flops each
     - (tree stage)
     - 3.26, 2.0
     - to 18 below a tap
     - 
     - taps 1.5 ns from the pin: 8 stages of ``buf_8`` at 0.19 ns each
   * - trunk of ``buf_16``, straight to the centre, 16 taps, slew aim 0.25 ns
     - (tree stage)
     - 2.94
     - 
     - 
     - 6 stages to a tap; one tap's tree detours round a macro to reach the blank strip (17 levels)
   * - taps on the blank strip, gates copied where their flops spread over 150 um (830 copies)
     - 53,997
     - 2.35, 1.39
     - 10 to 18
     - +1.114 / +0.024
     - sign-off, groups clocks, electrical, slack, equiv and rtl: 3,269 register clock pins over the 150 ps edge (a drive-1 gate behind eight flops), two leaf nets at fanout 9 (SRAM feeds); slack, equiv and rtl passed
   * - one tree from the centre for all sinks
     - (tree stage)
     - 9.5
     - 
     - 
     - stopped: the SRAM lead missed by 0.73 ns; taps by region stay
   * - ``repair_clock_tree``, with and without timing
     - (tree stage)
     - 
     - 
     - 
     - changed no cell
   * - early taps padded to the latest tap's mean
     - 53,458
     - 2.725, 0.57
     - 14 to 24
     - +1.162 / +0.068
     - the taps' means within 0.09 ns; four SRAM leads 0.87 to 0.93 ns after extraction, from 0.97 to 1.04 ns on the estimates
   * - every gate behind ``buf_4`` cells at its flops (70 copies, 1,373 buffers), SRAM feeds aimed 0.09 ns high
     - 54,304
     - 2.96, 0.70
     - 15 to 25
     - +0.973 / +0.061
     - sign-off clocks and electrical passed; two SRAM leads at 1.105 and 1.129 ns
   * - tree builder ``-max_skew 0.08``
     - 55,895
     - 3.91, 0.70
     - 21 to 35
     - +0.882 / +0.045
     - deeper trees, no gain
   * - at most 6 sinks a leaf buffer, SRAM feeds aimed 0.04 ns high (adopted, commit b7c908e)
     - 54,045
     - 2.77, 0.665
     - 13 to 23
     - +0.384 / +0.060
     - all eight SRAM leads 0.964 to 1.058 ns
   * - registers grouped by the cell that drives their clock pins, after the tap balance: a group more than 0.1 ns before the median gets ``buf_2`` cells in front of its driver, one more than 0.1 ns after it has its driver or gate fed one plain buffer higher (``runs/clock_trim_experiment.tcl``, three passes, ``trim_lift_once`` 0, on the flow of commit 77e1f52 in a separate build; not in release 1.1, whose sign-off had started)
     - 54,169
     - 2.77, 0.387
     - 13 to 23
     - +1.012 / +0.070
     - on the tree stage's estimates the registers lay within 2.944 to 3.171 ns (0.227 ns) after 319 buffers and 35 lifts; extracted, 2.618 to 3.005 ns. The sign-off's clocks check on that build read clock_skew_ns 0.428 and clock_latency_ns 2.894 (release 1.1: 0.786, 2.893). SRAM leads 0.994 to 1.098 ns. The estimates misplace groups by up to about 0.08 ns, so a trim on extracted wires after routing is the next attempt at the 0.25 ns aim; the mean insertion stays where the taps put it
   * - the same with each cell lifted once over all passes (``trim_lift_once`` 1)
     - (tree stage)
     - 
     - 
     - 
     - estimates 2.945 to 3.367 ns after 61 buffers and 21 lifts; the stage stopped on the lead of RB1 (1.166 ns on the estimates, over the window). The late groups need lifts of several levels, which the first run reached by lifting a gate once for each late buffer below it
   * - one round of the trim on the first trim run's routed database, on extracted wires, window 0.08 ns, one lift a cell (``runs/clock_trim_routed_experiment.tcl``)
     - (routed round)
     - 2.76, 0.431
     - 
     - +0.919 / +0.039
     - 112 buffers and 260 lifts, 295 nets routed again: registers 2.627 to 3.058 ns, against 2.618 to 3.004 ns before the round. A lift takes out a whole buffer stage and loads the net above it, which overshoots; a finer step (resizing the leaf driver) and lifts by as many levels as a group is late are left for the next attempt. A first round, before one lift a cell was enforced, lifted 365 drivers and spread the registers over 1.907 to 3.140 ns

SRAM clock lead
---------------

Leads against each SRAM's own registers and the worst hold into an SRAM
input at the fast corner, from ``runs/clock_figures.tcl`` on the routed
databases; the ECO's leads from its clock report.

.. list-table::
   :header-rows: 1

   * - run
     - leads, frozen (ns)
     - leads, ECO (ns)
     - worst SRAM input hold (ns)
   * - release 1.0 (clock-tree aim 0.9 ns against the mean of all registers)
     - 1.033 to 1.072
     - 
     - +0.124 at T0
   * - aim 1.025 ns, the middle of the window (commit b7c908e)
     - 0.964 to 1.058
     - 
     - +0.068 at T0
   * - aim 1.06 ns, feeds from any clock net
     - 1.016 to 1.092
     - 0.954 to 1.120 (B1 over): the kit update moves the leads by -0.09 to +0.06 ns
     - +0.118 at T0
   * - aim 1.06 ns, feeds only from the trees below the taps, the ECO feeding again an SRAM whose estimated lead leaves the window (adopted)
     - 1.016 to 1.092
     - 1.012 to 1.072 (RB1 and T0 fed again)
     - +0.119 at T0

The trunk's own cells of drive 8 in place of 16 (so that the update resizes
none) gave the same movement of the leads under the update and 0.25 ns more
insertion delay (mean 3.02 ns), so the trunk keeps drive 16.

Placement density and padding
-----------------------------

Read on the congestion map of global routing after the tree (cells of the
routing grid with more wires than tracks), with the clock tree adopted
above:

.. list-table::
   :header-rows: 1

   * - run
     - congested cells
     - where
     - cells
     - mean insertion (ns), levels
   * - release 1.0
     - 139
     - 65 on the blank strip and 63 in the warp channel, both in the west macro column
     - 62,129
     - 3.52, 42 to 47
   * - release 1.1, density 0.55 (adopted)
     - 36
     - 27 where the warp channel meets the middle column; 3 in the east column's warp channel
     - 54,045
     - 2.77, 13 to 23
   * - density 0.50
     - 3
     - 
     - 55,793
     - 3.52, 18 to 31
   * - density 0.55, padding of one site each side
     - 4
     - 
     - 55,298
     - 3.27, 18 to 28

The routed layouts had no router violation in any of these runs. The lower
density and the padding spread the registers over the freed rows and
lengthened every tap's tree; the congestion they remove did not stop the
router. So the density stays at 0.55 without padding.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the die to the frozen 2,870 x 1,910 um.
On a copy of the settings whose frozen outline is the 2,760 x 1,840 um that
the 54% rule would give release 1.1 (design review, RV-1), it failed with
``FAIL outline_frozen``.
