Boxer-PLP integration notes
===========================

Boxer-PLP (``plp_top``) is a hard block of about 761.8 x 140.2 um in revision A
and 759.1 x 140.2 um in revision B (*estimates* from the plan, Floorplan). It
holds four copies of one hardened lane slice (``plp_slice``) and 26 SRAMs, and
routes on M1 to M7. The three 512-bit streams and ``die_busy`` are on the
south edge, the power manager on the east edge, clocks, resets and the ring on
the west edge, and the scan chains on the north edge. Its behaviour at the
ports is given in the interface specification (Boxer-PLP interface).

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - view
     - level
     - contents
   * - GDS
     - ``plp_top``, ``plp_top_b``
     - both revisions, each with the slice GDS merged in
   * - GDS
     - ``plp_slice``
     - the one slice layout placed in both revisions
   * - abstract LEF
     - ``plp_slice``, ``plp_top``, ``plp_top_b``
     - outline, pins, obstructions, M5 supply straps of the slice and M7
       supply straps of the top
   * - Liberty timing models
     - ``plp_slice``
     - SS (0.63 V, 100 C) and FF, ``func`` and ``shift`` arcs, with the
       slice's clock insertion delay
   * - netlists
     - ``plp_slice``, ``plp_top``, ``plp_top_b``
     - Verilog after routing, slices as instances in the top
   * - SPEF
     - ``plp_slice``, ``plp_top``, ``plp_top_b``
     - extracted at the SS and FF corners
   * - SDC
     - each level
     - one file per mode (``func``, ``shift``), arranged by clock and
       interface
   * - pin order
     - ``plp_top``
     - the team's pin order, as given in the interface specification (Pin
       order), with the pin pitches of the plan (Floorplan, Pins)

The Makefile will build every view from a clean checkout. None of them has
been built yet.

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
  and the manifest ends within 1,700 cycles (2.125 us), about 1,575 cycles
  by the plan's count. Busy dies make it longer with no fixed bound.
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
     - west edge, feeds a trunk to the middle of the die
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
fixed pitch (about 20 um). The chip's grid must connect to every M7 strap. The
block's static drop limit, 2% per rail (0.8% in the slice and 1.2% at the
top), is counted from the M7 straps, so drop above M7 belongs to the chip. The
block draws about 139 mW, or about 199 mA at 0.7 V (*estimate*, the plan,
Power).

Revision B
----------

Revision B cedes a full-height strip of about 2.7 um (*estimate*) at the east
edge to the power manager. Its RTL, logic and slice GDS are those of
revision A.

- Every south, west and north pin keeps its position and layer. All south and
  north pins already lie west of the strip in revision A.
- The ``pm_`` pins on the east edge move with the edge and may slide along
  it, in the same order and on the same layer.
- The M7 straps inside the strip are removed.

What is not delivered yet
-------------------------

The layout is not signed off, at either level or in either revision, and no
hand-off view exists yet. The sizes, pin positions, power and timing figures
on this page are estimates from the plan and will change with the first
synthesis and layout. The testbench, the reference model and the physical
checks that cover the design review are planned and have not run.
