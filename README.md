# Tramore-MOCO

Tramore-MOCO is the piecewise nonrigid motion corrector of the miniscope
trace-extraction chip. It registers each raw 256x256 frame against a stored
128x128 template in 49 patches (13 correlator lanes), smooths and interpolates
the patch shifts into a field and resamples the frame through it, at one
4-pixel beat a cycle. It is one flat block, `moco`, in IHP SG13G2 at 103 MHz
with eight SRAMs. The specification is `doc/plan.rst`, the ports and packets
are in `doc/interface.rst`, the review table in `doc/design_review.rst` and the
test plan in `doc/verification.rst`.

![placement](runs/moco_placed.png)

**Not signed off.** The block is placed, not yet routed. Figures below come
from commit 2ce71ca (13 lanes) unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| band registration, worst band | 128,000 cycles | 93,272 | bench `workload` (sign-off bench check) |
| input row stalls at 100 frames/s | 0 | 0 | bench `workload` |
| output row stalls | 0 | 0 | bench `workload`, `slopes` |
| RTL lines / branches covered | 90% / 90% | 99.4% / 97.8% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 80% / 70% | sign-off mutants (pending) |
| placed setup WNS, slow corner | within about 5% of 9.708 ns | -1.37 ns | `runs/README.rst`, 13-lane placement |
| starting utilization | 54% | 56.1% (global placement), 55% (detailed) | CI floorplan check |
| placed cells | about 31,000 (plan) | 58,377 | 13-lane placement; see `runs/lanes-survey.rst` |
| netlist equal to RTL | proof | equivalent (scan_en held 0) | CI eqcheck on global placement |
| early sign-off (constraints, exceptions) | pass | partial, all judged items pass | CI |

Closed: specification and review table, bit-exact reference model with its
cases, full RTL at 13 lanes, self-checking testbench (11 runs pass), coverage,
constraints of both modes, floorplan, grid, scan flop swap, placement, and CI.

Open: the mutant score (`signoff/pending`), the testbench's run time (about
70 s against the sign-off's 40 s budget), placed setup timing at 13 lanes, the
planned size (the design places at about 58,000 cells), and everything after
placement: scan stitching, clock trees, routing, GDS, the full sign-off and RTL
freeze.

## Use

- `make ci` (what `.ci/run` calls) runs the model's tests, the case check, the
  sign-off command's `lock,design,bench,coverage,mutants`, and the flow to
  global placement with the floorplan check, the early sign-off and the
  equivalence proof.
- `make place` runs synthesis, floorplan, grid, scan swap and placement into
  `build/moco/`; every stage is redone only when its inputs' content changes.
- The sign-off command `signoff` (configuration `signoff/moco.toml`, locked
  limits `signoff/moco.limits.toml`) is a tool the project needs.
- The synthesis, place-and-route, simulation and equivalence tools, their
  versions and which step each runs are described in `tools/README.rst`.
