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

**Status: signed off, release 1.4.** Release 1.4 makes a second
functional fix in metal alone, on release 1.3's layouts: the core reset no
longer clears the hold-up synchronizer, so a hold-up that is high as the core
leaves reset holds `rp_tready` low from the release on and opens the abort in
the core's first cycle (Boxer-PLP interface, Resets). Release 1.3 took up to
two replay beats with hold-up high there, which the abort then dropped. The
top's RTL changed in the state unit alone, and the change was made in both
revisions by moving one pin on each of the synchronizer's two reset gates,
with no spare, no cell added, removed, moved or resized, and 6 and 5 rerouted
nets. The testbench gained the abort's and the resets' edge cases and the
race's grid of pulse widths and ring clock phases; only the reset-release
cases failed on release 1.3's RTL. runs/holdup-reset.rst records the failing
case, the change and the fix. The slice is release 1.2's. Release 1.4 is
commit `d41641a`: one uninterrupted `make signoff` from a clean clone gave
SIGNOFF PASS with `--release` at the slice, both revisions of the top and
revision B against its own base, and all 16 own checks passed
(runs/release-1.4.rst). Nothing is listed in signoff/pending.

Release 1.3 (commit `5d8bb9e`, runs/release-1.3.rst), release 1.2 (commit
`9e5dea3`), release 1.1 (commit `9d20944`) and release 1.0 (commit
`e9c938e`) stay buildable from their commits. Release 1.2's routed layouts
and release 1.3's fix on them are also rebuilt in every build, as the bases
of the fixes, and compared byte for byte with their sums (`make check-base`,
`make check-base-13`).

![The east column of revision A after the fixes: spare banks in yellow, the seven spares in use in bank b19 (release 1.3's fix) in red; release 1.4's fix uses no spare](doc/plp_top_eco_fix.png)

RTL freeze: the RTL was frozen at commit `2d68834`. Its two changes since
give their reasons in their commits: the abort acknowledge (commit
`e0514b1`), after the testbench's stale END_REPLAY race failed on release
1.2's RTL in 197 of 248 phases, and the hold-up synchronizer without the core
reset (commit `d0162b8`), after both reset-release cases of `core_reset`
failed on release 1.3's RTL.

## Targets and results

Figures come from whole sign-off runs with `--record` of every level in the
working build on commit `51a18a7` with the documents of the commits after it
(runs/signoff.csv, runs/holdup-reset.rst), and from the own checks on the
same layouts in the release run of commit `d41641a` (runs/release-1.4.rst),
which built the same layouts byte for byte from a clean clone and gave the
same sign-off figures. "Bench" is the
self-checking testbench (twelve runs), "sign-off" the installed `signoff`
command.

| target | specification | measured | run |
|---|---|---|---|
| flush of the full state | under 1,700 cycles (at most 1,699) | 1,573 cycles | sign-off bench, `test=workload` |
| hold-up to first program beat | at most 10 cycles | 9 cycles | same |
| empty cycles in a sustained flush | 0 | 0 | same |
| short budget drops only parity | seeds 0, F+M−1, F+M, F+M+P | as specified | sign-off bench, `test=budget` |
| an END_REPLAY sent before an abort never ends the replay | interface, Abort acknowledge | 248 of 248 phases of the race (three ring delays) as defined, 197 of them failing on release 1.2's RTL, and 970 of 970 phases of the grid (pulses of 2, 95 and 256 cycles and a pair, three ring clock phases) | sign-off bench, `test=replay_holdup` |
| the abort's edges | interface, Abort acknowledge and Resets | an acknowledge during hold-up leaves it open, a ring reset leaves it open, a core reset closes it, 0x0003 closes it and drops its END_REPLAY | sign-off bench, `test=replay_holdup`, `core_reset`, `ring_reset` |
| no replay beat while hold-up is high at the core's reset release | interface, States and Resets | none taken, across the release and rising after it; both cases fail on release 1.3's RTL | sign-off bench, `test=core_reset` |
| throughput at FIFO depth 4 and 12 | unchanged | unchanged, 12 of 12 runs at each | `scripts/check_depths.sh` |
| coverage | 90% lines and branches | passes at both levels (top 99.3% lines, 98.7% branches) | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | passes at both levels (top 30 of 30, 19 of 20 control) | sign-off mutants |
| planned cells | at most 20,000 slice, 26,000 top (1.5 times allowed) | 10,021 and 13,492 at synthesis | sign-off size |
| metal-only fix | no cell added, removed, moved or resized against release 1.3 | 0, 0, 0, 0 in A and B; 6 nets rerouted in A and 5 in B | sign-off frozen (`plp_top`, `plp_top_b_metal`) |
| release 1.2's base and release 1.3's layouts rebuilt | equal to theirs | DEF, netlist and SPEF of all five layouts equal | `make check-base`, `make check-base-13` |
| die area | at most 19,940, 97,576 (A) and 97,080 (B) um² | 19,939.7, 97,575.2 and 97,077.2 um² | sign-off goals |
| channels | at most 12 um | 10.15 and 11.84 um | `make check-layout` |
| SLVT share | at most 32% of cells | 8.3% slice, 3.5% top (A and B) | `make check-layout` |
| slice setup at SS, hold at FF | ≥ 0 | +74.2 ps, +1.0 ps | sign-off slack |
| top setup at SS, hold at FF (A, B) | ≥ 0 | +37.1 / +36.6 ps, +4.9 / +3.8 ps | sign-off slack |
| flat setup at SS, hold at FF (A, B), both modes | ≥ 0 | +40.6 / +40.7 ps, +1.1 / +1.1 ps | `make check-flat` |
| port registers about their mean | 25 ps at SS and FF | slice 7.8 / 8.2 ps, flat 13.5 / 12.6 ps (A) and 13.8 / 12.4 ps (B) | `make check-slice-skew`, `make check-flat` |
| static drop | 0.8% slice, 1.2% top, 2% in all | 0.36% / 0.26% slice at its landings, 0.50% / 0.52% top (VDD / VSS), under 0.9% in all | sign-off ir |
| DRC, LVS | clean | pass at all levels (the deck runs on a sample of windows) | sign-off drc, lvs |
| revision B strip | a tenth of the column's free area | 3.726 um, die 730.080 to 726.354 um, south, west and north pins unchanged | sign-off frozen (`plp_top_b`), `make check-layout` |
| scan | 16 chains a slice, 8 at the top, chain 71 ring-only | all 72 shift their patterns in both revisions, release 1.3's flop on chain 69 | `make check-scan` |
| no unknown control output after reset | none | none | `make check-reset-x` |
| spare cells | the plan's kinds, about 2% of the cell area, every register and control-unit cell within 40 um of every kind | 27 banks (432 cells, 1.98%) in the slice and 31 (496 cells, 2.06%) at the top, 489 of them unused; worst reach of the unused 33.05 and 36.69 um | `make check-spares` |
| hold cells, whole design | (not a target) | 3,878 (4 × 612 slice + 1,430 top), as in release 1.2 | `make hold-account` |
| the flow's timing against sign-off, worst 100 ends | 3 ps, or a named cause | hold within 1.8 ps (slice) and 0.3 ps (top); setup within 0.4 ps at the top, and the slice's outputs (named cause) | `make correlate` |

## Releases 1.3 and 1.4 compared

Sign-off's figures of the top before and after release 1.4's fix (release
1.3's from its recorded runs, 1.4's from the runs above). The fix adds no
cell and moves two pins, so the cell area (3,094.0 um²), the SLVT share
(3.5%), the leakage (0.289 mW) and the drop are unchanged.

| figure | A, release 1.3 | A, release 1.4 | B, release 1.3 | B, release 1.4 |
|---|---|---|---|---|
| setup at SS (ps) | +36.3 | +37.1 | +36.6 | +36.6 |
| hold at FF (ps) | +4.9 | +4.9 | +3.8 | +3.8 |
| workload power (mW) | 184.969 | 184.969 | 184.979 | 184.979 |
| wire length (um) | 858,728 | 858,723 | 859,539 | 859,535 |
| synthesized cells of the current RTL | 13,011 | 13,492 | 13,011 | 13,492 |

Revision A's setup rose by 0.8 ps on the same path (`hw_tuser[2]` into the
budget unit), which the fix does not touch; we did not trace the cause. The
synthesized count is that of the reference netlist, synthesized from the
current RTL for the equivalence check, not of the layout, which keeps
release 1.2's netlist. Synthesis gave 481 more cells for the RTL without
the synchronizer's reset, well inside the size limit. Against release 1.2's
netlist (13,055 cells) the largest differences are 171 more inverters and
156 more AND2 cells; we did not trace why one removed reset moves synthesis
that far.

## Releases 1.2 and 1.3 compared (release 1.3's record)

Sign-off's figures of the top before and after the fix (release 1.2's from
its recorded runs, 1.3's from the runs above), and the flat check on both.
The fix adds no cell, so the cell area (3,094.0 um²), the SLVT share (3.5%)
and the leakage (0.289 mW) are unchanged.

| figure | A, release 1.2 | A, release 1.3 | B, release 1.2 | B, release 1.3 |
|---|---|---|---|---|
| setup at SS (ps) | +36.9 | +36.3 | +35.8 | +36.6 |
| hold at FF (ps) | +4.8 | +4.9 | +3.8 | +3.8 |
| flat setup at SS / hold at FF (ps) | +40.6 / +1.1 | +40.6 / +1.1 | +39.3 / +1.1 | +40.7 / +1.1 |
| static drop, VDD / VSS | 0.50% / 0.52% | 0.50% / 0.52% | 0.50% / 0.52% | 0.50% / 0.52% |
| workload power (mW) | 184.968 | 184.969 | 184.977 | 184.979 |
| wire length (um) | 858,632 | 858,728 | 859,445 | 859,539 |

Revision A's setup fell by 0.6 ps on the same path as before (`hw_tuser[2]`
into the budget unit). Its input budget counts from the register nearest the
mean clock arrival, and the fix's flop, a new sink on the clock tree, moved
that reference from `u_budget.base[19]` (789.1 ps) to `u_replay.copy[251]`
(789.7 ps). That is the cost of the change's own cell. Every path through the fix
keeps at least 323 ps of setup slack at SS and 15 ps of hold at FF.

## Releases 1.1 and 1.2 compared (release 1.2's record)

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
- RTL of both levels at full size, frozen, with two changes since, the
  abort acknowledge of release 1.3 and the hold-up synchronizer of release
  1.4; testbench with twelve runs, passing in Verilator and in the
  four-state simulator, with the stale END_REPLAY race, its sweep and its
  grid of pulse widths and ring clock phases in `replay_holdup`, and the
  abort's and the resets' edge cases in `replay_holdup`, `core_reset` and
  `ring_reset` (`TB_RTL_OVERRIDE=base/release-1.2 tb/run.sh replay_holdup`
  shows release 1.2 failing the race, `TB_RTL_OVERRIDE=base/release-1.3
  tb/run.sh core_reset` release 1.3 failing the reset release, and
  `SIM_RTL_OVERRIDE` does the same in the four-state run); coverage and
  mutants in CI.
- Constraints for both levels and modes, sign-off configurations, the layout
  flow of both levels to GDS, revision B as an ECO on revision A's routed
  layout, `make signoff` and `make handoff`.
- Whole sign-off: SIGNOFF PASS for `plp_slice`, `plp_top`, `plp_top_b` and
  `plp_top_b_metal` (revision B against its own base).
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
  throughput at depths 4 and 12 (`scripts/check_depths.sh`), the
  correlation of the flow's timing with sign-off (`make correlate`) and the
  rebuilt bases against release 1.2 and release 1.3 (`make check-base`,
  seen to fail on a moved cell by `make check-base-probe`, and `make
  check-base-13`, the same comparison over release 1.3's sums).
- Hand-off views of the slice and both fixed revisions (`make handoff`,
  doc/integration.rst), with each level's list of spares, the fix's written
  change and its change report, and firmware's new procedure in the
  integration notes.
- Spare banks at every level by the plan's rules, placed by a stage of
  their own and checked on the final layouts (`make check-spares`, seen to
  fail on a removed bank, a floating input, a placed spare, a driven output
  and a change report that names an open spare by `make check-spares-probe`).
- The metal-only ECO stage (flow/eco/metal.tcl, flow/eco.mk) and the fixes
  of releases 1.3 and 1.4 made with it on both revisions, each on the
  release before (flow/plp_top/abort_ack.eco, runs/abort-ack.rst;
  flow/plp_top/holdup_sync.eco, runs/holdup-reset.rst). The drills of
  release 1.2 are retired (runs/eco-drill.rst).

Open, none of them a pending row:

- DRC runs on the sign-off command's sample of windows, about a fifth of
  each die.
- The top's timing through the manifest SRAMs and the top's Liberty models
  are estimates, since the SRAMs have typical timing only and the top is
  timed on the slice's models.
- Three mutants survive the testbench; tb/README.rst (Mutants) gives the
  argument for each. Top 110 (the clear of a pending END_REPLAY held off)
  is now equal to the design at the ports, since the open abort blocks the
  END_REPLAY that it let through; the same kind of fault in the new logic
  (the gate or the set of the open abort held off) is caught by the race.
- `make check-flat` has not been seen to fail on a doctored slice budget:
  two doctored budget files left flat hold positive, since the ends behind
  the budgeted pins need little delay (runs/slice-budgets.rst). It was seen
  to fail on other doctored inputs.
- Hold is thin: +1.0 ps in the slice, +1.1 ps flat, +4.9 ps in the top and
  +3.8 ps in revision B. The correlation check holds the ECO within 1.8 ps
  of sign-off, so the margins are measured, not guessed.
- Most remaining delay cells sit on the top's input ports, whose minimum
  delay of 0 at the mean clock arrival is locked; about 50 ps of hold there
  comes from the derates on the clock path without reconvergence credit
  (runs/hold-account.rst).
- The top's setup (+37.1 ps in A, +36.6 ps in B), revision B's hold and
  the slice's drop on VDD are worse than in release 1.1 (Releases 1.1 and
  1.2 compared).
- The slice's clock tree changes with the placement around it, and the
  slice's insertion rose from 272.9 to 293.0 ps at SS with the banks in. A
  sink slew limit that took it back cost the slice 153 more delay cells
  and was not kept (runs/spare-banks.rst).
- The race's grid steps four cycles at a time away from the ends of each
  line and leaves out the middle of the long pulses, and takes the 95- and
  256-cycle pulses and the pair at one ring clock phase only. Its three
  ring clock phases give one pattern, because the simulation has no delays,
  so the grid cannot show a synchronizer resolving late (Testbench, END_REPLAY
  against hold-up). The reset-release cases take one length of reset and
  one position of the rise after it.
- The flush and replay model gives a restarted replay a budget of one image
  (Protocol models), and does not model the hold-up synchronizer's cycles.
- Of release 1.4's faults applied by hand, the acknowledge taking priority
  over the hold-up survives the bench, since it is equal at the ports
  (Testbench, Mutants).
- Neither fallback of the ECO stage has run: the second route after a
  DRT-1231 stop and the second route when violations remain.
- Firmware written for release 1.2 never acknowledges an abort, so with it
  the block stays in the replay state after its first abort (integration
  notes, Firmware after an abort).

## Release 1.4

Release 1.4 is commit `d41641a`, release 1.3's layout with the hold-up
synchronizer's reset taken off in metal. `make signoff` rebuilds release
1.2's layouts from its netlists and release 1.3's fix on them, compares both
with their sums, applies release 1.4's fix to both revisions and runs every
level's sign-off with the release bars and every own check; `make handoff`
then writes the views. runs/release-1.4.rst records the run from a clean
clone.

- Signed off: `plp_slice` (release 1.2's layout), `plp_top` (revision A,
  with a frozen table against release 1.3's revision A that keeps the base
  layers, pins and outline), `plp_top_b` (against release 1.4's revision A:
  logic, pins and pin order but the power manager's) and `plp_top_b_metal`
  (against release 1.3's revision B: base layers, pins, outline).
- The fix: 0 cells added, removed, moved or resized in either revision, 6
  nets rerouted in A and 5 in B (sign-off frozen).
- Open: no pending row. The items under Open above are unchecked,
  estimated or listed misses, not failed sign-off checks.

Spares after both fixes (`make check-spares`; the reach is measured over the
unused spares):

| level | banks | spare cells | in use | spare area (um²) | share of the cell area | worst reach (um) |
|---|---|---|---|---|---|---|
| plp_slice | 27 | 432 | 0 | 55.5 | 1.98% | 33.05 |
| plp_top (A and B) | 31 | 496 | 7 (bank b19) | 63.7 | 2.06% | 36.69 |

Each bank holds two inverters, a buffer, two NAND2, two NOR2, an AOI21, an
OAI21, an AO22 as a mux, an XOR2, an XNOR2, a scan flop, a flop with reset
and a tie cell of each level, all LVT. Release 1.3's fix uses bank b19's scan
flop, both NAND2, one inverter, the AOI21, the OAI21 and the AO22, and
release 1.4's fix uses none. The hand-off lists every spare of each level and
marks those in use (`LEVEL_spares.tsv`).

Hand-off: run `make signoff`, then `make handoff`, from a clean checkout.
build/handoff/ then holds one folder a level (GDS, abstract LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC of each mode, the pin order, the spares,
for the top both fixes' written changes and change reports, and a list of
the files with their checksums and the commit). The integration notes give
the state of each view, firmware's procedure after an abort and how the next
metal-only fix is taken.

## Earlier releases

- Release 1.3 is commit `5d8bb9e` (runs/release-1.3.rst): SIGNOFF PASS at
  every configuration and 16 of 16 own checks, with the abort acknowledge
  made in metal on release 1.2's layouts. Its routed layouts are the base of
  release 1.4.
- Release 1.2 is commit `9e5dea3` (runs/release-1.2.rst): SIGNOFF PASS at
  every level and 16 of 16 own checks, with spare banks at every level and
  3,878 delay cells. Its routed layouts are the base of release 1.3's fix.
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
| `make signoff` | both levels and revision B from a clean checkout to GDS, the whole sign-off of each at both grades and every own check (scripts/signoff.sh); it fails unless every configuration gives SIGNOFF PASS |
| `make handoff` | the hand-off views of every level under build/handoff/ |
| `make feed-points` | the slice's landings from the top's layout (signoff/plp_slice.feed.toml) |
| `make slice-budgets` | the slice's hold budgets from both revisions' routed tops (constraints/plp_slice.budgets.tcl, signoff/plp_slice.budgets.toml); `make slice-budget-report` compares the committed ones |
| `make hold-account` | the delay cells of each level by stage and class of end |
| `make correlate` | the flow's last timing of each level against sign-off's (needs sign-off's slack runs; `CHECK_PERIOD=1250` takes the 800 MHz runs) |
| `make check-spares`, `make check-spares-probe` | the spare banks of the slice and both revisions, and the check's failing probes |
| `make pictures pictures-routed` | the layout pictures in doc/ |
| `make model` | the two Murphi models (needs the Debian package rumur; not in CI) |
| `tb/run.sh [TEST]` | the testbench in Verilator (`TB_RTL_OVERRIDE=DIR` for another RTL, tb/README.rst) |
| `make sim` | the testbench in the four-state simulator (`SIM_RTL_OVERRIDE` as above) |
| `make check-landings`, `check-layout`, `check-scan`, `check-flat`, `check-slice-skew`, `check-reset-x`, `scripts/check_depths.sh` | own checks on the routed layouts; `TOP_LEVEL=plp_top_b` runs the layout, scan and flat checks on revision B, and `CHECK_PERIOD=1250` the flat and skew checks at the 800 MHz grade |

Release 1.4 and earlier releases are built from their commits, each by
its own `make signoff`. The head no longer rebuilds release 1.2's layouts
or the metal-only fixes made on them.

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
| base/ | the pins and outline of release 1.4's revisions, which sign-off holds the new layouts to |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, review, integration notes, layout pictures |
| runs/ | run records and the table of runs (runs/README.rst), with excerpts of the sign-off reports |
| scripts/, tests/ | own checks and their inputs |
| tools/ | everything specific to the four project tools |
