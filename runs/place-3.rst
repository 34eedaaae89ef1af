Placement 3: the reset synchronizer change
==========================================

Commit b51254b changed only the reset synchronizer (the stretch counter and
release flop clear from the synchronized stage) so that the crossings check
sees the raw reset reach the two-stage chain alone. The flow of commit 6b7f0ef
rebuilt synthesis to detailed placement on it (``make place timing check``,
4 threads, 28 minutes).

.. list-table::
   :header-rows: 1

   * - item
     - place-2 (a5e1dc4)
     - place-3 (b51254b)
   * - setup at SS, 5% OCV, ideal clocks
     - +25.6 ps
     - +19.1 ps
   * - TNS
     - 0
     - 0
   * - stall endpoints, worst setup slack
     - +75.6 ps
     - +101.1 ps
   * - design area less the SRAMs
     - 8,567 um2
     - 8,595 um2
   * - floorplan check
     - 12,390 checks passed
     - 12,390 checks passed

The stall group's worst path in place-2 ran from the reset synchronizer's
release flop into the output skids. With the release flop now cleared
synchronously, that path starts at a plain flop and gains 25 ps. The scan
chains are unchanged: 1,328 or 1,329 flops on each of chains 0 to 6 (clk) and
104 on chain 7 (hclk).
