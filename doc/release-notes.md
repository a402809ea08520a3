# Tramore-MOCO release notes

The releases of the block, newest first, each with its commit, what changed,
its sign-off and its figures. The README gives the current release's
figures against the specification's targets; this document keeps the
comparison of the releases and their histories. Every figure names the run
that made it; the run records are in `runs/`.

## Release 1.4

**Release 1.4** is commit ec296c0. It mends a reset-domain crossing of the
record FIFO and lays out both databases again, so the frozen database, its
fingerprints and the ECO's are new; the outline, pins, keep-out, macro
places and pin orders are release 1.3's. To rebuild it: check out commit
ec296c0 and run `make signoff` from an empty build folder.

What changed, from the specification's section "Resets and clocks" and the
design review's section "Release 1.4 review":

- The shift-field band unit and the record FIFO's write side take `rst_n`
  and `rec_rst_n` through two more `clk` stages (`moco_reset_retime`), so an
  assertion reaches them only just after a `clk` edge. In release 1.3 an
  assertion between edges could split the loads of the FIFO's write
  pointers, words and drop count, which the reset leaves alone, and send
  stale records with wrong drop counts after the reset.
- The shift-field slots and stream are reset by both `rst_n_sync` and the
  retimed reset, so that after an `rst_n` pulse shorter than a `clk` period
  they cannot keep a value of the band that the reset cut off.
- A new four-state test, `make rdc-sim` (in `make signoff` and CI), runs the
  record and band units as netlists on cell models in which a register
  whose input moves at the assertion takes x; `make rdc-sim-fails` shows it
  failing on release 1.3's RTL and on the slots' old reset.
- The flow: the clock trim and the ECO skip a tap that feeds only SRAM
  clock buffers; slew is repaired with 12% of the limit spare on the routed
  extraction in the trim and the ECO; the ECO pads groups that its SRAM
  feeds leave more than 0.09 ns early.
- The documents state `pix_ready`'s one-cycle holds, the 17 records that
  wait with `rec_ready` low, the band of an error near a band's ready point,
  the band overhead of at most 100 cycles, and that power-up needs both
  resets together across three `clk` edges.

Release 1.4's sign-off (`runs/signoff-1.4.rst`) is one `make signoff
SIGNOFF_ARGS=--release` at commit ec296c0 on the working build of that
commit, whose layout stages make did not redo, from 09:01 to 10:34 on
2026-12-25 (1 hour 33 minutes, at most 12.0 GB in one process). It gave
`SIGNOFF PASS moco`, 31 checks, and `SIGNOFF PASS moco_eco`, 32 checks, and
every project script passed on both layouts, the ten runs of `make
rdc-sim` among them. On the same build, the density configurations left
only TopMetal2's minimum open on each layout. The kit's extra DRC rules
were not run on release 1.4's GDS. CI from a fresh clone of ec296c0 with an
empty HOME passed in 16 minutes 33 s.

| figure | release 1.3 (33e5a1a) | release 1.4 (ec296c0) | release 1.4, fill as grounded metal | aim |
|---|---|---|---|---|
| setup / hold WNS, function mode, frozen | +0.683 / +0.058 ns | +1.262 / +0.065 ns | +1.219 / +0.076 ns | >= 0 |
| setup WNS, shift mode, frozen | +2.210 ns | +3.332 ns | +3.157 ns | >= 0 |
| setup / hold WNS, ECO | +0.457 / +0.061 ns | +0.928 / +0.050 ns | +0.889 / +0.046 ns | >= 0 |
| register skew, frozen / ECO | 0.192 / 0.259 ns | 0.190 / 0.269 ns | 0.201 / 0.283 ns | at most 0.25 / 0.30 ns |
| `clk` mean insertion delay, frozen / ECO | 2.315 / 2.661 ns | 2.249 / 2.730 ns | 2.281 / 2.772 ns | at most 2.5 ns frozen |
| power at the workload, frozen / ECO | 24.46 / 24.21 mW | 24.41 / 24.24 mW | 24.50 / 24.33 mW | at most 24.75 mW |
| SRAM leads, frozen / ECO | 1.010 to 1.045 / 0.987 to 1.062 ns | 1.035 to 1.074 / 0.966 to 1.041 ns | 1.051 to 1.096 / 0.984 to 1.057 ns | 0.95 to 1.10 ns |
| hold cells, frozen / added by the ECO | 171 / 69 | 187 / 25 | no cell added | at most 500 / 200 |
| routed / synthesized cells | 53,771 / 41,454 | 53,762 / 41,649 | | at most 54,115 / 42,000 |
| `clk` levels, drive-1 cells above the leaves | 12 to 18 (ECO 12 to 19), 0 | 12 to 17 (ECO 13 to 18), 0 | | at most 25, none |
| ECO: SRAMs fed again, groups padded | 6, 0 | 8, 21 | | |
| wire capacitance, typical corner, frozen | 501.3 pF | 488.8 pF | 512.4 pF | |

The runs that decided release 1.4, failed ones too, are in
`runs/release-1.4-runs.rst`; the sign-off runs in `runs/signoff-1.4.rst`.


## Release 1.3

**Release 1.3** is commit 33e5a1a. It fills both layouts and holds them to
the kit's density rules. The frozen database, and so the RTL, the netlists,
the clock network, the outline, pins, keep-out, macro places and the pin
orders, is release 1.2's, with the same fingerprint in `views/`. The ECO
feeds six SRAM clock buffers again from other tree nets, so that their
leads stay in the window with the fill; its fingerprint is renewed. To
rebuild it: check out commit 33e5a1a and run `make signoff` from an empty
build folder.

What changed, from the specification's section "Release 1.3: fill and
density":

- A fill stage on the streamed GDS (`make fill`, `make eco-fill`,
  `scripts/fill_gds.py`) adds the kit's fill datatype on Metal1 to Metal5,
  TopMetal1, Activ and GatPoly in the top cell: none on TopMetal2, in the
  keep-out, inside an SRAM on Metal1 to Metal4, within 1.2 um of the outline
  (4.9 um on TopMetal1), or near a clock wire. The filled GDS is the one
  that both sign-off configurations read and the one handed over.
- The ECO's GDS is filled afresh by the same stage. The fill, timed as
  grounded metal, raised the ECO's lead of `B1.mem` from 1.086 to 1.122 ns,
  so the ECO now feeds again any SRAM whose lead leaves 0.95 to 1.05 ns
  unfilled (six SRAMs).
- The fill's capacitance is bounded by timing a copy of each DEF in which
  every metal fill box is grounded metal (`make fill-timing`, `make
  eco-fill-timing`), with the sign-off's own extraction, timing, clocks and
  power.
- New configurations `signoff/moco_density.toml` and
  `signoff/moco_eco_density.toml` run the kit's density deck with the main
  DRC rules; TopMetal2's minimum stays open there as the chip's.
- The floorplan check reads the filled GDS: no shape in the keep-out, none
  on TopMetal2, the fill inside its margins. It fails on a planted GDS.

Release 1.3's sign-off (`runs/signoff-1.3.rst`) is one `make signoff
SIGNOFF_ARGS=--release` in a fresh clone of commit 33e5a1a with an empty
build folder and the locked files beside the checkout, 19:00 to 20:41 on
2026-12-24 (1 hour 41 minutes, at most 11.9 GB in one process). The ECO
layout's sign-off in it gave `SIGNOFF PASS moco_eco`, 32 checks, `lock`,
`frozen`, `goals` and `record` among them, and every project script passed
on both layouts. The frozen layout's sign-off in it was killed by the
out-of-memory killer, with density and DRC runs beside it on the same
build; run again alone on that build with the same command, it gave
`SIGNOFF PASS moco`, 31 checks. A first release run at e370c52 had failed only the frozen
layout's `gatesim`, on a time-out with runs beside it; 33e5a1a doubles the
time-outs. On the same build, the density configurations left only
TopMetal2's minimum open on each layout, and plain `--only drc` runs of both
release configurations passed the kit's main and extra rules (862) on the
filled GDS. CI from a fresh clone with an empty HOME passed at commit
4658b8e in 407 s.

| figure | release 1.2 (cd53d0e) | release 1.3 (33e5a1a) | release 1.3, fill as grounded metal | aim |
|---|---|---|---|---|
| density, every layer the block draws, both layouts | not run | met (Metal2 36.9% over the die, lowest window 28.7%) | | the kit's rules; TM2.c the chip's |
| DRC main and extra rules, LVS, antennas, on the handed-over GDS | clean, unfilled | clean, filled | | clean |
| setup / hold WNS, function mode, frozen | +0.683 / +0.058 ns | +0.683 / +0.058 ns | +0.645 / +0.062 ns | >= 0 |
| setup / hold WNS, shift mode, frozen | +2.210 / +0.058 ns | +2.210 / +0.058 ns | +1.911 / +0.062 ns | >= 0 |
| setup / hold WNS, ECO | +0.458 / +0.081 ns | +0.457 / +0.061 ns | +0.353 / +0.069 ns | >= 0 |
| register skew, frozen / ECO | 0.192 / 0.230 ns | 0.192 / 0.259 ns | 0.193 / 0.264 ns | at most 0.25 / 0.30 ns |
| `clk` mean insertion delay, frozen / ECO | 2.315 / 2.663 ns | 2.315 / 2.661 ns | 2.339 / 2.691 ns | at most 2.5 ns frozen |
| power at the workload, frozen / ECO | 24.46 / 24.20 mW | 24.46 / 24.21 mW | 24.53 / 24.29 mW | at most 24.75 mW |
| SRAM leads, frozen / ECO | 1.010 to 1.045 / 1.005 to 1.086 ns | 1.010 to 1.045 / 0.987 to 1.062 ns | 1.016 to 1.072 / 1.017 to 1.088 ns | 0.95 to 1.10 ns |
| hold cells, frozen / added by the ECO | 171 / 69 | 171 / 69 | no cell added | at most 500 / 200 |
| routed / synthesized cells | 53,771 / 41,454 | 53,771 / 41,454 | | at most 54,115 / 42,000 |
| `clk` levels, drive-1 cells above the leaves | 12 to 18 (ECO 12 to 19), 0 | 12 to 18 (ECO 12 to 19), 0 | | at most 25, none |
| SRAMs fed again by the ECO | 0 | 6 | | |
| wire capacitance, typical corner, frozen | 501.3 pF | 501.3 pF | 525.5 pF | |

The runs that decided the fill, failed ones too, are in
`runs/release-1.3-runs.rst`; the sign-off runs in `runs/signoff-1.3.rst`;
the density by layer in `runs/density-1.3.rst`.


## Release 1.2

**Release 1.2** is commit cd53d0e. It rebuilds the `clk` network below
the trunk's taps so that the registers themselves are balanced, and changes
nothing else: the RTL, the testbench, the outline, pins, keep-out, macro
places and the trunk's geometry are release 1.1's, and the pin orders in
`views/` rebuild unchanged. To rebuild it: check out commit cd53d0e and
run `make signoff` from an empty build folder. The commits after it change
only records and documents: `git diff --stat cd53d0e HEAD` on `rtl/`,
`flow/`, `constraints/`, `tools/`, `scripts/`, `eco/`, `tb/`, `tests/`,
`views/`, `design.json`, the `Makefile` and `signoff/` is empty.

Release 1.2's sign-off is one `make signoff SIGNOFF_ARGS=--release` in a
fresh clone of commit cd53d0e with an empty build folder and the locked
files beside the checkout, so that `lock` was judged in the same run; with
`--release` both sign-offs inside it are `signoff run --release` (nothing
may be open). It ran from 09:17 to 10:45 (1 hour 28 minutes) on 2026-12-24
on this machine's 15 cores, at most 8.9 GB of memory in one process
(`runs/signoff-1.2.rst`):

- Frozen layout, `moco`: `SIGNOFF PASS moco`, 31 checks passed, `lock`,
  `goals` (every release 1.2 aim the command measures) and `record` among
  them.
- ECO layout after the kit update, `moco_eco`: `SIGNOFF PASS moco_eco`, 32
  checks passed, `lock`, `frozen`, `goals` and `record` among them: no
  banned instance left (61 replaced), 8 taps balanced again, 69 hold cells
  added, 15 of 53,716 legal cells moved (0.028%), setup +0.458 ns and hold
  +0.081 ns at 10% more wire capacitance.
- The project's scripts on both layouts passed every item: the scan shift
  on all 8 chains, the reset from X on the RTL and the netlist, the
  floorplan check (the frozen outline, 55.2% routed utilization), the
  stricter antenna deck (0 violations in 31 rules on each GDS) and the
  clock check (spread, insertion, levels, drive strengths, SRAM leads and
  hold cells).
- A release run of over 10,000 cells leaves out the kit's extra DRC rules;
  a plain `signoff run` of the ECO configuration on the same build ran
  them: 862 rules and no marker on each layout, `SIGNOFF PASS moco_eco`
  (10:52 to 11:56) and `SIGNOFF PASS moco` (11:56 to 12:42)
  (`runs/signoff-1.2.rst`).
- The fingerprints of both databases equalled the committed ones
  (`rebuilt`), and the record, `runs/signoff.csv`, renewed beforehand with
  `--record` on a working build of the same design and flow, held within 2%
  (`record`). The pending list is empty.

What changed from release 1.1 to 1.2, from the specification's section
"Release 1.2" (design review rows RV-4 to RV-8):

- The branches behind the clock gates are built by the tree builder with
  the registers as its sinks, in place of the 1,373 hand-placed
  `sg13g2_buf_4` cells: gates behind gates first, then the gates, then the
  taps' trees, so that each tree balances the registers behind the gates it
  drives. A gate is copied once for each tap region of its registers and at
  most 48 registers within 300 um (549 gates become 809, the RTL's own
  among them); the sign-off's proof of the final netlist against the
  synthesized one covers the copies.
- A gate drives its load itself only up to 20 fF with its wire's
  capacitance raised 10%; above that it drives one `sg13g2_buf_4` (674
  gates), and the clock-tree stage stops if a gate drives more once the
  trees stand. Drive 16 and drive 1 are barred while the trees are built;
  the trees aim at a 0.15 ns slew with up to 450 um between their cells.
- Each SRAM's clock buffer is fed from a trunk node or tap net, which gives
  the lead against registers at the insertion aim.
- A trim stage on the routed database, on extracted wires
  (`flow/clock_trim.tcl`): taps first, then groups of one leaf driver,
  moved toward the median by resizing or padding with buffers of drive 2, 4
  or 8 (no delay cells), SRAM feeds moved where the lead leaves 1.00 to
  1.09 ns, only the touched nets routed again, then hold repaired at both
  corners; a round that does not narrow the spread stops the flow.
- The ECO balances the taps again after the trunk's in-place resize (one
  change a tap, 8 taps changed) and repairs hold at 0.02 ns on its
  extracted wires (0.05 ns gave 262 hold cells against the aim of 200).

| figure | release 1.1 (77e1f52) | release 1.2 (cd53d0e) | release 1.2 aim |
|---|---|---|---|
| register skew, frozen (`clock_skew_ns`) | 0.786 ns | 0.192 ns | at most 0.25 ns: met |
| register skew, ECO (`clock_skew_ns`) | 0.811 ns | 0.230 ns | at most 0.30 ns: met |
| `clk` mean insertion delay, frozen (`clock_latency_ns`) | 2.893 ns | 2.315 ns | at most 2.5 ns: met |
| `clk` mean insertion delay, ECO | 3.235 ns | 2.663 ns | |
| registers' arrivals in the clock check, frozen / ECO | 2.449 to 3.201 / 2.787 to 3.576 ns | 2.133 to 2.282 / 2.471 to 2.630 ns | |
| hold cells, frozen / added by the ECO | 877 / 694 | 171 / 69 | at most 500 / 200: met |
| routed standard cells (`placed_cells`), frozen / ECO | 54,115 / 54,809 | 53,771 / 53,839 | at most 54,115: met |
| power at the workload, typical corner (`power_mw`), frozen / ECO | 24.27 / 24.06 mW | 24.46 / 24.20 mW | at most 24.75 mW: met |
| clock network power, frozen / ECO | 11.09 / 10.81 mW | 11.25 / 10.94 mW | |
| synthesized cells (`synth_cells`) | 41,454 | 41,454 | at most 42,000: met |
| `clk` levels from the pin to a register, frozen / ECO | 13 to 23 / 13 to 23 | 12 to 18 / 12 to 19 | at most 25: met |
| drive-1 buffers and inverters above the leaf level | 0 | 0 | 0: met |
| SRAM lead on each SRAM's own registers, frozen / ECO | 1.016 to 1.092 / 1.012 to 1.072 ns | 1.010 to 1.045 / 1.005 to 1.086 ns | 0.95 to 1.10 ns: met |
| worst hold into an SRAM input, fast corner, frozen / ECO | +0.119 / +0.107 ns | +0.120 / +0.111 ns | |
| worst setup into a clock gate's enable, frozen (sign-off's worst path) | +0.636 ns, gate clock 0.88 ns before the launch clock | +0.683 ns, gate clock 0.60 ns before the launch clock | |
| setup / hold WNS, function mode, frozen | +0.636 / +0.058 ns | +0.683 / +0.058 ns | >= 0 |
| setup / hold WNS, shift mode, frozen | +1.668 / +0.058 ns | +2.210 / +0.058 ns | >= 0 |
| setup / hold WNS, function mode, ECO | +0.376 / +0.090 ns | +0.458 / +0.081 ns | >= 0 |
| static IR drop, worst rail | 0.070% | 0.066% | 3% |
| utilization, routed, frozen / ECO | 55.0% / 55.1% | 55.2% / 55.2% | band 51% to 57% |
| congested cells after global routing | 33 | 31 | |
| wire length, frozen | 3.383 m | 3.407 m | |
| die, pins, pin orders | 2,870 x 1,910 um | unchanged | unchanged |
| testbench run time in the sign-off, frozen / ECO | 19.5 / 20.9 s | 19.8 / 20.4 s | under 40 s |

TNS is 0 wherever the WNS above is not negative. Release 1.1's figures are
its release sign-off's at commit 77e1f52 and the clock check in the same
make; the SRAM hold and the gate enable's clocks come from
`runs/release_figures.tcl` and the sign-off's worst paths.

CI (`.ci/run`) from a fresh clone with an empty HOME passed at commit
b647dc4, the release 1.2 flow, in 5 min 40 s, and at commit a87c23b in 11 min 43 s beside a plain sign-off run.

The whole comparison of releases 1.0, 1.1 and 1.2, frozen and ECO, is
`runs/release-1.2.rst`; the runs that decided the design, failed ones too,
are in `runs/release-1.2-runs.rst`; the registers' arrivals of the release
build are in `runs/register-arrivals.rst`.

## Release 1.1

**Release 1.1** is commit 77e1f52. It takes out cells and power that the
layout, rather than the function, put into release 1.0, with the RTL and
the testbench unchanged and the outline, pins, keep-out and macro places
exactly as before (the pin orders in `views/` rebuild unchanged). To
rebuild it: check out commit 77e1f52 and run `make signoff` from an empty
build folder. The commits after it up to 26e4ae1 changed only records,
documents and the wording of reasons in `signoff/pending`; release 1.2
starts after them.

Release 1.1's sign-off is one `make signoff SIGNOFF_ARGS=--release` in a
fresh clone of commit 77e1f52 with an empty build folder and the locked
files beside the checkout, so that `lock` was judged in the same run; with
`--release` both sign-offs inside it are `signoff run --release` (nothing
may be open). It ran from 03:23 to 04:47 (1 hour 24 minutes) on
2026-12-24 on this machine's 15 cores (`runs/signoff-1.1.rst`):

- Frozen layout, `moco`: `SIGNOFF FAIL`, 30 checks passed, `lock` and
  `record` among them, and only `goals` failed, on the three missed aims
  below, each on the pending list with its best figure and cause (a release
  run counts an open item as a failure). It is not signed off.
- ECO layout after the kit update, `moco_eco`: `SIGNOFF PASS moco_eco`, 32
  checks passed, `lock`, `frozen` and `record` among them: no banned instance left
  (68 replaced), 0 of 54,055 legal cells moved, setup +0.376 ns and hold
  +0.090 ns at 10% more wire capacitance.
- The project's scripts on both layouts: the scan shift passed on all 8
  chains, the reset from X on the RTL and the netlist, the floorplan check
  (the die held to the frozen 2,870 x 1,910 um, 55.0% routed utilization)
  and the stricter antenna deck (0 violations in 31 rules on each GDS); the
  clock check passed levels, drive strengths and the SRAM leads and listed
  its two aims (register spread, mean insertion) as open.
- A release run of over 10,000 cells leaves out the kit's extra DRC rules.
  Plain `signoff run` of both configurations on the same build ran them:
  862 rules, no marker on either layout; `SIGNOFF PASS moco_eco`, and
  `SIGNOFF OPEN moco` (30 passed, only `goals` open: the three missed aims
  on the pending list).
- The fingerprints of both databases equalled the committed ones
  (`rebuilt`), and the record, `runs/signoff.csv`, renewed beforehand with
  `--record` on a working build of the same sources (whose fingerprints
  also equalled the committed ones), held within 2% (`record`). The command
  refuses `--record` in a release run.

Aims missed in release 1.1, pending then (`signoff/pending` at its commit) and met by release 1.2: 54,115 routed standard cells
against 50,000, a `clk` mean insertion delay of 2.893 ns against 2.5 ns and
a register skew of 0.786 ns against 0.25 ns. Each had three or more
different attempts (`runs/release-1.1-runs.rst`). For the skew, 90% of the
registers arrive within 0.245 ns; a few gate groups set the spread
(`runs/register-arrivals.rst`), and a trim of those groups, tried after the
release sign-off had started and not in release 1.1, brought the sign-off's
figure to 0.428 ns on its own build.

**Release 1.0** is commit 975ae89. To rebuild it: check out that commit and
run `make signoff` from an empty build folder (2 hours 53 minutes on this
machine's 15 cores, at most 33.3 GB of memory, a build folder of 5.0 GB).
Its figures come from the `make signoff` at commit aac6c66, which gave
SIGNOFF PASS for the frozen layout and the ECO; they are tabulated under
Release 1.0 below, and `runs/signoff.rst` holds that run's record.

What changed from release 1.0 to 1.1, from the specification's section
"Release 1.1":

- Synthesis infers clock gates (`sg13g2_slgcp_1`) for enables of 3 bits or
  more, at most 8 bits a gate: 531 gates over 3,989 bits replace the
  load-enable multiplexers. Synthesis reads its own constraints
  (`constraints/moco_synth.sdc`), without which no enable is gated; the
  equivalence proof reads the synthesis hints.
- Every clock gate drives `sg13g2_buf_4` buffers at its flops (1,373), the
  RTL's 18 gates are copied into 88, and the inferred gates' `SCE` pins are
  on `scan_en`.
- A designed `clk` trunk of 56 `sg13g2_buf_16` cells on Metal4 and Metal5 at
  double spacing, from the west pin to the die's centre and as an H to 16
  taps by region and two on the blank strip, with the tree builder below
  the taps and the early taps padded to the latest.
- Each SRAM clock pin has a buffer of its own, fed for a lead of 0.95 to
  1.10 ns over the registers that drive its data and address; the ECO feeds
  again any SRAM that the kit update takes out of the window.
- Tie cells shared at up to 8 loads and 140 um of wire; the router's
  crosstalk cures, which no limit asks for, are off.
- Repair cells counted by reason (`runs/repair-reasons.rst`).

| figure | release 1.0 (aac6c66) | release 1.1 (77e1f52) | aim |
|---|---|---|---|
| synthesized cells (`synth_cells`) | 49,655 | 41,454 | at most 42,000: met |
| routed standard cells (`placed_cells`) | 62,129 | 54,115 | at most 50,000: missed (pending at release 1.1) |
| power at the workload, typical corner (`power_mw`) | 40.15 mW | 24.27 mW | at most 34.1 mW: met |
| clock network power | 13.06 mW | 11.09 mW | |
| `clk` mean insertion delay, slow corner (`clock_latency_ns`) | 3.516 ns | 2.893 ns | at most 2.5 ns: missed (pending at release 1.1) |
| `clk` levels from the pin to a register | 42 to 47 | 13 to 23 | at most 25: met |
| drive-1 buffers and inverters above the leaf level | 251 | 0 | 0: met |
| register skew, slow corner (`clock_skew_ns`) | 0.253 ns | 0.786 ns | at most 0.25 ns: missed (pending at release 1.1) |
| SRAM clock lead on each SRAM's own registers | 1.033 to 1.072 ns | 1.016 to 1.092 ns | 0.95 to 1.10 ns: met |
| worst hold into an SRAM input, fast corner | +0.124 ns | +0.119 ns | keep release 1.0's margin |
| setup / hold WNS, function mode | +0.849 / +0.084 ns | +0.636 / +0.058 ns | >= 0 |
| setup / hold WNS, shift mode | +1.286 / +0.085 ns | +1.668 / +0.058 ns | >= 0 |
| static IR drop, worst rail | 0.081% | 0.070% | 3% |
| utilization, placed / routed (floorplan check) | 55.0% / 56.0% | 54.0% / 55.0% | band 51% to 57%, set from release 1.1 |
| die | 2,870 x 1,910 um | 2,870 x 1,910 um | unchanged |
| ECO: banned instances left, legal cells moved | 0, 0 of 62,065 | 0, 0 of 54,055 | 0, at most 5% |
| ECO: setup / hold WNS at 10% more wire capacitance | +0.405 / +0.095 ns | +0.376 / +0.090 ns | >= 0 |
| ECO: power at the workload; `clk` mean insertion and register skew (sign-off clocks) | 40.20 mW; 3.581 and 0.307 ns | 24.06 mW; 3.235 and 0.811 ns | |
| testbench run time in the sign-off | 44 s noted in the ECO sign-off | 19.5 s (frozen), 20.9 s (ECO) | under 40 s |

CI (`.ci/run`) from a fresh clone with an empty HOME passed at commit
e0a72ad in 9 min 4 s, with a sign-off running beside it (18 min 4 s at
commit c4d531e beside a heavier one); the release 1.1 synthesis at high
effort takes 85 s of it.

Release 1.1's figures are the release sign-off's at commit 77e1f52, but for
the levels, drive strengths and leads (the project's clock check in the same
make) and the SRAM hold (`runs/clock_figures.tcl` on the build of commit
2cf1150, whose databases have the same fingerprints). The whole comparison,
frozen and ECO, is `runs/release-1.1.rst`, generated from the make signoff
at 2cf1150 and the ECO's `signoff run --release` on that build, whose
figures the release run repeated; the runs that decided the design, failed
ones too, are in `runs/release-1.1-runs.rst`.

## Release 1.0

Release 1.0's figures come from one `make
signoff` at commit aac6c66, started from an empty build folder, which gave
SIGNOFF PASS for the frozen layout (`moco`, 30 checks) and for the ECO
after the late kit update (`moco_eco`, 31), with every project script
passing on both layouts (the clone lay apart from the locked limits, so its
`lock` check was N/A); `signoff run --release` then passed for both
configurations on the same build, `lock` included (`runs/signoff.rst`). The
commits from aac6c66 to 975ae89 change only records and documents: `git diff --stat aac6c66 975ae89` on `rtl/`,
`flow/`, `constraints/`, `tools/`, `scripts/`, `eco/`, `tb/`, `tests/`,
`signoff/`, `design.json` and the `Makefile` is empty.

The release holds the frozen and the ECO databases as `make signoff` builds
them (`build/moco/` and `build/moco/eco/`), the hand-off views of both (GDS,
abstract LEF, Liberty at three corners, netlist, SPEF, SDC), the pin orders
for both neighbours and the SHA-256 fingerprints of both databases, which
the sign-off compares with every rebuild (`views/`; see
`doc/integration.rst`). What stays open is the list of weaknesses under
Closed and open below. To rebuild it: `make signoff` from a clean checkout,
which took 2 hours 53 minutes on this machine's 15 cores, with at most
33.3 GB of its 48 GB of memory in use and a build folder of 5.0 GB.

Figures below come from the aac6c66 run's frozen layout unless a row names
the ECO.

| target | specification | measured | run |
|---|---|---|---|
| clk setup WNS, slow corner, extracted | >= 0 at 9.708 ns | +0.849 ns (func); shift mode +2.593 ns setup, +1.286 ns recovery | sign-off slack |
| hold WNS, fast corner | >= 0 | +0.084 ns | sign-off slack |
| band registration, worst band | 128,000 cycles | 93,272 | bench `workload` |
| input / output row stalls | 0 / 0 | 0 / 0 | bench `workload`, `template_timing` |
| testbench run time, all runs | under 40 s | 26.9 s of CPU for 7 runs alone; no run-time note in the frozen sign-off at aac6c66, 44 s noted in its ECO sign-off beside the stricter antenna run | sign-off bench (`runs/signoff.rst`) |
| RTL lines / branches covered | 90% / 90% | 99.4% / 97.8% | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 15 | sign-off mutants |
| placed setup WNS, slow corner | within about 5% of the period | +1.23 ns | `runs/README.rst`, placement at 803e5a6 |
| starting utilization | 54% | 55.0% placed, 56% routed | floorplan check |
| die | about 1.5:1, fixed at RTL freeze | 2,870 x 1,910 um | sign-off goals |
| keep-out, south-east | 150 um square | clear of cells, blockages on every layer | floorplan check |
| pin edges | pix_ and clocks west, out_ east, rec_ north, scan south | all 130 pins on their edges | floorplan check |
| SRAM clock lead on the registers | about 0.9 ns, slow corner | 1.02 to 1.04 ns | clock check |
| clk insertion delay, skew | (measured) | 3.27 to 3.54 ns, 0.28 ns (clock check); mean 3.516 ns, skew 0.253 ns (sign-off clocks) | clock check, sign-off clocks; the tree in `runs/clock-tree.rst` |
| static IR drop, each rail | 3% | VDD 0.081% (0.97 mV, at `clkbuf_41_215__f_clk`), VSS 0.053% (0.64 mV); ECO 0.083% (0.99 mV) and 0.054% (0.64 mV) | sign-off ir: static, fed at 322 VDD and 313 VSS points where the chip's TopMetal2 straps, 200 um apart, cross the block's TopMetal1 straps |
| power at the workload | (measured) | 40.15 mW at the typical corner (internal 31.77, switching 8.23, leakage 0.15; clock network 13.06); ECO 40.20 mW | sign-off power: activity of every pin from the bench's `workload` run on the final netlist without cell delays (1,129,345 clk cycles), so glitches are left out |
| worst slew, slow corner | the Liberty limits | 0.293 ns of 0.595 ns at `B0.mem/A_ADDR[7]`; ECO 0.318 ns of 0.595 ns at `B1.mem/A_DIN[3]` | sign-off electrical |
| worst capacitance, slow corner | the Liberty limits | 5.0 fF of 64 fF at `B1.mem/A_DOUT[38]`; ECO 264.2 fF of 300 fF at `rebuffer20458/X` | sign-off electrical |
| fanout | 8, the kit's limit | 8 at `_039634_/Y`, no margin, frozen and ECO | sign-off electrical |
| DRC, LVS, antennas | clean | clean, frozen and ECO | sign-off drc, lvs, antenna |
| antennas under the stricter deck | clean | 0 violations in 31 rules, frozen and ECO GDS | `make antenna-strict`, `make eco-antenna-strict` inside `make signoff` |
| frozen design rebuilds unchanged | same database | same SHA-256 of netlists and DEF as committed, frozen and ECO, from an empty build folder | sign-off rebuilt |
| scan chains | 8, chains 0-6 balanced within 5% | 1,510 to 1,511 flops on clk, 68 on rec_clk; shift passes | scan shift simulation |
| control outputs after reset | never unknown | known on RTL and netlist | four-state simulation |
| ECO: banned instances left | 0 | 0 (72 resized in place) | `make eco`, `runs/eco.rst` |
| ECO: legal cells kept in place | at least 95% | 100% (0 of 62,065 moved) | ECO sign-off goals |
| ECO: setup / hold WNS at +10% capacitance | >= 0 | +0.405 ns / +0.095 ns | ECO sign-off slack |
| ECO: clk skew, SRAM clock lead | as frozen | 0.325 ns; 1.00 to 1.03 ns | ECO clock check |
| placed cells | about 31,000 (plan) | 62,129 standard cells routed, 49,655 synthesized, and 8 SRAMs | `runs/size-account.rst`, `runs/lanes-survey.rst` |

## Closed and open at release 1.2

Closed: specification, review table, bit-exact reference model with its
cases, full RTL at 13 lanes, self-checking testbench (7 runs), coverage and
mutants in CI, constraints of both modes, floorplan, grid, scan stitching,
clock trees with the SRAMs' early branch, routing, GDS, hand-off views (LEF,
Liberty at three corners, netlist, SPEF, SDC, pin orders for both
neighbours), and the first full sign-off.

**RTL freeze** is declared at commit dfec19a, the last change to `rtl/`. From
here on an RTL change needs a reason from a report, a review row or a failing
test. The outline, 2,870 x 1,910 um, is fixed with it and derived in the
specification's floorplan section.

Closed as well: the kit update by script and the ECO on the frozen
database, with its own sign-off configuration (`signoff/moco_eco.toml`), a
`[frozen]` table and a goal on the cells moved, and the one `make signoff`
over both layouts at commit f29e048, again at commit 3215c71 with the
fingerprint and stricter antenna checks inside, and at commit aac6c66 for
release 1.0, with the outline goal taken from the locked limits. Release
1.1: the design of its specification section and its release sign-off at
commit 77e1f52, which signed off the ECO layout and failed the frozen
layout on three missed aims. Release 1.2: the design of its specification
section, the five review rows RV-4 to RV-8 with their tests and runs, the
record renewed with `--record`, and the release sign-off (above). Release
1.2 meets every aim, release 1.1's three misses among them, and the pending
list (`signoff/pending`) is empty.

Open, and weaknesses found:

- Release 1.1's record keeps its three misses as they stood (54,115 routed
  cells against 50,000, a mean insertion delay of 2.893 ns against 2.5 ns,
  a skew of 0.786 ns against 0.25 ns; `runs/release-1.1-runs.rst`). Its
  aim of 50,000 cells lay below the floor of about 50,900 cells that its
  own record derives before any setup or hold cell (specification, section
  "Release 1.2"); release 1.2's aim is release 1.1's count.
- Power at the workload is 24.46 mW against the aim of 24.75 mW, a margin
  of 1.2%: the taps' trees aim at a 0.15 ns slew and end mostly in leaves
  of drive 8. A tree with 8 sinks a leaf and a 0.25 ns slew aim used about
  1.2 mW less clock power on the flow's own default-activity measure
  (`runs/release-1.2-runs.rst`) and is not in release 1.2.
- The trim stage stops the flow where a round does not narrow the spread.
  With a slew aim of 0.20 ns in place of 0.15 ns it stopped on a round made
  for one SRAM's lead; the feeds it chooses on the timer, with a stub that
  has no wire yet, land up to 0.09 ns from the lead foretold.
- The ECO's hold repair keeps 0.02 ns of margin on extracted wires, where
  the flow keeps 0.05 ns on estimates; the ECO's hold slack at sign-off is
  +0.081 ns, and the frozen layout's +0.058 ns, as in release 1.1.
- The worst setup path of the block ends at a clock gate's enable, whose
  clock arrives 0.60 ns before its launch register's, since the gate
  stands above its branch; it has +0.683 ns of slack at sign-off
  (release 1.1: +0.636 ns with 0.88 ns; `runs/release-1.2-runs.rst`).
- The block is still about 1.75 times the planned 31,000 cells; the account
  by class and unit is `runs/size-account.rst` (release 1.1) and the
  specification's Sizing section (release 1.0).
- Hold into the SRAMs: the worst SRAM input keeps +0.120 ns at the fast
  corner (release 1.1: +0.119 ns, release 1.0: +0.123 ns).
- The mutant bar over all modules is met exactly (26 of 30), so a lost catch
  would fail it; the survivors and why no run can show them are in
  `doc/verification.rst`.
- The testbench's seven runs take 26.9 s of CPU alone. The sign-off read
  19.5 s (frozen) and 20.9 s (ECO) in the release run at 77e1f52, but 44 s
  in release 1.0's ECO sign-off at aac6c66 with a second build beside it,
  against the 40 s aim: the figure depends on what runs beside it.
- The sign-off's RTL check is not a full proof: 489 of 34,286 compare points (486 in release 1.0)
  (correlator lane products) rest on 20,000 random cycles. The sign-off's
  equivalence check of the netlists passed, and in CI the equivalence check
  (`make equivalence-only`, tools/) proves the stitched placed netlist equal
  to the RTL.
- The shift-mode entry of the resets (`other`, test mode bypassing the
  synchronizers) is listed with its reason and not verified by the sign-off.
- The sign-off does not check metal density, and the block has no metal
  fill; see the integration notes.

