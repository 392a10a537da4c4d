Idle power
==========

Idle power is the block's draw with both clocks running, both resets
released and no traffic. It is measured on release 2.1's layouts, the
release run's build of commit 0651ef8, read unchanged, at both grades.
``make idle-power IDLE_FROM=<build folder> IDLE_PERIODS="1.25 1.111"``
writes one table per level and period (``power/idle/<level>_<period>.tsv``
under the build folder) and ``power/idle/summary.tsv``.

How it is measured
------------------

- **Bench.** ``tests/power/idle_tb.sv`` instantiates ``plp_top`` with every
  port. ``clk`` runs at the grade's period in whole-picosecond halves, as in
  the testbench, and ``ring_clk`` at 10 ns, offset by 0.3 ns. The reset
  follows the testbench's power-up: ``ring_rst_n`` is released on a falling
  ring edge, then ``rst_n`` a quarter period after a rising core edge.
  Every other input is held at zero (``pm_holdup`` low, ``scan_en`` low, no
  valid, no ring command). With no END_REPLAY over the ring, the top stays
  in the replay state that it leaves reset in.
- **Window.** The VCD starts 200 core cycles after ``rst_n`` rises and
  covers the next 2,000 cycles (2.5 us at 1.25 ns, 2.222 us at 1.111 ns).
  The run fails if ``pg_tvalid``, ``hw_tready``, ``pm_flushing`` or
  ``ring_out_valid`` is not 0 at the end, or if it did not run at the
  period given.
- **Netlists.** The final gate-level netlists of the layouts are simulated
  in four states: ``plp_top/final.v`` (revision B's ``plp_top_b/final.v``
  in its own run, the same file byte for byte) with ``plp_slice/final.v``
  for all four slices. Cells run on the kit's models, with renamed copies
  for LVT and SLVT. The SRAMs and ICGx1 run on ``sim/fakeram_256x128.sv``,
  ``sim/fakeram_256x64.sv`` and ``sim/icg_cell.sv``. Specify blocks are off,
  flops start at random values and the SRAM models at zero, so that no
  unknown reaches a cell pin in the window. None did.
- **Parasitics.** Each layout's ``final.spef``. Sign-off's power session
  (``signoff/plp_slice_900/power/power.tcl``) reads
  ``parasitics/TT.spef``, its own extraction of ``final.odb``, which is also
  its SS and FF file. For plp_slice at both grades and for both tops at
  900 MHz, that file equals the layout's ``final.spef`` line for line but the
  date line.
- **Corner.** The kit's TT NLDM Liberty of the LVT, RVT and SLVT cells
  (INVBUF, SIMPLE, AO, OA, SEQ), the platform's ``fakeram_256x128.lib`` and
  ``fakeram_256x64.lib``, and ``plp_slice_tt.lib`` for the slice instances
  at the top. Outputs carry 10 fF and inputs are driven by BUFx4 (LVT), as
  at sign-off.
- **Groups.** The power session (``scripts/power.tcl``) reads the VCD with
  the layout as its scope (``u_slice0`` for the slice) and reports power by
  the timer's groups, as sign-off does. ``scripts/power_table.py`` checks
  that the instance sums add up to the report's total. At the top it takes
  the slices out of the macro group, so each top counts its own cells and
  its two manifest SRAMs. Macro power is what Liberty gives. Sign-off's
  fixed addition per SRAM (``macro_mw`` in the limits, 4.0 and 2.5 mW at
  800 MHz) is a workload figure and is not added.

Annotation
----------

Every signal pin of a leaf cell is counted, as at sign-off. Pins on the
ungated clock tree (ICG and SRAM clock pins, flops on the root) take their
activity from the clock definitions, which is the simulated rate, because
those nets toggle on every edge. The gated trees take it from the VCD, since
the kit's clock gate arc has an enable condition and the timer passes no
clock through the gates. A run fails when more than 1% of the pins have
activity from neither.

=========  ======  ==============  ============  =====
level      pins    from the VCD    from a clock  other
=========  ======  ==============  ============  =====
plp_slice  62,912  61,858 (98.3%)  1,054 (1.7%)  0
plp_top    81,098  78,368 (96.6%)  2,730 (3.4%)  0
plp_top_b  81,098  78,368 (96.6%)  2,730 (3.4%)  0
=========  ======  ==============  ============  =====

Release 2.1 figures
-------------------

Power in mW. Non-macro is total less macro. The slice is one instance with
its six SRAMs, and each top is its own cells with the two manifest SRAMs.

=========  =====  ======  ========  =========  =======  =====  ==========  =============  ======  =========
level      grade  total   internal  switching  leakage  clock  sequential  combinational  macro   non-macro
=========  =====  ======  ========  =========  =======  =====  ==========  =============  ======  =========
plp_slice  800    15.375  14.077    0.453      0.845    0.819  0.856       0.015          13.685  1.690
plp_slice  900    17.193  15.838    0.509      0.845    0.916  0.962       0.015          15.301  1.892
plp_top    800    8.343   7.175     0.868      0.301    1.431  2.315       0.035          4.562   3.782
plp_top    900    9.345   8.069     0.975      0.301    1.609  2.601       0.035          5.100   4.245
plp_top_b  800    8.346   7.176     0.870      0.301    1.433  2.316       0.035          4.562   3.784
plp_top_b  900    9.349   8.070     0.977      0.301    1.611  2.602       0.035          5.100   4.248
=========  =====  ======  ========  =========  =======  =====  ==========  =============  ======  =========

No data pin toggles in the window, so combinational power is leakage alone
and sequential power is the flops' clock pins. The clock tree and the flops
on ungated clocks make up all of the non-macro power. The SRAMs' Liberty
charges their clock pin on every edge whether or not they are enabled, so
the macro figure is close to the workload's (15.34 mW for the slice's SRAMs
at 900 MHz). Revision B differs from A by at most 0.003 mW, in the clock
tree.

The whole target took 100 s for both grades (four simulations of about
20 s and six power sessions of about 6 s, with four threads).

Failures seen
-------------

- A build folder without revision B's ``final.spef`` stopped make with exit
  2 before any power session of that level:
  ``No rule to make target '.../plp_top_b/final.spef', needed by '.../plp_top_b_1.25.tsv'``.
- A report without its ``Clock`` line stopped the table script with exit 1
  (``report.txt: no line for Clock``), and so did an annotation count with
  11,858 of 62,912 pins from neither source (``18.85%, above 1.0%``).
- While the session was written, the clock period was first given in the
  library's unit (ps) and the timer read every VCD toggle against a 1.25 ps
  clock, reporting 14.5 W for the slice. The table script now fails on the
  timer's warning that a VCD clock period disagrees with the constraints.

Stage estimate
--------------

The same sessions give a workload figure at a layout stage, so that a
change can be judged at placement against sign-off's workload power.
``make power-estimate POWER_FROM=<build folder> POWER_STAGE=6_placed``
writes the level's netlist from the stage's database, runs the testbench's
``workload`` test on it at 1.111 ns (the other level on its final netlist),
and dumps the whole run, as sign-off does, through
``tests/power/power_dump.sv``, which is bound into the testbench.
The testbench itself is unchanged. Sign-off's ``macro_mw`` is added per SRAM,
and the figures are compared with the configuration's ``report.json``.
Before the clock stage the clocks are kept ideal. A propagated clock on the
unbuffered clock net gave the placed slice 8.28 mW of sequential power
against sign-off's 2.10 mW, through the slew at the flops' clock pins.

Both runs printed the bench's ``FIGURE flush_cycles 1573``,
``holdup_cycles 9`` and ``flush_gap_cycles 0`` and passed. The slice at
900 MHz, in mW, against ``signoff/plp_slice_900/report.json``:

=============  ========  ===============  ===============
figure         sign-off  final, SPEF      6_placed
=============  ========  ===============  ===============
power          47.350    47.365 (+0.03%)  46.256 (-2.3%)
macro          42.336    42.337 (+0.00%)  42.329 (-0.02%)
non-macro      5.013     5.028 (+0.29%)   3.926 (-21.7%)
clock          1.002     1.002 (+0.01%)   0.037 (-96.3%)
sequential     2.098     2.094 (-0.21%)   2.101 (+0.15%)
combinational  1.914     1.933 (+0.98%)   1.788 (-6.6%)
internal       17.200    17.209 (+0.05%)  16.802 (-2.3%)
switching      2.308     2.314 (+0.26%)   1.655 (-28.3%)
leakage        0.842     0.842 (-0.01%)   0.798 (-5.3%)
=============  ========  ===============  ===============

At ``final`` the estimate reproduces sign-off within 0.02 mW in every row.
At ``6_placed`` the slice has no clock tree, so the clock row lacks the
tree's 0.96 mW, and the combinational row lacks the buffers that clock and
route repair add later. A design change is best judged at placement by
the difference between two placed estimates, with sign-off's clock figure
added back where an absolute value is needed.

Each stage estimate took about 11 minutes with four threads: 5 minutes for
the gate-level workload run and 5 to 6 minutes for the power session, which
reads the run's 5 GB VCD.

Not measured
------------

- Idle in the normal state (after END_REPLAY) and idle with the power
  manager's budget loaded. Both need ring traffic, which this bench leaves
  out.
- Glitch power, since the simulation has no cell delays.
- Slices 1 to 3 separately. The four slices see the same inputs at idle and
  are taken as equal to ``u_slice0``.
- Stage estimates of the tops and of the stages between placement and
  final (``7_clock``, ``8_groute``). The target takes them
  (``POWER_LEVEL=plp_top``, ``POWER_STAGE=8_groute``), but they were not
  run.

Release 2.2 figures
-------------------

The same measurement on release 2.2's layouts, as ``make signoff`` ran it in
the release run of commit ``119a6c2`` (``idle-power`` step). Non-macro power
in mW, release 2.1 first. The first cut of release 2.2 (release run of
``d31c68c``) read 1.428, 1.600, 3.652, 4.100, 3.650 and 4.098 mW in the same
rows.

=========  ======  ===========  ===========
level      grade   release 2.1  release 2.2
=========  ======  ===========  ===========
plp_slice  800     1.690        1.430
plp_slice  900     1.892        1.602
plp_top    800     3.782        3.651
plp_top    900     4.245        4.099
plp_top_b  800     3.784        3.649
plp_top_b  900     4.248        4.096
=========  ======  ===========  ===========

The slice's idle power falls 15% and each top's 3.4% to 3.6%. Clock power is
most of it: 0.811 of the slice's 1.602 mW and 1.555 of revision A's 4.099 mW
at 900 MHz, from the release build's summary (``build/power/idle/summary.tsv``),
which was not copied here in full.
