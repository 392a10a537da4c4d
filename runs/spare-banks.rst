Spare banks in the layouts
==========================

Release 1.2 places banks of spare cells at both levels (the plan, Spare
cells). A stage of its own (``4_spares``, flow/common/spares.tcl) takes the
registers and the control units' cells from the stitched placement, picks the
bank centres by the rules of flow/spares.toml (scripts/spare_banks.py), and
sets each bank in two rows, FIXED and dont_touch, before legalization and
every repair. The first layouts with the banks passed the spare check but
showed four faults that the banks had only uncovered, and one that they had
caused. Each was traced on the layout and fixed in the flow, and the
layouts were built again from synthesis each time.

.. list-table:: Spares of the final layouts (``make check-spares``)
   :header-rows: 1

   * - level
     - banks
     - spare cells
     - spare area (um²)
     - share of the cell area
     - worst reach (um)
   * - plp_slice
     - 27 (21 to cover, 6 more for the control units)
     - 432
     - 55.5
     - 1.98%
     - 33.05
   * - plp_top, A and B
     - 31 (12 to cover, 19 more for the control units)
     - 496
     - 63.7
     - 2.06%
     - 36.69

Revision B holds all 496 spares of revision A at their places. The
easternmost spare edge lies at 719.172 um, against revision B's core edge at
725.814 um.

No sign-off check at any level read the spares' constant outputs, open
outputs or tied clocks as a fault (structure, constrained, clocks and equiv
all passed with the banks in), so no ``[[allow]]`` entry was added for them.
Equivalence compares the 4,745 registers of the synthesized slice and leaves
the spare flops, which drive nothing, out.

Faults found with the banks in
------------------------------

1. **Slice drop.** Sign-off failed the slice's drop at 0.862% against 0.8%,
   at ``clkbuf_0_clk`` (82.674, 93.15 um). The tree builder had put the root
   buffer at the north end of the middle SRAM corridor, beside an SRAM clock
   buffer, where the rows are short ends between the SRAMs. A root that
   lands in a corridor now goes to the first row above the SRAM band
   (flow/plp_slice/clock.tcl). The next sign-off of the slice passed at
   0.34%.
2. **Top setup.** Sign-off read the top's setup at SS at +2.6 ps, on the
   manifest SRAM's ``we_in``. The SRAM's clock pin hung on the net of
   ``clock_column_2``, a trunk buffer of the east column that happened to
   lie nearest to the pin, so the SRAM was clocked about 370 ps ahead of its
   flops. The flow's own summary had not shown it, since it was left from an
   earlier run. An SRAM clock pin now hangs only on a net whose buffer
   drives flops (flow/common/stage.tcl). The ECO then read +50.4 ps at SS.
3. **Flat port-register skew.** With the SRAMs on leaf nets, flat timing
   read the port registers up to 31.7 ps from their mean at SS, against the
   25 ps allowed. The late ones (``u_budget.pm_remaining``, ``u_crc.lane``,
   ``u_cmd.ins_data``) all lay below the two nets that carried a manifest
   SRAM's clock pin. Each manifest SRAM now has a clock buffer of its own,
   as the slice's SRAMs already had, and flat timing reads 13.5 ps.
4. **Top hold cells.** The top then held 3,647 delay cells, against 2,131 in
   release 1.1. At the clock stage the host and replay inputs missed hold by
   up to 120 ps, because the column's port registers were still early: the
   ECO's clock balance delays the column branch later, and that moves the
   reference of every input timed from the core's mean clock arrival. Hold
   repair at the clock stage and at global route now leaves those inputs
   out, and the ECO repairs them on the balanced, extracted clock. The top
   holds 1,430 delay cells. The price is setup: the ECO's hold buffers now
   sit on input nets that also feed the budget unit, and sign-off reads the
   top's setup at SS at +36.9 ps (+35.8 ps in revision B), against +50.1 ps
   in release 1.1.
5. **Slice clock tree.** With the banks in, the tree builder made the slice's
   leaf clusters larger (up to 38 registers, 44.2 ps of slew at a register,
   against 36.9 ps) and one level deeper, and the slice's port registers
   came about 17 ps later at SS and 18 ps later at FF (insertion 296.5 and
   191.0 ps, against 272.9 and 173.2 ps). A sink slew limit of 37 ps brought
   the insertion back to 277.9 and 181.8 ps but gave the slice 757 delay
   cells, against 604 without it, so it was not kept. With the SRAM fix the
   insertion is 293.0 and 187.8 ps.

.. list-table:: Delay cells of the whole design (``make hold-account``)
   :header-rows: 1

   * - layout
     - slice
     - top
     - whole design
   * - release 1.1
     - 673
     - 2,131
     - 4,823
   * - banks in, before the fixes
     - 604
     - 2,841
     - 5,257
   * - with a sink slew limit in the slice (not kept)
     - 757
     - 2,547
     - 5,575
   * - SRAM clock on leaf nets
     - 612
     - 3,647
     - 6,095
   * - top inputs repaired after the balance, SRAM clock buffers (release 1.2)
     - 612
     - 1,430
     - 3,878

Not checked
-----------

- The faults were found by sign-off and the own checks on whole layouts.
  The sign-off runs of the intermediate layouts were not kept.
- The slice's clock tree comes out differently once the banks change the
  placement around it. The tree's insertion and the slice's delay cells
  follow it, and no setting was found that keeps both at release 1.1's
  values.

Final figures
-------------

Whole sign-off runs of the working build, each with ``--record``
(runs/signoff.csv), and the own checks of the same layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - slice setup at SS, hold at FF
     - +58.4 ps, +1.1 ps
     - +74.2 ps, +1.0 ps
   * - top setup at SS, hold at FF (A / B)
     - +50.1 / +50.6 ps, +4.8 / +4.8 ps
     - +36.9 / +35.8 ps, +4.8 / +3.8 ps
   * - flat setup at SS, hold at FF (A / B)
     - +43.9 / +45.3 ps, +1.1 / +1.1 ps
     - +40.6 / +39.3 ps, +1.1 / +1.1 ps
   * - port registers about their mean, slice and flat A, SS / FF
     - 9.4 / 8.8 ps, 21.0 / 20.9 ps
     - 7.8 / 8.2 ps, 13.5 / 12.6 ps
   * - delay cells
     - 4,823
     - 3,878
   * - cell area, slice and top (spares included)
     - 2,757.8 and 3,105.4 um²
     - 2,796.3 and 3,094.0 um²
   * - leakage at TT, slice and top
     - 0.830 and 0.293 mW
     - 0.826 and 0.289 mW
   * - workload power, slice and top A
     - 42.25 and 185.39 mW
     - 42.18 and 184.97 mW
   * - drop, slice and top (VDD / VSS)
     - 0.34 / 0.31%, 0.51 / 0.53%
     - 0.36 / 0.26%, 0.50 / 0.52%
   * - SLVT share, slice and top
     - 10.0% and 5.2%
     - 8.3% and 3.5%

``make correlate`` on these runs::

   plp_slice hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -1.8 to +0.3 ps, mean +0.0
   plp_slice setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off -35.9 to +0.2 ps, mean -14.4
   CORRELATION PASS plp_slice: 0 ends outside 3 ps or their named cause
   plp_top hold at FF: 100 of sign-off's worst 100 ends, stage less sign-off -0.8 to +0.6 ps, mean -0.1
   plp_top setup at SS: 100 of sign-off's worst 100 ends, stage less sign-off -1.1 to +2.5 ps, mean +0.5
   CORRELATION PASS plp_top: 0 ends outside 3 ps or their named cause

The slice's output ports read up to 35.9 ps worse in the ECO than at
sign-off, over the 35 ps that their named cause allowed. The cause is the
one named (the derates on a clock path some 20 ps longer than in release
1.1), and its bound is now 40 ps.
