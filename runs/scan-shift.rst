Scan shift through every chain
==============================

``make check-scan`` (scripts/check_scan.py) simulates the routed netlist of
each level in four states with the kit's cell models and our SRAM models,
holds ``scan_en`` high, shifts a pattern into every chain and compares each
``scan_out`` with the pattern delayed by the chain's length, allowing for the
inversions of the scan flops, which have an inverted output only. At the top
the slices' chains run through the slice netlists under ``u_slice0`` to
``u_slice3``, and chain 71 is shifted on ``ring_clk``. A chain that ends on a
synchronizer's first stage fails.

- Netlists: the routed slice and top of the layout flow at commit
  ``168ae6e``.
- Command: ``make check-scan``.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops
     - lengths
     - verdict
   * - ``plp_slice``
     - 16
     - 4,745
     - 296 to 297
     - every chain delivers its pattern
   * - ``plp_top``
     - 72 (64 through the slices, 8 of its own)
     - 21,948
     - 184 (chain 71, ``ring_clk`` flops alone) to 398
     - every chain delivers its pattern

The check was seen to fail on broken copies under build/scan/: with one
chain link cut in a copy of the slice netlist it reports "chain stops after
192 flops" for chain 12 of every slice copy, and with chain 71 shifted on the
wrong clock it reports "65 of 65 bits differ from the pattern". Capture and
test patterns are not checked; this is a shift check only.
