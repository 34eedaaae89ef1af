Release 1.0: the closing run
============================

This run closes the block at the frozen outline for release 1.0. It takes the
RTL with the short fabric reset fix (7a5abca) and the flattened synthesis
(runs/synthesis-2.rst) through the whole flow to GDS, sign-off, the project's
own checks and the hand-off views. Every stage ran at 8 threads, and the
hand-off views and the extra sign-off runs at 4.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - pass
     - commit
     - what ran and what it gave
   * - 1
     - 6592afe
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone
       in the project's usual place with an empty build folder, 95 minutes.
       ``SIGNOFF FAIL dbe: 26 passed; failed: slack; open: rtl``. Removal in
       shift mode, ``rst_n`` into the reset synchronizer's two stages, missed
       by 0.8 ps at TT and 7.7 ps at FF, and functional hold at FF was
       +0.9 ps. The own checks stopped at the first bad-input run, since the
       SLVT share (9.6%) lay under its 15% bad limit.
   * - 2
     - 1810706
     - The same clone advanced to the ECO fixes, ``make signoff`` again: the
       stages up to detailed route were kept, since their inputs had not
       changed, and the ECO, final stage and sign-off ran, 51 minutes.
       ``SIGNOFF OPEN dbe (not signed off): 27 passed; open: rtl``. The own
       checks passed. The SLVT bad input failed as it must, and four_state's
       bad input passed where it must fail, so make stopped with an error.
   * - 3
     - 1810706
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in one piece from a
       second clean clone in the project's usual place with an empty build
       folder, 115 minutes (its detailed route waited 11 minutes for pass 2's
       ECO). ``SIGNOFF OPEN dbe (not signed off): 27 passed; open: rtl``, and
       the final netlist, DEF and recorded figures equal pass 2's. Its own
       checks passed and its four_state bad input passed where it must fail,
       as in pass 2. Advanced to 587856a, which changed no flow, RTL or
       constraint file, the same checkout then ran ``make checks-bad
       check-bad`` (every bad input rejected) and a plain ``signoff run
       signoff/dbe.toml``: ``SIGNOFF OPEN dbe (not signed off): 28 passed;
       open: rtl``, with record passing all 18 items against
       runs/signoff.csv.
   * - 4
     - 8d1764c
     - In the clone of pass 2, at the commit with the four_state fix (no
       flow, RTL or constraint file changed): ``make checks-bad check-bad``
       (every bad input rejected), ``make handoff handoff-bad`` and
       ``signoff run signoff/dbe.toml --release``. The read-back matched
       sign-off, and the release run ended ``SIGNOFF FAIL dbe (not signed
       off): 28 passed; failed: rtl``, with record passing against the
       figures of pass 2.

The ECO fixes between passes 1 and 2 are flow/eco_shift.tcl, which repairs
hold in shift mode on the routed parasitics ahead of the functional ECO, and
hold margins of 15 ps with a 15 ps setup margin in both ECO sessions. A hold
margin of 20 ps was tried on the routed block of pass 1 and stopped after its
repair, since it took 6,130 buffers, where 1,685 endpoints lay below 15 ps at
FF.

Flow
----

Figures from the flow's own reports of pass 2, setup at SS and hold at FF.
Pass 3 gave the same figures at every stage, from the same inputs at the same
thread count.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - note
   * - detailed placement, ideal clocks
     - -60.2
     - -
     - stall paths +75.0 ps
   * - clock tree
     - +6.9
     - +7.5
     - 4,413 hold buffers
   * - hold in shift mode
     - -
     - +19.0 (shift)
     - 292 hold buffers
   * - global route
     - +4.2
     - +10.0
     - no overflow, 761 hold buffers
   * - detailed route, extracted
     - +21.6
     - -3.0
     - 0 violations
   * - ECO, shift mode
     - -
     - +15.5 (shift)
     - 1 hold buffer, on the reset input
   * - ECO, functional, whole block routed again
     - +9.4
     - +11.2
     - 2,244 hold buffers, 0 violations
   * - final database
     - +9.9
     - +10.9
     - 22,449 um2 with macros

Sign-off
--------

The tool's verdict lines of pass 2 are in runs/release-1.0/signoff-summary.txt,
copied from its log. It ended ``SIGNOFF OPEN dbe (not signed off): 27 passed;
open: rtl``, with lock compared and passing. Record wrote 16 figures to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - final-3
     - release-1.0
     - limit
   * - setup slack, worst mode and corner
     - +16.2 ps
     - +10.6 ps
     - 0
   * - hold slack, worst mode and corner
     - +8.8 ps
     - +10.5 ps
     - 0
   * - static IR drop, VDD
     - 2.32%
     - 2.24%
     - 2.5%
   * - static IR drop, VSS
     - 2.25%
     - 2.22%
     - 2.5%
   * - clock slew at TT, worst pin
     - met
     - 48.3 ps
     - 60 ps
   * - power, workload at SS
     - 42.3 mW
     - 41.7 mW
     - -
   * - cells in the synthesized netlist
     - 57,188
     - 53,419
     - -
   * - scan flops
     - 9,401
     - 9,234
     - -
   * - placed cells
     - 62,626
     - 61,957
     - -
   * - SLVT share
     - 17.7%
     - 9.3%
     - 35%
   * - rtl, registers reported
     - 564
     - 75
     - 0

The rtl item stays open: 75 of 9,515 registers' next states differ from the
RTL, 9 RTL registers and 83 netlist registers have no partner. The cause is in
signoff/pending. gatesim passed all 24 runs on both netlists and equiv passed.

Own checks
----------

The own checks of ``make checks`` passed on the final database of pass 2:
the floorplan and scan targets (12,340 checks, die and core at the frozen
figures, utilisation 52.3% with this synthesis), SLVT share 9.3% (5,732 of
61,957 cells), the four-state reset (11 control outputs), scan shift through
all eight chains (9,234 flops) and the stall paths. In pass 4 each failed on
its bad input: an SLVT limit of 1%, four_state with the reset of
``output_count_0[0]`` bypassed (``m0_axis_tvalid`` unknown), a chain cut at
flop 3, a stall requirement of 500 ps, a macro view with power left in, and
check_floorplan with a macro in the keep-out.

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
     - +293.2
     - +396.0
   * - SRAM enables
     - 8
     - +390.9
     - +390.9
   * - pipeline register enables
     - 20
     - +346.6
     - +480.7
   * - skid entries
     - 342
     - +10.6
     - +197.3

The skid entries' worst endpoint is the block's worst setup path, from
``m0_axis_tready`` into output 0's entry registers, not a stall path.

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

All twelve bench runs passed on the RTL, the two random-backpressure runs
(``stress`` with seeds 1 and 2) bit-exact among them, and all twelve passed
again on the synthesized and on the final netlist in gatesim.

Worst input path
----------------

In final-2 and final-3 the worst setup path ran from ``m1_axis_tready`` or
``m0_axis_tready`` into the output skid entries, through hold buffers on the
input. The registers behind no clock gate hang on a tree of their own, and
the tree builder pads it with five delay buffers (BUFx12, 132.7 ps at SS in
final-3) to match the gated branches, which pass a gate and two to five more
levels. The branch is balanced, not late: final-3's output skid registers sat
9.7 ps after the mean arrival at SS. The input's hold budget counts from the
early arrival of the register nearest the mean, so a capture clock later than
that needs delay on the input, and that delay costs setup.

In this run the block's 140 worst endpoints at SS are all paths from
``m0_axis_tready`` or ``m1_axis_tready``, the worst +10.6 ps into
``m0_axis_tdata[15]``, while every other path has +28.4 ps or more. Moving the
lowest tree buffer above all output skid registers two levels up is estimated
from final-3's reports to gain about 22 ps on these paths and to need new hold
buffers on about 34 endpoints. It was not taken into this release, since only
a whole back-end run can show that it loses no hold. A trial in a scratch checkout took pass 2's placed database through
the clock tree and global route with the move added to flow/cts.tcl. The lowest
tree buffer above the 216 output skid registers had 229 free registers below
it and was driven two levels higher, from the last delay buffer's net.

.. list-table::
   :header-rows: 1

   * - at global route
     - release-1.0
     - trial
   * - setup at SS
     - +4.2 ps, from ``m1_axis_tready``
     - +5.3 ps, inside ``u_box_pixel``
   * - hold at FF
     - +10.0 ps
     - +10.0 ps
   * - hold buffers, clock tree stage
     - 4,413
     - 4,498

No path from a ready input remains among the five worst at global route in
the trial. The move is the next change to take through a whole run.

Hand-off views
--------------

``make handoff`` built the views from the final database of pass 2 and read
them back. The netlist timed with its SPEF and standalone SDC in OpenSTA gave
setup +10.59 ps at SS and hold +10.52 ps at FF, equal to sign-off's within
0.01 ps. The models' clock to output falls with the corner (788.7, 578.8 and
467.0 ps at SS, TT and FF). ``make handoff-bad`` rejected a missing SS model,
SS parasitics cut after 20,000 nets and a core clock 10 ps faster.

Release bars
------------

``signoff run signoff/dbe.toml --release -j 4`` on the final database of
pass 2 applied the release bars, under which an open item fails. It ended
``SIGNOFF FAIL dbe (not signed off): 28 passed; failed: rtl``. Every other
check passed or had nothing to judge, and record passed all 18 items against
runs/signoff.csv. Its verdict lines are in runs/release-1.0/release-summary.txt,
and the read-back table of ``make handoff`` in
runs/release-1.0/handoff-read-back.txt.
