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

The picture shows the final database of run release-1.0 without its supply
mesh: the pixel stack pair in the north-west, the coefficient stack pair in the
south-east, the band-delay and reduced-row macros along the north edge, the
monitor keep-out (dark red) off centre, and the signal wiring over the logic.

## Release 1.0 and sign-off

**The block is not signed off.** Release 1.0 is the design at the commit
that adds runs/release-1.0.rst, built by run release-1.0. `make signoff
THREADS=8` ran in one piece from a clean checkout of commit 1810706 with an
empty build folder: the whole flow, the whole of `signoff run
signoff/dbe.toml` and the project's own checks. Sign-off ended `SIGNOFF OPEN
dbe (not signed off): 27 passed; open: rtl`. Timing in both modes at every
corner, slew, clock slew, DRC, LVS, equivalence, gate-level simulation,
crossings, power, static IR drop and the locked goals pass, and so do the own
checks. Each own check fails on its bad input, four_state's since commit
8d1764c. The one open item is rtl, the register-by-register comparison of the
final netlist with the RTL, listed with its figure and cause in
signoff/pending. A plain `signoff run` on the same database then passed
record against runs/signoff.csv (`SIGNOFF OPEN dbe: 28 passed; open: rtl`),
and `signoff run signoff/dbe.toml --release` ended `SIGNOFF FAIL dbe (not
signed off): 28 passed; failed: rtl`, since the release bars fail an open
item.

The RTL was frozen at commit b51254b and changed once since, at 7a5abca, for
the failing short-fabric-reset case (doc/design_review.rst, R3-1 and R3-2).
The outline is frozen at a die of 259.2 x 162.0 um and a core of
254.88 x 157.68 um.

## Targets and results

Every figure below is from run release-1.0 (runs/release-1.0.rst), with the
RTL of commit 7a5abca and the flow of commit 1810706, as each row names. Later
commits changed the flow only in how two stages print their reports, and the
own checks only in four_state's bad input.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup met by 10.6 ps, worst mode and corner (sign-off, extracted) | release-1.0, 1810706 |
| hold at every corner | met | met by 10.5 ps, worst mode and corner (sign-off, extracted) | release-1.0, 1810706 |
| stall paths by endpoint class | setup met at SS | clock-gate enables +396.0 ps, SRAM enables +390.9 ps, pipeline registers +480.7 ps, skid entries +197.3 ps (flow/timing.tcl, extracted) | release-1.0, 1810706 |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.0 (bench), 1810706 |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.0 (bench), 1810706 |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | release-1.0 (bench), 1810706 |
| bit-exact with random backpressure and starvation | required | 12 of 12 bench runs on the RTL, 24 of 24 gate-level runs on the synthesized and final netlists | release-1.0, 1810706 |
| size | about 50,000 cells, ceiling 100,000 | 50,650 logic cells, 53,419 with buffers | release-1.0, 1810706 |
| SLVT share | at most 35% of cells | 9.3% | release-1.0 (check_slvt), 1810706 |
| outline | frozen at RTL freeze | die 259.2 x 162.0 um (41,990.4 um2), core 254.88 x 157.68 um | release-1.0, 1810706 |
| starting utilisation | 53% at freeze | 52.3% with the synthesis of this run | release-1.0 (check_floorplan), 1810706 |
| routing overflow | none | 0 at global route | release-1.0, 1810706 |
| power at SS, workload | reported | 41.7 mW | release-1.0, 1810706 |
| static IR drop per rail at SS | 2.5% | 2.24% on VDD, 2.22% on VSS | release-1.0, 1810706 |
| clock slew at TT | at most 60 ps | 48.3 ps on the worst of 9,257 clock pins | release-1.0, 1810706 |
| DRC, LVS, antennas | clean | router 0 violations, sign-off DRC and LVS PASS, antenna N/A (no rules in the kit) | release-1.0, 1810706 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make handoff` and read back in OpenROAD and OpenSTA, slack equal to sign-off's within 0.01 ps | release-1.0, 1810706 |

## Closed and open

Closed:

- The full-size RTL (19 modules, LANES = 2) and its bench. The bench,
  coverage and mutation checks pass (29 of 30 mutants caught, 20 of 20 in
  control logic), and CI runs them.
- The review cases of doc/design_review.rst, each fixed in the RTL and covered
  by a bench run, the short fabric reset (R3-1, R3-2) among them: a done or
  acknowledge in flight from before a fabric reset changes no register.
- Floorplan, scan, clock tree, routing, ECO and GDS of run release-1.0, with
  every timing, layout, power and IR item of sign-off passing at the frozen
  outline.
- The project's own checks on the final database (floorplan and scan targets,
  SLVT share, scan shift through all eight chains, four-state reset, stall
  paths by endpoint class), each seen to fail on its bad input.
- The hand-off views of `make handoff` (GDS, abstract LEF, Liberty at SS, TT
  and FF, netlists, SPEF, standalone SDC per mode) and doc/integration.rst.

Open:

- rtl: 75 of 9,515 registers' next states differ from the RTL, and 9 RTL and
  83 netlist registers have no partner (release-1.0). The flattened synthesis
  of runs/synthesis-2.rst cut the differences from 564, but registers that the
  bit-level optimisation slices out of multi-bit registers lose their names,
  and the registers they feed are reported. gatesim and equiv pass. This is
  the one open sign-off item.
- The block's worst setup path, +10.6 ps, runs from `m0_axis_tready` into
  output 0's skid entries; every path elsewhere has +28.4 ps or more. Moving
  the output skid registers two tree levels earlier is estimated to gain about
  22 ps there and was not taken into this release (runs/release-1.0.rst).
- Mutant 6 (a strip-end bit of output 0's first skid entry not cleared by a
  core reset) survives every bench run, the new case of a core reset while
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
- In release-1.0's one-piece run from a clean checkout (pass 3), the
  own checks' four_state bad input still passed, as that commit's script
  missed the flattened netlist's reset mux. The fix (8d1764c) changed no flow
  file, and the same checkout then rejected every bad input
  (runs/release-1.0.rst).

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
| `make handoff-bad` | the read-back on a missing model, truncated parasitics and a faster clock, each of which it must reject |
| `make views` | the SRAM Liberty copies without internal and leakage power, for power and IR |
| `python3 model/make_cases.py` | writes `tests/cases/` |
| `python3 model/dbe_model.py --selftest` | checks the model's widths and the round trip |

`.ci/run` (`make ci`) took 9 min 28 s from a clean clone with an empty
build folder and an empty HOME at commit 643ccf4 on the 15-core machine,
against the 20 minutes that CI aims at. `make signoff` from an empty build folder takes
about 95 minutes at 8 threads. `build/` holds every result and may be a link
to a cache folder.
