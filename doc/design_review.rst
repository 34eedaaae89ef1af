Design review
=============

The plan of the engine was reviewed before design work, from the requirements and the plan alone.
The review worked concrete cases through the plan step by step, recomputed its budgets, and
reported only faults that it could show with a failing case. The plan was then fixed as listed
below. Rows R2-1 to R2-4 are four further cases in the swap and reset protocol, settled when the
specification was written, and held to the same standard. Rows R3-1 to R3-3 are changes to the
RTL after freeze. R3-1 answers a failing bench case, R3-2 the same hazard in the other
direction, and R3-3 a failing gate-level reset check. Rows R4-1 to R4-4 are defects that a reading
of release 1.3's layout, hand-off views and run records found, answered in release 1.4 without an
RTL change. Rows R5-1 and R5-2 are faults in the crossings between ``clk`` and ``hclk``, answered
by RTL changes and a new layout run at the frozen outline. Rows E-1 to E-9, in a section of their own below, answer the review of release 1.5's
change.

Every row names what covers it. A bench run is named by its plusarg (``+test=NAME``) and passes
when it prints ``BENCH PASS``. The floorplan check is ``scripts/check_floorplan.tcl``, which CI
runs on the placed design. The placed timing report and the sign-off power and IR run are part of
every full run, and their figures are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - In any decompose strip of 4 rows or more, reduced row j+1 averages base rows 2j+2 and
       2j+3, but base row 2j+2 was kept nowhere. The band delay holds partial bands, and the
       stacks have no spare access slot.
     - The pair sums of the even base row (2 x 15 bits) are written into the reduced-row memory
       of the older reduced row, after each word's last read, and added to the odd row's pair
       sums.
     - ``+test=dec_small``, ``+test=swap``, ``+test=roundtrip``
   * - DR-2
     - serious
     - At every strip end, input 0 was empty after the last input row while the next strip
       waited, so the stall was set and the 6 flush rows never ran. Reconstruct did the same on
       input 1 after the last coarse row. The engine deadlocked.
     - An input counts as starved only in a cycle in which the control takes a beat from it, and
       the strip height marks the last row.
     - ``+test=last_strip``
   * - DR-3
     - serious
     - On a vertical ramp at unity gain, band row R-1 was formed with a reduced row R/2 built
       from replicated base rows, which output 1 never carries, so reconstruct missed the input
       by about 3 codes in the last row.
     - Reduce and expand replicate at the reduced level in both passes, and output 1 carries
       exactly R/2 rows.
     - ``+test=roundtrip``
   * - DR-4
     - serious
     - With a stall starting in the cycle after a read, the capture register, enabled by the
       previous cycle's ``ce_in``, loaded the data of the following write-back, and a wrong stack
       word entered the pipeline.
     - The capture is enabled by the previous cycle's read (``ce_in`` and not ``we_in``) and runs
       outside the stall.
     - ``+test=stress``
   * - DR-5
     - serious
     - A reset of one domain alone cleared its toggle flop, which the other domain took as a done
       event or as a swap request that swapped in reset values.
     - Each domain's reset reaches the other through two stages, ahead of the toggles' three,
       and a receiver takes no event while either side is in reset.
     - ``+test=resets``
   * - DR-6
     - serious
     - After a commit the fabric side was never told that the swap had been taken, so a shadow
       write could land in the swapped set, or change the set while it was captured.
     - The core captures the shadow into a pending set and acknowledges. SWAP_PENDING shows the
       swap until then, and a shadow write meanwhile gets an ERROR response.
     - ``+test=swap``, ``+test=ahb``
   * - DR-7
     - serious
     - An AHB write in the first cycle after ``hresetn`` was lost. A two-stage synchronizer held
       the slave in reset while ``hreadyout`` was 1 and ``hresp`` OKAY.
     - ``hresetn`` is used directly as the synchronous reset of the fabric domain, because AHB
       releases it synchronously.
     - ``+test=ahb``, ``+test=resets``
   * - DR-8
     - serious
     - The kit's SRAM models OR the write data into the old word and start unknown, so every
       read-modify-write corrupted the running sums.
     - The RTL and netlist simulations use the project's own behavioural model of each macro,
       with a plain overwrite.
     - every bench run, on the RTL and on the netlists
   * - DR-9
     - serious
     - A 650 ps stage ending at an SRAM input missed by 8 to 58 ps at SS, once the clock-to-output,
       the derated macro setup and about five hold buffers an input at FF were counted.
     - Address, write data, write enable and request come from registers in the wrapper next to
       the macro pins, and ``ce_in`` is that request gated by the stall.
     - placed timing report, macro input paths at SS
   * - DR-10
     - serious
     - Sign-off added the macro Liberty's placeholder clock power, about 3 mW a macro, so IR saw
       38 mW of macro power in place of the specified 14 mW (1.64 W/mm² over the pixel stack).
     - Power and IR read a build-time copy of each macro view without internal power. If sign-off
       cannot take it, the larger sum stands and the run record says so.
     - sign-off power and IR run
   * - DR-11
     - serious
     - The coefficient-stack pair fits east of the keep-out only while 0.34 W is at least 82.5 um.
       At 4,500 um² of standard cells, ``u_ab_even`` overlaps the keep-out.
     - ``u_ab_even`` is placed from the keep-out's edge plus one halo, the width is checked at the
       first synthesis and at freeze, and a smaller outline puts the pair astride the keep-out at
       the south edge.
     - floorplan check
   * - DR-12
     - serious
     - The row figure, taken between TLAST beats within a strip, never sees the 6 flush rows and
       the drain at each strip boundary, about 529 cycles a row over a 3,000-row strip and 545
       over 188 rows.
     - No change to the row budget, which is what the requirement bounds. The specification
       states the strip overhead, and the workload run prints it beside the row figures.
     - ``+test=workload``
   * - DR-13
     - minor
     - ``s*_axis_tready`` was a register with a synchronous reset, so a beat was accepted at the
       first ``clk`` edge after ``rst_n`` fell.
     - The stream ready and valid outputs are gated by the asynchronously asserted core reset.
     - ``+test=resets``
   * - DR-14
     - minor
     - With eps at 0, a flat window gives a divisor without a leading one, and any variance gives
       a = 1.0, which 0.12 cannot hold.
     - The variance term is clamped at 0, EPS stores at least 1, and a saturates at 4095.
     - ``+test=eps_limits``, ``+test=ahb``
   * - DR-15
     - minor
     - The plan claimed that the decompose halo fits the 8-pixel strip overlap. Split between two
       strips it does not, and at level 1 the overlap is 4 pixels.
     - Claim removed. The integration notes state where seams differ from a full-frame result.
       No test applies, since the stitching is the SoC's.
     - doc/integration.rst
   * - DR-16
     - minor
     - The platform's 10 um macro halos would fill the 14 um and 10 um channels that hold the box
       logic, capture registers and hold buffers, about 300 um² for each 256x256 pair.
     - Halos of 2 um on pin edges and none on macro backs, set by the floorplan script.
     - floorplan check
   * - R2-1
     - serious
     - A commit, a shadow write and a second commit before the next strip start. With the
       acknowledge sent at capture, SWAP_PENDING cleared at once, and the second capture
       overwrote a pending set that no strip had used.
     - The core acknowledges only when the pending set becomes active at a strip start, so a
       second commit gets an ERROR response until then.
     - ``+test=swap``
   * - R2-2
     - serious
     - A core reset pulse shorter than an ``hclk`` period can fall between two samples of the
       fabric side's two-stage copy. The fabric then kept SWAP_PENDING and BUSY for a swap and a
       strip that the core had dropped.
     - The internal core reset is stretched to at least 32 ``clk`` cycles.
     - ``+test=resets``
   * - R2-3
     - serious
     - A commit written while the core was in reset sent its request while the core's receiver
       took no events. The request was lost, and after the reset no strip could start although a
       set had been committed.
     - The fabric holds a commit written while CORE_RESET is 1 and sends it when the core reset
       ends.
     - ``+test=resets``
   * - R2-4
     - serious
     - After a core reset in mid-strip, the source's remaining beats reached an engine whose
       sets held reset values, and a strip could start on them with the reset WIDTH and HEIGHT.
     - A core reset clears the pending and active sets, no strip starts until a new commit, and
       the idle inputs discard beats until a TUSER beat.
     - ``+test=resets``
   * - R3-1
     - serious
     - An ``hresetn`` pulse of one ``hclk`` cycle, just after the core had activated a pending set
       and ended a strip, then a commit in the first cycle after the reset. The acknowledge and the
       done event reached the fabric side about four cycles later, so DONE read 1, STRIP_COUNT 1,
       and SWAP_PENDING cleared while the core still held the new set pending.
     - For five ``hclk`` cycles after ``hresetn`` rises, the time that an event sent before the
       core saw the reset needs to cross, the fabric side drops done events and holds a commit,
       as it holds one written during a core reset. An acknowledge does not clear a held commit,
       and the commit is sent when the five cycles end.
     - ``+test=resets``
   * - R3-2
     - serious
     - The request toggle that a one-cycle ``hresetn`` clears can reach the core's first stage up
       to one ``clk`` period after the fabric reset's release, within the crossing's bound, and be
       sampled one edge late. The core's copy of the fabric reset, held two cycles, had then
       released, and the core took the change as a swap of the reset shadow values.
     - The core holds its copy of the fabric reset four ``clk`` cycles after release.
     - None. The RTL and netlist simulations carry no path delay, so no bench run can show it.
       The hold follows from the crossing's bound of one ``clk`` period in the constraints.
   * - R3-3
     - serious
     - The gate-level reset check (``scripts/four_state``) on the synthesized netlist of commit
       610ed71, with both streams idle. The active set's MODE bit had no reset, and the resampler
       takes its token from one of two sources by that bit, so 35 ns after the core reset's
       release ``m0_axis_tvalid``, ``m1_axis_tvalid`` and their ``tlast`` and ``tuser`` read
       unknown. The bench runs on the RTL passed.
     - The active set's MODE bit resets to decompose with the core reset, and the active set's
       clock gate is open during the reset.
     - ``scripts/four_state`` on the synthesized and final netlists
   * - R4-1
     - serious
     - The keep-out was measured on the core rather than on the outline, and its south and
       north edges were moved inward to the middle of a row. Release 1.3 kept out x 139.795 to
       170.381 um and y 61.425 to 84.915 um, which left 0.69 um on the east, 0.68 um on the
       south and 0.14 um on the north of the required area open to cells and wires.
     - The keep-out is derived from the die (x 139.968 to 171.072 um, y 60.750 to 85.050 um) and
       rounded outward, the routing blockage half a row and the placement blockage a row beyond
       the south and north edges (doc/spec.rst, Keep-out).
     - ``scripts/check_floorplan.tcl``, which fails unless the placement blockage and the
       routing blockage on each of M1 to M7 contain the rectangle derived from the die, and
       ``make check-bad``, in which it rejects release 1.3's keep-out
   * - R4-2
     - serious
     - The read-back of release 1.3's hand-off views found shift-mode hold at SS of +21.95 ps
       where sign-off read +20.19 ps, because the views' netlist timing left the ``u_ab_even``
       read-data capture registers behind their clock gate untimed. An SoC timing the block
       from these views would not time those registers.
     - The kit's clock-gate view gives its rising CLK to GCLK arc no condition and its falling
       arcs conditions on SE, so with SE held at 1 the timer passed only falling edges and left
       8,947 registers untimed in shift, in the flow's shift sessions as in the views. The shift
       constraints take SE as 0 at the clock gates alone, which the hand-off SDC carries.
     - ``make handoff``, whose read-back compares setup and hold in every mode and corner with
       sign-off and fails on a register or endpoint that the final database's own timing times
       and the views do not, and ``make handoff-bad``, in which it rejects release 1.3's views
   * - R4-3
     - moderate
     - Release 1.3's first closing pass left the 17 nets of the shift-mode hold repair without
       guides. No stage noticed, and only sign-off's routing, lvs and parasitics checks found
       them, two hours later.
     - ``scripts/check_routes.tcl`` runs inside the flow. It counts signal nets without guides
       before each detailed route and nets whose wires do not join every terminal after each
       detailed route and ECO session, and stops the stage on any.
     - ``make check-routes-bad``, part of ``make signoff``, in which the check rejects a final
       database with one net's wires destroyed. On release 1.3 pass 1 it names the 17 nets.
   * - R4-4
     - moderate
     - The worst setup paths of release 1.3 start at the ``u_box_pixel.odd_bank_q`` select copies
       on the control-gate branches (launch at 410 ps at SS) and end on the data-gate branch
       (capture at 322 ps, early), and lose 67 ps to skew between the gate branches. The ECO
       round closed them only by threshold swaps.
     - Partly answered. The gate branches are still balanced by mean, so registers late in one
       branch can launch into registers early in another. Moving the late launch register
       ``u_box_coef.odd_bank_q[0]`` one tree stage earlier, tried at the clock tree stage of
       release 1.4, lowered the worst setup slack there from +12.98 to +10.77 ps, so no such
       step was adopted. The pin-gate delay of the pixel-stack macros moved their pin registers
       later, which took the worst path of the trial before it (``u_box_pixel.square_sum_6[0]``
       into ``u_ps_even``'s pin registers, 66 ps of skew) off the worst paths. The ECO round
       repairs setup to 20 ps before its hold buffers.
     - The setup slack at sign-off (at least +15 ps) and the clock arrival by branch in
       ``make census``, both recorded in runs/release-1.4.rst
   * - R5-1
     - serious
     - A decompose strip runs, ``clk`` stops and ``rst_n`` falls while ``hclk`` runs. STATUS
       read 0x2 (BUSY 1, CORE_RESET 0) for as long as ``clk`` stayed stopped, and a commit
       written then was sent to a core in reset and lost, because the fabric side's copy of the
       core reset came from a release flop that clears only on ``clk`` edges.
     - The release flop of ``dbe_reset_sync`` also clears with ``rst_n`` at once, so the copy
       asserts with the core reset whether ``clk`` runs or not (doc/spec.rst, Core reset).
     - ``+test=resets``, which stops ``clk`` high and low during a strip, asserts ``rst_n``, reads
       STATUS while ``clk`` stays stopped and commits a set that must be held, and
       ``make formal``, whose reset_sync proof shows on the RTL that both core resets assert with
       ``rst_n`` and hold through the 33rd ``clk`` edge after it rises, at any phase
   * - R5-2
     - serious
     - A commit ends at ``hclk`` edge E1 and ``hresetn`` falls in the next cycle, so the shadow
       set takes its reset values at E1 + 4.0 ns. With the request toggle and the fabric reset
       each one ``clk`` period late on their way to the core, within their bounds, the core
       captured the reset values (WIDTH 1,024, HEIGHT 16) at E1 + 4.45 ns and a held strip
       started with them.
     - The request carries its own copy of the shadow set, taken when it is sent, without a
       reset, and the core captures the copy (doc/spec.rst, Parameter swap and Crossings).
     - ``make crossing-test``, in which the bench delays the request toggle and the fabric reset
       into the core by one ``clk`` period each and the held strip must run with the committed
       set or wait for the next, every output beat equal to that whole set's reference strip

Negative detail gain change (release 1.5)
-----------------------------------------

Release 1.5 adds the negative detail gain and the REVISION register that the negative detail gain
change request asks for. It was planned as a functional ECO on the routed database of release
1.4. The plan of the change was reviewed in the same way, against the requirements and the
released design, over ordinary operation, limits and mode changes, and the budgets. The plan was
then fixed as listed below.

The ECO's route never ended clean, so release 1.5 is laid out by a new run of the flow at release
1.4's frozen outline (runs/release-1.5.rst, pass 1). The rows that answer the ECO itself (E-2 to
E-5) name what covered them in the ECO's attempts, whose stages run with the Makefile of commit
399b816, and what covers the same hazard in pass 1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E-1
     - serious
     - The release-1.4 bench expects 0 from the unmapped offset 0x038 and writes all ones there,
       so it fails on release 1.5. Its parameter files hold six words a strip at a fixed stride
       and have no place for NEG_GAIN or SPLIT.
     - The bench follows the register map, and ``+test=ahb`` tests 0x018 and 0x038 as registers
       rather than as unmapped words. The eight release-1.4 case folders keep their locked files
       and run at SPLIT 0. A new case holds its NEG_GAIN words in a file of its own
       (``split.hex``), and a folder without one runs at SPLIT 0. ``model/make_cases.py`` writes
       the eight locked folders again byte for byte.
     - ``+test=ahb``, every release-1.4 case in the bench runs that design.json lists, and
       sign-off's lock check on the eight locked case folders
   * - E-2
     - serious
     - Removing the base cells of a changed cone, such as the AHB error decode, also removed the
       swap-pending and commit logic that unchanged registers share, and left their D pins
       undriven.
     - ``scripts/eco_patch.py`` compares the gate netlists of both releases' RTL cone by cone,
       and the patch copies in the new registers and only the cones of the registers and
       outputs whose gate-level cone changed. ``flow/eco_patch.tcl`` reconnects only those
       registers and outputs, and removes a base cell only once none of its outputs has a load.
     - sign-off's equiv and structure checks, which passed on the ECO's patch stage netlist
       and pass on pass 1's final netlist
   * - E-3
     - serious
     - The nearest chain to the new ``hclk`` shadow registers is a ``clk`` chain. A chain with two
       clock roots fails the scan shift check, and the hop from ``hclk`` to ``clk`` is not timed
       in shift.
     - A new register joins the scan chain of its neighbour, the nearest base scan flop on the
       same clock leaf, just ahead of that flop, so each chain keeps one clock domain in leaf
       order. The patch stage writes the chain listing again.
     - ``scripts/scan_shift`` through every chain (``make checks``) and sign-off's crossings
       check, both passing on pass 1, whose scan stage stitches each chain within one domain
   * - E-4
     - serious
     - An incremental route of the changed nets has stalled on this block before (runs route-1
       and final-2), and a full route of the block moved setup by tens of ps, while release 1.4
       holds +17.1 ps (release-1.4 pass 1) against the +15 ps target. A resized base cell may
       also move in legalization.
     - ``flow/eco_route.tcl`` repairs setup to 20 ps and hold on every failing path, then
       routes the changed nets incrementally for three passes. Where that stops or leaves
       markers, it falls back to release 1.4's ECO route, in which every signal wire is routed
       again on the kept guides, and the record names the route that ran. The repair buffers
       nets, sizes new cells and may swap a base cell's threshold flavour, which keeps its
       footprint. A base cell that the repair gives another width gets its master back, base
       cells are locked in legalization, and the stage stops on any base cell that changed its
       footprint or place.
     - the ECO run record (runs/release-1.5.rst), with the route that ran and the nets rerouted
       (open for the ECO: in every attempt the incremental route stopped on pin access and the
       ECO route ended with 621 or 668 markers), and the placement and clock_tree items of
       sign-off's frozen check, which passed on the patch stage's database. Pass 1 routed with
       0 violations and signed off at +17.3 ps.
   * - E-5
     - serious
     - Release 1.4 was built at 8 threads and the Makefile defaults to 4. The flow repeats
       exactly only at one thread count, so a rebuilt base can differ from the shipped database,
       and the names in the exceptions stop matching.
     - ``make base`` rebuilds release 1.4 from commit e29195f at 8 threads in build/release-1.4,
       and ``scripts/compare_base`` compares its final netlist and DEF with
       runs/release-1.4/digests.sha256 before the ECO starts. The patch stage runs the comparison
       again and does not start on a mismatch. The tool versions of release 1.4 are in
       runs/release-1.4/tools.txt, and the comparison prints any difference from them. New cells
       and nets take the prefix ``patch_``, and new registers keep their synthesized names.
     - ``make base``, and ``make base-bad``, which moves one cell by one site in a copy of the
       base's DEF and passes only when the comparison rejects it. Both ran in the ECO's
       ``make signoff`` at commit 399b816. For pass 1 the base gives the outline DEF of the
       frozen item, and its rebuild reached only its global route (runs/release-1.5.rst, Frozen
       outline).
   * - E-6
     - minor
     - Appending the new fields to the parameter structure renumbers every existing parameter
       register bit, which drags all their readers into the patch.
     - NEG_GAIN and SPLIT sit at the most significant end of the parameter structure
       (``dbe_params_t``), above mode, so no existing register is renumbered. The patch's
       register list holds only the new registers and those whose cones changed.
     - the patch's register list, runs/release-1.5/patch_registers.txt: 76 new registers, 133 registers and 13 ``hrdata`` bits with new cones, none of them a register of the existing parameter set
   * - E-7
     - minor
     - New boost registers add load to clock leaves of up to 30 registers, while the clock slew
       at TT is already 51.1 ps of its 60 ps limit (release-1.4 pass 1).
     - A new register joins the nearest leaf of its clock branch, the branch of its RTL
       neighbours, that holds fewer than 32 sinks. The tree's leaves hold up to 30, so a leaf
       ends with at most 32.
     - sign-off's clock slew at TT, 57.8 ps on pass 1, whose tree is built anew with leaves of
       up to 30 sinks. The ECO's patch, in which 12 leaves of the boost's data branch hold 32
       sinks, reached no routed database.
   * - E-8
     - minor
     - "Enabled by the stall" does not fit the copies of the boost parameters, which load on
       parameter load alone.
     - The selected gain is clocked and enabled like its stage-5 neighbours, and the copies of
       NEG_GAIN and SPLIT load with the copy of GAIN on parameter load. Both use their
       neighbours' existing clock gates, and no clock gate is added.
     - the stall endpoint table of ``flow/timing.tcl`` by class at SS, met on pass 1
       (runs/release-1.5.rst, Results)
   * - E-9
     - minor
     - NEG_GAIN reads 0x100 only until software writes it, so it cannot identify the release.
     - A read-only REVISION register at 0x018 reads 0x0105.
     - ``+test=ahb``
