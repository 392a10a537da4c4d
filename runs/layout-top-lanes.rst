Top: repeater lanes, strip supply and clock balance
===================================================

The first whole sign-off of the routed top and the flat check left four kinds
of miss: slew on the wires between channels, the static drop at the top, the
drop in the slice with the top's real feed points, and the port-register
skew across the hierarchy. This record covers the fixes, in the order they
were made. Each layout was rebuilt from the committed flow with ``make top``
(``make slice`` first where the slice changed).

Slew on the long wires
----------------------

Sign-off found 19 pins over the 320 ps slew limit at SS (worst
``channel_repeater11949/A``, 0.41 ns), and 15 at FF, so the wire and not the
driver was slow. Most inputs were already driven by a BUFx12f. A probe of the
routed top compared each long net's wire with the half perimeter of its pins::

   long nets 2929
   ratio 1.0: 1392     ratio 1.2: 366     ratio 1.4: 146     ratio 1.6: 42
   ratio 1.1: 502      ratio 1.3: 215     ratio 1.5: 85      ratio 1.7 to 2.1: 69

A third of them ran 1.2 to 2 times their length. The worst net climbed from
its repeater at y = 120 um down the channel to a free M6 track at y = 66 um,
crossed the slice and climbed back up at the next repeater, with M7 jogs on
the way. About 900 nets cross the busiest cut over a slice, against about
1,900 M6 tracks, so the tracks suffice. The cause was that the repeaters
followed the straight line from driver to load, which puts most of them near
the north pins.

- Each long net now gets one height (its lane) in every channel. The lanes
  fill the slices' height evenly: nets whose farthest load is a north pin
  take the upper part, the rest the lower part, in the order of the old
  heights.
- A load that placement put into a strip just short of a channel centre is
  served from that channel, not from the channel before it.

Static drop
-----------

- The slice's drop, fed at the points where the top's M6 mesh lands on its
  M5 pins (``signoff/plp_slice.feed.toml``, made by ``make feed-points``),
  was 0.96% on VDD and 0.84% on VSS against 0.8%, worst at the slice's south
  edge, 18 um from the first strap. The mesh now starts just inside the
  slices' south edge.
- The top's drop was 10.2% on VDD and 15.9% on VSS against 1.2%, worst in
  the south strip under slice 3. The strips have no M5, which the pins need,
  so their M1 and M2 rails were fed only from the channels. M3 straps at
  10.8 um now join the rails to the strips' M6 pairs. The grid generator
  cuts them where the slices close M3.

Port-register skew and flat timing
----------------------------------

``make check-flat`` put the east column's port registers 44 ps before the
mean at SS, the slices' stream registers from −5 to +55 ps after it, and
the four slice clock pins 16 ps apart. Two causes add up:

- Inside the slice, the SRAM clock pins, each as heavy as forty flops, hung
  on leaf nets after the tree, slowed the leaves below them by about 15 ps
  (runs/slice-port-skew.rst has the fix).
- At the top, the branches are of equal length but not of equal delay once
  routed, and the column's own tree is shorter than the slices' insertion.
  The slice's views now carry that insertion (the port registers' mean late
  clock arrival behind the clock pin, for each corner), and the repair round
  on the routed top buffers each early branch end until it lies within half
  a buffer of its target. The first try balanced at the tree, on estimated
  wires, which put the slice pins 100 ps early and left the column 70 ps
  late once routed, so the balance waits for the route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - start of the round
     - lanes
     - lanes, reach
     - all fixes
   * - global-route WNS, SS (ps)
     - +7.6
     - +54.0
     -
     -
   * - routed WNS / hold, flow's report (ps)
     - +21.8 / +10.4
     - +70.5 / +10.5
     - +74.5 / +10.4
     - +62.5 / +7.9
   * - pins over the slew limit, flow's report
     - 23 (450 ps)
     - 4 (349 ps)
     - 1 (328 ps)
     - 3 (339 ps)
   * - pins over the slew limit, sign-off at SS
     - 19 (0.41 ns)
     -
     - 0
     - see runs/signoff-top.rst
   * - slice drop, VDD / VSS (%)
     -
     -
     - 0.96 / 0.84
     - 0.47 (worst rail)
   * - flat port-register skew, SS / FF (ps)
     -
     -
     - 54.6 / 31.5
     - 17.1 / 14.3
   * - flat setup at SS / hold at FF (ps)
     -
     -
     - −7.7 / −15.8
     - +46.1 / +2.8

The drop and flat figures of the third column were taken on that layout,
before the mesh and clock changes; the start of the round was not measured
for them.

The flow's own extraction still shows three pins over the slew limit on
channel repeaters, within 20 ps. Sign-off's reading of the same layout is in
runs/signoff-top.rst. The flat hold at FF has 2.8 ps left, on the pins of
``pg_tdest``.
