Boxer-PLP plan
==============

Boxer-PLP keeps the open write state of a 64-die SSD controller safe across a
power loss. In normal operation it takes host writes for four open stripes on
a 512-bit stream. Each 128-bit lane is XORed into the stripe's partial parity
or parked as an unwritten fragment, in single-port SRAMs, so the host stream
carries at most one beat every two cycles. When the power manager raises
hold-up, the block writes the fragments, then the parities that fit the
energy budget, then a manifest, as images to idle dies on a 512-bit program
stream. At power-up firmware sends the images back on a 512-bit replay stream
and the block rebuilds the stripes. The ports, formats, states, scheduling
rules and registers are given in the interface specification (Boxer-PLP
interface), and the targets in the customer's requirements (Boxer-PLP
requirements, Targets) and in the specification's limits for the slice and
the top.

Figures marked *estimate* rest on cell counts, cell sizes or layer data and
are replaced by the synthesized and routed figures as they come. No figure on
this page comes from a run.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - level
     - placed as
     - contains
   * - ``plp_slice``
     - ``u_slice0`` to ``u_slice3``, all R0, one GDS
     - lane i of every slot, the pin column for word j = i of the three
       streams, six 256x128 SRAMs
   * - ``plp_top``
     - the die (revision A), ``plp_top_b`` (revision B)
     - the four slices, the east column logic, two 256x64 manifest SRAMs,
       the ring node in the west strip

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - core flops and SRAMs at both levels
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node flops, top only

The two clocks are asynchronous. In the ``func`` mode ``scan_en`` is 0, and
in the ``shift`` mode it is 1 and both clocks run at 100 MHz. Setup is checked
at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps setup and 8 ps hold
uncertainty.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-flop reset synchronizers in their own domains. ASAP7's scan flops have no
asynchronous reset, so every other flop resets synchronously. The top
registers the synchronized core reset and sends it to the slices as an
ordinary registered input, with the same number of register stages as its own
flops see, so that both levels leave reset at the same edge.

Block diagram
-------------

Each slice serves two roles. As pin column j it holds the registers for word j
(32 bits) of every lane of the three streams, since the flash channel
cluster's pin order interleaves the lanes word by word. As lane i it holds
lane i of every slot.

Column (south band of the slice):

- the column register, which loads ``hw_word`` or ``rp_word`` at every edge
  and drives the ingress crossbar (``xi_col``, 32 bits to each lane slice)
- the program register, which loads ``xe_col`` (32 bits from each lane slice)
  and drives ``pg_word``

Lane (SRAM band and north band of the slice):

- the ``xi_lane`` register and a second lane register, where the push command
  meets the word
- the host FIFO and the replay FIFO (``FIFO_DEPTH``, default 8, accepted 4 to
  12)
- the replay header decode, which reads the lane's own copy of the header
- three facing SRAM pairs (parity stripes 0 and 1, parity stripes 2 and 3,
  fragment SRAMs 0 and 1), each pair with its read-modify-write datapath in
  the corridor between them
- the insert delay stage and the three manifest staging entries
- the egress mux (SRAM data, header or trailer word, staging entry) and the
  ``xe_lane`` register
- the lane CRC (``crc_lane``) and the header port (``hdr_lane``)

Top (east column unless noted):

- host input: ``hw_tuser`` decode, per-slot count of accepted but unwritten
  beats, open packet tracking, host FIFO credits
- replay input: replay FIFO credits, header copy compare, CRC fold and check
- command unit: the command register, with the staging strobe driven for
  each slice
- scheduler: two images in flight, 64-die round robin, ``die_busy`` input
  register
- budget: seed sample, cost copies, uncommitted and running budget (28 bits,
  signed)
- image unit: header and trailer words, CRC-32C fold of the lane
  contributions
- manifest unit: entry formation, log pointer, the two 256x64 SRAMs, the
  manifest CRC
- power manager interface: ``pm_holdup`` synchronizer, ``pm_`` outputs
- ring node (west strip, ``ring_clk``) and the core-side register bank
  behind its crossing

Pipelines and latency
---------------------

The flush beat pipeline, from the pick at edge P:

.. list-table::
   :header-rows: 1

   * - edge
     - where the beat is
   * - P
     - picked by the scheduler, budget debited
   * - P + 1
     - top command register (east column)
   * - P + 2
     - slice command register (C)
   * - P + 3
     - SRAM read, or the insert delay stage for a header, trailer or manifest
       beat
   * - P + 4
     - ``xe_lane`` register and ``crc_lane``
   * - P + 5
     - program register in the column, beat on ``pg_tdata``

Every beat kind reaches the egress mux at P + 3, so beats picked in
consecutive cycles never meet there.

Hold-up to the first beat
~~~~~~~~~~~~~~~~~~~~~~~~~

Counting from the first edge at which ``pm_holdup`` is high (edge 1), with
every die idle:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - edge
   * - synchronizer
     - 2
     - 1, 2
   * - flush start (seed sampled, costs copied, ``hw_tready`` low)
     - 1
     - 3
   * - pick of the first header
     - 1
     - 4
   * - pick to pins
     - 5
     - 9

That is 9 cycles, and 10 when the rising edge of ``pm_holdup`` just misses
edge 1. The bound is 10, so this path has no cycle to spare, and no stage may
be added to it. The first beat is a header, which needs no SRAM read, so host
beats still in flight do not delay it.

Full flush
~~~~~~~~~~

With eight fragments, four parities and the manifest, the flush is
8 x 66 + 4 x 258 + 5 = 528 + 1,032 + 5 = 1,565 beats. With a beat every cycle
the last beat leaves at edge 9 + 1,564 = 1,573, or 1,574 with the late
asynchronous edge. Against the bound of 1,700 cycles that leaves 126 cycles
(7%).

A trailer can be picked five cycles after its image's last payload beat (the
CRC turnaround). The last payload beat's lane contributions leave the slices
at P + 4 and reach the top's input register at P + 5. The fold of four
weighted lanes into the image's CRC is combinational between that register and
the command register, which takes the trailer word at P + 6, so the trailer is
picked at P + 5. The scheduler keeps a second image in flight, and every
fragment or parity image has at least 66 beats, so the younger image fills
those four empty picks. The manifest's header and three payload beats fill the
last parity's four, and the manifest trailer follows at once because its CRC
comes from the entries. The program stream therefore carries a beat every
cycle from the first header to the last trailer when no die is busy and no
host beat is pending.

Die busy
~~~~~~~~

``die_busy`` is sampled by an input register in the east column. A bit first
high at edge E stops picks for its die from E + 1. The picks at E − 5 to E are
already in the pipeline and leave at E to E + 5, so the channel cluster must
accept up to six beats after the edge at which it raised the bit (the skid).

Host and replay loops
~~~~~~~~~~~~~~~~~~~~~

The top keeps every FIFO count from its own accepts and commands, with no
status from the slices. A beat accepted at the pins at edge K is in the column
register after K, in ``xi_lane`` after K + 1, meets its push command at K + 2
and enters the FIFO at K + 3.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - loop
     - credit held
     - at depth 4
   * - host
     - from the accept at K to the exec at K + 3 at the earliest. Execs come
       every second cycle (read at C + 1, write at C + 2), like host beats.
     - at most two credits out, plus one for the registered ``hw_tready``,
       so the host stream keeps one beat every two cycles
   * - replay
     - from the accept at K to the SRAM write at K + 4, when the entry leaves
       the FIFO. The replay FIFO never stalls.
     - four credits out at one beat a cycle, and the registered
       ``rp_tready`` decided at t covers beats t − 2 to t + 1, which is
       exactly four, so the stream keeps one beat a cycle
   * - replay header
     - none. Every lane carries the header word and each slice decodes its
       own copy.
     - no beat waits for the top

Depth 4 is therefore the smallest depth at full throughput (a depth of 3
would lose a quarter of the replay rate), and depths up to 12 change only the
area. Each FIFO entry is 128 flops, so the two FIFOs at depth 8 hold 2,048 of
the slice's flops, and each step of four entries moves about 1,024 flops
(about 370 um\ :sup:`2` of scan flops, *estimate*).

Pick and debit
~~~~~~~~~~~~~~

Every pick needs the last debit, so pick and debit close in one cycle. Only an
image start compares against the uncommitted budget and subtracts from it,
while the round robin over 64 dies runs beside it. The loop is a 28-bit
compare and subtract followed by a select, which fits well inside 1.25 ns.

Floorplan
---------

The outline is a wide rectangle. The four slices stand in a row along the
south edge, a channel between each pair, with the top's logic and SRAMs in a
full-height east column. Thin strips under, over and west of the slices hold
the port buffers, the clock branches and the ring node.

Slice outline
~~~~~~~~~~~~~

The slice's core holds its cells and SRAMs at 53% utilization, with the
height at 0.8 of the width.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - item
     - arithmetic
     - um\ :sup:`2`
   * - six 256x128 SRAMs (16.72 x 84 um)
     - 6 x 1,404.5
     - 8,427
   * - scan flops (about 3,700, *estimate*)
     - 3,700 x 0.36 (SDFHx1)
     - 1,349
   * - other cells (about 22,300, *estimate*)
     - 22,300 x 0.08
     - 1,784
   * - cells and SRAMs
     -
     - 11,560
   * - core at 53%
     - 11,560 / 0.53
     - 21,810
   * - core width and height
     - (21,810 / 0.8)\ :sup:`1/2` = 165.1, then 21,810 / 165.1
     - 165.1 x 132.1 um
   * - slice outline, 0.54 um margin on each side
     -
     - 166.2 x 133.2 um

The cell area (about 3,130 um\ :sup:`2` for 26,000 cells, 0.12 um\ :sup:`2`
a cell) is an estimate. The floorplan takes the synthesized area instead, so
the outline follows the netlist. Taps, placed afterwards at most 25 um apart,
add about 100 um\ :sup:`2` (*estimate*), half a point of utilization.

Inside the slice:

- The six SRAMs stand MY and R0 in a band across the middle, in three facing
  pairs whose pin edges face a 12 um corridor that holds the pair's
  read-modify-write datapath. A pair is 16.72 + 12 + 16.72 = 45.44 um wide,
  so the three take 136.3 um and leave four equal gaps of
  (165.1 − 136.3) / 4 = 7.2 um, at both sides and between pairs. Each SRAM
  has a 1.5 um placement halo.
- The pairs are parity stripes 0 and 1, parity stripes 2 and 3, and the
  fragment SRAMs, west to east.
- The band starts 12 um above the core's south edge. The column registers
  fill that column band, under their pins, and the lane logic fills the
  132.1 − 12 − 84 = 36.1 um over it, under the north pins.

Strips, channels and the east column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - region
     - size
     - derivation
   * - south strip
     - 2.97 um (11 rows)
     - 384 stream port buffers and 256 first crossbar repeaters per slice,
       BUFx4 at 0.378 um, 640 x 0.378 = 242 um of row, about two rows under
       each slice. The rest is landing room for the wires that turn up from
       the slice's south pins.
   * - north strip
     - 4.05 um (15 rows)
     - clock branch buffers and 144 scan port buffers, under the M6 and M7
       clock branches, with landing room for the 489 north pins of each slice
   * - west strip
     - 10 um
     - ring node (about 200 flops and 800 other cells, about 140 um\ :sup:`2`,
       *estimate*), reset synchronizers, clock root. At about 10% density it
       keeps the ring domain apart from the core.
   * - channels between slices
     - 10 um
     - one repeater for each M6 wire that crosses, at most about 980 (see
       below), about 100 um\ :sup:`2` of BUFx4, about 3 um of
       width at the density that their via stacks allow. The rest is for hold
       buffers and ECO cells.
   * - channel at the east column
     - 12 um
     - the 800 command and lane CRC wires of all four slices, registered at
       the column's side
   * - east column
     - 45 um
     - width from its south pins, below

The wires crossing the channel between slices k and k + 1 are the crossbar
words between a column on one side and a lane on the other,
2 x 2 x 32 x (k + 1)(3 − k) (384, 512 and 384), and the commands and lane
CRCs of slices 0 to k, about 200 each (38 command bits, 64 insert bits,
32 CRC bits and 64 header bits). The totals are about 584, 912 and 984, and
800 at the east column.

The east column holds the top's logic and the two manifest SRAMs
(16.72 x 42 um each). The SRAMs stand MY, one above the other, at its north
end against its west side, with their pins facing the logic to the east. Its
width comes from the 96 south pins under it (32 stream controls and 64
``die_busy``) at 0.384 um, which span 95 x 0.384 = 36.5 um, starting 2 um
from its west edge, plus the revision B strip and a margin. Of the top's
16,000 cells, about 6,000 are repeaters, port buffers and the ring node
outside the column, so the column holds about 10,000 cells (about
1,100 um\ :sup:`2`, *estimate*) and 1,404 um\ :sup:`2` of SRAM in
45 x 140.2 = 6,309 um\ :sup:`2`, about 40% used.

Die
~~~

.. list-table::
   :header-rows: 1

   * - direction
     - arithmetic
     - um
   * - width (revision A)
     - 10 + 4 x 166.2 + 3 x 10 + 12 + 45
     - 761.8
   * - height
     - 2.97 + 133.2 + 4.05
     - 140.2
   * - width (revision B)
     - 761.8 − 2.7
     - 759.1

These follow the slice estimate. Each further 10% of slice cell area
(313 um\ :sup:`2`) makes the slice core about 2.2 um wider and 1.8 um
taller, and the die about 9 um wider.

Pins
~~~~

- Slice south edge: 640 pins on M5, spread evenly over the M5 tracks that
  the supply straps leave free, from 1 um inside each corner. The stream
  words come first, in the die's order (``hw_word``, ``pg_word``,
  ``rp_word``), then ``xi_col`` and ``xe_col``. The pitch is
  164.2 / 639 = 0.26 um, so the stream pins take the west 99 um.
- Die south edge, over slice j: the 384 stream pins of column j on M5,
  straight over the slice's stream pins, at the same 0.26 um.
- Die south edge, under the east column: the stream controls, then
  ``die_busy[0..63]``, on M5 at 0.384 um, ending 38.5 um into the column and
  3.8 um short of the revision B strip.
- Slice north edge: 489 pins on M5, with ``clk`` at the middle, the lane
  crossbar ports west of it and the commands, insert bus, ``crc_lane``,
  ``hdr_lane``, reset and scan ports east of it, spread evenly on each
  side.
- Die north edge: ``scan_in`` and ``scan_out`` chain by chain, the 32 of
  slice i over slice i and the top's 16 over the east column, west of the
  strip.
- East edge: the 52 ``pm_`` pins on M4 at 0.384 um, in the order of the
  interface specification (Pin order).
- West edge: ``clk``, ``rst_n``, ``scan_en`` and the ``ring_`` pins on M4,
  with ``clk`` in line with the north strip, where the clock trunk runs.

The order of every pin group is given in the interface specification (Pin
order). Every south and north pin lies west of the revision B strip.

Timing between the levels
-------------------------

The slices are closed on their own and then placed as timing models, so each
slice port gets a budget derived from the top's. Every budget counts from the
mean clock arrival at the port registers, and the spread of those registers
about their mean (25 ps, see Clocking) is checked apart from the budgets.

Between a die pin and a slice pin the top adds a south-strip buffer and about
3 um of wire, about 40 ps at SS, so a slice port on a die pin gets the top's
budget plus 40 ps. A slice port that meets another slice or the east column
has a full cycle between registers, of which each slice keeps 400 ps between
its register and its pin.

.. list-table::
   :header-rows: 1
   :widths: 34 26 18 22

   * - slice port
     - derived from
     - slice budget
     - left in the slice after 30 ps uncertainty
   * - ``hw_word`` in
     - host input 560 ps
     - 600 ps
     - 620 ps
   * - ``rp_word`` in
     - replay input 500 ps
     - 540 ps
     - 680 ps
   * - ``pg_word`` out
     - program output 440 ps
     - 480 ps
     - 740 ps
   * - ``xi_lane``, ``xe_col``, ``cmd_*``, ``ins_data``, ``rst_n`` in
     - full cycle, 400 ps in the slice
     - 850 ps
     - 370 ps
   * - ``xi_col``, ``xe_lane``, ``crc_lane``, ``hdr_lane`` out
     - same
     - 850 ps
     - 370 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 40% of the period
     - 40% of the period
     -

``die_busy`` (500 ps), the stream controls and the ``pm_`` pins (600 ps) end
at registers in the east column and are not slice ports.

The crossbar leaves 450 ps between the pins of two slices. The worst word
leaves the column at the south edge of slice 0, turns up about 140 um on M7
and runs about 550 um across on M6 to the north edge of slice 3, about 690 um
in all, with repeaters only in the south strip and the channels. Repeated M6
and M7 at SS take about 0.4 ps/um (*estimate*, from the layers' 11.9 to
12.5 ohm/um and 0.15 to 0.18 fF/um with a buffer every slice pitch of
176 um), so:

.. list-table::
   :header-rows: 1

   * - crossbar, between the pins
     - ps
   * - 690 um of repeated wire at 0.4 ps/um (*estimate*)
     - 280
   * - port register spread
     - 25
   * - setup uncertainty
     - 30
   * - spare, of 450
     - 115

The commands and lane CRCs run about 650 um between a register in the east
column and slice 0 and are registered at both ends. Outside the slice they
have 850 ps, of which the top's register and its fan-out to four slices take
about 120 ps and the wire about 260 ps (*estimate*), leaving about 400 ps.

Clocking
--------

A trunk runs from the ``clk`` pin on the west edge along the north strip to
the middle of the die (about 380 um). From there a balanced tree, with
branches of equal length and buffer count, feeds the four slice clock pins
(middle of each slice's north edge) and the east column's root. The longest
branch, to the column root, is about 360 um, and the shorter branches are
lengthened to it in the north strip and the channels. The trunk and branches
run on M6 and M7 with a double-width rule.

Registers on port paths at both levels lie within 25 ps of their mean, at SS
and at FF. With about 0.32 ps/um of branch (the design review, row 14), the
budget splits as:

.. list-table::
   :header-rows: 1

   * - part
     - allocation
   * - branch length mismatch, at most 10 um
     - ±3 ps
   * - buffer and corner tracking between branches
     - ±5 ps
   * - port registers about the slice's own mean insertion delay
     - ±10 ps
   * - east column tree matched to the slices' insertion delay
     - ±7 ps

The top's tree is balanced to the slices' insertion delay from their timing
models. The SRAM clock pins hang on the register tree, not on a macro tree of
their own, because the SRAM read is a full-cycle path into the lane's
registers and any latency difference between the trees would come straight
off it.

Power
-----

- Slice: M1 and M2 rails and M5 strap pairs (0.12 um wide, 0.072 um apart)
  at a 5.4 um pitch. The M5 straps cross the SRAMs' M4 supply rails. The
  slice's supply pins are its M5 straps.
- Top: M6 and M7 straps at a fixed pitch over the slices, about 20 um over
  the SRAM bands and 40 um over the logic bands. The supply enters on M7.
  Most M6 and M7 tracks stay free for the crossbar, commands and lane CRCs.
- The static drop is split as 0.8% in the slice and 1.2% at the top, 2% per
  rail in all. At 0.7 V that is 5.6 mV and 8.4 mV.
- The slice's drop analysis is fed at the points where the top's M6 straps
  land on its M5 straps, so the slice's share includes the M5 between them.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - arithmetic
     - value
   * - 256x128 SRAM
     - 4 mW / 0.7 V
     - 5.7 mA
   * - 256x64 SRAM
     - 2.5 mW / 0.7 V
     - 3.6 mA
   * - slice logic (*estimate*)
     - 3,700 flops and their load at 800 MHz
     - 8 mW
   * - slice
     - 6 x 4 + 8
     - 32 mW
   * - top logic (*estimate*)
     -
     - 6 mW
   * - die (*estimate*)
     - 4 x 32 + 2 x 2.5 + 6
     - 139 mW, 199 mA
   * - M5 between M6 landings over an SRAM (*estimate*)
     - 9 mV at 40 um (the design review, row 15) x (20 / 40)\ :sup:`2`
     - 2.3 mV
   * - M5 between landings over logic (*estimate*)
     - 9 mV x 0.21 (current density 0.6 against 2.85 uW/um\ :sup:`2`), 40 um
     - 1.9 mV
   * - top mesh at 20 um (*estimate*)
     - 8.4 mV x (20 / 29)\ :sup:`2`
     - 4.0 mV

The logic power is replaced by the figure from the workload run's activity
once it exists.

DFT
---

Full scan, with chains stitched by location:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain (*estimate*)
     - clock
   * - slice
     - 16
     - about 230 (3,700 / 16)
     - ``clk``
   * - top, chains 64 to 70
     - 7
     - about 330 (2,300 / 7)
     - ``clk``
   * - top, chain 71
     - 1
     - about 200, the ring node alone
     - ``ring_clk``

Chain 71 holds every ring-domain flop and nothing else, since the two clocks
are asynchronous in shift too. Every ICG takes ``scan_en`` as its test enable.
The only unscanned flops are the four of the two reset synchronizers. The
longest chain sets a load of about 330 shifts, 3.3 us at 100 MHz.

Revision B
----------

Revision B cedes a full-height strip at the east edge, worth a tenth of the
top column's free area in revision A (its area less its SRAMs and placed
cells). With the estimate above that is
(6,309 − 1,404 − 1,100) / 10 = 381 um\ :sup:`2`, so the strip is
381 / 140.2 = 2.7 um wide. The final width is taken from revision A's placed
column.

It is built from revision A's routed database, with the same RTL and the
same slice GDS. The column's logic is placed again in 42.3 um, at about 42%,
and the M7 straps in the strip are removed. Every south, west and north pin
keeps its position and layer. The ``pm_`` pins move with the east edge and
may slide along it, in order.
