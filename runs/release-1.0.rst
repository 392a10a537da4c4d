Release 1.0
===========

Release 1.0 is commit ``e9c938e``. It was cloned into an empty folder, with
no build folder, and built with::

   make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=8
   make handoff LAYOUT_THREADS=8

``make signoff`` synthesized both levels, laid out the slice, revision A and
revision B to GDS, ran the whole sign-off of each level one after the other
and then every own check. It took 42 minutes (22:39 to 23:21 by the
machine's clock) and ended with ``13 passed, 0 failed``. ``make handoff``
took 26 seconds. The layouts were the same, byte for byte, as those built
from the same content in the working folder (final DEF of every level and
the top's netlist compared).

Verdicts::

   SIGNOFF PASS plp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS plp_top_b: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the clone's folder, where the
specification's locked copies cannot be reached. The same files passed it in
the working folder, where every whole run of this round was made and the
CI's lock check runs.

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - step
     - result
     - time
   * - sign-off, ``plp_slice``
     - SIGNOFF PASS
     - 370 s
   * - sign-off, ``plp_top``
     - SIGNOFF PASS
     - 922 s
   * - sign-off, ``plp_top_b``
     - SIGNOFF PASS
     - 886 s
   * - ``make check-landings``
     - LANDINGS PASS, 377 landings a rail on every slice of both revisions
     - 8 s
   * - ``make check-layout``
     - 0 failed
     - 18 s
   * - ``make check-scan``
     - SCAN SHIFT PASS, 72 chains, 21,948 flops
     - 5 s
   * - ``make check-slice-skew``
     - PORT SKEW PASS, 7.3 ps at SS and 6.6 ps at FF
     - 3 s
   * - ``make check-flat``
     - FLAT TIMING PASS in all four sessions
     - 17 s
   * - ``make check-reset-x``
     - RESET X PASS
     - 0 s
   * - ``scripts/check_depths.sh``
     - DEPTHS PASS
     - 65 s
   * - ``make check-layout TOP_LEVEL=plp_top_b``
     - 0 failed
     - 22 s
   * - ``make check-scan TOP_LEVEL=plp_top_b``
     - SCAN SHIFT PASS, 72 chains
     - 4 s
   * - ``make check-flat TOP_LEVEL=plp_top_b``
     - FLAT TIMING PASS in all four sessions
     - 17 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``plp_slice``
     - ``plp_top`` (A)
     - ``plp_top_b`` (B)
   * - setup at SS
     - +83.2 ps
     - +53.4 ps
     - +54.0 ps
   * - hold at FF
     - +12.6 ps
     - +2.6 ps
     - +2.7 ps
   * - drop, VDD / VSS
     - 0.531% / 0.316%
     - 0.508% / 0.520%
     - 0.508% / 0.520%
   * - power on the workload
     - 42.18 mW
     - 184.98 mW
     - 185.00 mW
   * - cells at synthesis
     - 10,021
     - 13,055
     - 13,055
   * - die area
     - 19,939.7 um2
     - 97,575.2 um2
     - 97,077.2 um2
   * - flat setup at SS, hold at FF
     -
     - +43.2 ps, +11.4 ps
     - +43.4 ps, +12.5 ps
   * - flat port-register skew, SS / FF
     -
     - 19.6 / 14.2 ps
     - 18.4 / 13.0 ps
   * - SLVT share of cells
     - 7.3%
     - 3.4%
     - 3.4%
   * - DRC windows run
     - 42 of 208
     - 208 of 1,036
     - 205 of 1,022

The flush takes 1,573 cycles, hold-up to the first beat 9 and the sustained
flush has no empty cycle, at both levels and at FIFO depths 4 and 12.

Against the README
------------------

Every figure of the README was compared with this run. These had moved and
were corrected from it: the top's setup (+71.5 and +66.5 ps in the runs on
``ca616cb``, now +53.4 and +54.0 ps) and hold (+4.0 and +3.9 ps, now +2.6 and
+2.7 ps), after the ECO changes of ``1e3190e`` and ``ce7ef78``; the SLVT
shares (9.1% and 3.7% from an older layout, now 7.3% and 3.4%); the slice's
port-register skew (7.4 and 6.7 ps, now 7.3 and 6.6 ps); and revision B's
flat figures, which the README had not given. The top's and revision B's
lines of runs/signoff.csv were renewed from the same layouts with
``--record`` on the checks that give them.

Hand-off
--------

``make handoff`` wrote build/handoff/ with one folder a level (98 MB for the
slice, 201 MB for each revision), each with ``contents.txt`` naming the
commit and the sha256 of every file. Revision B's pin order table was
written, so its south, west and north pins equal revision A's and its 52
east pins keep their order::

   pin order: 1632 south, 52 east, 144 north, 39 west, same as build/plp_top/final.def but for the east positions

Not checked here: the top's timing models at TT (sign-off times SS and FF),
DRC outside the command's sample of windows, and any use of the views in a
chip. The top's own hold margin at FF is small (2.6 ps), while the flat
check, which times both levels together on their own parasitics, reads
+11.4 and +12.5 ps.
