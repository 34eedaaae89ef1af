Final 2: the whole flow from an empty build folder, with ECO, and a full sign-off run
===================================================================================

The build folder was empty on a new machine, so every stage ran again from
synthesis with the RTL of b51254b, stage by stage through the Makefile at 8
threads, from commit f4c5018 on. The flow changes of commits 63decdb and d95dc97
were made during the run, and the stages after them ran again. The final
database, GDS and sign-off figures below come from commit d95dc97 with the
pending list of this record.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - placement
     - +16.0
     - -
     - 21,874 um2 with macros, repeats place-3
   * - clock tree
     - +19.1
     - +7.4
     - 4,294 hold buffers, one leaf net of 84.5 um split
   * - hold in shift mode
     - -
     - +19.7
     - 282 hold buffers, removal at the reset synchronizer from -81.9 ps
   * - global route
     - +10.9
     - +10.0
     - no overflow, 538 hold buffers
   * - detailed route, extracted
     - +48.9
     - -5.2
     - 0 violations after 25 minutes, hold -2.5 ps at SS
   * - ECO round, extracted
     - +5.9
     - +8.1
     - 420 hold buffers, one slew buffer, whole block routed again
   * - final database
     - +6.1
     - +8.1
     - 22,541 um2 with macros

The first detailed route of this run ended clean but failed on its SPEF, which
named 1,468 pins that the reader did not find::

   [WARNING STA-1652] .../5_2_route.spef line 2587003, pin clock_split_0:32 not found.

The leaf buffer that splits a long clock net had a net of its own name, and the
two delay buffers that balance clock-gate branches had nets that insert_buffer
put in their loads' modules, which the SPEF then named with the hierarchy
twice, as in route-2. Commit d95dc97 makes both at the top level under names of
their own, and the tree, global and detailed route ran again.

The ECO round first routed only the 840 changed nets. As in route-1, spacing
markers between the new hold buffers and their neighbours' pin access stood
(539 after the first pass, 313 after the third, 161 on M1 and 135 on M2), at
8 minutes a pass, so the round was stopped. flow/eco.tcl now destroys every
signal wire and routes the whole block again on the kept guides, which ended
with 0 violations after 28 minutes (13,956, 1,166, 719, 13, 1, 1, 0). Setup
fell from +48.9 ps to +5.9 ps in the round. The worst setup path of the
sign-off run now starts at m1_axis_tready, whose input path carries three hold
buffers (about 105 ps) ahead of the output skid's enable logic
(runs/final-2/worst-setup-path.txt, from sign-off's func/SS setup report).

Sign-off
--------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran the final stage, the
whole of ``signoff run signoff/dbe.toml -j 4 --record`` and the project's own
checks. Sign-off read the pending list of the run before. Six of its rows no
longer matched a miss (structure twice, electrical, removal in shift mode,
power and gatesim), and the tool fails a row that matches nothing, so the run
ended FAIL on those rows alone. They are removed, and the four rows that still
match stand in signoff/pending.

``signoff run signoff/dbe.toml -j 4`` then ran again on the same database with
that list and ended ``SIGNOFF OPEN dbe (not signed off): 26 passed; open: rtl,
ir, clocks``, with record passing 18 of 18 figures against runs/signoff.csv
(runs/final-2/signoff-summary-rerun.txt).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, equiv, placement, grid, lvs, crossings, parasitics, corners, coverage, exceptions, constrained, sdc, macros, bench, routing
     - PASS
   * - structure, electrical, slack, power, gatesim
     - PASS apart from the stale pending rows
   * - clocks
     - OPEN, 3 of 9,424 clock pins at 65.2 ps against 60 ps at TT
   * - ir
     - OPEN, 4.03% on VDD and 3.88% on VSS against 2.5%
   * - rtl
     - OPEN, 564 registers and 4 outputs reported as different
   * - mutants
     - PASS, with one survivor (mutant 6, below)
   * - drc, goals
     - PASS
   * - record
     - PASS apart from the stale pending row, 16 figures written to runs/signoff.csv

Slack passes in both modes at every corner, removal in shift mode included,
with setup +7.2 ps and hold +8.1 ps as the worst figures. The workload's power
is 42.3 mW. The run ended ``SIGNOFF FAIL dbe (not signed off): 20 passed;
failed: gatesim, structure, power, slack, electrical, record; open: rtl, ir,
clocks``. runs/final-2/signoff-summary.txt holds the tool's own verdict lines
of that run, and runs/final-2/global-route-usage.txt the global router's
congestion table, both copied from the logs.

Mutant 6 of the mutation check leaves the strip-end bit of output 0's first
skid entry uncleared by a core reset. After a reset that entry holds a valid
beat only once a new beat has been written into it, and the bit moves to the
output only with a valid beat, so the mutant appears to change nothing at the
ports. The tool's proof for it stopped undecided at its depth limit, and the
resets run reaches the state where the bit stays set through a core reset,
with the next strip ending normally. This is an argument, not a proof.

Open items
----------

IR drop is highest in the middle of the block, near (108.7, 72.1) um, the
point farthest from the feed points at both ends of each M9 strap. The mesh
straps are 1.6 um wide at a 21.6 um pitch on M8 and M9, and the drop falls only
with wider or denser straps, so the fix is in flow/pdn.tcl and takes the back
end from the grid on.

The clock slew miss is on the leaf net clknet_4_13__leaf_u_box_coef/control_clk,
whose buffer the tree builder left 78 um from its five registers. The splitting
rule of flow/cts.tcl looks only at the spread of the sinks, which here lie close
together.

The rtl check pairs registers by name. Synthesis turns unpacked arrays into
memories and maps them back to flops with other names (u_resample near_q[4:5]
becomes near_q[2]), and a register at a port is named after the top-level net
in the check's reading of the RTL (input_count_1) and after the module's
register in the netlist (u_in.count_1). The registers that these feed are then
compared against unpaired states. Synthesis with ``--no-implicit-memories``,
tried on the floorplan database, left 691 differences. gatesim passes all 24
runs on the synthesized and the final netlist, and equiv passes.

Own checks
----------

``make checks checks-bad check-bad`` ran on the final database after the
sign-off run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - on its bad input
   * - floorplan and scan targets (scripts/check_floorplan.tcl)
     - PASS, 12,390 checks, utilisation 53.1%, chains of 1,328 or 1,329 flops on clk and 104 on hclk
     - FAIL on a macro moved into the keep-out (placed database)
   * - SLVT share (scripts/check_slvt)
     - PASS, 11,089 of 62,615 standard cells, 17.7%
     - FAIL at a limit of 15%
   * - four-state reset (scripts/four_state)
     - PASS, 11 control outputs known through 1,000 idle core cycles
     - FAIL with the reset of u_out/count_0[0] bypassed
   * - scan shift (scripts/scan_shift)
     - PASS, 8 chains, 9,401 flops
     - FAIL with chain 3 cut
   * - stall endpoints at SS (flow/timing.tcl, extracted)
     - PASS, worst setup slack +7.2 ps
     - FAIL against a required 500 ps
   * - macro power views (scripts/macro_power_view)
     - built by make views
     - FAIL on a view with nothing to remove

The floorplan check passed on this final database, and on final-1's it had
failed in its chain trace. That failure was not reproduced or diagnosed, and
final-1's database is gone.
