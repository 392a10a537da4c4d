Boxer-PLP integration notes
===========================

Boxer-PLP (``plp_top``) is a hard block of 730.080 x 133.65 um in revision A
and 726.354 x 133.65 um in revision B (Boxer-PLP plan, Floorplan, Die). The
block holds four copies of one hardened lane slice (``plp_slice``) and 26
SRAMs, and routes on M1 to M7. The three 512-bit streams and ``die_busy`` are
on the south edge, the power manager on the east edge, clocks, resets and the
ring on the west edge, and the scan chains on the north edge. Its behaviour
at the ports is given in the interface specification (Boxer-PLP interface).

Speed grades
------------

Release 2.0 is a 900 MHz speed grade of release 1.4 (commit ``d41641a``), and
release 2.1 (commit ``0651ef8``) signs off its layouts at both grades. Release
2.2 (commit ``119a6c2``) lays out the slice and both revisions again for lower
power. Release 2.3 (commit ``f92d4d4``) corrects the top's RTL at the ports
(Release 2.3 at the ports) and lays out both revisions of the top again on
release 2.2's slice. The same layouts are signed off at 800 MHz (1.25 ns) and
at 900 MHz (Boxer-PLP plan, The 900 MHz grade), so the hand-off holds one set
of views for both grades. Only the constraints of the functional mode come as
one file per grade.

The part drops in for release 1.4. Each revision keeps release 1.4's outline,
pin shapes, pin layers and pin order. Sign-off's frozen check holds this at
``plp_top``, ``plp_top_900`` and ``plp_top_b_900`` against release 1.4's final
DEFs, as ``scripts/pins_def.py`` cut them into ``base/release-1.4``. The
interface states its timing in cycles, which hold at both grades (Cycle
counts). At the ports, releases 2.0 to 2.2 behave as release 1.4 cycle by
cycle, and release 2.3 changes a few cases (Release 2.3 at the ports).

The release run of commit ``f92d4d4`` gave
the figures below (Release 2.3, runs). Setup is the worst at SS and hold the worst at FF. Power is
taken on the testbench's workload, and the top's figure is the whole block
with its four slices.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - grade
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
   * - slice
     - ``plp_slice``
     - 800 MHz
     - SIGNOFF PASS
     - +184.0
     - +2.8
     - 41.37
   * - slice
     - ``plp_slice_900``
     - 900 MHz
     - SIGNOFF PASS
     - +45.0
     - +2.8
     - 46.39
   * - revision A
     - ``plp_top``
     - 800 MHz
     - SIGNOFF PASS
     - +162.6
     - +5.4
     - 181.59
   * - revision A
     - ``plp_top_900``
     - 900 MHz
     - SIGNOFF PASS
     - +23.6
     - +5.4
     - 203.60
   * - revision B
     - ``plp_top_b``
     - 800 MHz
     - SIGNOFF PASS
     - +164.5
     - +5.5
     - 181.60
   * - revision B
     - ``plp_top_b_900``
     - 900 MHz
     - SIGNOFF PASS
     - +25.5
     - +5.5
     - 203.61

Every verdict is with the release bars. ``signoff/pending`` holds only the
top's power target, a row of the project's own that sign-off does not judge.

Release 2.3 at the ports
------------------------

Firmware sees two changes (Boxer-PLP interface, Replay stream, Register ring
and Resets):

- A beat held on the replay stream across a replay abort or a core reset
  (``rp_tvalid`` high from an edge of the abort, or from the edge at which
  the core enters reset, until the beat is taken) is taken and dropped. It is
  written nowhere, empties no slot and sets no REPLAY_FAILED bit. Firmware
  therefore restarts the replay source only after the acknowledge's reply, or
  once RING_STATUS shows the core out of a core reset, so that the restarted
  replay's first header is never the dropped beat.
- A core-domain ring request that is open while the ring node sees a core
  reset is answered with status 1 and has no effect after the reset. The
  exception is a MAN_COMMAND write that reached the manifest SRAMs before the
  reset, since they are not reset. Each domain now sees the other's reset
  through a two-flop synchronizer. The node sees a core reset from the third
  ``ring_clk`` edge after ``rst_n`` falls to the fourth after it rises, and
  RING_STATUS bit 0 follows that view, two ring cycles later than in release
  2.2. After either reset the core takes a ring request only once it has
  seen the node's request low, or 64 ``clk`` cycles after the reset ends. The
  reload of the core's cost copies after a reset takes one ring cycle more.

The chip sees one more change (Boxer-PLP interface, Order and scheduling,
Latency and die busy):

- A parity that does not fit the budget is dropped at one edge together with
  every valid parity after it, and the manifest header can start at that
  edge. With no fragment valid and every parity dropped, the first program
  beat therefore leaves 9 edges after hold-up, as in a full flush, where
  release 2.2 took 9 + n edges for n dropped parities.

Everything else at the ports behaves as in release 2.2.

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
   * - constraints of each mode and grade
     - ``LEVEL_func_800.sdc``, ``LEVEL_func_900.sdc``, ``LEVEL_shift.sdc``
     - not built
     - signed off
     - signed off
   * - pin order
     - ``pin_order.txt``
     - not built
     - signed off
     - signed off, checked against A
   * - spare cells (bank, instance, cell, kind, place, use)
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

- Signed off: the view comes from a layout that gave SIGNOFF PASS at
  800 MHz and at 900 MHz in the release run named under Speed grades.
- Checked: written by the own spare check of the routed layout
  (``scripts/check_spares.py``, as ``make check-spares`` runs it), which
  passed.
- Estimate: the top's timing models come from a signed-off layout, but they
  rest on two models. The stream data ports, ``scan_en`` and the slices'
  scan ports are timed through the slice's Liberty model. The minimum period
  covers the top's inner paths, those of the manifest SRAMs among them, whose
  Liberty is typical only and is derated by 10% either way.

Releases 2.0 to 2.3 carry no metal-only fix, so the views hold no ECO file or
change report.

Every timing model is written in a tool session of its own with one corner
loaded, so that no corner's delays reach another corner's model. It comes
from the routed database with its extracted parasitics and from constraints
without a driving cell on the ports, because the model writer would count the
clock port's driver into every arc. The models of both levels use the
constraints of the 900 MHz grade without a mode (``clk`` at 1.111 ns,
``scan_en`` free), and the same files serve both grades. The top's sign-off
at 800 MHz reads the same slice models. The model writer leaves out path
exceptions that name an end, which here are the bounds between ``clk`` and
``ring_clk`` and the bound from ``scan_en`` into the ``ring_clk`` registers.
Sign-off times SS, TT and FF, and the top's runs read all three slice
models, but nothing in the flow or in sign-off reads the top's own models.

The kit has one extraction rule set, so each level has one SPEF, which serves
every corner. It is extracted by the open layout tool's extractor with the
kit's via resistances on the cut layers, as sign-off extracts, and equals
sign-off's own extraction of the layout.

Each SDC file holds the constraints of one mode and grade as the timer read
them on the routed layout at SS, with the mode named as the sign-off
configurations name it. ``func_800`` holds ``scan_en`` low with ``clk`` at
1.25 ns, ``func_900`` the same with ``clk`` at 1.111 ns, and ``shift`` holds
``scan_en`` high and runs both clocks at 10 ns. The shift file is written at
the 900 MHz grade, whose one-cycle bounds on the asynchronous inputs and the
clock crossing (1.111 ns) are the tighter of the two. The port budgets count
from the register nearest the mean clock arrival, which each file names.

The slice's hold budgets are part of its views. The slice's constraints give
the 336 input pins that the top drives from registers (crossbar, commands,
insert bus, core reset) a minimum input delay of 1.5 to 93.5 ps, taken from
release 2.0's revisions at 900 MHz (``constraints/plp_slice.budgets.tcl``),
and the slice's hold repair counts on it. The slice's Liberty models carry
the resulting hold arcs at those pins, so a top timed with them checks that
its arrivals suffice and repairs where they do not. A new top that uses the
slice needs no more than that. A change to the lanes that brings data
earlier shows as hold misses at the slice pins in the top's own timing, not
inside the slice.

The pin order table gives each signal pin with its edge, layer and position
(the pin's centre in um, west to east or south to north) and its index along
the edge from 0 in the same direction. It holds 1,867 pins (1,632 south, 52
east, 144 north and 39 west) and is generated from the final DEF. Each
revision's table equals release 1.4's but for the comment lines that name
the DEFs it was read from. Revision B's table is written only if its south,
west and north rows equal revision A's and its east pins are in revision A's
order, and ``make handoff`` fails otherwise.

The views are built after a whole sign-off run::

   make signoff
   make handoff

``make signoff`` accepts SIGNOFF PASS alone, at both grades. ``make handoff`` rebuilds a
layout first if one of its inputs has changed, and the views then no longer
come from the layout that was signed off. Each folder's ``contents.txt``
therefore gives the commit that built the views, marked when the work tree
held changes, with the size and SHA-256 sum of every file.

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
- ``pm_holdup`` is asynchronous, and a pulse shorter than two core cycles may
  be missed, as may one around the release of a core reset (Boxer-PLP
  interface, Resets). A fall during a flush does not stop the flush, and a
  rise during replay aborts the replay (Boxer-PLP interface, States).
- With every die idle, the first program beat leaves at most 10 cycles after
  ``pm_holdup`` rises. With every die idle and no host beat pending, the
  flush of all twelve slots and the manifest ends in under 1,700 cycles.
  The testbench's workload run measures both (Cycle counts). Busy dies make
  the flush longer with no fixed bound.
- The hold-up guarantee must keep ``clk`` running and the supply within its
  range until ``pm_done`` rises. The block starts a parity image only when
  the seed covers it, but it always writes the fragments and the manifest, so
  the guarantee must cover at least their cost.
- ``clk`` may stop once ``pm_done`` is high. While ``clk`` is stopped, the
  ring answers reads of its own registers, and a cost write and core-domain
  requests wait until ``clk`` runs. After a reset that ends while ``clk`` is
  stopped, every request waits until ``clk`` runs (Boxer-PLP interface,
  Resets).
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
     - 1.25 ns (800 MHz) or 1.111 ns (900 MHz)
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
After ``rst_n`` rises the block is in
the replay state with ``hw_tready`` low until firmware sends END_REPLAY over
the ring. What each reset does to the ports, to a replay beat held across it
and to an open ring request is given in the interface (Boxer-PLP interface,
Resets). The port budgets are the
specification's, in ns at both grades: host write 560 ps, replay and die
busy 500 ps, program stream 440 ps, power manager 600 ps and ring 4 ns
against ``ring_clk``. ``pm_holdup`` takes the power manager's 600 ps as well,
outside shift mode. The scan ports, and the stream and power manager ports in
``shift``, take 40% of the period. The bounds between ``clk`` and
``ring_clk`` and on the asynchronous inputs are one core cycle of the grade.
Every port is timed with a BUFx4 driver and a 10 fF load.

Cycle counts
------------

The block's own cycle counts do not move with the grade, so times that the
interface gives in cycles shrink with the core period. The ring clock keeps
its 10 ns period, so a ring round trip takes more core cycles at 900 MHz.

.. list-table::
   :header-rows: 1

   * - event
     - bound
     - at 800 MHz
     - at 900 MHz
   * - hold-up to the first program beat, every die idle
     - at most 10 cycles
     - 9 cycles, 11.25 ns
     - 9 cycles, 10.0 ns
   * - full flush of twelve slots and the manifest, every die idle
     - under 1,700 cycles
     - 1,573 cycles, 1.966 us
     - 1,573 cycles, 1.748 us
   * - shortest ``pm_holdup`` pulse that the core must see
     -
     - 2 cycles, 2.5 ns
     - 2 cycles, 2.22 ns
   * - ring round trip, from a CONTROL write to its reply
     -
     - 95 cycles
     - 107 cycles

The hold-up and flush counts are the testbench's workload figures, the same
at both grades, and the flush carries a beat in every cycle (Testbench,
Figures). The round trip is the testbench's own measure at the start of its
race grid.

Supply
------

The block takes VDD and VSS on its M7 straps, which run the full height at a
20 um pitch, with one more pair over the manifest SRAMs. The chip's grid must
connect to every M7 strap. The block's static drop limit, 2% per rail (0.8%
in the slice and 1.2% at the top), is counted from the M7 straps, so drop
above M7 belongs to the chip. Sign-off's drop analysis holds each level to
its share at both grades, with the slice fed at its landings. The supply
current is the workload power of the figure table (Speed grades) at 0.7 V.

Revision B
----------

Revision B cedes a full-height strip of 3.726 um at the east edge to the power
manager (Boxer-PLP plan, Revision B). Its RTL and slice GDS are those of
revision A, and it is built from revision A's routed database (``make
top-b``). A round of threshold-voltage swaps on the narrowed layout's
extracted wires restores setup on the paths that the strip lengthened, so
revision B's netlist differs from revision A's in the threshold voltage of
the swapped cells alone (one cell in the working build), with the same
instance names. Its sign-off at 800 MHz compares it with revision A (logic,
pins and pin order, the ``pm_`` pins excepted), and at 900 MHz with release
1.4's revision B (pins, pin order and outline).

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
is ignored while it is open. Firmware therefore acknowledges every abort and
then sends every image again from the first, by the procedure that the
interface gives (Boxer-PLP interface, States, Abort acknowledge) with the
restart rule of its Replay stream section.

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

Releases 2.0 to 2.2 change nothing for firmware either. Release 2.3 drops a
replay beat held across an abort, which sets when firmware may restart the
replay source, and a request open across a core reset has no effect after
it (Release 2.3 at the ports). A ring round trip takes about the same time at
both grades, because the ring clock keeps its period, and more core cycles
at 900 MHz (Cycle counts).

Metal-only fixes
----------------

Both levels carry banks of spare cells in their base layers (Boxer-PLP plan,
Spare cells), so that a logic fix found after the base masks are released can
be made in metal alone. Such a fix is an ECO on the released routed database
of the level.

Releases 2.0 to 2.3 carry no such fix. Their layouts come from their own RTL,
so none of their spares is in use. The slice holds 432 spares in
27 banks and each revision 496 in 31 banks, and revision B holds every spare
of revision A in place. Release 1.3's and 1.4's fixes belong to the layouts
of those releases. Release 1.4 and earlier are built from their own commits
(release 1.4 from ``d41641a``), each with its own ``make signoff``.

A fix of the released top is made on its routed revisions,
``build/plp_top/final.odb`` and ``build/plp_top_b/final.odb``. Revision B's
netlist differs from revision A's only in threshold voltages, with the same
instance names (Revision B), so one ECO file that names instances serves
both. The fix goes through four steps:

1. The RTL change is committed with its reason, as every change after the
   RTL freeze must be. The base layouts must still be rebuilt from the
   released RTL, so the files that the fix changes are kept as they were
   under ``base/`` and synthesized in place of the changed ones, as release
   1.3's and 1.4's fixes did (their commits hold that machinery). The head
   carries no such copy at present, and a fix adds it back. The changed RTL
   is synthesized too, and that netlist becomes the reference of the fix's
   equivalence check (``[files] synth`` in its sign-off configuration).
2. The netlist change is written by hand as an ECO file, from spares of the
   banks nearest to the logic concerned. The spare check holds every
   register and control-unit cell within 40 um of a spare of every kind.
   Only spare inputs that the fix uses lose their tie-off.
3. The ECO stage (``flow/eco/metal.tcl``) makes the change on each start
   database and routes only the nets that the file touches. Each revision's
   fix is declared in ``flow/eco.mk`` by its LEFs and a call of
   ``eco_level``, and the LEFs are set first because the extraction rule
   reads them as it is called. With ``FIX_A`` and ``FIX_B`` standing for the
   fix's two build folders and ``ECO_FILE`` for its file::

      FIX_A_LEFS := $(plp_top_LEFS)
      FIX_B_LEFS := $(plp_top_LEFS)

      $(eval $(call eco_level,FIX_A,plp_top,$(TOP),ECO_FILE,$(SLICE)/views/plp_slice.lef,$(SLICE)/final.gds,plp_slice))
      $(eval $(call eco_level,FIX_B,plp_top,$(TOP_B),ECO_FILE,$(SLICE)/views/plp_slice.lef,$(SLICE)/final.gds,plp_slice))

   Each gets a build folder with database, DEF, netlist, SPEF, GDS and the
   timing of every corner and mode next to the start layout's. The module is
   ``plp_top`` in both, so revision B's GDS keeps that cell name. The
   hand-off then takes the fix's folders in place of ``build/plp_top`` and
   ``build/plp_top_b``.
4. Each revision's fix gets a sign-off configuration at each grade, since
   both grades ship on the same layout. Each includes the grade's locked
   limits and the top's common body, names the fix's build folder as
   ``layout``, sets the grade's modes and ``max_delay_ns`` as the release's
   configurations do, and has a ``[frozen]`` table with the release's
   ``final.def`` as start, keep ``["base_layers", "pins", "pin_order",
   "outline"]`` and a reason. The start is the DEF because sign-off cannot
   read the router's database. The release's pins and outline are release
   1.4's, so the same check keeps the part a drop-in. A 900 MHz
   configuration is named with the ``_900`` ending, as the others are. A fix
   at the top also needs the
   slice's run of the same grade on the same slice GDS, and the fix's first
   run must be recorded once (``--record``) before its record check can
   pass.

The spare check (``scripts/check_spares.py``) takes the fix's change report
with ``--used``. The spares in use must have every pin on a net, the others
keep every rule, and the reach is measured over the spares left. The spare
list of the hand-off marks each spare as used or spare.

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

What is not delivered yet
-------------------------

The top's power target is pending (Speed grades). The following were not
checked, and are listed so that the chip can judge them:

- DRC ran on the sign-off command's sample of windows (about a fifth of
  each die), not on the whole die.
- The top's Liberty models and the top's timing through the manifest SRAMs
  are estimates (Hand-off views).
- The drop at the top draws each slice's current at the 377 pin shapes a
  rail of its abstract, in proportions of the analysis's own, and the top is
  fed over the whole length of its M7 straps.
- Three mutants of the RTL survive the testbench at 800 MHz, two in the
  slice and one in the top. None of them shows at the ports (Testbench,
  Mutants).
- The own checks of throughput at FIFO depths 4 and 12 and the four-state
  reset run ran at 1.25 ns alone. Both are cycle-based, and the testbench
  measures throughput at depth 12 at 1.111 ns too.

The sizes and pin positions on this page are those of the routed layouts.
