Placement 2: placed timing met at SS
====================================

The flow of commit bd7ab6e ran from synthesis to detailed placement on the
RTL of commit a5e1dc4 (``make clean; make place timing check congestion``,
4 threads, 26 minutes). A second clean run gave the same figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - synthesis
     - 56,888 cells with the 8 SRAMs, 20,723 um2 (13,279 um2 of SRAM)
   * - outline
     - die 259.2 x 162.0 um, core 254.88 x 157.68 um
   * - utilisation (plan's rule)
     - 53.0% (7,652 um2 of cells and 13,279 um2 of macros over the core less the 723 um2 keep-out)
   * - scan
     - 9,401 scan flops, chains 0 to 6 on clk with 1,328 or 1,329 flops, chain 7 on hclk with 104
   * - placed cells
     - 55,715 standard cells, 8,423 um2, and 4,960 taps and end caps
   * - setup at SS, 5% OCV, ideal clocks
     - WNS +25.6 ps, TNS 0
   * - stall endpoints (18 clock-gate enables, 8 SRAM ce_in, 370 register inputs)
     - worst setup slack +75.6 ps
   * - trial global route
     - no overflow, 11.2% of the routing resource used (M2 26%)

The nearest paths are the registered stream outputs (``m*_axis_tvalid``,
``s*_axis_tready``) at about 26 ps, against their 356 ps output budget. The
stall group's worst path starts at the core reset and fans out to the output
skids. The placement is judged from the congestion report and a picture of the
placed database: the keep-out is empty, each SRAM pair's channel holds its pin
and capture registers, and the south-west and north-middle of the core are
sparse, because the plan's 53% counts the macros and standard cells fill only
about 35% of the free area.

Not run here: clock tree, routing, hold, parasitics, power and IR.
