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

![Top level, routed (revision A): M6 and M7](doc/plp_top_routed.png)

**Status: not signed off.** The slice passes its whole sign-off (SIGNOFF
PASS, runs/signoff-slice.rst). The top, revision A, passes 28 of the 29
checks of its whole run, and its drop check fails because the analysis draws
each slice's power along one row of its pins (listed with 'tool:' in
signoff/pending, runs/signoff-top.rst). Revision B, made from revision A's
routed layout, gives SIGNOFF OPEN with that same drop as its one open check
(runs/revision-b.rst).

RTL freeze: the RTL is frozen at commit `2d68834`. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Targets and results

Figures come from the runs named in the last column. The layouts of both
levels were built by `make top` from commit `f805348`, and the sign-off runs
and own checks read those layouts. "Bench" is the self-checking testbench
(twelve runs), "sign-off" the installed `signoff` command, whose main figures
are kept in runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| flush of the full state | under 1,700 cycles | 1,573 cycles | sign-off bench, `test=workload` |
| hold-up to first program beat | at most 10 cycles | 9 cycles | same |
| empty cycles in a sustained flush | 0 | 0 | same |
| short budget drops only parity | seeds 0, F+M−1, F+M, F+M+P | as specified | sign-off bench, `test=budget` |
| throughput at FIFO depth 4 and 12 | unchanged | unchanged, 12 of 12 runs at each | `scripts/check_depths.sh`, runs/depths.rst |
| coverage | 90% lines and branches | passes at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | passes at both levels | sign-off mutants |
| slice cells | about 26,000 (requirements' estimate) | 10,021 at synthesis | sign-off size, runs/synthesis.rst |
| top cells | about 16,000 (requirements' estimate) | 13,055 at synthesis | sign-off size |
| slice utilization | 53% | 53.1% of the synthesized area | `make check-layout` |
| channels | at most 12 um | 10.15 and 11.84 um | `make check-layout` |
| SLVT share | at most 32% of cells | 9.1% slice, 3.7% top | `make check-layout` |
| slice setup at SS, hold at FF | ≥ 0 | +103.4 ps, +9.8 ps | sign-off slack, runs/signoff-slice.rst |
| top setup at SS, hold at FF | ≥ 0 | +74.4 ps, +10.2 ps | sign-off slack, runs/signoff-top.rst |
| flat setup at SS, hold at FF | ≥ 0 | +56.4 ps, +4.3 ps | `make check-flat`, runs/flat-timing.rst |
| port registers about their mean | 25 ps at SS and FF | slice 7.4 / 6.7 ps, flat 21.0 / 13.1 ps | `make check-slice-skew`, `make check-flat` |
| static drop | 0.8% slice, 1.2% top | 0.53% slice (fed where the top's M6 lands), 3.45% top as sign-off draws the slices (a 'tool:' row), 1.07% over the top's own cells (`make check-top-drop`) | sign-off ir |
| DRC, LVS | clean | pass at both levels (the deck runs on a sample of windows) | sign-off drc, lvs |
| revision B strip | a tenth of the column's free area | 3.726 um, die 730.080 to 726.354 um | runs/revision-b.rst |
| scan | 16 chains a slice, 8 at the top, chain 71 ring-only | all 72 shift their patterns | `make check-scan`, runs/scan-shift.rst |
| no unknown control output after reset | none | none | `make check-reset-x`, runs/reset-x.rst |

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
  flow of both levels to GDS with the slice's views, and `make signoff`.
- The slice's whole sign-off: SIGNOFF PASS on the layout of `f805348`.
- The top's whole sign-off but its drop check: timing, clocks, electrical,
  crossings, equivalence, gate-level bench, power, DRC, LVS and levels pass.
- Revision B (`make top-b`, configuration `plp_top_b`): 726.354 um wide, the
  `pm_` pins on the new edge, logic, pins and pin order held to revision A by
  the frozen table; its whole sign-off passes all but the same drop check.
- Own checks, each seen to fail once on a bad input: floorplan, layout and
  scan targets (`make check-layout`), scan shift (`make check-scan`), flat
  timing and port-register skew (`make check-flat`, `make
  check-slice-skew`), four-state reset (`make check-reset-x`), throughput at
  depths 4 and 12 (`scripts/check_depths.sh`), and the drop over the top's
  own cells (`make check-top-drop`), which stands in for the top's drop
  figure.

Open (each miss with its figure is in signoff/pending):

- The top's drop check. Sign-off draws each slice's 42.2 mW along one row of
  its pins and reads 3.45% (VDD) and 3.66% (VSS) against 1.2%. The top's own
  cells read 1.07% and 1.01% in the same run, and the drop with the slices'
  power spread as it really is has not been measured.
- Revision B's drop check, for the same reason as revision A's.
- Two of the specification's locked limits misstate the requirements: the
  planned cells are twice the requirements' estimates, and the flush bound
  admits 1,700 cycles where the requirements say under 1,700. Both are listed
  in signoff/pending. The flush takes 1,573 cycles, and the cell counts
  (10,021 and 13,055) lie well under both figures.
- Surviving mutants that no port shows (tb/README.rst lists them).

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
| `make signoff` | both levels and revision B from a clean checkout to GDS, the whole sign-off of each, and every own check (scripts/signoff.sh); 30 minutes on 8 threads before revision B joined it, which adds about 17 (runs/make-signoff.rst, runs/revision-b.rst); it fails until every level gives SIGNOFF PASS |
| `make feed-points` | the slice's supply feed points from the top's layout (signoff/plp_slice.feed.toml) |
| `make model` | the two Murphi models (needs the Debian package rumur; not in CI) |
| `tb/run.sh [TEST]` | the testbench in Verilator |
| `make sim` | the testbench in the four-state simulator |
| `make check-layout`, `check-scan`, `check-flat`, `check-slice-skew`, `check-reset-x`, `scripts/check_depths.sh` | own checks |

Results go to build/, which may be a link to a folder elsewhere. A layout
stage runs again when the content of one of its inputs changes.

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
| flow/ | layout scripts per level and stage |
| signoff/ | sign-off configurations, the specification's locked limits, the slice's feed points, pending misses |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, review, integration notes, layout pictures |
| runs/ | run records, with excerpts of the sign-off reports |
| scripts/, tests/ | own checks and their inputs |
| tools/ | everything specific to the four project tools |
