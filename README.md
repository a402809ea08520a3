# Tramore-MOCO

Tramore-MOCO is the piecewise nonrigid motion corrector of the miniscope
trace-extraction chip. It registers each raw 256x256 frame against a stored
128x128 template in 49 patches (13 correlator lanes), smooths and
interpolates the patch shifts into a field and resamples the frame through
it, at one 4-pixel beat a cycle. It is one flat block, `moco`, in IHP SG13G2
at 103 MHz with eight SRAMs, on a die of 2,870 x 1,910 um. The
specification is `doc/plan.rst`, the ports and packets are in
`doc/interface.rst`, the notes for chip integration in
`doc/integration.rst`, the test plan in `doc/verification.rst`, the review
table in `doc/design_review.rst` and the history of the releases in
`doc/release-notes.md`.

![routed layout](runs/moco_layout.png)

## Targets and results

Release 1.4 is commit ec296c0. It retimes the record FIFO's resets, so that
an asynchronous `rst_n` or `rec_rst_n` can no longer split the loads of the
FIFO's pointers, words and drop count, and lays out both databases again.
Its figures come from one `make signoff SIGNOFF_ARGS=--release` at that
commit, on the working build of that commit (make redid no layout stage,
since no input's content had changed), 09:01 to 10:34 on 2026-12-25 (1 hour
33 minutes, at most 12.0 GB in one process): `SIGNOFF PASS moco`, 31 checks,
and `SIGNOFF PASS moco_eco`, 32 checks, `lock`, `rebuilt`, `frozen`, `goals`
and `record` among them, and every project script passed on both layouts
(`runs/signoff-1.4.rst`). CI (`.ci/run`) from a fresh clone with an empty
HOME passed at commit ec296c0 in 16 minutes 33 s, with the release sign-off
beside it. Frozen layout unless a row says ECO; "with the fill" is the
sign-off's timing with the fill counted as grounded metal, which bounds its
effect.

| target | specification | release 1.4 | run |
|---|---|---|---|
| `clk` 103 MHz, setup WNS, slow corner, 5% OCV, function mode | >= 0 at 9.708 ns | +1.262 ns; with the fill as grounded metal +1.219 ns | sign-off slack; `make fill-timing` |
| scan shift 25 MHz, setup WNS, slow corner | >= 0 at 40 ns | +3.332 ns; with the fill +3.157 ns | sign-off slack; `make fill-timing` |
| hold WNS, fast corner, both modes | >= 0 | +0.065 ns; with the fill +0.076 ns | sign-off slack; `make fill-timing` |
| record clock 50 MHz, uncertainties, port delays 3.9 / 11 ns | as specified | no easier in the SDC; every endpoint constrained | sign-off sdc, constrained |
| a reset asserted during a record write | records after either reset as the specification gives | 10 runs pass (`rst_n` at two writes and as a 0.05 ns pulse, `rec_rst_n` at two writes, two seeds); release 1.3's RTL fails every run | `make rdc-sim`, `make rdc-sim-fails` |
| ECO after the kit update: banned instances, legal cells in place | 0, at least 95% | 0 (63 replaced), 99.97% (16 of 53,707 moved) | ECO sign-off goals, frozen |
| ECO: setup / hold WNS at 10% more wire capacitance | >= 0 | +0.928 / +0.050 ns; with the fill +0.889 / +0.046 ns | ECO sign-off slack; `make eco-fill-timing` |
| band registration, worst band | under 128,000 cycles | 93,272 | bench `workload` |
| input / output row stalls | 0 / 0 | 0 / 0 | bench `workload` |
| outline, fixed at RTL freeze | about 1.5:1, 54% starting utilization | 2,870 x 1,910 um; 55.2% routed | sign-off goals; floorplan check |
| keep-out, south-east | 150 um square, clear | no cell, wire or strap in the DEF; no shape on any layer in the filled GDS | floorplan check |
| pin edges | pixels and clocks west, output east, records north, scan south | all 130 pins on their edges | floorplan check |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 the chip's | routes on Metal2 to Metal5; no TopMetal2 shape in the filled GDS | sign-off routing; floorplan check |
| static IR drop, each rail | within 3% | 0.076% VDD, 0.051% VSS (ECO 0.072%, 0.048%) | sign-off ir |
| density of every layer the block draws, both layouts | the kit's rules | met, over the die and in every 800 um window (Metal2 37.0% to the 35% minimum, lowest window 29.1%); TopMetal2 0%, left to the chip | `signoff/moco_density.toml`, `moco_eco_density.toml` |
| DRC (main rules), LVS, antennas, on the filled GDS | clean | clean, both layouts; stricter antenna deck 0 violations | sign-off drc, lvs, antenna; `make antenna-strict` |
| register skew, frozen / ECO | at most 0.25 / 0.30 ns (release 1.2 aim) | 0.190 / 0.269 ns; with the fill 0.201 / 0.283 ns | sign-off clocks; `make fill-timing` |
| `clk` mean insertion delay | at most 2.5 ns (release 1.2 aim) | 2.249 ns; with the fill 2.281 ns | sign-off clocks; `make fill-timing` |
| power at the workload, typical corner | at most 24.75 mW (release 1.2 aim) | 24.41 mW (ECO 24.24); with the fill 24.50 mW (ECO 24.33) | sign-off power; `make fill-timing` |
| hold cells, frozen / added by the ECO | at most 500 / 200 | 187 / 25; the fill adds no cell | clock check |
| `clk` levels, drive-1 cells above the leaves | at most 25, none | 12 to 17 (ECO 13 to 18), none | clock check |
| SRAM clock lead on its own registers | 0.95 to 1.10 ns | 1.035 to 1.074 ns (ECO 0.966 to 1.041); with the fill 1.051 to 1.096 ns (ECO 0.984 to 1.057) | clock check; `runs/release_figures.tcl` on the bound's extraction |
| routed / synthesized cells | about 31,000 planned; at most 54,115 / 42,000 (release 1.2 aims) | 53,762 / 41,649 | sign-off goals |
| RTL lines / branches covered | 90% / 90% | 99.4% / 97.8% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 27 of 30 / 16 of 20 | sign-off mutants |
| testbench run time | under 40 s | 18.2 (ECO 20.9) s | sign-off bench |
| scan chains, reset | 8 chains shift; no control output unknown after reset | all 8 shift; outputs known on RTL and netlist | `make scan-sim`, `make reset-x-sim` |
| frozen database rebuilds unchanged | same fingerprints | same SHA-256 of netlists and DEF, both layouts | sign-off rebuilt |

## Open items and known weaknesses

Open:

- TopMetal2's minimum density (TM2.c, 25%) fails under the density
  configurations, by design: TopMetal2 is the chip's and the block draws
  none (`signoff/pending`). The release configurations have no open item.

Known weaknesses:

- Release 1.4's sign-off ran on the working build of its commit, whose
  stages make redoes when their inputs' content changes, not from an empty
  build folder; its fingerprints equal those that a rebuild after an RTL
  comment change gave. The kit's extra DRC rules were not run on release
  1.4's GDS (the release's DRC leaves them out above 10,000 cells).
- The reset test (`make rdc-sim`) runs only the record and band units as
  netlists, with the rest of the block as RTL. It reports x pulses from four
  of the correlator's clock gates at an `rst_n` assertion, which it does not
  judge, and it tries one pulse timing and one late synchronizer stage for
  the short `rst_n` case (`doc/verification.rst`).
- The band unit and the FIFO's write side see a reset only at `clk` edges,
  so both resets must be asserted across at least three `clk` edges at
  power-up, and a record written in the three `clk` edges after a
  `rec_rst_n` is lost with the drops that it carries (specification,
  "Resets and clocks").
- The fill's effect on timing is bounded, not extracted. The extraction
  reads the database, which holds no fill; the bound times the fill as
  grounded metal and leaves the Activ and GatPoly fill out. The views
  (SPEF, Liberty) are those of the unfilled layout.
- Metal2 is the tightest density: 37.0% against the 35% minimum over the
  die, lowest window 29.1% against 25%.
- Power at the workload is 24.41 mW against the aim of 24.75 mW, and
  24.50 mW with the fill as grounded metal, a margin of 1%.
- Hold margins are small: +0.065 ns frozen and +0.050 ns after the ECO
  (+0.076 and +0.046 ns with the fill as grounded metal).
  The ECO's hold repair keeps 0.02 ns of margin on extracted wires.
- The ECO's register skew (0.269 ns against 0.30) rests on a balance of the
  groups on the router's timer, whose extraction puts the groups' arrivals
  0.06 to 0.20 ns earlier than the sign-off's, unevenly. The frozen SRAM leads reach
  1.096 ns with the fill as grounded metal, against 1.10 ns.
- The trim stage stops the flow where a round does not narrow the register
  spread, and the SRAM feeds it picks land up to 0.09 ns from the lead it
  foretold (release 1.2).
- The block is about 1.73 times the planned 31,000 cells (53,762 routed);
  the account is `runs/size-account.rst`.
- The sign-off's gate-level runs of the workload test take 15 to 17 minutes
  each, and the configurations double the time-outs (`runs/signoff-1.3.rst`).
- The sign-off's RTL check rests on 20,000 random cycles for 412 of 34,292
  compare points (correlator lane products); the netlist equivalence check
  and the CI proof (`make equivalence-only`) are full proofs.
- The shift-mode entry of the resets (test mode bypassing the
  synchronizers) is listed with its reason and not verified by the
  sign-off.
- CI took 16.5 minutes of its 20 with other runs beside it, since the reset
  test and its failing cases were added.

## Releases

Each release is a commit; a fresh clone has no tags. To rebuild one, check
it out and run `make signoff` from an empty build folder (release 1.3: 1 hour
41 minutes on 15 cores, 12 GB at most in one process, 9 GB of build folder;
run nothing large beside it).

- **Release 1.4, commit ec296c0**: the record FIFO's resets retimed to
  `clk` edges, the shift-field slots on both resets, a four-state test of a
  reset during a record write, and both databases laid out again (new
  fingerprints; outline, pins and pin orders unchanged).
- **Release 1.3, commit 33e5a1a**: both layouts filled in the GDS and held
  to the kit's density rules; the filled GDS is the one handed over.
- **Release 1.2, commit cd53d0e**: the `clk` network balanced on the
  registers through the clock gates, a trim stage on the routed database,
  SRAM feeds from the trunk (skew 0.192 ns, 171 hold cells).
- **Release 1.1, commit 77e1f52**: cells and power that the layout had put
  in taken out (54,115 routed cells, 24.27 mW); three aims missed, met by
  release 1.2.
- **Release 1.0, commit 975ae89**: the first signed-off release (62,129
  routed cells, 40.15 mW); the RTL freeze is commit dfec19a.

The comparison of the releases, what each changed and the records of the
runs that decided them are in `doc/release-notes.md` and `runs/`.

## Using the Makefile

- `make ci` is what `.ci/run` calls: the tools' presence, the model's tests,
  both sign-off configurations read, the sign-off's `lock`, `design`,
  `bench`, `coverage` and `mutants`, and the flow to the stitched global
  placement with the floorplan and chain check, the early sign-off, the
  equivalence proof, the scan and reset simulations, the test of a reset
  during a record write and every check's failing case. It took 16.5
  minutes from a fresh clone at release 1.4 with other runs beside it.
- `make gds` runs synthesis, floorplan, grid, scan swap, placement, chain
  stitching, clock trees, routing, the trim of the clock arrivals and
  stream-out into `build/moco/`. `make fill` adds the fill
  (`build/moco/6_filled.gds`, the GDS handed over), `make views` the LEF,
  Liberty, SPEF, netlist and SDC, `make pin-orders` and `make
  frozen-manifest` the pin orders and fingerprints that the sign-off
  compares with `views/`. A stage is redone only when its inputs' content
  changes.
- `make signoff` builds all of that and runs the sign-off in full, the
  timing of the fill's bound (`make fill-timing`), the scan shift and
  four-state reset simulations, the test of a reset during a record write
  (`make rdc-sim`), the floorplan check on the DEF and the
  filled GDS, the clock check and the stricter antenna deck, and then the
  same for the ECO (`make eco-signoff`). `SIGNOFF_ARGS=--release` makes
  both sign-offs release runs, and `--record` renews `runs/signoff.csv`.
- The density of each filled GDS is judged by `signoff run
  signoff/moco_density.toml --only drc` and `signoff/moco_eco_density.toml`
  on a build from `make signoff`.

## Tools

The project needs the installed sign-off command `signoff`
(configurations in `signoff/`, locked limits `signoff/moco.limits.toml`),
and the synthesis, place-and-route, simulation, equivalence and layout
tools that `tools/README.rst` names with their versions and steps. `make
tools-present` checks that each is on PATH. Python 3 with the `klayout`
module, `make` and `tclsh` run the project's scripts.
