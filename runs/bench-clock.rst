The testbench's clocks at 1.111 ns
==================================

What was run, and on which bench
--------------------------------

Two failures were recorded on release 2.0's testbench (commit 7df64da) at
the 900 MHz grade, before its clocks were changed. Each run is
``tb/run.sh`` with ``TB_PERIOD=1.111``, as the sign-off command passes
``+period_ns=1.111`` at the grade.

1. **The core clock's period.** Release 2.0's bench with one addition, a
   check that every rising ``clk`` edge comes ``period_ns`` after the one
   before and that the run's mean period is ``period_ns`` (the commit that
   adds it, "Testbench: a check of the core clock's period"). The clock
   generator is release 2.0's, ``forever #(period_ns / 2.0) clk = ~clk;``.
   All twelve runs fail at the second rising edge. The first failing line of
   each run:

   ::

      BENCH FAIL cycle 1 (1.67 ns): clock: clk rose 1112 ps after the edge before, not 1111 ps

   The simulator stops at the first failure. With its error limit raised
   (``+verilator+error+limit+100``) the workload run reaches the end and the
   check of the mean fails too:

   ::

      BENCH FAIL cycle 9733 (10822.82 ns): clock: 9732 periods took 10821984 ps, a mean of 1112.000 ps, not 1111 ps (9732 periods wrong)

   Each half period of 0.5555 ns rounds to 556 ps at the bench's time
   precision (1 ps), so the clock ran at 1.112 ns. At 1.25 ns all twelve
   runs pass with the check (each half period is 625 ps).

2. **The phase step's own check.** Release 2.0's bench as it stands, run
   ``replay_holdup``. The delay sweeps pass (their three ``RACE delay`` lines
   reach both outcomes), and the first phase step of the grid stops the run.
   Its first failing line:

   ::

      BENCH FAIL cycle 278387 (309566.08 ns): ring_clk rose at 309566077 ps, not 925 ps after a clk edge

   The step stretches one ring cycle as if the 10 ns ring period were a
   whole number of core periods, which it is at 1.25 ns (8) and is not at
   1.111 ns (9 and 1 ps); with the clock at 1.112 ns it is not either.

While the check was written, one more fault showed: a time read straight
into an integer expression (``longint'($realtime * 1000.0)``) gave whole
nanoseconds in the simulator, so the check's first version reported 1000 ps
periods at both grades. The time now goes through a real variable first, as
the phase step's already did.

The fix, and what it showed
---------------------------

The bench now makes the core clock from two half periods of whole
picoseconds (555 and 556 ps at 1.111 ns), and the ring phase step counts its
stretch from the next ring edge, one ring period on (testbench notes, The
clocks at either grade). With both, every run passed at 1.25 ns, and at
1.111 ns every run but ``replay_holdup``, which stopped in the sweep ahead
of the grid:

::

   BENCH FAIL cycle 274519 (304990.30 ns): race sweep at delay 50 ns did not reach both outcomes

The 50 ns line gave ``A`` at all 104 offsets. A line's last offset was
``64 + delay * 4 / 5`` core cycles, which is 80 ns and the delay at
1.25 ns, but 8 to 13 cycles short of that at 1.111 ns, so the line ended
before END_REPLAY reached the core. It could not be seen before, since the
stop in the phase step came later in the same run and release 2.0's clock
was 1 ps a period slow. A line now ends 80 ns and the delay after the send,
rounded down to whole core periods (``race_last``): 64, 80 and 104 at
1.25 ns as before, 72, 90 and 117 at 1.111 ns.

Results with the three changes, each the whole list of ``tb/run.sh``:

.. list-table::
   :header-rows: 1

   * - period
     - runs
     - ``RACE`` lines
   * - 1.25 ns
     - 12 of 12 pass
     - 22, equal to release 2.0's output line for line (the diff is empty)
   * - 1.111 ns
     - 12 of 12 pass
     - 22 (3 of the sweep, the round trip, 18 of the grid), each line reaching both outcomes; ring round trip 107 cycles; sweep
       279 phases (40 ``F``), grid 1,002 (244 ``F``)
   * - 1.111 ns, release 1.2's register and state units
     - ``replay_holdup`` fails
     - with ``+fail_limit``: 1,632 failures, ``N`` on all 3 sweep lines and
       all 18 grid lines

The first failing line on release 1.2's units, through the bench itself at
1.111 ns (tests/race/probe.sh):

::

   BENCH FAIL cycle 8146 (9050.30 ns): race at delay 50 ns, fall at send + 12: STATE reads 0001 with SLOT_VALID 0000 after the abort, expected the replay state
