Release 1.3: the closing run after the setup and removal fixes
==============================================================

This run answers the two slack misses of release 1.2. The clock tree stage
removes the chains of rebuffer cells that setup repair strings, the ECO round
repairs setup to 20 ps before its hold buffers and new route, and the removal
delay of ``rst_n`` into the reset synchronizer is put in buffers beside the
synchronizer instead of in its 140 um wire. Pass 1 met both and found that the
nets of the shift-mode repair were left unrouted, which pass 2 answers. Pass 2
is the closing run: ``SIGNOFF PASS dbe``. Every stage ran at 8 threads.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - pass
     - commit
     - what ran and what it gave
   * - rehearsal
     - e08c341
     - ``make signoff THREADS=8`` from a clean clone with an empty build
       folder, on a new machine, before the fixes. ``SIGNOFF OPEN dbe (not
       signed off): 28 passed; open: slack``, with setup -10.711 ps at SS and
       removal -5.992 ps at FF under the two pending rows, exactly the figures
       of release-1.2 pass 2, which had gone on from stopped stages. The flow
       repeats at a fixed thread count.
   * - 1
     - 0407c0b
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone in
       the project's usual place with an empty build folder. ``SIGNOFF FAIL
       dbe (not signed off): 24 passed; failed: routing, lvs, parasitics,
       slack``. Setup +21.0 ps at SS, hold and removal +5.4 ps (shift, FF),
       IR drop 2.17%, power 41.4 mW. slack failed only on its two pending
       rows, under which nothing failed any more. routing, lvs and parasitics
       failed on the same 17 open nets, the two removal buffer nets and the 15
       hold buffer nets of the shift-mode repair. That session added them
       after the routed block's global route, and the functional ECO gives new
       guides only to the nets that change in its own session, so the full
       detailed route on the kept guides left them open. Every own check
       passed, and every bad input was rejected.
   * - 2
     - 59a86b3
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone in
       the project's usual place with an empty build folder, 119 minutes to
       the verdict with CI and the hand-off views running beside it. The
       shift-mode repair now routes its changes globally in incremental mode,
       so its 17 nets keep their guides. ``SIGNOFF PASS dbe: 28 passed; not
       applicable: frozen, antenna, rebuilt, levels, faults, record``.
       signoff/pending is empty.
   * - plain and release
     - c1f9bb1
     - On pass 2's database, after runs/signoff.csv was renewed from it, the
       plain run ``signoff run signoff/dbe.toml -j 8`` and the release run
       with ``--release``, each with its own ``--out``, side by side. Both
       ended ``SIGNOFF PASS dbe: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with record passing (18 of 18 figures).

Pass 2 stages
-------------

Figures from the flow's own reports of pass 2, setup at SS and hold at FF in
the ``func`` mode. Up to detailed routing the two passes are identical, as the
flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - what the stage did
   * - clock tree, after repair
     - +6.2
     - +7.8
     - 25 rebuffer chain links removed (-8.7 ps without that step), 2,373
       hold buffers
   * - global route
     - -0.6
     - +4.9
     - no overflow
   * - detailed route, extracted
     - -2.8
     - -5.8
     - 0 violations
   * - ECO in shift mode
     - -
     - +15.2 (shift)
     - 2 removal buffers ahead of the reset synchronizer (-4.4 to +15.2 ps),
       15 hold buffers
   * - ECO, functional, extracted
     - +17.5
     - +11.1
     - 15 threshold swaps and 1 pin swap to +20.3 ps before hold repair,
       2,152 hold buffers, 4,275 nets given new guides, full detailed route
       with 0 violations

Results
-------

Figures from the sign-off run of pass 2 on the final database with its
extracted parasitics, and from the project's own checks on that database. The
tool's summary lines of the rehearsal, both passes and the plain and release
runs are in runs/release-1.3/signoff-summary.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2 pass 2
     - release-1.3 pass 2
     - limit
   * - setup slack, worst mode and corner
     - -10.7 ps
     - +17.5 ps (func, SS)
     - 0
   * - hold and removal slack, worst mode and corner
     - -6.0 ps (removal, shift, FF)
     - +5.3 ps (shift, FF)
     - 0
   * - static IR drop, VDD and VSS
     - 2.16%, 2.18%
     - 2.16%, 2.18%
     - 2.5%
   * - clock slew at TT, worst pin
     - 36.4 ps
     - 37.3 ps
     - 60 ps
   * - port skew of clk, worst corner
     - 27.9 ps
     - 27.9 ps
     - 44.45 ps
   * - power, workload at SS
     - 41.4 mW
     - 41.4 mW
     - -
   * - cells in the synthesized netlist
     - 53,879
     - 53,879
     - -
   * - placed cells
     - 62,849
     - 62,813
     - -
   * - cell area less macros
     - 9,315 um2
     - 9,169 um2
     - -
   * - utilization of the core at the end
     - -
     - 56.2%
     - -
   * - SLVT share
     - 4.5%
     - 4.6%
     - 35%
   * - DRC and router violations
     - 0
     - 0
     - 0

Stall endpoints at SS with 5% OCV, extracted (flow/timing.tcl on the final
database). An endpoint's slack is its worst path from any start, a stall
path's only the paths from the four stall replicas.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst endpoint (ps)
     - worst stall path (ps)
   * - clock-gate enables
     - 18
     - +257.3
     - +337.8
   * - SRAM enables
     - 8
     - +326.2
     - +326.2
   * - pipeline register enables
     - 20
     - +336.2
     - +439.7
   * - skid entries
     - 322
     - +25.4
     - +148.3

The bench item passed all its runs on the RTL, the random-backpressure runs
bit-exact among them, with 512 cycles for a 1,024-pixel row in both passes
(limit 528) and a decompose strip overhead of 3,117 cycles. gatesim passed
all 24 runs on the synthesized and final netlists. The own checks passed on
the final database: check_floorplan (12,582 checks, starting utilization
52.6%), check_slvt (4.6%), four_state (11 control outputs known through 1,000
idle cycles), scan_shift (8 chains, 9,476 flops) and the stall report. Each
rejected its bad input.

Causes of the release-1.2 misses
--------------------------------

Setup. The chain of 27 rebuffer cells lay on the clock tree stage's worst
path, from ``u_box_pixel.odd_bank_q[0]`` to ``rows_5[2][13]``, but the path
that missed at sign-off in release 1.2 ran from the same start through
another branch of its fan-out to ``difference_5[24]``. Removing the chain took
the tree stage from -8.7 to +6.2 ps and global route from -2.0 to -0.6 ps.
What closed the sign-off figure is the ECO margin. With violations alone
repaired, that round's hold buffers and full new route cost the worst path
about 11 ps (+0.8 ps after detailed routing, -10.7 ps at sign-off). Repaired
to 20 ps first, the worst path ended at +17.5 ps. These paths launch from the
control-gate branch and capture on the data-gate branch, and lose 67 ps to
that skew (README.md, Open).

Removal. ``rst_n`` enters on the south edge at x = 26.8 um, and its port
buffer and the synchronizer sit near (131, 39) um. The shift-mode hold repair
put its buffer in the middle of that wire, where the estimate of the two new
nets gave +22.8 ps and the block routed again in the ECO round gave -6.0 ps at
sign-off. Buffers ahead of the RESETN pins carry the delay in cells instead.

Hand-off views
--------------

``make handoff THREADS=4`` built the views from pass 2's final database in the
same build folder and read them back, once runs/signoff.csv held pass 2's
figures. ``make handoff-bad`` then ran the read-back on three bad view sets.

::

   trial route: 253 nets to the block's pins, no violation
   dbe_SS.lib: 253 pins, clock to output at most 806.7 ps at 3 fF
   dbe_TT.lib: 253 pins, clock to output at most 589.5 ps at 3 fF
   dbe_FF.lib: 253 pins, clock to output at most 469.6 ps at 3 fF
   setup  SS       17.48      17.48    -0.00  match
   hold   FF        5.30       5.30    -0.00  match
   clock to output in the models: SS 806.7, TT 589.5, FF 469.6 ps, in order
   the read-back rejected the missing dbe_SS.lib, as it must
   the read-back rejected the truncated dbe_SS.spef, as it must
   the read-back rejected dbe_func.sdc with a faster core clock, as it must

The read-back compares only setup at SS and hold at FF with the record. In
shift mode at SS it reads hold +21.95 ps where sign-off reads +20.19 ps, since
the netlist timing leaves the ``u_ab_even`` read-data capture registers behind
their clock gate untimed. That difference is not checked.
