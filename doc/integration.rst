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

The block is handed over as three sets of views, one for the slice and one
for each revision of the top, built from the routed layouts. Each set lies in
a folder of its own under ``build/handoff/`` (``plp_slice``, ``plp_top`` and
``plp_top_b``), and none of them is committed. The cell is ``plp_top`` in both
revisions, and ``LEVEL`` below stands for the folder's name.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 20 20

   * - view
     - files
     - ``plp_slice``
     - ``plp_top`` (A)
     - ``plp_top_b`` (B)
   * - GDS, with the slice merged into the top
     - ``LEVEL.gds``
     - signed off
     - signed off
     - signed off
   * - abstract LEF
     - ``LEVEL.lef``
     - signed off
     - signed off
     - signed off
   * - Liberty timing models at SS, TT and FF
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - signed off
     - estimate
     - estimate
   * - port registers' mean clock insertion in ps, per corner
     - ``plp_slice_ss.insertion`` and so on
     - signed off
     - not built
     - not built
   * - routed netlist
     - ``LEVEL.v``
     - signed off
     - signed off
     - signed off
   * - extracted parasitics
     - ``LEVEL.spef``
     - signed off
     - signed off
     - signed off
   * - constraints of each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - not built
     - signed off
     - signed off
   * - pin order
     - ``pin_order.txt``
     - not built
     - signed off
     - signed off, checked against A
   * - spare cells (bank, instance, cell, kind, place)
     - ``LEVEL_spares.tsv``
     - checked
     - checked
     - checked, same as A
   * - list of the files
     - ``contents.txt``
     - written
     - written
     - written

The states mean the following:

- Signed off: the level's layout gave SIGNOFF PASS in its whole sign-off
  run (Release 1.3, runs).
- Checked: written by the own spare check of the routed layout
  (``make check-spares``), which passed.
- Estimate: the top's timing models come from a signed-off layout, but they
  rest on two models. The stream data ports, ``scan_en`` and the slices'
  scan ports are timed through the slice's Liberty model. The minimum period
  covers the top's inner paths, those of the manifest SRAMs among them, whose
  Liberty is typical only and is derated by 10% either way.

Every timing model is written in a tool session of its own with one corner
loaded, so that no corner's delays reach another corner's model. It comes
from the routed database with its extracted parasitics and from constraints
without a driving cell on the ports, because the model writer would count the
clock port's driver into every arc. The top's models, like the slice's, use
the constraints without a mode (``clk`` at 1.25 ns, ``scan_en`` free). The
model writer leaves out path exceptions that name an end, which here are the
bounds between ``clk`` and ``ring_clk`` and the bound from ``scan_en`` into
the ``ring_clk`` registers. Sign-off times SS and FF only, so the TT models
are not checked by it.

The kit has one extraction rule set, so each level has one SPEF, which serves
every corner. It is extracted by the open layout tool's extractor with the
kit's via resistances on the cut layers, as sign-off extracts, and equals
sign-off's own extraction of the layout. Each SDC file holds the constraints of one mode as the timer
read them on the routed layout at SS, with the mode named as the sign-off
configuration names it (``func`` holds ``scan_en`` low, ``shift`` holds it
high and runs both clocks at 10 ns). The port budgets count from the register
nearest the mean clock arrival, which each file names.

The slice's hold budgets are part of its views. The slice's constraints give
the 359 input pins that the top drives from registers (crossbar, commands,
insert bus, core reset) a minimum input delay of 8.5 to 94 ps, taken from the
top's routed layout (constraints/plp_slice.budgets.tcl), and the slice's hold
repair counts on it. The slice's Liberty models carry the resulting hold
arcs at those pins, so a top timed with them checks that its arrivals suffice
and repairs where they do not. A new top that uses the slice needs no more
than that; a change to the lanes that brings data earlier shows as hold
misses at the slice pins in the top's own timing, not inside the slice.

The pin order table gives each signal pin with its edge, layer and position
(the pin's centre in um, west to east or south to north) and its index along
the edge from 0 in the same direction. It is generated from the final DEF.
Revision B's table is written only if its south, west and north rows equal
revision A's and its east pins are in revision A's order, and ``make
handoff`` fails otherwise.

We build the views after a whole sign-off run::

   make signoff
   make handoff

``make handoff`` rebuilds a layout first if one of its inputs has changed,
and the views then no longer come from the layout that was signed off. Each
folder's ``contents.txt`` therefore gives the commit that built the views,
marked when the work tree held changes, with the size and SHA-256 sum of
every file.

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
20 um pitch, with one more pair over the manifest SRAMs. The chip's grid must
connect to every M7 strap. The block's static drop limit, 2% per rail (0.8%
in the slice and 1.2% at the top), is counted from the M7 straps, so drop
above M7 belongs to the chip. On the workload the block draws 184.969 mW in
revision A and 184.979 mW in revision B, about 265 mA at 0.7 V, of which
each slice takes 42.18 mW (Abort acknowledge in metal, Sign-off). The drop
is 0.36% on VDD and 0.26% on VSS in the slice at its landings, and
0.50% and 0.52% at the top (Boxer-PLP, Targets and results).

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

Firmware after an abort
-----------------------

Release 1.3 changes firmware's replay procedure. A hold-up opens an abort
that only a ring write of CONTROL bit 1 (ABORT_ACK) closes, and END_REPLAY
is ignored while it is open (Boxer-PLP interface, States, Abort
acknowledge). Firmware therefore replays as follows:

1. Send the images, then END_REPLAY, and read STATE after its reply.
2. If STATE reads the normal, flush or done state, the replay has ended.
3. If it reads the replay state, an abort came: read STATE until bit 2
   (hold-up) reads 0, write CONTROL = 0x0002, send every image again from
   the first, and go back to step 1.

Firmware that learns of a hold-up earlier, from STATE or from the power
manager, acknowledges it before it restarts, also when hold-up is high as
the core leaves reset. Firmware written for release 1.2 never acknowledges,
so after its first abort the block stays in the replay state. An
acknowledge without an open abort has no effect, so firmware may send one
before every replay. A ring reset leaves an open abort open.

Release 1.4 changes nothing for firmware. A replay source that offers beats
while the core leaves reset with hold-up high now sees ``rp_tready`` low
until the hold-up falls. Release 1.3 took up to two such beats and dropped
them with the abort (Hold-up across the core reset).

Metal-only fixes
----------------

Both levels carry banks of spare cells in their base layers (the plan, Spare
cells), so that a logic fix found after the base masks are released can be
made in metal alone. Such a fix is an ECO on the released routed database of
the level. The base's layout scripts and constraints stay as they are, and
the RTL that built the base is kept where it differs from the current RTL,
so make can still rebuild that database.

Release 1.3 made the first such fix, the abort acknowledge, on release
1.2's routed revisions A and B (seven spares of bank b19 and 20 rerouted
nets in each revision; Abort acknowledge in metal, The fix in metal).
Release 1.4 made the second on release 1.3's routed revisions: the core
reset no longer clears the hold-up synchronizer, done by moving one pin on
each of its two reset gates, with no spare and 6 rerouted nets in A and 5 in
B (Hold-up across the core reset, The change). The bases are kept as
follows:

- Release 1.2's version of every RTL file that a fix changed lies under
  ``base/release-1.2`` at its path under ``rtl/``, and ``make
  synth-top-base`` synthesizes the top from the RTL with those files in
  place. That netlist equals release 1.2's, and the layouts of the top are
  built from it (``build/plp_top``, ``build/plp_top_b``).
- ``make check-base`` compares the rebuilt final DEF, netlist and SPEF of
  the slice and both revisions with the sums in
  ``base/release-1.2/layouts.sha256``, taken from release 1.2's layouts, and
  release 1.3's fix runs only after it passed. ``make check-base-probe``
  shows it failing on a base with one cell moved.
- Release 1.3's fix is rebuilt on that base in ``build/plp_top_r13`` and
  ``build/plp_top_b_r13``, and ``make check-base-13`` compares them with
  ``base/release-1.3/layouts.sha256``, taken from release 1.3's layouts.
  Release 1.4's fix runs only after it passed. ``base/release-1.3`` also
  holds release 1.3's RTL file that release 1.4 changed, for the bench's
  RTL override.
- The revisions after both fixes are built in ``build/plp_top_eco`` and
  ``build/plp_top_b_eco``, and the hand-off and the own checks take them.
  Their sign-off configurations freeze base layers, pins and outline
  against release 1.3's layouts.

A fix goes through four steps:

1. The RTL change is committed with its reason, as every change after the
   RTL freeze must be. The changed RTL is synthesized as any RTL is (``build/synth/plp_top``), and
   that netlist becomes the reference of the fix's equivalence check (``[files] synth`` in its
   sign-off configuration), while the RTL checks read the changed RTL.
2. The netlist change is written by hand as an ECO file, from spares of the
   banks nearest to the logic concerned. Every register and control-unit
   cell has a spare of every kind within 40 um. Only spare inputs that the
   fix uses lose their tie-off.
3. The ECO stage (``flow/eco/metal.tcl``) makes the change on the release's
   ``final.odb`` and routes only the nets that the file touches. Two lines
   in ``flow/eco.mk``, ``NAME_LEFS`` set to the level's LEFs and a call of
   ``eco_level`` as release 1.3's fix has them, give the fix its own build folder
   with database, DEF, netlist, SPEF, GDS and the timing of every corner and
   mode next to the start layout's.
4. The fix gets its own sign-off configuration. It includes the level's
   locked limits and common body (for the slice also its feed points and hold
   budgets), names the fix's build folder as ``layout``, and has a
   ``[frozen]`` table with the release's ``final.def`` as start, keep
   ``["base_layers", "pins", "outline"]`` and a reason. The start is the DEF
   because sign-off cannot read the router's database. A fix at the top also
   needs a passed slice run on the same slice GDS, and the fix's first run
   must be recorded once (``--record``) before its record check can pass.

ECO file
~~~~~~~~

An ECO file holds one command a line, runs from top to bottom and takes
``#`` comments. Names are written as the netlist gives them.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``new net NET``
     - creates an empty net
   * - ``disconnect INST PIN``
     - takes the pin off its net (a spare's tie-off, or a load that moves)
   * - ``connect INST PIN NET``
     - puts a free pin on a net (a pin that is on a net must be
       disconnected first)
   * - ``add CELL INST X Y``
     - places a new cell at the row and site of (X, Y) um and removes the
       fill under it. The fix is then no longer metal-only.

The stage lifts ``dont_touch`` on the spares and nets that the file names
or reaches, and sets it again after the route on the spares in use and the
patch's nets. It reports, in ``reports/eco_changes.txt``, the cells added,
removed, moved and resized against the start (fill included), which must all
be 0 for a metal-only fix, the spares used, and every net whose wiring
differs in the DEF. The router also reroutes some neighbours of the touched
nets, so that list is longer than the file's nets. The timing summary
(``reports/eco_timing.txt``) gives the worst setup and hold of every session
before and after the fix, and the worst paths through each pin of the
touched nets.

The spare check (``make check-spares``) takes the change report with
``--used``: the spares in use must have every pin on a net, the others keep
every rule, and the reach is measured over the spares left. The spare list
of the hand-off marks each spare as used or spare.

The next fix
~~~~~~~~~~~~

The next fix of the top starts from release 1.3's fixed database
(``build/plp_top_eco/final.odb``) with an ECO file of its own, written
against release 1.3's netlist, in a new ``eco_level`` of ``flow/eco.mk``.
Its sign-off keeps its ``[frozen]`` start at release 1.2's ``final.def`` with
``base_layers``, since the base masks are still release 1.2's, and a
second configuration may compare it with release 1.3's layout for
``logic``. The RTL of release 1.3 stays as it is in ``rtl/``, and only the
files that the next fix changes get a copy under ``base/release-1.3``. Bank
b19 still holds an inverter, the buffer, both NOR2, the XOR2, the XNOR2 and
the reset flop, and 489 of the top's 496 spares are unused.

What is not delivered yet
-------------------------

Every level gives SIGNOFF PASS, and nothing is listed as pending. The
following were not checked, and are listed so that the chip can judge them:

- DRC ran on the sign-off command's sample of windows (about a fifth of
  each die), not on the whole die.
- The top's Liberty models and the top's timing through the manifest SRAMs
  are estimates (Hand-off views).
- The drop at the top draws each slice's current at the 377 pin shapes a
  rail of its abstract, in proportions of the analysis's own, and the top is
  fed over the whole length of its M7 straps.
- Three mutants of the RTL survive the testbench, two that no port shows and
  one that shows only in a race that the interface leaves open (the
  testbench notes, Mutants).

The sizes and pin positions on this page are those of the routed layouts.
