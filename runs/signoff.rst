Full sign-offs
==============

Release 1.0: frozen layout and ECO in one run, commit aac6c66
-------------------------------------------------------------

``make signoff`` at commit aac6c66, in a fresh clone with an empty build
folder, rebuilt the frozen layout and the ECO and ran every check of both,
as at commit 3215c71 below: the sign-off command in full for
``signoff/moco.toml`` and ``signoff/moco_eco.toml``, the stricter antenna
deck beside each, and the scan shift simulation, the four-state reset
simulation, the floorplan and chain check and the clock check on each
layout. Both sign-offs gave SIGNOFF PASS, every script passed, and make
exited with 0 after 10,369 s (2 hours 53 minutes). The commit takes the
outline goal from the locked limits file, which both configurations include, and changes CI and the
tools' folder; no input of the layout changed, and the rebuild gave the same
SHA-256 sums as the committed ones in ``views/`` (``rebuilt``) and the same
figures (``record`` compared 19 of them with ``runs/signoff.csv`` and
passed). The clone did not lie beside the locked limits, so the ``lock``
check had nothing to compare (N/A); ``signoff lock`` in the project's
checkout passed, and so did the ``lock`` check of both release runs below.
The machine's 15 cores were busy through most of it (load average up to
14), the memory in use peaked at 33.3 GB of 48 GB (read every 30 s with
``free``), and the build folder grew to 5.0 GB. The bench of the ECO's
sign-off noted 44 s for its runs (over the 40 s aim) while the ECO
layout's stricter antenna run shared the machine; the frozen sign-off's
bench printed no such note.

The frozen layout's summary, with the logs' folder, the ``lock`` line (N/A,
as said above) and the mutant survivors left out (the nine listed in the
test plan)::

   signoff 1.6d: moco (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        11 of 11 items passed, 37 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  crossings    6 of 6 items passed, 170 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        39 of 39 items passed, 180 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  corners      12 of 12 items passed, 184 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  equiv        6 of 6 items passed, 196 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 207 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 313 s
   PASS  exceptions   3 of 3 items passed, 394 s
   PASS  constrained  19 of 19 items passed, 395 s
           note: timed by set_max_delay alone, with no port budget: rec_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 396 s
   PASS  sdc          23 of 23 items passed, 397 s
           note: the design's flow.sdc names constraints/moco_shift.sdc, which the main [[mode]] does not list
   PASS  mutants      2 of 2 items passed, 1338 s
   PASS  rtl          7 of 7 items passed, 1355 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 486 of 34286 compare points rest on 20000 random cycles (u_correlator.gen_lane[0].lane.product[10], u_correlator.gen_lane[0].lane.product[11], u_correlator.gen_lane[0].lane.product[12] and 483 more)
   PASS  power        4 of 4 items passed, 1425 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      14 of 14 items passed, 1426 s
   PASS  lvs          11 of 11 items passed, 1889 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 2318 s
           note: static, with ideal supplies: VDD at the 322 points of power.sources; VSS at the 313 points of power.sources
   PASS  routing      6 of 6 items passed, 3583 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 5134 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_band_cycles=93272 bench_in_row_stalls=0 bench_out_row_stalls=0 bench_template_holdoff_cycles=89246 synth_cells=49655 die_area_um2=5.4817e+06 core_area_um2=5.4059e+06 cell_area_um2=1.1416e+06 wire_length_um=3.5254e+06 power_mw=40.15 period_ns=9.708 setup_slack_ns=0.84892 hold_slack_ns=0.083939 timed_endpoints=45122 exceptions=20 excepted_endpoints=2228 max_delays_ns=9.7
   SIGNOFF PASS moco: 30 passed; not applicable: lock, frozen, levels, faults

The ECO layout's summary, likewise, and with the notes naming the updated
kit's files left out::

   signoff 1.6d: moco_eco (block, ihp-sg13g2)
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        11 of 11 items passed, 54 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  structure    6 of 6 items passed, 79 s
   PASS  placement    3 of 3 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  parasitics   3 of 3 items passed, 295 s
   PASS  electrical   19 of 19 items passed, 299 s
   PASS  crossings    6 of 6 items passed, 301 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  slack        39 of 39 items passed, 316 s
   PASS  corners      17 of 17 items passed, 334 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 338 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 377 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 398 s
   PASS  clocks       16 of 16 items passed, 558 s
   PASS  constrained  19 of 19 items passed, 559 s
           note: timed by set_max_delay alone, with no port budget: rec_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 560 s
   PASS  sdc          23 of 23 items passed, 564 s
           note: the design's flow.sdc names constraints/moco_shift.sdc, which the main [[mode]] does not list
   PASS  frozen       4 of 4 items passed, 662 s
   PASS  mutants      2 of 2 items passed, 1272 s
           note: survivor 6 (all): rtl/moco_warp_schedule.sv:128: u_warp.u_schedule.ahead_base_row[10] inverted in 'ahead_base_row[k] + 8'(j)', in the logic of u_warp.u_schedule.item_row (Yosys's $add, pin A, bit 2 of 8)
           note: survivor 12 (all): rtl/moco_field_band.sv:86: u_field.u_band.band_packet_error is never reset
           note: survivor 18 (all): rtl/moco_warp_queue.sv:149: u_warp.u_queue.slot_data[239] stuck at 1 in 'if (entering[i]) begin', in the logic of u_warp.u_queue.slot_data (Yosys's $mux, pin A, bit 47 of 64)
           note: survivor 21 (all): rtl/moco_reset_sync.sv:26: u_record.u_rec_reset_sync.test_mode stuck at 0 at pin S of u_record.u_reset_sync.bypass
           note: survivor 91 (control): rtl/moco_input.sv:348: 'binned_margin != 9'd0' stuck at 1, in the logic of u_input.admit_row_q
           note: survivor 97 (control): rtl/moco_input.sv:376: u_input.in_rows_done[7] inverted (Yosys's $aldff, pin Q, bit 7 of 9)
           note: survivor 100 (control): rtl/moco_correlator.sv:385: u_correlator.run_start stuck at 0 as the condition of 'compute_active <= 1'b1;', in the logic of u_correlator.compute_batch
           note: survivor 102 (control): rtl/moco_binning.sv:72: u_binning.complete_busy is never reset
           note: survivor 103 (control): rtl/moco_input.sv:217: bit 0 of the value after 'if (new_frame) begin' stuck at 1, in the logic of u_input.rows_done_n (Yosys's $mux, pin Y, bit 0 of 9)
   PASS  gatesim      14 of 14 items passed, 1302 s
   PASS  rtl          7 of 7 items passed, 1348 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 486 of 34286 compare points rest on 20000 random cycles (u_correlator.gen_lane[0].lane.product[10], u_correlator.gen_lane[0].lane.product[11], u_correlator.gen_lane[0].lane.product[12] and 483 more)
   PASS  power        4 of 4 items passed, 1467 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          11 of 11 items passed, 1920 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 2319 s
           note: static, with ideal supplies: VDD at the 322 points of power.sources; VSS at the 313 points of power.sources
   PASS  routing      6 of 6 items passed, 3452 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 4838 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_band_cycles=93272 bench_in_row_stalls=0 bench_out_row_stalls=0 bench_template_holdoff_cycles=89246 synth_cells=49655 die_area_um2=5.4817e+06 core_area_um2=5.4059e+06 cell_area_um2=1.1416e+06 wire_length_um=3.5266e+06 power_mw=40.203 period_ns=9.708 setup_slack_ns=0.40515 hold_slack_ns=0.095065 timed_endpoints=45122 exceptions=20 excepted_endpoints=2228 max_delays_ns=9.7 legal_cells_moved_pct=0
   SIGNOFF PASS moco_eco: 31 passed; not applicable: lock, levels, faults

The project's scripts (excerpt)::

   frozen: scan shift passed on all 8 chains
   frozen: netlist: reset from X passed: pix_ready, out_valid, out_sof, out_eol known for 48 clk cycles, rec_valid, rec_last for 48 rec_clk cycles
   frozen: PASS utilization: 56.0% of the core (cells and macros, no fillers), band 51% to 57%
   frozen: PASS scan_chains: 8 chains from scan_in[i] to scan_out[i], of 1511, 1511, 1511, 1511, 1511, 1511, 1510, 68 flops
   frozen: PASS clk_skew: 10576 registers, insertion delay 3.267 to 3.543 ns (mean 3.387), skew 0.276 ns against 0.485 ns
   frozen: PASS sram_lead: RB1.mem/A_CLK leads the registers by 1.019 ns, aim 0.90 +/- 0.15 ns
   frozen: antenna_report: 31 rules read, 0 violations
   eco: scan shift passed on all 8 chains
   eco: PASS clk_skew: 10576 registers, insertion delay 3.295 to 3.621 ns (mean 3.445), skew 0.325 ns against 0.485 ns
   eco: PASS sram_lead: RB1.mem/A_CLK leads the registers by 1.002 ns, aim 0.90 +/- 0.15 ns
   eco: legal_kept 62065, legal_moved 0, banned_after 0
   eco: antenna_report: 31 rules read, 0 violations

Release runs on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After that run, ``signoff run signoff/moco.toml --release`` and ``signoff run
signoff/moco_eco.toml --release`` (each with its own ``--out``, one after the
other) judged the same build folder at the release bars, from the project's
checkout, where the locked limits lie beside it. Both gave SIGNOFF PASS:
``moco`` with 31 checks passed in 56 min 49 s and ``moco_eco`` with 32 in
51 min 30 s, with ``lock`` passing in each (2 items and 1) and ``record``
finding the recorded figures within its bounds of ``runs/signoff.csv`` (19
and 20 items). As a release of over 10,000 cells, their DRC left out the
kit's extra rules (noted by the command), which the two full sign-offs above
had run and passed. The last lines::

   SIGNOFF PASS moco: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS moco_eco: 32 passed; not applicable: levels, faults

Worst paths
~~~~~~~~~~~

The five worst setup paths at the slow corner and the five worst hold paths
at the fast corner of each layout, from the sign-off timing reports of this
run (mode func; the shift mode's worst are the same hold paths and, for
setup, the reset input's paths at +1.286 ns recovery and +2.593 ns setup).
The record Worst paths at sign-off, generated from the same reports, gives
each path's cells, delay, slowest stage and clock arrivals. Slack in ns.

.. list-table:: Frozen layout (moco)
   :header-rows: 1

   * - check
     - start
     - end
     - slack
     - cause
   * - setup
     - ``u_warp.u_gather.select_column[1]``
     - ``u_warp.u_gather.gathered_taps[62]``
     - +0.849
     - the gather's column select fans out through repair buffers to the
       tap multiplexers: 24 cells, 7.97 ns, the slowest an ``a22oi_1``
       driving 64 fF (0.99 ns); the capture clock is 0.37 ns earlier than
       the launch clock, from leaves that share 16 of 43 tree cells
   * - setup
     - the same
     - ``gathered_taps[46]``
     - +0.858
     - the same select and multiplexer tree
   * - setup
     - the same
     - ``gathered_taps[78]``
     - +0.896
     - the same
   * - setup
     - the same
     - ``gathered_taps[89]``
     - +0.949
     - the same, slowest stage an ``o21ai_1`` on 61 fF
   * - setup
     - the same
     - ``gathered_taps[110]``
     - +0.955
     - the same
   * - hold
     - ``u_input.tp_wr_data[58]``
     - ``T0.mem`` (``A_DIN[58]``)
     - +0.084
     - register straight into the template SRAM, whose data hold time is
       0.34 ns at the fast corner; the SRAM branch's early clock covers the
       rest
   * - hold
     - ``u_correlator.template_capture[94]``
     - ``u_correlator.gen_lane[0].lane.score_register[17]`` (``SCD``)
     - +0.085
     - scan-chain hop, output to the next flop's scan input with no cell
       between; the capture flop sits under a clock gate, 0.19 ns later on
       its clock; the slack is above the 0.05 ns margin to which the flow
       repairs hold, so no delay cell was added
   * - hold
     - ``u_warp.u_gather.window[303]``
     - ``u_warp.u_gather.window[280]`` (``SCD``)
     - +0.089
     - scan-chain hop, capture clock 0.17 ns later
   * - hold
     - ``u_warp.u_gather.window[616]``
     - ``u_warp.u_gather.window[744]`` (``SCD``)
     - +0.090
     - scan-chain hop, capture clock 0.16 ns later
   * - hold
     - ``u_input.tp_wr_data[54]``
     - ``T0.mem`` (``A_DIN[54]``)
     - +0.090
     - as the first hold path

.. list-table:: ECO layout (moco_eco)
   :header-rows: 1

   * - check
     - start
     - end
     - slack
     - cause
   * - setup
     - ``u_warp.u_gather.select_column[1]``
     - ``u_warp.u_gather.gathered_taps[62]``
     - +0.405
     - the frozen layout's worst path at 10% more metal capacitance: 8.37 ns
       of logic, the ``a22oi_1`` stage now 1.08 ns on 70 fF, capture clock
       0.42 ns earlier than launch
   * - setup
     - the same
     - ``gathered_taps[46]``
     - +0.416
     - the same
   * - setup
     - the same
     - ``gathered_taps[78]``
     - +0.459
     - the same
   * - setup
     - the same
     - ``gathered_taps[110]``
     - +0.537
     - the same
   * - setup
     - the same
     - ``gathered_taps[126]``
     - +0.575
     - the same
   * - hold
     - ``u_correlator.template_capture[93]``
     - ``u_correlator.gen_lane[0].lane.score_register[14]`` (``SCD``)
     - +0.095
     - scan-chain hop into a gated-clock flop, capture clock 0.18 ns later
   * - hold
     - ``u_correlator.template_capture[90]``
     - ``u_correlator.gen_lane[0].lane.score_register[21]`` (``SCD``)
     - +0.099
     - the same
   * - hold
     - ``u_correlator.gen_lane[11].lane.accumulator[0]``
     - ``u_correlator.gen_lane[12].lane.score_register[1]`` (``SCD``)
     - +0.101
     - the same, capture clock 0.19 ns later
   * - hold
     - ``u_correlator.gen_lane[5].lane.accumulator[24]``
     - ``u_correlator.gen_lane[6].lane.score_register[22]`` (``SCD``)
     - +0.105
     - the same
   * - hold
     - ``u_correlator.gen_lane[4].lane.accumulator[20]``
     - ``u_correlator.gen_lane[4].lane.score_register[18]`` (``SCD``)
     - +0.106
     - the same

Outside these, the other path groups keep more margin at the slow corner:
recovery of the warp's output-row registers from the reset synchronizer
+1.612 ns (through a chain of 42 repair buffers), the record FIFO's crossing paths
under their maximum delay +5.448 ns, and ``rec_ready`` into ``rec_data``
+6.206 ns. In the ECO layout the hold paths into ``T0.mem`` are no longer
among the five worst of the ``clk`` group; their slack there was not read.

Frozen layout and ECO in one run, commit 3215c71
------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 3215c71, started on an empty
build folder (the previous build folder moved aside), rebuilt the frozen
layout and the ECO and ran every check of both: the sign-off command in full
for ``signoff/moco.toml`` and ``signoff/moco_eco.toml`` (both modes, slow,
typical and fast corners), with the fingerprint comparison of each database
(``rebuilt``) inside it, and beside each sign-off the stricter antenna deck on
that layout's GDS, then the scan shift simulation, the four-state reset
simulation on the RTL and the final netlist, the floorplan and chain check and
the clock check. Both sign-offs gave SIGNOFF PASS, every script passed, and
make exited with 0 after 9,951 s (2 hours 46 minutes). It is the first whole
run that holds the fingerprint and stricter antenna checks. Its figures equal
those of the f29e048 run, so ``runs/signoff.csv`` did not change, and the
rebuild gave the same SHA-256 sums for the synthesized netlist, final DEF and
final netlist of both databases as the committed ones in ``views/``. The
bench printed no run-time note in either sign-off this time (the bench check
took 39.8 s and 46.6 s with its Verilator build), where the f29e048 run had
read 40 s and 44 s for the runs alone.

The frozen layout's summary, with the logs' folder and the mutant survivors
left out (they are the nine listed in the test plan)::

   signoff 1.6d: moco (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        11 of 11 items passed, 40 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  crossings    6 of 6 items passed, 196 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  slack        39 of 39 items passed, 201 s
   PASS  corners      12 of 12 items passed, 207 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  equiv        6 of 6 items passed, 211 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 238 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  constrained  19 of 19 items passed, 356 s
           note: timed by set_max_delay alone, with no port budget: rec_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  clocks       16 of 16 items passed, 357 s
   PASS  sdc          23 of 23 items passed, 358 s
           note: the design's flow.sdc names constraints/moco_shift.sdc, which the main [[mode]] does not list
   PASS  macros       11 of 11 items passed, 380 s
   PASS  rtl          7 of 7 items passed, 1131 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 486 of 34286 compare points rest on 20000 random cycles (u_correlator.gen_lane[0].lane.product[10], u_correlator.gen_lane[0].lane.product[11], u_correlator.gen_lane[0].lane.product[12] and 483 more)
   PASS  gatesim      14 of 14 items passed, 1231 s
   PASS  mutants      2 of 2 items passed, 1319 s
   PASS  power        4 of 4 items passed, 1414 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          11 of 11 items passed, 1884 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 2393 s
           note: static, with ideal supplies: VDD at the 322 points of power.sources; VSS at the 313 points of power.sources
   PASS  routing      6 of 6 items passed, 3508 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 4984 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_band_cycles=93272 bench_in_row_stalls=0 bench_out_row_stalls=0 bench_template_holdoff_cycles=89246 synth_cells=49655 die_area_um2=5.4817e+06 core_area_um2=5.4059e+06 cell_area_um2=1.1416e+06 wire_length_um=3.5254e+06 power_mw=40.15 period_ns=9.708 setup_slack_ns=0.84892 hold_slack_ns=0.083939 timed_endpoints=45122 exceptions=20 excepted_endpoints=2228 max_delays_ns=9.7
   SIGNOFF PASS moco: 30 passed; not applicable: frozen, levels, faults, record

The ECO layout's summary, likewise, with the notes naming the updated kit's
files left out::

   signoff 1.6d: moco_eco (block, ihp-sg13g2)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        11 of 11 items passed, 47 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 228 s
   PASS  electrical   19 of 19 items passed, 231 s
   PASS  crossings    6 of 6 items passed, 234 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  slack        39 of 39 items passed, 244 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  corners      17 of 17 items passed, 263 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  equiv        6 of 6 items passed, 266 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 315 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 410 s
   PASS  constrained  19 of 19 items passed, 508 s
           note: timed by set_max_delay alone, with no port budget: rec_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 508 s
   PASS  exceptions   3 of 3 items passed, 510 s
   PASS  sdc          23 of 23 items passed, 511 s
           note: the design's flow.sdc names constraints/moco_shift.sdc, which the main [[mode]] does not list
   PASS  frozen       4 of 4 items passed, 520 s
   PASS  gatesim      14 of 14 items passed, 1166 s
   PASS  rtl          7 of 7 items passed, 1182 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 486 of 34286 compare points rest on 20000 random cycles (u_correlator.gen_lane[0].lane.product[10], u_correlator.gen_lane[0].lane.product[11], u_correlator.gen_lane[0].lane.product[12] and 483 more)
   PASS  mutants      2 of 2 items passed, 1215 s
   PASS  power        4 of 4 items passed, 1233 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          11 of 11 items passed, 1716 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 2119 s
           note: static, with ideal supplies: VDD at the 322 points of power.sources; VSS at the 313 points of power.sources
   PASS  routing      6 of 6 items passed, 3309 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 4719 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_band_cycles=93272 bench_in_row_stalls=0 bench_out_row_stalls=0 bench_template_holdoff_cycles=89246 synth_cells=49655 die_area_um2=5.4817e+06 core_area_um2=5.4059e+06 cell_area_um2=1.1416e+06 wire_length_um=3.5266e+06 power_mw=40.203 period_ns=9.708 setup_slack_ns=0.40515 hold_slack_ns=0.095065 timed_endpoints=45122 exceptions=20 excepted_endpoints=2228 max_delays_ns=9.7 legal_cells_moved_pct=0
   SIGNOFF PASS moco_eco: 31 passed; not applicable: levels, faults, record

The project's scripts (excerpt; the lines for the ECO layout follow the
same pattern with the figures below)::

   frozen: scan shift passed on all 8 chains
   frozen: netlist: reset from X passed: pix_ready, out_valid, out_sof, out_eol known for 48 clk cycles, rec_valid, rec_last for 48 rec_clk cycles
   frozen: PASS utilization: 56.0% of the core (cells and macros, no fillers), band 51% to 57%
   frozen: PASS scan_chains: 8 chains from scan_in[i] to scan_out[i], of 1511, 1511, 1511, 1511, 1511, 1511, 1510, 68 flops
   frozen: PASS clk_skew: 10576 registers, insertion delay 3.267 to 3.543 ns (mean 3.387), skew 0.276 ns against 0.485 ns
   frozen: PASS sram_lead: RB1.mem/A_CLK leads the registers by 1.019 ns, aim 0.90 +/- 0.15 ns
   frozen: antenna_report: 31 rules read, 0 violations
   eco: scan shift passed on all 8 chains
   eco: PASS clk_skew: 10576 registers, insertion delay 3.295 to 3.621 ns (mean 3.445), skew 0.325 ns against 0.485 ns
   eco: PASS sram_lead: RB1.mem/A_CLK leads the registers by 1.002 ns, aim 0.90 +/- 0.15 ns
   eco: legal_kept 62065, legal_moved 0, banned_after 0
   eco: antenna_report: 31 rules read, 0 violations

Release runs on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After that run, ``signoff run signoff/moco.toml --release`` and ``signoff run
signoff/moco_eco.toml --release`` (each with its own ``--out``, one after the
other) judged the same build folder at the release bars. Both gave SIGNOFF
PASS: ``moco`` with 31 checks passed in 3,043 s and ``moco_eco`` with 32 in
3,157 s, and in each the ``record`` check found the main figures within 2% of
``runs/signoff.csv`` (slacks within 2% of the period). As a release of over 10,000 cells, their DRC left out
the kit's extra rules (noted by the command), which the two full sign-offs
above had run and passed. The last lines::

   SIGNOFF PASS moco: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS moco_eco: 32 passed; not applicable: levels, faults

Frozen layout and ECO in one run, commit f29e048
------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit f29e048, started on an empty
build folder, rebuilt the block from synthesis to the GDS and views of the
frozen layout, ran the sign-off command in full on it (both modes, slow,
typical and fast corners) and the project's scripts, and then did the same
for the ECO: the kit update, the ECO on the frozen database, its GDS and
views, the sign-off of ``signoff/moco_eco.toml`` with its ``[frozen]`` table
and its goal on the cells moved, and the same scripts on the ECO layout.
Both sign-offs gave SIGNOFF PASS and every script passed; make exited with 0
after 3 hours 26 minutes. Each check took about twice its time at commit
ff1abe6 (DRC 6,260 s against 2,738 s), on a slower machine and with a
second build of the same commit and a KLayout antenna run beside it. The
recorded figures equal those of commit ff1abe6, so ``runs/signoff.csv`` did
not change.

The frozen layout's summary, with the logs' folder and the mutant survivors
left out (they are the nine listed in the test plan)::

   signoff 1.6d: moco (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        11 of 11 items passed, 41 s
           note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
   PASS  structure    6 of 6 items passed, 63 s
   PASS  placement    3 of 3 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 261 s
   PASS  crossings    6 of 6 items passed, 269 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  slack        39 of 39 items passed, 278 s
   PASS  corners      12 of 12 items passed, 285 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  coverage     3 of 3 items passed, 321 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 357 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 372 s
   PASS  constrained  19 of 19 items passed, 530 s
           note: timed by set_max_delay alone, with no port budget: rec_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 531 s
   PASS  exceptions   3 of 3 items passed, 531 s
   PASS  sdc          23 of 23 items passed, 532 s
           note: the design's flow.sdc names constraints/moco_shift.sdc, which the main [[mode]] does not list
   PASS  macros       11 of 11 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 1280 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 486 of 34286 compare points rest on 20000 random cycles (u_correlator.gen_lane[0].lane.product[10], u_correlator.gen_lane[0].lane.product[11], u_correlator.gen_lane[0].lane.product[12] and 483 more)
   PASS  gatesim      14 of 14 items passed, 1330 s
   PASS  power        4 of 4 items passed, 1367 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  mutants      2 of 2 items passed, 1448 s
   PASS  lvs          11 of 11 items passed, 2026 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 2361 s
           note: static, with ideal supplies: VDD at the 322 points of power.sources; VSS at the 313 points of power.sources
   PASS  routing      6 of 6 items passed, 4173 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 6260 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_band_cycles=93272 bench_in_row_stalls=0 bench_out_row_stalls=0 bench_template_holdoff_cycles=89246 synth_cells=49655 die_area_um2=5.4817e+06 core_area_um2=5.4059e+06 cell_area_um2=1.1416e+06 wire_length_um=3.5254e+06 power_mw=40.15 period_ns=9.708 setup_slack_ns=0.84892 hold_slack_ns=0.083939 timed_endpoints=45122 exceptions=20 excepted_endpoints=2228 max_delays_ns=9.7
   SIGNOFF PASS moco: 30 passed; not applicable: frozen, levels, faults, record

The ECO layout's summary, likewise::

   signoff 1.6d: moco_eco (block, ihp-sg13g2)
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        11 of 11 items passed, 54 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  structure    6 of 6 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 403 s
   PASS  placement    3 of 3 items passed, 436 s
   PASS  coverage     3 of 3 items passed, 455 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  parasitics   3 of 3 items passed, 458 s
   PASS  electrical   19 of 19 items passed, 461 s
   PASS  crossings    6 of 6 items passed, 475 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  slack        39 of 39 items passed, 481 s
   PASS  corners      17 of 17 items passed, 506 s
           note: slow_1p08V_125C takes the project's own build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib, build/kit_update/IHP_rcx_patterns.rules as given
           note: typ_1p20V_25C takes the project's own build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib, build/kit_update/IHP_rcx_patterns.rules as given
           note: fast_1p32V_m40C takes the project's own build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib, build/kit_update/IHP_rcx_patterns.rules as given
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  equiv        6 of 6 items passed, 586 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 686 s
   PASS  constrained  19 of 19 items passed, 782 s
           note: timed by set_max_delay alone, with no port budget: rec_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 783 s
   PASS  clocks       16 of 16 items passed, 784 s
   PASS  sdc          23 of 23 items passed, 785 s
           note: the design's flow.sdc names constraints/moco_shift.sdc, which the main [[mode]] does not list
   PASS  frozen       4 of 4 items passed, 864 s
   PASS  macros       11 of 11 items passed, 1439 s
   PASS  power        4 of 4 items passed, 1564 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      14 of 14 items passed, 1640 s
   PASS  rtl          7 of 7 items passed, 1695 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 486 of 34286 compare points rest on 20000 random cycles (u_correlator.gen_lane[0].lane.product[10], u_correlator.gen_lane[0].lane.product[11], u_correlator.gen_lane[0].lane.product[12] and 483 more)
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  lvs          11 of 11 items passed, 2296 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 2619 s
           note: static, with ideal supplies: VDD at the 322 points of power.sources; VSS at the 313 points of power.sources
   PASS  routing      6 of 6 items passed, 4226 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 5766 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_band_cycles=93272 bench_in_row_stalls=0 bench_out_row_stalls=0 bench_template_holdoff_cycles=89246 synth_cells=49655 die_area_um2=5.4817e+06 core_area_um2=5.4059e+06 cell_area_um2=1.1416e+06 wire_length_um=3.5266e+06 power_mw=40.203 period_ns=9.708 setup_slack_ns=0.40515 hold_slack_ns=0.095065 timed_endpoints=45122 exceptions=20 excepted_endpoints=2228 max_delays_ns=9.7 legal_cells_moved_pct=0
   SIGNOFF PASS moco_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's scripts on the ECO layout (excerpt)::

   scan shift passed on all 8 chains
   netlist: reset from X passed: pix_ready, out_valid, out_sof, out_eol known for 48 clk cycles, rec_valid, rec_last for 48 rec_clk cycles
   PASS utilization: 56.0% of the core (cells and macros, no fillers), band 51% to 57%
   PASS scan_chains: 8 chains from scan_in[i] to scan_out[i], of 1511, 1511, 1511, 1511, 1511, 1511, 1510, 68 flops
   PASS clk_skew: 10576 registers, insertion delay 3.295 to 3.621 ns (mean 3.445), skew 0.325 ns against 0.485 ns
   PASS sram_lead: RB1.mem/A_CLK leads the registers by 1.002 ns, aim 0.90 +/- 0.15 ns

The bench note (runs over 40 s) came from the load of the other checks: on
the idle machine, ``signoff run signoff/moco.toml --only bench`` at the same
commit took 26 s, and the seven runs 26.9 s of CPU (Verilator's own
figures, workload 7.2 s, template_timing 6.1 s, backpressure 5.5 s, packets
4.8 s). In CI, beside this sign-off, they read 44 s.

Checks added after this run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks were added at commits 4dc0280 and 5eed6ca, after the run, and run
on their own on the same layouts; the design and its scripts did not change.

- Fingerprints: ``views/moco_frozen_sha256.txt`` and
  ``views/moco_eco_sha256.txt`` hold the SHA-256 of the synthesized netlist,
  the final DEF and the final netlist of each database, and the sign-off's
  ``rebuilt`` check compares them with each rebuild. A second build of
  f29e048 in another folder gave the same sums for all five files, and
  ``signoff run --only rebuilt`` passed for both configurations (3 and 1
  items).
- Stricter antennas: ``scripts/antenna_strict.sh`` runs a copy of the kit's
  KLayout antenna deck that counts, on each layer, only the diffusion that
  the layers up to it join. On the frozen GDS of this run it found no
  violation in 31 rules (46 minutes, 6.2 GB); on the ECO GDS of the second
  build, whose DEF has the same SHA-256, none either. At commit 700bac0,
  ``make antenna-strict`` and ``make eco-antenna-strict`` on this run's own
  GDS files again read 0 violations in 31 rules each.
  Its failing case, a 20 x 20 um Metal1 plate on an inverter's input, fails
  on Ant.b of every metal.


Frozen layout, commit ff1abe6
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit ff1abe6 rebuilt the block
from synthesis to GDS and views, and ran the sign-off command in full (both
modes, slow, typical and fast corners) and then the project's scripts: the
scan shift simulation through all eight chains, the four-state reset
simulation on the RTL and the final netlist, the floorplan and chain check
and the clock check on the final layout. All passed, in 46 minutes. The
command's summary, with the logs' folder left out::

   signoff 1.6d: moco (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        11 of 11 items passed, 26 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   19 of 19 items passed, 170 s
   PASS  crossings    6 of 6 items passed, 174 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  slack        39 of 39 items passed, 175 s
   PASS  corners      12 of 12 items passed, 176 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  grid         7 of 7 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 198 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 248 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  constrained  19 of 19 items passed, 358 s
           note: timed by set_max_delay alone, with no port budget: rec_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 358 s
   PASS  exceptions   3 of 3 items passed, 358 s
   PASS  sdc          23 of 23 items passed, 359 s
           note: the design's flow.sdc names constraints/moco_shift.sdc, which the main [[mode]] does not list
   PASS  macros       11 of 11 items passed, 571 s
   PASS  power        4 of 4 items passed, 777 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 790 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 486 of 34286 compare points rest on 20000 random cycles (u_correlator.gen_lane[0].lane.product[10], u_correlator.gen_lane[0].lane.product[11], u_correlator.gen_lane[0].lane.product[12] and 483 more)
   PASS  mutants      2 of 2 items passed, 934 s
           note: survivor 6 (all): rtl/moco_warp_schedule.sv:128: u_warp.u_schedule.ahead_base_row[10] inverted in 'ahead_base_row[k] + 8'(j)', in the logic of u_warp.u_schedule.item_row (Yosys's $add, pin A, bit 2 of 8)
           note: survivor 12 (all): rtl/moco_field_band.sv:86: u_field.u_band.band_packet_error is never reset
           note: survivor 18 (all): rtl/moco_warp_queue.sv:149: u_warp.u_queue.slot_data[239] stuck at 1 in 'if (entering[i]) begin', in the logic of u_warp.u_queue.slot_data (Yosys's $mux, pin A, bit 47 of 64)
           note: survivor 21 (all): rtl/moco_reset_sync.sv:26: u_record.u_rec_reset_sync.test_mode stuck at 0 at pin S of u_record.u_reset_sync.bypass
           note: survivor 91 (control): rtl/moco_input.sv:348: 'binned_margin != 9'd0' stuck at 1, in the logic of u_input.admit_row_q
           note: survivor 97 (control): rtl/moco_input.sv:376: u_input.in_rows_done[7] inverted (Yosys's $aldff, pin Q, bit 7 of 9)
           note: survivor 100 (control): rtl/moco_correlator.sv:385: u_correlator.run_start stuck at 0 as the condition of 'compute_active <= 1'b1;', in the logic of u_correlator.compute_batch
           note: survivor 102 (control): rtl/moco_binning.sv:72: u_binning.complete_busy is never reset
           note: survivor 103 (control): rtl/moco_input.sv:217: bit 0 of the value after 'if (new_frame) begin' stuck at 1, in the logic of u_input.rows_done_n (Yosys's $mux, pin Y, bit 0 of 9)
   PASS  gatesim      14 of 14 items passed, 943 s
   PASS  lvs          11 of 11 items passed, 1028 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  ir           2 of 2 items passed, 1290 s
           note: static, with ideal supplies: VDD at the 322 points of power.sources; VSS at the 313 points of power.sources
   PASS  routing      6 of 6 items passed, 1718 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 2738 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_band_cycles=93272 bench_in_row_stalls=0 bench_out_row_stalls=0 bench_template_holdoff_cycles=89246 synth_cells=49655 die_area_um2=5.4817e+06 core_area_um2=5.4059e+06 cell_area_um2=1.1416e+06 wire_length_um=3.5254e+06 power_mw=40.15 period_ns=9.708 setup_slack_ns=0.84892 hold_slack_ns=0.083939 timed_endpoints=45122 exceptions=20 excepted_endpoints=2228 max_delays_ns=9.7
   SIGNOFF PASS moco: 30 passed; not applicable: frozen, levels, faults, record

The figures went to ``signoff.csv`` (``--record``). The ECO for the kit
update then needed a sign-off of its own (``eco.rst``).
