Scan enable in the flow's own mode
==================================

The flow reads the constraints without a sign-off mode, so that ``scan_en``
stays free and the shift paths get hold repair. In that mode the paths from
``scan_en`` were timed at the core period of 1.25 ns, which no sign-off mode
does: ``func`` holds ``scan_en`` at 0, and ``shift`` times it at 10 ns. At
the top these paths could not meet, and they set the placed WNS.

- Base: commit ``1b549c4`` with the change below on top.
- Command: ``make place`` (both levels, SS, scan, clock gates, 5% OCV and
  30 ps setup uncertainty in).

Before
------

From ``build/plp_top/reports/placed_summary.txt``::

   placed_group_wns_ps scan_enable        -127.1  scan_en -> u_manifest.crc_state[2]$_DFFE_PP_/SE
   placed_group_wns_ps clk                  -0.8  u_budget.fragment_count[1]$_DFF_P_/QN -> u_budget.fragments_total[27]$_DFF_P_/D
   setup_failing_endpoints 1177

The functional paths missed by under 1 ps, so the failing ends and the TNS
came from the ``scan_en`` group: the ``SE`` pins of the scan flops and the
test enables of the clock gates. Its paths start 500 ps into the cycle (the
40% input delay) and fan out over the whole east column and to the four
slice pins.

Fix
---

In the flow's mode alone, both constraint files give the paths from
``scan_en`` eight core cycles for setup (the 10 ns shift cycle) and keep the
hold check at the launching edge::

   set_multicycle_path -setup 8 -from [get_ports scan_en]
   set_multicycle_path -hold 7 -from [get_ports scan_en]

The reason is written above the exception. The two sign-off modes are
unchanged and never read it. The hold checks of the shift paths (``scan_in``
to ``SI`` and ``QN`` to ``SI``) are untouched, so hold repair still covers
them. Paths from ``scan_en`` into ``ring_clk`` flops stay bounded by the
crossing's 1.25 ns maximum delay, as in sign-off.

After
-----

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before
     - after
   * - slice
     - placed WNS, functional (ps)
     - +122.3
     - +88.4
   * - slice
     - placed WNS, ``scan_en`` (ps)
     - +299.8
     - +8,605.8
   * - slice
     - hold WNS (ps)
     - +17.2
     - +17.1
   * - top
     - placed WNS, functional (ps)
     - −0.8
     - +67.5
   * - top
     - placed WNS, ``scan_en`` (ps)
     - −127.1
     - +507.3 (into ``ring_clk`` flops)
   * - top
     - TNS (ps)
     - −42,620.9
     - 0
   * - top
     - hold WNS (ps)
     - +29.2
     - +30.6

The slice's lower functional slack does not come from this change. The new
constraint files start a new synthesis (the content stamp covers them), and
the new netlist's worst path runs from a parity SRAM's read data through the
egress mux into the lane CRC. Both levels now meet the target at placement.

The slice's timing model still carries the raw ``scan_en`` setup arc
(829 ps at SS) and no trace of the multicycle, as it should, because the top
applies its own.

Unchecked
---------

The trial global routes still miss (slice −61.4 ps, top about −955 ps with
overflow). The top's figure depends on where repair puts the repeaters over
the slices, which is a separate piece of work. Timing with a clock tree was
not part of this run.
