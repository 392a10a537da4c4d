Top repeaters in the channels and scripted clock trunk
======================================================

At the top, repair had put the repeaters of the insert bus, the commands and
the crossbar into the 4 um north strip. From there the wires detoured onto
M7, and the trial global route missed by about 550 ps with 845 overflowing
gcell edges. The top's stock clock tree gave 230 ps of skew.

- Base: commit ``1b549c4`` with the flow changes on top, and the routed
  slice's views (run 6 of the slice's route).
- Command: ``make build/plp_top/8_groute.odb``, then ``make top``.

Repeaters
---------

``flow/plp_top/repeaters.tcl`` finds the long nets by query: every net on a
slice's crossbar, command, insert, lane CRC, header or reset pin, and every
net between the west strip and the east column. At the start of the placed
stage the buffers that synthesis and timing-driven placement left are
removed, so that each long net runs from its real driver to its real loads.
Each net then gets one BUFx4 in every channel between its driver and its
farthest load, each driving the loads beyond it, at a height on the line from
the driver to that load. The repeaters are legalized with the north strip
over the channels closed, then held in place, and their nets are kept from
repair.

- 3,107 repeaters on 1,698 nets, in the channels at x = 172.9, 340.5, 508.1
  and 676.7 um. At the column's channel 79 of them were legalized into the
  north strip and 10 into the south strip.
- A crossbar word between the column and the lane of the same slice crosses
  no channel, and stays unbuffered.
- The first try kept only the repeaters from repair, not their nets, and
  repair put 1,990 buffers back into the north strip. The second missed the
  nets from the west strip to the column behind synthesis's buffers, which
  missed their 1.25 ns bound by 238 ps.

Clock
-----

``flow/plp_top/clock.tcl`` builds the trunk from the west pin along the
middle of the north strip to the middle of the die (5 BUFx12, x = 365.3 um),
then seven branches of 414.8 um with 5 BUFx12 each: to the four slice clock
pins, the centre of the east column's registers and the west strip's
registers. A shorter branch first runs away from its end along the north
strip and comes back. Trunk and branches carry a double width and spacing
rule. The tree builder then works only below the column and west branch
ends, behind the clock gates and on ``ring_clk``. It does not balance the
gated trees against the column's own, which left the gated registers up to
240 ps late, so each clock gate now takes its clock at the column branch's
end.

Before the fences were removed, the column's registers arrived at 676.9 ps
at SS and the slice clock pins at 401.6 ps, with the slice's own insertion
of 271 ps on top, so the slice registers arrived at about 673 ps. The
manifest SRAMs joined a branch net, and their clock pins arrive about 290 ps
ahead of the column's registers. Timing meets with it, but the SRAM clocks
should hang on the column tree.

The first detailed route of the top stopped with 69 violations, all shorts
and end-of-line faults in the south strip at the column's south-west corner.
451 cells stood there in 20 um of strip, 188 of them buffers of the
``scan_en`` tree, and another 128 stood in the north strip above. The east
column held no buffer of that tree at all, at 39% density: legalization
treats the fences as closed to every cell outside them, and repair's
buffers join no fence. The fences now go once global placement is done.

Scan enable into the ring flops was still timed at 1.25 ns through the
crossing's clock to clock bound (−38.9 ps). The flow's own mode now bounds it
at the shift cycle, by the port. A repair of slew and load on global routes
put 17,317 buffers on 15,634 nets, and the incremental route then overflowed
on a fifth of the die, so only timing is repaired there.

Route
-----

With the fences gone, the top's global route had no overflow at 20% of
every layer held back, and the detailed route closed with 0 violations
(887,122 um of wire on M2 to M7). The first repair round on extracted wire,
with the stock repair of slew and load, kept timing and the route, but
sign-off found 91 pins over the 320 ps slew limit at SS: the inputs of
channel repeaters and of the column registers behind the last ones, and the
wires from weak register outputs to the first channel. Opening the
repeaters to that repair made it put 4,534 buffers on 3,743 nets, after which
the route left 5,055 violations. The round now grows each channel repeater
whose loads see more than 80% of the limit to BUFx12f in its place (398 of
them), and puts a BUFx12f beside each register or slice pin whose wire to
the first channel is that slow (108 of them). The flow's own report then
lists 11 pins over the limit, the worst 363.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - commit ``1b549c4``
     - repeaters and trunk
   * - placed WNS, functional (ps)
     - −0.8
     - +11.9 (crossing group −45.0)
   * - trial global route WNS (ps)
     - −549
     - +0.8
   * - overflowing gcell edges (trial, no capacity held back)
     - 845
     - 83
   * - cells
     - 22,248
     - 18,895
   * - after the tree, WNS / hold (ps)
     -
     - +54.3 / +6.2
   * - global route before repair, WNS (ps)
     -
     - −4.7
   * - global route after repair, WNS / hold (ps)
     -
     - +24.0 / +5.3, no overflow
   * - routed and extracted, WNS / hold (ps)
     -
     - +41.3 / +10.6, 0 route violations

Sign-off lines read (``signoff run signoff/plp_top.toml --only
slack,electrical,clocks --out build/signoff-try/top-layout``)::

   PASS  slack        42 of 42 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst u_replay.copy[190]$_DFF_P_/D 0.3489 ns (at most 0.32), channel_repeater8637/A 0.3418 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1.25 setup_slack_ns=0.040651 hold_slack_ns=0.01017

Port skew reads 7.8 ps, clock latency 707 ps, clock slew 26.4 ps. The top is
timed by the slice's Liberty views, not flat.

Open and unchecked
------------------

- Slew: 8 pins at SS, 5 at TT and 4 at FF are over 320 ps, all on channel
  repeater chains whose repeaters are already BUFx12f. These wires need a
  second repeater in the channel or a shorter way to their loads.
- Scan chains at the top keep their placement order, because their hold
  cells would sit on nets that are kept from repair.
- The trial route of the placed stage, which holds no capacity back, shows
  83 overflowing edges, while the flow's own global route is clean.
- DRC, LVS, the power grid, IR drop and flat timing were not run.
