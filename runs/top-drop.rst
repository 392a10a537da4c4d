The drop between the levels
===========================

Sign-off's drop analysis of the top read 3.45% on VDD and 3.66% on VSS at
slice 2 against the top's 1.2% (runs/signoff-top.rst). The analysis draws a
hardened block's current at the centre of each of its supply pin shapes, and
the slice's abstract declared each of its 29 M5 straps a rail as one pin along
the slice's whole height. So each slice's 42.2 mW went in along one row at
the slice's middle, and one M6 strap pair carried it. The top connects to
those straps only where its M6 mesh lands, at 377 points a rail.

Three runs took the top from there to a pass, each on a layout built by
``make slice top top-b`` from the commit named.

Supply pins at the landings (``c7559c8``)
-----------------------------------------

The slice's floorplan now cuts its supply pins to the landings: one M5 shape
of 0.12 x 0.288 um at each point of the feed file, which the top's routed
layout gives (``make feed-points``). The floorplan stops if a landing misses
its strap. The abstract has 377 pin shapes a rail in place of 29 straps, and
``make check-landings`` finds every landing on a pin shape and every pin
shape landed on, in all four slices of both revisions. It failed on the old
abstract (no pin shape at the 377 points) and on a top layout with one
M5-to-M6 via moved.

The slice's whole run on this layout passed (``SIGNOFF PASS plp_slice: 28
passed``, 8 minutes), with setup +83.2 ps, hold +12.6 ps and 0.53% of drop
on VDD (0.32% on VSS) against 0.8%. Its LVS traced the GDS's wires, vias and
pins to the database (0 missing, 0 of 1,131 ports without a label on their
pin, 0 shorts, 0 of 17,758 nets open), so the cut pins are labelled in the
GDS where the database has them. Its macros check compared the SRAM's views
only. At the top, the macros check compared the slice's LEF with the one
that the layout was made with, and its Liberty and model with that LEF (0
differences each), and LVS traced the top's wires to the slice's pins.

In the top's current file each slice now draws 60.26 mA through exactly its
377 M5-to-M6 vias a rail, in all 13 rows of M6. Per via the current runs from
0.02 to 0.72 mA. It is the same in every row and varies only from one strap
column to the next, so the analysis spreads each slice over its height and
no longer along one row. The top's run (``--only power,ir``) then read::

   PASS  ir  drop/VDD: 1.1921 % (at most 1.2), 8.34 mV at u_manifest.u_low.u_macro (692.378, 65.76)
             drop/VSS: 1.1849 % (at most 1.2), 8.29 mV at u_manifest.u_low.u_macro (692.378, 65.376)

The slices' own pins read 1.59 to 1.73 mV (0.23% to 0.25%), and the top's
cells at most 3.9 mV, in the rows just under the lower manifest SRAM. The
SRAMs had no margin. Their power came through 9 um of M6 from the nearest
M7 strap (none crossed them) and through one M5 strap in five over their M4
rails.

An earlier ``--only power,ir`` run on this layout read 1.18% with 16.3 mW in
all: it ran while the slice's whole run was emptying its folder, so the
slices counted with no power of their own. It was discarded.

The manifest SRAMs' feed (``13ad7a5``)
--------------------------------------

Each SRAM got M5 straps at 1.08 um and M6 straps at 5 um in a macro grid,
joined to an M7 pair over its middle. That commit ran M7 at 10 um over the
whole east column. The drop at the SRAMs fell from 8.34 to 2.09 mV, and the
top's worst point moved to the channel repeaters between slices 0 and 1::

   PASS  ir  drop/VDD: 0.511 % (at most 1.2), 3.58 mV at channel_repeater9860 (173.097, 50.49)
             drop/VSS: 0.53014 % (at most 1.2), 3.71 mV at channel_repeater9870 (173.097, 50.76)

The whole run of revision A then failed on one pin, and everything else
passed (``SIGNOFF FAIL plp_top: 28 passed; failed: electrical``)::

   FAIL  electrical  slew/func/SS: 1 pins over; worst channel_repeater10144/A 0.3329 ns (at most 0.32)

The M7 pair over the column channel had taken the tracks where the lane
wires come down to the channel repeaters, and that wire was routed round
over the north strip on M3 and M4.

The ECO's slew and hold (``ca616cb``)
-------------------------------------

The extra M7 pair now runs over the SRAMs alone. On that layout two more
causes showed up, both in the top's ECO stage:

- Hold repair had put delay cells for lane wires into the column channel in
  the north strip, about 50 um from the channel repeater that the weak cell
  then drove (``channel_repeater11080/A`` at 0.379 ns). A hold cell that drives
  a channel repeater over 20 um away now gets a buffer beside it (6 cells).
  The first version of that rule buffered every long hold cell, and hold at
  FF failed at the ports. It still failed with the narrower rule, so the
  buffers were not its cause.
- The ECO's long hold chains on port inputs (``scan_in`` and ``die_busy`` to
  the column's registers), timed on estimates with a 5 ps margin, read up to
  7.9 ps short at sign-off (63 endpoints). The ECO's hold repair now takes a
  20 ps margin. It inserted 4,148 hold cells at 1,953 endpoints, against 583
  at 41 before, and setup at SS stayed at +71.5 ps.

Whole runs of both revisions on this layout (``-j 8`` and ``-j 6`` side by
side, 17 and 21 minutes)::

   SIGNOFF PASS plp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS plp_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

   PASS  ir  drop/VDD: 0.50843 % (at most 1.2), 3.56 mV at channel_repeater9861 (173.097, 50.49)
             drop/VSS: 0.51986 % (at most 1.2), 3.64 mV at channel_repeater9861 (173.097, 50.76)

.. list-table:: Drop and timing of the top
   :header-rows: 1

   * - figure
     - ``f805348``
     - ``c7559c8``
     - ``13ad7a5``
     - ``ca616cb`` (A / B)
   * - worst drop, VDD / VSS
     - 3.45% / 3.66% at slice 2
     - 1.19% / 1.18% at the SRAMs
     - 0.51% / 0.53%
     - 0.508% / 0.520% (both)
   * - manifest SRAMs, VDD
     - 1.20%
     - 8.34 mV (1.19%)
     - 2.09 mV (0.30%)
     - not read separately
   * - setup at SS, hold
     - +74.4 ps, +10.2 ps
     - not run
     - +83.7 ps, +10.1 ps
     - +71.5 / +66.5 ps, +4.0 / +3.9 ps
   * - verdict
     - FAIL (ir)
     - ``--only power,ir``
     - FAIL (electrical)
     - PASS / PASS

The slices' share of the drop (0.53% at the landings) and the top's (0.51%
at most, 0.25% at the slices' own pins) add to well under the 2% that the
requirements give the whole. The tool row on the analysis is gone from
signoff/pending, and so is the own check over the top's cells that stood in
for it.

Not checked: the drop at the top's pins is judged with the top fed over
its whole M7 straps, which stands for the chip grid above. The hold slack of
both revisions is 4 ps at FF, where flat timing has read up to 6 ps worse
inside a block (runs/flat-timing.rst). DRC ran on the command's sample of
windows (208 of 1,036 for A, 205 of 1,022 for B).

After the drop runs
-------------------

Two more ECO changes followed on the same floorplan, each judged with
``--only electrical,slack`` and the flat timing check, and then by the
release run (runs/release-1.0.rst):

- ``1e3190e``: the flat port-register skew at SS read 29.0 ps against 25 ps
  on ``ca616cb``'s layout, with slice 1's branch buffer landing 17 ps past its
  target. A branch buffer that lands further past the target than the branch
  was short now comes out again, and an SLVT buffer takes what is left. The
  flat skew fell to 19.7 ps at SS and 14.3 ps at FF, with flat hold at FF
  +11.6 ps.
- The next commit: on that layout a hold cell in the north strip drove
  another in the column channel 59 um away (``hold18929/A`` at 0.346 ns).
  The buffer rule of ``ca616cb`` now takes every hold cell whose farthest
  load is over 20 um away (25 cells), and electrical and slack pass on both
  revisions.
