Throughput at FIFO depths 4 and 12
==================================

``scripts/check_depths.sh`` builds the bench on copies of the RTL with
``FIFO_DEPTH`` set to 4 and to 12 and runs all twelve runs at each depth.
Every run checks the host cadence (one beat in two cycles with
``hw_tvalid`` held high) and the replay rate (one beat a cycle) itself, and
the script then compares the workload's figures between the depths.

- Base: commit ``022263e``.
- Command: ``scripts/check_depths.sh`` (1 min 26 s).

.. list-table::
   :header-rows: 1

   * - depth
     - runs passed
     - flush_cycles
     - holdup_cycles
     - flush_gap_cycles
   * - 4
     - 12 of 12
     - 1573
     - 9
     - 0
   * - 12
     - 12 of 12
     - 1573
     - 9
     - 0

The check was seen to fail on a depth outside the accepted range:
``DEPTHS="2 12" scripts/check_depths.sh`` fails eleven of the twelve runs at
depth 2 with "hw_tvalid held high for two cycles without an accepted beat",
and the figures then differ, so it prints DEPTHS FAIL and exits 1.

At both grades
--------------

From release 2.1 the script runs every bench run at each depth at 1.25 and
1.111 ns (``PERIODS``), and compares the figures between the depths at each
period. The bench checks its clock's period in every run (testbench notes,
The clocks at either grade).

- Base: the commit that adds the periods, "Own checks at both grades", on
  release 2.0's RTL.
- Command: ``scripts/check_depths.sh`` (5 min 28 s, four runs of the
  bench's build and list side by side with two sign-off runs).

.. list-table::
   :header-rows: 1

   * - depth
     - period
     - runs passed
     - flush_cycles
     - holdup_cycles
     - flush_gap_cycles
   * - 4
     - 1.25 ns
     - 12 of 12
     - 1573
     - 9
     - 0
   * - 4
     - 1.111 ns
     - 12 of 12
     - 1573
     - 9
     - 0
   * - 12
     - 1.25 ns
     - 12 of 12
     - 1573
     - 9
     - 0
   * - 12
     - 1.111 ns
     - 12 of 12
     - 1573
     - 9
     - 0
