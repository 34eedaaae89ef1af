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

The picture shows the block after clock tree synthesis and global routing (run
route-1): the pixel stack pair in the north-west, the coefficient stack pair in
the south-east, the band-delay and reduced-row macros along the north edge, and
the monitor keep-out (red) off center. Dark blue marks flops, light blue logic.

## Targets and results

**The design is not signed off.** No full `signoff run` has been made yet.
The first full pass (run route-1) has been routed with no violations, but its
final database, GDS and sign-off run were not reached in this session. Every figure below names
its run, whose record is in `runs/`, and comes from the RTL of commit b51254b
(the bench, coverage and mutant figures from commit 8112891, which adds only
bench cases). RTL freeze is not declared yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup met by 19.1 ps placed, 19.4 ps after the clock tree, 3.2 ps at global route, 47.4 ps after detailed route (estimated parasitics) | place-3, route-1 |
| hold at FF | met | +7.4 ps after the clock tree, +7.2 ps at global route, -6.4 ps on one endpoint after detailed route, before the ECO | route-1 |
| stall endpoints (clock-gate enables, SRAM `ce_in`, register enables) | setup met at SS | worst +101.1 ps placed | place-3 |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | bench workload |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | bench workload |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | bench workload |
| bit-exact with random backpressure and starvation | required | 12 of 12 bench runs pass | sign-off bench |
| size | about 50,000 cells | 53,153 logic cells, 56,861 with buffers, at LANES = 2 | trial-synthesis |
| SLVT share | at most 35% of cells | 18.8% | place-2 (check_slvt) |
| starting utilisation | 53% | 53.0% | place-2 |
| outline | 1.6 : 1 | die 259.2 x 162.0 um, core 254.88 x 157.68 um | place-2 |
| routing overflow | none | 0 at global route | route-1 |
| static IR drop per rail | 2.5% | not run yet | |
| DRC, LVS, antennas | clean | router: 0 violations, 0 antenna violations; sign-off decks not run yet | route-1 |

## Closed and open

Closed:

- The full-size RTL (19 modules, LANES = 2) and its bench. `signoff run
  signoff/dbe.toml --only lock,design,bench,coverage,mutants` passes: all twelve
  bench runs bit-exact against the model, coverage, and mutants (27 of 30 caught
  over all modules, 20 of 20 in control logic).
- The four cases of the second plan review (doc/design_review.rst, R2-1 to
  R2-4), each fixed in the RTL and covered by the `swap` and `resets` runs.
- Placement on the designed floorplan with setup met at SS, the clock tree and
  global route with setup and hold met, and a detailed route with no
  violations (run route-1).
- The project's own checks on the placed database: floorplan and scan targets,
  SLVT share, scan shift through all eight chains, and the four-state reset
  simulation. Each was seen to fail on a bad input.

Open:

- The final database and GDS of route-1, the extraction-based timing and the
  full `signoff run` with every miss listed, and the RTL freeze that follows.
- The macro power view of DR-10 (each SRAM at the specification's figure
  alone) is not built, so the power and IR runs would count the Liberty's
  placeholder clock energy as well.
- The power feed points in signoff/dbe.toml are stated for this outline only.
- The locked limits give a planned size of 100,000 cells, twice the
  specification's estimate of about 50,000. The limit is kept as locked and
  listed in signoff/pending.
- CI takes about 36 minutes, over its 20-minute aim, mostly in timing-driven
  global placement.
- flow/eco.tcl reads the final stage's SPEF, which does not exist yet when the
  Makefile runs it straight after routing, so that first ECO round repairs on
  estimated parasitics. It should extract its own first.
- The clock tree script (flow/cts.tcl) is being reworked to balance the
  clock-gate branches, and route-1's tree came from an earlier revision of it.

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
| `scripts/` | the project's own checks (floorplan, scan shift, four-state reset, SLVT share) |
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
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants), the flow through placement, early sign-off on the placed database and the floorplan check |
| `make place timing check` | synthesis, floorplan, scan, grid and placement, with placed timing and the floorplan check |
| `make final` | the flow on to clock tree, routing, ECO and the final database, GDS, netlist and SPEF |
| `make signoff` | everything, then `signoff run signoff/dbe.toml` and the project's own checks |
| `python3 model/make_cases.py` | writes `tests/cases/` |
| `python3 model/dbe_model.py --selftest` | checks the model's widths and the round trip |

`build/` holds every result and may be a link to a cache folder.
