Boxer-PLP integration notes
===========================

Boxer-PLP (``plp_top``) is a hard block of 730.080 x 133.65 um in revision A
and 726.354 x 133.65 um in revision B (the plan, Floorplan, Die). The block
holds four copies of one hardened lane slice (``plp_slice``) and 26 SRAMs, and
routes on M1 to M7. The three 512-bit streams and ``die_busy`` are on the
south edge, the power manager on the east edge, clocks, resets and the ring on
the west edge, and the scan chains on the north edge. Its behaviour at the
ports is given in the interface specification (Boxer-PLP interface).

Hand-off views
--------------

The layout flow builds the views below from a clean checkout (``make slice``
and ``make top``). The slice's views come from a layout that passes its whole
sign-off. The top's pass every check of its whole run but the drop check
(What is not delivered yet).

.. list-table::
   :header-rows: 1
   :widths: 22 16 40 22

   * - view
     - level
     - contents
     - state
   * - GDS
     - ``plp_slice``
     - the one slice layout, placed four times. The SRAMs are empty cells,
       because the kit draws them as abstracts alone.
     - signed off
   * - abstract LEF
     - ``plp_slice``
     - outline, pins, M5 supply straps, M1 to M5 closed over the whole slice
     - signed off
   * - Liberty timing models
     - ``plp_slice``
     - one per corner (SS, TT, FF), each written in a session of its own
       from the routed slice with its extracted parasitics, with the port
       registers' mean clock insertion beside it (``plp_slice_CORNER.insertion``)
     - signed off
   * - netlist, SPEF
     - ``plp_slice``
     - Verilog after routing, parasitics extracted from the final layout
     - signed off
   * - GDS
     - ``plp_top``
     - revision A with the slice GDS merged in
     - all checks but the drop pass
   * - netlist, SPEF
     - ``plp_top``
     - Verilog after routing with the slices as instances, extracted
       parasitics
     - all checks but the drop pass
   * - SDC
     - each level
     - one constraints file a level, arranged by clock and interface, which
       selects the mode (``func`` or ``shift``)
     - written
   * - pin order
     - ``plp_top``
     - the team's pin order, as given in the interface specification (Pin
       order), at the positions of the plan (Floorplan, Die pins)
     - built in revision A
   * - all views
     - ``plp_top_b``
     - revision B
     - not built

The top has no abstract or timing model of its own yet.

Program stream and die busy
---------------------------

- The program stream has no ready signal. Every beat with ``pg_tvalid`` high
  must be taken, with its die on ``pg_tdest``. Beats of two images may
  interleave, and each image's beats go to one die in order.
- ``die_busy[d]`` is the only flow control. When the channel cluster raises it
  at edge E, up to six more beats for die d can arrive, launched at edges E to
  E + 5. The cluster must have room for these six beats for every die.
- ``die_busy`` has an input budget of 500 ps and is sampled by a register.

Power manager
-------------

- ``pm_budget`` must be stable from one cycle before ``pm_holdup`` rises until
  ``pm_flushing`` rises. It is in the units of the ring cost registers.
- ``pm_holdup`` is asynchronous. A fall during a flush does not stop the
  flush, and a rise during replay aborts the replay (States).
- With every die idle, the first program beat leaves at most 10 cycles after
  ``pm_holdup`` rises.
  With every die idle and no host beat pending, the flush of all twelve slots
  and the manifest ends within 1,700 cycles (2.125 us). The testbench's
  workload run takes 1,573 cycles with a beat in every cycle (Testbench,
  Figures). Busy dies make it longer with no fixed bound.
- The hold-up guarantee must keep ``clk`` running and the supply within its
  range until ``pm_done`` rises. The block starts a parity image only when
  the seed covers it, but it always writes the fragments and the manifest, so
  the guarantee must cover at least their cost.
- ``pm_short`` reports a seed below the cost of the fragments and the
  manifest, which are written anyway. ``pm_done`` and ``pm_short`` stay high
  until a core reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - notes
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - west edge at the height of the north strip, feeds a trunk to the
       middle of the die
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - west edge, asynchronous to ``clk``
   * - ``rst_n``
     - async
     - async
     - core reset, low active, released inside through a synchronizer
   * - ``ring_rst_n``
     - async
     - async
     - ring reset, low active, released inside through a synchronizer

Either reset may be asserted alone, and no sequence between them is needed.
After ``rst_n`` rises the block is in the replay state with ``hw_tready`` low
until firmware sends END_REPLAY over the ring. The port budgets are the
specification's: host write 560 ps, replay and die busy 500 ps, program
stream 440 ps, power manager 600 ps and ring 4 ns against ``ring_clk``. The
scan ports, and the stream and power manager ports in ``shift``, take 40% of
the period. Every port is timed with a BUFx4 driver and a 10 fF load.

Supply
------

The block takes VDD and VSS on its M7 straps, which run the full height at a
20 um pitch. The chip's grid must connect to every M7 strap. The block's
static drop limit, 2% per rail (0.8% in the slice and 1.2% at the top), is
counted from the M7 straps, so drop above M7 belongs to the chip. On the
workload the block draws 185.2 mW, about 265 mA at 0.7 V, of which the four
slices take 42.2 mW each (Top sign-off, runs).

Revision B
----------

Revision B cedes a full-height strip of 3.726 um at the east edge to the power
manager (the plan, Revision B). Its RTL, logic and slice GDS are those of
revision A, and it is built from revision A's routed database
(``make top-b``).

- Every south, west and north pin keeps its position and layer. All south and
  north pins lie west of the strip, the last south pin at about 721.0 um
  against the new edge at 726.354 um.
- The ``pm_`` pins on the east edge move with the edge, on M4, at their
  revision A heights and in their order.
- No M7 strap lay in the strip, so the chip's grid meets the same M7 straps
  in both revisions.

What is not delivered yet
-------------------------

The slice is signed off (Slice sign-off, runs). The top passes every check
of its whole run but the static drop. That analysis draws each slice's power
along one row of the slice's pins, which loads one M6 strap pair with the
whole slice and reads 3.45% (VDD) and 3.66% (VSS) against 1.2%. The top's own
cells read 1.07% and 1.01% in the same run, and the drop with the slices'
power spread over their landing points has not been measured (Top sign-off,
runs). Revision B passes the same checks as revision A and has the same drop
figure and cause (Revision B, runs). The sizes and pin positions on this page
are those of the routed layouts.
