Release 2.2
===========

Release 2.2 is commit ``119a6c2``. It takes power out of release 2.1's block
and keeps its function,
ports, pin positions, outline, limits and both grades. The testbench is
release 2.1's, held unchanged. The breakdown that chose the changes is in
Release 2.1 power breakdown, and the changes, with the attempts that were
not kept, in the plan's section Power recovery.

What changed
------------

- Slice RTL, two commits, each proved equal to release 2.1's RTL by the
  equivalence checker (``make equiv-release``, exit 0, registers free,
  ``scan_en`` held low):

  - Each FIFO takes the lane word ANDed with its registered push, so the
    data pins of its 12 entries stay still between pushes.
  - The egress register and the lane CRC register load behind clock gates
    that open while a source is selected, replay is set or the register
    holds a nonzero word. Their test enable is ``scan_en``.

- Layout: after routing, each level's ECO stage swaps scan flops to RVT,
  and at the top the channel repeaters that it did not grow for slew, on
  the routed wires and ahead of its incremental route. A cell keeps 30 ps
  (slice flops), 60 ps (top flops) or 35 ps (repeaters) of setup at SS
  once swapped, or goes back to LVT. A last repair round then runs on the
  ECO's own extracted wires (runs/eco-correlation.rst).
- The slice's outline is fixed at release 1.4's instead of being derived
  from the netlist. The new cells would have widened the slice by one
  0.432 um step, and with it revision A's die by 1.728 um. At the fixed
  outline the slice holds 53.2% of its synthesized area, against 53.1% in
  release 2.1.
- The top's RTL, constraints and clock tree are release 2.1's. The scan
  step joins the test enable of any clock gate that synthesis infers to
  ``scan_en``; the release's synthesis infers none.

The review of the plan's first list of changes is rows 51 to 58 of the
design review. A second review, of the RVT swaps, the egress and CRC gates
and the fixed outline, gave rows 59 to 65.

Attempts at the top
-------------------

Each attempt was judged with sign-off's power on the workload at 900 MHz
and with flat timing. None is in the release (plan, Power recovery).

.. list-table::
   :header-rows: 1

   * - attempt
     - non-macro power of revision A
     - what broke
   * - clock gates inferred by synthesis on held enables of 16 bits or
       more, each at its branch's end
     - not recorded
     - gated registers 100 ps early, port registers 61 to 72 ps from
       their mean, delay cells doubled (review rows 52 to 54)
   * - the same gates on taps of the branch's tree
     - 10.4% under release 2.1
     - short of the target; laid out again with the RVT swaps (next row)
   * - taps, with the RVT swaps
     - 15.1% under release 2.1 in both revisions
     - ``u_host.open_beats`` 32 to 38 ps from the port registers' mean in
       flat timing, against 25 ps
   * - a tree of the gates' own, with buffers behind each gate
     - not recorded
     - ``u_replay.copy`` 157 ps early once routed
   * - taps and buffers behind the gates, port registers left ungated
     - 12.6% under release 2.1
     - revision B's pick and debit paths 10 ps short of setup in flat
       timing
   * - the crossbar's words ANDed with a register of the stream's accepts
     - not recorded
     - setup at 138 ends and hold at 1,269 ends of the ECO stage, 1,639
       hold cells, routing not clean

The release keeps revision A at 7.271 mW, 3.5% under release 2.1's
7.532 mW, against at most 6.402 mW asked. In the release run's power
breakdown (``make power-breakdown``) the channel repeaters draw 1.947 mW of
it, the top's flops 2.534 mW, most of them on registers that hold their
value, and the clock tree's buffers another 1.554 mW.

The release run
---------------

One ``make signoff`` from a clean clone of commit ``119a6c2``, beside the
working folder, took 7,765 s (2 h 9 min). It gave SIGNOFF PASS with
``--release`` at all six configurations (29 checks passed in each slice run
and 31 in each top run) and passed all 25 of its own steps::

  SIGNOFF PASS plp_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS plp_top_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS plp_top_b_900: 31 passed; not applicable: antenna, rebuilt, faults
  25 passed, 0 failed

The run shared the machine with a rebuild of release 2.1 for the tables
below and, for its first 13 minutes, with the CI rehearsal. The first
cut's release run, alone on the machine, took 67 min. runs/release-2.2-signoff.txt holds excerpts
of the six runs' output. ``make check-layout-sums
LAYOUT_SUMS=runs/release-2.2.sha256`` passed on its build, so the final DEF,
netlist and SPEF of every level equal the working build's. ``make handoff``
then took 50 s. The CI rehearsal (``.ci/run`` in a clean clone of
``119a6c2`` with an empty HOME) passed 9 of 9 steps in 785 s, beside the
release run.

The first cut
~~~~~~~~~~~~~

An earlier release run, of commit ``d31c68c``, gave SIGNOFF PASS at all six
but failed three of its 25 own steps, and its layouts were named release
2.2 at commit ``18d9395``:

- ``layout`` and ``layout-b``: the floorplan check stopped with a KeyError,
  because it read the slice's utilization from the flow's settings, which
  the fixed outline had removed. ``18d9395`` gave the check its own
  constant, 53%, and both checks then passed on that build.
- ``correlation``: the ECO stage's timing differed from sign-off's by more
  than 3 ps at 10 slice ends (the lane CRC register, read up to 23.6 ps
  better than sign-off) and 17 top ends. runs/eco-correlation.rst gives the
  cause and the fix, which changed the layouts of every level.

Release 2.1 against 2.2
-----------------------

The tables below were generated by scripts/release_compare.py from two
builds: a new ``make signoff`` of release 2.1 (commit ``0651ef8``, from a
clean clone, whose layouts equal runs/release-2.0.sha256) and the release
run of ``119a6c2``. "before" is release 2.1 and "after" release 2.2. In the
rebuild of release 2.1 the ``plp_top_900`` run was stopped by the kernel for
lack of memory while three builds shared the machine, and was run again
alone with the same command (SIGNOFF PASS). Its "before" figures equal
those of release 2.1's own release run. Power is sign-off's, at TT on the
held testbench's workload; the top's total counts its four slices, and its
non-macro figure is its own cells. Idle power is the project's own
measurement (Idle power), on each release's final layouts. Delay cells,
SLVT share and spares count the final netlists and the spare check's lists.

Power at TT on the workload (mW)

=============  ======  =======  =========  =====  ==========  =============  =======  =======
configuration  run     total    non-macro  clock  sequential  combinational  leakage  macro  
=============  ======  =======  =========  =====  ==========  =============  =======  =======
plp_slice      before  42.210   4.491      0.899  1.864       1.728          0.842    37.719 
plp_slice      after   41.374   3.657      0.797  1.203       1.657          0.822    37.718 
plp_slice      change           -18.6%                                                       
plp_slice_900  before  47.350   5.013      1.002  2.098       1.914          0.842    42.336 
plp_slice_900  after   46.388   4.053      0.887  1.341       1.825          0.822    42.335 
plp_slice_900  change           -19.2%                                                       
plp_top        before  185.127  6.725      1.432  2.341       2.952          0.296    178.402
plp_top        after   181.552  6.493      1.384  2.257       2.853          0.293    175.059
plp_top        change           -3.4%                                                        
plp_top_900    before  207.657  7.532      1.610  2.628       3.295          0.296    200.125
plp_top_900    after   203.548  7.271      1.555  2.534       3.181          0.294    196.277
plp_top_900    change           -3.5%                                                        
plp_top_b      before  185.132  6.730      1.434  2.342       2.954          0.296    178.402
plp_top_b      after   181.552  6.493      1.381  2.257       2.855          0.293    175.059
plp_top_b      change           -3.5%                                                        
plp_top_b_900  before  207.662  7.538      1.612  2.629       3.297          0.296    200.125
plp_top_b_900  after   203.547  7.270      1.552  2.534       3.184          0.294    196.277
plp_top_b_900  change           -3.5%                                                        
=============  ======  =======  =========  =====  ==========  =============  =======  =======

Idle non-macro power (mW)

=========  ===========  ======  =====  ======
level      period (ns)  before  after  change
=========  ===========  ======  =====  ======
plp_slice  1.111        1.892   1.602  -15.3%
plp_slice  1.25         1.690   1.430  -15.4%
plp_top    1.111        4.245   4.099  -3.4% 
plp_top    1.25         3.782   3.651  -3.4% 
plp_top_b  1.111        4.248   4.096  -3.6% 
plp_top_b  1.25         3.784   3.649  -3.6% 
=========  ===========  ======  =====  ======

Timing by sign-off (ps)

=============  ======  ======  ====  ==========  =========
configuration  run     setup   hold  clock skew  port skew
=============  ======  ======  ====  ==========  =========
plp_slice      before  +168.7  +1.1  49.0        16.0     
plp_slice      after   +184.0  +2.8  44.1        14.0     
plp_slice_900  before  +29.7   +1.1  49.0        16.0     
plp_slice_900  after   +45.0   +2.8  44.1        14.0     
plp_top        before  +161.7  +3.1  271.0       15.1     
plp_top        after   +155.7  +5.0  267.0       6.3      
plp_top_900    before  +22.7   +3.1  271.0       15.1     
plp_top_900    after   +16.7   +5.0  267.0       6.3      
plp_top_b      before  +158.9  +3.3  271.0       14.8     
plp_top_b      after   +153.8  +5.0  266.9       6.3      
plp_top_b_900  before  +19.9   +3.3  271.0       14.8     
plp_top_b_900  after   +14.8   +5.0  266.9       6.3      
=============  ======  ======  ====  ==========  =========

Flat timing, function mode (ps)

=============  ======  ===========  ==========  ============  ============
configuration  run     setup at SS  hold at FF  port skew SS  port skew FF
=============  ======  ===========  ==========  ============  ============
plp_top        before  +151.0       +0.8        18.7          17.9        
plp_top        after   +148.9       +3.4        16.2          13.9        
plp_top_900    before  +12.0        +0.8        18.7          17.9        
plp_top_900    after   +9.9         +3.4        16.2          13.9        
plp_top_b      before  +149.2       +0.8        18.6          18.0        
plp_top_b      after   +147.0       +3.4        16.1          13.9        
plp_top_b_900  before  +10.2        +0.8        18.6          18.0        
plp_top_b_900  after   +8.0         +3.4        16.1          13.9        
=============  ======  ===========  ==========  ============  ============

Layout

=========  ======  ======  =====  ===========  ===========  =========  ===============  =============
level      run     cells   SLVT   delay cells  static drop  wire (um)  cell area (um2)  spares unused
=========  ======  ======  =====  ===========  ===========  =========  ===============  =============
plp_slice  before  15,576  14.8%  963          0.45%        298,366    2,888.9          432 of 432   
plp_slice  after   15,338  12.9%  724          0.51%        312,359    2,880.9          432 of 432   
plp_top    before  22,359  6.1%   1,369        0.59%        874,295    3,137.0          496 of 496   
plp_top    after   21,972  9.4%   1,260        0.57%        874,326    3,095.7          496 of 496   
plp_top_b  before  22,359  6.1%   1,369        0.59%        875,537    3,137.0          496 of 496   
plp_top_b  after   21,972  9.4%   1,260        0.57%        875,451    3,095.7          496 of 496   
=========  ======  ======  =====  ===========  ===========  =========  ===============  =============

Coverage and mutants

=============  ======  =======  ==========  =========  =================
configuration  run     lines %  branches %  mutants %  control mutants %
=============  ======  =======  ==========  =========  =================
plp_slice      before  100.000  100.000     93.3       100.0            
plp_slice      after   100.000  100.000     93.3       100.0            
plp_slice_900  before  100.000  100.000     93.3       100.0            
plp_slice_900  after   100.000  100.000     93.3       100.0            
plp_top        before  99.258   98.721      100.0      95.0             
plp_top        after   99.258   98.721      100.0      95.0             
plp_top_900    before  99.258   98.721      100.0      95.0             
plp_top_900    after   99.258   98.721      100.0      95.0             
plp_top_b      before  99.258   98.721      100.0      95.0             
plp_top_b      after   99.258   98.721      100.0      95.0             
plp_top_b_900  before  99.258   98.721      100.0      95.0             
plp_top_b_900  after   99.258   98.721      100.0      95.0             
=============  ======  =======  ==========  =========  =================

Power
-----

- The slice's non-macro power falls 19.2% at 900 MHz and 18.6% at
  800 MHz, meeting the target. Sequential power falls most (2.098 to
  1.341 mW), from the FIFO entries' still data pins and the RVT flops.
- Each revision's own cells fall 3.5%, against the 15% asked, so the target
  stays open (signoff/pending). The fall comes from the RVT flops and
  repeaters alone. Attempts at the top, above, gives what was tried.
- At 800 MHz no level draws more than in release 2.1.
- Idle power falls 15% in the slice and 3.4% to 3.6% in each revision.

Timing
------

- Setup at 900 MHz is +45.0 ps in the slice, better than release 2.1's,
  and +16.7 and +14.8 ps in the tops and +9.9 and +8.0 ps in flat timing,
  thinner. The flat figure is ``hw_tuser[4]`` into
  ``u_budget.uncommitted[22]``, which the top alone reads at +16.7 ps.
- Hold at FF is +2.8 ps in the slice, +5.0 ps in the tops and +3.4 ps flat.
- Port registers lie within 16.2 ps of their mean at SS and 13.9 ps at FF
  in flat timing.
- The whole design holds 4,156 delay cells (4 x 724 + 1,260), against
  5,221 in release 2.1.
- The top's SLVT share rose from 6.1% to 9.4%, within the 32% allowed.

Coverage and mutants are equal at both grades. The flow's timing is within
3 ps of sign-off's at the worst 100 ends of both levels, or under a named
cause (``make correlate``).
