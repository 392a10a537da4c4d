Runs
====

This folder holds a short record (.rst) of every run that decided something
in the synthesis, layout, checks or sign-off of the slice and of both
revisions of the top. The table below has a row for each such run, failed
and dropped ones included, in the order in which the runs were made, and
each row points to the record that describes it. runs/signoff.csv is the
sign-off command's own record of its whole runs, with one line a figure for
each level that it judged.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (edges)
     - DRC (router / deck)
     - area (um\ :sup:`2` or %)
     - verdict or outcome
     - record
   * - synthesis, depths 4 to 12
     - plp_slice
     - 7475ee7
     - synthesis
     - 0 to +28 (est.)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 1,218 to 1,997 (cells)
     - no depth near 26,000 cells, depth 8 recommended
     - runs/synthesis.rst
   * - throughput, depths 4 and 12
     - plp_top
     - 022263e
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - pass, 12 of 12 runs at each depth
     - runs/depths.rst
   * - reset X, first
     - plp_top
     - not recorded
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed: ``pg_tdest`` unknown after reset
     - runs/reset-x.rst
   * - reset X, after fix
     - plp_top
     - dac5efe
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - RESET X PASS
     - runs/reset-x.rst
   * - slice placed, ``scan_en`` at 1.25 ns
     - plp_slice
     - 1b549c4
     - placement
     - +122.3
     - not recorded
     - +17.2
     - not recorded
     - not recorded
     - not recorded
     - met, ``scan_en`` paths timed at the core period
     - runs/layout-scan-enable.rst
   * - top placed, ``scan_en`` at 1.25 ns
     - plp_top
     - 1b549c4
     - placement
     - −127.1 (``scan_en``), −0.8 functional
     - −42,620.9
     - +29.2
     - 845 (trial)
     - not recorded
     - not recorded
     - failed: ``scan_en`` paths, trial route −549 ps
     - runs/layout-scan-enable.rst, runs/layout-top-channels.rst
   * - slice placed, ``scan_en`` multicycle
     - plp_slice
     - 1b549c4 + changes
     - placement
     - +88.4
     - not recorded
     - +17.1
     - not recorded
     - not recorded
     - not recorded
     - chosen, trial route −61.4 ps
     - runs/layout-scan-enable.rst
   * - top placed, ``scan_en`` multicycle
     - plp_top
     - 1b549c4 + changes
     - placement
     - +67.5
     - 0
     - +30.6
     - some (trial), not counted
     - not recorded
     - not recorded
     - chosen, trial route about −955 ps
     - runs/layout-scan-enable.rst
   * - CI placement
     - plp_slice
     - 1b549c4 + changes
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - pass, stitched netlist equal to the RTL
     - runs/layout-ci-place.rst
   * - slice route 1
     - plp_slice
     - 1b549c4 + changes
     - detailed route
     - −20.0 (GR)
     - not recorded
     - not recorded
     - not recorded
     - 895 / not run
     - not recorded
     - failed: violations at the corridor mouths
     - runs/layout-slice-route.rst
   * - slice route 2
     - plp_slice
     - 1b549c4 + changes
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 7
     - not recorded
     - not recorded
     - failed: overflow under the middle corridor
     - runs/layout-slice-route.rst
   * - slice route 3
     - plp_slice
     - 1b549c4 + changes
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed: hold repair stopped at 7,170 buffers
     - runs/layout-slice-route.rst
   * - slice route 4
     - plp_slice
     - 1b549c4 + changes
     - detailed route
     - −213.2
     - not recorded
     - +5.2
     - not recorded
     - 0 / not run
     - not recorded
     - failed: setup after extraction
     - runs/layout-slice-route.rst
   * - slice route 5
     - plp_slice
     - 1b549c4 + changes
     - detailed route
     - −102.7 (GR)
     - not recorded
     - not recorded
     - not recorded
     - 65 / not run
     - not recorded
     - failed: shorts, extraction refused
     - runs/layout-slice-route.rst
   * - slice route 6
     - plp_slice
     - 1b549c4 + changes
     - sign-off (groups)
     - +97.2
     - not recorded
     - +12.6
     - not recorded
     - 0 / not run
     - 58.4%
     - chosen, slack, electrical and clocks PASS
     - runs/layout-slice-route.rst
   * - top, stock clock tree
     - plp_top
     - 1b549c4 + changes
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - dropped: 230 ps skew
     - runs/layout-top-channels.rst
   * - top repeaters, try 1
     - plp_top
     - 1b549c4 + changes
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - dropped: repair put 1,990 buffers back in the north strip
     - runs/layout-top-channels.rst
   * - top repeaters, try 2
     - plp_top
     - 1b549c4 + changes
     - placement
     - −238 (west strip to column)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed: synthesis buffers left on those nets
     - runs/layout-top-channels.rst
   * - top, gated trees
     - plp_top
     - 1b549c4 + changes
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed: gated registers up to 240 ps late
     - runs/layout-top-channels.rst
   * - top, first detailed route
     - plp_top
     - 1b549c4 + changes
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 69 / not run
     - not recorded
     - failed: crowded south strip, fences kept
     - runs/layout-top-channels.rst
   * - top, ``scan_en`` to ring flops
     - plp_top
     - 1b549c4 + changes
     - not recorded
     - −38.9 (``scan_en`` to ring flops)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed: timed at 1.25 ns
     - runs/layout-top-channels.rst
   * - top, slew repair on global route
     - plp_top
     - 1b549c4 + changes
     - global route
     - not recorded
     - not recorded
     - not recorded
     - a fifth of the die
     - not recorded
     - not recorded
     - dropped: 17,317 buffers
     - runs/layout-top-channels.rst
   * - top, first repair on extraction
     - plp_top
     - 1b549c4 + changes
     - sign-off (groups)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 / not run
     - not recorded
     - failed: 91 pins over the slew limit
     - runs/layout-top-channels.rst
   * - top, repeaters open to repair
     - plp_top
     - 1b549c4 + changes
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 5,055 / not run
     - not recorded
     - dropped: 4,534 buffers
     - runs/layout-top-channels.rst
   * - top, grown repeaters
     - plp_top
     - 1b549c4 + changes
     - sign-off (groups)
     - +40.7
     - not recorded
     - +10.2
     - 0 (trial 83)
     - 0 / not run
     - not recorded
     - kept, slack and clocks PASS, electrical FAIL (8 pins over slew)
     - runs/layout-top-channels.rst
   * - scan shift, first
     - both
     - 168ae6e
     - final
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - SCAN SHIFT PASS
     - runs/scan-shift.rst
   * - flat timing, first
     - flat
     - 168ae6e
     - final
     - −29.3
     - not recorded
     - −22.6
     - not recorded
     - not recorded
     - not recorded
     - failed: setup, hold, port skew 59.1 ps
     - runs/flat-timing.rst
   * - scan shift, slice rerouted
     - both
     - 168ae6e (top), slice not recorded
     - final
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - SCAN SHIFT PASS
     - runs/scan-shift.rst
   * - flat timing, slice rerouted
     - flat
     - 168ae6e (top), slice not recorded
     - final
     - −37.5
     - not recorded
     - −27.7
     - not recorded
     - not recorded
     - not recorded
     - failed: setup, hold, port skew 59.9 ps
     - runs/flat-timing.rst
   * - top, first whole sign-off
     - plp_top
     - not recorded
     - sign-off
     - +21.8 flow (GR +7.6)
     - not recorded
     - +10.4 flow
     - not recorded
     - not recorded
     - not recorded
     - failed: slew (19 pins), drop
     - runs/layout-top-lanes.rst
   * - top, repeater lanes
     - plp_top
     - not recorded
     - final
     - +70.5 (GR +54.0)
     - not recorded
     - +10.5
     - not recorded
     - not recorded
     - not recorded
     - kept, 4 pins over slew in the flow
     - runs/layout-top-lanes.rst
   * - top, lanes and reach
     - both
     - not recorded
     - sign-off
     - +74.5 flow, flat −7.7
     - not recorded
     - +10.4 flow, flat −15.8
     - not recorded
     - not recorded
     - not recorded
     - kept, slew clean at sign-off, flat skew 54.6 ps, slice drop 0.96%
     - runs/layout-top-lanes.rst
   * - top sign-off on ``7a3fa0f``
     - plp_top
     - 7a3fa0f
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed: structure, crossings, ir (10.2% / 15.9%), levels
     - runs/signoff-top.rst
   * - slice skew, committed scripts
     - plp_slice
     - not recorded
     - final
     - +78.1
     - not recorded
     - +12.4
     - not recorded
     - not recorded
     - not recorded
     - failed: port registers 22.7 ps from their mean
     - runs/slice-port-skew.rst
   * - slice skew, SRAM clock pins off
     - plp_slice
     - not recorded
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - cause confirmed, spread −21.4/+35.1 to −4.8/+10.3 ps
     - runs/slice-port-skew.rst
   * - slice skew, SRAM buffer one level up
     - plp_slice
     - not recorded
     - final
     - +35.0
     - not recorded
     - +13.0
     - not recorded
     - not recorded
     - not recorded
     - dropped: SRAMs clocked with the flops
     - runs/slice-port-skew.rst
   * - slice skew, SRAM buffer two levels up
     - plp_slice
     - not recorded
     - final
     - +38.1
     - not recorded
     - +12.6
     - not recorded
     - not recorded
     - not recorded
     - failed: 13.7 ps from the mean
     - runs/slice-port-skew.rst
   * - slice skew, south-east branch
     - plp_slice
     - not recorded
     - sign-off (groups)
     - +103.4
     - not recorded
     - +9.8
     - not recorded
     - not recorded
     - not recorded
     - chosen, 7.4 ps, slack, electrical and clocks PASS
     - runs/slice-port-skew.rst
   * - top, balance at the tree
     - plp_top
     - not recorded
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - dropped: slice pins 100 ps early, column 70 ps late
     - runs/layout-top-lanes.rst
   * - top, grid and clock balance
     - both
     - not recorded
     - final
     - +62.5, flat +46.1
     - not recorded
     - +7.9, flat +2.8
     - not recorded
     - not recorded
     - not recorded
     - kept, flat skew 17.1 ps, slice drop 0.47%
     - runs/layout-top-lanes.rst
   * - flat timing, final
     - flat
     - f805348
     - final
     - +56.4
     - not recorded
     - +4.3
     - not recorded
     - not recorded
     - not recorded
     - FLAT TIMING PASS, port skew 21.0 ps
     - runs/flat-timing.rst
   * - slice sign-off
     - plp_slice
     - f805348
     - sign-off
     - +103.4
     - not recorded
     - +9.8
     - not recorded
     - not recorded / pass
     - 19,939.7 (die)
     - SIGNOFF PASS
     - runs/signoff-slice.rst, runs/signoff.csv
   * - top sign-off
     - plp_top
     - f805348
     - sign-off
     - +74.4
     - not recorded
     - +10.2
     - not recorded
     - 0 / pass
     - 97,575.2 (die), 87.5%
     - SIGNOFF FAIL: ir 3.45% / 3.66%, a fault of the analysis
     - runs/signoff-top.rst, runs/signoff.csv, runs/revision-b.rst
   * - top cell drop
     - plp_top
     - f805348
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - TOP CELL DROP PASS, 1.07% / 1.01%
     - runs/signoff-top.rst
   * - layout checks, routed
     - both
     - f805348
     - final
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - pass, SLVT 9.1% / 3.7%
     - runs/layout-checks-routed.rst
   * - scan shift, final
     - both
     - f805348
     - final
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - SCAN SHIFT PASS
     - runs/scan-shift.rst
   * - make signoff, clean clone
     - both
     - 5f6289b
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed: top SIGNOFF OPEN on ir, slice and own checks pass
     - runs/make-signoff.rst
   * - revision B, ECO
     - plp_top_b
     - f805348 (A), ECO not recorded
     - final
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 / not run
     - not recorded
     - strip 3.726 um, no repair needed
     - runs/revision-b.rst
   * - revision B, frozen without exception
     - plp_top_b
     - f805348 (A), ECO not recorded
     - sign-off (groups)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - failed as intended: 52 ``pm_`` pin changes
     - runs/revision-b.rst
   * - revision B, layout groups
     - plp_top_b
     - f805348 (A), ECO not recorded
     - sign-off (groups)
     - +74.4
     - not recorded
     - +9.8
     - not recorded
     - 0 / not run
     - 96,149.6 (core), 88.0%
     - SIGNOFF PARTIAL, 7 groups pass
     - runs/revision-b.rst
   * - revision B, deck groups
     - plp_top_b
     - f805348 (A), ECO not recorded
     - sign-off (groups)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 / 76,326 (stock rules, not judged)
     - not recorded
     - failed: ir 3.45% / 3.66%, lvs and drc pass
     - runs/revision-b.rst
   * - revision B sign-off
     - plp_top_b
     - f805348 (A and slice)
     - sign-off
     - +74.4
     - not recorded
     - +9.8
     - not recorded
     - not recorded / pass
     - 97,077.2 (die)
     - SIGNOFF OPEN: ir
     - runs/revision-b.rst, runs/signoff.csv
   * - revision B cell drop
     - plp_top_b
     - f805348 (A and slice)
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - pass, 1.07% / 1.01%
     - runs/revision-b.rst
   * - slice, pins at the landings
     - plp_slice
     - c7559c8
     - sign-off
     - +83.2
     - not recorded
     - +12.6
     - not recorded
     - not recorded / pass
     - 19,939.7 (die)
     - SIGNOFF PASS
     - runs/top-drop.rst
   * - top drop, slices without power
     - plp_top
     - c7559c8
     - sign-off (power, ir)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - discarded: slices drawn with no power (16.3 mW in all)
     - runs/top-drop.rst
   * - top drop at the landings
     - plp_top
     - c7559c8
     - sign-off (power, ir)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - pass, 1.19% / 1.18% at the manifest SRAMs
     - runs/top-drop.rst
   * - manifest SRAM feed
     - plp_top
     - 13ad7a5
     - sign-off
     - +83.7
     - not recorded
     - +10.1
     - not recorded
     - not recorded / pass
     - 97,575 (die)
     - SIGNOFF FAIL: electrical (0.333 ns), ir 0.51% / 0.53%
     - runs/top-drop.rst
   * - M7 off the column channel
     - plp_top
     - 13ad7a5 + changes
     - sign-off (electrical, slack)
     - not recorded
     - not recorded
     - -7.9
     - not recorded
     - not run
     - not recorded
     - failed: slew 0.379 ns, hold at the ports
     - runs/top-drop.rst
   * - ECO hold cells and margin, A
     - plp_top
     - ca616cb
     - sign-off
     - +71.5
     - not recorded
     - +4.0
     - not recorded
     - not recorded / pass
     - 97,575.2 (die)
     - SIGNOFF PASS
     - runs/top-drop.rst, runs/signoff.csv
   * - ECO hold cells and margin, B
     - plp_top_b
     - ca616cb
     - sign-off
     - +66.5
     - not recorded
     - +3.9
     - not recorded
     - not recorded / pass
     - 97,077.2 (die)
     - SIGNOFF PASS
     - runs/top-drop.rst, runs/signoff.csv
   * - flat timing on ca616cb
     - flat
     - ca616cb
     - flat
     - +54.2 (flat)
     - not recorded
     - +7.1 (flat)
     - not recorded
     - not run
     - not recorded
     - failed: port skew 29.0 ps at SS
     - runs/top-drop.rst
   * - clock balance undo
     - plp_top
     - 1e3190e
     - sign-off (electrical, slack, clocks, power, ir, routing)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - failed: slew 0.346 ns at a hold cell; flat skew 19.7 ps
     - runs/top-drop.rst
   * - every long hold cell buffered
     - plp_top, plp_top_b
     - ce7ef78
     - sign-off (electrical, slack)
     - +43.2 (flat)
     - not recorded
     - +11.4 (flat)
     - not recorded
     - not run
     - not recorded
     - pass
     - runs/top-drop.rst
   * - release 1.0, slice
     - plp_slice
     - e9c938e
     - sign-off
     - +83.2
     - not recorded
     - +12.6
     - not recorded
     - not recorded / pass
     - 19,939.7 (die)
     - SIGNOFF PASS
     - runs/release-1.0.rst
   * - release 1.0, revision A
     - plp_top
     - e9c938e
     - sign-off
     - +53.4
     - not recorded
     - +2.6
     - not recorded
     - not recorded / pass
     - 97,575.2 (die)
     - SIGNOFF PASS
     - runs/release-1.0.rst, runs/signoff.csv
   * - release 1.0, revision B
     - plp_top_b
     - e9c938e
     - sign-off
     - +54.0
     - not recorded
     - +2.7
     - not recorded
     - not recorded / pass
     - 97,077.2 (die)
     - SIGNOFF PASS
     - runs/release-1.0.rst, runs/signoff.csv
   * - release 1.0, own checks
     - flat/both
     - e9c938e
     - sign-off
     - +43.2 / +43.4 (flat)
     - not recorded
     - +11.4 / +12.5 (flat)
     - not recorded
     - not run
     - not recorded
     - 13 of 13 pass
     - runs/release-1.0.rst
   * - release 1.0 flow with the hold record
     - both
     - 4bf6de1 + changes
     - GDS
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 3,022 / 7,531 (delay cells)
     - final DEFs equal release 1.0's
     - runs/hold-account.rst
   * - sign-off slack on release 1.0's layouts
     - plp_slice, plp_top
     - 4bf6de1
     - sign-off slack
     - +83.2 / +53.4
     - not recorded
     - +12.6 / +2.6
     - not recorded
     - not run
     - not recorded
     - ECO read top hold 16 to 22 ps better (correlation fails)
     - runs/hold-correlation.rst
   * - correlated flow, layout run 1
     - both
     - 4bf6de1 + changes
     - sign-off slack
     - +134.6 / +39.7
     - not recorded
     - +5.1 / +0.9
     - not recorded
     - not run
     - 1,080 / 2,017 (delay cells)
     - pass; top ECO spread -2.6 to +4.3 ps
     - runs/hold-correlation.rst
   * - layout run 2, slice budgets
     - both
     - 2358ad1 + changes
     - sign-off slack, electrical
     - +58.4 / +74.5
     - not recorded
     - +4.9 / +3.7
     - not recorded
     - not run
     - 794 / 1,977 (delay cells)
     - top slew fail at 3 slice pins
     - runs/hold-correlation.rst
   * - layout run 3, slice pins buffered
     - plp_top, plp_top_b
     - 2358ad1 + changes
     - sign-off slack, electrical
     - +74.6 / +74.2
     - not recorded
     - +3.7 / +3.8; +0.6 (flat)
     - not recorded
     - not run
     - 794 / 1,977 (delay cells)
     - pass
     - runs/hold-correlation.rst
   * - layout run 4, checks as stages, slice margin 1 ps
     - all
     - 6c7ef3a
     - sign-off slack, electrical
     - +58.4 / +50.1 / +50.6
     - not recorded
     - +1.1 / +4.8 / +4.8
     - not recorded
     - not run
     - 673 / 2,131 (delay cells)
     - pass; correlation pass
     - runs/hold-correlation.rst
   * - make signoff on layout run 4
     - all
     - d0a08eb
     - sign-off
     - +58.4 / +50.1 / +50.6
     - not recorded
     - +1.1 / +4.8 / +4.8
     - not recorded
     - not recorded / pass
     - 2,757.8 / 3,105.4 (cells)
     - SIGNOFF FAIL on record alone; 13 of 13 own checks pass
     - runs/hold-correlation.rst, runs/signoff.csv
   * - record runs on layout run 4
     - all
     - 7dfe817
     - sign-off record
     - +58.4 / +50.1 / +50.6
     - not recorded
     - +1.1 / +4.8 / +4.8
     - not recorded
     - not run
     - 2,757.8 / 3,105.4 (cells)
     - runs/signoff.csv renewed; the top's power left the slices out (16.39 mW) and was renewed again
     - runs/signoff.csv
   * - power record of both revisions
     - plp_top, plp_top_b
     - de93e04
     - sign-off power, levels
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - 185.39 / 185.40 (mW)
     - runs/signoff.csv renewed; the slice's whole run first, SIGNOFF PASS
     - runs/signoff.csv
   * - release 1.1, slice
     - plp_slice
     - 9d20944
     - sign-off
     - +58.4
     - not recorded
     - +1.1
     - not recorded
     - not recorded / pass
     - 19,939.7 (die); 673 delay cells
     - SIGNOFF PASS
     - runs/release-1.1.rst
   * - release 1.1, revision A
     - plp_top
     - 9d20944
     - sign-off
     - +50.1
     - not recorded
     - +4.8
     - not recorded
     - not recorded / pass
     - 97,575.2 (die); 2,131 delay cells
     - SIGNOFF PASS
     - runs/release-1.1.rst, runs/signoff.csv
   * - release 1.1, revision B
     - plp_top_b
     - 9d20944
     - sign-off
     - +50.6
     - not recorded
     - +4.8
     - not recorded
     - not recorded / pass
     - 97,077.2 (die); 2,131 delay cells
     - SIGNOFF PASS
     - runs/release-1.1.rst, runs/signoff.csv
   * - release 1.1, own checks
     - flat/both
     - 9d20944
     - sign-off
     - +43.9 / +45.3 (flat)
     - not recorded
     - +1.1 / +1.1 (flat)
     - not recorded
     - not run
     - not recorded
     - 14 of 14 pass
     - runs/release-1.1.rst
   * - spare banks, first layout
     - plp_slice
     - 66ca26b
     - sign-off
     - +82.0
     - not recorded
     - +1.1
     - not recorded
     - not recorded / pass
     - 19,939.7 (die); 604 delay cells
     - SIGNOFF FAIL on ir: 0.862% at the clock root in a corridor
     - runs/spare-banks.rst
   * - spare banks, root out of the corridors
     - plp_slice
     - 8eee807
     - sign-off
     - +75.7
     - not recorded
     - +1.1
     - not recorded
     - not recorded / pass
     - 19,939.7 (die); 604 delay cells
     - SIGNOFF PASS, drop 0.36%
     - runs/spare-banks.rst
   * - spare banks, SRAM on a trunk net
     - plp_top
     - f40c18d
     - sign-off
     - +2.6
     - not recorded
     - +4.5
     - not recorded
     - not recorded / pass
     - 97,575.2 (die); 2,841 delay cells
     - SIGNOFF PASS with 2.6 ps of setup; flat hold -1.6 ps at pg_tdest
     - runs/spare-banks.rst
   * - sink slew limit in the slice (not kept)
     - both
     - f40c18d + changes
     - flat check
     - +19.3 (flat)
     - not recorded
     - +1.2 (flat)
     - not recorded
     - not run
     - 5,575 delay cells
     - dropped: 153 more delay cells in the slice
     - runs/spare-banks.rst
   * - SRAM clock on leaf nets
     - both
     - aeb12a9
     - flat check
     - +51.7 (flat)
     - not recorded
     - +7.6 (flat, SS)
     - not recorded
     - not run
     - 6,095 delay cells
     - flat port-register skew 31.7 ps, over 25
     - runs/spare-banks.rst
   * - release 1.2 layouts, slice
     - plp_slice
     - 9bf3f4d
     - sign-off
     - +74.2
     - not recorded
     - +1.0
     - not recorded
     - not recorded / pass
     - 19,939.7 (die); 612 delay cells
     - SIGNOFF PASS
     - runs/spare-banks.rst, runs/signoff.csv
   * - release 1.2 layouts, revision A
     - plp_top
     - 9bf3f4d
     - sign-off
     - +36.9
     - not recorded
     - +4.8
     - not recorded
     - not recorded / pass
     - 97,575.2 (die); 1,430 delay cells
     - SIGNOFF PASS
     - runs/spare-banks.rst, runs/signoff.csv
   * - release 1.2 layouts, revision B
     - plp_top_b
     - 9bf3f4d
     - sign-off
     - +35.8
     - not recorded
     - +3.8
     - not recorded
     - not recorded / pass
     - 97,077.2 (die); 1,430 delay cells
     - SIGNOFF PASS
     - runs/spare-banks.rst, runs/signoff.csv
   * - release 1.2 layouts, own checks
     - flat/both
     - 9bf3f4d
     - checks
     - +40.6 / +39.3 (flat)
     - not recorded
     - +1.1 / +1.1 (flat)
     - not recorded
     - not run
     - not recorded
     - pass, correlation with the bound of 40 ps
     - runs/spare-banks.rst
   * - ECO drill, slice
     - plp_slice_drill
     - 2193f2d
     - sign-off
     - +74.0
     - not recorded
     - +1.0
     - not recorded
     - 0 / pass
     - 19,939.7 (die); 0 cells added or moved, 37 nets rerouted
     - SIGNOFF FAIL on record alone, then SIGNOFF PASS with --record
     - runs/eco-drill.rst, runs/signoff.csv
   * - ECO drill, revision A
     - plp_top_drill
     - 2193f2d
     - sign-off
     - +36.7
     - not recorded
     - +4.8
     - not recorded
     - 0 / pass
     - 97,575.2 (die); 0 cells added or moved, 4 nets rerouted
     - SIGNOFF FAIL on record alone, then SIGNOFF PASS with --record
     - runs/eco-drill.rst, runs/signoff.csv
   * - ECO stage told to add a cell
     - plp_top_drill
     - 2193f2d
     - frozen check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0 / not run
     - 1 cell added
     - frozen FAIL on base_layers, as intended
     - runs/eco-drill.rst
   * - release 1.2, slice
     - plp_slice
     - 9e5dea3
     - sign-off
     - +74.2
     - not recorded
     - +1.0
     - not recorded
     - not recorded / pass
     - 19,939.7 (die); 612 delay cells
     - SIGNOFF PASS (--release)
     - runs/release-1.2.rst, runs/signoff.csv
   * - release 1.2, revision A
     - plp_top
     - 9e5dea3
     - sign-off
     - +36.9
     - not recorded
     - +4.8
     - not recorded
     - not recorded / pass
     - 97,575.2 (die); 1,430 delay cells
     - SIGNOFF PASS (--release)
     - runs/release-1.2.rst, runs/signoff.csv
   * - release 1.2, revision B
     - plp_top_b
     - 9e5dea3
     - sign-off
     - +35.8
     - not recorded
     - +3.8
     - not recorded
     - not recorded / pass
     - 97,077.2 (die); 1,430 delay cells
     - SIGNOFF PASS (--release)
     - runs/release-1.2.rst, runs/signoff.csv
   * - release 1.2, own checks
     - flat/both
     - 9e5dea3
     - sign-off
     - +40.6 / +39.3 (flat)
     - not recorded
     - +1.1 / +1.1 (flat)
     - not recorded
     - not run
     - not recorded
     - 16 of 16 pass
     - runs/release-1.2.rst
   * - stale END_REPLAY race on release 1.2's RTL
     - plp_top (RTL)
     - ea97ea1
     - bench
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - fails: 197 of 248 phases enter the normal state with every slot empty
     - runs/abort-ack.rst
   * - flush and replay model, release 1.2's rule and 1.3's
     - model
     - e0514b1
     - model
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - fails after 1,839 states with 1.2's rule; passes with 1.3's (17,089,185 states)
     - runs/abort-ack.rst, doc/models.rst
   * - abort acknowledge in metal, revision A
     - plp_top
     - b0b0ea9
     - ECO on release 1.2's routed top
     - +36.8 (flow)
     - 0.0
     - +4.9 (flow)
     - not recorded
     - 0 / not run
     - 0 cells added, removed, moved or resized; 20 nets rerouted
     - done, 7 spares of bank b19
     - runs/abort-ack.rst
   * - abort acknowledge in metal, revision B
     - plp_top_b
     - b0b0ea9
     - ECO on release 1.2's routed revision B
     - +36.4 (flow)
     - 0.0
     - +3.8 (flow)
     - not recorded
     - 0 / not run
     - 0 cells added, removed, moved or resized; 20 nets rerouted
     - done, the same spares
     - runs/abort-ack.rst
   * - equivalence of the fixed top, against the new and the old synthesis
     - plp_top
     - b0b0ea9
     - sign-off equiv only
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - PASS against the changed RTL's netlist, FAIL against release 1.2's
     - runs/abort-ack.rst
   * - correlation against the base's ECO stage
     - plp_top
     - b0b0ea9
     - own check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - fails: one end 3.1 ps apart; the check now takes the fix's own timing sessions (0.6 ps)
     - runs/abort-ack.rst
   * - release 1.3 layouts, whole runs with --record
     - all four configurations
     - b0b0ea9
     - sign-off
     - +74.2 / +36.3 / +36.6 / +36.6
     - not recorded
     - +1.0 / +4.9 / +3.8 / +3.8
     - not recorded
     - 0 / pass
     - 0 cells added, removed, moved or resized in the fix
     - SIGNOFF PASS at every configuration
     - runs/abort-ack.rst, runs/signoff.csv
   * - release 1.3, first make signoff from a clean clone
     - all
     - 7cba815
     - sign-off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded / pass
     - layouts equal the working build's
     - slice SIGNOFF PASS and 16 of 16 own checks; the three top configurations FAIL (reference netlist not built)
     - runs/release-1.3.rst
   * - release 1.3, the top's configurations again after the fix of the target
     - plp_top, plp_top_b, plp_top_b_metal
     - 5d8bb9e
     - sign-off
     - +36.3 / +36.6 / +36.6
     - not recorded
     - +4.9 / +3.8 / +3.8
     - not recorded
     - not recorded / pass
     - 0 cells added, removed, moved or resized in the fix
     - SIGNOFF PASS (--release) at each
     - runs/release-1.3.rst
   * - testbench with release 1.4's cases on release 1.3's RTL
     - plp_top
     - cc49b55
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 11 of 12 runs pass; ``core_reset`` fails both reset-release cases (8 failures)
     - runs/holdup-reset.rst
   * - release 1.4's fix in metal on release 1.3's revisions
     - plp_top, plp_top_b
     - c6c3b73
     - ECO
     - +36.8 / +36.4 (flow)
     - 0
     - +4.9 / +3.8 (flow)
     - not recorded
     - 0 / not run
     - 0 cells added, removed, moved or resized; 6 and 5 nets rerouted
     - release 1.3's layouts rebuilt equal to their sums; the fix's timing equals the start's
     - runs/holdup-reset.rst
   * - sign-off of plp_top with --record, first grid of the bench
     - plp_top
     - c6c3b73 + changes
     - sign-off
     - +37.1
     - 0
     - +4.9
     - not recorded
     - not recorded / pass
     - not recorded
     - SIGNOFF FAIL: the bench's pending row no longer failed, and the slice's GDS had no run of its own (rewritten by the rebuild), so the slices' power was left out (16.24 mW); mutants took 1,270 s
     - runs/holdup-reset.rst
   * - sign-off with --record of all four configurations
     - all
     - 51a18a7
     - sign-off
     - +74.2 / +37.1 / +36.6 / +36.6
     - 0
     - +1.0 / +4.9 / +3.8 / +3.8
     - not recorded
     - not recorded / pass
     - 0 cells added, removed, moved or resized in the fix
     - SIGNOFF PASS at every configuration
     - runs/signoff.csv, runs/release-1.4.rst
   * - release 1.4, one make signoff and make handoff from a clean clone
     - all
     - d41641a
     - sign-off
     - +74.2 / +37.1 / +36.6 / +36.6
     - 0
     - +1.0 / +4.9 / +3.8 / +3.8
     - not recorded
     - not recorded / pass
     - layouts equal the working build's; release 1.2's and 1.3's rebuilt equal to their sums
     - SIGNOFF PASS (--release) at every configuration, 16 of 16 own checks
     - runs/release-1.4.rst
   * - release 1.4 rebuilt from its commit
     - all
     - d41641a
     - final
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - DEFs equal release 1.4's sums; source of the drop-in references
     - runs/release-2.0.rst
   * - release 1.4's RTL at 1.111 ns, path classes
     - plp_slice
     - ad3b054
     - placed, GR, final
     - +100.9 to −164.3 (GR before repair), −16.4 (GR), +33.2 (flow, routed)
     - −3,153.1 (GR before repair), −26.0 (GR)
     - +0.4 (GR)
     - not recorded
     - not recorded
     - not recorded
     - the lane CRC after the XOR tree misses at GR and meets routed
     - runs/grade-900.rst
   * - release 1.4's RTL at 1.111 ns, path classes
     - plp_top
     - ad3b054
     - placed, GR, final
     - +2.3 (GR before repair), +34.6 (GR), +45.8 (flow, routed before the ECO)
     - not recorded
     - +0.9 (GR)
     - not recorded
     - not recorded
     - not recorded
     - meets; the ECO's hold cells take it to +6.5
     - runs/grade-900.rst
   * - first sign-off at 900 MHz
     - plp_slice_900, plp_top_900, plp_top_b_900
     - 463216f + changes
     - sign-off
     - +47.7 / +6.5 / +6.3
     - not recorded
     - +1.1 / +3.3 / +2.2
     - not recorded
     - pass
     - not recorded
     - SIGNOFF FAIL on the bench's replay_holdup alone (timing passes)
     - runs/grade-900.rst
   * - trial e1: scan inputs wait for the ECO
     - plp_top
     - ad3b054 + changes
     - final
     - +6.8 (flow)
     - not recorded
     - +5.0 (flow)
     - not recorded
     - not recorded
     - not recorded
     - scan inputs no longer limit
     - runs/grade-900.rst
   * - trial e2: e1 and 20 ps of setup kept by hold repair
     - plp_top
     - ad3b054 + changes
     - final
     - +20.8 (flow)
     - not recorded
     - +5.0 (flow)
     - not recorded
     - not recorded
     - not recorded
     - kept (commit f5f5819)
     - runs/grade-900.rst
   * - records of all six configurations
     - all six
     - affa162
     - sign-off
     - +168.7 / +161.1 / +158.7 at 800 MHz; +29.7 / +22.1 / +19.7 at 900 MHz
     - 0
     - +1.1 / +4.2 / +4.2
     - not recorded
     - pass
     - not recorded
     - PASS at 800 MHz; OPEN at 900 MHz on the pending rows alone
     - runs/signoff.csv
   * - flat timing on the recorded layouts
     - plp_top, plp_top_b
     - affa162
     - flat
     - not recorded
     - not recorded
     - −2.4 / −0.2 (flat, FF)
     - not recorded
     - not recorded
     - not recorded
     - make check-flat fails at the column's outputs
     - runs/release-2.0.rst
   * - trial e3: the column's outputs repaired for flat timing
     - plp_top, plp_top_b
     - e9a1ac5
     - final
     - +12.0 / +10.2 (flat, 900 MHz)
     - 0
     - +0.8 (flat, FF)
     - not recorded
     - not recorded
     - not recorded
     - make check-flat passes at both grades; kept
     - runs/release-2.0.rst
   * - release run, make signoff and make handoff from a clean clone
     - all six
     - 7df64da
     - sign-off
     - +168.7 / +161.7 / +158.9 at 800 MHz; +29.7 / +22.7 / +19.9 at 900 MHz
     - 0
     - +1.1 / +3.1 / +3.3
     - not recorded
     - pass
     - 2,888.9 / 3,137.0
     - SIGNOFF PASS (--release) at 800 MHz; the 900 MHz runs fail on their pending rows alone; 17 of 17 own checks; 3,654 s and 39 s
     - runs/release-2.0.rst
   * - testbench clock check on release 2.0's clock generator, 1.111 ns
     - plp_top
     - 2b1b739
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - fail, 12 of 12 runs: clk rose 1112 ps after the edge before, not 1111 ps
     - runs/bench-clock.rst
   * - release 2.0's testbench, replay_holdup at 1.111 ns
     - plp_top
     - 7df64da
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - fail: ring_clk rose 926 ps after a clk edge, not 925 (the phase step)
     - runs/bench-clock.rst
   * - testbench with the clock and phase step fixed, 1.111 ns
     - plp_top
     - 2b1b739 + changes
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - fail, replay_holdup: the 50 ns sweep line gave no flush (review row 50)
     - runs/bench-clock.rst
   * - testbench with the race lines' end at the period, both grades
     - plp_top
     - 7254034
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - pass, 12 of 12 runs at 1.25 and at 1.111 ns; RACE lines at 1.25 ns equal release 2.0's; release 1.2's RTL fails
     - runs/bench-clock.rst
   * - own checks at both grades, throughput at depths 4 and 12 and four-state reset
     - plp_top
     - 6c0bced
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - pass at 1.25 and 1.111 ns
     - runs/depths.rst, runs/reset-x.rst
   * - sign-off at 900 MHz with the fixed testbench, working build
     - plp_slice, plp_top, plp_top_b
     - 7254034 to 6c0bced
     - sign-off
     - +29.7 / +22.7 / +19.9
     - 0
     - +1.1 / +3.1 / +3.3
     - not recorded
     - pass
     - 2,888.9 / 3,137.0
     - SIGNOFF PASS (--release) at plp_slice_900, plp_top_900 and plp_top_b_900
     - runs/release-2.1.rst
   * - release run, make signoff and make handoff from a clean clone
     - all six
     - 0651ef8
     - sign-off
     - +168.7 / +161.7 / +158.9 at 800 MHz; +29.7 / +22.7 / +19.9 at 900 MHz
     - 0
     - +1.1 / +3.1 / +3.3
     - not recorded
     - pass
     - 2,888.9 / 3,137.0
     - SIGNOFF PASS (--release) at all six; 16 of 16 own checks; layouts equal release 2.0's sums; 4,624 s and 31 s
     - runs/release-2.1.rst
   * - release run, make signoff from a clean clone, then make handoff and the layout checks on 18d9395
     - all six
     - d31c68c
     - sign-off
     - +154.9 / +154.2 / +152.2 at 800 MHz; +15.9 / +15.2 / +13.2 at 900 MHz
     - 0
     - +1.3 / +0.2 / +0.5
     - not recorded
     - pass
     - 2,880.9 / 3,085.4
     - SIGNOFF PASS (--release) at all six; 22 of 25 own steps (layout checks failed on the check's own fault and passed on 18d9395, correlation failed); layouts equal 18d9395's runs/release-2.2.sha256; 67 min and 28 s
     - runs/release-2.2.rst
   * - ECO swap ahead of the incremental route and a last repair round on the ECO's own wires; sign-off slack and power, make correlate, make check-flat
     - all six
     - 1d69b21
     - sign-off
     - +45.0 / +16.7 / +14.8 at 900 MHz; flat +9.9 / +8.0
     - 0
     - +2.8 / +5.0 / +5.0; flat +3.4
     - not recorded
     - router 0 / not run
     - 2,880.9 / not recorded
     - correlation passes at both levels (was 10 slice and 17 top ends over 3 ps); non-macro power 4.053 / 7.270 / 7.270 mW at 900 MHz
     - runs/eco-correlation.rst
   * - release run, make signoff from a clean clone, then make handoff, the layout sums and the CI rehearsal; release 2.1 rebuilt from 0651ef8 beside it for the comparison
     - all six
     - 119a6c2
     - sign-off
     - +184.0 / +155.7 / +153.8 at 800 MHz; +45.0 / +16.7 / +14.8 at 900 MHz
     - 0
     - +2.8 / +5.0 / +5.0
     - not recorded
     - pass
     - 2,880.9 / 3,095.7
     - SIGNOFF PASS (--release) at all six; 25 of 25 own steps; layouts equal runs/release-2.2.sha256; 7,765 s (machine shared), make handoff 50 s, CI rehearsal 9 passed in 785 s
     - runs/release-2.2.rst
   * - layouts of the mended top RTL, five in turn
     - plp_top, plp_top_b
     - 801a86a to 46fedc8
     - final, sign-off slack and frozen at 900 MHz, flat
     - +23.6 / +25.5 (last)
     - 0
     - +5.4 / +5.5 (last)
     - not recorded
     - not recorded
     - 3,092.1
     - frozen failed (column sized by area), then flat port skew 37.3 ps, then flat B −1.9 ps; the last passes
     - runs/release-2.3.rst
   * - records of the tops' new layouts
     - plp_top, plp_top_b at both grades
     - e4de475 + 46fedc8
     - sign-off size, placement, routing, power, slack, exceptions with --record
     - +23.6 / +25.5
     - 0
     - +5.4 / +5.5
     - not recorded
     - not recorded
     - 3,092.1
     - PASS (PARTIAL, by --only); tops' power kept from whole runs
     - runs/signoff.csv
   * - release run of 2.3
     - all
     - f92d4d4
     - GDS, sign-off, own checks
     - +45.0 / +23.6 / +25.5 (900 MHz)
     - 0
     - +2.8 / +5.4 / +5.5
     - not recorded
     - pass
     - 2,880.9 / 3,092.1
     - SIGNOFF PASS (--release) at all six; 25 of 25 own steps; layouts equal runs/release-2.3.sha256; 5,560 s, make handoff 38 s, CI rehearsal 9 passed
     - runs/release-2.3.rst

Reading the table:

- WNS is setup at SS, and hold is the worst hold that the record gives (at
  FF wherever it names a corner). Where sign-off ran, the figures are its
  own. Otherwise they come from the flow's report on extracted wire. "GR"
  marks a global route, "trial" the trial route of the placed stage,
  "flow" the flow's report beside a sign-off run, "flat" the flat check
  across the hierarchy and "est." the synthesis estimate.
- A commit followed by "+ changes" is the base that the record names, with
  the record's own flow and constraint changes on top before they were
  committed.
- DRC gives the router's violations and then the deck's verdict or its
  markers. "not run" means that the deck was not part of the run.
- "not recorded" means that the record has no such figure. Runs on the RTL
  have no layout figures.
- Runs on inputs broken by hand, made to see a check fail once, have no row
  of their own. The record of each check lists them.
- Rows that point to runs/signoff.csv are whole runs whose figures were
  recorded there. The file holds the figures of the layouts of release 1.4,
  from whole runs with ``--record`` of the slice, both revisions of the top
  and revision B against its own base, the top's power counting each slice
  by its own run. The lines of release 1.2's ECO drills were taken out when
  the drills were retired.

Adding a run
------------

A run that decides something gets its record here and its row at the foot
of the table, in the same commit. The row names the commit that was built,
takes every figure from the record and says "not recorded" for the rest. A
whole sign-off run with ``--record`` renews that level's lines in
runs/signoff.csv, and its row points to that file as well.
