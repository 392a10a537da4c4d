Slice sign-off
==============

The whole sign-off of ``plp_slice`` ran with ``signoff run
signoff/plp_slice.toml -j 8 --record`` on the layout that ``make top`` built
from commit ``f805348`` (slice ``final.gds`` sha256 ``7814887cd219``). It
took 7 minutes and ended in::

   SIGNOFF PASS plp_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Excerpts of the report, with the notes that say what a check left out::

   PASS  size         2 of 2 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  electrical   13 of 13 items passed, 85 s
   PASS  slack        36 of 36 items passed, 87 s
         note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed, 112 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          7 of 7 items passed, 215 s
         note: not a full proof: 32 of 15549 compare points rest on 20000 random cycles
   PASS  clocks       10 of 10 items passed, 305 s
   PASS  gatesim      24 of 24 items passed, 318 s
   PASS  power        3 of 3 items passed, 343 s
   PASS  drc          3 of 3 items passed, 360 s
         note: the deck ran on 42 of the die's 208 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 376 s
         note: survivor 1 (all): rtl/slice/plp_slice_host_fifo.sv:42: u_host_fifo.write_pointer[0] stuck at 1 ...
         note: survivor 11 (all): rtl/slice/plp_slice_header_port.sv:19: u_header_port.hdr_lane[37] inverted
         note: survivor 101 (control): rtl/plp_slice.sv:77: beat stuck at 1
   PASS  ir           2 of 2 items passed, 460 s
         note: static, with ideal supplies: VDD at the 377 points of power.sources; VSS at the 377 points of power.sources

.. list-table:: Main figures (runs/signoff.csv)
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +103.4 ps
   * - hold slack
     - +9.8 ps
   * - power on the workload
     - 42.19 mW
   * - static drop, fed where the top's M6 lands
     - 0.53% (3.73 mV)
   * - cells at synthesis
     - 10,021
   * - die
     - 157.464 x 126.63 um

Not covered by this run:

- DRC ran on 42 of the 208 windows of the die, as the command draws them.
- The SRAMs have a typical timing view alone, so their paths are estimates.
- The three surviving mutants are listed with the reasons why no port shows
  them in tb/README.rst.
