Release 1.5: negative detail gain as a functional ECO on release 1.4
=====================================================================

This run is the block's first functional ECO. Release 1.5 adds NEG_GAIN and SPLIT at 0x038
and REVISION at 0x018 (doc/interface.rst) and gains negative cored detail by NEG_GAIN where
SPLIT is 1 (doc/spec.rst). The layout is release 1.4's final database, rebuilt from its own
commit, with the patch's cones copied in. Outline, ports, pins, power grid, macros, clock tree
and the place of every base cell are kept. Every stage ran at 8 threads.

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

Base
----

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
-----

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
----------------------------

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
----------------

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
cause lies in the patch's placement or its pins, and it was not found in this session.

Status
------

Release 1.5 is not signed off. The RTL, model, cases and bench of the change pass the
bench, coverage and mutation checks, and the patch is functionally right: sign-off's equiv and
structure items passed on the patched netlist against the new synthesis, and its frozen item
passed on that database with the exceptions that signoff/dbe.toml lists (1,566 removed base cells and the 76 new
registers). The ECO does not reach a routed database, so sign-off, the timing, power, clock slew
and stall targets, the hand-off views and the LEF comparison have no release-1.5 figures.

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.4 (pass 1, sign-off)
     - release 1.5
   * - setup at SS
     - +17.1 ps
     - not reached (+13.7 ps on placement estimates after the repair, attempt 4)
   * - hold
     - +10.8 ps
     - not reached (+15.0 ps on placement estimates, attempt 4)
   * - power at SS, workload
     - 38.2 mW
     - not reached
   * - clock slew at TT
     - 51.1 ps
     - not reached; 12 data-branch leaves hold 32 sinks where release 1.4's hold 30
   * - cells
     - 57,268 placed
     - 57,668 after the patch, before the repair (1,966 added, 1,566 removed)
   * - row budgets, decompose and reconstruct
     - 512 and 512 cycles
     - 512 and 512 cycles (bench on the release-1.5 RTL)

Run time
--------

The base took about 90 minutes from an empty build folder, as a full run of release 1.4 does.
The ECO's patch finder took 1 minute, the patch stage 1.5 minutes, the repair about 8 minutes,
the incremental route about 16 minutes to its stop, and the release's ECO route 24 to 27 minutes.

The picture runs/release-1.5/patch.png shows attempt 4's patch database (scripts/eco_picture.py):
base cells grey, macros blue, the patch's cells red and its new registers yellow.

The tools' own lines of each pass are in runs/release-1.5/excerpts.txt. A sign-off run on the
head of main at 41abecc (``signoff run signoff/dbe.toml``) passed lock, design, size, bench,
coverage and mutants, and gatesim on the synthesized netlist in all twelve runs, the split cases
among them. Every check that reads the ECO's final database failed for want of it, and
signoff/pending lists each with that reason. With those rows, the same run at 7f0c04c ended
``SIGNOFF OPEN dbe (not signed off): 6 passed``, every failing check on the list and no row
without a failure under it.
