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
