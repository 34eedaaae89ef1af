# Handsaw-DBE

Handsaw-DBE is a Laplacian-pyramid detail boost engine for the still-capture
path of a phone camera ISP. The block `dbe` works memory to memory on vertical
luma strips up to 1,024 pixels wide. A decompose pass splits one pyramid level
into an edge-aware base and detail with a self-guided filter, cores and gains
the detail and writes the band and the next level. A reconstruct pass
upsamples the coarser result and adds the band, which returns the input
exactly at unity gain. The block runs two pixels a cycle on AXI4-Stream ports
at 1.125 GHz, takes its parameters over AHB-Lite, and is implemented flat on
ASAP7 with about 50,650 logic cells and eight single-port SRAMs.

![Layout of dbe](runs/layout.png)

The picture shows the final database of run release-1.2, pass 2: the pixel stack pair in the north-west, the coefficient stack pair in the
south-east, the band-delay and reduced-row macros along the north edge, the
monitor keep-out (dark red) off centre, and the signal wiring over the logic.

## Release 1.2 and sign-off

**The block is not signed off.** Run release-1.2 (runs/release-1.2.rst) is the
closing run after synthesis stopped keeping registers that nothing reads.

Pass 1, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout
of commit 610ed71 with an empty build folder, ended `SIGNOFF FAIL dbe (not
signed off): 26 passed; failed: structure, clocks`. The rtl item passed, with
every register of the final netlist paired, so the `tool:` row of release 1.1
is gone. structure listed 14 input data bits that the beat format ignores,
clocks failed on port skew at SS (input registers 51.4 ps after the mean
against 44.45 ps), and the own check four_state found both outputs' valid
unknown after reset. Commit d87a75c answers the three: the bits are listed
under `[[allow]]`, late port-register leaves get a trunk buffer copy of their
own, and the active mode resets to decompose (doc/design_review.rst, R3-3).

Pass 2 of d87a75c stopped at global route with GRT-0228 inside the
incremental router, and then in the ECO stage, where 61 hold buffers found no
legal site. Commits 87dd4d5 and b685218 answer the two, and pass 2 went on
from each stopped stage in the same build folder. It ended `SIGNOFF FAIL dbe
(not signed off): 27 passed; failed: slack`. rtl, structure and clocks passed
(port skew 27.9 ps), and the own checks all passed, each bad input rejected.
Setup misses by 10.7 ps at SS on four endpoints in `u_box_pixel`, and the
removal check of `rst_n` into the reset synchronizer misses by 6.0 ps at FF in
shift mode. Both are in signoff/pending with their causes as far as known.
The plain run against the renewed runs/signoff.csv, the `--release` run and
the hand-off views were not made.

The RTL was frozen at commit b51254b and changed twice since, at 7a5abca for
the failing short-fabric-reset case (R3-1 and R3-2) and at d87a75c for the
active mode's reset (R3-3). The outline is frozen at a die of 259.2 x 162.0 um
and a core of 254.88 x 157.68 um.

## Targets and results

Every figure below is from run release-1.2 pass 2 (runs/release-1.2.rst),
with the RTL of commit d87a75c and the flow of commit b685218, unless its row
names another run. Later commits changed the records, and d1d56eb tidied the clock tree
stage's port-register step, which printed the same moves and slacks on this run's placement.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup missed by 10.7 ps on 4 endpoints, func at SS (sign-off, extracted), not met | release-1.2 pass 2, b685218 |
| hold at every corner | met | hold met, removal of `rst_n` in shift mode at FF missed by 6.0 ps, not met | release-1.2 pass 2, b685218 |
| stall paths by endpoint class | setup met at SS | clock-gate enables +338.1 ps, SRAM enables +345.5 ps, pipeline registers +465.2 ps, skid entries +151.3 ps (flow/timing.tcl, extracted) | release-1.2 pass 2, b685218 |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.2 pass 2, b685218 (bench) |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.2 pass 2, b685218 (bench) |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | release-1.2 pass 2, b685218 (bench) |
| bit-exact with random backpressure and starvation | required | all bench runs on the RTL, 24 of 24 gate-level runs on the synthesized and final netlists | release-1.2 pass 2, b685218 |
| size | about 50,000 cells, ceiling 100,000 | 51,144 logic cells, 53,879 in the synthesized netlist with buffers and ties | release-1.2 pass 2, b685218 |
| SLVT share | at most 35% of cells | 4.5% | release-1.2 pass 2, b685218 (check_slvt) |
| outline | frozen at RTL freeze | die 259.2 x 162.0 um (41,990.4 um2), core 254.88 x 157.68 um | release-1.2 pass 2, b685218 |
| starting utilisation | 53% at freeze | 52.6% with the synthesis of this run | release-1.2 pass 2, b685218 (check_floorplan) |
| routing overflow | none | 0 at global route | release-1.2 pass 2, b685218 |
| power at SS, workload | reported | 41.4 mW | release-1.2 pass 2, b685218 |
| static IR drop per rail at SS | 2.5% | 2.16% on VDD, 2.18% on VSS | release-1.2 pass 2, b685218 |
| clock slew at TT | at most 60 ps | 36.4 ps | release-1.2 pass 2, b685218 |
| port skew of clk | at most 44.45 ps | 27.9 ps, worst corner | release-1.2 pass 2, b685218 |
| DRC, LVS, antennas | clean | router 0 violations, sign-off DRC and LVS PASS, antenna N/A (no rules in the kit) | release-1.2 pass 2, b685218 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | not rebuilt from this run; release-1.0's views read back within 0.01 ps | release-1.0, 1810706 |

## Closed and open

Closed:

- The full-size RTL (19 modules, LANES = 2) and its bench. The bench,
  coverage and mutation checks pass (29 of 30 mutants caught, 20 of 20 in
  control logic), and CI runs them.
- The review cases of doc/design_review.rst, each fixed in the RTL and covered
  by a bench run, the short fabric reset (R3-1, R3-2) among them: a done or
  acknowledge in flight from before a fabric reset changes no register.
- Synthesis that keeps every register under its RTL name
  (runs/synthesis-3.rst) and removes the 139 registers that nothing reads.
  The rtl item went from 75 registers reported in release 1.0 to one in
  release 1.1 and to none on the final netlist of release-1.2 pass 1.
- Floorplan, scan, clock tree, routing, ECO and GDS of run release-1.2 at the
  frozen outline, with every item of sign-off but slack passing, rtl,
  structure and clocks among them.
- The output skid registers hang up to two clock tree levels higher, as far
  as the port skew limit allows (one level in release-1.2), so the ready
  inputs are no longer the block's worst paths (runs/release-1.1.rst,
  runs/release-1.2.rst).
- The project's own checks on the final database (floorplan and scan targets,
  SLVT share, scan shift through all eight chains, four-state reset, stall
  paths by endpoint class), each seen to fail on its bad input, and
  check-stitch on the stitched database.

Open:

- slack, in signoff/pending: setup -10.7 ps at SS on four `u_box_pixel`
  endpoints, whose start drives a chain of rebuffer cells, and removal -6.0
  ps of `rst_n` into the reset synchronizer at FF in shift mode (release-1.2
  pass 2).
- Pass 2 resumed from its stopped stages in the same build folder, so no
  single `make signoff` from an empty folder has run at b685218.
- The `--release` run and the hand-off views of release 1.1 and 1.2 were not
  made.
- `make signoff` runs the own checks as one make target, so a failing check
  stops the ones after it (pass 1 of release-1.2 stopped at four_state).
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
- doc/integration.rst still gives the figures of release 1.0 (pins, clock
  insertion, port windows, power, scan chains and the read-back of the
  views). The hand-off views were not rebuilt since.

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
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, SLVT share, hand-off read-back), the macro power view generator and the pin table writer |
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
| `make final` | the flow on to clock tree, routing, ECO and the final database, GDS, netlist and SPEF |
| `make signoff` | everything, then `signoff run signoff/dbe.toml` and the project's own checks on the final database, each also on a bad input; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make handoff` | the integration views in build/handoff/ from the final database, read back in OpenROAD and OpenSTA and compared with runs/signoff.csv |
| `make check-stitch` | compares the placed databases before and after scan stitching pin by pin; `make check-stitch-bad` must see it fail on a moved D input |
| `make handoff-bad` | the read-back on a missing model, truncated parasitics and a faster clock, each of which it must reject |
| `make views` | the SRAM Liberty copies without internal and leakage power, for power and IR |
| `python3 model/make_cases.py` | writes `tests/cases/` |
| `python3 model/dbe_model.py --selftest` | checks the model's widths and the round trip |

`.ci/run` (`make ci`) took 8 min 59 s from a clean clone with an empty
build folder and an empty HOME at commit ed3ebda on the 15-core machine, beside
the ECO stage of release-1.2 pass 2 at 8 threads, against the 20 minutes that CI aims at. `make signoff` from an empty build folder takes
about 95 minutes at 8 threads (95 min 23 s for release-1.1 pass 2). `build/` holds every result and may be a link
to a cache folder.
