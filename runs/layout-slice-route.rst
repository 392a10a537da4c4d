Slice from placement to GDS
===========================

The slice now goes on from its placement through the clock tree, global
route, detailed route, a repair round on extracted parasitics, fill and the
final database, and then to its GDS, netlist, SPEF, abstract and one timing
model per corner. Six runs were needed. Each is summed up below with its
cause and fix, and the last one was checked with
``signoff run signoff/plp_slice.toml --only slack,electrical,clocks``.

- Base: commit ``1b549c4`` with the constraint and flow changes on top.
- Command: ``make slice`` (stages ``7_clock`` to ``final``, views and GDS).
- Timing in the flow: SS and FF loaded together from the clock tree on, 5%
  derates, 30 ps setup and 8 ps hold uncertainty, 5 ps hold margin.

Runs
----

1. **Clock tree and first route.** The SRAM to lane CRC path missed by
   72 ps on global routes. The SRAM clock pins hung on the leaf nets of the
   register tree came 56 ps after the capturing flops, and the SRAM's 240 ps
   read sits at the front of that path. Each SRAM clock pin now joins the
   net that feeds its nearest leaf buffer, one buffer ahead of the flops
   (−72.2 to −20.0 ps). The detailed route then stopped with 895
   violations left, all at the mouths of the middle corridor (end-of-line
   keep-outs, shorts and cut spacing on M2 to M5, most of them between
   x = 70 and 90 um, just below and above the SRAM band).

   The write data register and the egress mux serve all six SRAMs, so the
   placer pulled the shared datapath into the middle corridor, and every
   wire between the north and south bands crossed there. The SRAMs close
   M1 to M4, so these wires cannot cross the band elsewhere.

2. **Corridor density.** Global placement now holds each corridor and its
   mouths to 45% density (the limits are removed before legalization), and
   global routing keeps 20% of every layer back for pin access. Global
   routing then overflowed on 7 edges in the south band under the middle
   corridor, where the displaced cells had gathered.

3. **Lower density, hold at FF.** The placement density went from 0.60 to
   0.40, since the cells take a quarter of the free core. With FF loaded
   beside SS, hold repair stopped at its buffer limit after 7,170 buffers.
   Two causes were found in the paths. A clock gate (ICGx1,
   barred from resizing) drove the root of its gated tree over a long wire,
   with 154 ps of slew at FF, and its registers came 110 ps late. And scan
   neighbours on far branches of the tree lose 15 to 25 ps at FF to the
   derates.

4. **Clock gates free, delay cells for hold.** Clock gates may now be
   resized, and hold repair alone may use the HB delay cells. Hold repair
   then took 4,225 cells. The route closed, but extraction showed −213.2 ps:
   a weak inverter on a long wire in the CRC path, launched from a gated
   branch 50 ps late.

5. **Scan order by clock leaf.** After the tree, each chain keeps its flops
   but visits them leaf net by leaf net. Hold violators at FF before repair
   fell from 2,890 to 1,059, and hold repair from 4,225 cells to 1,855. The
   tree had grown to 402 to 419 ps of insertion, the timer spread the
   registers over 60 ps, and global routes missed by 102.7 ps. The route
   left 65 violations in the south band under the middle pair, and the
   extraction refused the layout for its shorts.

6. **South band density, SLVT tree, repair on extraction.** The 45% limit
   now also covers the south band under the middle pair. The tree is built
   of SLVT buffers, which cut its insertion to 266 to 283 ps. A detailed
   route that stops with violations goes on once more, and a repair round
   on the extracted parasitics of the route (stage ``10_eco``) follows it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - tree insertion (ps)
     - hold cells at the tree
     - global route WNS (ps)
     - route violations
     - extracted WNS / hold (ps)
   * - 1
     - 309 to 324
     - 3,327
     - −20.0
     - 895
     - not extracted
   * - 4
     - 347 to 368
     - 4,225
     - −30.5
     - 0
     - −213.2 / +5.2
   * - 5
     - 402 to 419
     - 1,855
     - −102.7
     - 65
     - refused
   * - 6
     - 266 to 283
     - 1,288
     - +31.0
     - 0
     - +99.8 / +12.7

Run 6 in detail: 12,256 cells from synthesis, 4,745 scan flops, 2,738
HB delay cells for hold, 58.4% utilization after the repair round, 295,607 um
of wire on M2 to M5, 0 router violations, no antenna violations
(check_antennas, and ASAP7 has no antenna rules).

Sign-off lines read (``build/signoff-try/slice-layout``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1.25 setup_slack_ns=0.097209 hold_slack_ns=0.012574

The worst hold is at FF (+12.6 ps), and setup at SS is +97.2 ps. Clock skew
reads 61 ps, port skew 13.5 ps, latency 271 ps at SS and clock slew 35.9 ps.
The SRAMs' paths are estimates, since their timing views are typical only.

Unchecked
---------

Only slack, electrical and clocks were run. DRC, LVS, the power grid, IR
drop and power were not. The fill has no decap cells. The GDS holds the
SRAMs as empty cells, because the kit draws them as abstracts alone. The
hold cells are many for the slice's size, and most of them sit on port
inputs, whose minimum delay is zero at the mean clock arrival.
