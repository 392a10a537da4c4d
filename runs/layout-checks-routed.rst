Layout checks on the routed levels
==================================

``make check-layout`` runs the floorplan check (scripts/check_floorplan.py)
on the final DEF of both levels. Besides the placed targets (utilization,
SRAM keep-outs and pairs, channels, pin sides and order, macro orientation,
scan chains) it now takes two figures that only the routed layout has:

- the SLVT share, counted over the standard cells of each level without
  taps and fill, against the specification's 32% of cells;
- the layers of every routed signal and supply wire, against the level's
  top layer (M5 in the slice, M7 at the top).

On the layouts that ``make top`` built from commit ``f805348`` every item
passes::

   PASS plp_slice SLVT share: 1460 of 16116 cells, 9.1% (at most 32%)
   PASS plp_slice layers in use: pins on ['M5'], wires up to M5
   PASS plp_top SLVT share: 909 of 24509 cells, 3.7% (at most 32%)
   PASS plp_top layers in use: pins on ['M4', 'M5'], wires up to M7
   PASS plp_top channels: 10.152, 10.152, 10.152, 11.838 um (at most 12.0)
   0 failed

Seen failures
-------------

Each new item was run once on a copy of the slice's final DEF with a fault
put in by hand, under /tmp:

- every RVT cell renamed to its SLVT twin::

     FAIL plp_slice SLVT share: 10535 of 16179 cells, 65.1% (at most 32%)

- one M4 segment of a routed net moved to M6::

     FAIL plp_slice layers in use: pins on ['M5'], wires up to M6

Not checked here: the SLVT share across both levels together (the slices'
cells are counted in the slice alone), and supply wires against their own
layer limit beyond the top layer.
