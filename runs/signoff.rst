Full sign-off at commit ff1abe6
===============================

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

The figures went to ``signoff.csv`` (``--record``). Still to do is the ECO
for the kit update, which needs a sign-off of its own.
