The 900 MHz grade: release 1.4's RTL at 1.111 ns
================================================

Release 2.0 is a speed grade of release 1.4: the core clock at 1.111 ns at SS
with OCV, hold at FF, scan shift and the ring clock at 100 MHz, and every
port budget, uncertainty and limit as at 800 MHz. Before any change, release
1.4's RTL was laid out with the flow aimed at 1.111 ns, and the reports were
read for which classes of paths fail, where and why.

The run
-------

- Commit ``ad3b054``: the constraints take the core period from
  ``CORE_PERIOD`` (1111 here), the top is laid out from the current RTL's
  netlist (release 1.4's RTL, with no change), and every stage's timing report
  writes the worst path of each class (``reports/STAGE_classes.tsv``). A class
  is the pair of register groups or ports at a path's ends, over the 4,000
  worst ends.
- ``make BUILD_DIR=build/m900 place slice top`` at 4 threads: the slice in
  2 min 19 s, the top in about 2 min 20 s.
- Whole sign-off runs of ``plp_slice_900``, ``plp_top_900`` and
  ``plp_top_b_900`` on the same layouts (the working build, whose final DEFs
  equal build/m900's byte for byte).

Scan, the clock gates, OCV (5% derates, 10% on the SRAMs), the uncertainties
and the flow's own mode (``scan_en`` free) are in every stage. Placement is
timed with ideal clocks after its repair; the later stages with the built
tree.

Path classes
------------

Slack in ps at 1.111 ns, at placement, at global route before and after its
repair, and on the routed layout before the ECO's repair. Depth counts the
cells other than buffers and inverters, cells all cells after the start, and
fanout the largest net on the path (a slice pin counts as one load at the
top). A dash means the class was not among the 4,000 worst ends there.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 9 9 9

   * - class (start, end)
     - depth
     - cells
     - fanout
     - placed
     - groute, before
     - groute, after
     - routed
   * - slice: ``u_egress.select_insert`` to ``u_crc.crc_lane``
     - 9
     - 15
     - 51
     - +100.9
     - −164.3
     - −
     - −
   * - slice: ``u_egress.select_sram`` to ``u_crc.crc_lane`` (lane CRC after the XOR tree)
     - 9
     - 14
     - 62
     - +92.0
     - −
     - −16.4
     - +47.6
   * - slice: SRAM ``rd_out`` to ``u_crc.crc_lane``
     - 9
     - 11
     - 4
     - +60.9
     - −
     - +7.5
     - +73.2
   * - slice: ``exec`` to ``u_rmw.write_data`` (parity update)
     - 3
     - 13
     - 29
     - +226.4
     - +115.3
     - +62.6
     - +144.7
   * - slice: ``replay`` command register to ``u_column.xi_col``
     - 2
     - 8
     - 48
     - −
     - +52.2
     - +177.0
     - +274.3
   * - slice: ``u_column.xi_col`` to the ``xi_col`` pins
     - 0
     - 2
     - 2
     - +90.7
     - +44.1
     - +29.3
     - +33.2
   * - top: ``hw_tuser`` to ``u_budget.uncommitted``
     - 11
     - 13
     - 24
     - +12.1
     - +2.3
     - +43.5
     - +63.2
   * - top: ``hw_tuser`` to ``u_state.slot_valid``
     - 8
     - 13
     - 8
     - +123.7
     - +65.7
     - +34.6
     - +45.8
   * - top: ``u_budget.base`` to ``u_budget.option``
     - 21
     - 23
     - 15
     - −82.8
     - +52.9
     - +50.0
     - +77.7
   * - top: pick and debit, ``u_budget.uncommitted`` to ``u_sched.slot_status``
     - 21
     - 24
     - 9
     - +84.9
     - +243.1
     - +197.2
     - +218.5
   * - top: round robin, ``u_sched.last_die`` to ``u_sched.last_die``
     - 21
     - 23
     - 16
     - +92.2
     - +137.2
     - +137.2
     - +159.1
   * - top: ``u_cmd.debit_kind`` to ``u_budget.running``
     - 19
     - 21
     - 17
     - +171.3
     - +115.5
     - +99.3
     - +110.1
   * - top: CRC fold, ``u_cmd.stage_context`` to ``u_cmd.ins_data``
     - 12
     - 13
     - 46
     - +29.4
     - +55.2
     - +172.3
     - +170.3
   * - top: ring crossing, ``u_ring.cross_address`` to ``u_regs.cross_read_data``
     - 6
     - 13
     - 9
     - −178.6
     - +56.8
     - +79.1
     - +124.0

Causes read from the paths:

- Lane CRC. The egress select registers are clocked 65 ps after the CRC
  registers (343.5 against 278.9 ps at SS), and each drives the six-way SRAM
  read mux of all 128 bits (AO332 and AO221) ahead of the XOR tree of full
  adders. Global route's repair takes it from −164.3 to −16.4 ps, and the
  routed wires read 64 ps better than the route's estimate.
- SRAM clock-to-output. 239.8 ps on the typical-only model with its 10%
  derate, then the same read mux and XOR tree. It never fails.
- Host input into the budget. ``hw_tuser`` selects the valid bit of its
  fragment slot, which chooses between two of the budget's options into
  ``uncommitted`` (28 bits, fanout 24 after buffering). The host's 560 ps
  leave it 521 ps in the cycle; it meets from global route on.
- Budget options and the ring crossing fail only at placement, where the
  clocks are ideal and the crossing's one-cycle bound ignores latency.
- The pick and debit loop, the round robin and the replay command register
  (fanout 256, buffered to 48 a net) keep 85 ps or more at every stage.

No class needs a change of RTL at 1.111 ns. The flow met the grade at both
levels once routed, and sign-off agreed:

.. list-table::
   :header-rows: 1

   * - level, first layout
     - setup at SS (ps)
     - hold at FF (ps)
     - worst setup path
   * - ``plp_slice_900``
     - +47.7
     - +1.1
     - lane CRC
   * - ``plp_top_900`` (A)
     - +6.5
     - +3.3
     - ``scan_in[14]`` to ``u_slice0/scan_in[14]``
   * - ``plp_top_b_900`` (B)
     - +6.3
     - +2.2
     - same

Hold repair on the top's inputs
-------------------------------

The top's five worst setup ends at sign-off were all inputs behind delay
cells: ``scan_in[14]`` into slice 0 (+6.5 ps), ``hw_tvalid`` to
``u_budget.count_changed`` (+9.6), ``hw_tuser[2]`` to ``u_state.slot_valid``
(+16.7), ``hw_tuser[0]`` to ``u_host.open_op`` (+23.5) and ``scan_in[15]``
(+34.7). Two causes:

- The scan inputs are timed from the core's mean clock arrival, as the host
  and replay inputs are, but the flow's list of such inputs left them out. So
  the clock stage repaired them on the unbalanced tree (−83.7 ps then), with
  three HB4 cells each, and after the ECO's clock balance ``scan_in[14]`` had
  102.6 ps of hold at FF and 6.5 ps of setup.
- The ECO's hold repair may spend setup down to 0. On ``hw_tvalid`` it put
  an HB1 cell (35 ps at SS) on the stem that the budget unit's paths share,
  besides an HB4 at ``count_changed``.

Trial builds of the top (build/e1 and build/e2) from the same slice:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - ECO stage setup (ps)
     - worst end
     - delay cells (clock, route, ECO)
   * - working build
     - none
     - +6.5
     - ``scan_in[14]``
     - 336, 32, 1,038
   * - e1
     - scan inputs wait for the ECO
     - +6.8
     - ``hw_tvalid`` to ``count_changed``
     - 150, 34, 1,256
   * - e2
     - e1, and hold repair keeps 20 ps of setup
     - +20.8
     - ``hw_tuser[4]`` to ``u_budget.uncommitted``
     - 150, 34, 1,259

Both went into the flow (commit ``f5f5819``). The slice was unchanged by the
setup margin. The slice's hold budgets were then taken from the new
revisions (``make slice-budgets``: 336 pins, 1.5 to 93.5 ps), and the slice
and both revisions were laid out again with them. The budgets move a little
with each layout of the top: against the final revisions 57 of the 336 lie
above the least arrival, by up to 29.6 ps (``make slice-budget-report``), and
the top's repair covers those through the slice model's hold arcs, as in
release 1.4. The final figures are in the release record.

What was not checked
--------------------

- The path table covers setup alone. Hold at every stage is in the stage
  summaries and the hold records.
- The slice's classes at the top were read from the slice's own layout, not
  through flat timing; ``make check-flat`` does that on the final layouts.
