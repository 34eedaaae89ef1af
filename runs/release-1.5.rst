Release 1.5: negative detail gain and two crossing mends, a new run at the frozen outline
=========================================================================================

Release 1.5 adds NEG_GAIN and SPLIT at 0x038 and REVISION at 0x018 (doc/interface.rst), gains
negative cored detail by NEG_GAIN where SPLIT is 1 (doc/spec.rst), and mends two faults in the
crossings between ``clk`` and ``hclk`` (doc/design_review.rst, R5-1 and R5-2). The change was
first made as a functional ECO on release 1.4's routed database, whose route did not end clean in
four attempts (see Functional ECO below). The release's layout is pass 1, a new run of release
1.4's flow on the release-1.5 RTL at release 1.4's frozen outline. Every stage ran at 8 threads.

Passes
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - pass
     - commit
     - what ran and what it gave
   * - base
     - 895a48a
     - ``make base-bad THREADS=8`` in a clean clone in the project's usual place with an empty
       build folder rebuilt release 1.4 from e29195f in build/release-1.4 (about 90 minutes).
       Its netlist and DEF equalled the committed digests, and the comparison rejected the copy
       with one cell moved by a site.
   * - ECO attempt 1
     - 5522598
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the same clone. The patch stage
       ended as in pass 1. The route step then routed the patch alone, ahead of the repair: its
       incremental route took 12 minutes for its first pass, left 631 markers after the second
       and stopped on pin access (DRT-1231) at ``u_bd_odd.write_data_q[63]``'s D pin, a base
       register far from any patch cell. The run was stopped there, since each repair would
       have cost a second detailed route.
   * - ECO attempt 2
     - c1e5679
     - The repair moved ahead of the one detailed route, on parasitics of a fresh global route.
       That global route left nets whose guides reach only some pins, and the resizer stopped
       (RSZ-0074).
   * - ECO attempt 3
     - 0cd1bc6
     - The repair on placement parasitics, then one detailed route. The repair ended at setup
       +17.2 ps and hold +14.9 ps on placement estimates. The incremental route stopped on pin
       access at the same base pin, and the release's ECO route of every signal net on the
       kept guides ended with 621 markers after 64 passes. The run stopped there.
   * - ECO attempt 4
     - 909d961
     - The same with two sites of padding beside each new cell in place of one, and the route
       stage at 14 threads. The repair ended at setup +13.7 ps and hold +15.0 ps on placement
       estimates. The incremental route stopped on pin access at the same pin in its third
       pass, and the release's ECO route ended with 668 markers. Sign-off did not run.
   * - pass 1
     - e49e3a2, 191b9b2
     - ``make final THREADS=8`` in the project's usual place with an empty build folder, from a
       tree whose RTL, constraints and flow equal commit e49e3a2's, then
       ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 191b9b2, which adds a crossing
       entry and the outline DEF and changes no flow input. Sign-off ended ``SIGNOFF PASS dbe:
       29 passed; not applicable: antenna, rebuilt, levels, faults, record``
       (runs/release-1.5/signoff-summary.txt), and every own check passed and rejected its bad
       input. A first sign-off run of the same database at e49e3a2 failed crossings on
       reset/rst_n (see Crossings), and was stopped.
   * - pass 1, plain
     - bee1851
     - ``signoff run signoff/dbe.toml`` on the same database with runs/signoff.csv renewed:
       ``SIGNOFF PASS dbe: 30 passed; not applicable: antenna, rebuilt, levels, faults``, the
       record item passing 18 of 18.

Pass 1
------

Figures from the flow's own reports, setup at SS and hold at FF in the ``func`` mode unless
named. The flow is release 1.4's, unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - what the stage did
   * - clock tree, after repair
     - +8.8
     - +8.1
     - 77 cells resized, 751 hold buffers
   * - clock tree, shift mode
     - -
     - +9.8 (shift)
     - 39 hold buffers
   * - global route
     - +4.3
     - +9.8
     - 47 cells resized, 120 hold buffers, no overflow, every net guided
   * - detailed route, extracted
     - +4.2
     - -1.5
     - 0 violations, every net routed
   * - ECO in shift mode
     - -
     - +15.0 (shift)
     - 2 removal buffers ahead of the reset synchronizer (+1.1 to +20.6 ps), 2,013 hold buffers
   * - ECO, functional, extracted
     - +17.3
     - +6.5
     - 15 cells swapped in threshold to +21.0 ps before hold repair, 3 hold buffers, full
       detailed route with 0 violations

Sign-off read setup +17.3 ps (func, SS) and hold +6.3 ps (func, FF) on its own extraction.

Frozen outline
--------------

Sign-off's frozen item keeps ports, pins, pin order and outline against
runs/release-1.4/outline.def, release 1.4's die, rows, tracks, pins and the placement of its eight
macros, which ``scripts/outline_def`` cuts from a DEF. All four items passed with 0 changes.

``make base`` rebuilt release 1.4 from e29195f beside pass 1, at 8 threads in build/release-1.4.
Its detailed route was held back while pass 1 routed, because two detailed routes do not fit in
the machine's memory together, and it was stopped at its detailed route to leave the cores to
sign-off. The committed outline DEF was therefore cut from the base's global-route database, and
the base's final netlist and DEF were not compared with runs/release-1.4/digests.sha256 in this
run. Pass 1's own outline cut from its global-route database and from its final DEF are
byte-identical to each other and to runs/release-1.4/outline.def, so the flow moves none of these
items after global route. The frozen item's other figures count pass 1 against that DEF, which
holds only the macros: 58,246 cells added, 0 removed, resized or moved.

Crossings
---------

The first sign-off run failed crossings on reset/rst_n: with the release flop
``u_reset_sync.release_q`` cleared by ``rst_n`` (R5-1), the reset scheme took it as a
synchronizer's first stage, which must feed one flop of its clock, and it feeds the core reset's
444 loads. The flop is no synchronizer stage, since its D is held at 0 while the synchronized
stage is 0, which lasts at least one ``clk`` edge after ``rst_n`` rises. signoff/dbe.toml now
takes that one crossing on this reason (scheme other, printed as not verified), ahead of the
reset entry. ``signoff run --only crossings`` with the entry passed 14 of 14 items, and so did the
full run: 282 crossings, the request's copy of the shadow set (81 bits) as qualified data.

Tests of the crossing mends
---------------------------

Both tests were run on the RTL before and after fde6090.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - test
     - before fde6090
     - after
   * - ``+test=resets``, core reset with ``clk`` stopped high and low during a strip
     - FAIL, ``STATUS read 00000002 18 hclk cycles after rst_n fell, clk stopped, expected
       00000004``, and the set committed while ``clk`` was stopped was not held
     - BENCH PASS, ``rst_n fell 1.201 ns after clk stopped`` and ``3.601 ns``
   * - ``make crossing-test``, 21 trials of clk phase against E1 and hresetn at E1 + 2.0, 1.6
       and 1.0 ns
     - FAIL, 8 of 21 trials: ``no stream transfer for 20000 clk cycles ... the strip started
       with another set than 64 x 8``
     - BENCH PASS, 21 of 21: at E1 + 2.0 ns every held strip ran with the committed set, at
       E1 + 1.0 ns the set was mostly dropped and the strip ran with the next commit

Results
-------

Release 1.4 figures are from sign-off of its pass 1 and from runs/release-1.4/census.txt, release
1.5 figures from sign-off of pass 1 and from ``make census`` on the same database
(runs/release-1.5/census.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - target or limit
   * - hold buffers, SRAM inputs
     - 265
     - 303
     -
   * - hold buffers, SRAM read data into capture registers
     - 0
     - 0
     -
   * - hold buffers, scan shift paths
     - 1,765
     - 1,929
     -
   * - hold buffers, paths between gate branches
     - 247
     - 508
     -
   * - hold buffers, port paths
     - 61
     - 54
     -
   * - hold buffers, other
     - 111
     - 134
     -
   * - hold buffers, all
     - 2,449
     - 2,928
     - at most 3,770
   * - clock tree buffers
     - 563
     - 553
     -
   * - insertion delay at SS, mean of the core registers
     - 395.8 ps
     - 394.2 ps
     -
   * - spread of the core registers' arrival at SS
     - 77.6 ps
     - 85.0 ps
     -
   * - power, clock network
     - 4.988 mW
     - 5.005 mW
     -
   * - power, registers (sequential)
     - 11.358 mW
     - 11.504 mW
     -
   * - power, combinational logic
     - 7.767 mW
     - 8.032 mW
     -
   * - power, macros
     - 14.105 mW
     - 14.114 mW
     - fixed
   * - power, leakage (within the groups)
     - 0.548 mW
     - 0.635 mW
     -
   * - power, workload at SS
     - 38.2 mW
     - 38.7 mW
     - at most 39.3 mW
   * - cell area less macros
     - 8,684 um2
     - 8,812 um2
     -
   * - placed cells
     - 57,268
     - 58,246
     -
   * - registers
     - 9,499
     - 9,656
     -
   * - setup slack, worst mode and corner
     - +17.1 ps (func, SS)
     - +17.3 ps (func, SS)
     - at least +15 ps
   * - hold slack, worst mode and corner
     - +10.8 ps (func and shift, FF)
     - +6.3 ps (func, FF)
     - at least +5 ps
   * - static IR drop, VDD and VSS
     - 1.99%, 1.97%
     - 2.02%, 1.96%
     - 2.5%
   * - SLVT share
     - 5.0%
     - 6.9%
     - 35%
   * - clock slew at TT, worst pin
     - 51.1 ps
     - 57.8 ps
     - 60 ps
   * - port skew of clk, worst corner
     - 22.0 ps
     - 27.2 ps
     - 44.45 ps
   * - utilization of the core at the end
     - 55.0%
     - 55.3%
     -
   * - DRC and router violations
     - 0
     - 0
     - 0

The worst port register of ``clk`` at SS is now ``u_reset_sync.release_q``, whose clear makes it a
port register of ``rst_n``: 27.2 ps from the mean. The worst setup path at sign-off starts at
``u_box_coef.odd_bank_q[0]`` and ends at ``u_box_coef.column_sum_q[39]``, the same pair of gate
branches as in release 1.4, so R4-4 stays open.

Stall endpoints at SS with 5% OCV, extracted (flow/timing.tcl on the final database):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst endpoint (ps)
     - worst stall path (ps)
   * - clock-gate enables
     - 18
     - +250.5
     - +285.8
   * - SRAM enables
     - 8
     - +312.8
     - +312.8
   * - pipeline register enables
     - 20
     - +322.1
     - +391.9
   * - skid entries
     - 322
     - +34.9
     - +204.1

Row budgets: 512 cycles for a decompose row and 512 for a reconstruct row at W = 1,024, against
528, and a decompose strip overhead of 3,117 cycles (bench, pass 1's sign-off run).

Scan chains: chains 0 to 6 on ``clk`` hold 1,347 flops each, and chain 7 on ``hclk`` holds 204,
9,633 scan flops in all. Chain 7 grew from 110 with the 13 new shadow bits and the request's copy
of the shadow set. ``scripts/scan_shift`` passed a pattern through every chain in exactly its
length.

Hand-off views
--------------

``make handoff`` built the views from pass 1's final database, each Liberty model in a session
with its own corner alone, and read them back (runs/release-1.5/read_back.txt, copied from
build/handoff/work). Setup and hold in both modes at SS, TT and FF equal sign-off's within
0.01 ps, nothing is untimed that the final database times, and the models' clock to output falls
from 812.8 ps at SS to 594.8 ps at TT and 475.9 ps at FF. ``make handoff-bad`` rejected each of its
four bad view sets. ``make handoff-lef`` did not run, because the base's own LEF needs its final
database.

Run time
--------

Pass 1 took about 3 h 20 min from an empty build folder to its final database, against about
90 minutes for release 1.4 on an idle machine. The base's rebuild, a CI run and bench runs shared
the machine, and the detailed route (75 minutes) and the ECO's full detailed route (76 minutes)
took most of it. Sign-off and the own checks took 46 minutes.

Checks after sign-off
---------------------

These checks were added after pass 1 signed off and leave its RTL and layout unchanged. Their
output is in runs/release-1.5/checks-after.txt.

``make formal`` runs two SymbiYosys jobs on the RTL. The stream_out job compares
``dbe_stream_out`` with a copy, written by the Makefile, whose six strip-end bits take any value
in reset, and proves with ABC's PDR engine that every output of the unit is equal, ``tdata``
while ``tvalid`` is 1. Sign-off's mutant 6 (survivor 7, the strip-end bit of output 0's first
skid entry left uncleared by a core reset) is one case of that copy, so no test at the ports can
tell it from the design. The reset_sync job lets ``clk`` and ``rst_n`` change freely between
steps of a global clock. It proves that both outputs of ``dbe_reset_sync`` are 0 while ``rst_n``
is 0 and through the 33rd rising ``clk`` edge after ``rst_n`` rises, and a cover reaches their
release at the 34th edge. The release flop's clear therefore ends while its D is 0, at any phase
of ``rst_n`` against ``clk``, which is the reason signoff/dbe.toml gives for the crossing into
``u_reset_sync.release_q``. Each job has a bad copy that must fail, and both failed. A strip-end
bit left free in operation changed ``end_transfer`` at step 5, and the release flop without its
clear by ``rst_n``, the R5-1 fault, left the fabric copy high after ``rst_n`` fell.

The crossing bench now commits two sets that differ in every field the core captures, a
decompose of 64 x 8 and a reconstruct of 32 x 12, on an input that makes EPS, GAIN, CORING,
NEG_GAIN and SPLIT change the outputs. Eleven reference strips without forcing give each set's
outputs, and nine of them show that set A with any one field taken from the reset values or from
set B gives other outputs. Each of the 21 race timings runs once with each set, and every output
beat must equal the reference of the set that is due. Three hold trials deliver the cleared
request toggle 1, 2 and 3 ``clk`` periods after ``hresetn`` at the core. The first two fall within
the core's four-cycle hold and are masked, and the third reads as a swap request. The bench
passed 45 of 45 trials at 89e962b, and 17 failed on the RTL before fde6090. Each new check was also seen to
fail on a forced bad input, such as a request copy with one field wrong. A reconstruct strip does
not use EPS, GAIN, CORING, NEG_GAIN or SPLIT, so a mix of those fields is seen only in the
decompose trials. The expected outputs come from the RTL itself in quiet strips, and
``scripts/crossing_reference`` compares the eleven reference strips with ``model/dbe_model.py``
on every run of ``make crossing-test``. All 3,392 output beats match, and a dump with one output
word changed fails.

Eighty port hold trials followed. In these ``hresetn`` reaches the core from its port, low for
one or three ``hclk`` edges, with a ``clk`` edge 3, 8, 250, 600 or 886 ps after the ``hclk`` edge
before its rise, so that a ``clk`` edge falls 2 ps before, 3 ps after and well clear of the rise.
Only the cleared request toggle is delayed inside the block, by 0, 0.3, 1.0, 1.5, 1.9, 2.0, 2.5
and 3.0 ``clk`` periods. Up to two periods the change must be masked. Past them the outcome
depends on the phase and is printed, not checked. Each trial also reads WIDTH in the first
``hclk`` cycle after the fabric reset and STATUS after it. The bench passes 125 of 125 trials, of
which 20 are observed past the bound. On the RTL before fde6090 17 trials fail, and on copies of
``dbe_cdc`` whose hold lasts three or five cycles instead of four, 21 and 1 fail.

``make synth-repeat`` synthesized the RTL twice more in flow variants of their own, and both
netlists equal the build's byte for byte.

Sign-off still prints mutant 6 as a survivor and the ``rst_n`` crossing as not verified, since
these proofs are the project's own and outside its checks.

Rebuild on a new machine
------------------------

``make signoff THREADS=8`` ran from an empty build folder on a new machine of the same kind, with
the RTL, constraints and flow of e49e3a2 and signoff/dbe.toml of 7956ef8. The flow took 3 h 51 min
to the final database, beside two CI runs and the base's flow to its global route, and sign-off
took 52 minutes. It ended ``SIGNOFF PASS dbe: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with the record item passing, so every figure that runs/signoff.csv holds
equals pass 1's. The project's own checks, the crossing bench and the formal proofs then ran at
5e76846, all passed, and every bad input was rejected. The summary and the digests of the final
netlist, DEF and GDS are at the end of runs/release-1.5/signoff-summary.txt. Pass 1 kept no
digests of its final files, so this rebuild shows equal figures, not equal files.

Functional ECO
--------------

Before pass 1 the change was made as a functional ECO on release 1.4's routed database, in
attempts 1 to 4 of the table above. The stages below run with the Makefile of commit 399b816,
and the scripts stay in the tree. None of it is part of the build or CI now.

Base
~~~~

``make base`` extracts commit e29195f into build/release-1.4/source and runs its own
``make final`` there at 8 threads, in a build folder of its own. ``scripts/compare_base`` then
compares the final netlist and DEF with runs/release-1.4/digests.sha256, which hold the digests
of release-1.4 pass 1's files, and prints any difference of the tools from
runs/release-1.4/tools.txt. The ECO's patch stage runs the comparison again before it starts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - result in the base pass
   * - 6_final.v
     - OK, equal to release 1.4's (sha256 18a149a4...)
   * - 6_final.def
     - OK, equal to release 1.4's (sha256 199f880b...)
   * - tools
     - equal to runs/release-1.4/tools.txt (OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d)
   * - ``make base-bad``
     - one cell moved by one site (54 nm): ``6_final.def: FAILED``, rejected

Patch
~~~~~

``scripts/eco_patch.py`` compares the gate netlists of both releases' RTL before the flop
mapping and ABC (``flow/synth_structure.tcl`` on each synthesis checkpoint), cone by cone, with
operands of commutative gates taken in any order. A direct comparison of the two synthesized
netlists marked 4,466 registers, since ABC maps the whole block at once and reshapes gates far
from the change. The comparison before ABC marks only what the RTL changed
(runs/release-1.5/patch_registers.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - item
     - count
     - content
   * - new registers
     - 76
     - ``u_regs.shadow_params[69:81]``, ``u_cdc.pending_params[69:81]``,
       ``u_ctrl.active_params`` (12 bits, and its SPLIT bit under the name
       ``u_boost.active_split``), ``u_boost.negative_gain_q[11:0]``, ``u_boost.split_q``,
       ``u_boost.g_lane[0:1].gain_5[11:0]``
   * - registers with a new cone
     - 133
     - ``u_boost.g_lane[0:1].gained_6`` (130 bits), ``u_regs.data_valid``, ``hreadyout``, ``hresp``
   * - outputs with a new cone
     - 13
     - ``hrdata[11:0]`` and ``hrdata[16]``
   * - cells copied in
     - 1,890
     - from the new synthesis, named ``patch_cell_N`` on nets ``patch_net_N``
   * - base cells removed
     - 1,566
     - the old gain multipliers, read multiplexer and error decode, with their repair buffers,
       once none of their outputs had a load
   * - nets whose pins changed
     - 2,315
     -

No register of the existing parameter set entered the patch (E-6). sign-off's equiv and structure items passed
on the patched netlist against the new synthesis before any routing, in a side run
(``--only equiv,structure,size``) on a patch stage database with one site of padding, whose
netlist is that of every attempt.

Clock leaves and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new register joined the nearest leaf of its clock source's tree that held fewer than 32
sinks. The boost's data branch had only two leaves below 30, so the 24 gain registers went two to
a leaf on 12 leaves of 30, which end with 32. The parameter copies went to the leaves of their
own gated branches, which hold fewer sinks. 21 leaves took new registers.

Each new register went into the scan chain of the nearest base flop on its leaf, just ahead of
it. The chains grew as follows, and the hclk chain 7 took the 13 shadow registers (E-3).

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 (hclk)
   * - release 1.4
     - 1,338
     - 1,338
     - 1,338
     - 1,338
     - 1,338
     - 1,338
     - 1,338
     - 110
   * - release 1.5
     - 1,338
     - 1,338
     - 1,348
     - 1,354
     - 1,358
     - 1,355
     - 1,338
     - 123

Repair and route
~~~~~~~~~~~~~~~~

``flow/eco_route.tcl`` repairs setup to 20 ps and hold on every failing path, with pin swaps,
clones and buffer removal left out. A base cell may change its threshold flavour, which keeps its
footprint. One that the repair gives another width gets its master back, and base cells are
locked while the repair's cells are legalized. In attempt 3 the repair added 260 cells to the
1,966 of the patch, and of the base cells 14 changed flavour and 3 got their master back.

The route did not end clean in any attempt, so the ECO has no final database. The markers of
attempt 4's full route, by type, and where they lie:

.. list-table::
   :header-rows: 1
   :widths: 40 12

   * - marker
     - count
   * - metal spacing
     - 254
   * - short
     - 224
   * - end-of-line keep-out
     - 143
   * - end-of-line spacing
     - 32
   * - recheck
     - 9
   * - cut spacing
     - 6
   * - total
     - 668

378 of the 668 name a patch net, a patch cell or a new register, and most lie in 20 um squares
over the two gain multipliers of the patch (around x 180 to 220 um, y 100 to 120 um) and over the
register decode and read multiplexer (around x 100 to 140 um, y 20 to 60 um). 469 of attempt 3's
621 were on M2. Padding the new cells by two sites in place of one changed the count little
(621 to 668), so the density of the patch's areas is not the cause. The patch's cells all sit in
their rows' orientation. The same full route on release 1.4's own ECO round ended clean, so the
cause lies in the patch's placement or its pins, and it was not found.


The picture runs/release-1.5/patch.png shows attempt 4's patch database (scripts/eco_picture.py):
base cells grey, macros blue, the patch's cells red and its new registers yellow. The tools' own
lines of each attempt are in runs/release-1.5/excerpts.txt.
