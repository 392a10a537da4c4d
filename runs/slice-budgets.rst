Slice hold budgets
==================

Until release 1.0 every slice input had a minimum input delay of 0 at the
slice's mean clock arrival, also where the top drives the pin from its own
registers, or another slice's, through the lanes and repeaters. Those pins
now take a budget from the top's routed layout.

How the budgets are made
------------------------

scripts/slice_budgets.tcl times a revision's routed top at FF, with the
slice's FF view and the extracted parasitics, in one session a revision.
For every input pin of every slice copy it writes the earliest arrival of a
data edge, less the late arrival of the clock at that copy's clock pin and
less the slice's late insertion at FF (the mean late clock latency of its
port registers, from its views), and whether any input port of the top
other than a clock reaches the pin. The slice times a minimum input delay
from its early reference arrival and captures with its late clock, so this
leaves the slice's view of a pin no better than the flat one.

scripts/slice_budgets.py (``make slice-budgets``) takes the least arrival
of each pin over the four slices and both revisions, less a margin of 10 ps
(``SLICE_BUDGET_MARGIN`` in the Makefile, with its reason), rounded down to
0.5 ps and never below 0. It writes constraints/plp_slice.budgets.tcl, which
the slice's constraints read last in both modes, and
signoff/plp_slice.budgets.toml, sign-off's bounds on them. Both are
generated and committed; their first lines say so.

The committed budgets came from the routed tops of layout run 1 of the
correlated flow (runs/hold-correlation.rst), before the timer settings of
the checks were aligned: 359 of the slice's 632 input pins are driven from
registers (crossbar, commands, insert bus, core reset) and got 8.5 to
94.0 ps (crossbar 8.5 to 61.5 ps on ``xe_col`` and 27.5 to 94.0 ps on
``xi_lane``, commands 19.0 to 87.0 ps, insert bus 26.0 to 64.5 ps, core
reset 19.5 ps). The 256 host and replay words and 16 scan inputs, fed from
the block's ports, and the scan enable, held by each mode, keep 0.

With the budgets the slice's own 7_clock stage repaired 22 crossbar ends
(worst -12.5 ps) where release 1.0's had repaired 256 (-27.1 ps) and 35
command ends; the slice's delay cells fell from 1,080 to 794 in that step
(layout runs 1 and 2), and to 673 with the 1 ps ECO margin.

Why the budgets are safe
------------------------

The budgets only move hold repair between the levels. The top's repair and
its sign-off time each slice pin against the hold arcs of the slice's timing
model, which carry the slice's internal paths as repaired against the
budget; where a later top arrives earlier, the top puts the delay in.
``make check-flat`` times both netlists together with their own parasitics,
hold at FF in both modes and both revisions. On release 1.1's layouts
(runs/release-1.1.rst) it passes: hold at FF +1.1 ps in both revisions,
at a shift path inside a slice that the slice alone reads at +1.1 ps too. No
end inside a slice reads more than 0.2 ps worse flat than in the slice alone
(scripts/flat_vs_block.py, 10,351 ends).

``make slice-budget-report`` compares the committed budgets with the tops
of release 1.1, which were laid out after the budgets: 334 of 359 lie
within their least arrivals, and 25 do not, by up to 18.7 ps. A layout of
the top moves the least arrival of a pin by up to about 44 ps either way
(layout run 1 against release 1.0's top), more than any margin that would
leave the budgets worth having, so these 25 are left to the top's repair,
as described above.

Doctored budgets: the flat check did not fail
---------------------------------------------

The issue asks to see ``make check-flat`` fail once on a doctored budget.
Two doctored budget files were built into a slice of their own, in a
separate checkout and build folder, and timed flat with the release top
(whose views came from the honest slice):

.. list-table::
   :header-rows: 1

   * - doctored budget
     - slice delay cells
     - flat hold at FF
     - verdict
   * - every budget 80 ps over the generated one
     - 659
     - +1.1 ps
     - FLAT TIMING PASS in all four sessions
   * - the 16 scan inputs, which the top feeds from its ports, at 100 ps
       (with the budgets read last in the constraints, commit ``7dfe817``)
     - 661
     - +1.2 ps
     - FLAT TIMING PASS in all four sessions

Neither made the flat check fail, so the check has not been seen to fail on
a doctored budget; that stays a listed miss. The reason is in the layouts,
not in the check: the ends behind budgeted pins need little delay (the
slice's worst before repair was -12.5 ps against its budget), and the top's
real arrivals at those pins, and at the scan inputs behind the top's port
buffers and lanes, lie more than that after what the slice assumes, so taking the slice's few
cells at those pins away leaves every flat end positive. The flat check has
been seen to fail on other doctored inputs (runs/flat-timing.rst).
