Slice synthesis at FIFO depths 4 to 12
======================================

The slice was synthesized at every accepted FIFO depth, from 4 to 12,
to see how far the depth moves its size and which depth comes nearest the
plan's 26,000 cells. Each depth was built from a copy of the RTL under
``build/synth/depth/N/``, with only ``plp_pkg::FIFO_DEPTH`` changed, under the
slice's constraints at 1,250 ps and the project's synthesis settings (see
``tools/``).

- Commit: ``7475ee7``. The slice RTL is the one committed in ``0209852``.
- Command: ``make synth-depths``, which writes
  ``build/synth/depth/summary.tsv``.

Results
-------

Logic cells are counted as sign-off counts them, with buffers, ties and the
six SRAMs left out. The area is that of the standard cells alone (the SRAMs
add 8,256 um\ :sup:`2`). Slack is synthesis's own estimate of the layout at
1,250 ps, before any placement.

.. list-table::
   :header-rows: 1

   * - depth
     - logic cells
     - registers
     - cell area (um\ :sup:`2`)
     - SLVT share
     - slack (ps)
   * - 4
     - 6,639
     - 2,601
     - 1,218
     - 5.5%
     - 9
   * - 5
     - 7,085
     - 2,872
     - 1,319
     - 5.1%
     - 1
   * - 6
     - 7,498
     - 3,139
     - 1,411
     - 4.9%
     - 26
   * - 7
     - 7,881
     - 3,406
     - 1,512
     - 4.6%
     - 3
   * - 8
     - 8,361
     - 3,673
     - 1,613
     - 4.4%
     - 0
   * - 9
     - 8,625
     - 3,944
     - 1,705
     - 4.2%
     - 9
   * - 10
     - 9,177
     - 4,211
     - 1,808
     - 4.0%
     - 28
   * - 11
     - 9,553
     - 4,478
     - 1,901
     - 3.9%
     - 12
   * - 12
     - 10,004
     - 4,745
     - 1,997
     - 3.7%
     - 9

Each entry of depth adds about 270 registers (a 128-bit entry in each of the
two FIFOs, with its control bits) and about 420 logic cells. Sign-off's size check on the depth 8 netlist gives the
same figure, 8,361 logic cells, and 11,071 for the top with the slices as
black boxes.

Findings
--------

No depth comes near the plan. The largest, depth 12, has 10,004 logic cells,
which is 38% of the 26,000 planned, and the top has 11,071 against 16,000.
The plan's count of other cells in the slice (about 22,300) is where the
estimate goes wrong: the slice's datapath is mostly registers, multiplexers
and the lane CRC, and maps to about 4,700 cells besides the 3,673 registers
at depth 8.

Chosen by size alone, the depth nearest 26,000 would be 12. The planned
depth of 8 is kept instead. Throughput is the same from depth 4
to 12, and at depth 12 the four slices would carry about 4,300 more flops,
with their scan and clock load, only to come closer to an estimate.
The size estimate in the plan, and the planned cells in the specification's
limits (52,000 for the slice and 32,000 for the top), should be revised to
the synthesized figures instead.

Every depth meets 1,250 ps by the estimate, but with little to spare. At
every depth the latest path starts at the slice's replay command register,
a single flop that selects between replay and egress data on all 128 lane
bits (256 loads), and ends in the lane CRC register after the XOR tree. The
top's latest path (2 ps to spare) runs from the scheduler's active image
register through the round-robin search over 64 dies into the die field of
the command register. Both deserve a register copy or a shallower search
before the layout starts to miss them.

The SLVT share stays at or under 5.5% of the cells, with LVT for the rest.

Not checked
-----------

- The slack figures rest on synthesis's estimate of wires and clock tree. No
  netlist of this table had been placed when it was written.
- Throughput at depths 4 and 12 is the testbench's job and was not run here.
- The top was synthesized at depth 8 only, from RTL that was not yet
  committed.
