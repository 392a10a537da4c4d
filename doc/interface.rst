Boxer-PLP interface
===================

Boxer-PLP keeps the open write state of a 64-die SSD controller: the partial
parity of four open stripes and up to eight parked fragments. On hold-up it
writes that state to idle dies as images, with a manifest, and at power-up it
takes the images back. This page gives what is seen at the ports and
registers of the block (``plp_top``) and of its lane slice (``plp_slice``),
with every number that verification needs.

Ports of plp_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns (800 MHz grade) or 1.111 ns (900 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 72
     - clk
     - scan chain inputs, 16 for each slice (bits 16i to 16i+15 for slice i), then 8 for the top
   * - ``scan_out``
     - out
     - 72
     - clk
     - scan chain outputs, same order
   * - ``hw_tdata``
     - in
     - 512
     - clk
     - host write data; lane i is bits 128i+127 to 128i
   * - ``hw_tuser``
     - in
     - 16
     - clk
     - operation, slot and row (see `Host write stream`_)
   * - ``hw_tvalid``
     - in
     - 1
     - clk
     -
   * - ``hw_tlast``
     - in
     - 1
     - clk
     - last beat of a host packet
   * - ``hw_tready``
     - out
     - 1
     - clk
     -
   * - ``pg_tdata``
     - out
     - 512
     - clk
     - program stream data
   * - ``pg_tdest``
     - out
     - 6
     - clk
     - die of the beat
   * - ``pg_tuser``
     - out
     - 2
     - clk
     - beat kind: 0 payload, 1 header, 2 trailer
   * - ``pg_tvalid``
     - out
     - 1
     - clk
     - no ``pg_tready``: ``die_busy`` is the flow control
   * - ``pg_tlast``
     - out
     - 1
     - clk
     - high on every trailer beat
   * - ``rp_tdata``
     - in
     - 512
     - clk
     - replay data
   * - ``rp_tvalid``
     - in
     - 1
     - clk
     -
   * - ``rp_tlast``
     - in
     - 1
     - clk
     - last (trailer) beat of a replayed image
   * - ``rp_tready``
     - out
     - 1
     - clk
     -
   * - ``die_busy``
     - in
     - 64
     - clk
     - bit d high: no new beat is picked for die d
   * - ``pm_holdup``
     - in
     - 1
     - async
     - hold-up request from the power manager
   * - ``pm_budget``
     - in
     - 24
     - clk
     - energy seed, unsigned; stable from a cycle before ``pm_holdup`` rises until ``pm_flushing`` rises
   * - ``pm_flushing``
     - out
     - 1
     - clk
     - a flush is running
   * - ``pm_done``
     - out
     - 1
     - clk
     - the last beat of the flush has left; stays high until core reset
   * - ``pm_short``
     - out
     - 1
     - clk
     - the seed was below the cost of the fragments and the manifest; stays high until core reset
   * - ``pm_remaining``
     - out
     - 24
     - clk
     - running budget, clamped to 0 and 16,777,215
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - request flit
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     -
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - reply flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     -

Every output is driven by a register. ``pm_holdup``, ``rst_n`` and
``ring_rst_n`` pass two-flop synchronizers; every other input is sampled by
a register in its own clock domain. A ``pm_holdup`` pulse must stay high for
at least two ``clk`` cycles to be seen by the core. A shorter one may be
missed, and so may one around the release of a core reset (Resets).

Slots and memories
------------------

The block holds twelve slots. A slot is valid or empty; only valid slots are
flushed.

.. list-table::
   :header-rows: 1

   * - slot
     - holds
     - image payload
     - place in each slice
   * - 0 to 7
     - fragment f of stripe s, slot 2s + f
     - 64 beats
     - fragment SRAM f, rows 64s to 64s + 63
   * - 8 to 11
     - parity of stripe slot − 8
     - 256 beats
     - parity SRAM slot − 8, rows 0 to 255

Each slice holds lane i (bits 128i+127 to 128i) of every slot in its six
256x128 SRAMs, indexed 0 to 3 (parity of stripes 0 to 3) and 4 and 5
(fragment SRAMs 0 and 1). The top holds the manifest in two 256x64 SRAMs
(low and high halves of a 128-bit entry at one address).

After reset every slot is empty. A slot becomes valid when a host beat with
operation XOR, load or park is accepted for it, or when a replayed image of it
passes its checks. It becomes empty when a release beat for it is accepted,
when a replayed image that names it fails, and when hold-up arrives in the
replay state.

States
------

.. list-table::
   :header-rows: 1

   * - state
     - code
     - entered
     - ``hw_tready``
     - ``rp_tready``
   * - replay
     - 0
     - after core reset
     - low
     - high when the replay FIFOs have room and ``pm_holdup`` is low
   * - normal
     - 1
     - ring command END_REPLAY in the replay state
     - high at most every second cycle, when the host FIFOs have room
     - low
   * - flush
     - 2
     - hold-up in the normal state
     - low
     - low
   * - done
     - 3
     - the last beat of the flush has left
     - low
     - low

The done state is left only by a core reset. A fall of ``pm_holdup`` during
a flush does not stop it. Firmware writes the twelve descriptors after
power-up, since the manifest SRAMs are not reset and an unwritten descriptor
holds whatever the SRAM holds.

Hold-up in the replay state aborts the replay: the replay FIFOs and the image
in progress are dropped, every slot becomes empty, and ``rp_tready`` stays low
while ``pm_holdup`` is high. An image whose trailer is accepted after the third
``clk`` edge before hold-up edge 1 (the first edge at which ``pm_holdup`` is
high) is still in progress, so it is dropped and sets no REPLAY_FAILED bit,
except when END_REPLAY cuts it short at hold-up edge 2 or 3 (Replay stream).
The block stays in the replay state and flushes nothing, because the images on
flash are still the valid copy. Once ``pm_holdup`` falls, firmware restarts
the replay from the first image, and only the restarted replay's END_REPLAY
enters the normal state.

Abort acknowledge
~~~~~~~~~~~~~~~~~

A ring write reaches the core after a delay that nothing bounds against
``pm_holdup``, so an END_REPLAY that firmware sent before a short hold-up
pulse can arrive after the abort. Such a command must not end the restarted
replay, which has rebuilt no slot yet. The core therefore keeps an abort open
from every hold-up until firmware acknowledges it:

- The abort opens at every rising ``clk`` edge at which the synchronized
  hold-up is high, in any state.
- It closes when the core takes a CONTROL write with bit 1 (ABORT_ACK) set
  while the synchronized hold-up is low, and at a core reset. A
  write with ABORT_ACK taken while the hold-up is high leaves it open.
- While it is open, END_REPLAY is ignored. The abort's state before the
  write counts, so a write of both bits with the abort open closes it and
  drops its own END_REPLAY.

The ring takes one request at a time and firmware sends the next only after
the reply, so the acknowledge always reaches the core after any END_REPLAY
sent before it. Whatever the delay of its delivery, an END_REPLAY sent before
an abort never enters the normal state, and the END_REPLAY of a replay
restarted after the acknowledge does, unless another hold-up comes.

Firmware replays as follows:

1. Send the images, then END_REPLAY. After its reply, read STATE.
2. A code of normal, flush or done means that END_REPLAY took effect.
3. The replay state means that an abort came. Read STATE until bit 2
   (hold-up) reads 0, write CONTROL = 0x0002 and, after its reply, send every
   image again from the first. Continue at step 1.

Firmware that learns of the abort earlier, from STATE or from the power
manager, acknowledges it in the same way before it restarts. This includes a
hold-up that is high when the core leaves reset. An acknowledge without an
open abort has no effect.

Host write stream
-----------------

A beat is accepted at a rising edge of ``clk`` at which ``hw_tvalid`` and
``hw_tready`` are both high. Lane i of ``hw_tdata`` goes to slice i.

.. list-table::
   :header-rows: 1

   * - ``hw_tuser`` bits
     - field
   * - 1:0
     - operation: 0 XOR into parity, 1 load parity, 2 park fragment, 3 release
   * - 3:2
     - stripe s
   * - 4
     - fragment f
   * - 5
     - release target: 0 the parity slot of stripe s, 1 fragment slot 2s + f (release only)
   * - 13:6
     - row: 0 to 255 for XOR and load, 0 to 63 for park
   * - 15:14
     - reserved, must be zero

XOR writes ``old ^ data`` into parity slot 8 + s at the row, load writes
``data``, park writes ``data`` into fragment slot 2s + f at the row. Release
empties the named slot when it is accepted; its data is not written, and it
takes no FIFO entry or SRAM cycle. Beats are applied in the
order accepted. Parity is read-modify-written in single-port SRAMs, so at most
one beat is accepted in any two consecutive cycles; with ``hw_tvalid`` held
high and room in the FIFOs the stream carries exactly one beat every two
cycles. Row bits above the slot's size are ignored (park uses bits 11:6).

A host packet ends at a beat with ``hw_tlast`` high. For each slot the block
tracks the open packet: the operation of its last accepted beat and the
number of beats accepted since the slot's previous ``hw_tlast`` beat or
release (the count stops at 256). A flush records an open packet in the slot's manifest entry, so that
firmware can tell which rows hold the interrupted update.

``hw_tready`` falls within three cycles of the rise of ``pm_holdup``. Every
beat accepted before it falls is written to its slot before that slot's
payload is read, and so is part of the flushed image.

Program stream
--------------

``pg_tvalid`` is high for each beat, with the beat's die on ``pg_tdest`` and
its kind on ``pg_tuser``. Between beats, while ``pg_tvalid`` is low,
``pg_tdata``, ``pg_tdest``, ``pg_tuser`` and ``pg_tlast`` are held low, except
in the five cycles after a core reset clears ``pg_tvalid``, when they may still
carry values of beats picked before it. There is no ready signal. An image is
a header beat, its payload beats, and a trailer beat with ``pg_tlast`` high.
Beats of different images may interleave; those of one image leave in order
and go to one die.

Header and trailer beats carry their 64-bit word twice in every lane (lane
bits 63:0 and 127:64), so each of the 512 bits is known.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - slot (0 to 11; 12 for the manifest)
   * - 5:4
     - kind: 0 fragment, 1 parity, 2 manifest
   * - 7:6
     - zero
   * - 16:8
     - payload beats: 64, 256 or 3
   * - 31:17
     - zero
   * - 47:32
     - flush sequence (register FLUSH_SEQ)
   * - 63:48
     - 0x504C

.. list-table:: Trailer word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - CRC-32C of the image
   * - 47:32
     - flush sequence
   * - 63:48
     - 0x504C

The CRC is CRC-32C (reflected polynomial 0x82F63B78, initial value and final
XOR 0xFFFFFFFF; "123456789" gives 0xE3069283) over the header beat and then
the payload beats, each beat taken as 64 bytes from ``tdata[7:0]`` to
``tdata[511:504]``. The trailer is not included.

Payload beat k of a fragment or parity image is row k of the slot (lane i from
slice i). The manifest image has three payload beats: lane i of beat b is the
entry of slot 4b + i.

Order and scheduling
~~~~~~~~~~~~~~~~~~~~

In a flush the images start in slot order: the valid fragments (slots 0 to 7),
then the valid parities that fit the budget (slots 8 to 11), then the
manifest, which is always written. At most two images are in flight. An image
starts with the pick of its header and owns its die until its trailer is
picked, so one die holds at most one image in flight.

Each cycle the scheduler picks at most one beat:

- a ready beat of the older image in flight whose die is not busy, else
- a ready beat of the younger image in flight whose die is not busy, else
- the header of the next image, if fewer than two are in flight, on the next
  idle die in round robin (the search starts after the die last chosen, at
  die 0 after reset). A die is idle when its ``die_busy`` bit is low and no
  image in flight owns it.

A header is always ready. A payload beat is ready when no accepted host beat
is still unwritten in its SRAM (for a fragment, in any of the four slots that
share its SRAM); an SRAM's count of unwritten beats falls one edge after the
pick of the exec that writes it. A trailer is ready five cycles after the
pick of its image's last payload beat (the CRC turnaround). The manifest's
trailer is ready after its last payload beat once no other image is in
flight, because its CRC is computed from the entries and it must be the last
beat of the flush.

The manifest's payload beat b waits until the entries of slots 4b to 4b + 3
are staged in the slices (see Manifest). Each slot is decided in slot order:
a started image at the pick of its header, an empty slot with the decision of
the slot before it (slot 0 at flush start). A parity that does not fit is
dropped at the first edge at which it is the next image and its budget is
settled (Budget), and every valid parity after it is dropped at the same edge,
because every parity costs the same and the uncommitted budget falls only when
a parity starts. Those slots, and the empty slots among them, are decided at
that edge, and the manifest's header can be picked at that edge too. A slot's
entry is staged at most four cycles after the later of its decision and the
staging of the entry before it.

With every slot valid and fitting, every die idle and no host beat pending,
this leaves no empty cycle from the first header to the last trailer: a new
image fills the trailer wait of the one before, and the manifest's header and
payload fill the wait of the last parity trailer. Empty or dropped slots at
the end of the order can leave empty cycles before the manifest payload,
bounded by the staging rule above.

Latency and die busy
~~~~~~~~~~~~~~~~~~~~

From a pick (edge P) the beat leaves on the pins at edge P + 5. The hold-up
path is: synchronizer (edges 1 and 2, counting from the first edge at which
``pm_holdup`` is high), flush start (edge 3, ``pm_budget`` sampled), first
pick (edge 4), pins (edge 9). So the first beat is launched 9 edges after
hold-up, 10 if the asynchronous edge is missed, against the bound of 10. With
no fragment valid and every parity dropped, the first pick is the manifest's
header, at the edge of the drop. A host beat accepted at edges 1 to 3 does not
delay the first pick, and is taken into the first decisions.

``die_busy`` is sampled by an input register. If ``die_busy[d]`` is first high
at edge E, no beat for die d is picked from edge E + 1 on, and the beats
already picked leave: at most six beats for die d are launched at edges E to
E + 5, none after while the bit stays high (the skid count). The channel
cluster must accept these six beats.

Budget
------

The per-beat costs are the ring registers COST_FRAGMENT, COST_PARITY and
COST_MANIFEST (16 bits each). At flush start the block copies them and
samples ``pm_budget`` (the seed). The image costs are F1 = 66 x COST_FRAGMENT,
P1 = 258 x COST_PARITY and M = 5 x COST_MANIFEST. With n valid fragments:

- the uncommitted budget starts at seed − n x F1 − M, signed, 28 bits;
- if it starts below zero, ``pm_short`` is set (the fragments and manifest
  are still written);
- a valid parity starts if P1 is at most the uncommitted budget, which then
  falls by P1; otherwise it is dropped with every valid parity after it, and
  their entries say so;
- fragments and the manifest are never dropped;
- the running budget starts at the seed and falls by the cost of each beat
  picked; ``pm_remaining`` shows it, clamped.

``pm_remaining`` reads 0 after a core reset, shows the seed from edge 4 of the
hold-up path and each beat's cost three edges after its pick, and keeps its
last value until a core reset.

A ring write or ring reset during a flush takes effect at the next flush.
With one unit a beat, seed F + M (F = n x F1) drops every parity and
F + M + P1 writes exactly one.

Manifest
--------

Each manifest entry is 128 bits: the low SRAM holds bits 63:0 and the high
SRAM bits 127:64, at the same address.

.. list-table:: Manifest entry formed in a flush
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - descriptor: the low half of entry s (firmware's own, written over the ring)
   * - 67:64
     - slot s
   * - 69:68
     - kind: 0 fragment, 1 parity
   * - 71:70
     - status: 0 empty, 1 written, 2 dropped
   * - 77:72
     - die (zero unless written)
   * - 86:78
     - payload beats (zero unless written)
   * - 87
     - open host packet at hold-up
   * - 89:88
     - operation of the open packet (zero unless bit 87 is set)
   * - 98:90
     - beats accepted in the open packet (0 to 256)
   * - 111:99
     - zero
   * - 127:112
     - flush sequence

Entries 0 to 11 hold the slot descriptors, and entries 12 to 255 a log. In a
flush each slot's entry is formed once the slot is decided (Order and
scheduling). The entry is written to the log at LOG_POINTER, which then steps
(255 wraps to 12), and becomes lane i of manifest payload beat b for slot
4b + i. The top computes the manifest image's CRC from the entries, and the
manifest image is never read back from the SRAMs.

Replay stream
-------------

Firmware reads the manifest image itself and sends the fragment and parity
images back on ``rp_``, unchanged, one image after another, each ending with
``rp_tlast`` on its trailer. A beat is accepted when ``rp_tvalid`` and
``rp_tready`` are high at a rising edge. With ``rp_tvalid`` held high the
stream takes one beat a cycle.

Every lane decodes its own copy of the header and writes its payload into the
slot that its copy names, so no beat waits for the top. The top checks:

- at the header: the four lane copies (lane bits 63:0) are equal, the magic
  is 0x504C, the slot is 0 to 11, the kind and payload count match the slot;
- at the beat with ``rp_tlast``: it is beat payload + 2 of the image, its four
  copies are equal, its magic and sequence equal the header's, and its CRC
  equals the CRC of the header and payload beats as received.

A passing image makes its slot valid. A failing image makes every slot that
any of the four header copies names empty, and sets those slots' bits in
REPLAY_FAILED (bit 15 if no copy names a slot). Payload beats past the count
that a lane decoded are not written, and a count larger than the slot stops
at the slot's last row, so a damaged count never reaches a neighbouring
slot.

END_REPLAY takes effect once every accepted replay beat is written, with
``rp_tready`` low meanwhile, and ``hw_tready`` rises after the slices'
columns have switched to the host words. An image whose trailer has not
arrived by then fails, so firmware sends END_REPLAY
with ``rp_tvalid`` low after the last trailer. A hold-up that reaches the core
while END_REPLAY waits for the replay beats aborts the replay and drops
END_REPLAY. If an image is open then and the wait ends at hold-up edge 2 or
3, the image still fails and sets its REPLAY_FAILED bits, although every slot
is emptied by the abort; firmware sends every image again after an abort, so
nothing is lost.

A beat held on the stream across an abort or a core reset belongs to the
interrupted replay. If ``rp_tvalid`` is high at an edge of a replay abort, or
at the edge at which the core enters reset (the third ``clk`` edge after
``rst_n`` falls, even if ``rst_n`` has risen again by then), and stays high
until a beat is taken, that beat is dropped: it is written nowhere, empties
no slot and sets no REPLAY_FAILED bit, and the next beat taken is a header. A
beat that the source raises only after the last such edge is taken as a
header, for example one raised in a core reset after its first edge.
Firmware therefore starts the restarted replay's source only after the
acknowledge's reply (Abort acknowledge), or after RING_STATUS shows the core
out of a core reset.

Register ring
-------------

A request is two flits on ``ring_in_data`` in consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high: flit 0 is the write bit (15) and the address
(7:0, bits 14:8 zero), flit 1 the write data (any value for a read). The node
answers each request with two flits on ``ring_out_data``, with
``ring_out_valid`` high: flit 0 holds the status (15:14: 0 done, 1 core in
reset, 2 no such register) and the address (7:0), flit 1 the read data (zero
for writes and errors). Firmware sends the next request only after the
reply; flits that arrive while a request is open are discarded.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - use
   * - 0x00
     - RING_ID
     - ring
     - R
     - 0x504C
     -
   * - 0x01
     - COST_FRAGMENT
     - ring
     - RW
     - 1
     - cost of one fragment beat
   * - 0x02
     - COST_PARITY
     - ring
     - RW
     - 1
     - cost of one parity beat
   * - 0x03
     - COST_MANIFEST
     - ring
     - RW
     - 1
     - cost of one manifest beat
   * - 0x04
     - RING_STATUS
     - ring
     - R
     -
     - bit 0: the core is in reset
   * - 0x10
     - CONTROL
     - core
     - W
     -
     - bit 0 END_REPLAY: replay state to normal (ignored in other states and
       while an abort is open), bit 1 ABORT_ACK: closes the open abort
       (States, Abort acknowledge), bits 15:2 are ignored
   * - 0x11
     - STATE
     - core
     - R
     - 0
     - 1:0 state code, 2 hold-up (synchronized), 3 short budget in the last flush
   * - 0x12
     - SLOT_VALID
     - core
     - R
     - 0
     - bit per slot
   * - 0x13
     - REPLAY_FAILED
     - core
     - R, write 1 to clear
     - 0
     - bit per slot, bit 15 for an image that named no slot
   * - 0x14
     - DROPPED
     - core
     - R
     - 0
     - parity slots dropped by the last flush, a bit per slot in bits 11:8 as
       in SLOT_VALID
   * - 0x15
     - FLUSH_SEQ
     - core
     - RW
     - 0
     - sequence for the next flush, which the block does not change
   * - 0x16
     - LOG_POINTER
     - core
     - RW
     - 12
     - next log entry (firmware writes 12 to 255)
   * - 0x18
     - MAN_INDEX
     - core
     - RW
     - 0
     - entry for MAN_COMMAND
   * - 0x19
     - MAN_COMMAND
     - core
     - W
     -
     - bit 0 read the entry into MAN_DATA, bit 1 write MAN_DATA to the entry (with both bits set, the entry is written); the reply follows the SRAM access
   * - 0x20 to 0x27
     - MAN_DATA0 to 7
     - core
     - RW
     - 0
     - entry bits 16w+15 to 16w

A read of CONTROL or MAN_COMMAND returns status 0 and data 0. A write to
RING_ID, RING_STATUS, STATE, SLOT_VALID or DROPPED is answered with status 0
and changes nothing.

The core uses only its own copies of the cost registers. A cost write always
lands in its ring register and reaches the core copy before the reply is
sent. If the node sees the core in reset during the write, the reply does not
wait for the copy and may carry status 0 or 1. After either reset ends, the
copies are loaded again from the ring registers.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-flop synchronizers, each in its own domain. The core reset reaches the
top's flops and the slices' flops through the same number of register stages.

- Core reset alone: every slot becomes empty, the FIFOs are emptied, a flush
  or replay in progress is abandoned, and the block leaves reset in the
  replay state. ``hw_tready``, ``rp_tready``, ``pg_tvalid`` and the ``pm_``
  outputs fall at the third ``clk`` edge after ``rst_n`` falls and stay low
  while the core is in reset. A transfer taken at these three edges is
  dropped with the rest of the core's state. A die that held an unfinished
  image gets no trailer; the channel cluster discards such an image and takes
  the next header for that die as a new image (the round robin starts again
  at die 0). The ring registers keep their values.
- Ring requests at a core reset: the ring node sees the core in reset from
  the third ``ring_clk`` edge after ``rst_n`` falls to the fourth after
  ``rst_n`` rises (20 to 30 ns after the fall and 30 to 40 ns after the rise),
  or one edge later when ``rst_n`` changes close to a ``ring_clk`` edge.
  RING_STATUS bit 0 shows this view as it is at the ``ring_clk`` edge before
  the one that drives the read's status flit. A core-domain request, a read or write of
  any register of the core domain, is open from the ``ring_clk`` edge that
  samples its flit 1 to the edge that drives its status flit. If the node sees
  the core in reset at any edge of that span, the reply has status 1 and data
  0, even if the core served the request before its reset. The core never
  takes such a request after its reset, and the reset clears whatever its
  write had set, so the write has no effect after the reset. The exception is
  a MAN_COMMAND write that reached the manifest SRAMs before the reset, since
  they are not reset.
- Ring reset alone: the ring registers return to their reset values, an open
  request is dropped without a reply, and ``ring_out_valid`` is low. The core
  goes on. It sees the ring reset from the third ``clk`` edge after
  ``ring_rst_n`` falls to the fourth after it rises, or one edge later when
  ``ring_rst_n`` changes close to a ``clk`` edge, and at that first edge its
  cost copies take the reset values for the next flush. A core-domain
  write of the dropped request has taken effect if the core took it by that
  edge, and is never taken after it, however short the reset. An open abort
  stays open, since only an acknowledge or a core reset closes it. Either
  reset clears both halves of the crossing.
- After either reset the core takes a ring request only once it has seen the
  node's request low, or 64 ``clk`` cycles after the reset ends, by which time
  the node has dropped any request opened before the reset. After a reset
  that ends while ``clk`` is stopped, the node first reloads the core's cost
  copies, so every request, reads of ring registers included, waits until
  ``clk`` runs and is then answered.
- No port accepts a transfer while the logic behind it is in reset. Flits on
  ``ring_in`` are taken from the third ``ring_clk`` edge after ``ring_rst_n``
  rises. ``rp_tready`` rises at most six cycles after ``rst_n`` rises, and the
  first beat accepted then is taken like any other, unless it was held across
  the reset (Replay stream).
- The core reset does not clear the hold-up synchronizer. A ``pm_holdup``
  that is high at the third ``clk`` edge after ``rst_n`` rises keeps
  ``rp_tready`` low and opens the abort in the core's first cycle out of
  reset. One that falls before that edge may be missed, which loses nothing,
  since every slot is empty after a core reset. A ``pm_holdup`` that rises
  after that edge is seen like any other rise, at edges 1 and 2 of the
  synchronizer.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host read-modify-write and a flush read on one parity or fragment SRAM
     - never meet: host beats stop at hold-up, and a payload read of an SRAM waits until no accepted host beat for any slot in it is unwritten
   * - host write and replay write
     - never meet: host beats are accepted only in the normal state, replay beats only in the replay state
   * - ring access and flush on the manifest SRAMs
     - the flush has priority each cycle; the ring access takes the next free cycle and its reply waits
   * - ring write of a descriptor during a flush
     - reaches the slot's entry only if it is written before that entry is formed; the order is free, so firmware does not write descriptors in a flush
   * - hold-up and a host beat in flight
     - a beat accepted before ``hw_tready`` falls is written and flushed, with its open packet recorded; no later beat is accepted
   * - hold-up in the replay state
     - replay aborted, every slot empty, nothing flushed (see States)
   * - ring write of a cost and a flush start
     - the flush uses the copy that the core holds at its start; the order is free, and a copy that changed in the six cycles before the start holds the first parity decision until its image costs are summed; a copy that changes at the start edge counts as changed before it, and the flush uses the copy from before it
   * - ring reset and a flush start
     - as a ring write of a cost and a flush start, with the copies changing at the third ``clk`` edge after ``ring_rst_n`` falls (Resets)
   * - ring write of LOG_POINTER during a flush
     - the write wins over the log step of the same cycle, whose entry goes to the old pointer; the order is free, so firmware writes LOG_POINTER outside flushes
   * - two images ready in one cycle
     - the older image's beat is picked
   * - ``die_busy`` and a beat already picked
     - the beat leaves (at most six, see Latency and die busy)

Slice interface
---------------

The four slices are identical and are instantiated with no parameter
override. Slice j is the pin column for word j (bits 32j+31 to 32j) of every
lane of the three streams, and slice i holds lane i. Every slice port is
registered at the slice boundary.

.. list-table:: Ports of plp_slice
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - north
     -
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset from the top's reset distribution
   * - ``scan_en``
     - in
     - 1
     - north
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - north
     - scan chains
   * - ``hw_word``
     - in
     - 128
     - south
     - bits 32l+31 to 32l: ``hw_tdata`` word j of lane l
   * - ``rp_word``
     - in
     - 128
     - south
     - same for ``rp_tdata``
   * - ``pg_word``
     - out
     - 128
     - south
     - same for ``pg_tdata``
   * - ``xi_col``
     - out
     - 128
     - south
     - ingress crossbar: bits 32l+31 to 32l go to slice l
   * - ``xe_col``
     - in
     - 128
     - south
     - egress crossbar: bits 32l+31 to 32l come from slice l
   * - ``xi_lane``
     - in
     - 128
     - north
     - bits 32j+31 to 32j come from slice j's ``xi_col``
   * - ``xe_lane``
     - out
     - 128
     - north
     - bits 32j+31 to 32j go to slice j's ``xe_col``
   * - ``cmd_*``
     - in
     - 38
     - north
     - command fields below
   * - ``ins_data``
     - in
     - 64
     - north
     - header or trailer word, or a manifest staging word
   * - ``crc_lane``
     - out
     - 32
     - north
     - CRC-32C contribution of the lane's 128 bits
   * - ``hdr_lane``
     - out
     - 64
     - north
     - lane bits 63:0 of the last replay header or trailer beat

The top connects slice j's ``xi_col[32l+31:32l]`` to slice l's
``xi_lane[32j+31:32j]``, and slice i's ``xe_lane[32j+31:32j]`` to slice j's
``xe_col[32i+31:32i]``. The column register behind ``hw_word`` and
``rp_word`` drives ``xi_col``, and the one behind ``xe_col`` drives
``pg_word``.

.. list-table:: Command fields (all from the top's command register)
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``cmd_replay``
     - 1
     - the column forwards ``rp_word`` (else ``hw_word``) and ``crc_lane`` takes replay words
   * - ``cmd_push_host``
     - 1
     - push the lane word into the host FIFO
   * - ``cmd_push_replay``
     - 1
     - push the lane word into the replay FIFO
   * - ``cmd_push_kind``
     - 2
     - kind of the replay beat: 0 payload, 1 header, 2 trailer
   * - ``cmd_replay_abort``
     - 1
     - drop the replay image in progress and empty the replay FIFO
   * - ``cmd_exec``
     - 1
     - pop the host FIFO and apply ``cmd_exec_op`` (XOR, load or park)
   * - ``cmd_exec_op``
     - 2
     -
   * - ``cmd_exec_sram``
     - 3
     - SRAM 0 to 5
   * - ``cmd_exec_row``
     - 8
     -
   * - ``cmd_beat``
     - 1
     - a flush beat
   * - ``cmd_beat_kind``
     - 2
     - 0 payload (SRAM ``cmd_beat_sram``, row ``cmd_beat_row``), 1 header, 2 trailer (``ins_data``), 3 manifest payload (staging entry ``cmd_beat_row[1:0]``)
   * - ``cmd_beat_sram``
     - 3
     -
   * - ``cmd_beat_row``
     - 8
     -
   * - ``cmd_stage``
     - 1
     - write ``ins_data`` into staging entry ``cmd_stage_index`` (0 to 2), half ``cmd_stage_half``; driven separately for each slice
   * - ``cmd_stage_index``
     - 2
     -
   * - ``cmd_stage_half``
     - 1
     - 0 bits 63:0, 1 bits 127:64

Staging entry k of slice i holds the manifest entry of slot 4k + i. A cycle
with ``cmd_stage`` has no header or trailer beat, since both use
``ins_data``.

Timing inside the pipeline, by the edge at which the slice's input registers
load a command (edge C):

- Ingress: the column register loads ``hw_word`` or ``rp_word`` at every edge.
  For a beat accepted at the pins at edge K, the word is in the column
  register after K, in the lane's ``xi_lane`` register after K + 1 and in a
  second lane register after K + 2, where the push command for it is in the
  slice's command register (C = K + 2). It enters the FIFO at K + 3.
- ``hdr_lane`` loads lane bits 63:0 at edge C + 1 for a header or trailer
  push; in replay, ``crc_lane`` loads the contribution of the pushed word at
  C + 1.
- An exec at C uses its SRAM at edges C + 1 (read) and C + 2 (write); it may
  come at the earliest at C = K + 3 for the beat it pops.
- A flush beat at C uses its SRAM at C + 1 and leaves the egress register
  (``xe_lane``) and ``crc_lane`` at C + 2. The insert word is delayed one
  stage in the slice to match the SRAM read.
- The replay FIFO never stalls; a lane writes each payload beat to its SRAM
  at one beat a cycle.

The top picks a beat at edge P, loads its command register at P + 1 (C =
P + 2), and the column register launches the beat on ``pg_tdata`` at P + 5
along with the top's ``pg_tvalid``, ``pg_tdest``, ``pg_tuser`` and ``pg_tlast``
registers. The lane contributions of the last payload beat reach the top's
input register at P + 5, and the trailer's word goes into the command register
at P + 6 at the earliest, so the trailer can be picked five cycles after the
last payload beat.

The lane contribution is the CRC-32C register update, with zero initial value
and no final XOR, over the lane's 16 bytes; the top weights lane i by 128 x
(3 − i) zero bits and folds the four into each image's CRC.

Pin order
---------

The three 512-bit streams sit on the south edge in the flash channel cluster's
order. From west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins, each word from bit 0 (west) to bit 31
     - over
   * - column j (j = 0 to 3)
     - ``hw_tdata`` word j of lanes 0, 1, 2, 3, then ``pg_tdata`` word j of lanes 0 to 3, then ``rp_tdata`` word j of lanes 0 to 3 (384 pins)
     - slice j
   * - stream controls
     - ``hw_tuser[0..15]``, ``hw_tvalid``, ``hw_tlast``, ``hw_tready``, ``rp_tvalid``, ``rp_tlast``, ``rp_tready``, ``pg_tdest[0..5]``, ``pg_tuser[0..1]``, ``pg_tvalid``, ``pg_tlast``
     - east column
   * - die busy
     - ``die_busy[0..63]``
     - east column

Word j of lane l of a stream is ``tdata[128l+32j+31:128l+32j]``. Every south
and north pin lies west of the revision B strip. The power manager pins are on
the east edge in the order ``pm_holdup``, ``pm_budget[0..23]``,
``pm_flushing``, ``pm_done``, ``pm_short``, ``pm_remaining[0..23]`` from
south to north. ``clk``, ``rst_n``, ``scan_en`` and the ``ring_`` pins are on
the west edge, and ``scan_in`` and ``scan_out`` on the north edge, chain by
chain.
