make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of commit ``5f6289b`` (whose flow,
RTL and constraints are those of ``f805348``), with an empty build folder. It
synthesized and laid out both levels, ran the whole sign-off of the slice and
then of the top, and every own check, in 30 minutes on 8 threads::

   === signoff-slice
       passed in 431 s
   === signoff-top
       FAILED in 1053 s
       SIGNOFF OPEN plp_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   === top-drop
       passed in 5 s
   === layout
       passed in 16 s
   === scan
       passed in 5 s
   === slice-skew
       passed in 3 s
   === flat
       passed in 15 s
   === reset-x
       passed in 0 s
   === depths
       passed in 74 s
   8 passed, 1 failed

- The rebuilt final DEFs and netlists of both levels are byte for byte those
  of the build that the sign-off records came from (sha256 of the slice's
  ``final.def`` ``79dd6bb3054b``, of the top's ``2e96a693c008``). The GDS
  files differ in their time stamps alone, and the top's run passed the
  check that compares its figures with runs/signoff.csv.
- The top counts as failed here, because only SIGNOFF PASS passes
  ``make signoff``. Its one open check is the drop, listed in
  signoff/pending (runs/signoff-top.rst).
- The lock check had nothing to compare in the clone, which lies outside
  the project's usual place, so it was not applicable there. It passed in
  the runs of runs/signoff-slice.rst and runs/signoff-top.rst.
