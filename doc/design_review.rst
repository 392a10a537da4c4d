Boxer-PLP design review
=======================

The plan was reviewed before design work by reviewers who had only the
customer's requirements and the plan. They worked concrete cases through it
and recomputed its budgets, and reported only faults with a failing case.
Rows 1 to 15 are that review. Rows 16 to 20 come from a second review of the
plan, and each is settled in the interface specification (Boxer-PLP
interface). Every row led to a change.

The last column names the testbench run (``test=NAME``), the model run
(``make model``, with its protocol model and its read-modify-write pipeline
model) or the physical check that covers the row. Every testbench run named
passes on the RTL and is part of CI's function check; the models pass under
``make model``. Rows whose check is marked planned have no run yet. Rows 21
onwards were found later, by the models, the testbench and sign-off, and get
the same treatment. Rows 43 to 49 come from one review of the plan's
section on the 900 MHz grade, read against the specification and the
interface. The grade changes no RTL. Row 50 was found by the testbench at
1.111 ns in release 2.1, once row 43's faults were fixed. Rows 51 to 58 come
from one review of the plan's section on power recovery for release 2.2,
read with the first drafts of its changes and their first layouts. Rows 59
to 65 come from a second review, of the changes made after it (the slice's
egress and lane CRC gates, the RVT swaps and the slice's fixed outline), read
with their commits and the first release run's record of release 2.2. Rows
66 to 69 are defects of the top's RTL shown at the ports with legal input
after release 2.2, row 70 was found while the interface was written for
their mends, and row 71 while the testbench was extended for release 2.3's
mutants.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 38 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``pg_tready`` falls while a beat is on the pins. The column registers
       are two registered hops away and reload at the next edge, so the beat
       is lost.
     - serious
     - No ``pg_tready``. ``die_busy`` is the flow control, a beat already
       picked still leaves, and the channel cluster takes up to six
       (Latency and die busy).
     - ``test=die_busy``
   * - 2
     - Host XOR beats at full rate when hold-up rises. Draining them before
       the first image puts the first beat 12 to 13 cycles after hold-up,
       about 28 with a full FIFO.
     - serious
     - The first header starts right after the synchronizer, since it needs
       no SRAM read. Only the payload of a slot with unwritten host beats
       waits.
     - ``test=workload``, ``test=host``
   * - 3
     - A header picked one cycle after a payload beat reaches the egress mux
       in the same cycle. A beat is lost at every image start and trailer.
     - serious
     - The insert path is delayed one stage to match the SRAM read, so every
       beat kind reaches the mux three edges after its pick.
     - ``test=workload``
   * - 4
     - Only the last image is in flight while its trailer waits for the CRC,
       so the program stream has empty cycles at the end of the flush.
     - serious
     - A CRC turnaround of five cycles, with a second image in flight to fill
       it. The manifest's header and payload fill the last parity's wait, and
       its CRC comes from the entries.
     - ``test=workload``
   * - 5
     - A replayed image with a corrupted payload is rebuilt unreported,
       because the lane CRC sat after the egress FIFO, which replay beats
       never pass.
     - serious
     - The lane CRC takes the replay data in a replay. The trailer word
       reaches the top over ``hdr_lane``.
     - ``test=replay``
   * - 6
     - A seed that covers eight fragments, the manifest and one parity drops
       that parity, because started fragments were subtracted twice.
     - serious
     - The uncommitted budget is the seed less the images started, the
       fragments not yet started and the manifest.
     - ``test=budget``, seed F + M + P1
   * - 7
     - At one unit a beat a seed of 500 leaves −33, which an unsigned compare
       reads as 16,777,183, so every parity starts and the manifest comes
       late.
     - serious
     - The uncommitted budget is signed and 28 bits wide, a negative value
       leaves no room, and a parity fits when its cost is at most the budget.
     - ``test=budget``, seeds 0, F + M − 1, F + M, F + M + P1
   * - 8
     - A ring reset at cycle 300 of a flush returns the costs to their reset
       values, and the budget runs out before the manifest.
     - serious
     - The costs are copied into core registers at flush start. A ring write
       or reset during a flush takes effect at the next flush.
     - ``test=ring_reset``, ``test=core_reset``
   * - 9
     - The slices leave reset two edges after the top. The first host beat is
       accepted while the column registers are still in reset, and zeros are
       XORed into parity.
     - serious
     - The core reset reaches both levels through the same number of register
       stages, and the tready outputs rise only when every slice is out of
       reset.
     - ``test=core_reset``, ``test=ring_reset``, an access in the first
       cycle after each reset
   * - 10
     - Host beats are accepted during replay, and a later hold-up either
       loses them or flushes half-replayed slots over the valid images.
     - serious
     - The block leaves reset in the replay state with ``hw_tready`` low, and
       only END_REPLAY ends it. After it every slot is valid or empty.
     - ``test=replay``, ``test=replay_holdup``, ``make model`` protocol model
   * - 11
     - Firmware writes a slot descriptor while the core alone is in reset.
       No reply returns, and the write is lost or applied after release.
     - moderate
     - The ring node sees a synchronized core reset, answers core-domain
       requests with status 1 and discards their writes. Either reset clears
       both halves of the crossing.
     - ``test=ring_reset``, ``test=core_reset``
   * - 12
     - Location stitching puts ring-domain flops on a chain with core flops.
       The hop is untimed in shift and can fail hold on the tester while a
       zero-delay shift passes.
     - moderate
     - Top chain 71 holds the ring-domain flops alone.
     - ``make check-scan`` (chain 71 holds the 184 ring-domain flops alone; runs/scan-shift.rst)
   * - 13
     - Replay at full rate with ``FIFO_DEPTH`` 4. The credit loop through a
       slice status output is six cycles, so the stream runs at 4/6, and the
       header round trip holds payload beats about four more cycles.
     - serious
     - The top counts every FIFO from its own accepts and commands, and each
       slice decodes its own copy of the header. The loop is four cycles.
     - ``scripts/check_depths.sh``, all runs at depths 4 and 12 (runs/depths.rst)
   * - 14
     - A clock spine fed from the west pin puts slice 0's port registers
       95 ps before the mean, 175 ps from slice 3's.
     - serious
     - A trunk to the middle of the die and a balanced tree to the four slice
       pins and the east column root. Port registers lie within 25 ps of
       their mean at SS and FF.
     - ``make check-flat`` port-register spread at SS and FF (17.1 and
       14.3 ps flat), ``make check-slice-skew`` (7.4 and 6.7 ps in the
       slice), sign-off clocks at both levels (runs/layout-top-lanes.rst,
       runs/slice-port-skew.rst)
   * - 15
     - The slice's drop run feeds its M5 straps along their length, and the
       top's run draws slice current at its M6 vias. About 9 mV on the M5
       between taps 40 um apart is seen by neither.
     - serious
     - The top's M6 and M7 straps have a fixed pitch, 10 um for M6 over the
       slices, and the slice's supply pins and its drop feed are their
       landing points (row 35). Each level is held to its share of the 2%
       (0.8% slice, 1.2% top), so the two drops add to at most 2%.
     - sign-off ir of the slice fed at the landing points (0.53% against
       0.8%) and of both revisions of the top with each slice's current
       drawn at its landings (runs/top-drop.rst)
   * - 16
     - A fragment payload read meets a host beat for another slot of the
       same single-port fragment SRAM.
     - serious
     - A payload read waits until no accepted host beat for any slot in that
       SRAM is unwritten (Order and scheduling).
     - ``test=host``, ``test=counterexamples``, ``make model`` read-modify-write model
   * - 17
     - Hold-up arrives in the middle of a host packet, and the half-updated
       parity is flushed as good.
     - serious
     - The block tracks each slot's open packet and records its operation and
       accepted-beat count in the slot's manifest entry (Host write stream,
       Manifest).
     - ``test=host``, ``make model`` protocol model
   * - 18
     - No operation empties a slot, so stale fragments are flushed and
       reserve budget that a parity needed.
     - moderate
     - The release operation (code 3) empties one slot, in order with the
       host beats.
     - ``test=host``, ``test=budget``
   * - 19
     - One lane's header copy is damaged and names another slot. That lane
       overwrites a valid slot, which stays valid.
     - serious
     - On a header or CRC failure every slot named by any of the four copies
       becomes empty and is reported in REPLAY_FAILED (Replay stream).
     - ``test=replay``, ``test=replay_holdup``, ``make model`` protocol model
   * - 20
     - Hold-up during replay flushes a partial set, which replaces the good
       images on flash.
     - serious
     - Hold-up aborts the replay, with every slot empty and the block still
       in the replay state. After hold-up falls firmware restarts the replay,
       and only its END_REPLAY enters the normal state (States).
     - ``test=replay_holdup``, ``test=counterexamples``, ``make model``
       protocol model

   * - 21
     - A flush with no valid slot put its first beat on the pins 58 cycles
       after hold-up, because the manifest header waited for all twelve
       entries.
     - serious
     - The manifest header starts at once; only its payload waits for the
       staged entries (Order and scheduling).
     - ``test=registers`` (flush with no valid slot)
   * - 22
     - The last parity's die is busy while the manifest runs beside it, and
       the manifest trailer leaves before the parity trailer.
     - serious
     - The manifest trailer is ready only once no other image is in flight,
       so it is the last beat of a flush.
     - ``test=counterexamples``, ``test=die_busy``
   * - 23
     - A host beat accepted at hold-up edge 3 delayed the first header by one
       edge, which with a missed asynchronous edge breaks the bound of 10.
     - serious
     - Slot state is updated at the accept edge from the host pins, so the
       first pick stays at edge 4.
     - ``test=host``
   * - 24
     - END_REPLAY arrives with an image open. The lanes have written part of
       it, and its slot stays valid.
     - serious
     - END_REPLAY takes effect once every accepted replay beat is written, and
       fails an image whose trailer has not arrived (Replay stream).
     - ``test=counterexamples``
   * - 25
     - The first host beat after END_REPLAY is written with the replay word,
       because ``hw_tready`` rose before the slices' columns switched to the
       host words.
     - serious
     - ``hw_tready`` rises only after the command register has switched the
       columns.
     - ``test=counterexamples``
   * - 26
     - Empty or dropped slots at the end of the order left about four empty
       cycles for each entry before the manifest payload.
     - moderate
     - Entries are staged one every two cycles, and each manifest payload beat
       waits only for its own four entries, within a stated bound.
     - ``test=registers``, ``test=random``
   * - 27
     - A payload read picked one edge after the pick of an exec on the same
       SRAM meets the exec's write.
     - serious
     - An SRAM's count of unwritten beats falls one edge after the exec's
       pick.
     - ``test=counterexamples``, ``make model`` read-modify-write model
   * - 28
     - The replay FIFO never holds more than one entry and the host FIFO no
       more than two, since nothing stalls their drain. ``FIFO_DEPTH`` moves
       the slice's size and not its throughput.
     - moderate
     - None. The plan keeps both FIFOs at ``FIFO_DEPTH`` within the accepted
       4 to 12, and the depth was set by the sizing rule. A smaller replay
       FIFO is an architecture change that needs this review.
     - throughput at depths 4 and 12 (``scripts/check_depths.sh``)
   * - 29
     - Sign-off's RTL reader sized the scaled word index of the MAN_DATA
       registers to its three bits, so only word 0 was written there, and the
       mutant runs' unmutated bench failed.
     - moderate
     - The word is selected by a loop of constant slices, which every reader
       takes alike.
     - sign-off mutants (unmutated bench)
   * - 30
     - With the channel repeaters on the line from driver to load, most long
       nets start near the north pins, and the router takes each stretch
       over a slice down to a free M6 track and back, which made a third of
       them 1.2 to 2 times their length and 19 pins too slow at SS.
     - serious
     - Each long net keeps one lane height in every channel, spread over the
       slices' height.
     - sign-off electrical of the top (runs/layout-top-lanes.rst)
   * - 31
     - The strips under and over the slices have no M5, so their rails were
       fed from the channels alone, and the top dropped 10% to 16%.
     - serious
     - M3 straps join the strips' rails to the strips' M6 pairs.
     - sign-off ir of the top (runs/layout-top-lanes.rst)
   * - 32
     - The log pointer register sampled the ring's write data every core
       cycle, outside the handshake that holds it steady.
     - moderate
     - It takes the data only on its own qualified write.
     - sign-off crossings of the top, ``test=registers``
   * - 33
     - Each SRAM clock pin, hung on a leaf net after the tree, loads it like
       forty flops and clocks the registers below it about 15 ps late.
     - moderate
     - Each SRAM clock pin gets a buffer of its own two levels up the tree.
     - ``make check-slice-skew`` (runs/slice-port-skew.rst)
   * - 34
     - Sign-off's drop analysis of the top draws each slice's power along one
       row of its pins, so it reads 3.45% at the slices and cannot show the
       top's real drop at the landing points.
     - moderate
     - The analysis draws a block's current at its supply pin shapes, and
       the slice's abstract declared each M5 strap as one full-height pin.
       The pins are now the landings (row 35).
     - sign-off ir of the top, 3.45% before and 0.51% after
       (runs/top-drop.rst)
   * - 35
     - The slice's abstract declares every M5 strap as a supply pin along its
       whole height, though the top connects only where its M6 mesh lands,
       so the abstract does not state where the two levels meet.
     - moderate
     - The slice's supply pins are the 377 landings a rail (0.12 x 0.288 um
       each), taken from the top's routed layout, and the slice's floorplan
       stops on a landing off its straps.
     - ``make check-landings`` (every landing on a pin and every pin landed
       on, in all four slices of both revisions); sign-off lvs and macros of
       both levels (runs/top-drop.rst)
   * - 36
     - With the slices' current drawn at their landings, the manifest SRAMs
       drew theirs through 9 um of M6 from the nearest M7 and through one M5
       strap in five, and read 1.19% against the top's 1.2%.
     - moderate
     - An M7 pair over the middle of the SRAMs, and M5 straps at 1.08 um and
       M6 straps at 5 um over each SRAM.
     - sign-off ir of the top, the SRAMs at 2.1 mV (runs/top-drop.rst)
   * - 37
     - The ECO's reroute took a lane wire round over the north strip, and its
       hold cells drove channel repeaters 50 um away, so two repeater inputs
       broke the 0.32 ns slew limit (0.333 and 0.379 ns). Its long hold chains
       on port inputs, timed on estimates, read up to 18 ps worse at sign-off.
     - moderate
     - The extra M7 pair stays over the SRAMs and out of the column channel,
       a hold cell that drives a channel repeater over 20 um away gets a
       buffer beside it, and the ECO's hold repair takes a 20 ps margin.
     - sign-off electrical and slack of both revisions (runs/top-drop.rst)
   * - 38
     - Four mutants survive the testbench: slice 1 (host FIFO write enable),
       slice 11 (header port bit 37), slice 101 (``beat`` stuck at 1) and top
       110 (the clear of ``end_pending``).
     - minor
     - Slice 101 drives stale data on ``pg_tdata`` between beats. The
       interface now states that the program stream is low between beats,
       and the testbench checks it. The other three cannot be seen at the
       ports, or only in a race with the ring crossing that the interface
       leaves open, and are listed as misses with the argument.
     - sign-off mutants; the testbench notes (Testbench, Mutants)

   * - 39
     - Hold repair bought cells with margins, not agreement: 19,619 of the
       91,071 placed cells of release 1.0 were delay cells. The top's ECO read
       sign-off's worst 100 hold ends 16 to 22 ps better than sign-off, since
       the port budgets' reference register was picked before the
       parasitics; the router's extractor read up to a tenth less capacitance
       than sign-off's; the router timed a gate's inputs that carry one
       signal as switching together; the repair padded ends that met their
       margin; and every slice input had a minimum delay of 0, also where the
       top drives it from registers.
     - moderate
     - The stages read the constraints after their parasitics, the layouts
       are extracted as sign-off extracts, the router and the timing checks
       time joint inputs one by one, hold repair pads nothing, the margins
       follow the measured spread (1 ps in the slice's ECO, 5 ps in the
       top's), and the slice's register-driven pins take hold budgets from
       the top's layout. 4,823 delay cells are left.
     - ``make correlate`` (the ECO within 0.1 ps of sign-off in the slice,
       0.8 ps in the top), ``make hold-account``, ``make check-flat``, and
       sign-off slack of every level (Hold repair against sign-off,
       Hold-cell account, Slice hold budgets, runs)

   * - 40
     - Releases 1.0 and 1.1 hold no spare cells, so any fix after the base
       masks would need new base layers.
     - moderate
     - Each level carries banks of spare cells by the plan's rules (Spare
       cells): every kind a small control fix needs, about 2% of the level's
       cell area, every register and control-unit cell within 40 um of every
       kind, inputs tied through the bank's own tie cells, outputs open,
       FIXED and kept from every later stage, none in revision B's strip.
       A scripted metal-only ECO stage makes a written change with spares
       alone.
     - ``make check-spares`` (kinds, counts, share, reach, tie-off, FIXED,
       functional load, scan isolation, strip, B against A) and
       ``make check-spares-probe``; the ECO drills of the slice and the top
       at sign-off with their frozen tables, and the stage told to add a
       cell failing the frozen check (Spare banks and metal-only ECO, runs)
   * - 41
     - Firmware sends END_REPLAY after the last trailer, and a hold-up pulse
       of a few cycles aborts the replay before the write reaches the core.
       Release 1.2 takes an END_REPLAY that arrives after the abort's
       window, and the block enters the normal state with every slot empty
       while firmware's restarted replay has rebuilt nothing. Host writes
       then fold into parity that is not the stripe's.
     - serious
     - Every hold-up opens an abort, which only firmware's ABORT_ACK (CONTROL
       bit 1) closes, and END_REPLAY is ignored while it is open. The ring
       delivers the acknowledge after any END_REPLAY sent before it (States,
       Abort acknowledge). Made in metal with one bank of spares on release
       1.2's base layers.
     - ``test=replay_holdup`` (the stale END_REPLAY case and its sweep, which
       fails on release 1.2's RTL), the flush and replay model, the
       reference model's tests, and sign-off of both revisions with frozen
       base layers (Release 1.3's fix, runs)
   * - 42
     - The core reset clears the hold-up synchronizer, so a hold-up that is
       high as the core leaves reset reads low for two cycles. ``rp_tready``
       rises and the replay stream takes up to two beats with hold-up high,
       which the abort then drops, and the abort opens two cycles late.
     - minor
     - The core reset no longer clears the synchronizer, so its flops follow
       ``pm_holdup`` in reset too and the core sees the hold-up from its
       first cycle out of reset (Resets). Gating ``rp_tready`` for the first
       cycles after reset would also hold, but takes a counter and spares.
       Made in metal by moving one pin on each of the synchronizer's two
       reset gates, on release 1.3's base layers.
     - ``test=core_reset`` (hold-up across the release and rising after it,
       which fail on release 1.3's RTL), the reference model's tests, and
       sign-off of both revisions with frozen base layers (Hold-up across
       the core reset, runs)
   * - 43
     - At 1.111 ns the testbench as release 1.4 left it could not run its
       race grid, for two faults of its own. Its core clock halved the
       period at each edge, and each half of 0.5555 ns rounded to 556 ps at
       the 1 ps precision, so it ran at 1.112 ns. Its phase step stretched
       one ring cycle as if 10 ns held a whole number of core periods, so
       it landed 926 ps after a clk edge, not 925, and ``replay_holdup``
       stopped before the grid. Release 2.0 named the phase step alone.
     - moderate
     - Release 2.1's testbench makes the core clock from two half periods
       of whole picoseconds (555 and 556 ps at 1.111 ns), checks each
       period and the run's mean, and counts the phase step's stretch from
       the next ring edge, one ring period on. Its check of the phase stays
       exact (testbench notes, The clocks at either grade).
     - the testbench's clock check, seen to fail on the old generator at
       1.111 ns (runs, The testbench's clocks at 1.111 ns);
       ``test=replay_holdup`` at both grades in sign-off's ``plp_*`` and
       ``plp_*_900`` runs
   * - 44
     - The grade's budget table gave ``pm_holdup`` 481 ps, but its bound of
       one core cycle carries no uncertainty (511 ps), and it left out the
       scan ports, whose budget is 40% of the period (637 ps left, 83 ps
       less than at 1.25 ns). On the commands and lane CRCs the top keeps
       its 850 ps, so only the crossbar's wire gains the slices' loss.
     - minor
     - Table and text corrected (The 900 MHz grade, Budgets at 1.111 ns).
     - recomputed from the top's constraints; sign-off's slack at both
       grades
   * - 45
     - The plan said that ``pm_holdup``'s bound timed nothing without an
       input delay. In shift mode, with no input delay, sign-off times the
       pin to the synchronizer's first stage (+1.062 ns). What stopped was
       the flow's check of unconstrained ends.
     - minor
     - Reason restated in the plan and the constraints. The input delay
       stays outside shift mode.
     - sign-off's ``constrained`` and timing checks; the flow's own check
       of unconstrained ends at every stage
   * - 46
     - The plan said hold stays at the ECO's margins (5 ps in the top), but
       sign-off reads +2.2 to +4.2 ps in the top, since the ECO times some
       ends up to 4.3 ps better.
     - minor
     - The plan gives sign-off's figures (The 900 MHz grade, Risks).
     - sign-off hold at FF; ``make correlate``
   * - 47
     - Both grades' top configurations took ``max_delay_ns = 1.25``, so an
       SDC that went back to a bound of 1,250 ps would still pass at
       900 MHz.
     - minor
     - ``max_delay_ns`` moved into each top configuration, 1.25 and 1.111.
     - sign-off's ``sdc`` check at each grade
   * - 48
     - The interface gave ``clk`` as 1.25 ns alone, and the plan's clock
       table too, while the grade's plan said the interface stands.
     - minor
     - Both grades given (interface, Ports; plan, Levels, clocks and
       modes), and the SRAMs' power scaling noted.
     - review only
   * - 49
     - The own checks of throughput at depths 4 and 12 and the four-state
       reset check run at 1.25 ns only.
     - minor
     - From release 2.1 both run at 1.25 and 1.111 ns, and the reset check
       fails unless its run reports the period it was given.
     - ``scripts/check_depths.sh``, ``make check-reset-x``
   * - 50
     - Once the clock and the phase step were right, ``replay_holdup`` at
       1.111 ns failed in the race sweep: the 50 ns line gave no flush.
       Each line's last fall offset was ``64 + delay * 4 / 5`` core
       cycles, 80 ns and the delay at 1.25 ns but 8 to 13 cycles short of
       that at 1.111 ns, so the line ended before END_REPLAY reached the
       core.
     - moderate
     - A line now ends 80 ns and the delay after the send, in whole core
       periods of the bench's clock: 64, 80 and 104 at 1.25 ns as before,
       72, 90 and 117 at 1.111 ns. The check that every line reaches both
       outcomes is unchanged.
     - ``test=replay_holdup`` at both grades; the 1.25 ns ``RACE`` lines
       equal release 2.0's
   * - 51
     - Power draft: the lane word's clock gate took its enable from the
       command pins (``cmd_push_host``, ``cmd_push_replay``,
       ``cmd_replay``). The pins have 850 ps of the 1,111 ps cycle, the
       gate sat 100 ps ahead of the port registers in the tree, and the
       resized gate needs 116 ps of setup, so ``cmd_replay`` to its enable
       missed by 43.2 ps at SS.
     - serious
     - No gate on pin commands. Each FIFO's push data is the lane word
       ANDed with the registered ``push_host`` or ``push_replay``, which
       keeps the entries' data pins still between pushes (plan, Power
       recovery).
     - slice sign-off timing at 1.111 ns; ``make equiv-release``
   * - 52
     - Power draft: with 65 inferred gates each taking its clock at the
       column branch's end, the gated registers came up about 100 ps ahead
       of the column's own. ``u_budget.uncommitted`` (port registers on
       ``hw_tuser``) sat 61 to 72 ps before the port registers' mean at SS,
       against the 25 ps limit.
     - serious
     - Each gate moves down the branch's tree to the net whose arrival,
       with its own delay, meets the branch registers' mean. Port
       registers and the ring's registers get no inferred gate.
     - sign-off port skew and flat timing at both grades
   * - 53
     - Power draft: the same skew doubled the top's delay cells (1,369 to
       2,916, 716 of them behind gated registers against 52), which eats
       into the power saved.
     - serious
     - As row 52, then the delay cells are counted again.
     - delay cells in the release record; sign-off power
   * - 54
     - Power draft: the column branch's end drove 59 gate clock pins and
       the tree root (161 fF, 196 ps slew at SS), which every column
       register paid in latency.
     - minor
     - The gate taps spread the gates over the branch's tree.
     - sign-off clock slew
   * - 55
     - Power draft: the nine gates on ``ring_clk`` stayed on the ring tree,
       and their registers were clocked 60 to 90 ps after the ring's port
       registers, which hold repair then paid for.
     - minor
     - The ring's registers get no inferred gate.
     - flat timing on ``ring_clk``
   * - 56
     - Reserve change P3 (``hw_word`` ANDed with ``hw_tvalid``): the slice
       budgets ``hw_word`` at 600 ps against 560 ps at the die pin, which
       leaves 40 ps for the fan-out of ``hw_tvalid`` to 512 bits across the
       die.
     - serious if used
     - P3 is not used. It would need a new slice budget and layout.
     - none needed
   * - 57
     - Reserve change P3: for about three cycles after a core reset the
       slice's ``replay`` is set while the lane word still holds host
       words, so ``crc_lane`` differs. The top folds lane CRCs only on
       staged beats, five or more cycles later, so its ports keep their
       cycles.
     - none at the ports
     - None. A slice-level equivalence against release 2.1 would fail on
       ``crc_lane``.
     - not used
   * - 58
     - Power draft: the gate enable's ``cmd_push_replay`` and ``cmd_replay``
       terms were redundant at the top, because a replay push implies
       ``cmd_replay``, so mutants that drop either would survive.
     - minor
     - Moot with row 51's fix, whose two isolation terms each feed one
       FIFO.
     - sign-off's mutants check
   * - 59
     - The ECO stage read setup at the gated lane CRC register
       (``u_crc.crc_lane[31]``) 23 ps better than sign-off, so the
       correlation check failed at 10 slice ends and 17 top ends. The stage
       swapped 4,732 flops to RVT inside its incremental route, which then
       routed 2,773 nets again. One net on the path kept its 126 um of
       wire, but its neighbours moved and its capacitance rose from 24.1
       to 30.6 fF, all of it coupling, after the stage had timed it.
     - serious
     - The swap runs on the routed wires ahead of the incremental route,
       because the RVT and LVT twins differ only in their implant layers. A
       last repair round then runs on the ECO's own extracted wires and
       writes the end slacks.
     - ``make correlate`` at 1.111 ns; sign-off setup of the slice and both
       revisions
   * - 60
     - The RVT swap judged a cell's margin before the swap, and an RVT
       flop's own setup and clock-to-output cost up to 26 ps at SS. A top
       flop swapped at 60 ps could keep about 35 ps, and no run showed
       what revision B's strip, which no repair follows, costs a path.
     - serious
     - The margin is judged again after the swap, and every cell that
       misses it goes back to LVT (41 slice flops, 13 top flops and 2
       repeaters in the working build). Measured on those layouts, the
       strip costs ends with under 150 ps of setup in revision A up to
       34 ps at SS.
     - revision B's sign-off setup at both grades; ``make check-flat
       TOP_LEVEL=plp_top_b``
   * - 61
     - The egress gate's enable ORs all 128 ``xe_lane`` bits, which loads
       every egress port net. In synthesis's estimate the worst ``xe_lane``
       output went from -6.3 to -16.3 ps.
     - minor
     - None needed. Routed, the worst ``xe_lane`` output keeps 62.7 ps at
       SS and 1.111 ns, and the slice's worst path is ``xe_col`` into
       ``u_column.pg_word`` at 45.0 ps.
     - slice sign-off setup at 1.111 ns
   * - 62
     - The top balances its clock branches before the flop swap, and RVT
       flops have a smaller clock pin and a later launch, so the balance
       aims at arrivals that then shift. Flat port skew at SS rose from
       18.7 to 20.6 ps.
     - minor
     - None. The skew stays within the 25 ps limit (16.2 ps at SS once
       rows 59 and 60 were fixed), and moving the swap ahead of the
       balance would change which flops the margin admits.
     - port skew in ``make check-flat`` for both revisions at SS and FF
   * - 63
     - The repeater swap judged setup and hold alone, so it could slow a
       repeater that the ECO had just grown for slew.
     - minor
     - Grown repeaters stay LVT.
     - sign-off slew of both revisions
   * - 64
     - The record of the fixed outline said that the new cells would have
       widened the slice by 1.7 um. That is revision A's die across four
       slices. The slice alone would have grown by one 0.432 um step, and
       at the fixed outline it holds 53.2% of its synthesized area, against
       53.1% in release 2.1.
     - minor
     - Release 2.2's record gives the slice's step and its utilization.
     - the floorplan check (53% within 1%)
   * - 65
     - With ``scan_en`` high, the RTL's FIFO entries load the ANDed lane
       word (zero between pushes) where release 2.1's loaded the lane word.
       In silicon the scan flops take their scan input then, so no port
       changes.
     - none at the ports
     - The plan states P1's equality for function mode, in which the
       equivalence run holds ``scan_en`` low.
     - ``make equiv-release``

   * - 66
     - A beat held on the replay stream across a hold-up or a core reset
       (the source keeps ``rp_tvalid`` high, as AXI4-Stream requires) was
       taken as a header once ``rp_tready`` rose. Its image failed and ran
       to the next ``rp_tlast``, which was the restarted replay's first
       image, so slot 0 was lost without a REPLAY_FAILED bit (SLOT_VALID
       0x0102 after END_REPLAY, REPLAY_FAILED 0x8000 or random slots).
     - serious
     - A beat held from the edge at which the core enters reset, or from an
       edge of a replay abort, is taken and dropped (Replay stream).
       Firmware restarts the source after the acknowledge's reply or once
       RING_STATUS shows the core out of reset.
     - ``test=replay_holdup`` and ``test=core_reset`` (held beat cases),
       ``test=counterexamples`` (stale replay beat); ``make model``
   * - 67
     - A core-domain write open across a core reset shorter than about a
       ring period took effect after it: the core's request synchronizer
       sampled the ring's request again once its reset ended, before the
       node had dropped it. END_REPLAY answered with status 1 entered the
       normal state, and a replay source stalled. A request that the node
       took while it saw the core in reset and decoded after the release was
       answered with status 0 and took effect.
     - serious
     - After either reset the core takes a request only once it has seen
       the request low, or 64 cycles after the reset. The node answers with
       status 1 every core-domain request during which it saw the core in
       reset, and raises no request from the fall of ``rst_n`` until it has
       seen the reset (Resets).
     - ``test=core_reset`` (END_REPLAY against a short reset at 62
       placements, and a reset inside the request); the status rule in
       every run
   * - 68
     - The ring node used the core reset's synchronizer output, which
       ``rst_n`` clears at any time against ``ring_clk``, as data in its
       state, request, reply and reload registers through logic of
       different depth, and the core half did the same with the ring
       reset's. At an edge that one path saw and another did not, the node
       could reach its reply state with its request still raised, and the
       core then took a stale request after its reset.
     - serious
     - Each domain acts on the other's reset through a two-flop
       synchronizer after the reset synchronizer. Only the rise of the
       node's request reads the unsynchronized view, a single flop whose
       readers see it a ring cycle later.
     - sign-off crossings and structure; the argument in the release 2.3
       record (a simulation without delays cannot show it)
   * - 69
     - With no fragment valid and every parity dropped, the scheduler
       dropped one parity a cycle and started no image in a drop cycle, so
       the manifest header left 9 + n edges after hold-up for n dropped
       parities (13 with four), against the target of 10.
     - target missed
     - A parity that does not fit drops every open parity at that edge, and
       the manifest header can start at the same edge (Order and
       scheduling).
     - ``test=budget`` (parities dropped at the first pick)
   * - 70
     - Found in the mend of row 67: with ``clk`` stopped after ``pm_done``,
       a ring or core reset that ended before ``clk`` ran again let the node
       raise its cost reload, and the core, out of its reset with the
       request already high, waited for it to fall. No ring request was
       answered again until a core reset with ``clk`` running.
     - serious
     - The 64-cycle wait of row 67.
     - ``test=ring_reset`` (resets with ``clk`` stopped)
   * - 71
     - Found by the testbench work on release 2.3's mutants: when END_REPLAY
       waits for the replay pipeline with an image open and the wait ends at
       hold-up edge 2 or 3, the image is cut short and sets its
       REPLAY_FAILED bits (0x0100 seen for parity 8), because the cut-short
       path is not gated by the hold-up or the abort as the trailer path is.
       Every slot is empty after the abort and firmware sends every image
       again, so nothing is lost.
     - minor
     - Not fixed in release 2.3. The interface states the exception (Replay
       stream, States).
     - none: a bench copy beside the RTL showed it at two placements; no
       case in the testbench

Section names in the fix column are those of the interface specification.

Choices for row 41
------------------

Each mechanism was weighed by whether it holds for any delay of the ring and
any number of aborts, what firmware must do, and what it costs in spares.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - mechanism
     - holds
     - firmware
     - spares
   * - abort open until a ring write acknowledges it (chosen)
     - for any delay and any number of aborts, because the ring takes one
       request at a time in order, so the acknowledge follows every
       END_REPLAY sent before it; a replay of no image can still end
     - an acknowledge before each restart
     - one flop, six gates
   * - a tag in STATE that END_REPLAY must return
     - only while fewer than 2^N aborts (an N-bit tag) fall between
       firmware's read and the write's arrival, which nothing bounds
     - a read before each END_REPLAY
     - N flops, a counter and a comparator, and a new STATE bit field with
       its read decode (about 14 gates for N = 2)
   * - abort closed by the first replay beat after it
     - only if firmware restarts the stream after the reply of every request
       sent before the abort, since the stream is not ordered with the ring;
       a replay of no image can never end after an abort
     - none
     - one flop, four gates
   * - a longer window after hold-up falls
     - never, because no delay of the ring is bounded
     - none
     - a wider counter

