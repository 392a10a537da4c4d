Flat timing across the hierarchy
================================

``make check-flat`` (scripts/flat_timing.tcl, run by the layout tool) reads
both routed netlists, links the top, reads the top's parasitics and each
slice copy's parasitics under its instance path, and times the die with the
top's constraints, one session for each mode and corner. It also takes the
spread of the registers on port paths about their mean arrival, against the
specification's 25 ps.

- Netlists and parasitics: the routed slice and top at commit ``168ae6e``.
- Command: ``make check-flat``.

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - port register spread, clk (ps)
     - verdict
   * - func, SS
     - −29.3 (15 ends)
     - −9.9 (12 ends)
     - 59.1 about 731.5
     - fail
   * - func, FF
     - +265.5
     - −22.6 (37 ends)
     - 37.4 about 463.1
     - fail
   * - shift, SS
     - met
     - −9.9
     - over 25
     - fail
   * - shift, FF
     - met
     - −22.6
     - over 25
     - fail

The ``ring_clk`` port registers lie within 1 ps of their mean. Register to
register paths alone meet (setup +26.8 ps at SS, hold +10.6 ps at FF); the
misses are on paths between the top's port and channel registers and the
slices, where the top alone sees the slice through its timing model. The top
was balanced to the slice's insertion from that model, and flat the slice
registers and the column's registers arrive apart by more than the 25 ps
that the plan allows. These misses are listed as pending; the next fix is to
balance the trunk branches to the flat arrivals and repair hold on the flat
view.

The check was seen to fail on a bad input: with the period cut in a copy of
the constraints (build/checks/tight) it reports setup −129.3 ps at SS.
