# Boxer-PLP

Boxer-PLP is the power-loss parity flush and replay engine of a 64-die
enterprise SSD controller, in ASAP7 at 800 MHz. In normal operation it XORs
host writes for four open stripes into their partial parity and parks
unwritten fragments, in four identical lane slices with six 256x128 SRAMs
each. On hold-up it writes the fragments, the parities that fit the energy
budget and a manifest to idle dies on a 512-bit program stream, one beat a
cycle, and at power-up it takes the images back on a replay stream and
rebuilds the stripes. The top adds the scheduler, the budget, the CRC fold,
the manifest with its two 256x64 SRAMs and the register ring node.

![Revision A floorplan: four slices with the channels between them, the east column with the two manifest SRAMs, the strips, and the M6 and M7 supply grid](doc/plp_top_floorplan.png)

**Status: signed off, release 1.1.** In a clean clone of commit `9d20944`,
`make signoff` gave SIGNOFF PASS for the slice and both revisions of the top,
with the lock check comparing the locked copies, and every own check passed
(runs/release-1.1.rst). Release 1.0 (commit `e9c938e`, runs/release-1.0.rst)
stays buildable from its commit. Nothing is listed in signoff/pending.

Release 1.1 recovers area: hold repair now times as sign-off does, pads no
end that meets its margin, and the slice's register-driven pins have hold
budgets from the top's layout. The design's delay cells fell from 19,619 to
4,823 (runs/hold-account.rst, runs/hold-correlation.rst,
runs/slice-budgets.rst).

RTL freeze: the RTL is frozen at commit `2d68834`. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures come from the release 1.1 run (runs/release-1.1.rst): a clean
clone of commit `9d20944` with an empty build folder, through `make signoff`
and `make handoff`. "Bench" is the self-checking testbench (twelve runs),
"sign-off" the installed `signoff` command, whose main figures are kept in
runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| flush of the full state | under 1,700 cycles (at most 1,699) | 1,573 cycles | sign-off bench, `test=workload` |
| hold-up to first program beat | at most 10 cycles | 9 cycles | same |
| empty cycles in a sustained flush | 0 | 0 | same |
| short budget drops only parity | seeds 0, F+M−1, F+M, F+M+P | as specified | sign-off bench, `test=budget` |
| throughput at FIFO depth 4 and 12 | unchanged | unchanged, 12 of 12 runs at each | `scripts/check_depths.sh` |
| coverage | 90% lines and branches | passes at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | passes at both levels | sign-off mutants |
| planned cells | at most 20,000 slice, 26,000 top | 10,021 and 13,055 at synthesis | sign-off size |
| die area | at most 19,940, 97,576 (A) and 97,080 (B) um² | 19,939.7, 97,575.2 and 97,077.2 um² | sign-off goals |
| channels | at most 12 um | 10.15 and 11.84 um | `make check-layout` |
| SLVT share | at most 32% of cells | 10.0% slice, 5.2% top (A and B) | `make check-layout` |
| slice setup at SS, hold at FF | ≥ 0 | +58.4 ps, +1.1 ps | sign-off slack |
| top setup at SS, hold at FF (A, B) | ≥ 0 | +50.1 / +50.6 ps, +4.8 / +4.8 ps | sign-off slack |
| flat setup at SS, hold at FF (A, B), both modes | ≥ 0 | +43.9 / +45.3 ps, +1.1 / +1.1 ps | `make check-flat` |
| hold cells, whole design (issue: a third fewer than release 1.0) | at most 13,079 | 4,823 (4 × 673 slice + 2,131 top), against 19,619 | `make hold-account` |
| the ECO's timing against sign-off, worst 100 ends | 3 ps, or a named cause | hold within 0.1 ps (slice) and 0.8 ps (top); setup within 0.5 ps but the slice's outputs (named cause) | `make correlate` |
| port registers about their mean | 25 ps at SS and FF | slice 9.4 / 8.8 ps, flat 21.0 / 20.9 ps (A) and 20.9 / 20.9 ps (B) | `make check-slice-skew`, `make check-flat` |
| static drop | 0.8% slice, 1.2% top, 2% in all | 0.34% / 0.31% slice at its landings, 0.51% / 0.53% top (VDD / VSS), under 0.9% in all | sign-off ir |
| DRC, LVS | clean | pass at all levels (the deck runs on a sample of windows) | sign-off drc, lvs |
| revision B strip | a tenth of the column's free area | 3.726 um, die 730.080 to 726.354 um, south, west and north pins unchanged | sign-off frozen, `make check-layout` |
| scan | 16 chains a slice, 8 at the top, chain 71 ring-only | all 72 shift their patterns in both revisions | `make check-scan` |
| no unknown control output after reset | none | none | `make check-reset-x` |

## Release 1.0 and 1.1 compared

Sign-off's figures of each level (the top's own cells, with the slices
counted in the workload power by their own run) from the release 1.0 and
release 1.1 layouts. Leakage and workload power are at TT on the workload
test.

| level | delay cells | cell area (um²) | leakage (mW) | workload power (mW) |
|---|---|---|---|---|
| slice | 3,022 → 673 | 2,862.5 → 2,757.8 | 0.825 → 0.830 | 42.18 → 42.25 |
| top A | 7,531 → 2,131 | 3,349.1 → 3,105.4 | 0.291 → 0.293 | 184.98 → 185.39 |
| top B | 7,531 → 2,131 | 3,349.1 → 3,105.4 | 0.291 → 0.293 | 185.00 → 185.40 |

Cell area fell 3.7% in the slice and 7.3% in the top. Leakage and power
did not fall with it (+0.6% and +0.2%): the delay cells are small and leak
little, and the layouts of release 1.1 hold more SLVT cells (10.0% of the
slice's cells against 7.3%, 5.2% of the top's against 3.4%). Their cause was
not traced.

## What is closed and open

Closed:

- Specification (doc/plan.rst, doc/interface.rst), review table
  (doc/design_review.rst), integration notes (doc/integration.rst).
- Protocol and read-modify-write models (`make model`, doc/models.rst) and
  the Python reference model (model/plp_ref.py, tests/).
- RTL of both levels at full size, frozen; testbench with twelve runs,
  passing in Verilator and in the four-state simulator; coverage and mutants
  in CI.
- Constraints for both levels and modes, sign-off configurations, the layout
  flow of both levels to GDS, revision B as an ECO on revision A's routed
  layout, `make signoff` and `make handoff`.
- Whole sign-off: SIGNOFF PASS for `plp_slice`, `plp_top` and `plp_top_b`.
  The top's drop is judged with each slice's current drawn at its 377
  landings a rail, the slice's supply pins (runs/top-drop.rst).
- Hold repair timed as sign-off times it, with per-stage margins from the
  measured spread, no padding, and a record of every repair
  (`make hold-account`, `make correlate`); the slice's hold budgets from the
  top's layout (`make slice-budgets`).
- Own checks, each seen to fail once on a bad input: the landings of the
  top's mesh on the slices (`make check-landings`), floorplan and layout
  (`make check-layout`), scan shift (`make check-scan`), flat timing and
  port-register skew (`make check-flat`, `make check-slice-skew`), each for
  both revisions where it applies, four-state reset (`make check-reset-x`),
  throughput at depths 4 and 12 (`scripts/check_depths.sh`) and the
  correlation of the ECO with sign-off (`make correlate`).
- Hand-off views of the slice and both revisions (`make handoff`, doc/integration.rst).

Open, none of them a pending row:

- DRC runs on the sign-off command's sample of windows, about a fifth of
  each die.
- The top's timing through the manifest SRAMs and the top's Liberty models
  are estimates, since the SRAMs have typical timing only and the top is
  timed on the slice's models.
- Three mutants survive the testbench; tb/README.rst (Mutants) gives the
  argument for each.
- `make check-flat` has not been seen to fail on a doctored slice budget:
  two doctored budget files left flat hold positive, since the ends behind
  the budgeted pins need little delay (runs/slice-budgets.rst). It was seen
  to fail on other doctored inputs.
- Hold is thin: +1.1 ps in the slice and flat, +4.8 ps in the top, each the
  margin that its ECO repairs to. The correlation check holds the ECO
  within 0.8 ps of sign-off, so the margins are measured, not guessed.
- Most remaining delay cells sit on the top's input ports, whose minimum
  delay of 0 at the mean clock arrival is locked; about 50 ps of hold there
  comes from the derates on the clock path without reconvergence credit
  (runs/hold-account.rst).

## Release 1.1

Release 1.1 is commit `9d20944`. From a clean clone with an empty build
folder, in a folder where the lock check compares the locked copies, `make
signoff` took 47 minutes on 8 threads and `make handoff` 26 seconds
(runs/release-1.1.rst).

- Signed off: `plp_slice`, `plp_top` (revision A) and `plp_top_b`
  (revision B), each SIGNOFF PASS, and all 14 own checks.
- Open: no pending row. The items under Open above are unchecked,
  estimated or listed misses, not failed sign-off checks.
- Release 1.0 is commit `e9c938e` (runs/release-1.0.rst): SIGNOFF PASS at
  every level with 19,619 delay cells.
- Hand-off: run `make signoff`, then `make handoff`, from a clean checkout.
  build/handoff/ then holds one folder a level (GDS, abstract LEF, Liberty
  at SS, TT and FF, netlist, SPEF, SDC of each mode, the pin order, and a
  list of the files with their checksums and the commit). The integration
  notes give the state of each view.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the slice from synthesis
through global placement with its checks, the equivalence of that netlist
with the RTL, the floorplan check and `signoff run --early` on both levels.
Other targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels (build/synth/) |
| `make place` | both levels through placement, a database a stage |
| `make slice` | the slice to GDS, with its views for the top |
| `make top` | the top to GDS with the slice merged |
| `make top-b` | revision B from revision A's routed layout, to GDS |
| `make signoff` | both levels and revision B from a clean checkout to GDS, the whole sign-off of each and every own check (scripts/signoff.sh); it fails unless every level gives SIGNOFF PASS |
| `make handoff` | the hand-off views of every level under build/handoff/ |
| `make feed-points` | the slice's landings from the top's layout (signoff/plp_slice.feed.toml) |
| `make slice-budgets` | the slice's hold budgets from both revisions' routed tops (constraints/plp_slice.budgets.tcl, signoff/plp_slice.budgets.toml); `make slice-budget-report` compares the committed ones |
| `make hold-account` | the delay cells of each level by stage and class of end |
| `make correlate` | the ECO's timing against sign-off's (needs sign-off's slack runs) |
| `make model` | the two Murphi models (needs the Debian package rumur; not in CI) |
| `tb/run.sh [TEST]` | the testbench in Verilator |
| `make sim` | the testbench in the four-state simulator |
| `make check-landings`, `check-layout`, `check-scan`, `check-flat`, `check-slice-skew`, `check-reset-x`, `scripts/check_depths.sh` | own checks; `TOP_LEVEL=plp_top_b` runs the layout, scan and flat checks on revision B |

Results go to build/, which may be a link to a folder elsewhere. A layout
stage runs again when the content of one of its inputs changes. Layout runs
use 8 threads (`LAYOUT_THREADS`), and repeat exactly at a fixed count.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in tools/README.rst
with their versions, OpenROAD, KLayout with its Python module, Verilator,
Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`).

## Layout of the repository

| folder | holds |
|---|---|
| rtl/ | SystemVerilog of both levels (rtl/slice, rtl/top) and the wrappers |
| sim/ | our own simulation models of the SRAM macros and the clock gate cell |
| tb/ | the top-level testbench |
| model/ | Murphi models and the Python reference model |
| constraints/ | SDC of both levels, by clock and interface |
| flow/ | layout scripts per level and stage, and the hand-off views |
| signoff/ | sign-off configurations, the specification's locked limits, the slice's landings, pending misses |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, review, integration notes, layout pictures |
| runs/ | run records and the table of runs (runs/README.rst), with excerpts of the sign-off reports |
| scripts/, tests/ | own checks and their inputs |
| tools/ | everything specific to the four project tools |
