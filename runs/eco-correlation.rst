ECO timing against sign-off
===========================

Each level's ECO stage repairs the routed layout on its extracted wires, and
``make correlate`` holds the slack that the last repairing stage read at
sign-off's worst 100 ends against sign-off's own, within 3 ps or a named
cause. In release 2.1 it passed. In the first release run of release 2.2
(commit ``d31c68c``) it failed at 10 slice ends and 17 top ends, and the
working build of ``0576394`` failed the same way.

Cause
-----

Every failing slice end was a lane CRC register, which is behind a clock gate
since release 2.2, and the stage read its setup better than sign-off:

::

  u_crc.crc_lane[31]$_DFF_P_/D: stage 38.9 ps, sign-off 15.9 ps, difference +23.0 ps
  u_crc.crc_lane[27]$_DFF_P_/D: stage 41.5 ps, sign-off 17.9 ps, difference +23.6 ps
  CORRELATION FAIL plp_slice: 10 ends outside 3 ps or their named cause

The gate was not the cause. The router's timer on the final database with the
final extraction read the same path at 16.0 ps, within 0.1 ps of sign-off.
The ECO stage had timed it on the wires of the route before it, and the ECO
swapped 4,732 flops to RVT after ``global_route -start_incremental``. The
incremental route took every swapped flop's nets as changed, and the
detailed route then laid 2,773 of the slice's 16,629 nets again. One net on
the path (``_06527_``, from ``_12107_`` to ``_12108_``) kept its 126 um of
wire, but its capacitance rose from 24.1 to 30.6 fF, all of it coupling to
moved neighbours, and that alone cost the path 22.8 ps.

The kit's RVT and LVT twins have the same pins. Their LEF macros differ only
in the implant obstruction layers (LVTN and LVTP against RVTN and RVTP), so a
swap needs no new wire.

Fix
---

- The ECO swaps flops, and at the top the channel repeaters, on the routed
  wires before the incremental route opens. A cell keeps its margin once
  swapped or goes back to LVT (review rows 59 and 60). Repeaters that the
  ECO grew for slew stay LVT (row 63).
- With that alone the slice passed and the top failed at 8 ring crossings
  into ``u_regs.cross_read_data`` by up to 4.1 ps. The top's ECO inserts
  about 900 hold cells and times their nets on estimates.
- A last repair round (``11_recheck``) opens the ECO's database with its own
  extraction, repairs setup and hold with the ECO's margins and writes the
  end slacks, then routes what it changed. On the slice it changed nothing.
  On the top it resized 22 cells and added one hold cell.

Result
------

Working build of commit ``1d69b21`` at 1.111 ns, against the first release
run of release 2.2. Slack is sign-off's at SS (setup) and FF (hold), flat
figures are ``make check-flat``'s, and power is sign-off's non-macro power
at TT on the workload.

================================  ==============  ===============
figure                            ``d31c68c``     ``1d69b21``
================================  ==============  ===============
correlation, slice                fail, 10 ends   pass
correlation, top                  fail, 17 ends   pass
stage less sign-off, slice setup  up to +23.6 ps  -0.1 to +0.7 ps
stage less sign-off, slice hold   -0.3 to +1.1    0.0 to +0.2 ps
stage less sign-off, top setup    not recorded    -0.4 to +0.2 ps
stage less sign-off, top hold     not recorded    0.0 to +0.2 ps
setup, slice                      +15.9 ps        +45.0 ps
setup, revision A / B             +15.2 / +13.2   +16.7 / +14.8
hold, slice                       +1.3 ps         +2.8 ps
hold, revision A / B              +0.2 / +0.5     +5.0 / +5.0
flat setup, A / B                 +14.7 / +14.6   +9.9 / +8.0
flat hold, A / B                  +3.7 / +3.7     +3.4 / +3.4
flat port skew at SS / FF         20.6 / 14.2 ps  16.2 / 13.9 ps
flops swapped, slice              4,732           4,691
flops swapped, top                2,782           2,792
repeaters swapped                 3,342           3,273
non-macro power, slice            4.050 mW        4.053 mW
non-macro power, A / B            7.275 / 7.275   7.270 / 7.270
================================  ==============  ===============

The first cut's record names the top's failing ends (``u_regs.man_data`` by
5.1 ps, ``u_host.open_beats`` by 3.5 ps) but not whether they failed on
setup or on hold. Its slice figures come from the working build of
``0576394``, whose sign-off slack at 1.111 ns equals that release run's
(+15.9 ps setup and +1.3 ps hold in the slice, +15.2 ps setup in revision A). The slice's worst setup
is now ``xe_col`` into ``u_column.pg_word``, at
45.0 ps. The setup rows on the stage exclude output ports, which stay under
their named cause. Flat setup fell by 5 to 7 ps on one path, ``hw_tuser[4]``
into ``u_budget.uncommitted[22]``, which the top alone reads at +16.7 ps. The
gap between flat timing and the top alone on it grew from 0.5 to 6.8 ps, and
its cause was not traced.
