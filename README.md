# Handsaw-DBE

Handsaw-DBE is a Laplacian-pyramid detail boost engine for the still-capture
path of a phone camera ISP. The block `dbe` works memory to memory on vertical
luma strips up to 1,024 pixels wide. A decompose pass splits one pyramid level
into an edge-aware base and detail with a self-guided filter, cores and gains
the detail and writes the band and the next level. A reconstruct pass
upsamples the coarser result and adds the band, which returns the input
exactly at unity gain. The block runs two pixels a cycle on AXI4-Stream ports
at 1.125 GHz, takes its parameters over AHB-Lite, and is implemented flat on
ASAP7 with about 53,000 logic cells and eight single-port SRAMs.

![Layout of dbe](runs/layout.png)

The picture shows the final database of run final-3 without its supply mesh:
the pixel stack pair in the north-west, the coefficient stack pair in the
south-east, the band-delay and reduced-row macros along the north edge, the
monitor keep-out (dark red) off centre, and the signal wiring over the logic.

## Targets and results

**The design is not signed off.** Run final-3 took the design from the power
grid through placement, clock tree, routing, ECO, final database and GDS, and
`make signoff` ran the whole of `signoff run signoff/dbe.toml` and the
project's own checks on it. It ended SIGNOFF OPEN with 26 checks passed and
one open, rtl, the register-by-name comparison of the netlist with the RTL,
listed in signoff/pending. Timing in both modes at every corner, slew, clock
slew, DRC, LVS, equivalence, gate-level simulation, power, static IR drop and
the own checks pass. Every figure below names its run, whose record is in
`runs/`, and comes from the RTL of commit b51254b with the flow of the commit
that adds runs/final-3.rst (final-3), or with that of commit d95dc97 (final-2).

The RTL is frozen at commit b51254b, with the outline of run place-3: a die of
259.2 x 162.0 um and a core of 254.88 x 157.68 um (40,189 um2). Later RTL
changes need a reason from a report, a review or a failing test.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup met by 16.2 ps in both modes (sign-off, extracted) | final-3 |
| hold at every corner | met | met by 8.8 ps (sign-off, extracted), removal in shift mode included | final-3 |
| stall endpoints (clock-gate enables, SRAM `ce_in`, register enables) | setup met at SS | worst +16.2 ps (flow/timing.tcl, extracted) | final-3 |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | final-3 (bench) |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | final-3 (bench) |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | final-3 (bench) |
| bit-exact with random backpressure and starvation | required | 12 of 12 bench runs pass on the RTL, 24 of 24 gate-level runs on the synthesized and final netlists | final-3 |
| size | about 50,000 cells | 53,153 logic cells, 57,188 with buffers, at LANES = 2 | trial-synthesis, final-3 |
| SLVT share | at most 35% of cells | 17.7% | final-3 (check_slvt) |
| starting utilisation | 53% | 53.1% | final-3 (check_floorplan) |
| outline | 1.6 : 1 | die 259.2 x 162.0 um, core 254.88 x 157.68 um | place-2 |
| routing overflow | none | 0 at global route | final-3 |
| power at TT, workload | reported | 42.3 mW | final-3 |
| static IR drop per rail at SS | 2.5% | 2.32% on VDD, 2.25% on VSS | final-3 |
| clock slew at TT | at most 60 ps | met on all 9,424 clock pins | final-3 |
| DRC, LVS, antennas | clean | router 0 violations, sign-off DRC and LVS PASS, antenna N/A (no rules in the kit) | final-3 |

## Closed and open

Closed:

- The full-size RTL (19 modules, LANES = 2) and its bench. The bench, coverage
  and mutation checks pass (29 of 30 mutants caught), and CI runs them.
- The four cases of the second plan review (doc/design_review.rst, R2-1 to
  R2-4), each fixed in the RTL and covered by the `swap` and `resets` runs.
- Floorplan, scan, clock tree, routing, ECO and GDS of run final-3, with every
  layout, timing, power and IR item of sign-off passing.
- The project's own checks on the final database (floorplan and scan targets,
  SLVT share, scan shift through all eight chains, four-state reset, stall
  endpoints), each seen to fail on its bad input in `make signoff`.

Open:

- The rtl check reports 564 registers and 4 outputs as different from the RTL.
  The registers that synthesis renames (the flops of unpacked arrays and those
  at module ports) find no partner in it, and the registers that they feed are
  then compared against unpaired states (runs/final-2.rst). gatesim and equiv
  pass. This is the one open sign-off item.
- Static IR drop passes with 0.18 points to spare on VDD.
- Mutant 6 (a strip-end bit of output 0's first skid entry not cleared by a
  core reset) survives every bench run. Reasoning in runs/final-2.rst finds it
  unobservable at the ports, which is not proved.
- `make signoff` has not yet been run in one piece from a clean checkout.
  final-2 and final-3 ran their stages through the Makefile from an empty or
  partly filled build folder, and final-3 started from final-2's synthesis,
  floorplan and scan swap, whose inputs it did not change.
- The locked limits give a planned size of 100,000 cells, twice the
  specification's estimate of about 50,000. The limit is kept as locked and
  listed in signoff/pending.
- After a fabric reset shorter than about five hclk cycles, a late fabric-side
  acknowledge can clear SWAP_PENDING of a new commit (doc/interface.rst). It
  is documented, not fixed in the RTL.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module per file (top `dbe`) |
| `sim/` | behavioural models of the three SRAM macros for simulation |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages from floorplan to GDS |
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, SLVT share) and the macro power view generator |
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
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants) beside the flow through placement, early sign-off on the placed database and the floorplan check |
| `make place timing check` | synthesis, floorplan, scan, grid and placement, with placed timing and the floorplan check |
| `make final` | the flow on to clock tree, routing, ECO and the final database, GDS, netlist and SPEF |
| `make signoff` | everything, then `signoff run signoff/dbe.toml` and the project's own checks on the final database, each also on a bad input; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | the SRAM Liberty copies without internal and leakage power, for power and IR |
| `python3 model/make_cases.py` | writes `tests/cases/` |
| `python3 model/dbe_model.py --selftest` | checks the model's widths and the round trip |

`build/` holds every result and may be a link to a cache folder.
