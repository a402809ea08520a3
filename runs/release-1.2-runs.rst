Release 1.2: the runs that decided the design
==============================================

Each run below changed or settled a part of the release 1.2 clock design,
failed ones too. All were made on this machine at four threads on
2026-12-24, each in a build folder of its own. The clock-tree runs start
from the placed database (``3_3_detail_place.odb``) of release 1.1's flow,
which release 1.2 leaves unchanged up to that stage, and run the clock-tree
stage alone unless said; a run is named by what it changed against the one
before. Clock figures are the registers' ``clk`` arrivals at the slow corner
by the sign-off's arrival procedure: "est" on the clock-tree stage's
placement estimates, "ext" on the extracted wires of the routed database.
The spread is from the earliest to the latest register.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - registers (ns)
     - what it showed
   * - A: the gates' output nets listed to the tree builder with the tap nets, in one call; each gate copied once for each tap region of its registers; no hand-placed buffers
     - est 2.171 to 3.607, mean 3.048; taps before their balance 1.420 to 3.058
     - in each tap the registers behind gates arrive 0.15 to 0.5 ns after the free ones: each listed net's tree is balanced alone, and the tap's tree sees a gate's clock pin with nothing behind it yet. The trees hold 1,841 ``sg13g2_buf_16`` cells although the list names drive 2 to 8: the tree builder sizes its cells by load
   * - B: two calls, the gates' branches first, then the taps'; a gate over 20 fF given a buffer after its branch is built
     - est 2.572 to 3.095 (1% to 99%: 2.582 to 3.009), mean 2.854
     - the tap trees now balance the registers behind the gates; the field unit's accumulate gate, whose loads are other gates, comes early (2.58 ns) and its inner gates late (3.07 to 3.09 ns): branches behind gates must be built first
   * - C: B, with each copy of a gate at most 48 registers within 300 um, and drive 16 and 1 barred while the trees are built
     - est 2.625 to 3.093, mean 2.811
     - no drive-16 cell in the trees
   * - D: C with a slew aim of 0.15 ns in place of 0.25 ns, whole flow
     - est mean 2.741; ext 2.212 to 2.735 (spread 0.523; 1% to 99%: 2.394 to 2.691), mean 2.506; flow's final setup +0.936 ns, hold +0.074 ns; SRAM leads 0.970 to 1.121 ns
     - 0.07 ns earlier; the spread on extracted wires is wider than on the estimates; three SRAM leads above 1.10 ns
   * - E: C with at most 8 sinks a leaf
     - est mean 2.984
     - later by 0.17 ns; 6 stays
   * - F: D with 16 registers a gate copy; with a slew aim of 0.10 ns and 24 registers a copy
     - est mean 2.754; 2.804
     - no gain from smaller groups or a sharper slew aim
   * - G: gates behind gates built first (by nesting level), and a gate's buffer put in before its branch is built; longest wire between tree cells 150, 300 and 450 um
     - est mean 2.729, 2.510 (2.423 to 2.593) and 2.444 (2.361 to 2.554)
     - at 150 um the tree builder strings repeaters over the 955 um regions (12 levels below a tap on one path, buffers beside each other); 450 um taken. 674 gates are over 20 fF before the trees, and every gate drives 3.5 to 19.6 fF with the trees
   * - G at 450 um, whole flow to routing (no trim)
     - ext 2.091 to 2.425 (spread 0.334; 1% to 99%: 2.093 to 2.316), median 2.198
     - the taps' means differ on extracted wires from the estimates by up to 0.15 ns (at the tap cell, strip west 0.118 ns earlier than estimated, tap 3_0 0.165 ns): the trunk's extraction, which only a stage on extracted wires can correct
   * - the gate-load check with its bound set to 3 fF (a bad input)
     - stopped
     - "clock gate clockgate$_1 drives 4.6 fF once the trees stand, over 3.0 fF": the stage's check fails as it should

Trim stage
----------

On G's routed database at 450 um, the trim stage alone, then the final
stage.

.. list-table::
   :header-rows: 1

   * - run
     - registers, ext (ns)
     - what it showed
   * - first draft: groups of one leaf driver only, judged against the median of the sign-off procedure's arrivals
     - stopped in round 1
     - 1,515 groups outside 0.06 ns: the timer's ``report_arrival`` lies about 0.11 ns after the sign-off procedure, so the trim judges on one measure (the timer's, with its own median). An SRAM's own clock buffer was offered as its feed (a loop, no arrival): SRAM clock buffers are no feeds
   * - taps first (a buffer in front, or the last buffer resized or taken out), then groups, the timer's median
     - 0.334, 0.260, 0.173, then 0.225: stopped
     - round 3 widened the spread: the 16-register strip tap taken off its buffer, and one SRAM's feed swapped back and forth between two nets. Rounds now end once the spread is within 0.18 ns, a feed is chosen by trial on the timer and not taken twice
   * - the same with those changes
     - 0.334, 0.260, 0.164
     - 107 buffers added, 6 taken out, 45 resized, in two rounds; hold repair added no cell but took the wires off 171 nets it had touched, which were left open (-0.060 ns of hold on the report): the stage now routes every net without wires again and stops if one is left open
   * - the same with the SRAM leads taken as the clock check takes them, and fed again outside 1.00 to 1.09 ns (commit b647dc4's flow, make eco)
     - 0.334, 0.260, 0.152, 0.150 (a third round for one SRAM's lead); final 2.133 to 2.282, mean 2.191
     - SRAM leads 1.010 to 1.045 ns against 0.984 to 1.010 ns before; 102 buffers added, 7 taken out, 41 resized; hold repair 0 cells; 171 hold cells in the layout (24 at the clock-tree stage, 147 at global routing); flow's final setup +0.874 ns, hold +0.087 ns

ECO
---

On the frozen database of the run above, the ECO stage alone.

.. list-table::
   :header-rows: 1

   * - run
     - taps changed; hold cells added; registers, ext (ns)
     - what it showed
   * - taps padded toward the latest tap's mean, drive 8 or a tap resized to drive 4; hold margin 0.05 ns
     - 14; 273; 2.496 to 2.747
     - above the aim of 200
   * - taps toward the median of the taps' means, late ones by taking out or growing the buffer in front
     - 10; 215; 2.460 to 2.657
     - the late taps without a buffer in front stay late
   * - late taps first toward the median, then the rest toward the latest left
     - 17; 246; 2.434 to 2.736
     - a late tap taken off its buffer overshoots by 0.1 ns and may not change again
   * - every tap's changes tried, chosen together for the aim that leaves the taps' means nearest each other
     - 10; 262; 2.498 to 2.696 (taps within 0.071 ns)
     - better balanced, yet more hold cells: the count is not set by the taps
   * - the same with the ECO's hold margin 0.02 ns (the ECO times extracted wires)
     - 10; 79; 2.498 to 2.697; ECO hold +0.079 ns, setup +0.671 ns
     - with 0.05 ns the ECO pads every endpoint between 0.02 and 0.05 ns on extracted wires; 0.02 ns taken
   * - the full flow of commit b647dc4 (make eco)
     - 8; 69; 2.471 to 2.630 (spread 0.159), mean 2.538; ECO setup +0.671 ns, hold +0.095 ns
     - every ECO aim met in the flow's figures; 15 of 53,716 legal cells moved (0.028%)

Sign-off figures of the working build and the tree's power
----------------------------------------------------------

The working build of commit b647dc4 (make eco) was read by ``signoff run
--only size,placement,power,clocks,slack,electrical,goals`` on both layouts
(``goals`` errs there only on the workload goals, whose bench was not run):
frozen 53,771 routed cells, 24.46 mW (clock network 11.25 mW), mean
insertion 2.315 ns, register skew 0.192 ns, setup +0.683 ns and hold
+0.058 ns in function mode; ECO 24.20 mW, 2.663 ns, 0.230 ns, +0.458 ns and
+0.081 ns. Every release 1.2 aim that the command measures is met.

The power margin is 0.29 mW. The tree's leaves are mostly of drive 8 at the
slew aim of 0.15 ns (1,197 leaf buffers of drive 8, against release 1.1's
97), and the flow's ``report_power`` with its default activity, which sets
no figure of the specification and serves only to compare the runs below,
reads 15.9 mW for the clock network against release 1.1's 13.1 mW. Three
runs of the whole flow from the placed database, on that measure:

.. list-table::
   :header-rows: 1

   * - run
     - clock network, default activity
     - registers, ext (ns)
     - what it showed
   * - slew aim 0.25 ns
     - 15.9 mW
     - 2.169 to 2.320 (0.151), median 2.235
     - no less power: the leaves keep their drive
   * - slew aim 0.20 ns
     - stopped in the trim
     - 
     - a third round, made for one SRAM's lead, widened the spread to 0.189 ns, over the 0.18 ns at which rounds end: the stage's check stopped the flow as it should
   * - slew aim 0.25 ns and 8 sinks a leaf
     - 14.7 mW
     - 2.070 to 2.237 (0.168), median 2.128
     - 1.2 mW less on this measure; kept in reserve, since b647dc4's flow meets the power aim by the sign-off's workload figure

Clock-gate enables
------------------

The worst setup path into a clock gate's enable, before and after, frozen
layouts (``runs/release-1.2.rst`` gives the flow's figures on extracted
wires; the sign-off's are from ``runs/signoff-paths.rst`` and the release
1.1 record): release 1.1's worst path of the whole block ended at
``clockgate$_163/GATE`` at +0.636 ns, its gate's clock 0.88 ns before its
launch register's; release 1.2's worst path again ends at a copy of that
gate, ``clockgate$_163_copy1/GATE``, at +0.683 ns, its gate's clock 0.60 ns
before the launch register's (1.880 against 2.485 ns). The cause is the
gate's place in the tree: a gate's clock pin stands above its branch (the
gate, its buffer and a leaf level, about 0.4 ns in the flow's figures), and
its enable has to arrive by the gate's clock edge, while the launch
register sits at a leaf. Release 1.1's gate stood higher still, behind its
hand-placed buffers in a tree balanced on the gates' pins. The 37-cell path
from ``u_warp.u_schedule.ahead_base_row[20]`` is the warp's schedule logic,
unchanged since release 1.0.
