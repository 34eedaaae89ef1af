Runs
====

Each row is one run of the flow, named by its record in this folder. Slack is
in ps at SS with 5% OCV for setup and at FF for hold, with estimated
parasitics, except route-2 and final-1, whose figures are on extracted
parasitics from the flow's own report, and final-2, whose figures are the
sign-off run's worst over all modes and corners, as are final-3's and those of the release runs. Route-1's are after detailed
routing with estimated parasitics. Area is the design area that the stage reports
(standard cells, taps included) less the 13,279 um2 of SRAM macros; for
synthesis it is the Liberty area less the macros. A dash marks a figure that the
run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - trial-synthesis
     - f59ab8e
     - synthesis, LANES = 1 and 2
     - -
     - -
     - -
     - -
     - -
     - 7,444 (LANES = 2)
   * - place-1
     - before f59ab8e
     - detailed placement
     - -41.5
     - -160
     - -
     - -
     - -
     - -
   * - place-2
     - a5e1dc4
     - detailed placement, trial global route
     - +25.6
     - 0
     - -
     - 0
     - -
     - 8,567
   * - place-3
     - b51254b
     - detailed placement
     - +19.1
     - 0
     - -
     - -
     - -
     - 8,595
   * - route-1
     - b51254b
     - detailed route; ECO stopped, final stage on the routed database
     - +47.4
     - 0
     - -6.4
     - 0
     - 0
     - 9,234
   * - route-2
     - b51254b
     - detailed route, from a clean checkout
     - +37.6
     - 0
     - -5.7
     - 0
     - 0
     - -
   * - final-1
     - b51254b
     - final database and GDS, sign-off run started
     - +40.8
     - 0
     - +0.4
     - -
     - 0 (router)
     - 9,234
   * - final-2
     - b51254b
     - whole flow from an empty build folder, ECO, final database, GDS and sign-off run
     - +7.2
     - 0
     - +8.1
     - 0
     - 0
     - 9,262
   * - final-3
     - b51254b
     - grid and clock tree stages on, ECO, final database, GDS and sign-off run
     - +16.2
     - 0
     - +8.8
     - 0
     - 0
     - 9,262
   * - synthesis-2
     - f5a0722
     - global route, flattened synthesis
     - +5.3
     - 0
     - +8.4
     - 0
     - -
     - 8,951
   * - release-1.0
     - 7a5abca
     - whole flow from an empty build folder, ECO in both modes, final database, GDS, sign-off, hand-off views
     - +10.6
     - 0
     - +10.5
     - 0
     - 0
     - 9,170
   * - synthesis-3
     - 7a5abca
     - synthesis only, rtl item alone on the synthesized netlist
     - -
     - -
     - -
     - -
     - -
     - 7,384
   * - release-1.1 pass 1
     - 7a5abca
     - whole flow of 074f083 from an empty build folder, sign-off FAIL (crossings, electrical)
     - +11.6
     - 0
     - +5.9
     - 0
     - 0
     - 9,448
   * - release-1.1 pass 2
     - 7a5abca
     - whole flow of 3aacef7 from an empty build folder, sign-off FAIL (clocks), rtl a tool row
     - +6.4
     - 0
     - +12.3
     - 0
     - 0
     - 9,486
   * - release-1.2 pass 1
     - 7a5abca
     - whole flow of 610ed71 from an empty build folder, sign-off FAIL (structure, clocks), four_state FAIL
     - +10.4
     - 0
     - +0.6
     - 0
     - 0
     - 9,264
   * - release-1.2 pass 2
     - d87a75c
     - whole flow, d87a75c to the tree, 87dd4d5 to detailed route, b685218 from the ECO stage, sign-off FAIL (slack)
     - -10.7
     - -26.9
     - -6.0
     - 0
     - 0
     - 9,315
   * - release-1.3 rehearsal
     - d87a75c
     - whole flow of e08c341 from an empty build folder, sign-off OPEN (slack), the figures of release-1.2 pass 2 again
     - -10.7
     - -26.9
     - -6.0
     - 0
     - 0
     - 9,171
   * - release-1.3 pass 1
     - d87a75c
     - whole flow of 0407c0b from an empty build folder, sign-off FAIL (routing, lvs, parasitics on 17 open nets, slack on two pending rows that no longer failed)
     - +21.0
     - 0
     - +5.4
     - 0
     - 0
     - 9,169
   * - release-1.3 pass 2
     - d87a75c
     - whole flow of 59a86b3 from an empty build folder, SIGNOFF PASS
     - +17.5
     - 0
     - +5.3
     - 0
     - 0
     - 9,169
   * - release-1.4 trial A
     - d87a75c
     - release 1.3's scripts on the die-derived keep-out, clock tree and global route only, 3,934 hold buffers at global route, area without taps
     - +1.7
     - -
     - +8.0
     - 0
     - -
     - 8,910
   * - release-1.4 trial D
     - d87a75c
     - the adopted clock tree changes, clock tree and global route only, 735 hold buffers at global route, area without taps
     - +4.4
     - -
     - +8.1
     - 0
     - -
     - 8,559
   * - release-1.4 pass 1
     - d87a75c
     - whole flow of 43e1d3d from an empty build folder, SIGNOFF PASS with the record renewed
     - +17.1
     - 0
     - +10.8
     - 0
     - 0
     - 8,684
   * - release-1.5 base
     - d87a75c
     - release 1.4 rebuilt from e29195f in a build folder of its own, netlist and DEF equal to release-1.4 pass 1's
     - -
     - -
     - -
     - 0
     - 0
     - 8,684
   * - release-1.5 ECO attempt 1
     - 572665e
     - patch, then the incremental route of the patch ahead of the repair, 631 markers after its second pass, stopped on pin access (DRT-1231)
     - -
     - -
     - -
     - -
     - 631
     - -
   * - release-1.5 ECO attempt 2
     - 572665e
     - repair on a fresh global route of the routed block, stopped on partial guides (RSZ-0074)
     - -
     - -
     - -
     - -
     - -
     - -
   * - release-1.5 ECO attempt 3
     - 572665e
     - patch, repair on placement estimates, ECO route ended with 621 markers; placement-estimate slack after the repair
     - +17.2
     - -
     - +14.9
     - -
     - 621
     - -
   * - release-1.5 ECO attempt 4
     - 572665e
     - as attempt 3 with two sites of padding, ECO route ended with 668 markers; placement-estimate slack after the repair
     - +13.7
     - -
     - +15.0
     - -
     - 668
     - -
   * - release-1.5 pass 1
     - fde6090
     - whole flow of e49e3a2 from an empty build folder, new run at the frozen outline, SIGNOFF PASS at 191b9b2 with the record renewed
     - +17.3
     - 0
     - +6.3
     - 0
     - 0
     - 8,812
   * - release-1.5 rebuild
     - fde6090
     - pass 1 rebuilt from an empty build folder on a new machine, flow of e49e3a2, SIGNOFF PASS at 7956ef8 with the record item passing (runs/release-1.5.rst, Rebuild on a new machine)
     - +17.3
     - 0
     - +6.3
     - 0
     - 0
     - 8,812
   * - bench-faults
     - 639c88a
     - RTL bench only: the one-lane bench passes 12 of 12 runs, and each of two one-line faults fails one run (runs/bench-faults.rst)
     - -
     - -
     - -
     - -
     - -
     - -
