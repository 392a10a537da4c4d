Release 2.3
===========

Release 2.3 is commit ``f92d4d4``. It mends four defects of the top's RTL
that were shown at the ports with legal input after release 2.2, and lays
out both revisions of the top again. The slice is release 2.2's, equal by
its sums, and the outline, pins, limits and grades are unchanged.

What changed
------------

- Top RTL (design review rows 66 to 70):

  - A beat held on the replay stream from the edge at which the core enters
    reset, or from an edge of a replay abort, is taken and dropped. It was
    taken as a header, and its failing image swallowed the restarted
    replay's first image.
  - After either reset the core half of the ring crossing takes a request
    only once it has seen the request low, or 64 cycles after the reset.
    The node answers with status 1 every core-domain request during which it
    saw the core in reset, and raises no request between the fall of
    ``rst_n`` and its own view of the reset.
  - Each domain acts on the other's reset through a two-flop synchronizer
    after the reset synchronizer.
  - A parity that does not fit drops every open parity at once, and the
    manifest header can start at the same edge.

- Testbench: a case for each of rows 66, 67 and 69 that fails on release
  2.2's RTL, and the bench's model of the held beat, the reply status and the
  drops follows the mended RTL (tb/README.rst). Row 70's case: see Open.
- Layout: the east column keeps release 1.4's width of 47.52 um instead of
  being sized by the netlist's area. The top's clock trees wait for no later
  tree. Revision B gets a round of threshold swaps on its narrowed layout's
  extracted wires.

Row 68 cannot be shown in a simulation without delays. After the mend, the
only flops that sample a level that the other domain's reset changes at any
time are the first stages of the two new synchronizers and the node's
request register. The request register sets only when both views of the
core are alive, so a fall of ``rst_n`` near a ``ring_clk`` edge can leave
that one flop late or early, never two flops apart. Its readers are the
core's two-flop request synchronizer and the node's own state machine, which
reads it a ring cycle later. Either value is safe: a request that rose keeps
the node waiting until it sees the reset, and then it is dropped with status
1, and one that did not rise is raised once the core is seen alive. Sign-off's
crossings and structure checks pass on the final netlists.

Layout runs
-----------

Each run is a layout of both revisions from the RTL of its commit, judged by
sign-off's slack and frozen checks at 900 MHz and by ``make check-flat
CHECK_PERIOD=1111``.

.. list-table::
   :header-rows: 1

   * - commit
     - setup A / B (ps)
     - flat A / B (ps)
     - outcome
   * - ``801a86a``
     - +26.6 / +26.2
     - passes (not recorded) / not run
     - frozen fails: the east column was sized by the netlist's area, and
       the mended RTL took it one 0.432 um step wider (die 730.512 um, 52
       pins moved)
   * - ``8aa8b82``
     - +31.2 / +2.8
     - +31.4 / +2.6
     - passes; revision B's worst end is the lane CRC into the command
       register
   * - ``98af281``
     - +23.9 / +21.3
     - fails / not run
     - flat port-register skew 37.3 ps at SS (limit 25): the tree builder
       had delayed the gated trees of the replay header copy registers by up
       to 46 ps to spare hold cells (CTS-0957 in the tree step's log)
   * - ``e4de475``
     - +23.6 / +9.8
     - +11.6 / −1.9
     - the top's trees wait for no later tree (skew 19.6 ps); revision B
       misses flat setup on ``hw_tuser[5]`` into ``u_host.open_beats[100]``,
       where the cells moved out of the strip cost 13.5 ps
   * - ``46fedc8``
     - +23.6 / +25.5
     - +11.6 / +13.8
     - revision B's threshold swaps on extracted wires (one cell); passes

A first try at the swaps, on global-route estimates inside the narrowing
stage, read the layout up to 67 ps worse than its extraction and resized
906 cells. It was not kept and was not signed off.

The release run
---------------

One ``make signoff`` from a clean clone of commit ``f92d4d4``, beside the
working folder, took 5,560 s (1 h 33 min). It gave SIGNOFF PASS with
``--release`` at all six configurations (29 checks passed in each slice run
and 31 in each top run) and passed all 25 of its own steps::

  SIGNOFF PASS plp_top_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS plp_top_b_900: 31 passed; not applicable: antenna, rebuilt, faults
  25 passed, 0 failed

runs/release-2.3-signoff.txt holds excerpts of the six runs' output.
``make check-layout-sums LAYOUT_SUMS=runs/release-2.3.sha256`` passed on its
build, so the final DEF, netlist and SPEF of every level equal the working
build's. ``make handoff`` then took 38 s. The CI rehearsal (``.ci/run`` in a
clean clone of ``f92d4d4`` with an empty HOME, four jobs) passed 9 of 9
steps, beside the release run. A second rehearsal, on ``da822ee`` with the later
testbench cases, passed 9 of 9 in 628 s.

The record check compared the tops' whole power with release 2.2's figures,
since a run of the power check alone counts the slices out: 181.59 mW
against 185.13 mW (−1.9%, within its 2%). runs/signoff.csv now holds the
release run's figures for the tops' power.

The mutation check left two control mutants of the top alive at every top
configuration, 18 of 20 against the 14 asked: 97 (``plp_top_ring.sv:183``,
the match of NODE_DECODE inverted in the logic of ``u_ring.reply_data``) and
111 (``plp_top_replay.sv:216``, ``rst || abort`` stuck at 0 in the logic of
``u_replay.end_pending``). tb/README.rst (Mutants) gives what was done about
each after the run.

Release 2.2 against 2.3
-----------------------

"before" is release 2.2, from its release run's record (Release 2.2), and
"after" the release run of ``f92d4d4`` (scripts/release_compare.py on its
build). Power is sign-off's, at TT on the testbench's workload; the top's
non-macro figure is its own cells.

=============================  ================  ================
figure                         2.2               2.3
=============================  ================  ================
top non-macro power, 900 MHz   7.271 mW          7.329 mW
top non-macro power, 800 MHz   6.493 mW          6.544 mW
top idle power, 900 MHz        4.099 mW          4.156 mW
top setup A / B, 900 MHz       +16.7 / +14.8 ps  +23.6 / +25.5 ps
top hold A / B                 +5.0 / +5.0 ps    +5.4 / +5.5 ps
flat setup A / B, 900 MHz      +9.9 / +8.0 ps    +11.6 / +13.8 ps
flat hold                      +3.4 ps           +3.4 ps
flat port skew SS / FF (A)     16.2 / 13.9 ps    19.6 / 12.6 ps
top cells at synthesis         13,015            13,160
top cells, final               21,972            21,836
top delay cells                1,260             1,361
top SLVT share                 9.4%              5.6%
top wire                       874,326 um        855,285 um
top static drop 800 / 900 MHz  0.51 / 0.57%      0.50 / 0.56%
top lines / branches covered   99.3 / 98.7%      99.8 / 99.4%
top control mutants caught     19 of 20          18 of 20
=============================  ================  ================

The slice's figures are unchanged (its layout is release 2.2's). The top's
own power rose 0.8%, with 145 more cells at synthesis and 101 more delay
cells; the change was not broken down further. The top's setup at 900 MHz
is thicker and its hold a little thicker.

Open
----

- The top's power target of release 2.2 (15% under release 2.1 at 900 MHz)
  stays missed: 2.7% (signoff/pending).
- Mutants 97 and 111 survived the release run (above). After it, commit
  ``c0dabfe`` added a RING_STATUS case that catches 97 in the testbench
  (a copy of the RTL with the mutant's change fails ``core_reset`` at both
  periods), and tb/README.rst argues 111 equivalent at the ports.
  The mutation check of ``plp_top`` run again with that testbench
  (``signoff run signoff/plp_top.toml --only mutants``, 206 s) caught 19 of
  the 20 control mutants; only 111 survives.
- END_REPLAY cut short by a hold-up at hold-up edge 2 or 3 still sets
  REPLAY_FAILED bits (design review row 71), found while the mutants were
  worked; not fixed, stated in the interface.
- Row 70's testbench case (``ring_reset``, ``clk`` stopped across a ring and
  a core reset) was added after the release commit, on the same RTL. It
  fails on ``801a86a``'s RTL, where no ring request is answered again. Its
  first draft also required RING_ID to be answered in the stop after the
  reset, which neither release 2.2's nor this RTL does, because the node
  reloads the core's cost copies first; the interface now states the wait and
  the case checks it.
- The rule for a held replay beat drops a beat raised just after ``rst_n``
  rises when the reset is shorter than three ``clk`` cycles, so firmware
  starts a replay source only once RING_STATUS shows the core out of reset.
- Flat timing reads the host stream's input paths about 12 ps worse than the
  top alone; the cause was not traced. Revision B's threshold swaps cover it
  at the margin of 25 ps that its round uses.
- Row 68 has no simulation that shows it; its argument is above.
