Trial synthesis at both lane counts
===================================

The plan leaves LANES at 1 or 2 and keeps the value whose first synthesis lies
nearest the estimate of about 50,000 cells. Both values were synthesised with
the project's ORFS settings (flow/config.mk) on the RTL of commit f59ab8e, the
first commit with every unit. The counts below are read from each netlist
(1_2_yosys.v). Logic cells leave out buffers and tie cells, as sign-off's own
size figure does, and every count includes the eight SRAM macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - all cells
     - buffers and ties
     - logic cells
     - distance from 50,000
     - cycles per 1,024-pixel row
   * - 2
     - 56,861
     - 3,708
     - 53,153
     - 3,153
     - 512
   * - 1
     - 44,471
     - 2,965
     - 41,506
     - 8,494
     - 1,024

LANES = 2 is kept. Its logic-cell count lies nearest the estimate, and only it
meets the row budget of 528 cycles, which the bench measured at 512 cycles in
both passes. Counted with buffers, LANES = 1 would lie nearer (5,529 against
6,861). The logic-cell count is used because it is what the sign-off size
check measures.

At LANES = 2 the solver takes 21,200 cells, the boost 9,043, the pixel box
8,306 and the coefficient box 5,835. SLVT cells are 22.5% of the netlist.
