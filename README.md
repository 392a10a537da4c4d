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

**Status: signed off, release 1.2.** Release 1.2 is commit `9e5dea3`. In a
clean clone, where the lock check compares the locked copies, `make signoff`
ran every level's sign-off with the release bars (`--release`) and gave
SIGNOFF PASS for the slice and both revisions of the top, and all 16 own
checks passed; `make handoff` followed (runs/release-1.2.rst). Each level
now carries banks of spare cells (27 in the slice, 31 at the top), and a
scripted ECO stage makes a later fix in metal alone with them.
Release 1.1 (commit `9d20944`, runs/release-1.1.rst) and release 1.0 (commit
`e9c938e`, runs/release-1.0.rst) stay buildable from their commits. Nothing
is listed in signoff/pending.

Release 1.2 places the spares by the plan's rules (Spare cells): every kind
that a small control fix needs, about 2% of each level's cell area, and a
spare of every kind within 40 um of every register and control-unit cell.
Laying them out uncovered four faults of the clock flow, each fixed
(runs/spare-banks.rst), and the design's delay cells fell from 4,823 to
3,878. The ECO stage was drilled at both levels (runs/eco-drill.rst).

RTL freeze: the RTL is frozen at commit `2d68834`. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures come from the release 1.2 run (runs/release-1.2.rst): a clean clone
of commit `9e5dea3` with an empty build folder, through `make signoff` and
`make handoff`, whose final DEFs equal the working build's byte for byte. "Bench" is the self-checking testbench
(twelve runs), "sign-off" the installed `signoff` command, whose main
figures are kept in runs/signoff.csv.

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
| SLVT share | at most 32% of cells | 8.3% slice, 3.5% top (A and B) | `make check-layout` |
| slice setup at SS, hold at FF | ≥ 0 | +74.2 ps, +1.0 ps | sign-off slack |
| top setup at SS, hold at FF (A, B) | ≥ 0 | +36.9 / +35.8 ps, +4.8 / +3.8 ps | sign-off slack |
| flat setup at SS, hold at FF (A, B), both modes | ≥ 0 | +40.6 / +39.3 ps, +1.1 / +1.1 ps | `make check-flat` |
| port registers about their mean | 25 ps at SS and FF | slice 7.8 / 8.2 ps, flat 13.5 / 12.6 ps (A) and 13.8 / 12.4 ps (B) | `make check-slice-skew`, `make check-flat` |
| static drop | 0.8% slice, 1.2% top, 2% in all | 0.36% / 0.26% slice at its landings, 0.50% / 0.52% top (VDD / VSS), under 0.9% in all | sign-off ir |
| DRC, LVS | clean | pass at all levels (the deck runs on a sample of windows) | sign-off drc, lvs |
| revision B strip | a tenth of the column's free area | 3.726 um, die 730.080 to 726.354 um, south, west and north pins unchanged | sign-off frozen, `make check-layout` |
| scan | 16 chains a slice, 8 at the top, chain 71 ring-only | all 72 shift their patterns in both revisions | `make check-scan` |
| no unknown control output after reset | none | none | `make check-reset-x` |
| spare cells | the plan's kinds, about 2% of the cell area, every register and control-unit cell within 40 um of every kind | 27 banks (432 cells, 1.98%) in the slice and 31 (496 cells, 2.06%) at the top, worst reach 33.05 and 36.69 um, tied, FIXED, unloaded, off every chain, none in revision B's strip | `make check-spares` |
| hold cells, whole design | (not a target) | 3,878 (4 × 612 slice + 1,430 top), against 4,823 in release 1.1 | `make hold-account` |
| the ECO's timing against sign-off, worst 100 ends | 3 ps, or a named cause | hold within 1.8 ps (slice) and 0.8 ps (top); setup within 2.5 ps but the slice's outputs (named cause) | `make correlate` |

## Releases 1.1 and 1.2 compared

Sign-off's figures of each level from the release 1.1 and release 1.2
layouts (the top's own cells, with the slices counted in the workload power
by their own run). Leakage and workload power are at TT on the workload
test. The spares' own share is 55.5 um² of the slice's cell area and
63.7 um² of the top's.

| level | delay cells | cell area (um²) | leakage (mW) | workload power (mW) | setup at SS / hold at FF (ps) |
|---|---|---|---|---|---|
| slice | 673 → 612 | 2,757.8 → 2,796.3 | 0.830 → 0.826 | 42.25 → 42.18 | +58.4 / +1.1 → +74.2 / +1.0 |
| top A | 2,131 → 1,430 | 3,105.4 → 3,094.0 | 0.293 → 0.289 | 185.39 → 184.97 | +50.1 / +4.8 → +36.9 / +4.8 |
| top B | 2,131 → 1,430 | 3,105.4 → 3,094.0 | 0.293 → 0.289 | 185.40 → 184.98 | +50.6 / +4.8 → +35.8 / +3.8 |

Some figures are worse than in release 1.1, beyond the spares' own share:

- The top's setup at SS fell by 13 to 15 ps, to +36.9 ps in A and +35.8 ps
  in B, and flat setup from +43.9 / +45.3 to +40.6 / +39.3 ps. The worst
  path runs from the host stream's `hw_tuser` into the budget unit, through
  a hold buffer that the top's ECO now puts on the input net, since the
  inputs' hold is repaired after the clock balance (runs/spare-banks.rst).
- Revision B's hold fell from +4.8 to +3.8 ps, under the 5 ps that the
  top's ECO repairs to, because revision B's own ECO reroutes the nets at
  the strip after that repair. The slice's hold reads +1.0 against +1.1 ps,
  both at its ECO's margin of 1 ps.
- The slice's drop on VDD reads 0.36% against 0.34%, at a port buffer of
  the south edge, while VSS fell from 0.31% to 0.26%. The spares do not
  switch.

All stay within their limits. The slice's setup rose by 16 ps, and cell
area without the spares, leakage, power, the SLVT share, port-register skew
and the delay cells fell.

The SLVT cells of release 1.1 (10.0% of the slice, 5.2% of the top) came
from the slice's larger clock tree and from setup repair at global route
(runs/slvt-trace.rst). Release 1.2 holds 8.3% and 3.5%.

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
- Hand-off views of the slice and both revisions (`make handoff`, doc/integration.rst),
  with each level's list of spares.
- Spare banks at every level by the plan's rules, placed by a stage of
  their own and checked on the final layouts (`make check-spares`, seen to
  fail on a removed bank, a floating input, a placed spare and a driven
  output by `make check-spares-probe`).
- The metal-only ECO stage (flow/eco/metal.tcl, flow/eco.mk) and its drills
  on the slice and on revision A, each at SIGNOFF PASS with a frozen table
  that keeps the base layers, pins and outline, and the same stage told to
  add a cell failing the frozen check (runs/eco-drill.rst).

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
- Hold is thin: +1.0 ps in the slice, +1.1 ps flat, +4.8 ps in the top and
  +3.8 ps in revision B. The correlation check holds the ECO within 1.8 ps
  of sign-off, so the margins are measured, not guessed.
- Most remaining delay cells sit on the top's input ports, whose minimum
  delay of 0 at the mean clock arrival is locked; about 50 ps of hold there
  comes from the derates on the clock path without reconvergence credit
  (runs/hold-account.rst).
- The top's setup (+36.9 ps in A, +35.8 ps in B), revision B's hold and the
  slice's drop on VDD are worse than in release 1.1 (Releases 1.1 and 1.2
  compared).
- The slice's clock tree changes with the placement around it, and the
  slice's insertion rose from 272.9 to 293.0 ps at SS with the banks in. A
  sink slew limit that took it back cost the slice 153 more delay cells
  and was not kept (runs/spare-banks.rst).
- The ECO drills change no function. No real fix has yet been made with
  the spares.

## Release 1.2

Release 1.2 is commit `9e5dea3`. From a clean clone with an empty build
folder, in a folder where the lock check compares the locked copies, `make
signoff` took 43 minutes on 8 threads and `make handoff` 28 seconds
(runs/release-1.2.rst). Every level's sign-off ran with the release bars.

- Signed off: `plp_slice`, `plp_top` (revision A) and `plp_top_b`
  (revision B), each SIGNOFF PASS with `--release`, and all 16 own checks.
- The ECO drills (`plp_slice_drill`, `plp_top_drill`) gave SIGNOFF PASS in
  the working build on the same layouts, and the stage told to add a cell
  failed the frozen check (runs/eco-drill.rst).
- Open: no pending row. The items under Open above are unchecked,
  estimated or listed misses, not failed sign-off checks.

| level | banks | spare cells | spare area (um²) | share of the cell area | worst reach (um) |
|---|---|---|---|---|---|
| plp_slice | 27 | 432 | 55.5 | 1.98% | 33.05 |
| plp_top (A and B) | 31 | 496 | 63.7 | 2.06% | 36.69 |

Each bank holds two inverters, a buffer, two NAND2, two NOR2, an AOI21, an
OAI21, an AO22 as a mux, an XOR2, an XNOR2, a scan flop, a flop with reset
and a tie cell of each level, all LVT. The hand-off lists every spare of
each level (`LEVEL_spares.tsv`).

Hand-off: run `make signoff`, then `make handoff`, from a clean checkout.
build/handoff/ then holds one folder a level (GDS, abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC of each mode, the pin order, the spares,
and a list of the files with their checksums and the commit). The
integration notes give the state of each view and how a metal-only fix is
made.

## Earlier releases

- Release 1.1 is commit `9d20944` (runs/release-1.1.rst): SIGNOFF PASS at
  every level and 14 of 14 own checks, with 4,823 delay cells and no spare
  cells.
- Release 1.0 is commit `e9c938e` (runs/release-1.0.rst): SIGNOFF PASS at
  every level with 19,619 delay cells.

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
| `make check-spares`, `make check-spares-probe` | the spare banks of the slice and both revisions, and the check's failing probes |
| `make eco-drill-slice`, `make eco-drill-top`, `make eco-drill-fails` | the metal-only ECO stage on the routed slice and revision A with the drills' ECO files, and the stage told to add a cell; sign-off of each with `signoff/plp_slice_drill.toml` and `signoff/plp_top_drill.toml` |
| `make pictures pictures-routed` | the layout pictures in doc/ |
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
