Release 1.3
===========

Release 1.3 is release 1.2's layout with the abort acknowledge made in metal
on both revisions of the top (runs/abort-ack.rst). The release run rebuilt
everything from a clean clone in a folder beside the working folder, so that
the lock check compared the locked copies, with an empty build folder and 8
threads.

First run
---------

``make signoff`` on commit ``7cba815`` took 57 minutes. It rebuilt release
1.2's layouts from their netlists, the base check found all 9 files equal to
release 1.2's, and the fix was made on both revisions. The layouts equal the
working build's byte for byte (final DEF and netlist of the slice, both bases
and both fixed revisions).

- ``plp_slice``: SIGNOFF PASS with ``--release``, 29 passed.
- ``plp_top``, ``plp_top_b`` and ``plp_top_b_metal``: SIGNOFF FAIL, each
  with equiv, size, gatesim and record failed. Sign-off's reference netlist
  of the top, synthesized from the current RTL, had not been built: no
  layout is built from it any more, and the target lacked it. The working
  build had it from an earlier synthesis, so its runs passed.
- All 16 own checks passed: base and its probe, landings, layout, scan,
  slice skew, flat, reset, depths, spares and its probe, correlation, and
  layout, scan and flat of revision B.

Commit ``5d8bb9e`` makes ``make signoff`` synthesize that netlist. It
changes nothing that the layouts or the own checks read.

Second run
----------

In the same clone, pulled to ``5d8bb9e``, ``make synth-top`` built the
netlist (equal to the working build's), and the three top configurations ran
again with ``--release``, side by side at 5 cores each, on the layouts of the
first run:

- ``plp_top``: SIGNOFF PASS, 31 passed (lock, frozen against release 1.2's
  revision A, equiv against the changed RTL's netlist among them); setup at
  SS +36.3 ps, hold at FF +4.9 ps.
- ``plp_top_b``: SIGNOFF PASS, 31 passed; setup +36.6 ps, hold +3.8 ps.
- ``plp_top_b_metal``: SIGNOFF PASS, 31 passed, frozen against release
  1.2's revision B.

Each took about 27 minutes side by side. The figures equal those of the
working build's recorded runs (runs/signoff.csv). Sign-off's mutants check
passed with top 110 as the one surviving control mutant, as before.

Own checks of the first run, on the same layouts::

   BASE PASS: 9 files of build equal release 1.2's
   BASE PROBE PASS: the check failed on a moved cell
   plp_top_eco: 72 chains, 21949 flops, lengths 184 to 399, every chain delivers its pattern
   plp_top_b_eco: 72 chains, 21949 flops, lengths 184 to 399, every chain delivers its pattern
   flat timing func_ss: setup 40.6 ps, hold 7.6 ps, port skew 13.5 ps on clk   (A)
   flat timing func_ff: setup 297.1 ps, hold 1.1 ps, port skew 12.6 ps on clk  (A)
   flat timing func_ss: setup 40.7 ps, hold 7.6 ps, port skew 13.8 ps on clk   (B)
   flat timing func_ff: setup 296.5 ps, hold 1.1 ps, port skew 12.4 ps on clk  (B)
   plp_top hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -0.2 to +0.1 ps, mean -0.1
   plp_top setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off -0.2 to +0.6 ps, mean +0.4
   CORRELATION PASS plp_top: 0 ends outside 3 ps or their named cause

Spares after the fix (``make check-spares``)::

   level           banks  spares  left  area (um2)  share (%)  worst reach (um)
   plp_slice          27     432   432        55.5       1.98             33.05
   plp_top            31     496   489        63.7       2.06             36.69
   plp_top_b          31     496   489        63.7       2.06             36.69

``make handoff`` in the clone took 31 s. Each top folder now holds the
fix's written change (``plp_top_fix.eco``) and its change report
(``plp_top_fix_changes.txt``), and its spare list marks the 7 spares in
use. First lines of revision A's list::

   commit  5d8bb9e2d1105ea79a0274e442e786ac8669856e

   file                           bytes  sha256
   pin_order.txt                  91836  a823abbd66f540a2def5e3059cb53bbf4d379ffcbc5d173405ec9264fcd8bc13
   plp_top.gds                111531856  c3ae7d6b5b6deaf78756642b5fd24ebb5215b6718b5536972b7396a9b80377ba

CI rehearsal on a clean clone of ``b46a512`` with an empty home folder: 8
passed in 7 min 23 s (at 4 cores, beside the release run).

Not checked
-----------

- DRC ran on the sign-off command's sample of windows.
- The release was not one uninterrupted ``make signoff``: the three top
  configurations were run again by hand after the target's fix, on the
  layouts and own checks of the first run.
