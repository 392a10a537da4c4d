Revision B
==========

Revision B of ``plp_top`` cedes a full-height strip at the east edge to the
power manager. It is built from revision A's routed database with
``make top-b``, which runs the ECO stage ``flow/plp_top_b/narrow.tcl`` and
then the top's own final stage (``flow/plp_top/route.tcl``), and streams the
GDS with the slice's GDS merged in as for revision A. The run below was made
with ``BUILD_DIR=build/h-revb`` on revision A's layout in ``build/plp_top``
(``final.def`` sha256 ``2e96a693c008``, the database of the top's last
sign-off run). The make target took 27 s, of which the ECO stage took 7 s.

Strip width
-----------

The plan gave revision A as 730.512 um wide and revision B as 726.768 um.
The layout in ``build/plp_top`` is 730.080 um wide, because its netlist has
1,959.4 um\ :sup:`2` of top cells against 1,961.8, and the east column
rounds to 110 steps of 0.432 um instead of 111 (``plp_top/logs/1_floorplan.log``).
The floorplan's share of the column less its SRAMs is then 3.701 um, not
3.744 um. A die of 726.768 um would cede only 3.312 um.

The ECO stage computes the strip from the database it opens, with the
floorplan's own rule, and rounds it up to whole sites. From
``plp_top_b/logs/10_eco.log``::

   narrow: die 730.080 to 726.354 um, strip 3.726 um (69 sites), column 47.520 um with 1701.3 um2 of cells; without them the share would be 2.428 um

If the free area is read as the column less its SRAMs and its placed cells,
the share is 2.428 um, so the strip of 3.726 um cedes at least a tenth under
either reading. The plan and the integration notes now give the widths
measured here, and take the first reading.

What the ECO does
-----------------

- The die and core lose 3.726 um at the east. Rows are cut at the new core
  edge, and the tracks are made again for the new die.
- The 491 end caps at the old row ends and the fill are removed, and each of
  the 491 rows that reach the new edge gets an end cap there, with the old
  cell's name and orientation.
- The M1 and M2 rails and the M6 straps end at the new core edge. The M5
  strap beyond it (VDD at x = 725.87 um) goes with its via stacks, and the
  rails' M1 to M2 via arrays are rebuilt with fewer cuts. No M7 strap lay in
  the strip: the last pair ends at 723.45 um.
- The 52 ``pm_`` pins move to x = 726.354 um on M4 at their old heights
  (2.556 to 131.052 um), in their order.
- The 1,349 cells that reached into the strip or the new end caps are set
  just inside the end caps and legalized with every other cell locked. No
  other cell moved. 96 of them moved over 12 rows, the farthest 11.6 um.
- The 1,858 nets of the moved cells and pins, and every net with wire beyond
  the new edge, lose their wires and are routed again. The router ended with
  no violation.

No repair was needed: setup and hold stayed within 0.5 ps of revision A.

Sign-off
--------

``signoff run signoff/plp_top_b.toml -D layout=build/h-revb/plp_top_b --only
slack,electrical,clocks,routing,placement,grid,frozen -j 6`` (out folder
``build/h-revb/so1``)::

   PASS  placement    4 of 4 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  slack        42 of 42 items passed, 102 s
   PASS  frozen       4 of 4 items passed, 108 s
         note: pins: frozen.except allows 52 changes
   PASS  grid         7 of 7 items passed, 169 s
   PASS  routing      6 of 6 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 450 s
   SIGNOFF PARTIAL plp_top_b (not signed off): 7 passed; not run: ...

The [frozen] table keeps the logic, the pins and the pin order against
revision A's final DEF, with the ``pm_`` pins excepted. Run first without the
exception (out folder ``build/h-revb/so0``), it failed as it should::

   FAIL  frozen       2 of 3 items passed, 86 s
         fail pins: 52 changes: pm_budget[0] (was M4 729.996 5.712 730.08 5.736, is M4 726.27 5.712 726.354 5.736), ...

.. list-table:: Revision A (the top's last sign-off report) and revision B (out folder so1)
   :header-rows: 1

   * - figure
     - A
     - B
   * - die width
     - 730.080 um
     - 726.354 um
   * - core area
     - 96,643.5 um\ :sup:`2`
     - 96,149.6 um\ :sup:`2`
   * - utilization (cells, taps and macros)
     - 87.5%
     - 88.0%
   * - placed cells
     - 24,509
     - 24,509
   * - signal wire
     - 860,150 um
     - 861,074 um
   * - vias
     - 298,233
     - 302,314
   * - setup slack at SS
     - +74.4 ps
     - +74.4 ps
   * - hold slack (FF)
     - +10.2 ps
     - +9.8 ps
   * - router violations
     - 0
     - 0
   * - cells moved, nets rerouted (frozen)
     -
     - 1,349, 1,885

The deck groups ran next on the same layout (``--only lvs,drc,ir``, out
folder ``build/h-revb/so2``, 16 minutes)::

   PASS  lvs          7 of 7 items passed, 244 s
   FAIL  ir           0 of 2 items passed, 329 s
         fail drop/VDD: 3.4496 % (at most 1.2), 24.1 mV at u_slice2 (423.432, 66.292)
         fail drop/VSS: 3.663 % (at most 1.2), 25.6 mV at u_slice2 (423.24, 66.278)
   PASS  drc          3 of 3 items passed, 972 s
         note: the deck ran on 205 of the die's 1022 windows; --seed draws others
         note: 76326 markers lie in 16 rules that stock blocks break too, and are not judged

The drop is revision A's to the last digit, at the same place in slice 2, and
has the same cause: the analysis draws each slice's power along one row of its
pins (Top sign-off). The stand-in check of the top's own cells, run on this
analysis (``python3 scripts/top_cell_drop.py build/h-revb/so2/ir --def
build/h-revb/plp_top_b/final.def``), passes as it does for revision A::

   VDD: 376586 cell pins, worst 7.48 mV = 1.068% at PHY_EDGE_ROW_239_1_3_Left_2827 (336.0420, 65.0700), limit 1.2%: pass
   VSS: 376586 cell pins, worst 7.07 mV = 1.010% at PHY_EDGE_ROW_236_1_3_Left_2824 (336.0420, 64.2600), limit 1.2%: pass

The stock-rule markers in ``drc/violations.txt`` reach x = 726.29 um in
every 10 um band from y = 0 to 130 um, so windows along the new edge were among
those checked.

Whole sign-off
--------------

Built again in the project's own build folder with ``make top-b`` (the same
DEF as above), revision B then ran its whole sign-off with ``signoff run
signoff/plp_top_b.toml -j 8 --record``, on commit ``f805348``'s revision A
and slice, in 16 minutes::

   PASS  frozen       4 of 4 items passed, 125 s
         note: pins: frozen.except allows 52 changes
   PASS  lvs          7 of 7 items passed, 394 s
   OPEN  ir           0 of 2 items passed, 346 s
   PASS  drc          3 of 3 items passed, 980 s
         note: the deck ran on 205 of the die's 1022 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN plp_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The drop stands in signoff/pending as ``plp_top_b:ir``, with the reason of
revision A's row, and ``make check-top-drop DROP_LEVEL=plp_top_b`` passes at
1.068% and 1.010%. The figures went to runs/signoff.csv (setup +74.4 ps, hold
+9.8 ps, 185.2 mW, die 97,077 um\ :sup:`2`).

Not checked
-----------

- The own checks of the floorplan, scan and flat timing were not run on
  revision B. Its netlist and every cell but the 1,349 moved ones are
  revision A's, which those checks pass, and the frozen table holds them.
- The drop at the slices' landing points with their real spread, as for
  revision A.
