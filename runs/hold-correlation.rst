Hold repair against sign-off: correlation
=========================================

The ECO stage is the last stage of each level that repairs timing. This
record holds its timing against sign-off's on the same routed layout, end by
end, finds the cause of each difference, and gives the spread before and
after the fixes. ``make correlate`` (scripts/correlate.py) makes the
comparison: for hold at FF and setup at SS it takes sign-off's worst 100
ends of a level (the least slack over the modes func and shift), reads the
slack that the ECO read at the same end after its repair (the stage's
reports/eco_endpoints.tsv) and prints the difference, stage less sign-off.
A difference over 3 ps fails unless a named cause in flow/correlation.toml
covers it; a cause may cover ends that the stage reads worse than sign-off,
and ends that it reads better only within the stage's hold margin. It is
one of the own checks of ``make signoff``.

Before: release 1.0
-------------------

The release 1.0 flow (commit ``4bf6de1``) was run again with two additions
that change no cell, the hold record of runs/hold-account.rst and the ECO's
end slacks; its final DEFs equalled release 1.0's byte for byte. Sign-off's
slack check ran on release 1.0's layouts (``signoff run ... --only slack``
on the working build of ``4bf6de1``; top setup +53.4 ps, hold +2.6 ps;
slice +83.2 ps, +12.6 ps, as at release).

.. list-table::
   :header-rows: 1

   * - level
     - hold at FF, stage less sign-off
     - setup at SS, stage less sign-off
     - verdict
   * - plp_slice
     - -0.2 to +1.1 ps, mean +0.3
     - -16.3 to +0.2 ps, mean -3.4
     - CORRELATION FAIL, 46 ends outside 3 ps
   * - plp_top
     - +16.3 to +22.0 ps, mean +18.6
     - -32.3 to +50.5 ps, mean -17.5
     - CORRELATION FAIL, 200 ends outside 3 ps

The top's ECO read every one of sign-off's 100 worst hold ends 16 to 22 ps
better than sign-off; its 20 ps margin was what kept sign-off at +2.6 ps.
These two failing runs are the check's failures on a bad input.

Causes
------

Each was found by timing release 1.0's routed top in the router's timer
with one setting changed at a time, against sign-off's figures for the same
ends.

.. list-table::
   :header-rows: 1

   * - session
     - hold at FF
     - setup at SS
   * - as the ECO: both corners, the router's SPEF, constraints read before
       the parasitics
     - +16.6 to +22.3 ps
     - -85.6 to +51.6 ps
   * - constraints read after the parasitics
     - -1.2 to +4.5 ps
     - -85.6 to +51.6 ps
   * - and sign-off's SPEF, one corner
     - -3.1 to -0.0 ps
     - -73.6 to +0.2 ps
   * - and the inputs of a gate timed one by one, both corners
     - -0.9 to -0.8 ps
     - -1.1 to +0.1 ps

1. Port budgets count from the register nearest the mean clock arrival,
   which the constraints pick when they are read (sign-off's helper). Every
   stage read them before its parasitics, so the register was picked on
   unloaded wires: at the top, u_cmd.ins_data[58] (early arrival 454.6 ps)
   against sign-off's u_budget.option[234] (436.5 ps), 18 ps on every
   input-port path. Stages now read the constraints again once their
   parasitics are in place (constraints_on_wires), in the order of
   sign-off's own sessions.
2. The router's extractor read up to a tenth less capacitance on long wires
   (12.66 against 11.20 fF on one repeated net) and gave the vias no
   resistance; setting the kit's via resistances on the cut layers alone did
   not close the 51 ps on the ring-to-manifest paths. The routed and final
   layouts are now extracted from the DEF by the open layout tool's
   extractor with the kit's via resistances (scripts/extract.tcl), whose
   SPEF equals sign-off's byte for byte but the date line.
3. The router's timer takes the inputs of a gate that carry one signal as
   switching together: setup on the top's multiplier paths read up to 74 ps
   worse than sign-off, and the flat check read the manifest SRAM's data
   pins (through an AO32 gate that one register's output drives twice) 9.6
   ps worse than the top's sign-off. The stages and the timing checks now
   time such inputs one by one (tools/README.rst, Router settings).
4. The kit's Liberty conditions the clock gates' clock arc on their enables,
   so the flow's timer left gated registers out of the mean that port
   budgets count from, while sign-off times the gates without the
   condition. The flow and its checks read run-time copies without it
   (build/kit, made by the Makefile). On the layouts above this changed no
   compared end; it is kept because it is what sign-off reads.
5. Two corners in one session against sign-off's one at a time: with
   sign-off's SPEF the two-corner session read hold 0.8 to 0.9 ps worse
   than sign-off (the reference register picked over both corners), which
   is on the safe side.

Named cause
-----------

Output ports, setup at SS: for an output's setup check with a reference
pin, sign-off's timer (OpenSTA) takes the reference register's late clock
arrival as the capture edge, and the router's timer its early one (seen on
crc_lane[21]: clk at 12.3 ps at capture in OpenSTA, 8.1 ps in the router),
which the derates put some 31 ps sooner on the slice's 310 ps of clock path.
The stage reads these ends worse than sign-off, which costs setup repair but
never a miss, so flow/correlation.toml lets them read up to 35 ps worse. The
correlate check failed on the slice's 37 output ports before the cause was
named.

Margins
-------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - margin (ps)
     - measured
   * - both
     - 7_clock, 8_groute
     - 0
     - these stages time estimates and repair only what misses; the ECO
       repairs on the route's extraction
   * - plp_slice
     - 10_eco
     - 1 (was 5)
     - the ECO read sign-off's worst 100 hold ends within 0.2 ps; flat timing
       read no end inside a slice more than 0.2 ps worse than the slice
       alone (scripts/flat_vs_block.py, 10,351 ends, both revisions)
   * - plp_top
     - 10_eco
     - 5 (was 20)
     - the ECO read sign-off's worst 100 hold ends up to 4.3 ps better than
       sign-off on the first layout of the new flow, 1.7 ps on the third and
       0.8 ps on the last; flat timing read no end of the top more than 0.8
       ps worse than the top's sign-off

The 4 to 6 ps that flat timing was expected to cost inside a block did not
show on these layouts, so the slice no longer keeps it.

After
-----

On the layouts of release 1.1 (``make correlate`` after the release run's
sign-off, runs/release-1.1.rst):

.. list-table::
   :header-rows: 1

   * - level
     - hold at FF, stage less sign-off
     - setup at SS, stage less sign-off
     - verdict
   * - plp_slice
     - -0.1 to +0.1 ps, mean +0.0
     - -31.7 to +0.3 ps, mean -11.7 (37 output ports under the named cause)
     - CORRELATION PASS
   * - plp_top
     - -0.5 to +0.8 ps, mean -0.1
     - +0.3 to +0.5 ps, mean +0.5
     - CORRELATION PASS

Revision B repairs nothing of its own: its ECO narrows revision A's routed
layout, so its hold cells and their timing are revision A's.

Layout runs on the way
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - delay cells, slice / top / whole design
     - sign-off
   * - 1
     - causes 1 to 3 fixed, no padding, margins 0 / 0 / 5 ps
     - 1,080 / 2,017 / 6,337
     - slice +134.6 / +5.1 ps; top +39.7 / +0.9 ps; ECO spread -2.6
       to +4.3 ps (top)
   * - 2
     - slice hold budgets, cause 4 fixed
     - 794 / 1,977 / 5,153
     - slice +58.4 / +4.9 ps; top failed slew at three crossbar pins of
       u_slice2 (0.327 ns against 0.320)
   * - 3
     - the top's ECO buffers slice pins behind slow lane wires
     - 794 / 1,977 / 5,153
     - top +74.6 / +3.7 ps, revision B +74.2 / +3.8 ps, electrical pass;
       flat hold +0.6 ps, which led to cause 3 in the checks
   * - 4
     - the checks time as the stages; slice ECO margin 1 ps
     - 673 / 2,131 / 4,823
     - slice +58.4 / +1.1 ps, top +50.1 / +4.8 ps, revision B +50.6 / +4.8
       ps; release 1.1's layouts
