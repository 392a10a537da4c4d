Own checks on revision B
========================

Revision B (``plp_top_b``) now takes the same own checks of the routed
layout as revision A: ``make check-layout``, ``make check-scan`` and
``make check-flat``. Each takes ``TOP_LEVEL``, which is ``plp_top`` by
default. With ``TOP_LEVEL=plp_top_b`` the checks read
``build/plp_top_b/`` (``final.def``, ``final.v``, ``final.spef``), and the
scan and flat results go to folders of their own (``scan_b``,
``checks/flat_b``). ``make signoff`` runs them as the steps ``layout-b``,
``scan-b`` and ``flat-b`` after revision A's checks.

What changes for revision B
---------------------------

The limits are revision A's: 32% SLVT, M7 as the top layer, 12 um channels,
the 1.5 um SRAM keep-outs, the pin order table, 72 chains with chain 71 on
``ring_clk`` alone, no negative slack and 25 ps about the port registers'
mean. Revision B's settings are the top's own, since the ECO stage sources
them. Only the east edge differs:

- The pin sides are judged against revision B's own die, so the 52 ``pm_``
  pins must lie on the edge at 726.354 um.
- A new item, ``strip``, reads revision A's final DEF from the same build
  folder. Revision B's die must equal A's but for the east edge, the ceded
  width must be A's planned strip (a tenth of the east column's free area)
  rounded up to whole sites, and the east column must start where it starts
  in A. A missing revision A DEF fails the check.
- South and north pins are held west of the edge that revision A planned for
  the strip, in both revisions.

The check measures the east column from the SRAMs' keep-out edge
(682.518 um), while the ECO stage takes it from the last slice and the column
channel on the 0.432 um grid (682.560 um). The planned strip is therefore
3.705 um here and 3.701 um in the ECO's log. Both round up to 69 sites.

The routed top netlist keeps the module name ``plp_top`` in both revisions,
so the scan check gets the level's name for its report (``--top-level``).
The flat timing script needed no change. Its skew limit is now the make
variable ``FLAT_SKEW_LIMIT`` (25 ps).

Runs
----

The checks were run on copies of the layouts built from commit ``f805348``'s
content (slice, revision A and revision B), with the copy of the synthesis
results, in a build folder of their own:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - slice ``final.def``, ``final.v``, ``final.spef``
     - ``79dd6bb3054b``, ``198e1db06183``, ``02f253f38038``
   * - revision A ``final.def``, ``final.v``, ``final.spef``
     - ``2e96a693c008``, ``113c8ad0cd6e``, ``7348ecbe22b5``
   * - revision B ``final.def``, ``final.v``, ``final.spef``
     - ``8b0bf6285855``, ``113c8ad0cd6e``, ``4bef6bfe9817``

The slice's floorplan inputs have changed since those layouts were built, so
make was given ``-o`` for every layout file that the checks read, and ran
the check recipes alone::

   make -o build/h-revb/plp_top_b/final.def ... check-layout \
     BUILD_DIR=build/h-revb SYNTH_DIR=build/h-revb/synth TOP_LEVEL=plp_top_b

Each check passed on both revisions, in 17 to 22 s for the layout check,
4 to 5 s for the scan shift and 16 to 19 s for the four flat sessions. Revision A
gave the figures of its earlier records to the last digit. From revision B's
layout check::

   PASS plp_top_b strip: die 730.080 to 726.354 um, 3.726 um (69 sites) ceded for a tenth of revision A's column, 3.705 um, east column 43.836 um
   PASS plp_top_b pin sides and order: as the pin order table, east edge at 726.354 um, south and north pins up to 721.020 um, west of 726.375 um

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - die width
     - 730.080 um
     - 726.354 um
   * - east column, from the SRAM keep-outs
     - 47.562 um
     - 43.836 um
   * - strip
     - 3.705 um planned
     - 3.726 um ceded (69 sites)
   * - easternmost south or north pin
     - 721.020 um
     - 721.020 um
   * - channels
     - 10.152, 10.152, 10.152, 11.838 um
     - same
   * - SLVT share
     - 909 of 24,509 cells, 3.7%
     - same
   * - layers
     - pins on M4 and M5, wires up to M7, supply pins on M7
     - same
   * - SRAM keep-outs, macro orientation
     - pass
     - pass
   * - scan chains in the DEF
     - 8 top chains of 184 to 398 flops
     - same
   * - scan shift
     - 72 chains, 21,948 flops, every chain delivers
     - same
   * - flat setup, ``func`` SS
     - +56.4 ps
     - +57.8 ps
   * - flat hold, FF
     - +4.3 ps
     - +4.6 ps
   * - flat setup, ``shift`` SS and FF
     - +195.3, +631.7 ps
     - +195.3, +631.6 ps
   * - port skew ``clk``, SS and FF
     - 21.0, 13.1 ps
     - 20.9, 13.1 ps
   * - port skew ``ring_clk``, SS and FF
     - 1.1, 0.9 ps
     - 1.1, 0.9 ps

The worst paths are revision A's. Setup at SS ends at
``u_budget.uncommitted[27]`` from ``hw_tuser[4]``, and hold at FF ends at
``pg_tdest[1]`` from ``u_cmd.stage_die[25]``. The ECO moved cells and
rerouted nets but changed no connection, so revision B's ``final.v`` is
revision A's byte for byte. The scan shift on revision B therefore proves
the same netlist again, and only the flat timing, through the new SPEF, sees
the ECO.

Seen failures
-------------

Each bad input was a copy of revision B's file, in a build folder of its own,
with revision A and the slice beside it. Every run ended with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - input
     - failure reported
   * - DEF with ``pm_budget[5]`` moved from x = 726.312 to 720.000 um
     - ``FAIL plp_top_b pin sides and order: east edge holds other pins
       (missing ['pm_budget[5]'], extra [])``
   * - DEF with the die 726.408 um wide (68 sites ceded)
     - ``FAIL plp_top_b strip: 3.672 um ceded, not 3.705 um rounded up to
       whole 0.054 um sites``
   * - build folder without revision A's DEF
     - ``FAIL inputs: FileNotFoundError: ... plp_top/final.def``
   * - netlist with the scan input of ``u_crc.lane[51]``, the last flop of
       chain 70, tied low
     - ``FAIL chain 70: scan_in[70]: chain stops after 397 flops at net
       _01288_``, then ``SCAN SHIFT FAIL``
   * - ``FLAT_SKEW_LIMIT=5``, sessions ``func_ss`` and ``func_ff``
     - ``FLAT TIMING FAIL func_ss: port register skew over 5 ps``, and the
       same at FF
   * - copy of the top's constraints with the functional period at 1150 ps,
       session ``func_ss``
     - ``FLAT TIMING FAIL func_ss: setup -42.2 ps`` (19 ends), exactly
       100 ps below the real run

Not checked
-----------

- ``make signoff`` was not run with the new steps. Its script was checked
  for syntax, and ``make -n`` showed the three commands on the default build
  folder.
- The checks did not run on a layout of revision B built from the current
  work tree, only on the copies listed above.
- Revision B's south, west and north pins are not compared with revision A's
  positions here. The frozen table of revision B's sign-off does that.
- What the earlier records leave out holds for revision B too: capture in
  scan, the typical corner, crosstalk, and the SLVT share across both levels
  together.
