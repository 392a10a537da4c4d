Abort acknowledge in metal
==========================

Release 1.2 took END_REPLAY whenever it reached the core in the replay state
outside the abort window, which lasts while the synchronized hold-up is high
and for six cycles after it falls. A ring write's delivery is not bounded
against ``pm_holdup``, so an END_REPLAY that firmware sent for a complete
replay could arrive after a short hold-up pulse had aborted it. The block then
entered the normal state with every slot empty. Release 1.3 defines the
behaviour, changes the top's RTL and makes the change in metal on release
1.2's routed revisions A and B.

The failing case
----------------

The testbench's ``replay_holdup`` run gained a case and a sweep (commit
``ea97ea1``, Testbench, Runs). Each phase replays fragment 0, sends END_REPLAY,
raises ``pm_holdup`` for four cycles and lets it fall k cycles after the
send. The ring's delivery delay (before the first flit) is 0, 20 or 50 ns.
Run on release 1.2's RTL::

   tb/run.sh replay_holdup +fail_limit=1000 +verilator+error+limit+1000
   BENCH FAIL cycle 7432 (9290.30 ns): race at delay 50 ns, fall at send + 12:
     STATE reads 0001 with SLOT_VALID 0000 after the abort, expected the replay state
   BENCH FAIL cycle 30368 (37960.30 ns): race at delay 0 ns, fall at send + 47: ...
   BENCH FAIL 200 failures

.. list-table:: Outcome by phase (N normal state after the abort, A abort
   and good restart, F flush of the replayed rows)
   :header-rows: 1

   * - delay
     - release 1.2
     - release 1.3
   * - 0 ns (k 1 to 64)
     - N 1 to 47, A 48 to 58, F 59 to 64
     - A 1 to 58, F 59 to 64
   * - 20 ns (k 1 to 80)
     - N 1 to 63, A 64 to 74, F 75 to 80
     - A 1 to 74, F 75 to 80
   * - 50 ns (k 1 to 104)
     - N 1 to 87, A 88 to 98, F 99 to 104
     - A 1 to 98, F 99 to 104

197 of 248 phases entered the normal state with every slot empty. The
protocol model found the same with release 1.2's rule: its new check
(normal state only with the latest replay whole) failed after 1,839 states,
on an END_REPLAY in flight across an abort (Protocol models, counterexample 9).

The change
----------

A hold-up opens an abort, which only a CONTROL write with bit 1 (ABORT_ACK)
taken while hold-up is low, or a core reset, closes. END_REPLAY is ignored
while the abort is open. Because the ring takes one request at a time in
order, the acknowledge reaches the core after any END_REPLAY sent before it
(interface, States, Abort acknowledge; review row 41 weighs it against a tag
in STATE, a clear by the first replay beat and a longer window). The RTL
change is one register and its next state in ``rtl/top/plp_top_regs.sv``
(commit ``e0514b1``). With it, every run of the testbench passes, the race
gives the release 1.3 column above, and ``make model`` passes (17,089,185
states, 98 s).

Mutants applied by hand to the changed RTL (Testbench, Mutants):

- top 110's mutant (``rst || abort`` stuck at 0 where ``end_pending`` is
  cleared) is caught by no run. An END_REPLAY reaches ``end_pending`` only
  with the abort closed, so none is taken within the window that the mutant
  widens; sign-off's mutants check also lists it as the one surviving
  control mutant and passes.
- The same kind of fault in the new logic, the stale END_REPLAY's discard
  held off, is caught by the race case: the gate removed, the set of the
  open abort removed and the acknowledge stuck at 1 each fail
  ``replay_holdup`` with "STATE reads 0001 with SLOT_VALID 0000 after the
  abort".

The fix in metal
----------------

The change was sized before it was written (the plan, Spare cells, Release 1.3's
fix): one flop and six gates, which every bank holds. Bank b19 (715.3,
87.8 um) lies beside the register unit's address decode, write data bit 1
and copies of reset and inverted hold-up. ``flow/plp_top/abort_ack.eco``
uses its scan flop, both NAND2, an inverter, the OAI21, the AOI21 and the
AO22 with one pair on the bank's low tie. The flop joins scan chain 69
between ``u_manifest.seq[10]`` and ``seq[13]`` on the same clock leaf, so
the chain grows from 398 to 399 flops.

The base is rebuilt first. ``make check-base`` compared the final DEF,
netlist and SPEF of the slice and both revisions, rebuilt from release 1.2's
netlists, with ``base/release-1.2/layouts.sha256``: 9 of 9 equal. The
probe moved one cell in a copy of the top's DEF and the check failed on it.

From ``reports/eco_changes.txt`` of each revision::

   cells_added 0
   cells_removed 0
   cells_moved 0
   cells_resized 0
   nets_rerouted 20
   route_violations 0
   metal_only yes

The 20 nets are the seven new ones, the ten of the base that gained or
lost a pin (among them the clock leaf ``clknet_leaf_75_clock_column_net_4``
and the scan enable net ``net14147``), the bank's two tie nets, and one
neighbour that the router moved. Sign-off's frozen check counted the same.

Sign-off's equivalence check passed on the fixed netlist against the top
resynthesized from the changed RTL (6 of 6 items) and failed against
release 1.2's synthesized top, where the fix's flop has no partner.

Timing of the fix's paths, from ``reports/eco_timing.txt`` of revision A (ps):

.. list-table::
   :header-rows: 1

   * - end
     - setup at SS, before
     - after
     - hold at FF, before
     - after
   * - ``u_regs.end_replay`` D
     - 392.5
     - 326.2
     - 116.8
     - 49.5
   * - the fix's flop, D
     - (tied)
     - 401.8
     - (tied)
     - 37.1
   * - the fix's flop, SI
     - (tied)
     - 1,130.2
     - (tied)
     - 15.2
   * - ``u_manifest.seq[13]`` SI
     - 1,130.2
     - 1,123.1
     - 15.4
     - 18.0

Revision B reads within 3 ps of these.

Sign-off
--------

Whole runs with ``--record`` in the working build on commit ``b0b0ea9``
(the layouts are unchanged by the later commits), 6 to 14 minutes each on
8 threads. Both metal-only configurations report 0 cells added, removed,
moved and resized and 20 nets rerouted. ``plp_top_b`` against revision A
reports 1,327 cells moved and 1,925 nets rerouted, the strip's, which its
table does not keep.

.. list-table::
   :header-rows: 1

   * - configuration
     - frozen against
     - keeps
     - verdict
   * - ``plp_slice``
     - (release 1.2's layout, unchanged)
     -
     - SIGNOFF PASS, 28 passed
   * - ``plp_top``
     - release 1.2's revision A
     - base_layers, pins, outline
     - SIGNOFF PASS, 30 passed
   * - ``plp_top_b``
     - release 1.3's revision A
     - logic, pins, pin_order (but ``pm_*``)
     - SIGNOFF PASS, 30 passed
   * - ``plp_top_b_metal``
     - release 1.2's revision B
     - base_layers, pins, outline
     - SIGNOFF PASS, 30 passed

Figures before and after (release 1.2's recorded runs and these):

.. list-table::
   :header-rows: 1

   * - figure
     - A, 1.2
     - A, 1.3
     - B, 1.2
     - B, 1.3
   * - setup at SS (ps)
     - +36.9
     - +36.3
     - +35.8
     - +36.6
   * - hold at FF (ps)
     - +4.8
     - +4.9
     - +3.8
     - +3.8
   * - flat setup at SS / hold at FF (ps), ``make check-flat``
     - +40.6 / +1.1
     - +40.6 / +1.1
     - +39.3 / +1.1
     - +40.7 / +1.1
   * - flat port skew at SS / FF (ps)
     - 13.5 / 12.6
     - 13.5 / 12.6
     - 13.8 / 12.4
     - 13.8 / 12.4
   * - drop VDD / VSS
     - 0.50% / 0.52%
     - 0.50% / 0.52%
     - 0.50% / 0.52%
     - 0.50% / 0.52%
   * - SLVT share
     - 3.5%
     - 3.5%
     - 3.5%
     - 3.5%
   * - workload power (mW)
     - 184.968
     - 184.969
     - 184.977
     - 184.979
   * - leakage (mW)
     - 0.289
     - 0.289
     - 0.289
     - 0.289

Revision A's setup fell by 0.6 ps on the same worst path, ``hw_tuser[2]``
into ``u_budget.uncommitted[27]``. A sign-off slack run on the base (a
scratch configuration in the build folder) showed why: the input budget
counts from the register nearest the mean clock arrival, which was
``u_budget.base[19]`` at 789.1 ps and is now ``u_replay.copy[251]`` at
789.7 ps, since the fix's flop joined the clock tree. The flat check, timed
from the same layouts without that reference, reads the same setup as
before. Revision B's setup rose by 0.8 ps.

``make correlate`` now holds the top's sign-off against the fix's own timing
sessions, which time the layout that sign-off judges: setup within 0.6 ps
and hold within 0.2 ps over the worst 100 ends. Against the base's ECO
stage, as release 1.2 ran it, one end (``u_host.open_op[18]``) read 3.1 ps
apart.

Own checks on the fixed layouts all passed: base and its probe, landings,
layout of A and B (chains of 184 to 399 flops), scan shift of A and B
(21,949 flops, the fix's flop on chain 69), slice skew, flat of A and B,
reset, depths, spares (7 in use, 489 left, worst reach of the unused
36.69 um) and its probe, and correlation.

Not checked
-----------

- The race is swept with one pulse width and one ring clock phase of the
  send. An acknowledge taken while hold-up is high and a hold-up that is
  high as the core leaves reset are not in the testbench.
- The four-state run of ``replay_holdup`` on the changed RTL used its own
  file list; ``make sim`` has no override for release 1.2's RTL.
- The ECO stage's two fallback routes did not run.
