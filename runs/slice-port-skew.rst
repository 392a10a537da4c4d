Slice port-register clock spread
================================

The slice's port registers are the registers that a slice input reaches, or
that reach a slice output, through logic alone. Clock, reset, scan enable
and the scan ports are left out, which gives 710 registers. The flat check
across the hierarchy must hold the registers on port paths within 25 ps of
their mean at the top. The top is rebalanced on its own, so the slice takes
half of that and must hold its own port registers within 12 ps of their
mean at SS and at FF. The figure is measured on the routed slice with its
extracted parasitics.

Check
-----

``scripts/slice_port_skew.tcl`` reads ``final.odb`` and ``final.spef`` of a
routed slice (``LAYOUT``) at one corner (``CORNER``), in a timing session of
the layout tool. Each corner needs a session of its own, because with both
loaded the fast view takes slow values. The script takes each register's
arrival midway between its early and late clock arrival. It prints the mean,
the range, the spread by group and the ten earliest and latest registers,
and it exits 1 when a register lies more than ``PORT_SKEW_LIMIT`` (12 ps by
default) from the mean. It has no make target yet, because that target
would name the tool and must stand in ``tools/``.

It was seen to fail once on a bad input. With a limit of 1 ps on the final
layout it printed the following and exited 1::

  port registers ss: 710 on clk, mean 267.7 ps, from -5.9 to +7.4 ps (range 13.3), farthest 7.4 ps, limit 1.0 ps
  PORT SKEW FAIL ss: 7.4 ps from the mean, over 1 ps

Cause
-----

Every run was built with ``make slice BUILD_DIR=build/h-clock``. On the
layout built from the committed scripts, the port registers spread over
40.6 ps at SS. The latest were the lane crossbar inputs in the north-west
corner (``u_ingress.xi_lane_q[*]``, up to +22.7 ps) and two leaves of the
north-east lane logic. The earliest were the column registers on the south
edge (``u_column.pg_word[*]``, ``u_column.xi_col[*]``, down to -17.9 ps).

Every port register sits nine buffers below the clock pin, so the spread
comes from the load on some of those buffers. The SRAM clock pins are hung
on the register tree after it is built, on the net that feeds the nearest
leaf buffer. Each pin is 25 fF, as much as about forty flop clock pins, and
the tree builder never saw it. The net above the north-west leaves carried
43 fF, where its sibling carried 10 fF::

  Net clknet_7_3__f_clk   Total capacitance: 42.2-43.5   (six leaf buffers and u_rmw.g_sram[0] clk, 25.0)
  Net clknet_7_4__f_clk   Total capacitance: 9.5-10.5    (five leaf buffers)

Three SRAMs hung on such nets and three on nets higher up, and every leaf
below them came late. To confirm this, the SRAM clock pins were taken off the
clock-stage database, where parasitics are estimated. The spread of the port
registers then fell from -21.4/+35.1 ps to -4.8/+10.3 ps.

Fix
---

The fix is in ``flow/plp_slice/clock.tcl``, with its cells in
``flow/plp_slice/setup.tcl``:

- **SRAM clock buffers.** Each SRAM clock pin now has a BUFx8 of its own.
  The buffer is fed from the net two buffers above the net that the pin was
  hung on, and it is placed beside the buffer that it bypasses. With the
  buffer fed from one level up, the SRAM clock came with the flops, and the
  SRAM to lane CRC path fell to 35.0 ps. From two levels up the SRAMs come
  about one buffer ahead of the flops, as the read path needs. The SRAM
  clock then arrives at 225 to 231 ps on the south pairs and at 67 to 100 ps
  on the others. The read paths from the SRAMs have 76.9 ps or more, and the
  write paths into them have 276.8 ps or more.
- **South-east column branch.** With the SRAM loads gone, the column and
  insert-word registers of the south-east corner came last (up to +13.7 ps).
  Their branch is driven by a BUFx4 that feeds two leaf drivers about
  20 um apart. That buffer is found by walking up from the leaf of
  ``insert_word[55]``, two levels above the leaf, and is sized up to BUFx8.

Results
-------

The spread was measured with ``scripts/slice_port_skew.tcl`` on
``build/h-clock/plp_slice/final.odb`` and ``final.spef``, with the logs in
``build/h-clock/skew/``. Setup and hold come from ``reports/final_summary.txt``
of the same run, with SS and FF loaded together.

.. list-table::
   :header-rows: 1

   * - layout
     - SS mean
     - SS spread
     - SS farthest
     - FF mean
     - FF spread
     - FF farthest
     - setup WNS
     - hold WNS
   * - committed scripts
     - 280.0 ps
     - -17.9 to +22.7 (40.6)
     - 22.7 ps
     - 175.1 ps
     - -11.7 to +14.5 (26.2)
     - 14.5 ps
     - +78.1 ps
     - +12.4 ps
   * - SRAM buffer fed one level up
     - 267.3 ps
     - -4.6 to +12.0 (16.5)
     - 12.0 ps
     - 168.6 ps
     - -6.0 to +8.5 (14.5)
     - 8.5 ps
     - +35.0 ps
     - +13.0 ps
   * - SRAM buffer fed two levels up
     - 269.8 ps
     - -5.9 to +13.7 (19.6)
     - 13.7 ps
     - 170.3 ps
     - -6.6 to +10.1 (16.7)
     - 10.1 ps
     - +38.1 ps
     - +12.6 ps
   * - and south-east branch sized up
     - 267.7 ps
     - -5.9 to +7.4 (13.3)
     - 7.4 ps
     - 169.1 ps
     - -3.6 to +6.7 (10.3)
     - 6.7 ps
     - +100.8 ps
     - +10.7 ps

On the final layout, the earliest registers at SS are insert-word registers
at -5.9 ps and the latest are ``insert_word[55]`` and ``insert_word[7]`` at
+7.4 and +7.1 ps. These lie far out on their leaves.

Setup WNS moves more between runs than the clock accounts for. In the run
at +35.0 ps, the lane CRC path behind ``u_rmw.g_sram[0]`` had been rebuilt
by the repair after the tree, and its logic took 106 ps more than in the
committed layout. Its clocks moved by only 7 ps in its favour. Note that a
run with the same scripts gives the same layout.

Sign-off
--------

``signoff run signoff/plp_slice.toml --only slack,electrical,clocks
-D layout=build/h-clock/plp_slice --out build/h-clock/so`` was run on the
final layout, and ``-D layout`` took the build folder::

  PASS  slack        36 of 36 items passed, 66 s
  PASS  electrical   13 of 13 items passed, 66 s
  PASS  clocks       10 of 10 items passed, 188 s
  figures: period_ns=1.25 setup_slack_ns=0.10336 hold_slack_ns=0.009825

Its own figures from the same run are a port skew of 8.8 ps, a clock skew
of 32.0 ps, a latency of 272.5 ps and a clock slew of 36.7 ps. The hold
slack of 9.8 ps is at FF in the functional mode.

Not checked
-----------

- The sign-off groups were not run on the layout built from the
  committed scripts, so the first row has no verdicts of its own.
- The flat check and the top were not run on the new slice. The flat check
  keeps the slice's scan ports, so each slice's chain ends count there as
  port registers. These are not in the slice's set of 710 registers. The
  replay FIFO entries behind their clock gates, which came last in the flat
  check, are likely such chain ends. This was not verified.
- The SRAM clock arrival follows from the tree's levels. Its fit to the
  SRAM's own clock-to-output time rests on the typical-only SRAM model, so
  the SRAM path slacks are estimates.
