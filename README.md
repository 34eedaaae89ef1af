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

The picture shows the final database of run final-1: the pixel stack pair in the north-west, the coefficient stack pair in
the south-east, the band-delay and reduced-row macros along the north edge, and
the monitor keep-out (red) off center. Dark blue marks flops, light blue logic.

## Targets and results

**The design is not signed off.** Run final-1 wrote the final database and
GDS from route-1's routed database (its ECO round did not converge and was
stopped), and a full `signoff run` was started on it. When this was committed
that run ended SIGNOFF FAIL with 20 checks passed (drc and lvs among them) and
gatesim, rtl, structure, electrical, slack (removal in shift mode), clocks (8
clock pins over the slew limit), power, ir and record failed, each now a row
in signoff/pending.
Run route-2 rebuilt the design from a clean checkout through detailed routing
with no violations, then failed on a naming fault of the clock tree stage,
since fixed. Every figure below names its run, whose record is in `runs/`, and
comes from the RTL of commit b51254b (the bench, coverage and mutant figures
from commit 8112891, which adds only bench cases).

The RTL is frozen at commit b51254b, with the outline of run place-3: a die of
259.2 x 162.0 um and a core of 254.88 x 157.68 um (40,189 um2). Later RTL
changes need a reason from a report, a review or a failing test.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup met by 19.1 ps placed, 19.4 ps after the clock tree, 3.2 ps at global route, 40.8 ps on the final database (extracted); sign-off setup and hold items pass in both modes | place-3, route-1, final-1 |
| hold at FF | met | +7.4 ps after the clock tree, +7.2 ps at global route; after detailed route -6.4 ps on one endpoint with estimated parasitics (route-1), +0.4 ps on extracted parasitics with the constraints read after them (route-1), -5.7 ps on extracted parasitics (route-2) | route-1, route-2 |
| stall endpoints (clock-gate enables, SRAM `ce_in`, register enables) | setup met at SS | worst +101.1 ps placed, +40.2 ps on the final database (flow/timing.tcl, PASS) | place-3, final-1 |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | bench workload |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | bench workload |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | bench workload |
| bit-exact with random backpressure and starvation | required | 12 of 12 bench runs pass | sign-off bench |
| size | about 50,000 cells | 53,153 logic cells, 56,861 with buffers, at LANES = 2 | trial-synthesis |
| SLVT share | at most 35% of cells | 17.9% | final-1 (check_slvt) |
| starting utilisation | 53% | 53.0% | place-2 |
| outline | 1.6 : 1 | die 259.2 x 162.0 um, core 254.88 x 157.68 um | place-2 |
| routing overflow | none | 0 at global route | route-1 |
| static IR drop per rail | 2.5% | not measured, the workload stops on the final netlist | final-1 |
| DRC, LVS, antennas | clean | router 0 violations; sign-off LVS PASS, antenna N/A (no rules in the kit), sign-off DRC PASS | route-1, final-1 |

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
  violations (run route-1, and again from a clean checkout in run route-2).
- The project's own checks on the placed database: floorplan and scan targets,
  SLVT share, scan shift through all eight chains, and the four-state reset
  simulation. Each was seen to fail on a bad input.

Open:

- The full `signoff run` of final-1 ended SIGNOFF FAIL, and its failed
  checks are open rows in signoff/pending. The workload bench checks scan_out = 0,
  which the final netlist's chains break, so power and IR have no figures.
- The floorplan check's scan chain trace fails on the final database, while
  the scan shift simulation passes (runs/final-1.rst). `make checks-bad` was
  not run on the final database.
- The ECO round of flow/eco.tcl on route-1 did not converge: 300 spacing
  markers on M1 and M2 stood for over 60 router iterations, at the new hold
  buffers after legal placement (runs/route-1.rst). Its placement of new
  cells must change before it can close hold with margin.
- Route-2 from a clean checkout reached a clean detailed route but failed on
  two clock net names in the SPEF (runs/route-2.rst). The fix (a450bd6) has
  not yet been run through routing, so `make signoff` from a clean checkout
  has not yet reached GDS.
- The macro power views of DR-10 (each SRAM at the specification's figure
  alone) are built by `make views` and named in signoff/dbe.toml, but no power
  or IR run has read them yet.
- The power feed points in signoff/dbe.toml are stated for this outline only.
- The locked limits give a planned size of 100,000 cells, twice the
  specification's estimate of about 50,000. The limit is kept as locked and
  listed in signoff/pending.
- CI took 39 minutes in a clean clone, over its 20-minute aim. It now runs the
  sources' sign-off checks beside the flow through placement, which has not
  been timed yet.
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
| `make signoff` | everything, then `signoff run signoff/dbe.toml` and the project's own checks on the final database, each also on a bad input |
| `make views` | the SRAM Liberty copies without internal and leakage power, for power and IR |
| `python3 model/make_cases.py` | writes `tests/cases/` |
| `python3 model/dbe_model.py --selftest` | checks the model's widths and the round trip |

`build/` holds every result and may be a link to a cache folder.
