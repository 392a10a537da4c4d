Four-state reset check
======================

``tests/reset/reset_x_tb.sv`` holds both resets, releases them apart, and
then checks for 200 cycles that none of the block's control outputs
(``hw_tready``, ``rp_tready``, ``pg_tvalid``, ``pg_tlast``,
``pg_tuser``, ``pg_tdest``, the ``pm_`` outputs and
``ring_out_valid``) is unknown. It runs in the four-state simulator with
``make check-reset-x`` (see tools/).

The first run failed on the design: ``pg_tdest`` stayed unknown after reset
in every cycle, because the beat delay line took the die of an image context
that no image had used yet::

   unknown control output after reset: 010000xxxxxx0000000000000000000000000000
   RESET X FAIL: 200 cycles with an unknown control output

The delay line now takes zero between beats, and the check passes at commit
``dac5efe`` (RESET X PASS). The testbench's twelve runs pass on that commit
as well.

At both grades
--------------

From release 2.1 the reset bench takes ``+period_ns`` and makes its core
clock from two half periods of whole picoseconds, and ``make check-reset-x``
runs it at 1.25 and 1.111 ns (``RESET_X_PERIODS``). Each run prints the
period measured between two rising edges, and the check fails unless that is
the period it passed.

- Base: the commits "Own checks at both grades" and the tools commit that
  runs both periods, on release 2.0's RTL.
- ``make check-reset-x``: RESET X PASS at 1.25 ns (1250 ps) and at 1.111 ns
  (1111 ps).
- Seen to fail: the same bench with release 2.0's clock generator
  (``forever #(period_ns / 2.0) clk = ~clk;``, in a scratch copy named by
  ``RESET_X_DIR``) ran at 1112 ps, and the check stopped with "the run at
  1.111 ns did not run at 1111 ps". ``RESET_X_PERIODS=1.1115`` fails with
  "1.1115 ns is no whole number of picoseconds".
