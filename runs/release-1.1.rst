Release 1.1
===========

Release 1.1 is commit ``9d20944``. It was cloned into an empty folder with
no build folder, placed where the lock check compares the project's copies
with the specification's locked files, and built with::

   make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=8
   make handoff LAYOUT_THREADS=8

``make signoff`` synthesized both levels, laid out the slice, revision A and
revision B to GDS, ran the whole sign-off of each level one after the other
and then every own check. It took 47 minutes 11 seconds (03:37 to 04:24 by
the machine's clock) and ended with ``14 passed, 0 failed``. ``make handoff``
took 26 seconds. The final DEFs of all three levels and the top's netlist
were the same, byte for byte, as those of the working build from which
runs/signoff.csv and the records of this round were made.

An earlier clone of ``de93e04`` was stopped six minutes in, because its
committed record of the top's power (16.39 mW, from record runs that had
counted no slice) would have failed sign-off's record check; ``9d20944``
renews that figure (runs/README.rst).

Verdicts::

   SIGNOFF PASS plp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS plp_top_b: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed at every level (3 of 3 items), with the locked copies
of the three limit files and of the testbench in reach.

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - step
     - result
     - time
   * - sign-off, ``plp_slice``
     - SIGNOFF PASS
     - 408 s
   * - sign-off, ``plp_top``
     - SIGNOFF PASS
     - 1,017 s
   * - sign-off, ``plp_top_b``
     - SIGNOFF PASS
     - 989 s
   * - ``make check-landings``
     - LANDINGS PASS
     - 9 s
   * - ``make check-layout``
     - 0 failed
     - 17 s
   * - ``make check-scan``
     - SCAN SHIFT PASS
     - 5 s
   * - ``make check-slice-skew``
     - PORT SKEW PASS, 9.4 ps at SS and 8.8 ps at FF
     - 2 s
   * - ``make check-flat``
     - FLAT TIMING PASS in all four sessions
     - 19 s
   * - ``make check-reset-x``
     - RESET X PASS
     - 0 s
   * - ``scripts/check_depths.sh``
     - DEPTHS PASS
     - 63 s
   * - ``make correlate``
     - CORRELATION PASS at both levels
     - 1 s
   * - ``make check-layout TOP_LEVEL=plp_top_b``
     - 0 failed
     - 22 s
   * - ``make check-scan TOP_LEVEL=plp_top_b``
     - SCAN SHIFT PASS
     - 5 s
   * - ``make check-flat TOP_LEVEL=plp_top_b``
     - FLAT TIMING PASS in all four sessions
     - 21 s

Figures
-------

From the run's reports (build/signoff/LEVEL/report.json, the own checks'
logs, and ``make hold-account`` in the clone afterwards):

.. list-table::
   :header-rows: 1

   * - figure
     - plp_slice
     - plp_top
     - plp_top_b
   * - delay cells
     - 673
     - 2,131
     - 2,131
   * - cell area (um\ :sup:`2`)
     - 2,757.8
     - 3,105.4
     - 3,105.4
   * - setup at SS, hold at FF (sign-off)
     - +58.4 ps, +1.1 ps
     - +50.1 ps, +4.8 ps
     - +50.6 ps, +4.8 ps
   * - flat setup at SS, hold at FF
     -
     - +43.9 ps, +1.1 ps
     - +45.3 ps, +1.1 ps
   * - port registers about their mean, SS / FF
     - 9.4 / 8.8 ps
     - 21.0 / 20.9 ps (flat)
     - 20.9 / 20.9 ps (flat)
   * - workload power at TT
     - 42.25 mW
     - 185.39 mW with the slices
     - 185.40 mW with the slices
   * - leakage at TT (the level's own cells)
     - 0.830 mW
     - 0.293 mW
     - 0.293 mW
   * - static drop, VDD / VSS
     - 0.34% / 0.31%
     - 0.51% / 0.53%
     - 0.51% / 0.53%
   * - SLVT share
     - 10.0%
     - 5.2%
     - 5.2%
   * - DRC
     - pass, 42 of 208 windows
     - pass, 208 of 1,036 windows
     - pass, 205 of 1,022 windows

The whole design holds 4 x 673 + 2,131 = 4,823 delay cells, against 19,619
at release 1.0: 75% fewer, where the issue asked for a third. The leakage
figures of the tops are those of runs that count the top's own cells, as at
release 1.0 (0.291 mW in both revisions).

Excerpts
--------

``make correlate`` in the clone::

   plp_slice hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -0.1 to +0.1 ps, mean +0.0
   plp_slice setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off -31.7 to +0.3 ps, mean -11.7
     37 ends over 3 ps, covered by the named cause: output ports: ...
   CORRELATION PASS plp_slice: 0 ends outside 3 ps or their named cause
   plp_top hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -0.5 to +0.8 ps, mean -0.1
   plp_top setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off +0.3 to +0.5 ps, mean +0.5
   CORRELATION PASS plp_top: 0 ends outside 3 ps or their named cause

Sign-off's drop and DRC of the top::

   drop/VDD 0.50671 % (at most 1.2), 3.55 mV at channel_repeater9822 (173.097, 50.49)
   drop/VSS 0.52629 % (at most 1.2), 3.68 mV at channel_repeater9831 (173.097, 50.76)
   note: the deck ran on 208 of the die's 1036 windows; --seed draws others

Compared with the README
------------------------

Every figure of the README's targets table, of its comparison of releases
1.0 and 1.1 and of its release section was read again from this run's
reports after the run; the README was written from the working build's
layouts, which this run reproduced byte for byte, and agrees with it.
Coverage and mutants pass at both levels, on the RTL and testbench of
release 1.0, which this round left unchanged.
