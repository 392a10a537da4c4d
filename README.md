# Boxer-PLP

Boxer-PLP is the power-loss parity flush and replay engine of a 64-die
enterprise SSD controller, in ASAP7, in two speed grades, 800 MHz and
900 MHz, from one layout. In normal operation it XORs host writes for four
open stripes into their partial parity and parks unwritten fragments, in
four identical lane slices with six 256x128 SRAMs each. On hold-up it writes
the fragments, the parities that fit the energy budget and a manifest to
idle dies on a 512-bit program stream, one beat a cycle, and at power-up it
takes the images back on a replay stream and rebuilds the stripes. The top
adds the scheduler, the budget, the CRC fold, the manifest with its two
256x64 SRAMs and the register ring node.

![Revision A floorplan: four slices with the channels between them, the east column with the two manifest SRAMs, the strips, and the M6 and M7 supply grid](doc/plp_top_floorplan.png)

**Status: release 2.3 (commit `f92d4d4`), signed off at 800 MHz and at
900 MHz, with the top's power target of release 2.2 still missed.**
Release 2.3 mends four defects of the top's RTL that were shown at the ports
with legal input (design review rows 66 to 70). A beat held on the replay
stream across a hold-up or a core reset is now dropped instead of
swallowing the restarted replay's first image. A core-domain ring write open
across a short core reset no longer takes effect after it, and each clock
domain acts on the other's reset only through a two-flop synchronizer. A
parity that does not fit drops every open parity at once, so the first
program beat leaves 9 cycles after hold-up in a short-budget flush too (it
was 9 + n for n dropped parities). Each mend has a testbench case that
fails on release 2.2's RTL, and the interface, integration notes and
protocol models describe the mended behaviour. Both revisions of the top are
laid out again; the slice is release 2.2's, equal by its sums. One `make
signoff` from a clean clone of `f92d4d4` gave SIGNOFF PASS with `--release`
at all six configurations and passed all 25 own steps, and its layouts equal
the working build's sums (runs/release-2.3.rst).

Release 2.2 (commit `119a6c2`, runs/release-2.2.rst) takes power out of
release 2.1's block: the slice's non-macro power at 900 MHz falls 19.2%,
each revision's own cells 3.5%, short of the 15% asked, which stays open in
signoff/pending (plan, Power recovery; runs/power-2.1.rst, runs/idle-power.rst,
runs/eco-correlation.rst).

Release 2.1 (commit `0651ef8`, runs/release-2.1.rst) signs off release
2.0's layouts at both grades with a testbench that runs the core clock at
exactly the period it is given; it stays buildable from its commit.

Release 2.0 (commit `7df64da`, runs/release-2.0.rst) is the 900 MHz speed
grade of release 1.4, drop-in for it: new layouts of the slice and of
revisions A and B from release 1.4's RTL, unchanged, built with the core
clock at 1.111 ns. Each revision keeps release 1.4's outline, pin shapes,
pin layers and pin order (sign-off's frozen check against release 1.4's
final DEFs). Release 2.0 was signed off at 800 MHz only, since its
testbench could not run its race grid at 1.111 ns. The measurement of
release 1.4 at 1.111 ns, the path classes and the fixes in hold repair that
the grade needed are in runs/grade-900.rst, and the plan's section The
900 MHz grade gives the budgets.

Releases 2.2, 2.1, 2.0, 1.4 (commit `d41641a`, runs/release-1.4.rst), 1.3 (commit
`5d8bb9e`), 1.2 (commit `9e5dea3`), 1.1 (commit `9d20944`) and 1.0 (commit
`e9c938e`) stay buildable from their commits, each by its own `make
signoff`. The head no longer rebuilds release 1.2's layouts or the
metal-only fixes of releases 1.3 and 1.4 made on them.

RTL freeze: the RTL was frozen at commit `2d68834`. Its two changes since
give their reasons in their commits: the abort acknowledge (commit
`e0514b1`), after the testbench's stale END_REPLAY race failed on release
1.2's RTL in 197 of 248 phases, and the hold-up synchronizer without the core
reset (commit `d0162b8`), after both reset-release cases of `core_reset`
failed on release 1.3's RTL. Releases 2.0 and 2.1 change no RTL, since no
class of paths missed at 1.111 ns once routed (runs/grade-900.rst). Release
2.2 changes the slice's RTL in two commits for power (`229d95e`, the FIFOs'
push data, and `169cddd`, the egress and lane CRC registers), each proved
equal to release 2.1's RTL. Release 2.3 changes the top's RTL in two commits,
`801a86a` (the held replay beat, the ring crossing across short resets, each
domain's view of the other's reset, and the drop of every open parity at
once) and `98af281` (the core half's 64-cycle wait after a reset, with
`clk` stopped), after four defects were shown at the ports with legal input
(design review rows 66 to 70).

## Targets and results

Figures come from the release run of commit `f92d4d4` (runs/release-2.3.rst):
its six sign-off runs with the release bars and its own checks, on layouts
equal by their sums to the working build's. runs/signoff.csv holds the
records of the same layouts, which the release run's record check accepts.
"Bench" is the self-checking
testbench (twelve runs), "sign-off" the installed `signoff` command.

| target | specification | measured | run |
|---|---|---|---|
| flush of the full state | under 1,700 cycles (at most 1,699) | 1,573 cycles at both grades | sign-off bench, `test=workload` |
| hold-up to first program beat | at most 10 cycles | 9 cycles at both grades (11.25 and 10.0 ns), also in a short-budget flush with every parity dropped | same; `test=budget` |
| empty cycles in a sustained flush | 0 | 0 | same |
| short budget drops only parity | seeds 0, F+M−1, F+M, F+M+P | as specified | sign-off bench, `test=budget` |
| an END_REPLAY sent before an abort never ends the replay | interface, Abort acknowledge | at 1.25 ns 248 of 248 phases of the race and 970 of 970 of the grid, at 1.111 ns 279 of 279 and 1,002 of 1,002; release 1.2's RTL fails at 1.111 ns | sign-off bench, `test=replay_holdup`; `tests/race/probe.sh` |
| a beat held on the replay stream across a hold-up or core reset | interface, Replay stream | dropped: every restarted image valid, REPLAY_FAILED 0, in 4 placements of each form at both grades; release 2.2's RTL lost slot 0 in each | sign-off bench, `test=replay_holdup`, `test=core_reset` |
| a core-domain write open across a core reset | interface, Resets | no effect after the reset, and status 1 wherever the node saw the reset, at 62 placements of a two-cycle reset (65 at 1.111 ns); 42 failed on release 2.2's RTL | sign-off bench, `test=core_reset`; every run checks the status |
| throughput at FIFO depth 4 and 12 | unchanged | unchanged, 12 of 12 runs at each, at 1.25 and 1.111 ns | `scripts/check_depths.sh` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | equal at both grades: slice 100% / 100%, 28 of 30, 20 of 20; top 99.8% / 99.4%, 30 of 30, 18 of 20 (19 of 20 with the testbench of `c0dabfe`) | sign-off coverage, mutants |
| non-macro power at 900 MHz | 15% under release 2.1's at each level | slice −19.2% (5.013 to 4.051 mW); A and B −2.7% (7.532 and 7.538 to 7.329 and 7.338 mW), open | sign-off power |
| non-macro power at 800 MHz | not above release 2.1's | slice 3.654 mW (4.491), A 6.544 (6.725), B 6.552 (6.730) | sign-off power |
| idle power | recorded | slice 1.602 mW, A 4.156, B 4.159 at 900 MHz (1.892, 4.245, 4.248 in release 2.1) | `make idle-power` |
| planned cells | at most 20,000 slice, 26,000 top | 10,112 and 13,160 at synthesis | sign-off size |
| drop-in for release 1.4 | outline, pin shapes, layers and order of each revision | equal in A and B | sign-off frozen (`plp_top`, `plp_top_900`, `plp_top_b_900`) |
| die area | at most 19,940, 97,576 (A) and 97,080 (B) um² | 19,939.7, 97,575.2 and 97,077.2 um² | sign-off goals |
| channels | at most 12 um | 10.15 and 11.84 um | `make check-layout` |
| SLVT share | at most 32% of cells | 12.9% slice, 5.6% top (A and B) | `make check-layout` |
| slice setup at SS, hold at FF | ≥ 0 | +184.0 / +2.8 ps at 800 MHz, +45.0 / +2.8 ps at 900 MHz | sign-off slack |
| top setup at SS, hold at FF (A, B) | ≥ 0 | +162.6 / +164.5 ps and +5.4 / +5.5 ps at 800 MHz; +23.6 / +25.5 ps and +5.4 / +5.5 ps at 900 MHz | sign-off slack |
| flat setup at SS, hold at FF (A, B), both modes | ≥ 0 | +150.6 / +152.8 ps at 800 MHz, +11.6 / +13.8 ps at 900 MHz; hold +3.4 ps | `make check-flat` |
| port registers about their mean | 25 ps at SS and FF | flat 19.6 / 12.6 ps (A), 19.4 / 12.7 ps (B) | `make check-flat` |
| static drop | 0.8% slice, 1.2% top | 0.45% / 0.51% slice, 0.50% / 0.56% top (800 / 900 MHz) | sign-off ir |
| DRC, LVS | clean | pass at all levels (the deck runs on a sample of windows) | sign-off drc, lvs |
| revision B strip | a tenth of the column's free area | 3.726 um, die 730.080 to 726.354 um | sign-off frozen (`plp_top_b`), `make check-layout` |
| scan | 16 chains a slice, 8 at the top, chain 71 ring-only | all 72 shift their patterns in both revisions | `make check-scan` |
| no unknown control output after reset | none | none, at 1.25 and 1.111 ns | `make check-reset-x` |
| spare cells | the plan's kinds, about 2% of the cell area, every register and control-unit cell within 40 um of every kind | 432 in the slice and 496 at the top, none in use; worst reach 33.21 and 32.75 um | `make check-spares` |
| hold cells, whole design | (not a target) | 4,257 (4 × 724 slice + 1,361 top) | scripts/release_compare.py |
| the flow's timing against sign-off, worst 100 ends | 3 ps, or a named cause | hold within 0.3 ps at both levels; setup within 0.7 ps but the slice's outputs, under their named cause | `make correlate` |

## Releases 1.4 and 2.0 compared

The layouts of release 1.4 (rebuilt from its commit) timed with release
2.0's 900 MHz configurations, sign-off's slack and power checks alone, and
release 2.0's records. runs/release-2.0.rst has the whole table.

| figure | slice 1.4 | slice 2.0 | top A 1.4 | top A 2.0 |
|---|---|---|---|---|
| setup at 1.25 ns (ps) | +74.2 | +168.7 | +37.1 | +161.7 |
| setup at 1.111 ns (ps) | −64.8 | +29.7 | −101.9 | +22.7 |
| hold at FF (ps) | +1.0 | +1.1 | +4.9 | +3.1 |
| cell area (um²) | 2,796.3 | 2,888.9 | 3,094.0 | 3,137.0 |
| SLVT share | 8.3% | 14.8% | 3.5% | 6.1% |
| workload power at 1.25 / 1.111 ns (mW) | 42.18 / 47.30 | 42.21 / 47.33 | 184.97 / 207.4 | 185.13 / 207.56 |

The top's synthesis of the same RTL gave 13,492 cells in release 1.4's
records and 13,015 in release 2.0. The mapper lands a netlist of this RTL at one of two
sizes, about 13,010 or about 13,500 cells, and which one it picks turns on
small changes of its input: removing a reset in the ring unit took release
1.4's RTL from 13,492 to 12,946 cells at 1.25 ns. So the 481 cells that
release 1.4 added against release 1.3 came from that choice of the mapper,
not from the removed reset of the hold-up synchronizer. Release 1.4's top
read 0.8 ps more setup than release 1.3's on `hw_tuser[2]` into the budget
unit, a path that its fix did not touch; the router's timer reads that path
within 0.01 ps in both layouts, so the move lies in sign-off's reading of the
rerouted layout, not in the path's cells or wires.

## What is closed and open

Closed:

- Specification (doc/plan.rst, with the 900 MHz grade's section),
  interface (doc/interface.rst), review table (doc/design_review.rst, rows 43
  to 49 from the review of the grade's plan, row 50 from the testbench at
  1.111 ns), integration notes
  (doc/integration.rst).
- Protocol and read-modify-write models (`make model`, doc/models.rst) and
  the Python reference model (model/plp_ref.py, tests/).
- RTL of both levels at full size, frozen, with the changes named under
  RTL freeze above, the last four the mends of release 2.3 (design review
  rows 66 to 70); testbench with twelve runs, passing in Verilator and in
  the four-state simulator at 1.25 and 1.111 ns, its core clock checked
  against the period it is given in every run, with a case for each mend
  that fails on release 2.2's RTL; coverage and mutants in CI, and the
  testbench at 1.111 ns too.
- Constraints for both levels, both modes and both grades (`CORE_PERIOD`),
  six sign-off configurations, the layout flow of both levels to GDS aimed
  at 1.111 ns, revision B as an ECO on revision A's routed layout,
  `make signoff` and `make handoff`.
- Sign-off: SIGNOFF PASS with `--release` for all six configurations,
  `plp_slice`, `plp_top`, `plp_top_b`, `plp_slice_900`, `plp_top_900` and
  `plp_top_b_900`, in the release run of commit `f92d4d4`, which passed all
  25 own steps; signoff/pending
  holds only the top's power target, a row of the project's own that
  sign-off does not judge.
- Power recovery (plan, Power recovery): the breakdown of release 2.1
  (`make power-breakdown`, runs/power-2.1.rst), idle power from an own
  testbench on the final netlists (`make idle-power`, runs/idle-power.rst),
  a review of the planned changes (design review rows 51 to 58) and one of
  the later changes (rows 59 to 65), the slice's
  changes proved equal to release 2.1's RTL (`make equiv-release`), and the
  slice's target met at both grades.
- Hold repair timed as sign-off times it, with per-stage margins, no padding,
  20 ps of setup kept on the paths it lengthens, the scan inputs left to the
  ECO's balanced clock, the column's outputs repaired for flat timing's
  reference, and a record of every repair (`make hold-account`,
  `make correlate`); the slice's hold budgets from the 900 MHz revisions
  (`make slice-budgets`).
- Own checks, each seen to fail once on a bad input: the landings of the
  top's mesh on the slices (`make check-landings`), floorplan and layout
  (`make check-layout`), scan shift (`make check-scan`), flat timing at both
  grades and port-register skew (`make check-flat`, `make
  check-slice-skew`), each for both revisions where it applies, four-state
  reset (`make check-reset-x`) and throughput at depths 4 and 12
  (`scripts/check_depths.sh`), both at 1.25 and 1.111 ns, the race probe on
  release 1.2's RTL through the testbench at 1.111 ns
  (`tests/race/probe.sh`), the correlation of the flow's timing with
  sign-off (`make correlate`), and the layouts against a release's sums
  (`make check-layout-sums`, not in `make signoff`).
- Hand-off views of the slice and both revisions (`make handoff`,
  doc/integration.rst), with the top's SDC at both grades, the pin tables
  and each level's list of spares.
- Spare banks at every level by the plan's rules, checked on the final
  layouts (`make check-spares`, `make check-spares-probe`); the metal-only
  ECO stage stays for a later fix (flow/eco.mk).

Open:

- The top's non-macro power at 900 MHz is 2.7% under release 2.1's in
  each revision (7.329 and 7.338 mW; release 2.2 had 7.271 and 7.270), against
  the 15% asked. Release 2.3's mends added 145 cells at synthesis and its
  layout 101 delay cells, and its SLVT share fell from 9.4% to 5.6%. The crossbar's channel repeaters carry the host stream's
  idle data, which the slices' column registers must pass to keep their
  ports cycle for cycle, and the top's held registers could not take clock
  gates within the port-register skew limit and revision B's flat setup
  (plan, Power recovery; signoff/pending).
- The top's clock balance runs before the flop swap, so the swapped port
  registers' later launch is not balanced for (design review row 62); flat
  port skew is 19.6 ps against 25 ps.
- DRC runs on the sign-off command's sample of windows, about a fifth of
  each die.
- The top's timing through the manifest SRAMs and the top's Liberty models
  are estimates, since the SRAMs have typical timing only and the top is
  timed on the slice's models.
- Three mutants of release 2.2 survive the testbench; tb/README.rst
  (Mutants) gives the argument for each. Release 2.3's sign-off runs left two
  more control mutants of the top alive (97 in the ring node's reply data,
  111 in the replay unit's END_REPLAY wait), 18 of 20 against the 14 asked.
  A case added after the release run (commit `c0dabfe`, RING_STATUS against
  a core reset) catches 97 in the testbench, and 111 is argued equivalent at
  the ports in tb/README.rst (Mutants). The mutation check run again with
  that testbench caught 19 of 20, only 111 surviving (runs/release-2.3.rst).
- `make check-flat` has not been seen to fail on a doctored slice budget
  (runs/slice-budgets.rst). It was seen to fail on other doctored inputs,
  and on release 2.0's first top layout (hold −2.4 ps at the column's
  outputs).
- Hold is thin: +2.8 ps in the slice, +5.4 and +5.5 ps in the tops, +3.4 ps
  flat.
- Setup at 900 MHz is thin in flat timing: +11.6 and +13.8 ps, on
  `hw_tuser[5]` into `u_host.open_beats`, which the top alone reads about
  12 ps better; that gap on the host stream's inputs was not traced.
  Revision B reaches its figure only after a round of threshold swaps on its
  narrowed layout (runs/release-2.3.rst).
- The whole design holds 4,257 delay cells, against 3,878 in release 1.4,
  and the SLVT share is 12.9% in the slice and 5.6% at the top.
- The slice's hold budgets move with each layout of the top: 57 of the 336
  lie above the final revisions' least arrivals, by up to 29.6 ps, which the
  top's repair covers through the slice model's hold arcs.
- The race's grid steps four cycles at a time away from the ends of each
  line, takes the long pulses and the pair at one ring clock phase, and at
  1.25 ns its three phases give one pattern in a simulation without delays.
  At 1.111 ns the ring edges drift 1 ps a ring cycle against the core's, so
  a line's phase is only its starting phase, and where ring and core edges
  meet at one time step the two simulators order them otherwise (a few
  outcomes near each line's change from abort to flush differ between
  them; both are allowed). The reset-release cases take one length of reset
  and one position of the rise.
- The mutant check's "caught by" run differs between the grades and
  between the revisions for the same mutant; the caught sets and survivors
  are the same (runs/release-2.1.rst).
- The flush and replay model gives a restarted replay a budget of one image
  (Protocol models), and does not model the hold-up synchronizer's cycles.
- Of release 1.4's faults applied by hand, the acknowledge taking priority
  over the hold-up survives the testbench, since it is equal at the ports.
- Neither fallback of the ECO stage has run.
- Firmware written for release 1.2 never acknowledges an abort, so with it
  the block stays in the replay state after its first abort (integration
  notes, Firmware after an abort).
- The held-beat rule drops any beat on the replay stream at the edge at
  which the core enters reset, so after a reset of one or two cycles a
  header raised just after `rst_n` rises is dropped too. A payload beat is
  then taken as the header, so that image fails, empties the slots that its
  lane words name and sets their REPLAY_FAILED bits (bit 15 if none), and
  the dropped header's slot stays empty without a bit. Firmware therefore
  starts a replay source only once RING_STATUS shows the core out of reset
  (interface, Replay stream).
- END_REPLAY that waits for the replay pipeline with an image open when a
  hold-up reaches the core (its wait ending at hold-up edge 2 or 3) still
  sets that image's REPLAY_FAILED bits, which the interface states as an
  exception; every slot is empty after the abort, so nothing is lost (design
  review row 71, not fixed, no testbench case).
- After a ring or core reset that ends while `clk` is stopped, every ring
  request, ring reads included, waits until `clk` runs, because the node
  reloads the core's cost copies first (interface, Resets).

## Release 2.3

`make signoff` builds the slice and both revisions from synthesis to GDS
at 1.111 ns, runs the whole sign-off of each at both grades with the release
bars (the two slice runs side by side, then the four top runs two at a
time) and every own check, and writes the power breakdown and the idle
power of the layouts it built. Only SIGNOFF PASS passes there. `make handoff`
then writes the views, and `make check-layout-sums
LAYOUT_SUMS=runs/release-2.3.sha256` compares the layouts with the release's
sums.

Hand-off: build/handoff/ holds one folder a level (GDS, abstract LEF,
Liberty at SS, TT and FF written from the 900 MHz constraints, netlist,
SPEF, the top's SDC for `func` at 800 and 900 MHz and for `shift`, the pin
order, the spares, and a list of the files with their checksums and the
commit). The views are release 2.3's. Each revision's pin order equals
release 1.4's but for the lines that name the DEFs. The integration notes
give the state of each view at each grade.

## Building and testing

The test command, run by CI on every landing:

    make ci

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the testbench at the
900 MHz grade (`signoff run --only bench` of `plp_top_900`), the slice from synthesis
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
| `make correlate` | the flow's last timing of each level against sign-off's at the grade the layouts are built for (needs sign-off's slack runs of `plp_slice_900` and `plp_top_900`; the flow's stages time at 1.111 ns, so the 800 MHz runs do not compare) |
| `make check-spares`, `make check-spares-probe` | the spare banks of the slice and both revisions, and the check's failing probes |
| `make pictures pictures-routed` | the layout pictures in doc/ |
| `make model` | the two Murphi models (needs the Debian package rumur; not in CI) |
| `tb/run.sh [TEST]` | the testbench in Verilator (`TB_PERIOD=1.111` for the 900 MHz grade, `TB_RTL_OVERRIDE=DIR` for another RTL, tb/README.rst) |
| `make sim` | the testbench in the four-state simulator (`SIM_PERIOD`, `SIM_DIR`, `SIM_RTL_OVERRIDE` as above) |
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
| sim/ | the project's simulation models of the SRAM macros and the clock gate cell |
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
