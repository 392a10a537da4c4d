Protocol models
===============

The flush and replay rules of Boxer-PLP and the host read-modify-write
pipeline of a slice are model-checked in Murphi with rumur, and a Python
reference model gives the beats, words and budget of a flush at full size.
The Murphi models were written from the interface specification before the
RTL. Everything they found is listed below, each counterexample with the
testbench case that covers it.

The models run with ``make model``, which comes from ``model/model.mk``.
It needs the Debian package ``rumur``. The generated C is compiled with
``-O2 -mcx16`` and run with four threads, with outputs in ``build/model/``.
A run that reports an error, ends without ``No error found``, or is still
running after 300 s fails. The models are not part of CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - verdict
   * - ``plp_protocol.m``
     - 17,160,074
     - 53,838,983
     - 96 s
     - no error, no deadlock
   * - ``plp_rmw.m``
     - 61,667
     - 283,887
     - 1 s
     - no error

Both rows come from one run of ``make model`` on the models as checked in,
which include the decisions below. The counts given below for other versions
of the protocol model come from runs of copies of it with the one change
named, built and run as ``make model`` does. The reference model's tests
(``tests/test_plp_ref.py``, 50 tests) run in under a second.

Flush and replay model
----------------------

``model/plp_protocol.m`` models the block as agents that exchange messages:
the host, the top's scheduler and replay checks, one slice's command
execution and lanes, the dies, and firmware on the replay stream. A message
that its receiver does not expect in its state is an error. The size is the
smallest at which the requests collide:

- slots 0 and 1 are fragments that share one fragment SRAM, slot 2 is a
  parity slot in its own SRAM, and slot 3 stands for the manifest
- two dies, two lanes, one payload beat per image and one data bit per lane
- a host FIFO of two entries, a command queue of two (exec and flush beats in
  one order, as on the slice's command port), a lane CRC queue of two and a
  replay FIFO of two
- a budget of one unit per image, with seeds 0 to 3
- at most six environment events in a run: up to three host beats, six
  replay beats, two hold-ups, two die busy pulses and one core reset
- three more replay beats (one image) for a replay that firmware restarts
  after an abort has emptied a passed image

The environment can raise ``pm_holdup`` in the replay and normal states,
pulse ``die_busy`` during a flush, and reset the core at any time. Firmware
presents header, payload and trailer beats on the replay stream, with good or
damaged header copies and a good or bad CRC, and a beat stays on the wire
until it is accepted, also across an abort or a reset. A beat held there
across an abort or a core reset is dropped when it is accepted, as in the
interface (Boxer-PLP interface, Replay stream).

On the ring, firmware sends END_REPLAY and ABORT_ACK as requests that the ring
delivers at any later step. It has at most one request open, so an
acknowledge always reaches the core after the END_REPLAY before it. Firmware
follows the procedure in Boxer-PLP interface, Abort acknowledge. It
sends END_REPLAY whenever ``rp_tvalid`` is low, also in mid-image. If the
block is still in the replay state after the reply, firmware waits for the
hold-up to read low, sends ABORT_ACK and, on its reply, sends every image
again from the first. Firmware can also see the hold-up while it sends images
and acknowledge it in the same way. Otherwise it does not learn of an abort
and carries on with its images. The core opens the abort at every rise of the
hold-up, closes it on an acknowledge taken with the hold-up low and on a core
reset, and ignores END_REPLAY while it is open. A core reset drops the
request in flight, and firmware starts its replay again.

The model checks:

- ownership: one image in flight per die, and a die never gets a header while
  it holds an unfinished image; a payload read finds no accepted host beat
  for its SRAM still in the host FIFO; a host write and a replay write never
  wait in one slice at the same time
- data: every flushed image equals the content that the accepted host beats
  and passed images give its slot; whenever no write is queued and no replay
  image is open, a valid slot holds that content, so a slot that a damaged
  image wrote into is never valid
- order: images start in slot order, and the manifest trailer arrives when
  no other image is in flight and no other flush beat is queued; only a
  parity slot is ever dropped; every manifest entry gives the right status,
  die and open packet
- replay: the block leaves the replay state only if no abort has emptied
  the core since firmware last started its replay from the first image. The
  normal state therefore never holds slots that the current replay has not
  rebuilt. Firmware has finished its procedure when, and only when, the
  block has left the replay state.
- deadlock: with deadlock detection ``stuck``, every state has a successor
  until the run is quiescent outside a flush, so every flush ends in the done
  state

Four cover statements must each be reached, or the run fails:

- an END_REPLAY dropped by an open abort with the hold-up low
- a replay that enters the normal state after an acknowledge has closed an
  abort
- a replay that firmware restarted after an abort emptied a passed image,
  in which an image passes again before it enters the normal state with a
  valid slot
- a beat held on the wire across an abort or a core reset, dropped when it is
  accepted

The first pass of such a run takes at least four events (three beats and the
hold-up), so with the six events alone its restart would have room for two
beats and could never pass an image. Its beats are therefore counted apart,
up to one image, and the beats after that come out of the six events again.
The restart budget adds 80,653 states to the run. With it set to zero, the
third cover is not hit (17,079,421 states, 99 s). With release 1.2's rule,
in which END_REPLAY is taken whenever the hold-up is low, the check that the
normal state holds only a whole replay fails after 1,146 to 2,836 states in
three runs at four threads (8,170 at one thread). The count varies from run
to run with the threads.

To keep the run under five minutes, the model leaves out:

- full size: twelve slots, 64 dies, four lanes, payload lengths, rows and the
  manifest log
- the words: CRC, magic, sequence and payload count are a good or bad flag
  and a beat position, and every header, including a beat that is not a
  header taken in the header position, has a payload count of one
- timing: the CRC turnaround is a message from the slice, and a beat reaches
  its die in the cycle the slice executes its command, so latency and the
  die busy skid are not modelled
- the running budget and ``pm_remaining``, the cost registers and every
  other ring access except END_REPLAY and ABORT_ACK. Firmware's STATE reads
  are folded into its steps, and the delay of a request is any number of
  steps.
- the abort window of six cycles after the hold-up falls, which the open
  abort covers (the RTL also drops a beat that firmware raises in it), and
  the cycles that END_REPLAY waits in the top for the replay pipeline to
  drain. The model delivers END_REPLAY once the replay FIFO is empty, and an
  abort before that drops it as the top does.
- some input choices: host XOR data is always 1; a firmware header names a
  slot in lane 0, and lane 1 names the same slot, no slot, or the next slot; a
  beat that is not a header taken in the header position (firmware's next
  beat after an abort that it did not see) has equal copies or names no slot
  in lane 1
- runs with more than six environment events, apart from the restart
  budget above. ``pm_holdup`` counts as used once the normal state samples
  it, and ``die_busy`` only moves in a flush. Ring requests are not counted.
  Leaving a hold-up in the replay state out of the count, with no restart
  budget, also lets a restarted replay pass an image, but the model then
  explores 30,833,228 states in 179 s at four threads, because every run with
  a hold-up in the replay state gains an event. A restarted replay can pass
  only one image, and the testbench's ``replay_holdup`` run covers longer
  restarts (Testbench, Runs).

Read-modify-write model
-----------------------

``model/plp_rmw.m`` is one slice's host path, one rule per ``clk`` edge,
with the registers of the specification's timing (section Slice interface):
the column register and the two lane registers, the host FIFO (FIFO_DEPTH
4), the top's FIFO count and per-SRAM pending counts, the pick, top command
and slice command registers, the exec's SRAM read stage, and flush payload
reads. Each edge takes ``hw_tvalid``, the SRAM of the beat, the rise of
``pm_holdup`` and the flush read picked (none, or either SRAM) as inputs.
The only stalls are the ones the specification states: ``hw_tready`` high at
most every second cycle and only with room in the FIFO, one exec every two
cycles, and a payload read only when its SRAM's pending count is zero.

It checks that no SRAM sees two accesses at one edge, that a flush read never
finds an accepted beat unwritten in its SRAM (a beat accepted at the same
edge counts), that each beat is written exactly once and in accepted order,
that every beat is written once the pipeline is empty, and that the FIFO
never overflows.

The model leaves out data values (the order of the writes stands in for
them), rows, the replay path, header, trailer and staging commands, which use
no SRAM, and FIFO depths other than 4. It lets a payload read be picked at
any edge from flush start, while the scheduler can pick one no earlier than
the edge after the first header, so the model is stricter than the design
there. A run has at most eight host beats and one rise of ``pm_holdup``.

Reference model
---------------

``model/plp_ref.py`` (Python 3.11, standard library) holds the twelve slots
as rows of 512-bit values and applies host beats in accepted order. Its
flush counts cycles in picks: a pick per cycle, the pins five cycles later,
two images in flight, the 64-die round robin, ``die_busy`` as the scheduler
sees it at each pick, the uncommitted and running budgets, drops, manifest
entries and log, CRC-32C, the header and trailer words and
``pg_tdest``, ``pg_tuser`` and ``pg_tlast``. Its replay applies the header and
trailer checks, the lane writes, the marking of slots and REPLAY_FAILED, the
abort on hold-up, the open abort, ABORT_ACK and END_REPLAY. CONTROL writes go
through ``control_write``, where END_REPLAY sees the abort as it stood before
the write. The synchronized hold-up is a level, so that a hold-up can stay
high across an acknowledge or a core reset (``holdup_in_replay(falls=False)``
and ``holdup_falls``). A flush opens the abort too. Host beats that are still
in flight at hold-up are not modelled, because the model applies a beat when
it is accepted.

The tests cover the CRC check value (0xE3069283 for "123456789"), the full
flush of 1,565 beats with no empty cycle, the short-budget seeds 0,
F + M − 1, F + M and F + M + P, and the other rules above. Each test was
seen to fail once, against a copy of the reference model with one rule
changed (55 such changes, for example the CRC polynomial, the turnaround,
the round robin start, the copy check, release 1.2's END_REPLAY without the
open abort, or an acknowledge taken while the hold-up is high).

Decisions
---------

Where the specification left a rule open, the models use the smallest rule
that keeps every check, and the RTL and testbench should do the same:

- The manifest trailer is ready only when no other image is in flight, in
  addition to the specification's rule that it follows its last payload
  beat. Without busy dies this changes nothing: the last parity trailer (five
  cycles after its last payload beat) still goes first, and a full flush is
  still 1,565 beats with no gap.
- The pending count of an SRAM falls one edge after the pick of the exec
  that writes it. The earliest payload read picked on that count uses the
  SRAM at P + 5, after the exec's write at P + 4.
- END_REPLAY takes effect once the replay FIFOs are empty, and fails an
  image whose trailer has not arrived, which empties every slot that its
  header copies name and sets their REPLAY_FAILED bits. Firmware sends
  END_REPLAY with ``rp_tvalid`` low.
- A core reset drops the beats in the pipeline, so the die of an unfinished
  image gets no trailer. The channel cluster must discard an image without a
  trailer and take the next header for that die as a new image, because the
  round robin restarts at die 0.
- A beat held on ``rp_tdata`` across an abort or a core reset belongs to the
  interrupted replay. It is taken once ``rp_tready`` rises again and dropped,
  without a write, a slot change or a REPLAY_FAILED bit, so that the next beat
  taken, the first of firmware's restarted replay, is its header. Firmware
  starts the restarted source only after the acknowledge's reply, or after
  RING_STATUS shows the core out of a core reset.
- A release beat acts in the top when it is accepted and takes no FIFO entry
  or SRAM cycle.
- A STATE read that firmware sends after END_REPLAY's reply must find
  END_REPLAY's outcome. Firmware takes the replay state for an abort, so a
  read taken while END_REPLAY still waits for the replay pipeline would
  make it acknowledge and replay again after the block has entered the
  normal state. The wait lasts a few core cycles, which is far shorter than
  the reply and the next request on the ring. Deciding END_REPLAY's outcome
  at its delivery is the model's simplification: in the RTL a hold-up that
  reaches the core during the wait aborts the replay and drops END_REPLAY.
- The beat count of an open packet stops at 256.

Counterexamples and testbench cases
-----------------------------------

Each counterexample came from a version of a model without one of the rules
above, or with a weaker rule. Each becomes a testbench case:

#. Manifest before the last parity trailer. Without the first decision, a
   busy die lets the manifest trailer leave first. Case: only parity slot 11
   valid, unit costs, a large seed. The parity goes to die 0 and the manifest
   to die 1. Raise ``die_busy[0]`` 251 cycles after the parity header is on
   ``pg_tdata`` (while payload beat 250 is on the pins) and hold it for 24
   cycles. Expected: the manifest header and its three payload beats leave
   during the stall, the parity trailer leaves after ``die_busy[0]`` falls,
   and the manifest trailer is the last beat.
#. Payload read before the exec's write. With the pending count lowered at
   the exec's pick, a read picked one edge later uses the SRAM at the edge of
   the exec's write. Case: every slot empty except parity slot 8 + s, host XOR
   beats to slot 8 + s at full rate, and ``pm_holdup`` timed so that the last
   beat is accepted at edge 3 (counting from the first edge at which
   ``pm_holdup`` is high). Expected: the parity header is launched at edge 9
   and the flushed row holds the XOR of that last beat.
#. Payload read with a host beat in flight. Without the pending count, a
   fragment payload is read before a park beat accepted just before hold-up
   is written. Case: one park beat to slot 0 accepted at edge 3 after
   ``pm_holdup``. Expected: row k of the flushed fragment image holds it, and
   its manifest entry records the open packet if ``hw_tlast`` was low.
#. Replay write meets a host write. If END_REPLAY acts with replay beats
   still queued in the lanes, a host beat accepted in the first cycle of the
   normal state writes the SRAM that a replay beat is about to write. Case:
   send END_REPLAY as soon as the last replay trailer is accepted, and drive
   an XOR beat to that slot in the first cycle ``hw_tready`` is high.
   Expected: the slot holds the replayed rows XOR the host beat.
#. END_REPLAY with an image open. Image A of slot 2 passes. Image B's header
   copies name slots 2, 2, 3 and 3, and END_REPLAY arrives after three of B's
   payload beats. Expected: SLOT_VALID bits 2 and 3 clear and REPLAY_FAILED
   bits 2 and 3 set, because the lanes wrote B's beats into both slots.
#. A damaged copy that names a valid slot. Image A of slot 0 passes. Image B's
   copies differ: lanes 0 and 1 name slot 8, lanes 2 and 3 name slot 0, with
   a good CRC over what was sent. Expected: slots 0 and 8 empty and
   REPLAY_FAILED bits 0 and 8 set. Emptying only the slot of lane 0's copy
   leaves slot 0 valid with B's lane data.
#. Core reset in mid-image. Assert ``rst_n`` after a fragment header and a
   few payload beats have left for die 0. After reset, END_REPLAY, one park
   beat and hold-up. Expected: the new flush's first header goes to die 0,
   and the testbench's channel model drops the unfinished image there.
#. Stale replay beat. Hold ``rp_tvalid`` high with a payload beat while
   ``pm_holdup`` rises in the replay state, then lower ``pm_holdup``, write
   CONTROL = 0x0002 and, after its reply, restart the replay from the first
   image. Expected: every slot is empty after the abort, the held beat is
   dropped, every restarted image passes, and REPLAY_FAILED stays 0.
#. END_REPLAY in flight over an abort. With release 1.2's rule, END_REPLAY
   is taken in the replay state whenever the hold-up is low. Firmware
   replays a fragment image that passes and sends END_REPLAY, a hold-up
   pulse aborts the replay, and END_REPLAY reaches the core after the pulse.
   The block enters the normal state with every slot empty. This trace came
   from a copy in which firmware sends END_REPLAY only between images and
   every trailer is good. The model itself gives a shorter one, in which
   END_REPLAY follows a header and the abort empties the open image. Case
   (testbench run ``replay_holdup``): replay one fragment image, write
   END_REPLAY and pulse ``pm_holdup`` before the write reaches the core.
   Expected: STATE reads the replay state and SLOT_VALID reads 0. Firmware
   then reads STATE until bit 2 is 0, writes CONTROL = 0x0002, replays the
   image again and writes END_REPLAY, and the block enters the normal state
   with the slot valid.
