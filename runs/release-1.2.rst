Release 1.2
===========

Release 1.2 is commit ``9e5dea3``. It was cloned into an empty folder with
no build folder, placed where the lock check compares the project's copies
with the specification's locked files, and built with::

   make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=8
   make handoff LAYOUT_THREADS=8

``make signoff`` synthesized both levels, laid out the slice, revision A and
revision B to GDS with their spare banks, ran the whole sign-off of each
level with the release bars (``--release``), one after the other, and then
every own check. It took 43 minutes (07:59 to 08:42). ``make handoff`` took
28 seconds. The final DEFs of all three levels equal those of the working
build byte for byte. The GDS files have the same size and differ only in the
date fields of their library and structure headers.

Verdicts
--------

::

   SIGNOFF PASS plp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS plp_top_b: 31 passed; not applicable: antenna, rebuilt, faults
   16 passed, 0 failed

Each report gives ``release: true``, and the lock check found 0 of 4 locked
files missing or changed. The 16 own checks are the three sign-off runs,
the landings, layout, scan, slice skew, flat timing, reset and depth checks,
the spare check and its probe, the correlation, and the layout, scan and
flat checks of revision B.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - plp_slice
     - plp_top
     - plp_top_b
   * - delay cells
     - 612
     - 1,430
     - 1,430
   * - spare cells (banks)
     - 432 (27)
     - 496 (31)
     - 496 (31)
   * - spare share of the cell area, worst reach
     - 1.98%, 33.05 um
     - 2.06%, 36.69 um
     - 2.06%, 36.69 um
   * - cell area (um\ :sup:`2`), spares included
     - 2,796.3
     - 3,094.0
     - 3,094.0
   * - setup at SS, hold at FF (sign-off)
     - +74.2 ps, +1.0 ps
     - +36.9 ps, +4.8 ps
     - +35.8 ps, +3.8 ps
   * - flat setup at SS, hold at FF
     -
     - +40.6 ps, +1.1 ps
     - +39.3 ps, +1.1 ps
   * - port registers about their mean, SS / FF
     - 7.8 / 8.2 ps
     - 13.5 / 12.6 ps (flat)
     - 13.8 / 12.4 ps (flat)
   * - workload power at TT
     - 42.18 mW
     - 184.97 mW with the slices
     - 184.98 mW with the slices
   * - leakage at TT (the level's own cells)
     - 0.826 mW
     - 0.289 mW
     - 0.289 mW
   * - static drop, VDD / VSS
     - 0.36% / 0.26%
     - 0.50% / 0.52%
     - 0.50% / 0.52%
   * - SLVT share
     - 8.3%
     - 3.5%
     - 3.5%
   * - DRC
     - pass, 42 of 208 windows
     - pass, 208 of 1,036 windows
     - pass, 205 of 1,022 windows

The whole design holds 4 x 612 + 1,430 = 3,878 delay cells, against 4,823 at
release 1.1. The comparison with release 1.1 and the figures that came out
worse are in the README (Releases 1.1 and 1.2 compared) and in the record of
the spare banks.

Excerpts
--------

``make check-spares`` in the clone::

   level         banks  spares  area (um2)  share (%)  worst reach (um)
   plp_slice        27     432        55.5       1.98             33.05
   plp_top          31     496        63.7       2.06             36.69
   plp_top_b        31     496        63.7       2.06             36.69

``make correlate`` in the clone::

   plp_slice hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -1.8 to +0.3 ps, mean +0.0
   plp_slice setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off -35.9 to +0.2 ps, mean -14.4
   CORRELATION PASS plp_slice: 0 ends outside 3 ps or their named cause
   plp_top hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -0.8 to +0.6 ps, mean -0.1
   plp_top setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off -1.1 to +2.5 ps, mean +0.5
   CORRELATION PASS plp_top: 0 ends outside 3 ps or their named cause

Hand-off list of revision A (first lines)::

   commit  9e5dea39a773b643107a68d456401f58eb0ecc60

   file                      bytes  sha256
   pin_order.txt             91832  fc71d0f8039ec5fe77ae20fc186340a73bbf13b944e79d0a5b9d93fe3df16864
   plp_top.gds           111527888  ea450513eafb4af8f711f22b4fb2c003d961baa3d77adbaa9e2e7d9c49680468

ECO drills
----------

The drills were not part of the clone's run. They ran in the working build
on the same layouts (runs/eco-drill.rst): ``plp_slice_drill`` and
``plp_top_drill`` gave SIGNOFF PASS with their frozen tables (0 cells added,
removed, resized or moved; 37 and 4 nets rerouted), and the stage told to
add a cell failed the frozen check's ``base_layers`` item.

Not checked
-----------

- DRC ran on the sign-off command's sample of windows, as listed.
- The drills' sign-off ran in the working build, not in the clone.
- The TT corner of the ECO's timing sessions is the stage's own; sign-off
  times SS and FF.
