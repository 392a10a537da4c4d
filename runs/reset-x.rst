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
