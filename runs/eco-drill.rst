ECO drill on release 1.2
========================

Release 1.2 puts banks of spare cells into both levels so that a later logic
fix can be made in metal. This drill made one fix of that kind at each level
of revision A, with no change of function, and took it through the whole
sign-off. The change is an inverter pair built from the two ``INVx1`` spares
of one bank, which takes over the far loads of a long net. The net keeps
driving the first spare, and the second drives the loads that moved.

Both drills start from the level's routed ``final.odb`` of release 1.2 and
run the metal-only ECO stage (``flow/eco/metal.tcl``) with
``make eco-drill-slice`` and ``make eco-drill-top``. The stage reads the
written change (``flow/plp_slice/drill.eco``, ``flow/plp_top/drill.eco``),
reconnects the pins, removes the wires of the touched nets alone and routes
them incrementally. The result is extracted as the flow extracts, timed in a
session of its own for every corner and mode next to the start layout, and
streamed.

Nets
----

.. list-table::
   :header-rows: 1

   * - level
     - net
     - driver
     - wire
     - bank
     - loads moved
     - loads kept
   * - slice
     - ``_05568_``
     - ``INVx3`` ``_11065_``
     - 104 um
     - b14
     - 4 (address muxes of SRAMs 0 to 3, within 11 um of the bank)
     - 2 (SRAMs 4 and 5)
   * - top
     - ``_12576_``
     - ``INVx2`` ``_22982_``
     - 63 um
     - b18
     - 3 (into ``u_budget.base``, 8 um from the bank)
     - 1 (into ``u_budget.running``)

The slice net feeds bit 2 of the address muxes of all six SRAMs of
``u_rmw``. The top net runs from the east edge into the budget unit. Both
were chosen for a group of loads beside a bank, far from the driver, and for
setup slack at SS many times the pair's delay (at least 807 and 692 ps on the
moved paths), so that hold at FF could only improve on them.

Changes
-------

From ``reports/eco_changes.txt``::

   slice: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 37
   top:   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 4

The ECO touched four nets at each level: the long net, the two new nets and
the bank's ``spare_bNN_high`` tie net, which lost the two spare inputs. In
the slice the router also rewired 33 neighbouring signal nets, none of them a
clock net. Sign-off's frozen check counted the same (``nets_rerouted`` 37 and
4). The stage called the detailed router once at each level. In the slice
the router's own first iteration ended with 33 violations and its second
iteration cleared them (``logs/eco.log``: "Start 0th optimization
iteration ... 33 violations", "Start 1st optimization iteration ... 0
violations"). The top routed clean in its first iteration. The stage's own
second route, which runs only when violations remain after that call, was
not needed at either level.

Timing
------

Worst slack through the moved and the kept loads, before and after, from
``reports/eco_timing.txt`` (ps):

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - setup at SS, before
     - after
     - hold at FF, before
     - after
   * - slice
     - moved (worst)
     - 807.1
     - 774.5
     - 35.9
     - 51.9
   * - slice
     - kept (worst)
     - 846.4
     - 858.0
     - 67.9
     - 63.9
   * - top
     - moved (worst)
     - 692.1
     - 661.4
     - 61.4
     - 74.2
   * - top
     - kept
     - 955.3
     - 961.7
     - 63.9
     - 61.4

The moved paths lost 28 to 35 ps at SS. That is less than two ``INVx1``
stages of about 45 ps each, as the plan estimates them, because the moved
loads no longer hang on the long wire. The kept loads gained setup and lost
up to 5 ps of hold, since their driver carries less wire. The worst setup
and hold of each level moved by at most 0.6 ps in any session:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, before
     - after
     - hold at SS, before
     - after
     - hold at FF, before
     - after
   * - slice
     - 74.4
     - 74.2
     - 6.9
     - 6.5
     - 1.1
     - 1.1
   * - top
     - 36.2
     - 36.8
     - 20.7
     - 20.6
     - 4.8
     - 4.8

Sign-off
--------

Each drill has its own configuration (``signoff/plp_slice_drill.toml``,
``signoff/plp_top_drill.toml``), with the level's locked limits and common
body and a ``[frozen]`` table that keeps ``base_layers``, ``pins`` and
``outline`` against the release's ``final.def``. The start names the DEF
because sign-off cannot read the router's database::

   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

Each drill then ran its whole sign-off with four jobs, first without and
then with ``--record``, since the record check needs a row of the drill's
own name in runs/signoff.csv. The first runs failed on that check alone::

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for plp_slice_drill: run once with --record, and commit it
   SIGNOFF FAIL plp_slice_drill (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL plp_top_drill (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The recording runs, on the same layouts::

   SIGNOFF PASS plp_slice_drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS plp_top_drill: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check of the layout and the logic passed, frozen among them
(``base_layers``, ``pins`` and ``outline`` with 0 changes, and
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all
0, ``nets_rerouted`` 37 in the slice and 4 at the top), and equivalence held
against the same synthesized netlists (4,745 of 4,745 registers in the
slice). Sign-off read the worst setup at SS and hold at FF within 0.2 ps of
the stage's own sessions (slice +74.0 and +1.0 ps, top +36.7 and +4.8 ps). The
top's levels check found the slice's own passing run on the same GDS. The
recording runs took 11 minutes (slice) and 27 minutes (top), beside the
release run.

A third run adds one new ``BUFx2`` in place of the spares
(``flow/plp_top/drill_add.eco``, ``make eco-drill-fails``). The stage
reported ``cells_added 1`` and removed three fill cells under it, and the
frozen check refused it (``signoff run signoff/plp_top_drill.toml --only frozen
-D layout=build/plp_top_drill_add``)::

   FAIL  frozen       2 of 3 items passed, 61 s
         fail base_layers: 4 changes: FILLER_123_12804 (FILLER_ASAP7_75t_R gone from 691.956 33.75 MX), FILLER_123_12806 (FILLER_ASAP7_75t_R gone from 692.064 33.75 MX), FILLER_123_12808 (FILLER_ASAP7_75t_R gone from 692.172 33.75 MX), eco_add_buffer (BUFx2_ASAP7_75t_L new at 691.956 33.75 MX)

Sign-off counts no fill among its removed cells (``cells_added`` 1,
``cells_removed`` 0, ``nets_rerouted`` 2), while the stage counts the three
fill cells.

Open and not checked
--------------------

- Neither of the stage's two fallbacks ran: the second route after a
  DRT-1231 stop and the second route when violations remain. Both are
  untested.
- Sign-off times SS and FF. The TT sessions of the stage are its own.
- The drills change no function. No real fix has been made with the
  spares yet.

Retired in release 1.3
----------------------

Release 1.3 makes a real fix with the same stage on both revisions of the
top and signs it off with frozen base layers (runs/release-1.3.rst), so the
drills' configurations, their written changes and their make targets were
removed. The slice drill is not kept on its own, because release 1.3 leaves
the slice unchanged and its base is checked byte for byte.
