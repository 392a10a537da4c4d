Release 1.4
===========

Release 1.4 is release 1.3's layout with the hold-up synchronizer's reset
taken off in metal on both revisions of the top (runs/holdup-reset.rst). The
release run rebuilt everything from a clean clone of commit ``d41641a`` in a
folder beside the working folder, so that the lock check compared the locked
copies, with an empty build folder and 8 threads.

The run
-------

One uninterrupted ``make signoff`` took 81 minutes (4,858 s), and ``make
handoff`` after it 34 s. It rebuilt release 1.2's layouts from their
netlists and release 1.3's fix on them, compared both with their sums, made
release 1.4's fix on both revisions and ran every sign-off with
``--release`` and every own check:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - time (s)
   * - ``plp_slice``
     - SIGNOFF PASS, 29 passed
     - +74.2
     - +1.0
     - 539
   * - ``plp_top``
     - SIGNOFF PASS, 31 passed
     - +37.1
     - +4.9
     - 1,161
   * - ``plp_top_b``
     - SIGNOFF PASS, 31 passed
     - +36.6
     - +3.8
     - 1,109
   * - ``plp_top_b_metal``
     - SIGNOFF PASS, 31 passed
     - +36.6
     - +3.8
     - 1,136

The figures equal those of the working build's recorded runs
(runs/signoff.csv). In the top's runs the bench took 215 s, gatesim 507 s
and mutants 1,007 s, with top 110 as the one surviving control mutant.

All 16 own checks passed: base, its probe and base of release 1.3,
landings, layout, scan, slice skew, flat, reset, depths, spares and its
probe, correlation, and layout, scan and flat of revision B::

   BASE PASS: 9 files of build equal release 1.2's
   BASE PROBE PASS: the check failed on a moved cell
   BASE PASS: 6 files of build equal release 1.3's
   plp_top_eco: 72 chains, 21949 flops, lengths 184 to 399, every chain delivers its pattern
   plp_top_b_eco: 72 chains, 21949 flops, lengths 184 to 399, every chain delivers its pattern
   flat timing func_ss: setup 40.6 ps, hold 7.6 ps, port skew 13.5 ps on clk   (A)
   flat timing func_ff: setup 297.1 ps, hold 1.1 ps, port skew 12.6 ps on clk  (A)
   flat timing func_ss: setup 40.7 ps, hold 7.6 ps, port skew 13.8 ps on clk   (B)
   flat timing func_ff: setup 297.6 ps, hold 1.1 ps, port skew 12.4 ps on clk  (B)
   plp_top hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -0.3 to +0.1 ps, mean -0.1
   plp_top setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off -0.4 to +0.0 ps, mean -0.3
   CORRELATION PASS plp_top: 0 ends outside 3 ps or their named cause

Spares after both fixes (``make check-spares``)::

   level           banks  spares  left  area (um2)  share (%)  worst reach (um)
   plp_slice          27     432   432        55.5       1.98             33.05
   plp_top            31     496   489        63.7       2.06             36.69

Layouts
-------

The base checks show that the rebuild gives release 1.2's layouts and
release 1.3's fixed layouts byte for byte (DEF, netlist and SPEF). Against
release 1.3's layouts the fixed revisions differ only by the fix, and the
clone's layouts equal the working build's:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.3 (sha256, first 16)
     - release 1.4
   * - ``plp_slice/final.def``
     - ``75d015be04e962bf``
     - equal
   * - ``plp_top_eco/final.def`` (A)
     - ``49f38d1ca3b51bcb``
     - ``fed48ea6fcd1b592``
   * - ``plp_top_eco/final.v`` (A and B)
     - ``138bc9dbb7e9118c``
     - ``a17c0814ee798af2``
   * - ``plp_top_eco/final.spef`` (A)
     - ``a20f9ba02b536a3c``
     - ``59fa4e73d00bc2c5``
   * - ``plp_top_b_eco/final.def`` (B)
     - ``f3826f247ebba218``
     - ``d85b65fc86e60d66``
   * - ``plp_top_b_eco/final.spef`` (B)
     - ``ebaf9567a92bb714``
     - ``65d08552f0402b9d``

Release 1.3's sums are those of base/release-1.3/layouts.sha256. The GDS
files carry the time of their writing, so they are compared through the DEF
they are streamed from. Each top folder of the hand-off holds both fixes'
written changes and change reports (``plp_top_fix_1.3.eco``,
``plp_top_fix_1.4.eco`` and their ``_changes.txt``). First lines of
revision A's list::

   commit  d41641a287ebc452232dacf57d6b9739ac693969

   file                               bytes  sha256
   pin_order.txt                      91836  a823abbd66f540a2def5e3059cb53bbf4d379ffcbc5d173405ec9264fcd8bc13

The pin order equals release 1.3's. CI rehearsal on a clean clone of
``8e81d1a`` (the testbench and flow of the release, before its documents)
with an empty home folder: 8 passed in 12 min 53 s at 4 cores, beside the
working build's sign-off runs.

Not checked
-----------

- DRC ran on the sign-off command's sample of windows.
- The CI rehearsal ran on the commit before the release's records and
  documents, not on the release commit itself.
