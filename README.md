# Handsaw-DBE

Handsaw-DBE is a Laplacian-pyramid detail boost engine for the still-capture
path of a phone camera ISP. The block `dbe` works memory to memory on vertical
luma strips up to 1,024 pixels wide. A decompose pass splits one pyramid level
into an edge-aware base and detail with a self-guided filter, cores and gains
the detail and writes the band and the next level. A reconstruct pass
upsamples the coarser result and adds the band, which returns the input
exactly at unity gain. The block runs two pixels a cycle on AXI4-Stream ports
at 1.125 GHz, takes its parameters over AHB-Lite, and is implemented flat on
ASAP7 with 51,144 logic cells (release 1.4) and eight single-port SRAMs.

![Layout of dbe](runs/layout.png)

The picture shows the final database of run release-1.4, pass 1: the pixel
stack pair in the north-west, the coefficient stack pair in the south-east,
the band-delay and reduced-row macros along the north edge, the monitor
keep-out (dark red) off centre, and the signal wiring over the logic.

## Release 1.5

Release 1.5 adds a second gain for negative detail, NEG_GAIN and SPLIT at 0x038, and a
read-only REVISION register at 0x018 that reads 0x0105 (doc/spec.rst, doc/interface.rst).
With SPLIT at 0 the engine is bit-exact with release 1.4. The RTL, model, cases and bench
carry the change, and the bench, coverage and mutation checks pass on it. The layout is made
as a functional ECO on release 1.4's routed database, which `make signoff` first rebuilds from
commit e29195f and compares with the release's digests (runs/release-1.5.rst).

**Release 1.5 is not signed off.** The ECO's patch is functionally right:
sign-off's equiv and structure items passed on the patched netlist, and its
frozen item passed with the listed exceptions (1,566 removed base cells, 76
new registers). The ECO's route does not end clean. The incremental route of
the changed nets stops on pin access at a base register (DRT-1231), and
release 1.4's ECO route of every signal net on the kept guides ends with 621
and 668 markers in two attempts, most of them over the patch's cells. Its
cause was not found, so sign-off and the timing, power, clock slew and
hand-off targets of release 1.5 have no figures (runs/release-1.5.rst).
`make signoff` at the head of main stops in the ECO's route stage for that
reason. Release 1.4 stays the signed-off release: commit e29195f builds it,
and `make base` rebuilds it from that commit and confirms its netlist and DEF
against runs/release-1.4/digests.sha256. The figures below are release 1.4's,
and runs/layout.png is still release 1.4's layout, the newest that has a final
database. signoff/pending lists every sign-off check that fails at the head of
main for want of the ECO's final database.

Closed for release 1.5: the specification, interface, model and cases; the
bench with the new register map (bench, coverage and mutants pass, and gate
level on the synthesized netlist); the RTL; the base rebuilt from e29195f and
confirmed against its digests, with its bad input rejected; the patch finder
and patch stage, whose netlist passes sign-off's equiv, structure and frozen
items; review rows E-1 to E-9 in doc/design_review.rst, E-4, E-7 and E-8
still open.

## Release 1.4 and sign-off

**Release 1.4 is signed off.** Run release-1.4 pass 1 (runs/release-1.4.rst),
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of
commit 43e1d3d in the project's usual place with an empty build folder, ended
`SIGNOFF PASS dbe: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and the project's own checks passed on its final
database, each bad input rejected. signoff/pending is empty, and the bench
and its cases equal their locked copies.

Release 1.4 keeps the outline, the clock and the RTL of release 1.3. It
derives the monitor keep-out from the die instead of the core (R4-1), makes
the shift constraints and the hand-off views time the 8,947 registers behind
the clock gates that they had left untimed in shift (R4-2), and checks every
net's guides and routes after each routing session (R4-3). At the clock tree
stage the leaves hold up to 30 registers, each scan chain is ordered by clock
leaf, and the SRAM taps are chosen after the branches are balanced, with the
pixel-stack pin gates a stage later. Against release 1.3 that cut the hold
buffers from 7,540 to 2,449, power at SS on the workload from 41.4 to 38.2 mW
and the cell area less macros from 9,169 to 8,684 um2, with setup at +17.1 ps
and hold at +10.8 ps.

On the same database, after runs/signoff.csv was renewed (bd9a5d1), the plain
run `signoff run signoff/dbe.toml` and the release run with `--release` both
ended `SIGNOFF PASS dbe: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, with the record item passing. `make handoff` built the
integration views from that database and read them back in every mode and
corner, and `make handoff-bad` rejected each of its four bad view sets.

Release 1.3 (runs/release-1.3.rst, commit 59a86b3) was the first release that
signed off. Releases 1.0 to 1.2 were closing runs that did not
(runs/release-1.0.rst to runs/release-1.2.rst).

The RTL was frozen at commit b51254b and changed twice since, at 7a5abca for
the failing short-fabric-reset case (R3-1 and R3-2) and at d87a75c for the
active mode's reset (R3-3). The outline is frozen at a die of 259.2 x 162.0 um
and a core of 254.88 x 157.68 um.

## Targets and results

Every figure below is from run release-1.4 pass 1 (runs/release-1.4.rst),
with the RTL of commit d87a75c and the flow of commit 43e1d3d, unless its row
names another run. Later commits changed only the records and documents.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup met, +17.1 ps worst, func at SS (sign-off, extracted) | release-1.4 pass 1, 43e1d3d |
| hold at every corner | met | hold and removal met, +10.8 ps worst, func and shift at FF | release-1.4 pass 1, 43e1d3d |
| stall paths by endpoint class | setup met at SS | clock-gate enables +343.9 ps, SRAM enables +361.0 ps, pipeline registers +477.3 ps, skid entries +147.9 ps (flow/timing.tcl, extracted) | release-1.4 pass 1, 43e1d3d |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.4 pass 1, 43e1d3d (bench) |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.4 pass 1, 43e1d3d (bench) |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | release-1.4 pass 1, 43e1d3d (bench) |
| bit-exact with random backpressure and starvation | required | all bench runs on the RTL, 24 of 24 gate-level runs on the synthesized and final netlists | release-1.4 pass 1, 43e1d3d |
| size | about 50,000 cells, ceiling 100,000 | 51,144 logic cells, 53,879 in the synthesized netlist with buffers and ties, 57,268 placed | release-1.4 pass 1, 43e1d3d |
| SLVT share | at most 35% of cells | 5.0% | release-1.4 pass 1, 43e1d3d (check_slvt) |
| outline | frozen at RTL freeze | die 259.2 x 162.0 um (41,990.4 um2), core 254.88 x 157.68 um | release-1.4 pass 1, 43e1d3d |
| keep-out | centred at 60% and 45% of the outline, 12% by 15% of it | x 139.968 to 171.072 um, y 60.750 to 85.050 um, contained by the placement blockage and the routing blockages on M1 to M7 | release-1.4 pass 1, 43e1d3d (check_floorplan) |
| starting utilisation | 53% at freeze | 52.6% with the synthesis of this run, 55.0% at the end | release-1.4 pass 1, 43e1d3d (check_floorplan, sign-off) |
| routing overflow | none | 0 at global route | release-1.4 pass 1, 43e1d3d |
| power at SS, workload | release 1.4: at most 39.3 mW | 38.2 mW (release 1.3: 41.4 mW) | release-1.4 pass 1, 43e1d3d |
| hold buffers | release 1.4: at most half of release 1.3's 7,540 | 2,449 | release-1.4 pass 1, 43e1d3d (make census) |
| cell area less macros | release 1.4: at least 4% below release 1.3's 9,169 um2 | 8,684 um2, 5.3% below | release-1.4 pass 1, 43e1d3d |
| static IR drop per rail at SS | 2.5% | 1.99% on VDD, 1.97% on VSS | release-1.4 pass 1, 43e1d3d |
| clock slew at TT | at most 60 ps | 51.1 ps | release-1.4 pass 1, 43e1d3d |
| port skew of clk | at most 44.45 ps | 22.0 ps, worst corner | release-1.4 pass 1, 43e1d3d |
| DRC, LVS, antennas | clean | router 0 violations, sign-off DRC and LVS PASS, antenna N/A (no rules in the kit) | release-1.4 pass 1, 43e1d3d |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make handoff` and read back in both modes at SS, TT and FF, every setup and hold figure within 0.01 ps of sign-off's and no register or endpoint untimed that the final database times; `make handoff-bad` rejected its four bad view sets | release-1.4 pass 1, 43e1d3d |

## Closed and open

Closed:

- The full-size RTL (19 modules, LANES = 2) and its bench. The bench,
  coverage and mutation checks pass (29 of 30 mutants caught, 20 of 20 in
  control logic), and CI runs them.
- The review cases of doc/design_review.rst, each fixed in the RTL and covered
  by a bench run, the short fabric reset (R3-1, R3-2) among them: a done or
  acknowledge in flight from before a fabric reset changes no register.
- Synthesis that keeps every register under its RTL name
  (runs/synthesis-3.rst) and removes the 139 registers that nothing reads, so
  that the rtl item pairs every register of the final netlist.
- Floorplan, scan, clock tree, routing, ECO and GDS of run release-1.4 at the
  frozen outline, signed off with every item passing, and its power, hold
  buffer and area targets met (runs/release-1.4.rst).
- The keep-out is derived from the die, and the floorplan check fails on any
  database whose blockages do not contain it, release 1.3's among them (R4-1).
- The shift constraints and the hand-off SDC time the registers behind the
  clock gates, and the read-back compares every mode and corner with sign-off
  and fails on any register that the views leave untimed (R4-2).
- Every detailed route and ECO session ends with a route check, and every
  global route and ECO session with a guide check, which stop the flow on any
  open or unguided net (R4-3).
- The output skid registers hang up to two clock tree levels higher, as far
  as the port skew limit allows, so the ready inputs are no longer the block's
  worst paths (runs/release-1.1.rst, runs/release-1.2.rst).
- The project's own checks on the final database (floorplan and scan targets,
  SLVT share, scan shift through all eight chains, four-state reset, stall
  paths by endpoint class), each seen to fail on its bad input, and
  check-stitch on the stitched database. `make signoff` now runs every own
  check and every bad input even when one fails.

Open:

- Release 1.5's ECO does not route clean (runs/release-1.5.rst). In all three
  attempts that routed, the incremental route stopped on pin access at the base register
  `u_bd_odd.write_data_q[63]` (DRT-1231), and release 1.4's ECO route of
  every signal net ended with 621 markers (one site of padding beside the new
  cells) and 668 markers (two sites), 378 of the latter naming a patch net,
  cell or register. The cause was not found, so release 1.5's sign-off,
  timing, power, clock slew, stall table, hand-off views, LEF comparison and
  layout picture of the ECO's final database are open, and `make signoff`
  stops in the ECO's route stage.
- The repair runs on placement estimates, because a fresh global route of the
  routed block left nets with partial guides (RSZ-0074). On release 1.4's
  final database these estimates read setup 2.9 ps below sign-off.
- The synthesis of the release-1.5 RTL is not byte-repeatable: two runs wrote
  two `assign` statements in swapped order. The patch finder works on the
  netlist before ABC and is not affected, and the base was rebuilt byte for
  byte.
- The mutation run on the release-1.5 RTL keeps one survivor, the same reset
  of a strip-end bit of output 0's first skid entry as mutant 6 below.
- Mutant 6 (a strip-end bit of output 0's first skid entry not cleared by a
  core reset) survives every bench run, the case of a core reset while
  that entry holds a strip end included. An entry is only read while it holds
  a beat and is loaded whole with each beat, so the stale bit looks
  unobservable at the ports. That is reasoning, not a proof.
- Output port budgets count from the reference register's late clock arrival
  for setup and its early arrival for hold, as the constraints and sign-off
  read them. Counted from the other side of that register's window, output
  setup at SS would have been about 54 ps smaller on final-3's database
  (+18.7 ps against +72.2 ps), still met; this was read back for final-3 only.
- The SRAM views are the kit's typical-only timing under a 10% derate, and the
  GDS holds the eight SRAMs as empty cells, since the kit ships no SRAM
  layout (doc/integration.rst).
- R4-4 stays open. The worst setup paths still start at the `odd_bank_q`
  select copies on the control-gate branches. The worst, from
  `u_box_coef.odd_bank_q[2]` to `u_box_coef.column_sum_q[44]` at +17.1 ps,
  launches 444.7 ps after the clock edge and captures at 334.7 ps (early
  arrival), so it loses 90 ps to skew after pessimism removal. The branches
  are balanced by their mean, and the late end of the control-gate branch is
  not moved. Moving one such register a stage earlier made the tree stage's
  worst slack 2.2 ps worse, so the ECO round's setup repair to 20 ps is still
  what closes these paths.
- The clock slew at TT rose from 37.3 to 51.1 ps with the larger leaves,
  within its 60 ps limit.
- The hand-off Liberty models are written in func mode only. Scan shift at the
  SoC is timed from the netlist with dbe_shift.sdc, whose clock-gate section
  draws one timer warning a gate (STA-1521) because the value it sets differs
  from the propagated one.
- The hand-off read-back needs sign-off's report of the same database in
  build/signoff, and computes the set of timed registers at SS only (the sets
  were equal at all three corners on release 1.3).
- The route check does not read the router's patches, takes each pin's shapes
  as joined inside its cell, and does not count a contact at a corner only.
- check_stitch counts any pin that gains a net as benign, floorplan.tcl names
  the L tie cells itself, and the Makefile's ECO stage names 5_2_route.
## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module per file (top `dbe`) |
| `sim/` | behavioural models of the three SRAM macros for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings, the project's synthesis script and its own Tcl stages from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, SLVT share, routes and guides, hand-off read-back), the census of hold buffers, power and clock arrival, the macro power view generator and the pin table writer |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its
ASAP7 platform, Yosys, Verilator, Icarus Verilog and KLayout. Python 3 with
NumPy runs the reference model.

## Commands

| command | what it does |
| --- | --- |
| `.ci/run` | the test command of continuous integration (`make ci`) |
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants) beside the flow through placement, then placed timing, early sign-off and the floorplan checks side by side |
| `make place timing check` | synthesis, floorplan, scan, grid and placement, with placed timing and the floorplan check |
| `make final` | the full flow of the current RTL on to clock tree, routing, ECO and the final database, GDS, netlist and SPEF, which release 1.5 does not use |
| `make base` | rebuilds release 1.4 from commit e29195f at 8 threads in build/release-1.4 and compares its final netlist and DEF with runs/release-1.4/digests.sha256; `make base-bad` must see the comparison fail on a cell moved by one site |
| `make functional-eco` | the release-1.5 ECO on the rebuilt base: patch, placement, clock leaves and scan chains (`make eco-patch`), repair and route (`make eco-route`), then fill, GDS, netlist and SPEF in build/flow/results/asap7/dbe/eco |
| `make frozen-exceptions` | writes the `[frozen]` exceptions of signoff/dbe.toml from the patch stage's record |
| `make eco-picture` | the picture of the ECO database with the patch's cells marked |
| `make signoff` | the base, the ECO, then `signoff run signoff/dbe.toml` and the project's own checks on the ECO's final database, each also on a bad input, the base comparison among them; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff-lef` | compares the hand-off LEF with the one that release 1.4's own flow writes from the base |
| `make handoff` | the integration views in build/handoff/ from the ECO's final database, read back in OpenROAD and OpenSTA in both modes at SS, TT and FF, compared with sign-off's report of the same database and with the registers and endpoints that the final database times |
| `make check-stitch` | compares the placed databases before and after scan stitching pin by pin; `make check-stitch-bad` must see it fail on a moved D input |
| `make handoff-bad` | the read-back on a missing model, truncated parasitics, a faster clock and the shift constraints as release 1.3 wrote them, each of which it must reject for its own reason |
| `make check-routes` | the route check on the final database; `make check-routes-bad`, part of `make signoff`, must see it fail on a net whose wires were destroyed |
| `make census` | hold buffers by path class, power by cell group and clock arrival by branch, from the final database and sign-off's results |
| `make views` | the SRAM Liberty copies without internal and leakage power, for power and IR |
| `python3 model/make_cases.py` | writes `tests/cases/` |
| `python3 model/dbe_model.py --selftest` | checks the model's widths and the round trip |

`.ci/run` (`make ci`) passed in 13 min 6 s from a clean clone with an empty
build folder and an empty HOME at 41abecc, the release-1.5 RTL, bench, ECO flow
and records, beside a sign-off run, and in 13 min 41 s at 5522598. Before that
it passed in 9 min 55 s from a clean clone with an empty
build folder and an empty HOME at commit 9812ec9 on the 15-core machine, beside
the clock tree and global route stages of release-1.4 pass 1 at 8 threads, and
in 12 min 2 s at 1807792 with the machine otherwise idle, against the 20
minutes that CI aims at. Earlier runs took 8 min 59 s to 15 min 2 s, and what
makes the times differ this much was not measured.
`make signoff` from an empty build folder takes 95 to 125 minutes at 8 threads
(124 minutes to the end of the own checks for release-1.4 pass 1, with CI
beside it for ten of them). `build/` holds every result and may be a link
to a cache folder.
