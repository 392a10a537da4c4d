Scan shift through every chain
==============================

The slice has 16 chains and the top 72: bits 16i to 16i+15 run through slice
i, and bits 64 to 71 through the top's own flops, with chain 71 holding the
``ring_clk`` flops alone. ``make check-scan`` runs ``scripts/check_scan.py``
on the routed netlists of both levels (``build/plp_slice/final.v`` and
``build/plp_top/final.v``, copied to ``build/scan/`` first, since the layout
may rewrite them during a run).

How the check works
-------------------

- The netlist is read and each chain is traced from ``scan_in[k]`` to
  ``scan_out[k]`` through the scan inputs, buffers and inverters, and at the
  top through the slice instances' own chains. The trace gives the chain's
  length and its inversions. Every SDFH inverts, since it has QN alone, and
  repair may add inverters on the way.
- A chain that stops, branches or reaches another scan output fails, as does
  a scan flop on no chain or on two.
- No chain may end on a synchronizer's first stage (``*sync*stage1*``, as in
  the flow's settings), because that stage would then reach a port untimed.
- The four-state simulator then runs the netlist with the kit's cell models
  (the RVT models written out for the L and SL flavours as well, timing off),
  the kit's clock gate model and the SRAM models of the testbench.
  ``scan_en`` is high, both resets are asserted and every other input is
  low. The clocks run at 10 ns.
- Each chain shifts a random pattern of its own for its length plus 64 cycles.
  Its scan output must carry the pattern delayed by the traced length, with
  the traced polarity, in every cycle from the first bit on. An unknown bit
  fails.
- At the top, ``clk`` runs alone first and ``ring_clk`` alone afterwards.
  Chains 0 to 70 must deliver while only ``clk`` runs, chain 71 while only
  ``ring_clk`` runs, and a chain whose clock is stopped must not move. A
  ``clk`` flop on chain 71, or a ``ring_clk`` flop on a core chain, therefore
  fails. This is the case of the design review's row on scan chains across
  domains.

Result
------

It was run twice. The first run took the slice and the top routed at commit
``168ae6e`` (slice ``final.v`` sha256 ``d27b69d19e43``, top ``final.v``
``603964696f95``), the rerun the slice routed again since (``90a65e0bc447``)
with the same top. Both passed with the same lengths and last flops. Only the
inverters that repair put on the chains changed. From the rerun (about
7 s for both levels)::

   plp_slice: 16 chains, 4745 flops, lengths 296 to 297, every chain delivers its pattern
   plp_top:   64     397         409  clk       u_replay.copy[25]$_DFF_P_  pass
   plp_top:   71     184         186  ring_clk  u_ring.cross_address[5]$_DFFE_PP_  pass
   plp_top: 72 chains, 21948 flops, lengths 184 to 398, every chain delivers its pattern
   SCAN SHIFT PASS

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - verdict
   * - slice 0 to 15 (top 16i to 16i+15)
     - ``clk``
     - 296 or 297
     - pass
   * - top 64 to 70
     - ``clk``
     - 397 or 398
     - pass
   * - top 71
     - ``ring_clk``
     - 184
     - pass

The top's 21,948 scan flops are the four slices' 4,745 each and the top's own
2,968. The only flops on no chain are the eight asynchronous flops of the
reset synchronizers, which are no scan flops. No chain ends on a synchronizer
stage. The chains end on column, ingress, FIFO and header registers in the
slices, and on replay, budget, command and CRC registers in the top.

Seen failures
-------------

Three bad inputs, made from the first run's netlists, were run to see the
check fail:

.. list-table::
   :header-rows: 1

   * - input
     - failure reported
   * - slice copy with the scan input of ``u_host_fifo.g_entry[3].data[10]``
       tied low (``build/scan/bad-link``)
     - ``chain 12: scan_in[12]: chain stops after 192 flops``, at the slice
       and in all four slice copies at the top (chains 12, 28, 44, 60)
   * - top copy with ``u_ring.cross_address[5]``, the last flop of chain 71,
       clocked from a ``clk`` leaf (``build/scan/bad-clock``)
     - ``chain 71 (ring_clk): 65 of 65 bits differ from the pattern delayed
       by 184, 65 unknown``. The trace passes, and only the simulation sees it
   * - the routed slice, with ``u_ingress.xi_lane_q[5]`` named as a
       synchronizer stage (``--sync-first-stage``)
     - ``chain 0 ends on the synchronizer stage u_ingress.xi_lane_q[5]$_DFF_P_``

Each ended with ``SCAN SHIFT FAIL`` and a non-zero exit. A simulator that
exits non-zero, a missing or short shift log and a netlist that can't be read
fail the same way.

Not checked
-----------

- Capture: no functional clock pulse with ``scan_en`` low, so the D paths
  and the clock gates' functional enables are untested in scan.
- Timing of the shift: the simulation has no delays. Shift-mode setup and
  hold, with parasitics, are in the flat timing run (see
  runs/flat-timing.rst) and in sign-off.
- Fault coverage and pattern generation.
- The SRAMs, which have no scan and no bypass.

Rerun on the final layouts
--------------------------

On the layouts that ``make top`` built from commit ``f805348``, with the
slice's SRAM clock buffers and the top's balance buffers in, the check
passes with the same chains::

   plp_top:    71     184         188  ring_clk  u_ring.cross_write_data[11]$_DFFE_PP_  pass
   plp_top: 72 chains, 21948 flops, lengths 184 to 398, every chain delivers its pattern
   SCAN SHIFT PASS
