Hold-cell account
=================

Where the delay cells of hold repair come from, by repairing stage and class
of end, for release 1.0 and for release 1.1. Every hold repair of the flow
writes a record (reports/hold_STAGE.tsv of each level: the ends under the
stage's margin with their slack before the repair and their startpoint, and
each delay cell that the repair put in or sized, with the pin at the end of
its chain). ``make hold-account`` tables them (scripts/hold_account.py), and
the tables below are its output, unedited.

A delay cell is an instance of one of the kit's HB*xp67 cells; that is how
the counts of the issue were taken (3,022 in the slice and 7,531 in the top
at release 1.0). The class of an end comes from its startpoint where that is
an input port (by interface), else from a macro pin at either end (the
manifest SRAMs' or the slices' pins at the top, the parity SRAMs' in the
slice), else the end is between registers; the slice's crossbar, command,
insert-bus and reset pins are named "slice pins" in the slice's table. A
cell whose chain ends at no end under the margin counts as "inside logic":
these are the cells of ends that met the margin and were padded, or cells
in the middle of a path. A cell that one stage sized into a delay cell and a
later stage sized again counts at each, so a level's "put in" can exceed
what its final layout keeps.

Release 1.0
-----------

The release 1.0 flow gave no records, so the flow of commit ``4bf6de1``
(content of ``e9c938e``) was run again with the recording hold repair alone
added (the repair call itself unchanged), in a build folder of its own from
the same synthesized netlists, on 8 threads: its final DEF of the slice and
of the top equalled release 1.0's byte for byte.

plp_slice (release 1.0): hold repair put in or sized 3079 delay cells (once for each stage that did), 3022 of which the final layout keeps; it holds 3022 delay cells

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - class
     - ends under margin
     - of them missing
     - ends given cells
     - cells in
     - cells kept
     - worst before (ps)
   * - 7_clock
     - 5
     - register to register
     - 617
     - 323
     - 617
     - 617
     - 617
     - -16.1
   * - 7_clock
     - 5
     - inside logic
     - 0
     - 0
     - 0
     - 342
     - 312
     - -
   * - 7_clock
     - 5
     - slice pins: crossbar
     - 256
     - 256
     - 256
     - 256
     - 256
     - -27.1
   * - 7_clock
     - 5
     - slice pins: commands
     - 37
     - 35
     - 35
     - 35
     - 35
     - -29.3
   * - 7_clock
     - 5
     - scan inputs
     - 8
     - 7
     - 8
     - 8
     - 6
     - -28.9
   * - 7_clock
     - 5
     - slice pins: insert bus
     - 11
     - 5
     - 7
     - 7
     - 6
     - -28.4
   * - 7_clock
     - 5
     - into SRAM pins
     - 1
     - 1
     - 1
     - 1
     - 1
     - -2.9
   * - 7_clock
     - 5
     - slice pins: core reset
     - 1
     - 1
     - 1
     - 1
     - 1
     - -25.2
   * - 7_clock
     - 5
     - port inputs: host words
     - 15
     - 1
     - 0
     - 0
     - 0
     - -0.1
   * - 8_groute
     - 5
     - inside logic
     - 0
     - 0
     - 0
     - 1407
     - 1407
     - -
   * - 8_groute
     - 5
     - register to register
     - 26
     - 0
     - 26
     - 57
     - 57
     - 0.4
   * - 8_groute
     - 5
     - slice pins: crossbar
     - 13
     - 0
     - 13
     - 35
     - 35
     - 2.5
   * - 8_groute
     - 5
     - slice pins: insert bus
     - 1
     - 0
     - 1
     - 1
     - 1
     - 1.3
   * - 10_eco
     - 5
     - inside logic
     - 0
     - 0
     - 0
     - 312
     - 312
     - -

plp_top (release 1.0): hold repair put in or sized 7531 delay cells (once for each stage that did), 7531 of which the final layout keeps; it holds 7531 delay cells

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - class
     - ends under margin
     - of them missing
     - ends given cells
     - cells in
     - cells kept
     - worst before (ps)
   * - 7_clock
     - 5
     - inside logic
     - 0
     - 0
     - 0
     - 295
     - 295
     - -
   * - 7_clock
     - 5
     - register to register
     - 125
     - 114
     - 120
     - 162
     - 162
     - -56.1
   * - 7_clock
     - 5
     - port inputs: die busy
     - 64
     - 64
     - 64
     - 64
     - 64
     - -36.7
   * - 7_clock
     - 5
     - port inputs: power manager
     - 22
     - 21
     - 22
     - 23
     - 23
     - -41.0
   * - 7_clock
     - 5
     - scan inputs
     - 12
     - 11
     - 12
     - 17
     - 17
     - -63.5
   * - 7_clock
     - 5
     - port inputs: host write stream
     - 14
     - 13
     - 13
     - 13
     - 13
     - -39.2
   * - 7_clock
     - 5
     - into SRAM pins
     - 6
     - 0
     - 6
     - 6
     - 6
     - 2.0
   * - 7_clock
     - 5
     - port inputs: replay stream
     - 2
     - 2
     - 2
     - 2
     - 2
     - -39.2
   * - 7_clock
     - 5
     - from SRAM pins
     - 64
     - 64
     - 1
     - 1
     - 1
     - -14.1
   * - 7_clock
     - 5
     - port inputs: register ring
     - 1
     - 0
     - 1
     - 1
     - 1
     - 4.5
   * - 7_clock
     - 5
     - output ports
     - 1
     - 0
     - 0
     - 0
     - 0
     - -0.0
   * - 8_groute
     - 5
     - inside logic
     - 0
     - 0
     - 0
     - 2540
     - 2540
     - -
   * - 8_groute
     - 5
     - from SRAM pins
     - 60
     - 57
     - 60
     - 145
     - 145
     - -3.1
   * - 8_groute
     - 5
     - port inputs: replay stream
     - 14
     - 0
     - 14
     - 42
     - 42
     - 2.5
   * - 8_groute
     - 5
     - port inputs: host write stream
     - 12
     - 0
     - 12
     - 36
     - 36
     - 2.5
   * - 8_groute
     - 5
     - port inputs: die busy
     - 15
     - 0
     - 15
     - 15
     - 15
     - 3.1
   * - 8_groute
     - 5
     - port inputs: register ring
     - 2
     - 0
     - 2
     - 2
     - 2
     - 3.1
   * - 8_groute
     - 5
     - scan inputs
     - 2
     - 0
     - 2
     - 2
     - 2
     - 0.0
   * - 10_eco
     - 20
     - inside logic
     - 0
     - 0
     - 0
     - 2315
     - 2315
     - -
   * - 10_eco
     - 20
     - register to register
     - 1694
     - 0
     - 1676
     - 1688
     - 1688
     - 8.6
   * - 10_eco
     - 20
     - port inputs: die busy
     - 64
     - 1
     - 64
     - 85
     - 85
     - -0.0
   * - 10_eco
     - 20
     - port inputs: power manager
     - 24
     - 3
     - 24
     - 45
     - 45
     - -0.7
   * - 10_eco
     - 20
     - port inputs: register ring
     - 14
     - 0
     - 14
     - 14
     - 14
     - 11.3
   * - 10_eco
     - 20
     - port inputs: host write stream
     - 29
     - 0
     - 8
     - 8
     - 8
     - 3.6
   * - 10_eco
     - 20
     - scan inputs
     - 6
     - 0
     - 6
     - 7
     - 7
     - 2.0
   * - 10_eco
     - 20
     - port inputs: replay stream
     - 2
     - 0
     - 2
     - 3
     - 3
     - 3.5

whole design: 4 x 3022 + 7531 = 19619 delay cells

In words: at release 1.0 the slice's 7_clock stage repaired the ends that
missed (crossbar pins with a minimum input delay of 0 among them: 256 ends
at -27 ps), and its global-route and ECO stages then padded 1,407 and 312
cells onto ends that met the 5 ps margin. The top's ECO, at a 20 ps margin,
put 4,123 cells onto ends that met it and 1,688 onto 1,676 register-to-
register ends under it, all of which met hold.

Release 1.1
-----------

The layouts of release 1.1 (runs/release-1.1.rst), whose repair is timed as
sign-off times (runs/hold-correlation.rst), pads no end that meets its
margin, and whose slice has hold budgets on the pins that the top drives
from registers (runs/slice-budgets.rst).

plp_slice: hold repair put in or sized 675 delay cells (once for each stage that did), 673 of which the final layout keeps; it holds 673 delay cells

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - class
     - ends under margin
     - of them missing
     - ends given cells
     - cells in
     - cells kept
     - worst before (ps)
   * - 7_clock
     - 0
     - register to register
     - 397
     - 397
     - 397
     - 397
     - 397
     - -10.8
   * - 7_clock
     - 0
     - inside logic
     - 0
     - 0
     - 0
     - 39
     - 39
     - -
   * - 7_clock
     - 0
     - slice pins: crossbar
     - 22
     - 22
     - 22
     - 22
     - 22
     - -12.5
   * - 7_clock
     - 0
     - scan inputs
     - 7
     - 7
     - 7
     - 7
     - 6
     - -25.6
   * - 7_clock
     - 0
     - slice pins: core reset
     - 1
     - 1
     - 1
     - 1
     - 1
     - -4.3
   * - 8_groute
     - 0
     - register to register
     - 143
     - 143
     - 143
     - 143
     - 143
     - -20.0
   * - 8_groute
     - 0
     - inside logic
     - 0
     - 0
     - 0
     - 16
     - 16
     - -
   * - 8_groute
     - 0
     - slice pins: crossbar
     - 3
     - 3
     - 2
     - 2
     - 2
     - -1.5
   * - 8_groute
     - 0
     - scan inputs
     - 1
     - 1
     - 1
     - 1
     - 1
     - -14.2
   * - 10_eco
     - 1
     - register to register
     - 45
     - 24
     - 45
     - 45
     - 45
     - -2.9
   * - 10_eco
     - 1
     - inside logic
     - 0
     - 0
     - 0
     - 2
     - 2
     - -

plp_top: hold repair put in or sized 2131 delay cells (once for each stage that did), 2131 of which the final layout keeps; it holds 2131 delay cells

.. list-table::
   :header-rows: 1

   * - stage
     - margin (ps)
     - class
     - ends under margin
     - of them missing
     - ends given cells
     - cells in
     - cells kept
     - worst before (ps)
   * - 7_clock
     - 0
     - port inputs: host write stream
     - 527
     - 527
     - 525
     - 731
     - 731
     - -67.1
   * - 7_clock
     - 0
     - port inputs: replay stream
     - 479
     - 479
     - 474
     - 706
     - 706
     - -67.0
   * - 7_clock
     - 0
     - scan inputs
     - 71
     - 71
     - 71
     - 143
     - 143
     - -71.7
   * - 7_clock
     - 0
     - port inputs: die busy
     - 64
     - 64
     - 63
     - 126
     - 126
     - -68.5
   * - 7_clock
     - 0
     - register to register
     - 67
     - 67
     - 67
     - 73
     - 73
     - -59.2
   * - 7_clock
     - 0
     - into SRAM pins
     - 61
     - 61
     - 61
     - 61
     - 61
     - -15.9
   * - 7_clock
     - 0
     - port inputs: power manager
     - 24
     - 24
     - 23
     - 46
     - 46
     - -58.2
   * - 7_clock
     - 0
     - inside logic
     - 0
     - 0
     - 0
     - 21
     - 21
     - -
   * - 7_clock
     - 0
     - from SRAM pins
     - 1
     - 1
     - 1
     - 1
     - 1
     - -0.8
   * - 8_groute
     - 0
     - inside logic
     - 0
     - 0
     - 0
     - 51
     - 51
     - -
   * - 8_groute
     - 0
     - from SRAM pins
     - 63
     - 63
     - 18
     - 18
     - 18
     - -15.7
   * - 8_groute
     - 0
     - register to register
     - 3
     - 3
     - 3
     - 3
     - 3
     - -4.2
   * - 8_groute
     - 0
     - port inputs: host write stream
     - 12
     - 12
     - 0
     - 0
     - 0
     - -12.8
   * - 10_eco
     - 5
     - from SRAM pins
     - 64
     - 64
     - 46
     - 47
     - 47
     - -69.9
   * - 10_eco
     - 5
     - port inputs: die busy
     - 32
     - 1
     - 32
     - 32
     - 32
     - -1.5
   * - 10_eco
     - 5
     - inside logic
     - 0
     - 0
     - 0
     - 19
     - 19
     - -
   * - 10_eco
     - 5
     - port inputs: power manager
     - 17
     - 2
     - 17
     - 17
     - 17
     - -0.7
   * - 10_eco
     - 5
     - port inputs: register ring
     - 11
     - 2
     - 11
     - 11
     - 11
     - -0.7
   * - 10_eco
     - 5
     - port inputs: host write stream
     - 9
     - 0
     - 9
     - 9
     - 9
     - 0.5
   * - 10_eco
     - 5
     - register to register
     - 9
     - 1
     - 9
     - 9
     - 9
     - -0.1
   * - 10_eco
     - 5
     - scan inputs
     - 5
     - 2
     - 5
     - 6
     - 6
     - -4.2
   * - 10_eco
     - 5
     - port inputs: replay stream
     - 1
     - 0
     - 1
     - 1
     - 1
     - 4.2

whole design: 4 x 673 + 2131 = 4823 delay cells

What is left: in the slice, hold between registers (mostly the scan chains'
shift paths between neighbouring flops) and the scan inputs; in the top, the
host-write, replay, die-busy, power-manager and scan input ports, whose
minimum input delay is 0 at the top's mean clock arrival as the locked port
budgets require. At FF the late clock of the registers behind them lies
about 50 ps after the early clock of the reference register (at release
1.0, 477 against 425 ps for pm_budget[17]), since the 5% derates act in
opposite directions on the 450 ps of clock path to each and no
reconvergence credit applies across a reference pin. Those ends take
1,828 of the top's 2,131 cells.
