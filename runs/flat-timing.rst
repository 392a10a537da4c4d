Flat timing across the hierarchy
================================

Sign-off times the top with the slice's timing model, so paths inside the
slices and the slice clock tree under the top's tree are only seen when both
levels are timed as one netlist. ``make check-flat`` does that with
``scripts/flat_timing.tcl``: it links the routed top netlist with the routed
slice netlist, keeping the hierarchy, reads the top's SPEF and the slice's
SPEF once for each copy under its path (``u_slice0`` to ``u_slice3``), and
times the design with the top's constraints in four sessions: ``func`` and
``shift`` at SS and at FF. Every session reports setup and hold, and fails
on a negative slack at either.

The same session measures the skew of the port registers. These are the
registers that a top-level port reaches, or that reach a top-level port,
through logic alone (the walk goes on into the slices). The clock ports,
``scan_en`` (held by case analysis in both modes) and the asynchronous inputs
are left out. A register's arrival is taken midway between its early and late
clock arrival, and every register must lie within 25 ps of the mean of its
clock, as the design review's row on clock skew at port registers requires.

Figures go to ``build/checks/flat/`` (``MODE_CORNER.figures``, the setup,
hold and skew reports, and a log). A session that ends without its verdict
line fails, as does a driven net without parasitics. Each session takes about
20 s.

Result
------

It was run twice on the routed layouts, with ``constraints/plp_top.sdc``:

- First run: the slice and the top routed by the layout flow at commit
  ``168ae6e`` (slice ``final.v`` sha256 ``d27b69d19e43``, top ``final.v``
  ``603964696f95``).
- Rerun: the slice routed again since (``90a65e0bc447``), with the same top,
  which had not yet been rebuilt on the new slice views.

.. list-table:: Rerun
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - register to register, setup / hold (ps)
     - port skew, ``clk`` (ps)
     - port skew, ``ring_clk`` (ps)
     - verdict
   * - func, SS
     - −37.5 (35 ends)
     - −18.1 (22 ends)
     - +26.8 / +27.2
     - 59.9
     - 0.7
     - fail
   * - func, FF
     - +260.4
     - −27.7 (41 ends)
     - +519.5 / +10.6
     - 37.7
     - 0.9
     - fail
   * - shift, SS
     - +188.8
     - −18.1 (22 ends)
     - +188.8 / +27.2
     - 59.9
     - 0.7
     - fail
   * - shift, FF
     - +610.2
     - −27.7 (41 ends)
     - +610.2 / +10.6
     - 37.7
     - 0.9
     - fail

.. list-table:: First run against rerun
   :header-rows: 1

   * - figure
     - top with slice models (top's routed report)
     - flat, first run
     - flat, rerun
   * - setup WNS, ``func`` at SS (ps)
     - +41.3
     - −29.3
     - −37.5
   * - hold WNS, FF (ps)
     - +10.6
     - −22.6
     - −27.7
   * - register to register, setup at SS / hold at FF (ps)
     -
     - +26.8 / +10.6
     - +26.8 / +10.6
   * - port skew, ``clk``, SS / FF (ps)
     - not measured across levels
     - 59.1 / 37.4
     - 59.9 / 37.7

Every path between registers meets, across the slice boundary too. Every
failing path starts or ends at a port of the top and at a register in the
east column. The skew report shows why (rerun, SS, 1,482 port registers on
``clk``, mean 732.2 ps)::

   top          330 registers, mean  -58.0 ps, from  -59.9 to  -49.2 ps
   u_slice0     288 registers, mean  +21.5 ps, from  +14.1 to  +58.2 ps
   u_slice1     288 registers, mean  +12.5 ps, from   +5.1 to  +49.2 ps
   u_slice2     288 registers, mean  +19.0 ps, from  +11.6 to  +55.7 ps
   u_slice3     288 registers, mean  +13.4 ps, from   +6.0 to  +50.1 ps

At FF the top's port registers lie about 36 ps before the mean and the
slices' up to 35 ps after it. The slices' registers are clocked 60 to 70 ps
after the east column's at SS, so the top's tree, which was balanced to the
insertion delay of the slice's timing model, leaves the east column early.
Only a flat run sees this. The latest slice registers (+50 to +58 ps) are the
ends of scan chains at the slice's scan pins (``u_ingress.xi_lane_q``,
``u_replay_fifo`` entries). In the first run the slices' own port registers
spread over 22 ps at SS, in the rerun over 44 ps, so even a perfect top root
would leave the new slice outside the 25 ps bound.

The port budgets count from the mean clock arrival, and with the slices in
the netlist that mean moves late. On the worst setup path the constraints
take a reference register in ``u_slice1`` clocked at 794 ps, while the
capturing register in the east column is clocked at 632 ps::

   Startpoint: hw_tuser[0] (input port clocked by clk)
   Endpoint: u_budget.uncommitted[8]$_SDFFE_PP0P_
    560.0 1353.6 ^ input external delay
          -37.5   slack (VIOLATED)

The same path has +41.3 ps in the top's own routed report, which times the
slices by their model. The output holds fail the same way, from the early
east column against the late reference (``pm_remaining[11]`` and
``pg_tdest[4]``, −27.7 and −27.3 ps at FF).

The cure lies in the clock trees: the east column root needs about 60 ps
more insertion at SS (35 at FF), or the slice branches as much less, and the
slice's own port registers, the chain ends included, need a tighter spread.
That work belongs to the layout, and this check will show when it holds.

Rerun after the clock balance
-----------------------------

The slice's SRAM clock buffers (runs/slice-port-skew.rst) and the top's
branch balance on the routed wires (runs/layout-top-lanes.rst) took both
causes away. Rerun on the layouts that ``make top`` built from commit
``f805348``, every session passes::

   FLAT TIMING PASS func_ss
   FLAT TIMING PASS func_ff
   FLAT TIMING PASS shift_ss
   FLAT TIMING PASS shift_ff

   clk: 1482 port registers, mean 708.2 ps, farthest 21.0 ps from it
     top          330 registers, mean  -10.5 ps, from  -12.9 to  +11.8 ps
     u_slice0     288 registers, mean  +12.2 ps, from   +7.3 to  +21.0 ps
     u_slice1     288 registers, mean   -3.2 ps, from   -8.1 to   +5.6 ps
     u_slice2     288 registers, mean   +1.5 ps, from   -3.4 to  +10.3 ps
     u_slice3     288 registers, mean   +1.6 ps, from   -3.3 to  +10.4 ps

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - port skew, ``clk`` (ps)
     - port skew, ``ring_clk`` (ps)
   * - func, SS
     - +56.4
     - +31.5
     - 21.0
     - 1.1
   * - func, FF
     - +306.4
     - +4.3
     - 13.1
     - 0.9
   * - shift, SS
     - +195.3
     - +31.5
     - 21.0
     - 1.1
   * - shift, FF
     - +631.7
     - +4.3
     - 13.1
     - 0.9

Slice 0 lies 12 ps after the others because its branch took one balance
buffer where it was 9.6 ps short, and the buffer gave about 15 ps. The flat
hold at FF has 4.3 ps left, on the ``pg_tdest`` outputs.

Seen failure
------------

On the first run's inputs, a copy of the top's constraints with the
functional period set to 1150 ps (``build/checks/tight/plp_top.sdc``) was run
as
``make check-flat FLAT_SDC=build/checks/tight/plp_top.sdc FLAT_DIR=build/checks/tight/flat FLAT_SESSIONS=func_ss``::

   FLAT TIMING FAIL func_ss: setup -129.3 ps, hold -9.9 ps, port register skew over 25 ps

Setup moved by exactly the 100 ps taken from the period (189 failing ends),
and hold and skew stayed as they were, so the check reads the period from the
constraints. The real inputs already fail, as the table above shows.

Not checked
-----------

- The typical corner, slew, capacitance and fanout in the flat netlist.
- Crosstalk. The SPEF has no coupling that the timer uses.
- The SRAMs have a typical view alone, with 10% derates, so paths through
  them are estimates.
- The reference of the port budgets. Flat, the constraints take the mean of
  every register of the clock, slices included, while the top's sign-off
  takes the mean of the top's own registers. Both are reported here as
  found, and the skew check does not depend on the choice.
