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

This page started as the plan, written before the design was built, and now
describes the design as built. The derivations are kept. A figure that comes
from a run names its run record, and a figure marked *estimate* still rests on
cell counts, cell sizes or layer data alone. The slice and both revisions of
the top pass their whole sign-off at 800 MHz and at 900 MHz (Release 2.1,
runs), on release 2.0's layouts. Figures in
the sections before The 900 MHz grade come from release 1.3's and 1.4's
layouts where they name those records. Some figures rest on
views rather than on the layout itself, and are marked *estimate* where they
are stated: paths through the manifest and payload
SRAMs are timed on the kit's typical-only SRAM models, the top is timed on
the slice's Liberty models, and the top's drop draws each slice's current at
the pin shapes of its abstract.

The RTL is frozen at commit ``2d68834``, the last change that a sign-off
report called for (the log pointer's qualified capture). A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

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
     - the die (revision A), ``plp_top_b`` (revision B, made from revision
       A's routed layout)
     - the four slices, the east column logic, two 256x64 manifest SRAMs,
       the ring node in the west strip

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``clk``
     - 1.25 ns, or 1.111 ns in the 900 MHz grade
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
flops see, so that both levels leave reset at the same edge. No control output
is unknown after reset in the four-state check (Four-state reset check).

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
- the host FIFO and the replay FIFO (``FIFO_DEPTH`` entries, set to 12)
- the replay header decode, which reads the lane's own copy of the header
- three facing SRAM pairs (parity stripes 0 and 1, parity stripes 2 and 3,
  fragment SRAMs 0 and 1) with the read-modify-write logic in the corridors
  between them, and the write data register and egress mux, which serve all
  six SRAMs
- the insert delay stage and the three manifest staging entries
- the ``xe_lane`` register, the lane CRC (``crc_lane``) and the header port
  (``hdr_lane``)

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
beats still in flight do not delay it. The workload run measures 9 cycles
(``holdup_cycles``, Testbench, Figures) at FIFO depths 4 and 12 (Throughput
at FIFO depths 4 and 12). The missed edge is counted, not measured.

Full flush
~~~~~~~~~~

With eight fragments, four parities and the manifest, the flush is
8 x 66 + 4 x 258 + 5 = 528 + 1,032 + 5 = 1,565 beats. With a beat every cycle
the last beat leaves at edge 9 + 1,564 = 1,573, or 1,574 with the late
asynchronous edge. Against the bound of 1,700 cycles that leaves 126 cycles
(7%). The workload run measures 1,573 cycles with no empty cycle between the
first and the last beat (``flush_cycles`` and ``flush_gap_cycles``,
Testbench, Figures), at both FIFO depths.

A trailer can be picked five cycles after its image's last payload beat (the
CRC turnaround). The last payload beat's lane contributions leave the slices
at P + 4 and reach the top's input register at P + 5. The fold of four
weighted lanes into the image's CRC is combinational between that register and
the command register, which takes the trailer word at P + 6, so the trailer is
picked at P + 5. The scheduler keeps a second image in flight, and every
fragment or parity image has at least 66 beats, so the younger image fills
those four empty picks. The manifest's header and three payload beats fill the
last parity's four, and the manifest trailer, whose CRC comes from the
entries, follows once no other image is in flight. The program stream therefore
carries a beat every cycle from the first header to the last trailer when no
die is busy and no host beat is pending.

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

Every lane carries the replay header word and each slice decodes its own
copy, so no replay beat waits for the top. By these loops depth 4 is the
smallest depth at full throughput (a depth of 3 would lose a quarter of the
replay rate).

FIFO depth
~~~~~~~~~~

Nothing stalls the drain of either FIFO, so the replay FIFO never holds more
than one entry and the host FIFO no more than two (Boxer-PLP design review,
row 28). The credits above bound the top's count, not the occupancy. The depth
therefore moves the slice's size and not its throughput. The testbench's
twelve runs pass at depths 4 and 12 with the same workload figures, and the
check fails at depth 2 (Throughput at FIFO depths 4 and 12).

.. list-table::
   :header-rows: 1

   * - depth
     - logic cells
     - registers
     - cell area (um\ :sup:`2`)
   * - 4
     - 6,639
     - 2,601
     - 1,218
   * - 8 (planned)
     - 8,361
     - 3,673
     - 1,613
   * - 12 (set)
     - 10,004
     - 4,745
     - 1,997

The figures are those of the slice's synthesis (Slice synthesis at FIFO
depths 4 to 12, Results). Each entry adds about 270 registers (a 128-bit
entry in each FIFO with its control bits) and about 420 logic cells.

Pick and debit
~~~~~~~~~~~~~~

Every pick needs the last debit, so pick and debit close in one cycle. Only an
image start compares against the uncommitted budget and subtracts from it,
while the round robin over 64 dies runs beside it. The loop is a 28-bit
compare and subtract followed by a select. At synthesis the top's latest path
ran from the scheduler's active image register through the round-robin search
into the die field of the command register, with 2 ps to spare (Slice
synthesis at FIFO depths 4 to 12, Findings). After routing the top meets
1.25 ns with +36.3 ps at SS in revision A and +36.6 ps in revision B
(Release 1.3, runs).

Size
----

The requirements estimate about 26,000 cells a slice and 16,000 for the top
(Boxer-PLP requirements, Size). No accepted FIFO depth reaches that. The
slice synthesizes to 6,639 logic cells at depth 4 and 10,004 at depth 12
(Slice synthesis at FIFO depths 4 to 12, Results). Sign-off's size check
counts the top's synthesis from the current RTL at 13,492 cells, 13,482 of
them logic cells (buffers and ties aside, the slices not counted), with
2,977 registers (Release 1.4, runs). Release 1.3's RTL gave 13,011, and
release 1.2's netlist, from which the top is laid out, holds 13,055. The plan's estimate of about 22,300
cells besides the flops was wrong, because the slice's datapath maps to
registers, multiplexers and the lane CRC with few other cells.

``FIFO_DEPTH`` was set to 12, the accepted depth nearest the planned slice
size. The synthesis record had argued for keeping 8, since throughput is the
same. No logic was added to approach the estimate. The specification's limits
plan 20,000 cells for the slice, twice its 10,004 logic cells at RTL freeze,
and 26,000 for the top, about twice its 13,055 cells then, and the size check
allows 1.5 times the planned count.

After scan and placement the routed slice counts 12,256 cells with 4,745 scan
flops (Slice from placement to GDS, Results). Hold repair added 3,022 delay
cells to the slice and 7,531 to the top at release 1.0, 673 and 2,131 at
release 1.1, and 612 and 1,430 at release 1.2 (Hold repair, below). The placed top counts 18,895 cells with its channel repeaters (Top
repeaters in the channels and scripted clock trunk, Results).

Floorplan
---------

The outline is a wide rectangle. The four slices stand in a row along the
south edge, a channel between each pair, with the top's logic and SRAMs in a
full-height east column. Thin strips under, over and west of the slices hold
the port buffers, the clock trunk and branches, and the ring node. The
floorplan scripts compute every size below from the netlist and the kit's
views when they run.

Slice outline
~~~~~~~~~~~~~

The slice's core holds its synthesized cells and its SRAMs at 53%
utilization, with the height at 0.8 of the width. The width is rounded down to
eight sites (0.432 um) and the height to rows (0.27 um).

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - item
     - arithmetic
     - value
   * - six 256x128 SRAMs (16.72 x 84 um)
     - 6 x 1,404.5
     - 8,426.9 um\ :sup:`2`
   * - synthesized cells at depth 12
     -
     - 1,997.4 um\ :sup:`2`
   * - cells and SRAMs
     -
     - 10,424.3 um\ :sup:`2`
   * - core at 53%
     - 10,424.3 / 0.53
     - 19,668.5 um\ :sup:`2`
   * - core width
     - (19,668.5 / 0.8)\ :sup:`1/2` = 156.80, down to 362 x 0.432
     - 156.384 um
   * - core height
     - 19,668.5 / 156.384 = 125.77, down to 465 rows
     - 125.55 um
   * - slice outline, 0.54 um margin on each side
     -
     - 157.464 x 126.63 um

The core is 53.1% full at the floorplan. The synthesized area is that of the
netlist before the scan swap, taps and hold cells, and the routed slice
stands at 58.4% after its last repair round (Slice from placement to GDS,
Results). The plan's first estimate was 166.2 x 133.2 um from 26,000 cells.

SRAM band
~~~~~~~~~

The six SRAMs stand in a band across the slice, MY and R0 in turn, in three
facing pairs whose pin edges face a 12 um corridor. The pairs are parity
stripes 0 and 1, parity stripes 2 and 3, and the fragment SRAMs, west to
east. Each SRAM has a 1.5 um halo.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - um
   * - pair
     - 16.72 + 12 + 16.72
     - 45.44
   * - band, pairs only their halos apart
     - 3 x 45.44 + 2 x 3
     - 142.32
   * - gap at each side of the band
     - (156.384 − 142.32) / 2
     - 7.03
   * - band bottom above the core's south edge (column band)
     - 16, on the 0.048 um grid
     - 15.97
   * - band top
     - 16.512 + 84 from the slice's south edge
     - 100.51
   * - north band
     - 126.09 − 100.51
     - 25.58

The plan spread the pairs with four equal gaps of 7.2 um. As built the pairs
stand back to back, because rows between two pairs would be cut off from both
corridors, and the spare width goes to the edges. The column band grew from
12 to 16 um to hold the column registers together with the host and replay
words that cross to them.

The write data register and the egress mux serve all six SRAMs, so every
corridor also carries wires between the north and south bands, which cannot
cross the SRAMs on M2 to M4. The first routes left up to 895 violations at the
mouths of the middle corridor (Slice from placement to GDS, Runs). Global
placement now runs at a density of 0.40 and holds each corridor, 6 um beyond
the band at both mouths, and the south band under the middle pair to 45%. The
limits are removed before legalization.

Slice pins
~~~~~~~~~~

All slice pins are on M5, spread evenly over the M5 tracks that the supply
straps leave free, from 1 um inside each corner.

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - edge
     - pins, west to east
     - from (um)
     - to (um)
   * - south
     - ``hw_word[0..127]``
     - 1.02
     - 32.03
   * - south
     - for each bit: ``xi_col``, ``pg_word``, ``xe_col``
     - 32.27
     - 125.20
   * - south
     - ``rp_word[0..127]``
     - 125.44
     - 156.44
   * - north
     - ``xi_lane``, ``xe_lane``
     - 1.02
     - 77.44
   * - north
     - ``clk``
     - 78.73
     -
   * - north
     - commands, ``rst_n``, ``scan_en``, ``ins_data``, ``crc_lane``,
       ``hdr_lane``
     - 79.74
     - 145.79
   * - north
     - ``scan_in`` and ``scan_out``, chain by chain
     - 146.08
     - 156.44

The south edge holds 640 pins at about 0.243 um and the north edge 489. The
plan put the crossbar column ports after the stream words. As built they are
interleaved bit by bit with the program words, so the column register of a
bit sits between its host and replay pins and next to its crossbar pins. The
positions are those of the routed slice of the run in Slice from placement
to GDS.

Strips, channels and the east column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's positions snap to 0.432 um, where sites and M5 tracks are in step,
so every slice's M5 pins land on the top's M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - region
     - size
     - derivation
   * - south strip
     - 2.97 um (11 rows)
     - port buffers and the first crossbar repeaters, landing room for the
       wires that turn up from the slices' south pins
   * - north strip
     - 4.05 um (15 rows)
     - clock trunk and branches, scan port buffers, landing room for the 489
       north pins of each slice
   * - west strip
     - 10.368 um
     - 10 um rounded up. Ring node, reset synchronizers and the logic that
       feeds only them, fenced there during global placement.
   * - channels between slices
     - 10.152 um
     - slice pitch of 157.464 + 10 um, rounded up to 167.616 um
   * - channel at the east column
     - 11.88 um
     - 12 um rounded down. The command and lane CRC registers stand at the
       column's side.
   * - east column
     - 47.52 um
     - from the top's cell area, below

The wires crossing the channel between slices k and k + 1 are the crossbar
words between a column on one side and a lane on the other,
2 x 2 x 32 x (k + 1)(3 − k) (384, 512 and 384), and the commands and lane
CRCs of slices 0 to k, about 200 each (38 command bits, 64 insert bits,
32 CRC bits and 64 header bits). The totals are about 584, 912 and 984, and
800 at the east column, 3,280 channel crossings in all.

The east column must hold the 96 south pins under it (32 stream controls and
64 ``die_busy``) at 0.384 um from 2 um inside its west edge, with a 3 um
margin and the revision B strip, and the top's cells and SRAMs at the slices'
53%. The cells decide it, where the plan had taken the pins.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - item
     - arithmetic
     - um
   * - pin span
     - 2 + 95 x 0.384 + 3
     - 41.48
   * - width for the pins and a tenth of the free area
     - (41.48 − 0.1 x 1,404.5 / 133.65) / 0.9
     - 44.92
   * - width for cells and SRAMs at 53%
     - (1,959.4 + 1,404.5) / 0.53 / 133.65
     - 47.49
   * - column width, rounded up to 0.432 um
     - 110 x 0.432
     - 47.52

The top's cell area of 1,959.4 um\ :sup:`2` is the synthesized netlist's at
the frozen RTL, from the floorplan's outline report of the layout that the
sign-off runs read. It includes the ring node's cells, which stand in the
west strip. The two manifest SRAMs (16.72 x 42 um) stand MY, one above the
other, at the column's north end against its west side (lower edges at
44.59 and 89.57 um), with their pins facing the logic to the east.

Die
~~~

.. list-table::
   :header-rows: 1

   * - direction
     - arithmetic
     - um
   * - width (revision A)
     - 10.368 + 3 x 167.616 + 157.464 + 11.88 + 47.52
     - 730.080
   * - height
     - 2.97 + 126.63 + 4.05
     - 133.65
   * - width (revision B)
     - 730.080 − 69 x 0.054
     - 726.354

The slices' lower left corners are at x = 10.368, 177.984, 345.6 and
513.216 um, all at y = 2.97 um, as placed in the run of Top repeaters in the
channels and scripted clock trunk. The plan's first estimate was
761.8 x 140.2 um.

Die pins
~~~~~~~~

- South edge, over slice j: the 384 stream pins of column j on M5, each
  straight over the slice pin it feeds. Die bit 128l + 32j + k sits over bit
  32l + k of the slice's word bus. The host and replay words are at about
  0.243 um, and the program words, between which the slice's crossbar pins
  lie, at about 0.73 um.
- South edge, under the east column: the stream controls, then
  ``die_busy[0..63]``, on M5 at 0.384 um from 684.56 um to about 721.0 um.
  The floorplan stops with an error if a south pin reaches within 1 um of the
  revision B strip, which starts at 726.354 um.
- North edge: ``scan_in`` and ``scan_out`` chain by chain on M5, the 32 of
  slice i straight over its own scan pins and the top's 16 over the east
  column from 684.56 um.
- East edge: the 52 ``pm_`` pins on M4, spread from south to north.
- West edge: ``clk`` on M4 at the height of the north strip's middle
  (131.6 um), where the trunk runs, and ``rst_n``, ``scan_en`` and the
  ``ring_`` pins below it.

The order of every pin group is given in the interface specification (Pin
order).

Timing between the levels
-------------------------

The slices are closed on their own and then placed as timing models, so each
slice port gets a budget derived from the top's. Every budget counts from the
mean clock arrival at the port registers, and the spread of those registers
about their mean (25 ps, see Clocking) is checked apart from the budgets.

Between a die pin and a slice pin the top adds a south-strip buffer and about
3 um of wire, about 40 ps at SS (*estimate*), so a slice port on a die pin
gets the top's budget plus 40 ps. A slice port that meets another slice or the
east column has a full cycle between registers, of which each slice keeps
400 ps between its register and its pin. The slice's constraints give:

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

In ``shift`` every port takes 40% of the 10 ns period. Minimum delays are 0,
except at the pins that the top drives from registers (``xi_lane``,
``xe_col``, ``cmd_*``, ``ins_data``, ``rst_n``): since release 1.1 these
take a hold budget from the top's routed layout, the least arrival at FF over
the four slices and both revisions less 10 ps (8.5 to 94 ps,
constraints/plp_slice.budgets.tcl, generated by ``make slice-budgets``). The
host and replay words and the scan pins, fed from the block's ports, keep 0,
as the top's port budgets require. The budgets move hold repair between the
levels and cannot make it unsafe: the top times every slice pin against the
hold arcs of the slice's model, and flat timing checks both levels together
(Slice hold budgets, runs). ``die_busy`` (500 ps), the stream controls and the ``pm_`` pins
(600 ps) end at registers in the east column and are not slice ports.

The layout flow reads the constraints in a mode of its own, with ``scan_en``
free so that the shift paths get hold repair. There alone the paths from
``scan_en`` take eight core cycles for setup (the 10 ns shift cycle), because
at 1.25 ns they set the top's placed WNS to −127.1 ps (Scan enable in the
flow's own mode). The sign-off modes never read that exception.

The crossbar leaves 450 ps between the pins of two slices. The worst word
leaves the column at the south edge of slice 0, turns up about 140 um and runs
about 550 um across to the north edge of slice 3, about 690 um in all, with
repeaters only in the south strip and the channels (the plan's lengths, from
the first outline). Repeated M6 and M7 at SS take about 0.4 ps/um
(*estimate*, from the layers' 11.9 to 12.5 ohm/um and 0.15 to 0.18 fF/um with
a buffer every slice pitch), so:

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

The routed top meets these paths with the slices' timing models, with
+36.3 ps setup and +4.9 ps hold at sign-off in revision A (Release 1.3,
runs). Timed flat across the levels with each slice's own parasitics, they
meet with +40.6 ps setup at SS and +1.1 ps hold at FF, and revision B with
+40.7 ps and +1.1 ps (Release 1.3, runs).

Hold repair
~~~~~~~~~~~

Each stage that repairs hold (the tree, global route and the ECO on the
routed layout) times as sign-off does, and repairs only the ends under its
margin. Since release 1.1 the stages read the constraints again once their
parasitics are loaded, so that the port budgets count from the register that
sign-off picks; the routed layouts are extracted by the open layout tool's
extractor with the kit's via resistances, as sign-off extracts; the clock
gates' Liberty passes the clock as sign-off's does; and the router times the
inputs of a gate that carry one signal one by one. On release 1.1's layouts
the ECO then read sign-off's worst 100 hold ends within 0.1 ps in the slice
and 0.8 ps in the top (Hold repair against sign-off: correlation, After). On
release 1.3's layouts the slice's ECO reads them within 1.8 ps (Boxer-PLP,
Targets and results), and the timing sessions of the top's fix within
0.2 ps (Release 1.3, runs). The stages before the ECO repair to 0 ps; the
ECO keeps 1 ps in the slice and 5 ps in the top, each from the measured
spread, and nothing pads an end that meets its margin. With the
slice's hold budgets, the whole design held 4,823 delay cells at release
1.1 (4 x 673 in the slices and 2,131 in the top) against 19,619 at release
1.0. The top's stages before the ECO leave out the inputs that are timed
from the core's mean clock arrival, because the ECO's clock balance moves
that reference later, and the ECO repairs them on the balanced clock. With
that, release 1.2 held 3,878 (4 x 612 and 1,430), and release 1.3 holds the
same, since its fix adds no cell (Boxer-PLP, Targets and results). Most of
the top's are on its input ports, whose minimum delay is 0 at the mean clock
arrival, and most of the slice's on the scan chains' shift paths
(Hold-cell account, Spare banks in the layouts, runs).

Repeaters
~~~~~~~~~

The top has only M6 and M7 over the slices and no rows there. Every net on a
slice's crossbar, command, insert, lane CRC, header or reset pin, and every
net between the west strip and the east column, gets one BUFx4 in each channel
between its driver and its farthest load. A load that placement put into a
strip just short of a channel centre is served from that channel. The
repeaters and their nets are kept from repair, which had put them into the
north strip and missed by about 550 ps. A crossbar word between the column
and the lane of one slice crosses no channel and stays unbuffered.

Each net keeps one height, its lane, in every channel, so that each stretch
over a slice runs straight on M6. The lanes fill the slices' height evenly,
nets to north pins in the upper part. With the height on the line from
driver to load, a third of the long wires ran 1.2 to 2 times their length
down to a free track and back, and 19 pins were too slow at SS (Top:
repeater lanes, strip supply and clock balance, runs). The flow places 3,358
repeaters on 1,698 nets in the channels at x = 172.9, 340.5, 508.1 and
676.7 um. After routing, the repeaters whose loads see more than 80% of the
320 ps slew limit grow to BUFx12f, and a BUFx12f stands beside each register
or slice pin whose wire to the first channel is that slow. Sign-off finds no
pin over the limit.

Clocking
--------

At the top a trunk runs from the ``clk`` pin on the west edge along the middle
of the north strip to the middle of the die, x = 365.3 um, with 5 BUFx12 at
most 90 um apart. From its end six branches of equal length and buffer count
(414.8 um, 5 BUFx12 each) feed the four slice clock pins, the centre of the
east column's registers and the centre of the west strip's registers. A
shorter branch first runs away from its end along the north strip and comes
back. Trunk and branches carry a double width and spacing rule. The plan had
estimated a trunk of about 380 um and a longest branch of about 360 um.

The tree builder works only below the column and west branch ends, behind the
clock gates and on ``ring_clk``, bounded to 25 ps of skew. It did not balance
the gated trees against the column's own and left the gated registers up to
240 ps late, so each clock gate takes its clock at the column branch's end.

In the slice the tree is built of SLVT buffers. In the run that chose them
they cut its insertion from 402 to 419 ps with LVT to 266 to 283 ps (Slice
from placement to GDS, Runs). Each SRAM clock pin gets a BUFx8 of its own,
fed from the net two buffers above the leaf nearest it, so that the SRAM is
clocked about one buffer ahead of the flops that take its read data.
Hung directly on a leaf net, an SRAM pin loaded it like forty flops and
clocked the registers below it about 15 ps late (Slice port-register clock
spread, runs). At the top the manifest SRAMs first joined a branch net and
were clocked about 290 ps ahead of the column's registers (Top repeaters in
the channels and scripted clock trunk, Clock). Since release 1.2 each has a
clock buffer of its own, as the slice's SRAMs have (Spare banks in the
layouts, Faults found with the banks in).

The branches are of equal length but not of equal delay once routed, and the
slices' port registers are clocked their insertion after the slice clock
pins. The slice's views carry that insertion beside each timing model (the
port registers' mean late clock arrival behind the pin). In release 1.2's
slice, which release 1.3 ships unchanged, it is 293.0 ps at SS and 187.8 ps
at FF (Spare banks in the layouts, Faults found with the banks in). In the
repair round on the routed top, each early slice branch gets buffers until
it lies within half a buffer of the latest slice pin, and the column's
branch until its port registers lie within half a buffer of that pin plus
the insertion (Top: repeater lanes, strip supply and clock balance, runs).
Balanced at the tree on estimated wires, the slice pins came 100 ps later
once routed and the column 70 ps late, so the balance waits for the route.

Registers on port paths at both levels must lie within 25 ps of their mean,
at SS and at FF. The plan split that budget as follows (*estimate*, with about
0.32 ps/um of branch from the design review, row 14):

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

Measured on the routed layouts of both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - check
   * - slice port registers about their mean
     - 7.8 ps
     - 8.2 ps
     - ``make check-slice-skew``
   * - port registers about their mean, flat across the levels
     - 13.5 ps
     - 12.6 ps
     - ``make check-flat``

The flat figures are those of release 1.3's release run for revision A,
and revision B reads 13.8 ps and 12.4 ps (Release 1.3, runs). The slice's
figures come from its own check on the same layouts (Boxer-PLP, Targets and
results). Sign-off's clock checks pass at every level, each with its own
registers (Release 1.3, runs).

Power
-----

- Slice: M1 and M2 rails and M5 strap pairs (0.12 um wide, 0.072 um apart)
  at a 5.4 um pitch. The M5 straps cross the SRAMs' M4 supply rails. The
  slice's supply pins are the points where the top's M6 lands on its M5
  straps, 377 shapes of 0.12 x 0.288 um a rail, generated from the top's
  routed layout (``make feed-points``) and checked against both revisions
  (``make check-landings``).
- Top: M1 and M2 rails, with M3 and M5 straps at 5.4 um in the channels and
  the east column. The strips under and over the slices have no M5, where
  the pins reach the slices, so their rails rise on the M3 straps to an M6
  pair along each strip. Over the slices an M6 mesh at 10 um, starting just
  inside their south edge, lands on the slices' M5 straps, and M7 straps at
  20 um cover the whole die and carry the supply pins. The plan's 20 um over
  the SRAM bands and 40 um over the logic proved too sparse (Top: repeater
  lanes, strip supply and clock balance, runs). The manifest SRAMs get an M7
  pair over their middle and their own M5 straps at 1.08 um and M6 straps at
  5 um, since fed from the column's grid alone they read 1.19% (The drop
  between the levels, runs).
- The static drop is split as 0.8% in the slice and 1.2% at the top, 2% per
  rail in all. At 0.7 V that is 5.6 mV and 8.4 mV.
- The slice's drop analysis is fed at the points where the top's M6 straps
  land on its M5 straps (377 a rail, generated from the top's layout into
  the slice's sign-off configuration), so the slice's share includes the M5
  between them.

Sign-off measured, on the workload's activity: the slice at 42.18 mW and
0.36% of drop at its landings (VDD, 0.26% on VSS), and revision A of the top
at 184.969 mW with the slices and 0.50% of drop (VDD, 0.52% on VSS). The
figures come from the whole runs on release 1.3's layouts (Abort acknowledge
in metal, Sign-off, and Boxer-PLP, Targets and results). The top's worst
point was last located in release 1.1's run, at a channel repeater between
slices 0 and 1 (Release 1.1, Excerpts). The top's figure is an *estimate* in
one respect: the analysis draws each slice's current at its 377 pin shapes a
rail, in proportions of its own, not as the slice's cells draw it. The two
levels' drops add to under 0.9% against the 2% of the requirements. The
plan's figures follow.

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
     - 8 mW for 3,700 flops, scaled to 4,745
     - 10 mW
   * - slice
     - 6 x 4 + 10
     - 34 mW
   * - top logic (*estimate*)
     -
     - 6 mW
   * - die (*estimate*)
     - 4 x 34 + 2 x 2.5 + 6
     - 147 mW, 210 mA
   * - M5 between M6 landings over an SRAM (*estimate*)
     - 9 mV at 40 um (the design review, row 15) x (20 / 40)\ :sup:`2`
     - 2.3 mV
   * - M5 between landings over logic (*estimate*)
     - 9 mV x 0.21 (current density 0.6 against 2.85 uW/um\ :sup:`2`)
       x (20 / 40)\ :sup:`2`
     - 0.5 mV
   * - top mesh at 20 um (*estimate*)
     - 8.4 mV x (20 / 29)\ :sup:`2`
     - 4.0 mV

The measured figures above take the place of the logic estimates.

DFT
---

Full scan, with chains stitched by location:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - clock
   * - slice
     - 16
     - about 297 (4,745 / 16)
     - ``clk``
   * - top, chains 64 to 70
     - 7
     - about 330 (2,300 / 7, *estimate*)
     - ``clk``
   * - top, chain 71
     - 1
     - the ring node alone
     - ``ring_clk``

Chain 71 holds every ring-domain flop and nothing else, since the two clocks
are asynchronous in shift too. Every ICG takes ``scan_en`` as its test enable.
The only unscanned flops are the four of the two reset synchronizers. After
the clock tree each slice chain keeps its flops but visits them leaf net by
leaf net, which cut hold repair from 4,225 cells to 1,855 in that run (Slice
from placement to GDS, Runs). The top's chains keep their placement order.
Every chain of both levels shifts its pattern in the scan shift simulation
(``make check-scan``, Scan shift through every chain, runs). In release 1.3's
layouts the 72 chains hold 21,949 flops, from 184 to 399 a chain, in both
revisions (Release 1.3, runs), and chain 69 grew from 398 to 399 flops with
the fix's flop (Abort acknowledge in metal, The fix in metal).

Spare cells
-----------

Each level keeps banks of spare cells in its base layers, so that a fix found
after the base masks costs only metal. A bank holds enough to rebuild a small
piece of control logic without a new base cell. Every cell is LVT, the Vt of
the design's flops, so that a spare times like the logic it patches. The
spares add about 2% of a level's cell area (Counts, below), which leaves the
SLVT share far below its limit of 32%.

.. list-table:: One bank (flow/spares.toml)
   :header-rows: 1

   * - kind
     - cell
     - count
     - width (um)
   * - inverter
     - ``INVx1``
     - 2
     - 0.324
   * - buffer
     - ``BUFx2``
     - 1
     - 0.270
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 1.296
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0.864
   * - 2:1 mux (with a spare inverter on the select)
     - ``AO22x1``
     - 1
     - 0.486
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1.296
   * - scan flop, scan pins tied
     - ``SDFHx1``
     - 1
     - 1.350
   * - flop with reset
     - ``DFFASRHQNx1``
     - 1
     - 1.404
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 0.324

A bank is 16 cells in two rows, the gates below (3.888 um) and the XNOR, the
flops and the tie cells above (3.726 um), so 2.056 um² in all. Two rows of
under 4 um also fit the 5 um column between the slice's west SRAM and the
core edge.

Counts
~~~~~~

Each level gets spares of about 2% of its standard-cell area in release
1.1, in whole banks:

.. list-table::
   :header-rows: 1

   * - level
     - cell area, release 1.1 (um²)
     - 2% (um²)
     - banks
     - spare cells
     - spare area (um²)
   * - slice
     - 2,757.8
     - 55.2
     - 27
     - 432
     - 55.5 (2.01%)
   * - top
     - 3,105.4
     - 62.1
     - 31
     - 496
     - 63.7 (2.05%)

The shares in the table are of release 1.1's cell area. Against the cell
area of release 1.3's layouts, spares included, the same banks take 1.98%
in the slice and 2.06% at the top (Release 1.3, runs).

The banks are placed after the first global placement and before any
repair. They first cover every register and every cell of the control units
within 30 um, and the remaining banks go to the control units' cells that lie
farthest from a bank. The control units are the command decode
(``u_replay_decode``), the FIFO control (``u_host_fifo``, ``u_replay_fifo``)
and the read-modify-write control (``u_rmw``) in the slice, and the scheduler,
budget, CRC fold, manifest and ring node (``u_sched``, ``u_budget``, ``u_crc``,
``u_manifest``, ``u_ring``) at the top. A unit's cells are its registers and
every cell in the data cone of those registers, back to the previous
registers. In the slice 21 banks cover and 6 add to the control units, at
the top 12 cover and 19 add (reports/spares.tsv of each level).

Reach
~~~~~

Every register and every cell of a control unit must lie within 40 um
(Manhattan) of a spare of every kind. The 30 um of the placement leaves room
for the width of a bank and for legalization.

The limit follows from the cost of the wire at SS. A fix through a spare at
40 um adds two legs of at most 40 um on M2 to M5. On M3 (36.3 ohm and
0.154 fF a micron) a leg is 1.45 kohm and 6.2 fF. An ``INVx1`` at SS that
drives one leg and a pin takes about 45 ps, the wire's own delay adds about
4.5 ps, and the driver of the first leg sees 6.2 fF more, about 25 ps for an
x1 gate. A spare gate at the full reach therefore costs about 80 ps at SS.
In release 1.1 the registers of the control units had at least 157 ps of
setup slack at SS (``u_budget`` at the top, and 219 ps for ``u_rmw`` in the
slice), and 95% of them more than 248 ps, so a fix at the full reach still
meets timing. A larger reach would exceed the worst of those slacks.

Tie-off and isolation
~~~~~~~~~~~~~~~~~~~~~

- Every gate input, and the reset flop's set input, is tied high through the
  bank's ``TIEHIx1``. The flops' data, clock, scan enable, scan input and reset
  are tied low through its ``TIELOx1``, so the reset flop is held in reset and
  no spare flop is on the clock tree or on a scan chain.
- Outputs are left open, so no spare loads a functional net.
- Spares are placed FIXED and marked dont_touch, with their tie nets, so no
  later stage sizes, moves or removes them.
- Spare names are ``spare_bNN_KIND`` (``_0`` and ``_1`` for the pairs), and the
  tie nets are ``spare_bNN_high`` and ``spare_bNN_low``. Each level's list of
  spares (instance, cell, place) is written to the reports and the hand-off.
- ``make check-spares`` measures each rule on the final layouts of both
  revisions.

In revision B
~~~~~~~~~~~~~

No bank may stand in the strip that revision B cedes, so revision A's banks
keep at least 2 um west of revision B's east core edge. Revision B then holds
every bank of revision A at the same place, and its slices are revision A's
GDS with their own banks.

Release 1.3's fix
~~~~~~~~~~~~~~~~~

Release 1.3 closes an abort until firmware acknowledges it (Boxer-PLP
interface, States, Abort acknowledge). The change was sized for the spares
before it was written. It needs one register and six gates:

.. list-table::
   :header-rows: 1

   * - function
     - spare
   * - open abort (one flop, synchronous reset as in the rest of the core)
     - ``SDFHx1``, whose scan pins join a chain
   * - acknowledge decode, take_write with address 0x10 and data bit 1
     - two ``NAND2x1``, combined in the OAI below
   * - hold the flag unless acknowledged, !(flag & !ack)
     - ``OAI21x1`` and an ``INVx1`` for the flag's true value
   * - set on hold-up, clear on reset
     - ``AOI21x1``
   * - END_REPLAY gated by the flag
     - ``AO22x1`` with one pair tied low, an AND2

The decode and the next-state logic reuse nets of the base: the register
unit's take_write and its two address nibble decodes, write data bit 1, an
inverted hold-up copy and a reset copy, all of which pass the register unit's
decode at about (706, 90) um. Every bank holds this set, so one bank suffices.
These banks lie within the 40 um reach (bank centre to cell, Manhattan):

.. list-table::
   :header-rows: 1

   * - cell of the change
     - banks within 40 um
   * - register unit, END_REPLAY decode (702.6, 97.5 um)
     - b15 (22.3), b19 (25.6), b26, b05, b03, b01
   * - register unit, ``end_replay`` (703.3, 44.8 um)
     - b07 (9.7), b27 (20.3), and nine more
   * - replay unit, ``end_pending`` (703.3, 44.3 um)
     - b07 (9.2), b27 (20.8), and nine more
   * - ring node, write data (7.8, 108.5 um)
     - b11 (3.9), b04 (9.1), b24, b22

Bank b19 (715.3, 87.8 um) sits beside the decode, the data bit and the reset
and hold-up copies, so the whole change goes there. Only the gated
END_REPLAY wire runs the 45 um down to its register. The ring node's banks
are not needed, since the change lives in the core half of the crossing.

Release 1.4's fix
~~~~~~~~~~~~~~~~~

Release 1.4 takes the core reset off the hold-up synchronizer (Boxer-PLP
interface, Resets). In release 1.3's netlist each of its two flops has a
synchronous reset gate in front of it: an ``AND2x2`` of the pm_holdup input
buffer and the inverted reset for the first stage, and a ``NOR2x1`` of the
first stage's inverted output and the reset for the second. Moving the reset
pin of each gate onto the net at its other input gives AND2(x, x) = x and
NOR2(y, y) = !y, which is the synchronizer without its reset. The change was
sized before it was written:

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - first stage takes pm_holdup
     - the existing ``AND2x2`` (709.8, 21.6 um), one pin moved
   * - second stage takes the first
     - the existing ``NOR2x1`` (704.4, 25.4 um), one pin moved

No spare is needed, so the banks keep the 489 spares that release 1.3 left.
Both nets are already routed to the gates, whose pins sit within 6 um of the
flops. Bank b00, whose cells lie 2 to 5 um from the gates, would hold an
inverter and a tie if a gate could not be reused.

Revision B
----------

Revision B cedes a full-height strip at the east edge worth a tenth of the top
column's free area in revision A. The free area is taken as the column's area
less its two SRAMs: 0.1 x (47.52 x 133.65 − 1,404.5) / 133.65 = 3.701 um,
rounded up to 69 sites of 0.054 um, 3.726 um. Read as the column less its
SRAMs and its placed cells, the share would be 2.428 um, so the strip cedes
at least a tenth under either reading.

Revision B is made from revision A's routed database, with the same RTL and
the same slice GDS (``make top-b``, Revision B, runs). The die and core lose
the strip, the rows end at the new core edge with new end caps, the rails,
the M6 straps and the one M5 strap in the strip are cut back, and the
cells that reached into the strip are placed again just west of it with
every other cell held. In release 1.3's layout these are the 1,327 cells
that sign-off's frozen check of ``plp_top_b`` counts as moved (Abort
acknowledge in metal, Sign-off). The 52 ``pm_`` pins move onto the new east
edge on M4, at their old heights and in their order. Every south, west and
north pin keeps its position and layer, and no M7 strap lay in the strip.
The sign-off configuration ``plp_top_b`` holds the logic, the pins and their
order to revision A's layout, with the ``pm_`` pins excepted.

The 900 MHz grade
-----------------

Release 2.0 is a faster grade of the same block: the core clock at 1.111 ns
(900 MHz) at SS with OCV and hold at FF, in both revisions, with new layouts
of the slice and of revisions A and B from one RTL. Scan shift and the ring
clock stay at 100 MHz, and the uncertainties, the port delays in ns, the
SLVT share, the slice's size and channels, the layers, the drop limit, the
cycle targets and revision B's strip are the specification's, as at 800 MHz.
The SRAMs' power in the drop and power checks scales with the clock (4.5 and
2.8125 mW against 4.0 and 2.5 mW). The
part drops in for release 1.4: the ports keep their cycle behaviour, and
each revision keeps release 1.4's outline, pin shapes, pin layers and pin
order. Both grades are signed off on the same layouts.

Budgets at 1.111 ns
~~~~~~~~~~~~~~~~~~~

The port budgets are fixed in ns, so every cycle that a port shares with
the outside loses the whole 139 ps. Inside the block a path between
registers has the period less the 30 ps setup uncertainty, before its setup
time and skew.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path class
     - outside
     - left at 1.25 ns
     - left at 1.111 ns
   * - register to register (pick and debit, round robin, CRC fold, budget options)
     - none
     - 1,220 ps
     - 1,081 ps
   * - host inputs into the east column (``hw_tuser`` to the budget)
     - 560 ps
     - 660 ps
     - 521 ps
   * - replay inputs and ``die_busy`` into registers
     - 500 ps
     - 720 ps
     - 581 ps
   * - ``pm_budget`` into registers
     - 600 ps
     - 620 ps
     - 481 ps
   * - ``pm_holdup`` into its synchronizer (a bound of one core cycle with no uncertainty)
     - 600 ps
     - 650 ps
     - 511 ps
   * - scan inputs and outputs in ``func`` (40% of the period)
     - 500 and 444 ps
     - 720 ps
     - 637 ps
   * - program outputs from registers
     - 440 ps
     - 780 ps
     - 641 ps
   * - slice pins of the crossbar, commands and lane CRCs, inside the slice
     - 850 ps
     - 370 ps
     - 231 ps
   * - the same between two slice pins, at the top
     - both slices' budgets
     - 450 ps
     - 589 ps
   * - ring crossing (bound of one core cycle, latency ignored)
     - none
     - 1,250 ps
     - 1,111 ps

The slice's pin budgets are the same at both grades, so the slice's own
share of a crossbar path shrinks by 139 ps at each end and the top's wire
between the slice pins gains it. On the commands and lane CRCs, which run
between a slice and the east column, the top keeps its 850 ps and the slice
alone loses the 139 ps. The slice met the tighter share at its first layout
(the ``xi_col`` outputs at +33.2 ps in the flow).

What the measurement showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's RTL, laid out with the flow aimed at 1.111 ns, met the grade
at both levels once routed (The 900 MHz grade, runs). The lane CRC after the
SRAM read mux and XOR tree missed by 16.4 ps at global route and met by
47.6 ps routed. The host input into the budget met by 2.3 ps at global route
before repair and by 63.2 ps routed. The pick and debit loop kept 85 ps or
more at every stage, the round robin 92 ps, and the replay command register
52 ps. The limits at sign-off were the top's inputs behind delay cells, at
+6.5 ps, from two causes in hold repair rather than in the logic.

What changes
~~~~~~~~~~~~

- RTL: nothing. No class misses at 1.111 ns, so each keeps its structure,
  and the pick and debit loop stays one cycle that uses the last debit. The
  reference model, the protocol models and the interface stand as they are.
- Constraints: the core period comes from ``CORE_PERIOD`` (1250 or 1111),
  and the one-cycle bounds on the asynchronous inputs and the clock crossing
  follow it. ``pm_holdup`` takes the power manager's 600 ps as an input
  delay outside shift mode. Since release 1.4 gave the synchronizer's first
  stage the pin alone, the flow's check of unconstrained ends stopped on
  that stage while the pin had no input delay.
- Flow: it aims at 1.111 ns, and the top is laid out from the current RTL's
  netlist. The scan inputs wait for the ECO's balanced clock, as the host and
  replay inputs do, and every hold repair keeps 20 ps of setup on the paths
  that it lengthens (Hold repair on the top's inputs, runs). Revision B's
  narrowing also moves tie cells out of the strip.
- The slice's hold budgets are taken again from the 900 MHz revisions.

What stays
~~~~~~~~~~

The floorplan, the slice outline and pins, the top's outline and pins, the
strips, channels and repeaters, the clock trunk and branches with the ECO's
balance, the supply grid, the scan plan and the spare banks are release
1.4's, laid out again. Sign-off's frozen check compares each revision's pins,
pin order and outline with release 1.4's (the DEFs under base/release-1.4,
cut from release 1.4's final layouts by scripts/pins_def.py).

Cycle counts
~~~~~~~~~~~~

With the RTL unchanged no cycle count moves. Hold-up to the first program
beat stays 9 cycles of the 10 allowed (10.0 ns at 900 MHz, 11.25 ns at
800 MHz), the full flush 1,573 cycles with no empty cycle, and throughput
per cycle is unchanged at FIFO depths 4 to 12. Times that the interface gives
in cycles shrink with the period: the shortest ``pm_holdup`` pulse that the
core must see is two cycles, 2.22 ns. The ring clock keeps its period, so a
ring round trip takes more core cycles (107 at 1.111 ns, against 95).

Risks
~~~~~

- Setup margins are thinner than at 800 MHz. The top's host inputs are its
  limit, and they depend on where hold repair puts its delay cells.
- Hold is thin. The ECO keeps 1 ps in the slice and 5 ps in the top, and
  sign-off reads +1.1 ps in the slice and +2.2 to +4.2 ps in the top, since
  the top's ECO times some ends up to 4.3 ps better than sign-off.
- Release 1.4's testbench stopped at 1.111 ns for faults of its own. Its
  core clock halved the period at each edge, and each half of 0.5555 ns
  rounded to 556 ps, so it ran at 1.112 ns. Its race grid's phase step
  stretched one ring cycle as if the 10 ns ring period held a whole number
  of core periods, which holds at 1.25 ns alone, so ``replay_holdup``, and
  with it coverage and mutants, were judged at 1.25 ns only in release 2.0.
  Release 2.1's testbench runs the core clock at the period passed and sets
  the phase for any period. Once it ran, a third fault showed: the race
  lines' last offsets were fixed in core cycles at 1.25 ns figures, and the
  50 ns line ended before END_REPLAY reached the core (testbench notes, The
  clocks at either grade). The RTL and netlists are the same at both
  grades.
- The own checks of throughput at FIFO depths 4 and 12 and of the four-state
  reset ran at 1.25 ns alone in release 2.0; from release 2.1 they run at
  1.25 and 1.111 ns.

Power recovery
--------------

Release 2.2 takes power out of release 2.1's block and keeps its function,
ports, pin positions, outline, limits and both grades. The figure to cut is
the non-macro power (sign-off's power less its macro part) on the held
testbench's workload: by 15% at 900 MHz at the slice and at each revision's
own cells, and at 800 MHz no level may rise. Release 2.1 draws 5.01 mW of
it in a slice and 7.53 mW in a revision's own cells at 900 MHz (Release 2.1
power breakdown, Sign-off's split). The changes below follow that
breakdown's shares.

Where it goes
~~~~~~~~~~~~~

- The testbench drives random data on ``hw_tdata`` and ``rp_tdata`` in
  every cycle without a beat. A slice's column register takes the host word
  in every cycle, the crossbar carries it to every lane, and the lane's two
  ingress registers take it again. The lane word then toggles the data pins
  of all 24 FIFO entries. In the slice the ingress registers draw 0.82 mW
  and the FIFO entries' data pins another 0.81 mW, against a push on 16% of
  cycles.
- In the top 1,463 flops with an enable hold their value on more than 99%
  of cycles, clocked every cycle. The top's flops draw 2.63 mW and its
  register tree 1.60 mW.
- The top's channel repeaters draw 2.02 mW, 1.56 mW of it on the crossbar
  nets into the slices' ``xi_lane`` pins, which carry the column registers'
  idle data.
- Delay cells draw 0.18 mW in the top and 0.02 mW in a slice, so a better
  balanced tree can save little there.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - change
     - what
     - why it holds the ports
     - breakdown row
   * - P1
     - Each FIFO's push data is the lane word ANDed with the registered
       ``push_host`` (host FIFO) or ``push_replay`` (replay FIFO). The lane
       word and ``xi_lane_q`` stay free running.
     - An entry loads only behind its gate, whose enable holds ``push_host``
       or the replay write, itself under ``push_replay``. There the AND
       passes the lane word unchanged, so every register keeps its value
       in every cycle of function mode. In shift the entries take their
       scan inputs instead (review row 65).
     - FIFO entry data pins and the lane word's buffer trees
   * - P2
     - Tried, not used: synthesis gates every set of 16 or more top flops
       that share an enable, with the kit's ICG, and the scan step joins
       each gate's test enable to ``scan_en``. The gates' registers are
       balanced to their branch by taps on the branch's tree and buffers
       behind the gates.
     - A gated register loads exactly where its enable mux did. Enables that
       are late or untimed keep their mux.
     - top flops and register tree
   * - P3
     - Considered, not used: the top ANDs each host word with
       ``hw_tvalid`` before the slices' ``hw_word`` pins, so that the column
       registers, the crossbar and the ingress registers stay still between
       beats.
     - A host word reaches a FIFO only three cycles after its accept, which
       needs ``hw_tvalid``. The slice's ``crc_lane`` differs in the first
       cycles after a core reset, which the top does not fold (review
       row 57).
     - top channel repeaters, slice column and ingress registers

   * - P4
     - After routing, each level's ECO stage swaps scan flops to their RVT
       twins where every pin keeps 30 ps (slice) or 60 ps (top) of setup at
       SS after the swap, and at the top every channel repeater but those
       grown for slew with 35 ps. A cell that misses its margin once
       swapped goes back to LVT. The swap leaves the routed wires as they
       are, since the twins differ only in their implant layers, and it
       comes ahead of the ECO's incremental route (review rows 59 and 60).
       Repair then runs for setup and hold, and once more on the ECO's own
       extracted wires. The top's flops keep more, because revision B's
       strip, which no repair follows, costs ends with under 150 ps of
       slack up to 34 ps.
     - Timing alone changes, and sign-off judges it.
     - slice and top flops, top repeaters
   * - P5
     - The slice's egress register (``xe_lane``) and lane CRC register
       (``crc_lane``) load behind clock gates that open while a source is
       selected, replay is set, or the register holds a nonzero word.
     - Without a select the egress data is zero, and outside replay so is
       the CRC's data and its CRC, so a held register equals a loaded one
       in every cycle.
     - slice egress and lane CRC registers

P1 and P5 change the slice's RTL, and P4 the layout alone. P4 and P5 were
added after the review, once P1 and P2 were measured short of the target,
and a second review of them gave design review rows 59 to 65.
P3 would change what the slices see on ``hw_word`` between beats, so its
equivalence reaches across the levels, and the review found that the slice's
600 ps budget on ``hw_word`` leaves 40 ps for the AND and the fan-out of
``hw_tvalid`` (Boxer-PLP design review, row 56). It is not used.

P2 was laid out four ways (Boxer-PLP release 2.2, Attempts at the top):

- Each gate at its branch's end clocked its registers 100 ps early and
  doubled the delay cells (review rows 52 and 53).
- Gates moved to taps on the branch's tree gave 10.4% at 900 MHz. With the
  RVT swaps of P4 this reached 15.1% in both revisions, but the gated port
  registers of ``hw_tuser``'s beat counts (``u_host.open_beats``) sat 32 to
  38 ps from the port registers' mean in flat timing, against 25 ps.
- A tree of their own for the gates, with buffers behind each gate, put
  ``u_replay.copy`` 157 ps early once routed.
- Taps and buffers behind the gates, with the port registers left ungated,
  met the skew limit, 24.3 ps at FF, and gave 12.6%. Revision B's strip then
  moved cells on the pick and debit paths, which missed setup by 10 ps in
  flat timing.

A sixth attempt, after the review, ANDed the crossbar's words with a
register of the stream's accepts (``hw_tvalid`` and ``hw_tready``, or
``rp_tvalid`` and ``rp_tready``), so that the channels between the slices
would carry the stream's words only in the cycle after their accept. One
register drove 512 gates over the die. Its layout missed setup at 138 ends
and hold at 1,269 ends of the ECO stage, needed 1,639 hold cells, and did
not route clean, and it would have needed new hold budgets at the slices'
``xi_lane`` pins. It is not used either.

The release therefore builds the top without P2, and the top's target stays
open (signoff/pending).

Checks
~~~~~~

- The held testbench passes unchanged at both grades, and coverage and
  mutants are judged at both.
- An equivalence run compares each level's new RTL with release 2.1's, and
  the synthesized and placed netlists with the new RTL.
- ``make check-scan`` flushes every chain through the new gates in shift.
- Timing and skew are judged by sign-off at both grades and flat. The gate
  enables add paths that end at the gate, ahead of the tree.
