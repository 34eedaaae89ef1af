Release 1.4: keep-out from the die, timed hand-off views, power and area recovery
=================================================================================

This run is the block's next layout release at the frozen outline, the same
889 ps clock and the RTL of release 1.3. It mends the three defects R4-1 to R4-3
of doc/design_review.rst and recovers power and area from the clock tree, the
scan chains and the SRAM clock taps. The bench and its cases are under the lock
and did not change. Every stage ran at 8 threads.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - pass
     - commit
     - what ran and what it gave
   * - 1
     - 43e1d3d
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone in
       the project's usual place with an empty build folder, 124 minutes to
       the end of the own checks with CI running beside it for ten of them.
       ``SIGNOFF PASS dbe: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``. Every own check passed and every
       bad input was rejected, the release-1.3 keep-out and a net without
       wires among them.
   * - plain and release
     - bd9a5d1
     - On pass 1's database, after runs/signoff.csv was renewed from it, the
       plain run ``signoff run signoff/dbe.toml -j 4`` and the release run
       with ``--release``, each with its own ``--out``, side by side.
       Both ended ``SIGNOFF PASS dbe: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``, with record passing (18 of 18
       figures).

What changed
------------

The census of release 1.3 (runs/release-1.3/census.txt, ``make census``) put
7,540 hold buffers in its final database, not the 4,525 that the stage logs
count, and showed where they sat and what drew the power:

- 5,421 hold buffers sat on scan shift paths, 3,404 of them on hops between
  clock branches. The chains were stitched by location before the tree, so
  neighbours in a chain sat on different leaves and branches. Once the tree
  is built, each chain now keeps its flops and ends and is ordered by clock
  leaf (hops between leaves 5,685 to 546).
- 1,709 sat on the inputs of the pixel-stack macros, about three a pin. The
  macros were tapped before the last balancing of the branches, which then
  moved their pin gates a stage up, so at FF the macros were clocked 17 ps
  after their pin registers. The taps are now chosen after the balancing, by
  the hold deficit summed over the macro's pins, and where that stays above
  1,000 ps the pin gate gets a stage ahead of it (``u_ps_even`` 5,319 to
  2,169 ps, ``u_ps_odd`` 2,057 to 364 ps).
- The tree's 1,061 BUFx12 drew 7.45 mW, 27% of the block less its macros.
  The builder had clustered about ten registers a leaf. Leaves of up to 30
  registers within 60 um give 559 buffers.
- The shift constraints now time the registers behind the clock gates
  (R4-2), so the shift-mode repair at the tree stage keeps the functional
  margin of 10 ps instead of 20 ps.

The keep-out now derives from the die (R4-1) and the route check runs after
each routing session (R4-3). Freeing the kit's HB delay cells for hold repair
was also tried at the tree stage: it cut the tree stage's hold buffers by 21%
but chose HB4xp67 throughout, which is larger than the BUFx2 it replaced, so
it was not adopted. Moving the late launch register
``u_box_coef.odd_bank_q[0]`` a tree stage earlier (R4-4) lowered the tree
stage's worst setup slack from +12.98 to +10.77 ps and was not adopted either.

Ideas were judged at the clock tree stage and at global route on this
outline, with the flow of release 1.3 as trial A:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers at the tree stage
     - clock buffers
     - cell area at global route (um2)
     - clock power at global route (mW)
   * - A
     - release 1.3's scripts, new keep-out
     - 3,343
     - 1,081
     - 8,910
     - 7.67
   * - B
     - A, leaves of 30 within 60 um, HB cells for hold
     - 2,648 (HB4xp67)
     - 559
     - 8,812
     - 5.17
   * - D
     - A, leaves of 30 within 60 um, chains by leaf, taps after balancing,
       pin gate delay
     - 674
     - 559
     - 8,559
     - 5.18

The trials ran at 4 threads, and trial D's figures at the tree stage and at
global route equal those of pass 1 at 8 threads. Trial power is the sign-off activity of release 1.3 applied by pin name to
the trial's database with placement estimates at SS, which reproduced
sign-off's groups within 1% on release 1.3's own database.

Pass 1 stages
-------------

Figures from the flow's own reports, setup at SS and hold at FF in the
``func`` mode unless named.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - what the stage did
   * - clock tree, after repair
     - +13.0
     - +8.2
     - 559 tree buffers, 630 hold buffers, 1 rebuffer chain link removed
   * - clock tree, shift mode
     - -
     - +10.0 (shift)
     - 44 hold buffers
   * - global route
     - +4.4
     - +8.1
     - 61 hold buffers, no overflow, every net guided
   * - detailed route, extracted
     - -12.8
     - -4.4
     - 0 violations, every net routed
   * - ECO in shift mode
     - -
     - +15.0 (shift)
     - 3 removal buffers ahead of the reset synchronizer (+8.1 to +17.1 ps),
       1,707 hold buffers, now that shift mode times every register
   * - ECO, functional, extracted
     - +17.2
     - +10.8
     - 7 cells resized to +20.9 ps before hold repair, 4 hold buffers,
       full detailed route with 0 violations

Results
-------

Release 1.3 figures are from its pass 2, release 1.4 figures from sign-off of
pass 1 on the final database with its extracted parasitics, and from
``make census`` (runs/release-1.4/census.txt) on the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - target or limit
   * - hold buffers, SRAM inputs
     - 1,709
     - 265
     -
   * - hold buffers, SRAM read data into capture registers
     - 109
     - 0
     -
   * - hold buffers, scan shift paths
     - 5,421
     - 1,765
     -
   * - hold buffers, paths between gate branches
     - 128
     - 247
     -
   * - hold buffers, port paths
     - 85
     - 61
     -
   * - hold buffers, other
     - 88
     - 111
     -
   * - hold buffers, all
     - 7,540
     - 2,449
     - at most 3,770
   * - power, clock network
     - 7.490 mW
     - 4.988 mW
     -
   * - power, registers (sequential)
     - 11.354 mW
     - 11.358 mW
     -
   * - power, combinational logic
     - 8.419 mW
     - 7.767 mW
     -
   * - power, macros
     - 14.106 mW
     - 14.105 mW
     - fixed
   * - power, leakage (within the groups)
     - 0.575 mW
     - 0.548 mW
     -
   * - power, workload at SS
     - 41.4 mW
     - 38.2 mW
     - at most 39.3 mW
   * - cell area less macros
     - 9,169 um2
     - 8,684 um2 (-5.3%)
     - at most 8,802 um2
   * - placed cells
     - 62,813
     - 57,268
     -
   * - clock tree buffers
     - 1,070
     - 563
     -
   * - setup slack, worst mode and corner
     - +17.5 ps (func, SS)
     - +17.1 ps (func, SS)
     - at least +15 ps
   * - hold slack, worst mode and corner
     - +5.3 ps (shift, FF)
     - +10.8 ps (func and shift, FF)
     - at least +5 ps
   * - static IR drop, VDD and VSS
     - 2.16%, 2.18%
     - 1.99%, 1.97%
     - 2.5%
   * - SLVT share
     - 4.6%
     - 5.0%
     - 35%
   * - clock slew at TT, worst pin
     - 37.3 ps
     - 51.1 ps
     - 60 ps
   * - port skew of clk, worst corner
     - 27.9 ps
     - 22.0 ps
     - 44.45 ps
   * - insertion delay at SS, mean of the core registers
     - 390.3 ps
     - 395.8 ps
     -
   * - spread of the core registers' arrival at SS
     - 81.2 ps
     - 77.6 ps
     -
   * - utilization of the core at the end
     - 56.2%
     - 55.0%
     -
   * - DRC and router violations
     - 0
     - 0
     - 0

The clock slew rose with the larger leaves and stays within its limit. The
worst setup path at sign-off starts at ``u_box_coef.odd_bank_q[2]`` on the
control-gate branch (launch at 444.7 ps at SS) and ends at
``u_box_coef.column_sum_q[44]`` on the data-gate branch (capture at 334.7 ps,
early), so it loses 90 ps to skew after 20 ps of pessimism removal. R4-4
stays open (README.md, Open).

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
     - +309.3
     - +343.9
   * - SRAM enables
     - 8
     - +361.0
     - +361.0
   * - pipeline register enables
     - 20
     - +285.9
     - +477.3
   * - skid entries
     - 322
     - +26.2
     - +147.9

The row budgets are met as before: the bench item passed all its runs on the
RTL with 512 cycles for a 1,024-pixel row in decompose and in reconstruct
(limit 528) and a decompose strip overhead of 3,117 cycles. gatesim passed all
24 runs on the synthesized and final netlists. The own checks passed on the
final database: check_floorplan (12,583 checks, starting utilization 52.6%),
check_slvt (5.0%), four_state (11 control outputs known through 1,000 idle
cycles), scan_shift (8 chains, 9,476 flops, chains ordered by leaf) and the
stall report, and each rejected its bad input. The tool's summary lines are
in runs/release-1.4/signoff-summary.txt.

Hand-off views
--------------

``make handoff THREADS=4`` built the views from pass 1's final database and
read them back once runs/signoff.csv held pass 1's figures, and
``make handoff-bad THREADS=4`` then ran the read-back on four bad view sets.

::

   trial route: 253 nets to the block's pins, no violation
   dbe_SS.lib: 253 pins, clock to output at most 799.7 ps at 3 fF
   dbe_TT.lib: 253 pins, clock to output at most 591.7 ps at 3 fF
   dbe_FF.lib: 253 pins, clock to output at most 477.4 ps at 3 fF
                  setup, ps                    hold, ps                     untimed beyond the final database
   mode   corner  sign-off  read-back    diff  sign-off  read-back    diff  unclocked  untimed  unconstrained
   func   SS         17.15      17.15    0.00     32.39      32.39   -0.00          0        0              0
   func   TT        140.84     140.83   -0.00     20.22      20.22    0.00          0        0              0
   func   FF        205.30     205.31    0.00     10.83      10.83   -0.00          0        0              0
   shift  SS        287.74     287.74    0.00     32.39      32.39   -0.00          0        0              0
   shift  TT        448.84     448.83   -0.00     20.22      20.22    0.00          0        0              0
   shift  FF        540.06     540.06    0.00     10.83      10.83   -0.00          0        0              0
   the read-back rejected the missing dbe_SS.lib, as it must
   the read-back rejected the truncated dbe_SS.spef, as it must
   the read-back rejected dbe_func.sdc with a faster core clock, as it must
   the read-back rejected dbe_shift.sdc as release 1.3 wrote it, as it must

The release-1.3 shift constraints left 8,947 registers untimed and 17,459
endpoints unconstrained in shift at every corner, which the read-back named.
