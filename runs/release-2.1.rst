Release 2.1
===========

Release 2.1 is commit ``0651ef8``. It signs off release 2.0's layouts at
both speed grades. It changes no RTL, constraint or flow: the testbench
runs its core clock at the period that it is given and sets its race grid's
ring clock phase for any period (testbench notes, The clocks at either
grade; runs, The testbench's clocks at 1.111 ns). The own checks of
throughput and of the four-state reset run at both grades, the race probe
on release 1.2's RTL runs through the testbench itself at 1.111 ns, and
signoff/pending is empty.

The release run
---------------

One uninterrupted ``make signoff`` from a clean clone of ``0651ef8`` in a
folder beside the working checkout, with an empty build folder, then
``make handoff`` and ``make check-layout-sums`` in the same clone:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``
     - 22 steps passed, 0 failed, exit 0
     - 4,624 s
   * - ``make handoff``
     - three folders written, each list naming commit ``0651ef8``, exit 0
     - 31 s
   * - ``make check-layout-sums``
     - PASS: the final DEF, netlist and SPEF of the slice, A and B equal
       release 2.0's sums (runs/release-2.0.sha256)
     - under 1 s

The run took 16 minutes longer than release 2.0's (3,654 s), since the six
sign-off runs now carry the testbench's runs at 1.111 ns through gate
simulation, coverage and mutants too, and revision B's two runs took
1,693 and 1,696 s against A's 1,395 and 1,405 s.

Sign-off with ``--release`` (excerpts of each run's output in runs/release-2.1-signoff.txt):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed
     - not applicable
     - time (s)
   * - ``plp_slice``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - 623
   * - ``plp_slice_900``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - 639
   * - ``plp_top``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - 1,395
   * - ``plp_top_900``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - 1,405
   * - ``plp_top_b``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - 1,693
   * - ``plp_top_b_900``
     - SIGNOFF PASS
     - 31
     - antenna, rebuilt, faults
     - 1,696

The own checks all passed, 16 of 16: landings, layout, scan, slice skew,
flat timing at 800 and 900 MHz, the four-state reset at 1.25 and 1.111 ns,
throughput at depths 4 and 12 at both periods, the race probe, spares and
their probe, correlation, and revision B's layout, scan and flat timing at
both grades. Release 2.0's own run of the grid at 1.110 ns left, so one
check fewer than its 17. Lines from the run::

   SIGNOFF PASS plp_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plp_top_900: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS plp_top_b_900: 31 passed; not applicable: antenna, rebuilt, faults
   check-reset-x: RESET X PASS at 1.25 ns
   check-reset-x: RESET X PASS at 1.111 ns
   DEPTHS PASS
   RACE lines with N: 3 of the sweep, 18 of the grid
   RACE PROBE PASS: release 1.2's RTL fails replay_holdup at 1.111 ns
   CORRELATION PASS plp_slice: 0 ends outside 3 ps or their named cause
   CORRELATION PASS plp_top: 0 ends outside 3 ps or their named cause
   22 passed, 0 failed

The race lines
--------------

Sign-off keeps each run's log. In the release run, every ``replay_holdup``
log of ``plp_top`` at 800 MHz (the RTL run of the mutant check's first
bench, and the gate simulations of the synthesized and the final netlist
from seeds 1 and 3 and from all ones) prints 22 ``RACE`` lines, equal line
for line to the same logs of release 2.0's release run. At 900 MHz the gate
simulations read (``plp_top_900`` final seed 1 and synthesized all ones,
``plp_top_b_900`` final seed 3, ``plp_slice_900`` final seed 1) equal the
RTL run line for line, and that equals the working runs recorded in the
testbench notes, each line reaching both outcomes.

Figures
-------

The layouts are release 2.0's, so every layout and timing figure equals
release 2.0's record (Release 2.0, runs). Power and drop come from the
testbench's workload, whose core clock now runs at exactly 1.111 ns, not at
1.112 ns.

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - setup (ps)
     - hold (ps)
     - power (mW)
     - static drop (worst rail)
   * - slice
     - 800 MHz
     - +168.7
     - +1.1
     - 42.21
     - 0.41%
   * - slice
     - 900 MHz
     - +29.7
     - +1.1
     - 47.35 (release 2.0: 47.33)
     - 0.45%
   * - revision A
     - 800 MHz
     - +161.7
     - +3.1
     - 185.13
     - 0.52%
   * - revision A
     - 900 MHz
     - +22.7
     - +3.1
     - 207.66 (release 2.0: 207.56)
     - 0.59%
   * - revision B
     - 800 MHz
     - +158.9
     - +3.3
     - 185.13
     - 0.52%
   * - revision B
     - 900 MHz
     - +19.9
     - +3.3
     - 207.66 (release 2.0: 207.56)
     - 0.59%

The 900 MHz power rose by 0.04% in the slice and 0.05% at the top, as a
clock of 1.111 ns has 0.09% more edges in the workload's window than one of
1.112 ns. Flat timing: +151.0 / +12.0 ps (A) and +149.2 / +10.2 ps (B) at
800 / 900 MHz, hold +0.8 ps; port-register skew 18.7 and 18.6 ps, as in
release 2.0.

Coverage and mutants at both grades
-----------------------------------

From the release run's reports. The top's figures are those of both
revisions, which run the same RTL and testbench.

.. list-table::
   :header-rows: 1

   * - level
     - grade
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - slice
     - 800 MHz
     - 100% (125 of 125)
     - 100% (58 of 58)
     - 28 of 30
     - 20 of 20
   * - slice
     - 900 MHz
     - 100% (125 of 125)
     - 100% (58 of 58)
     - 28 of 30
     - 20 of 20
   * - top (A and B)
     - 800 MHz
     - 99.258% (937 of 944)
     - 98.721% (463 of 469)
     - 30 of 30 (1 proved equivalent, 2 set aside)
     - 19 of 20 (3 proved equivalent)
   * - top (A and B)
     - 900 MHz
     - 99.258% (937 of 944)
     - 98.721% (463 of 469)
     - 30 of 30 (1 proved equivalent, 2 set aside)
     - 19 of 20 (3 proved equivalent)

The grades give the same figures at every level. Each level's mutant list
(``mutants/mutants.csv``) has the same 50 (slice) or 56 (top) draws with
the same verdict at both grades, and the same survivors: slice 1 and 11,
top 110 (tb/README.rst, Mutants). The one column that differs is the run
that the command names as the catcher: 26 of the slice's 48 caught
mutants name ``test=host`` at 900 MHz where the 800 MHz run names
``test=die_busy``, and at the top 35 (A) and 33 (B) of 49 name another run.
That column does not follow the grade: at 800 MHz, A and B, on the same RTL
and testbench, name different runs for 32 of the top's mutants (mutant 0:
``test=host`` in A, ``test=workload`` in B). One was traced: the
slice's mutant 91 (the host FIFO's read pointer reset to 4 in place of 0),
named by ``test=workload`` at 800 MHz and by ``test=die_busy`` at 900 MHz in
the working build's runs and by ``test=die_busy`` at both grades in the
release run, fails the same 11 of 12 runs at both periods when applied to a
copy of the RTL (all but ``replay_holdup``). So the catcher named is one of
the failing runs, and which one the command reports varies from run to run;
the grades catch the same mutants.

Hand-off
--------

``make handoff`` wrote one folder a level, each list naming commit
``0651ef8``: GDS, abstract LEF, Liberty at SS, TT and FF (written from the
900 MHz constraints), netlist, SPEF, the spares, and for each top revision
the SDC of ``func`` at 800 and 900 MHz and of ``shift`` and the pin order.
The views are those of release 2.0's layouts; the hand-off's own note still
calls the layouts release 2.0's, which they are.

CI rehearsal
------------

On a clean clone of ``0651ef8`` with an empty home (``.ci/run``, which runs
``make ci``): 9 passed, 0 failed, in 630 s. The ninth step, new in this
release, is the testbench at the 900 MHz grade (43 s). Again on ``203bb50``,
which adds these records: 9 passed in 649 s.

What was not run
----------------

- No layout was rebuilt for this release beyond the release run's own,
  which equals release 2.0's.
- Release 1.4's revision B, flat timing and drop at 1.111 ns, as in
  release 2.0.
