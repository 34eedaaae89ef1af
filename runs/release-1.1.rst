Release 1.1: the closing run after synthesis 3
==============================================

This run takes the synthesis of runs/synthesis-3.rst, which keeps don't-care
bits and register names, and the output skid registers two clock tree levels
up, through the whole flow to GDS, sign-off and the project's own checks. The
RTL is that of 7a5abca, unchanged since release 1.0. Every stage ran at 8
threads.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - pass
     - commit
     - what ran and what it gave
   * - 1
     - 074f083
     - ``make signoff THREADS=8`` from a clean clone in the project's usual
       place with an empty build folder, 94 minutes. ``SIGNOFF FAIL dbe (not
       signed off): 25 passed; failed: crossings, electrical, record; open:
       rtl``. Setup +11.6 ps, hold +5.9 ps, IR drop 2.32%. The flops that
       synthesis now keeps include 339 that load a constant, and all hung on
       the one tie cell that synthesis leaves, with a 2.5 ns slew at their D
       pins. The parameter crossing's entry still named the shadow registers
       by their old top-level name. rtl reported 1 register, from 75.
   * - 2
     - 3aacef7
     - The tie cells split per load at the floorplan (363 low, 12 high) and
       the crossing entry renamed. ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record`` from a second clean clone in the project's
       usual place with an empty build folder, 95 minutes.
       ``SIGNOFF FAIL dbe (not signed off): 26 passed; failed: clocks; open: rtl``. Setup +6.4 ps, hold +12.3 ps, IR drop 2.31%, power 42.1 mW. clocks failed on port skew at SS, 44.8 ps against a limit of 44.45 ps, at ``u_out.g_output[0].end_transfer_q``, which the skid branch move clocks 44.8 ps before the mean. The own checks passed, and every bad input was rejected, four_state's only because its register name no longer existed (fixed in 9ac0464, after which four_state rejected the bypassed reset on this database).

Flow
----

Figures from the flow's own reports of pass 2, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - clock tree
     - +4.6
     - -0.0
     - 4,421 hold buffers, skid branch moved
   * - hold in shift mode
     - -
     - +18.8 (shift)
     - 277 hold buffers
   * - global route
     - +5.3
     - +9.6
     - no overflow, 728 hold buffers
   * - detailed route, extracted
     - +5.0
     - -6.9 at SS, -2.8 at FF
     - 0 violations
   * - ECO, shift mode
     - -
     - +15.3 (shift)
     - 2 hold buffers
   * - ECO, functional, whole block routed again
     - +6.4
     - +12.3
     - 2,661 hold buffers, 0 violations
   * - final database
     - +6.4
     - +12.3
     - 22,765 um2 with macros


The rtl item
------------

Pass 1's rtl item reported one register, ``u_resample.token_q[0]``, and 86
netlist registers without a partner. The item alone was then run on each
database of pass 1 (runs/release-1.1/rtl-by-stage.txt). It passes on the
synthesized netlist, on the scan-swapped database and on the globally placed
one, with no register unpaired, and reports the same register and the same 86
on every database from scan stitching on. Stitching connects SI pins, which
the ``[[inserted]]`` entry holds out with ``scan_en = 0``, and adds a buffer
at each scan port. ``make check-stitch`` compares the databases before and
after stitching pin by pin: on pass 1 it compared 58,841 cells, found 9,615 SI
pins and 16 port buffers added and no other pin moved, and it rejected a copy
with one flop's D input moved to another net. The row in signoff/pending is a
``tool:`` row on this evidence, and check-stitch stands in for the item.

Sign-off
--------

The verdict lines of pass 2 are in runs/release-1.1/signoff-summary.txt. Lock
was compared and passed. Record was not applicable, since the run wrote
runs/signoff.csv. The plain run against those figures and the ``--release``
run were not made.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - release-1.1 pass 2
     - limit
   * - setup slack, worst mode and corner
     - +10.6 ps
     - +6.4 ps
     - 0
   * - hold slack, worst mode and corner
     - +10.5 ps
     - +12.3 ps
     - 0
   * - static IR drop, VDD
     - 2.24%
     - 2.31%
     - 2.5%
   * - static IR drop, VSS
     - 2.22%
     - 2.22%
     - 2.5%
   * - clock slew at TT, worst pin
     - 48.3 ps
     - 41.9 ps
     - 60 ps
   * - port skew of clk at SS
     - met
     - 44.8 ps
     - 44.45 ps
   * - power, workload at SS
     - 41.7 mW
     - 42.1 mW
     - -
   * - cells in the synthesized netlist
     - 53,419
     - 54,770
     - -
   * - scan flops
     - 9,234
     - 9,615
     - -
   * - placed cells
     - 61,957
     - 64,187
     - -
   * - SLVT share
     - 9.3%
     - 6.9%
     - 35%
   * - rtl, registers reported
     - 75
     - 1
     - 0

check-stitch, run by hand on pass 2's databases, compared 59,123 cells, found
9,615 SI pins and 16 port buffers added and no other pin moved, and rejected
the copy with one D input moved.

Stall endpoints
---------------

flow/timing.tcl on the final database with its extracted parasitics at SS with
5% OCV. An endpoint's slack is its worst path from any start, a stall path's
only the paths from the four stall replicas.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst endpoint (ps)
     - worst stall path (ps)
   * - clock-gate enables
     - 18
     - +302.3
     - +406.5
   * - SRAM enables
     - 8
     - +401.3
     - +401.3
   * - pipeline register enables
     - 20
     - +233.8
     - +514.2
   * - skid entries
     - 342
     - +32.1
     - +176.5

Row budgets
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - decompose row, 1,024 pixels
     - 512 cycles
     - 528
   * - reconstruct row, 1,024 pixels
     - 512 cycles
     - 528
   * - decompose strip overhead
     - 3,117 cycles
     - stated in doc/spec.rst

The bench item passed all its runs on the RTL, the random-backpressure runs
bit-exact among them, and gatesim passed all 24 runs on the synthesized and
final netlists.

Output skid registers
---------------------

The clock tree stage moved the lowest tree buffer above the 216 output skid
registers (226 free registers below it) two levels up, to the net of the last
delay buffer of the free-register branch. In pass 1's global-route report
the ready inputs' worst path had +9.4 ps, and the worst path, +3.0 ps, ran
into ``s0_axis_tready``. The move cost the port skew item of clocks 0.36 ps
at one output register. Keeping that register off the moved branch is the
open fix.
