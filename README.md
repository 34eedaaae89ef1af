# Handsaw-DBE

Handsaw-DBE is a Laplacian-pyramid detail boost engine for the still-capture
path of a phone camera ISP. The block `dbe` works memory to memory on vertical
luma strips up to 1,024 pixels wide. A decompose pass splits one pyramid level
into an edge-aware base and detail with a self-guided filter, cores and gains
the detail and writes the band and the next level. A reconstruct pass
upsamples the coarser result and adds the band, which returns the input
exactly at unity gain. The block runs two pixels a cycle on AXI4-Stream ports
at 1.125 GHz, takes its parameters over AHB-Lite, and is implemented flat on
ASAP7 with 51,704 logic cells (release 1.5) and eight single-port SRAMs.

![Layout of dbe](runs/layout.png)

The picture shows the final database of run release-1.5 pass 1: the pixel
stack pair in the north-west, the coefficient stack pair in the south-east,
the band-delay and reduced-row macros along the north edge, the monitor
keep-out (dark red) off centre, and the signal wiring over the logic.

## Release 1.5 and sign-off

**Release 1.5 is signed off.** Run release-1.5 pass 1 (runs/release-1.5.rst)
built the final database with `make final THREADS=8` from an empty build
folder, with the RTL, constraints and flow of commit e49e3a2, and
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at commit 191b9b2 ended
`SIGNOFF PASS dbe: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`. The project's own checks passed on the same database, each
bad input rejected, the crossing bench among them. signoff/pending is empty.
On the same database, with runs/signoff.csv renewed, the plain run
`signoff run signoff/dbe.toml` at commit bee1851 ended `SIGNOFF PASS dbe: 30
passed; not applicable: antenna, rebuilt, levels, faults`, the record item
passing (runs/release-1.5/signoff-summary.txt). A rebuild of pass 1 from an
empty build folder on a new machine, with signoff/dbe.toml of commit 7956ef8
and the own checks at 5e76846, ended `SIGNOFF PASS dbe: 30 passed; not
applicable: antenna, rebuilt, levels, faults` again, the record item passing
with pass 1's figures (runs/release-1.5.rst, Rebuild on a new machine).

Release 1.5 adds a second gain for negative detail, NEG_GAIN and SPLIT at
0x038, and a read-only REVISION register at 0x018 that reads 0x0105
(doc/spec.rst, doc/interface.rst). With SPLIT at 0 the engine is bit-exact
with release 1.4. It also mends two faults in the crossings between `clk`
and `hclk` (doc/design_review.rst, R5-1 and R5-2). STATUS now reads
CORE_RESET, and a commit is held, as soon as `rst_n` falls, whether `clk`
runs or not. A commit in the cycle before a fabric reset can no longer reach
the core with the shadow set's reset values, since the request carries its
own copy of the set.

The layout is a new run of release 1.4's flow at release 1.4's frozen
outline. Sign-off's frozen item compares the ports, pins, pin order and
outline with release 1.4's and finds no change, so the SoC keeps the block's
floorplan, pin assignment, power connection and SDC, and takes every view
inside the outline anew (doc/integration.rst, Release 1.5). The change was
first made as a functional ECO on release 1.4's routed database. Its route
never ended clean, so the ECO's stages (`flow/eco_patch.tcl`, `flow/eco_common.tcl`,
`flow/eco_route.tcl`, `scripts/eco_patch.py`, `scripts/eco_picture.*`,
`scripts/frozen_exceptions`) are no longer part of the build or CI. They stay
in the tree and run with the Makefile of commit 399b816
(`make eco-patch eco-route`), and runs/release-1.5.rst keeps their record.

Release 1.4 (runs/release-1.4.rst, commit e29195f) was signed off before it,
with setup at +17.1 ps, hold at +10.8 ps and 38.2 mW. `make base` rebuilds
it from that commit in a build folder of its own. Release 1.3
(runs/release-1.3.rst, commit 59a86b3) was the first release that signed
off, and releases 1.0 to 1.2 were closing runs that did not.

The RTL was frozen at commit b51254b and changed since at 7a5abca (R3-1 and
R3-2), d87a75c (R3-3), 572665e (release 1.5's negative detail gain) and
fde6090 (R5-1 and R5-2). The outline is frozen at a die of 259.2 x 162.0 um
and a core of 254.88 x 157.68 um.

## Targets and results

Every figure below is from run release-1.5 pass 1 (runs/release-1.5.rst),
with the RTL, constraints and flow of commit e49e3a2 and sign-off at commit
191b9b2, unless its row names another run. Release 1.4's figure is given
where release 1.5 changed it.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup met, +17.3 ps worst, func at SS (sign-off, extracted; release 1.4: +17.1 ps) | release-1.5 pass 1, 191b9b2 |
| hold at every corner | met | hold and removal met, +6.3 ps worst, func at FF (release 1.4: +10.8 ps) | release-1.5 pass 1, 191b9b2 |
| stall paths by endpoint class | setup met at SS | clock-gate enables +285.8 ps, SRAM enables +312.8 ps, pipeline registers +391.9 ps, skid entries +204.1 ps (flow/timing.tcl, extracted) | release-1.5 pass 1, 191b9b2 |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.5 pass 1, 191b9b2 (bench) |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.5 pass 1, 191b9b2 (bench) |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | release-1.5 pass 1, 191b9b2 (bench) |
| bit-exact with random backpressure and starvation | required | all 16 bench runs on the RTL, 24 of 24 gate-level runs on the synthesized and final netlists | release-1.5 pass 1, 191b9b2 |
| crossings under late arrival | R5-2 | the crossing bench (`make crossing-test`) passes 125 of 125 trials, two sets at 21 race timings, three forced hold trials and 80 port hold trials, and fails 17 of them on the RTL before fde6090 (bench of 7069a28), and its reference strips equal the model | crossing bench at 5e76846, in the rebuild's `make signoff` |
| size | about 50,000 cells, ceiling 100,000 | 51,704 logic cells, 54,506 in the synthesized netlist with buffers and ties, 58,246 placed | release-1.5 pass 1, 191b9b2 |
| SLVT share | at most 35% of cells | 6.9% (release 1.4: 5.0%) | release-1.5 pass 1, 191b9b2 (check_slvt) |
| outline | frozen at RTL freeze | die 259.2 x 162.0 um (41,990.4 um2), core 254.88 x 157.68 um; ports, pins, pin order and outline equal release 1.4's (sign-off frozen item) | release-1.5 pass 1, 191b9b2 |
| keep-out | centred at 60% and 45% of the outline, 12% by 15% of it | x 139.968 to 171.072 um, y 60.750 to 85.050 um, contained by the placement blockage and the routing blockages on M1 to M7 | release-1.5 pass 1, 191b9b2 (check_floorplan) |
| utilisation | 53% at freeze | 55.3% at the end | release-1.5 pass 1, 191b9b2 (sign-off) |
| routing overflow | none | 0 at global route | release-1.5 pass 1, e49e3a2 |
| power at SS, workload | release 1.5: at most 39.3 mW | 38.7 mW (release 1.4: 38.2 mW) | release-1.5 pass 1, 191b9b2 |
| hold buffers | release 1.4: at most half of release 1.3's 7,540 | 2,928 (release 1.4: 2,449) | release-1.5 pass 1, 191b9b2 (make census) |
| cell area less macros | release 1.4: at least 4% below release 1.3's 9,169 um2 | 8,812 um2, 3.9% below (release 1.4: 8,684 um2) | release-1.5 pass 1, 191b9b2 |
| static IR drop per rail at SS | 2.5% | 2.02% on VDD, 1.96% on VSS | release-1.5 pass 1, 191b9b2 |
| clock slew at TT | at most 60 ps | 57.8 ps (release 1.4: 51.1 ps) | release-1.5 pass 1, 191b9b2 |
| port skew of clk | at most 44.45 ps | 27.2 ps, worst corner (release 1.4: 22.0 ps) | release-1.5 pass 1, 191b9b2 |
| DRC, LVS, antennas | clean | router 0 violations, sign-off DRC and LVS PASS, antenna N/A (no rules in the kit) | release-1.5 pass 1, 191b9b2 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make handoff` and read back in both modes at SS, TT and FF, every setup and hold figure within 0.01 ps of sign-off's and no register or endpoint untimed that the final database times; `make handoff-bad` rejected its four bad view sets; `make handoff-lef` not run (the base's LEF was not built) | release-1.5 pass 1, 191b9b2 |

## Closed and open

Closed:

- The full-size RTL (19 modules, LANES = 2) and its bench. The bench,
  coverage and mutation checks pass (29 of 30 mutants caught, 20 of 20 in
  control logic, release-1.5 pass 1, and the same in CI at e4123b2), and CI
  runs them.
- The same bench at LANES = 1 (`make one-lane-test`), built on a copy of the
  top whose LANES defaults to 1, since the sign-off bench may not override a
  parameter. It passed 12 of 12 runs at e4123b2, with rows of 1,024 cycles
  against the one-lane budget of 1,040. CI runs it.
- Every row of a strip that runs alone, flush rows included, meets the row
  budget: the row_budget test of the last_strip run measured 512 cycles in
  both workload strips at e4123b2. The resets run asserts `rst_n` in a
  running strip at each cycle of a whole row step and then runs an exact
  strip. `make bench-faults` builds two one-line faults and sees each fail a
  run at e4123b2. With `take_pre` of dbe_ctrl raised by any valid slot, the
  decompose strip alone takes 1,024 cycles a flush row. With the one-lane
  token register of dbe_boost left out of the core reset, output 0 sends a
  beat of the ended strip after a core reset at LANES = 1. The runs at
  3e8f08f repeat these figures (runs/bench-faults.rst).
- The review cases of doc/design_review.rst, each fixed in the RTL and covered
  by a bench run, the short fabric reset (R3-1, R3-2) among them: a done or
  acknowledge in flight from before a fabric reset changes no register.
- Synthesis that keeps every register under its RTL name
  (runs/synthesis-3.rst) and removes the 139 registers that nothing reads, so
  that the rtl item pairs every register of the final netlist.
- Floorplan, scan, clock tree, routing, ECO and GDS of run release-1.5 pass 1
  at the frozen outline, signed off with every item passing, the frozen item
  among them (runs/release-1.5.rst), and run release-1.4 before it
  (runs/release-1.4.rst).
- Release 1.5's change: the specification, interface, model and cases, the
  bench with the new register map, the RTL, and the review rows E-1 to E-9 of
  doc/design_review.rst.
- The two crossing faults R5-1 and R5-2, each mended in the RTL and covered by
  a test that failed before the mend: the resets run of the bench, which stops
  `clk` high and low during a strip and asserts `rst_n`, and the crossing
  bench, which delays the request toggle and the fabric reset into the core
  by one `clk` period each. Every output beat of a crossing trial must equal
  the reference strip of the whole set that is due, with two sets that differ
  in every field, and the core's four-cycle hold of its fabric reset copy is
  tested at its bound and one cycle either side, and with `hresetn` from
  its port at five `clk` phases, two reset lengths and partial periods of
  lateness.
- Two formal proofs on the RTL (`make formal`, runs/release-1.5.rst, Checks
  after sign-off). The strip-end bits of the output entries may take any
  value in reset without a change at the unit's ports, so mutant 6 cannot be
  found by any test. The core reset and its fabric copy assert with `rst_n`
  and hold through the 33rd `clk` edge after it rises, so the release flop's
  clear ends while its D is 0, which is the reason that signoff/dbe.toml
  gives for the `rst_n` crossing into it. Each proof fails on its bad copy.
- Synthesis repeats byte for byte (`make synth-repeat`, two more runs at
  24b5e4f's RTL and settings).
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
  check-stitch on the stitched database. `make signoff` runs every own
  check and every bad input even when one fails, and the crossing bench.

Open:

- The functional ECO of release 1.5 on release 1.4's routed database did not
  route clean in four attempts (runs/release-1.5.rst, Functional ECO). The
  incremental route stopped on pin access at the base register
  `u_bd_odd.write_data_q[63]` (DRT-1231), and release 1.4's ECO route of
  every signal net ended with 621 and 668 markers, most of them over the
  patch's cells. The cause was not found. Release 1.5 was laid out anew
  instead, and the ECO's scripts run only at commit 399b816.
- The crossing of `rst_n` into the core reset's release flop
  `u_reset_sync.release_q`, which `rst_n` now clears at once (R5-1), is
  listed in signoff/dbe.toml with scheme other, so sign-off takes it on its
  reason and prints it as not verified. Its reset scheme takes any flop that
  `rst_n` clears as a synchronizer's first stage. The reason is proved by
  `make formal` on the RTL, not on the netlist, and is outside sign-off.
- The base (release 1.4 rebuilt by `make base`) reached only its global
  route beside pass 1 and again beside its rebuild, so its final netlist
  and DEF were not compared with runs/release-1.4/digests.sha256. runs/release-1.4/outline.def,
  the start of the frozen item, was cut from the base's global-route
  database. Pass 1's own outline is the same from its global route to its
  final DEF, and equals that file byte for byte. `make handoff-lef`, which
  needs the base's LEF, did not run.
- The crossing bench takes its expected outputs from the RTL in eleven quiet
  reference strips, which scripts/crossing_reference compares with the model
  on each run, so the trials rest on the model only through those strips.
  The bench's input shows no one-step change of GAIN (640 and 641 give equal
  outputs), though larger GAIN changes and one-step changes of the other
  fields are seen. A reconstruct strip does not use EPS,
  GAIN, CORING, NEG_GAIN or SPLIT, so a capture that mixes those fields is
  seen only in the decompose trials. Every hold trial delays the cleared
  request toggle by forcing the input of its synchronizer, since the toggle
  has no port, and the three forced hold trials also force `hresetn` inside
  the block and read internal signals of `u_cdc`. The port hold trials drive
  `hresetn` 5 ps after its `hclk` edge and use set A only. Past the bound
  of two `clk` periods they print their outcome without checking it. The
  three-edge reset trials delay the toggle's change past the rise of
  `hresetn`, which the bound, counted from `hresetn`, allows. Verilator
  resolves near-coincident edges the same way each time, so no trial models
  metastability. The resets run asserts `rst_n` at one delay after `clk`
  stops high and one after it stops low, and first reads STATUS 10 or 16
  `hclk` cycles later.
- The bench changed at e4123b2 (the row_budget test, the resets run's
  core resets at each cycle of a row step, `+lanes`). Release 1.5's sign-off
  ran the bench before it, and no full sign-off has run the new bench since:
  this machine holds no final database, and the flow takes about four hours.
  Sign-off's gatesim item ran the 12 runs on the netlist synthesized from
  the same RTL, where each passed from three random starts and from all
  ones, and ended in error for want of the final netlist.
- The row_budget test measures the workload case alone (W = 1,024), so a
  narrow strip's padded row step is not held to its own bound when it runs
  alone. The resets run's sweep of core resets covers one row step of the
  16-pixel strip of dec_small. LANES = 1 is checked by the RTL bench only,
  with no synthesis since trial synthesis, no gate-level run and no layout.
  `make bench-faults` builds each fault at one lane count only (the
  `take_pre` fault at 2, the token fault at 1) and is not part of CI.
- Mutant 6 (a strip-end bit of output 0's first skid entry not cleared by a
  core reset, survivor 7 in pass 1's draw) survives every bench run, and
  sign-off lists it as a survivor. `make formal` proves it unobservable at
  the ports of `dbe_stream_out`, so it stays a survivor by proof, not for
  want of a test.
- Cell area less macros is 8,812 um2, 3.9% below release 1.3's, where release
  1.4 reached 5.3%. The clock slew at TT is 57.8 ps against its limit of 60 ps.
- The synthesis of the release-1.5 RTL was not byte-repeatable before
  fde6090, where two runs wrote two `assign` statements in swapped order.
  `make synth-repeat` found no difference at 24b5e4f, which shows the
  difference is not seen now, not that it cannot return.
- Output port budgets count from the reference register's late clock arrival
  for setup and its early arrival for hold, as the constraints and sign-off
  read them. Counted from the other side of that register's window, output
  setup at SS would have been about 54 ps smaller on final-3's database
  (+18.7 ps against +72.2 ps), still met; this was read back for final-3 only.
- CI's time varies, and often exceeds its 20-minute aim. It took 13 min
  14 s at 3e8f08f, 14 min 8 s at c56b1a5 and 23 min 8 s at a7795d4, each on
  an otherwise idle machine, 13 min 14 s at e4123b2, and
  20 to 30 minutes beside flow or sign-off runs (Commands). Which of its
  parallel jobs sets the time, and why the times differ, was not measured.
- The SRAM views are the kit's typical-only timing under a 10% derate, and the
  GDS holds the eight SRAMs as empty cells, since the kit ships no SRAM
  layout (doc/integration.rst).
- R4-4 stays open. The worst setup path of pass 1 still starts at an
  `odd_bank_q` select copy on a control-gate branch, from
  `u_box_coef.odd_bank_q[0]` to `u_box_coef.column_sum_q[39]` at +17.3 ps.
  The branches are balanced by their mean, and the ECO round's setup repair
  to 20 ps is still what closes these paths.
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
- route_block and the lock-and-legalize loop of flow/eco_route.tcl are
  variants of flow/eco.tcl's. Both ECO flows are left as they were.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module per file (top `dbe`) |
| `sim/` | behavioural models of the three SRAM macros for simulation, and of the clock-gate cell for the benches that the project builds itself |
| `tb/` | the self-checking top-level testbench, and the crossing bench that delays nets inside the block |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `formal/` | SymbiYosys jobs and their harnesses, which prove properties of RTL units (`make formal`) |
| `flow/` | ORFS settings, the project's synthesis script and its own Tcl stages from floorplan to GDS and the hand-off views |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, SLVT share, routes and guides, hand-off read-back, the crossing bench's reference strips against the model), the census of hold buffers, power and clock arrival, the macro power view generator, the pin table writer and the runner of a bench build over the runs of design.json |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, and OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`) with its
ASAP7 platform, Yosys, Verilator, Icarus Verilog and KLayout. SymbiYosys with
Yices 2 and Yosys's ABC runs the formal proofs. Python 3 with NumPy runs the
reference model.

## Commands

| command | what it does |
| --- | --- |
| `.ci/run` | the test command of continuous integration (`make ci`) |
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants), the crossing bench, the one-lane bench and the formal proofs beside the flow through placement, then placed timing, early sign-off and the floorplan checks side by side |
| `make place timing check` | synthesis, floorplan, scan, grid and placement, with placed timing and the floorplan check |
| `make final` | the full flow on to clock tree, routing, ECO and the final database, GDS, netlist, SPEF and layout picture |
| `make base` | rebuilds release 1.4 from commit e29195f at 8 threads in build/release-1.4 and compares its final netlist and DEF with runs/release-1.4/digests.sha256; `make base-bad` must see the comparison fail on a cell moved by one site |
| `make outline-def` | after `make base`, cuts runs/release-1.4/outline.def, the start of sign-off's frozen item, from the base's final DEF |
| `make signoff` | the full flow, then `signoff run signoff/dbe.toml` and the project's own checks on the final database, each also on a bad input, the crossing bench, the one-lane bench with its two faults, and the formal proofs; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make crossing-test` | the crossing bench tb/dbe_crossing_tb.sv in Verilator, which delays the request toggle and the fabric reset into the core by one `clk` period (R5-2) and places the cleared toggle at the core's hold bound, then compares its reference strips with the model and fails a dump with one output word changed |
| `make one-lane-test` | the bench tb/dbe_tb.sv on a copy of the top with LANES = 1, every run of design.json with `+lanes=1`, in build/one_lane |
| `make bench-faults` | two copies of the RTL with a one-line fault each, `take_pre` of dbe_ctrl raised by any valid slot and the one-lane token register of dbe_boost without its reset, each of which must fail a bench run |
| `make formal` | the SymbiYosys proofs of formal/ on the RTL in build/formal, each with a bad copy that must fail |
| `make synth-repeat` | synthesis twice more in flow variants of their own, each netlist compared byte for byte with the build's |
| `make handoff-lef` | compares the hand-off LEF with the one that release 1.4's own flow writes from the base |
| `make handoff` | the integration views in build/handoff/ from the final database, read back in OpenROAD and OpenSTA in both modes at SS, TT and FF, compared with sign-off's report of the same database and with the registers and endpoints that the final database times |
| `make check-stitch` | compares the placed databases before and after scan stitching pin by pin; `make check-stitch-bad` must see it fail on a moved D input |
| `make handoff-bad` | the read-back on a missing model, truncated parasitics, a faster clock and the shift constraints as release 1.3 wrote them, each of which it must reject for its own reason |
| `make check-routes` | the route check on the final database; `make check-routes-bad`, part of `make signoff`, must see it fail on a net whose wires were destroyed |
| `make census` | hold buffers by path class, power by cell group and clock arrival by branch, from the final database and sign-off's results |
| `make views` | the SRAM Liberty copies without internal and leakage power, for power and IR |
| `python3 model/make_cases.py` | writes `tests/cases/` |
| `python3 model/dbe_model.py --selftest` | checks the model's widths and the round trip |

`.ci/run` (`make ci`) passed from a clean clone with an empty build folder
and an empty HOME in 13 min 14 s at 3e8f08f and in 14 min 8 s at c56b1a5,
each on an otherwise idle machine,
in 13 min 14 s at e4123b2, beside `make bench-faults` at 2 threads and a
sign-off gatesim run at 8, and in 30 min 1 s at 5e76846, beside the ECO stage's detailed
route at 8 threads, and in 24 min 24 s at 7956ef8, beside the flow's
synthesis and floorplan. It passed in 20 min 28 s at bee1851, beside a
sign-off run at 8 threads, and in 21 min 32 s at e49e3a2, beside the ECO
stage of release-1.5 pass 1. On an otherwise idle machine it passed in 23 min
8 s at a7795d4. Those five runs all exceed the 20 minutes that CI aims at.
Before that
it passed in 13 min 6 s at 41abecc and in 9 min 55 s to 15 min 2 s at earlier
commits. What makes the times differ this much was not measured.
`make signoff` from an empty build folder takes 95 to 125 minutes at 8 threads
on an otherwise idle machine (124 minutes to the end of the own checks for
release-1.4 pass 1). Release-1.5 pass 1 took 3 h 21 min to the final database
and 46 minutes for sign-off and the own checks, with the base's rebuild, CI
and bench runs beside it, and its rebuild 3 h 51 min and 65 minutes, with
CI twice and the base's flow to its global route beside it. `build/` holds
every result and may be a link to a cache folder.
