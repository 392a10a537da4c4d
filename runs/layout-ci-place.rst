Flow check for CI
=================

``make ci-place`` takes the slice from synthesis through the floorplan, the
scan swap, global placement and the scan stitch, writes the stitched netlist
(``build/plp_slice/4_stitch.v``, taps left out) and proves it equal to the
RTL with ``scan_en`` held at 0 and the scan outputs removed from both sides
(``make equiv-placed`` on that netlist). The stages stop on four kinds of
fault:

.. list-table::
   :header-rows: 1

   * - fault
     - where
     - how
   * - a constraint that matches nothing
     - every stage, at each reading of the constraints
     - the timer's warnings about names that are not found, or about an
       exception that does nothing, are collected and raise an error
   * - an illegal macro
     - floorplan and stitch
     - every macro inside the core, no two overlapping, every signal pin on
       a routing track of its layer
   * - an open supply pin
     - floorplan and stitch
     - every supply pin of every instance on a net of its own kind
   * - an unconstrained endpoint
     - stitch
     - ``check_setup -unconstrained_endpoints``, listed in
       ``reports/unconstrained.rpt``

Placement on the legal rows and each supply net in one piece are checked
after detailed placement, which CI does not reach. The manufacturing grid of
the kit is 1 nm, the database unit, so no placement can be off it. The
routing tracks are the grid that matters here.

Run
---

- Base: commit ``1b549c4`` with the flow changes on top.
- Time in an empty build folder (``BUILD_DIR=build/ci-clean``), with the
  slice's synthesis taken from its content stamp: 13 s at 8 threads, of
  which the equivalence proof took about 3 s. Synthesis of the slice alone
  took 1.2 s, so a run from a clean checkout stays well under a minute.

Seen failures
-------------

Each check was made to fail once on a broken input under
``build/ci-broken/``. The two constraint faults come from broken copies of
the slice's constraints, run as ``make ci-place BUILD_DIR=build/ci-broken/CASE
plp_slice_SDC=build/ci-broken/CASE.sdc``. The macro and supply faults come
from broken copies of the flow scripts, whose floorplan stage is run by
``build/ci-broken/run_broken_flow.sh``.

.. list-table::
   :header-rows: 1

   * - case
     - broken input
     - message
   * - unmatched
     - an added ``set_false_path -hold -from [get_ports cmd_flush*]``
     - ``constraints in build/ci-broken/unmatched.sdc match nothing:`` with
       the two warnings below it
   * - unconstrained
     - the output delays of ``crc_lane`` and ``hdr_lane`` left out
     - ``unconstrained endpoints, listed in .../reports/unconstrained.rpt``
       (96 ports)
   * - macro overlap
     - SRAM 1 moved onto SRAM 0 after placement
     - ``illegal macros:`` ``u_rmw.g_sram[0]... overlaps u_rmw.g_sram[1]...``
   * - macro outside
     - SRAM 5 moved to x = 150 um, past the core's east edge
     - ``illegal macros:`` ``u_rmw.g_sram[5]... reaches outside the core``
   * - macro off the tracks
     - the SRAM band 12 nm above the M4 track grid
     - ``u_rmw.g_sram[0]... has 267 signal pins off the routing tracks``, one
       line for each SRAM
   * - open supply pin
     - the ground connection limited to ``u_rmw.*``
     - ``13826 supply pins are not on a supply net of their kind, such as:``

Note that ``place_macro`` itself refuses an overlap or a position outside the
core (MPL-0041, MPL-0034), so the two macro cases move an SRAM after its
placement, as a hand edit or an imported database would.

Unchecked
---------

The top is not part of CI. The flat timing of the stitched slice is not
judged here. The constraint check only sees names that the timer looks up,
so a constraint on an object that exists but lies on no timed path is not
caught.
