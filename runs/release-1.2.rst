Release 1.2: the closing run after the unread registers
=====================================================

This run removes the registers that nothing reads in synthesis, which lets the
rtl item pair every register of the stitched netlist, and limits the clock
tree's moves by the port skew that sign-off allows. Pass 1 found three misses,
which pass 2 answers with a reset on the active mode (doc/design_review.rst,
R3-3), a trunk buffer copy for late port-register leaves and an ``[[allow]]``
entry for the ignored input data bits. Every stage ran at 8 threads.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - pass
     - commit
     - what ran and what it gave
   * - 1
     - 610ed71
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone in
       the project's usual place with an empty build folder, 97 minutes.
       ``SIGNOFF FAIL dbe (not signed off): 26 passed; failed: structure,
       clocks``. rtl passed, with no register unpaired. Setup +10.4 ps, hold
       +0.6 ps, IR drop 2.33%, power 41.1 mW. structure listed 14 input data
       bits as unread. clocks failed on port skew at SS, 51.4 ps against
       44.45 ps, at 32 input registers of ``u_in``. Of the own checks,
       check_floorplan and check_slvt passed, and four_state failed with
       ``m0_axis_tvalid``, ``m1_axis_tvalid`` and their ``tlast`` and
       ``tuser`` unknown after reset. Make stopped there, so scan_shift, the
       stall report and the bad inputs did not run.
   * - 2
     - d87a75c
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone
       with an empty build folder. The clock tree stage gave two trunk buffer
       copies to 13 leaves and put the port registers between -12.0 and
       +26.1 ps about the mean (estimate), with setup -8.7 ps at SS after its
       repair. Global route stopped inside repair_timing with GRT-0228, an
       edge usage of 65535 against 3,300 at the east edge beside the
       ``m1_axis_tdata`` pins. On that stage's input, clearing the tree's
       non-default rules moved the failure to the end of the incremental
       route, skipping gate cloning did not help, and without incremental mode
       detailed placement found no site for 57 cells beside the SRAM pins.
       With a full global route after the repairs and a wider legalizing
       window (87dd4d5) the stage ended with setup -2.0 ps at SS, hold +6.5
       ps at FF and no overflow. The run then went on from global route in
       the same build folder. Detailed routing ended with 0 violations, setup
       +0.8 ps at SS and hold -5.6 ps at FF on extracted parasitics. The ECO
       stage inserted 2,167 hold buffers and stopped in detailed placement,
       where 61 of them found no site (DPL-0036). Commit b685218 gives that
       legalization the same wider window, and ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record`` went on from the ECO stage, 52 minutes.
       ``SIGNOFF FAIL dbe (not signed off): 27 passed; failed: slack``.
       Setup -10.7 ps at SS (4 endpoints), removal -6.0 ps at FF in shift
       mode (2 endpoints), IR drop 2.18%, power 41.4 mW, port skew 27.9 ps.
       rtl, structure and clocks passed. Every own check passed, and every
       bad input was rejected.

Pass 2 results
--------------

Figures from the sign-off run and flow/timing.tcl of pass 2 on the final
database with its extracted parasitics. The tool's summary lines of both
passes are in runs/release-1.2/signoff-summary.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1 pass 2
     - release-1.2 pass 2
     - limit
   * - setup slack, worst mode and corner
     - +6.4 ps
     - -10.7 ps (func, SS)
     - 0
   * - hold and removal slack, worst mode and corner
     - +12.3 ps
     - -6.0 ps (removal, shift, FF)
     - 0
   * - static IR drop, VDD and VSS
     - 2.31%, 2.22%
     - 2.16%, 2.18%
     - 2.5%
   * - clock slew at TT, worst pin
     - 41.9 ps
     - 36.4 ps
     - 60 ps
   * - port skew of clk, worst corner
     - 44.8 ps
     - 27.9 ps
     - 44.45 ps
   * - power, workload at SS
     - 42.1 mW
     - 41.4 mW
     - -
   * - cells in the synthesized netlist
     - 54,770
     - 53,879
     - -
   * - placed cells
     - 64,187
     - 62,849
     - -
   * - scan flops
     - 9,615
     - 9,476
     - -
   * - SLVT share
     - 6.9%
     - 4.5%
     - 35%
   * - rtl, registers reported
     - 1
     - 0
     - 0

Stall endpoints at SS with 5% OCV, extracted. An endpoint's slack is its worst
path from any start, a stall path's only the paths from the four stall
replicas.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst endpoint (ps)
     - worst stall path (ps)
   * - clock-gate enables
     - 18
     - +257.6
     - +338.1
   * - SRAM enables
     - 8
     - +332.3
     - +345.5
   * - pipeline register enables
     - 20
     - +309.6
     - +465.2
   * - skid entries
     - 322
     - +25.3
     - +151.3

The bench item passed all its runs on the RTL, the random-backpressure runs
bit-exact among them, with 512 cycles for a 1,024-pixel row in both passes
(limit 528) and a decompose strip overhead of 3,117 cycles. gatesim passed
all 24 runs on the synthesized and final netlists.

Both misses are in signoff/pending. The setup miss starts at
``u_box_pixel.odd_bank_q[0]``, whose fan-out ran through 27 BUFx2 rebuffer
cells on the clock tree stage's database. Setup at SS was +0.8 ps after
detailed routing and -10.7 ps after the ECO stage's hold buffers. The removal
miss is on ``rst_n`` into the reset synchronizer in shift mode at FF and was
not analysed. runs/signoff.csv was renewed from this run, and no plain run
compared against it.

Pass 1
------

The rtl item
~~~~~~~~~~~~

Synthesis kept every register by a keep mark, so that equal and constant
registers keep their RTL partners. The mark also kept 139 registers that
nothing reads, such as the upper bits of the input data registers and of the
resampler's flag pipeline. Before scan stitching their outputs were unloaded,
and the comparison dropped them on both sides. Stitching gave each one a
reader, the next flop's SI pin, and the comparison, whose RTL side had dropped
them, found 86 netlist registers without a partner and one that differed,
``u_resample.token_q[0]``. With the unread registers removed in synthesis,
the item alone passed on the stitched database of a scratch run, and pass 1's
sign-off passed it on the final netlist. The ``tool:`` row of release 1.1 was
therefore not a fault of the command, and it is gone.

Unread inputs
~~~~~~~~~~~~~

The removed registers include those of bits [15:13] and [31:29] of
``s0_axis_tdata`` and bits [15:12] and [31:28] of ``s1_axis_tdata``, which
the beat format ignores (doc/interface.rst, Beat format). structure then found
those 14 inputs unread. They are listed under ``[[allow]]`` with that reason.

Reset of the active mode
~~~~~~~~~~~~~~~~~~~~~~~~

four_state failed on the final netlist and, run alone, on the synthesized
netlist too. Traced through the simulation, the unknown entered the
resampler's token pipeline from ``u_resample.mode_q``, which copies the active
set's MODE bit, which had no reset. That bit selects between the two token
sources, so the tokens' control bits, then the stall registers and both
outputs' valid went unknown 35 ns after the core reset's release. The
release-1.1 netlist, with the same RTL, passed the check, since the gates that
synthesis built there did not pass the unknown on. The bit now resets to decompose
(R3-3). four_state then passed on the synthesized netlist, and design, bench,
coverage and mutants passed on the new RTL.

Port skew
~~~~~~~~~

The skid branch moved one level, not two, since two would have put its
earliest register 47.6 ps before the mean (estimate), and the skid registers
then sat at most 20.9 ps before the mean at sign-off. The input registers of
``u_in`` instead reached 51.4 ps after it. Their leaf buffers stood 20 to 31
ps of wire from their driver, a trunk buffer that feeds 14 leaves across the
block. Moving such a leaf one tree level up overshot by about 60 ps, and its
load on the trunk made the driver's other leaves 20 ps later. The clock tree
stage now gives all late port-register leaves of one driver a copy of that
driver, placed in their middle, and feeds the copy from one level higher if
the leaves are still late. On pass 1's placement that put the 12 such leaves
between +4.5 and +11.7 ps, and every port register between -32.3 and +19.1
ps about the mean, with the stage's slack unchanged.
