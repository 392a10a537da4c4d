Hold-up across the core reset
=============================

Release 1.3 cleared the hold-up synchronizer with the rest of the core. A
``pm_holdup`` that was high while the core left reset therefore read low for
the synchronizer's two stages after the core's own reset ended, and
``rp_tready`` rose for two cycles with the hold-up high. The replay stream
took up to two beats, which the abort then dropped. The interface holds
``rp_tready`` low while ``pm_holdup`` is high (Boxer-PLP interface, States),
so release 1.4 takes the reset off the synchronizer and makes the change in
metal on release 1.3's routed revisions A and B.

The failing case
----------------

``core_reset`` gained two cases (commit ``cc49b55``, Testbench, Runs). A
header waits at the replay pins from the core reset on, and ``pm_holdup``
is either high from eight cycles before ``rst_n`` rises and across the
release, or rises in the first core cycle after it. Run on release 1.3's
RTL::

   TB_RTL_OVERRIDE=base/release-1.3 tb/run.sh core_reset +fail_limit=100 +verilator+error+limit+100
   BENCH FAIL cycle 24560 (30700.00 ns): rp_tready high during hold-up in the replay state
   BENCH FAIL cycle 24561 (30701.25 ns): rp_tready high during hold-up in the replay state
   BENCH FAIL cycle 24561 (30701.25 ns): replay beat accepted at edge 24561 during hold-up (edge 1 = 24553)
   BENCH FAIL cycle 24562 (30702.50 ns): replay beat accepted at edge 24562 during hold-up (edge 1 = 24553)
   BENCH FAIL cycle 25831 (32288.75 ns): rp_tready high during hold-up in the replay state
   BENCH FAIL cycle 25832 (32290.00 ns): rp_tready high during hold-up in the replay state
   BENCH FAIL cycle 25832 (32290.00 ns): replay beat accepted at edge 25832 during hold-up (edge 1 = 25828)
   BENCH FAIL cycle 25833 (32291.25 ns): replay beat accepted at edge 25833 during hold-up (edge 1 = 25828)
   BENCH FAIL 8 failures

The first four lines are the hold-up across the release (released at edge
24556, so no beat may be taken from then on), and the last four the rise
after it, whose beats come four and five edges after edge 1 against the
synchronizer's two. The other checks of both cases passed: END_REPLAY during
the hold-up and after its fall without the acknowledge was dropped, and
firmware's procedure ended in the normal state. The four-state run
(``make sim-core_reset SIM_RTL_OVERRIDE=base/release-1.3``) fails on the same
first line. The miss was listed in signoff/pending until the fix landed.

The change
----------

The interface now says that the core reset does not clear the hold-up
synchronizer (Boxer-PLP interface, Resets), and ``plp_top_state`` ties the
synchronizer's reset low (commit ``d0162b8``). The reference model already
kept the hold-up level across a core reset, and a test now checks that it
refuses replay beats there. The flush and replay model works in whole
events, not cycles, so it does not see the two cycles.

In release 1.3's netlist each of the synchronizer's flops has a reset gate
in front of it. The fix (flow/plp_top/holdup_sync.eco) moves the reset pin
of each onto the net at its other input, so the first stage's ``AND2x2``
takes pm_holdup twice and the second stage's ``NOR2x1`` takes the first
stage's inverted output twice. No spare is used (Boxer-PLP plan, Release
1.4's fix). The fix is made on release 1.3's layouts, rebuilt from release
1.2's base and release 1.3's fix and compared with their sums first
(``make check-base-13``: "BASE PASS: 6 files of build equal release
1.3's").

Results
-------

ECO stage, each revision: 0 cells added, removed, moved or resized, 0 route
violations, 6 nets rerouted in A and 5 in B. Worst slack in the stage's own
timing sessions, before and after:

.. list-table::
   :header-rows: 1

   * - session
     - A before
     - A after
     - B before
     - B after
   * - setup, SS func (ps)
     - 36.8
     - 36.8
     - 36.4
     - 36.4
   * - hold, FF func (ps)
     - 4.9
     - 4.9
     - 3.8
     - 3.8

The second stage's hold path is now the first stage's output and reads
22.1 ps at FF. The first stage starts at the unconstrained input, as
before. On the fixed RTL all twelve runs pass, in Verilator and in the
four-state simulator. The sign-off figures are in Release 1.4, runs.

Not checked
-----------

- The protocol model does not model the synchronizer's cycles.
- The bench's cases take one length of reset (16 or 8 cycles) and one
  position of the rise after it.
