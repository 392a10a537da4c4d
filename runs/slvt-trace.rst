SLVT cells in release 1.1
=========================

The final layouts of release 1.1 (commit ``9d20944``) hold more SLVT cells
than those of release 1.0 (commit ``e9c938e``), 10.0% of the slice's cells
against 7.3% and 5.2% of the top's against 3.4%, while cell area fell. Both
stay far under the 32% limit, but leakage rose with them. The counts below
were taken from the database of every stage of both builds. Only standard
cells count, without taps, fill and macros, and a cell's flavour is the
suffix of its master (``_L``, ``_R``, ``_SL``). Timing was read as the
stages read it: the kit at SS and FF with the release's own sequential
Liberty, the synthesized constraints read again on the loaded parasitics,
propagated clocks and, for release 1.1, joint inputs timed one by one.

Counts by stage
---------------

.. list-table:: plp_slice
   :header-rows: 1

   * - stage
     - 1.0 LVT
     - 1.0 RVT
     - 1.0 SLVT
     - 1.0 share
     - 1.1 LVT
     - 1.1 RVT
     - 1.1 SLVT
     - 1.1 share
   * - 1_floorplan, 2_scan
     - 9,651
     - 0
     - 370
     - 3.69%
     - 9,651
     - 0
     - 370
     - 3.69%
   * - 3_global
     - 5,566
     - 5,544
     - 412
     - 3.58%
     - 5,786
     - 5,450
     - 299
     - 2.59%
   * - 4_stitch, 5_detail
     - 5,549
     - 5,544
     - 412
     - 3.58%
     - 5,769
     - 5,450
     - 299
     - 2.60%
   * - 6_placed
     - 5,859
     - 6,330
     - 350
     - 2.79%
     - 5,643
     - 6,460
     - 420
     - 3.35%
   * - 7_clock
     - 5,676
     - 7,782
     - 1,100
     - 7.56%
     - 5,497
     - 7,144
     - 1,294
     - 9.29%
   * - 8_groute, 9_route
     - 5,576
     - 9,075
     - 1,169
     - 7.39%
     - 5,412
     - 7,380
     - 1,423
     - 10.01%
   * - 10_eco, final
     - 5,573
     - 9,344
     - 1,168
     - 7.26%
     - 5,412
     - 7,427
     - 1,423
     - 9.98%

.. list-table:: plp_top (revision B's ECO and final keep revision A's counts in both releases)
   :header-rows: 1

   * - stage
     - 1.0 LVT
     - 1.0 RVT
     - 1.0 SLVT
     - 1.0 share
     - 1.1 LVT
     - 1.1 RVT
     - 1.1 SLVT
     - 1.1 share
   * - 1_floorplan, 2_scan
     - 12,988
     - 0
     - 67
     - 0.51%
     - 12,988
     - 0
     - 67
     - 0.51%
   * - 3_global
     - 4,246
     - 16,299
     - 794
     - 3.72%
     - 3,775
     - 17,047
     - 468
     - 2.20%
   * - 4_stitch, 5_detail
     - 4,238
     - 16,299
     - 794
     - 3.72%
     - 3,767
     - 17,047
     - 468
     - 2.20%
   * - 6_placed
     - 7,030
     - 11,261
     - 782
     - 4.10%
     - 7,104
     - 11,213
     - 784
     - 4.10%
   * - 7_clock
     - 7,330
     - 12,134
     - 907
     - 4.45%
     - 7,305
     - 13,664
     - 803
     - 3.69%
   * - 8_groute, 9_route
     - 7,330
     - 14,391
     - 907
     - 4.01%
     - 7,164
     - 13,529
     - 1,153
     - 5.28%
   * - 10_eco, final
     - 7,466
     - 18,329
     - 906
     - 3.39%
     - 7,276
     - 13,627
     - 1,154
     - 5.23%

Cause
-----

Part of the rise in share comes from the smaller count of cells. Hold
repair now pads no end that meets its margin, so the final slice has 14,262
cells against 16,085 and the top 22,057 against 26,701. With release 1.0's
SLVT counts the shares would read 8.2% and 4.1%. The rest is 255 more SLVT
cells in the slice and 248 more in the top, from two stages.

* **Clock tree, slice only.** The tree is built of SLVT buffers by the
  flow's choice. At 7_clock release 1.1's tree has 1,056 buffers with 606
  leaves, against 905 with 490 in release 1.0 (largest slew at a register
  36.9 against 44.4 ps, insertion 271 to 284 against 266 to 283 ps). The
  final slice holds 1,082 SLVT clock cells (buffers and clock gates) against
  935. About 110 of the new buffers lie behind the clock gates. The netlist
  and the clock script are unchanged, and in scratch rebuilds of the tree
  the count followed the placement (1,157 buffers on release 1.1's
  6_placed, 1,273 on release 1.0's) and did not move with the clock-gate
  Liberty copies. The placements differ from 3_global on, where the
  timing-driven global placement already ran with release 1.1's timer
  settings. The stages' own counts were not reproduced, so this part is
  taken as the tree builder's response to a different placement rather
  than to a change of its own settings.
* **Setup repair at global route, both levels.** The repair at 8_groute
  sizes every cell together for slack and area, also on paths that meet
  timing, and a swap to SLVT costs no area. In the top, release 1.0's
  repair took that sizing back, while release 1.1's kept it and swapped
  377 cells to SLVT. In the slice it swapped 229 cells to SLVT against 143
  in release 1.0.

The swaps at 8_groute in release 1.1, with the slack through each swapped
cell as the stage timed it before its repair (7_clock's database on global
routes, at SS) and on the final layout:

.. list-table::
   :header-rows: 1

   * - level
     - swapped to SLVT
     - was LVT / RVT
     - cells
     - endpoints
     - slack at the stage, min / median
     - slack at final, min
   * - plp_slice
     - 229
     - 103 / 126
     - 149 synthesized gates (AO332, AO221, XOR2, FA), 66 repair buffers,
       8 port buffers, 6 rebuilt gates
     - ``u_crc.crc_lane`` 152, ``u_rmw`` write data 61, ``insert_word`` 10,
       others 6
     - -121.5 / +72.6 ps
     - +73.1 ps
   * - plp_top
     - 377
     - 174 / 203
     - 357 synthesized gates (OA332, INV, FA, OA22, AND4), 17 repair
       buffers, 3 rebuilt gates
     - ``u_budget`` 314, ``u_manifest`` 57, ``u_regs`` 5, ``u_host`` 1
     - +47.8 / +85.6 ps
     - +51.1 ps

The top met setup at SS by 47.8 ps at every end when its repair started, so
none of its 377 swaps mended a failing path. In the slice the stage read
25 ends failing (worst -121.5 ps at ``u_crc.crc_lane[27]``, behind a net
of 464 ps slew after ``u_egress.insert_delayed[77]``). Only 10 of the 229
swapped cells lay on those paths and 17 more were under 20 ps. The median swapped
cell had 72.6 ps in hand.

Swapping back on the final layouts
----------------------------------

On scratch copies of the final databases, with the final SPEF at SS and FF,
every SLVT cell off the clock tree (clock buffers and clock gates are left
alone) was swapped to its LVT twin. The twins have the same footprint and
pins, so no wire moves. Cells on paths that then came under a margin of
20 ps at SS were given SLVT back, once, and the check was run again.

Slice, then top, then revision B::

   all 341 to LVT: setup at SS 39.5 ps (TNS 0.0, 0 failing), hold at FF 1.1 ps (TNS 0.0, 0 failing)

   all 1153 to LVT: setup at SS -32.8 ps (TNS -515.3, 22 failing), hold at FF 4.8 ps (TNS 0.0, 0 failing)
   round 1, 177 back to SLVT, 976 stay LVT: setup at SS 38.9 ps (TNS 0.0, 0 failing), hold at FF 4.8 ps (TNS 0.0, 0 failing)

   all 1153 to LVT: setup at SS -33.3 ps (TNS -526.6, 22 failing), hold at FF 4.8 ps (TNS 0.0, 0 failing)
   round 1, 177 back to SLVT, 976 stay LVT: setup at SS 26.1 ps (TNS 0.0, 0 failing), hold at FF 4.8 ps (TNS 0.0, 0 failing)

Every SLVT cell off the slice's clock tree can go back. In the top, the 177
cells that must stay SLVT all lie on ``u_budget`` paths (the pick and debit
loop), and 133 of them are swaps of 8_groute. The 377 swaps of 8_groute
alone can all go back as well (setup +28.5 ps, hold +4.8 ps). LVT only slows
the data paths, so hold did not move at either level.

.. list-table:: Final layouts of release 1.1, leakage at TT with the default activity
   :header-rows: 1

   * - level
     - SLVT cells
     - SLVT share
     - setup at SS
     - hold at FF
     - leakage
   * - plp_slice as built
     - 1,423
     - 9.98%
     - +58.1 ps
     - +1.1 ps
     - 827.84 uW
   * - plp_slice, 341 cells to LVT
     - 1,082
     - 7.59%
     - +39.5 ps
     - +1.1 ps
     - 824.36 uW
   * - plp_top as built
     - 1,154
     - 5.23%
     - +51.1 ps
     - +4.8 ps
     - 289.89 uW
   * - plp_top, 976 cells to LVT
     - 178
     - 0.81%
     - +38.9 ps
     - +4.8 ps
     - 279.01 uW

Leakage
-------

The SRAMs give most of each level's leakage (773.40 uW in the slice and
257.80 uW in the top, equal in both releases). The standard cells account
for all of the difference.

.. list-table:: Leakage at TT (uW), default activity
   :header-rows: 1

   * - group
     - slice 1.0
     - slice 1.1
     - top 1.0
     - top 1.1
   * - SLVT clock tree
     - 32.42 (935 cells)
     - 35.64 (1,082)
     - 0
     - 0
   * - SLVT logic and buffers
     - 2.48 (233)
     - 3.86 (341)
     - 12.40 (906)
     - 14.44 (1,154)
   * - LVT and RVT
     - 15.13
     - 14.94
     - 17.92
     - 17.65
   * - level total
     - 823.43
     - 827.84
     - 288.12
     - 289.89

The slice's leakage rose by 4.41 uW. The larger clock tree explains 3.22 uW
and the SLVT logic 1.38 uW, while the cells that hold repair no longer adds
saved 0.19 uW. The top's rose by 1.77 uW, of which the SLVT logic gives
2.04 uW. Swapping back as above saves 3.48 uW in the slice and 10.88 uW in
the top. The slice then lies 0.93 uW above release 1.0 (its clock tree) and
the top 9.11 uW below it. The slice figures of 0.825 and 0.830 mW in the release records come from
sign-off's power check and lie within 2.2 uW of these.

Decision
--------

The swaps are not taken back in release 1.2. Swapping back costs setup
slack that release 1.1 had (the slice from +58.1 to +39.5 ps, the top from
+51.1 to +38.9 ps, revision B to +26.1 ps), and release 1.2 must not lower
any release 1.1 figure beyond the spare cells' own share. The saving would
be 3.5 uW of the slice's 828 uW and 10.9 uW of the top's 290 uW at TT, both
levels far under the SLVT limit of 32%. The trial step set every SLVT cell
off the clock tree to its LVT twin on a scratch copy of the final database,
gave SLVT back to the cells on paths under 20 ps at SS, and timed the result
on the final SPEF at SS and FF; it is not part of the flow.

Failed and not checked
----------------------

* The repair's own power recovery (``repair_timing -recover_power 100``)
  was tried first on the same databases. It weighs area and slack, not
  leakage. In the slice it took its changes back, and with no size-down
  allowed it changed 31 cells in both directions (SLVT 1,423 to 1,408). In
  the top it changed nothing.
* The step was tried on the final databases only. It was not run inside
  the ECO stage, whose timing rests on the route's extraction before the
  ECO's own changes, and the flow was not rebuilt through routing and
  extraction with it.
* Sign-off was not run on the swapped layouts. The slice's timing models,
  the top's timing against them and the flat check were not renewed.
* Timing was read in the flow's mode (``scan_en`` free), not in sign-off's
  functional and shift modes.
* Why release 1.1's clock tree has 151 more buffers was not settled, since
  the scratch rebuilds did not give the stages' own counts.
