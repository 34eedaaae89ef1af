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
       ``SIGNOFF FAIL dbe (not signed off): 26 passed; failed: clocks; open: rtl``. Setup +6.4 ps, hold +12.3 ps, IR drop 2.31%, power 42.1 mW. clocks failed on port skew at SS, 44.8 ps against a limit of 44.45 ps, at ``u_out.g_output[0].end_transfer_q``, which the skid branch move clocks 44.8 ps before the mean. The own checks' results of this pass were not read before the session ended.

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

The verdict lines of pass 2 are in runs/release-1.1/signoff-summary.txt. The plain and release runs after recording were not run.

Stall endpoints
---------------

flow/timing.tcl on the final database with its extracted parasitics at SS with
5% OCV. An endpoint's slack is its worst path from any start, a stall path's
only the paths from the four stall replicas.

The stall table of pass 2 is in the log of its own checks and was not copied here.

Row budgets
-----------

Bench row budgets of pass 2 were not copied here.

Output skid registers
---------------------

The clock tree stage moved the lowest tree buffer above the 216 output skid
registers (226 free registers below it) two levels up, to the net of the last
delay buffer of the free-register branch. It cost the port skew item of clocks 0.36 ps at one output register. The fix, a branch move that leaves that register on its branch, is open.
