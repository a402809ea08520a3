# Tramore-MOCO

Tramore-MOCO is the piecewise nonrigid motion corrector of the miniscope
trace-extraction chip. It registers each raw 256x256 frame against a stored
128x128 template in 49 patches (13 correlator lanes), smooths and interpolates
the patch shifts into a field and resamples the frame through it, at one
4-pixel beat a cycle. It is one flat block, `moco`, in IHP SG13G2 at 103 MHz
with eight SRAMs, on a die of 2,870 x 1,910 um (5.48 mm2). The specification
is `doc/plan.rst`, the ports and packets are in `doc/interface.rst`, the review
table in `doc/design_review.rst`, the test plan in `doc/verification.rst`
and the notes for chip integration in `doc/integration.rst`.

![routed layout](runs/moco_routed.png)

**Signed off at commit 3215c71.** One `make signoff` at that commit, from
an empty build folder, rebuilt the frozen layout and the ECO for the late
kit update and gave SIGNOFF PASS for both (`moco`, 30 checks passed, and
`moco_eco`, 31), with every project script passing on both layouts,
including the SHA-256 fingerprints of both databases and the stricter copy
of the kit's antenna deck (`runs/signoff.rst`; 2 hours 46 minutes). Its
figures equal those of the earlier whole run at f29e048. Figures below come
from the 3215c71 run's frozen layout unless a row names the ECO; later
commits changed only records, documents and the CI script's package
install. On the same build, `signoff
run --release` passed for both configurations as well.

| target | specification | measured | run |
|---|---|---|---|
| clk setup WNS, slow corner, extracted | >= 0 at 9.708 ns | +0.849 ns (func); shift mode +2.593 ns setup, +1.286 ns recovery | sign-off slack |
| hold WNS, fast corner | >= 0 | +0.084 ns | sign-off slack |
| band registration, worst band | 128,000 cycles | 93,272 | bench `workload` |
| input / output row stalls | 0 / 0 | 0 / 0 | bench `workload`, `template_timing` |
| testbench run time, all runs | under 40 s | 26.9 s of CPU for 7 runs alone; no run-time note in either sign-off at 3215c71; 40 to 44 s read beside a whole sign-off at f29e048 | sign-off bench (`runs/signoff.rst`) |
| RTL lines / branches covered | 90% / 90% | 99.4% / 97.8% | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 15 | sign-off mutants |
| placed setup WNS, slow corner | within about 5% of the period | +1.23 ns | `runs/README.rst`, placement at 803e5a6 |
| starting utilization | 54% | 55.0% placed, 56% routed | floorplan check |
| die | about 1.5:1, fixed at RTL freeze | 2,870 x 1,910 um | sign-off goals |
| keep-out, south-east | 150 um square | clear of cells, blockages on every layer | floorplan check |
| pin edges | pix_ and clocks west, out_ east, rec_ north, scan south | all 130 pins on their edges | floorplan check |
| SRAM clock lead on the registers | about 0.9 ns, slow corner | 1.02 to 1.04 ns | clock check |
| clk insertion delay, skew | (measured) | 3.27 to 3.54 ns, 0.28 ns | clock check |
| static IR drop, each rail | 3% | pass | sign-off ir |
| DRC, LVS, antennas | clean | clean, frozen and ECO | sign-off drc, lvs, antenna |
| antennas under the stricter deck | clean | 0 violations in 31 rules, frozen and ECO GDS | `make antenna-strict`, `make eco-antenna-strict` inside `make signoff` |
| frozen design rebuilds unchanged | same database | same SHA-256 of netlists and DEF as committed, frozen and ECO, from an empty build folder | sign-off rebuilt |
| scan chains | 8, chains 0-6 balanced within 5% | 1,510 to 1,511 flops on clk, 68 on rec_clk; shift passes | scan shift simulation |
| control outputs after reset | never unknown | known on RTL and netlist | four-state simulation |
| ECO: banned instances left | 0 | 0 (72 resized in place) | `make eco`, `runs/eco.rst` |
| ECO: legal cells kept in place | at least 95% | 100% (0 of 62,065 moved) | ECO sign-off goals |
| ECO: setup / hold WNS at +10% capacitance | >= 0 | +0.405 ns / +0.095 ns | ECO sign-off slack |
| ECO: clk skew, SRAM clock lead | as frozen | 0.325 ns; 1.00 to 1.03 ns | ECO clock check |
| placed cells | about 31,000 (plan) | 62,137 routed (49,655 synthesized) | see `runs/lanes-survey.rst` |

## Closed and open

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
over both layouts at commit f29e048, and again at commit 3215c71 with the
fingerprint and stricter antenna checks inside. The pending list
(`signoff/pending`) is empty.

Open, and weaknesses found:

- The block comes out at about twice the planned cell count (62,137 routed
  cells, 49,655 synthesized) at the smallest lane count allowed (12 to 24);
  the plan's size was corrected and the outline follows the measured area.
- The mutant bar over all modules is met exactly (26 of 30), so a lost catch
  would fail it; the survivors and why no run can show them are in
  `doc/verification.rst`.
- The testbench's seven runs take 26.9 s of CPU alone, and the sign-offs at
  3215c71 printed no run-time note, but they read 40 to 44 s at f29e048,
  when the other checks of a sign-off or a second build ran beside them,
  against the 40 s aim.
- The sign-off's RTL check is not a full proof: 486 of 34,286 compare points
  (correlator lane products) rest on 20,000 random cycles. The sign-off's
  equivalence check of the netlists passed, and in CI the equivalence check
  (`make equivalence-only`, tools/) proves the stitched placed netlist equal
  to the RTL.
- The shift-mode entry of the resets (`other`, test mode bypassing the
  synchronizers) is listed with its reason and not verified by the sign-off.
- The sign-off does not check metal density, and the block has no metal
  fill; see the integration notes.

## Use

- `make ci` (what `.ci/run` calls) runs the model's tests, the case check, the
  sign-off command's `lock,design,bench,coverage,mutants`, and the flow to the
  stitched global placement with the floorplan and chain check, the early
  sign-off, the equivalence proof, the scan shift and reset simulations, and
  the checks' failing cases.
- `make gds` runs synthesis, floorplan, grid, scan swap, placement, chain
  stitching, clock trees, routing and stream-out into `build/moco/`; `make
  views` adds LEF, Liberty, SPEF, netlist and SDC, and `make pin-orders` the
  pin orders, and `make frozen-manifest` the fingerprints of the frozen
  database, which the sign-off compares with the committed ones in `views/`.
  Every stage is redone only when its inputs' content changes.
- `make signoff` builds all of that and runs the sign-off command in full,
  then the scan shift simulation, the four-state reset simulation, the
  floorplan check and the clock check on the final layout, and then the same
  for the ECO (`make eco-signoff`: kit update, ECO, its GDS and views, and
  the sign-off of `signoff/moco_eco.toml`). Beside each sign-off it runs a
  stricter copy of the kit's antenna deck on the GDS (`make antenna-strict`,
  `make eco-antenna-strict`, about 45 minutes each on one core), which the
  sign-off command does not run.
- The sign-off command `signoff` (configuration `signoff/moco.toml`, locked
  limits `signoff/moco.limits.toml`) is a tool the project needs.
- The synthesis, place-and-route, simulation and equivalence tools, their
  versions and which step each runs are described in `tools/README.rst`.
