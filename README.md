# Handsaw-DBE

Handsaw-DBE is a Laplacian-pyramid detail boost engine for the still-capture
path of a phone camera ISP. The block `dbe` works memory to memory on vertical
luma strips up to 1,024 pixels wide. A decompose pass splits one pyramid level
into an edge-aware base and detail with a self-guided filter, cores and gains
the detail and writes the band and the next level. A reconstruct pass
upsamples the coarser result and adds the band, which returns the input
exactly at unity gain. The block runs two pixels a cycle on AXI4-Stream ports
at 1.125 GHz, takes its parameters over AHB-Lite, and is implemented flat on
ASAP7 with 51,144 logic cells (release 1.3) and eight single-port SRAMs.

![Layout of dbe](runs/layout.png)

The picture shows the final database of run release-1.3, pass 2: the pixel
stack pair in the north-west, the coefficient stack pair in the south-east,
the band-delay and reduced-row macros along the north edge, the monitor
keep-out (dark red) off centre, and the signal wiring over the logic.

## Release 1.3 and sign-off

**The block is signed off.** Run release-1.3 pass 2 (runs/release-1.3.rst),
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout of
commit 59a86b3 in the project's usual place with an empty build folder, ended
`SIGNOFF PASS dbe: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and the project's own checks passed on its final
database, each bad input rejected. signoff/pending is empty.

Release 1.3 answers the two slack misses of release 1.2. The clock tree stage
removes the chains of rebuffer cells that setup repair strings (ca0b36e), the
ECO round repairs setup to 20 ps before its hold buffers and new route, and the
removal delay of `rst_n` sits in buffers beside the reset synchronizer rather
than in the middle of its 140 um wire (ad76d6f). Pass 1 at 0407c0b met setup
(+21.0 ps) and removal, but left the 17 nets of the shift-mode repair
unrouted, so routing, lvs and parasitics failed. The shift-mode repair now
routes its changes globally (59a86b3).

On the same database, after runs/signoff.csv was renewed (c1f9bb1), the plain
run `signoff run signoff/dbe.toml` and the release run with `--release` both
ended `SIGNOFF PASS dbe: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, with the record item passing. `make handoff` built the
integration views from that database and read them back with the sign-off
slack, and `make handoff-bad` rejected each bad view set. This is release 1.3,
the first that signs off. Releases 1.0 to 1.2 were closing runs that did not
(runs/release-1.0.rst to runs/release-1.2.rst).

The RTL was frozen at commit b51254b and changed twice since, at 7a5abca for
the failing short-fabric-reset case (R3-1 and R3-2) and at d87a75c for the
active mode's reset (R3-3). The outline is frozen at a die of 259.2 x 162.0 um
and a core of 254.88 x 157.68 um.

## Targets and results

Every figure below is from run release-1.3 pass 2 (runs/release-1.3.rst),
with the RTL of commit d87a75c and the flow of commit 59a86b3, unless its row
names another run. Later commits changed only the records.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup met, +17.5 ps worst, func at SS (sign-off, extracted) | release-1.3 pass 2, 59a86b3 |
| hold at every corner | met | hold and removal met, +5.3 ps worst, shift at FF | release-1.3 pass 2, 59a86b3 |
| stall paths by endpoint class | setup met at SS | clock-gate enables +337.8 ps, SRAM enables +326.2 ps, pipeline registers +439.7 ps, skid entries +148.3 ps (flow/timing.tcl, extracted) | release-1.3 pass 2, 59a86b3 |
| decompose row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.3 pass 2, 59a86b3 (bench) |
| reconstruct row, 1,024 pixels | at most 528 cycles | 512 cycles | release-1.3 pass 2, 59a86b3 (bench) |
| decompose strip overhead | stated in doc/spec.rst | 3,117 cycles | release-1.3 pass 2, 59a86b3 (bench) |
| bit-exact with random backpressure and starvation | required | all bench runs on the RTL, 24 of 24 gate-level runs on the synthesized and final netlists | release-1.3 pass 2, 59a86b3 |
| size | about 50,000 cells, ceiling 100,000 | 51,144 logic cells, 53,879 in the synthesized netlist with buffers and ties | release-1.3 pass 2, 59a86b3 |
| SLVT share | at most 35% of cells | 4.6% | release-1.3 pass 2, 59a86b3 (check_slvt) |
| outline | frozen at RTL freeze | die 259.2 x 162.0 um (41,990.4 um2), core 254.88 x 157.68 um | release-1.3 pass 2, 59a86b3 |
| starting utilisation | 53% at freeze | 52.6% with the synthesis of this run, 56.2% at the end | release-1.3 pass 2, 59a86b3 (check_floorplan, sign-off) |
| routing overflow | none | 0 at global route | release-1.3 pass 2, 59a86b3 |
| power at SS, workload | reported | 41.4 mW | release-1.3 pass 2, 59a86b3 |
| static IR drop per rail at SS | 2.5% | 2.16% on VDD, 2.18% on VSS | release-1.3 pass 2, 59a86b3 |
| clock slew at TT | at most 60 ps | 37.3 ps | release-1.3 pass 2, 59a86b3 |
| port skew of clk | at most 44.45 ps | 27.9 ps, worst corner | release-1.3 pass 2, 59a86b3 |
| DRC, LVS, antennas | clean | router 0 violations, sign-off DRC and LVS PASS, antenna N/A (no rules in the kit) | release-1.3 pass 2, 59a86b3 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make handoff` and read back in OpenROAD and OpenSTA, setup +17.48 ps at SS and hold +5.30 ps at FF, equal to sign-off's; `make handoff-bad` rejected its three bad views | release-1.3 pass 2, 59a86b3 |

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
- Floorplan, scan, clock tree, routing, ECO and GDS of run release-1.3 at the
  frozen outline, signed off with every item passing.
- The output skid registers hang up to two clock tree levels higher, as far
  as the port skew limit allows, so the ready inputs are no longer the block's
  worst paths (runs/release-1.1.rst, runs/release-1.2.rst).
- The project's own checks on the final database (floorplan and scan targets,
  SLVT share, scan shift through all eight chains, four-state reset, stall
  paths by endpoint class), each seen to fail on its bad input, and
  check-stitch on the stitched database. `make signoff` now runs every own
  check and every bad input even when one fails.

Open:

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
- No flow stage counts unrouted signal nets before sign-off. Pass 1's 17 open
  nets were found only by sign-off's routing, lvs and parasitics items and by
  the hand-off read-back.
- The worst setup paths of the block start at the `odd_bank_q` select copies
  of `u_box_pixel` and `u_box_coef` on the control-gate branches. The worst,
  from `u_box_pixel.odd_bank_q[0]` to `total_5[11]` at +17.5 ps, launches 410
  ps after the clock edge and captures at 322 ps (early arrival), so it loses
  67 ps to skew after pessimism removal. The ECO round's threshold swaps close
  these paths, and no step of the flow moves those leaves earlier.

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

`.ci/run` (`make ci`) passed in 12 min 53 s from a clean clone with an empty
build folder and an empty HOME at commit 59a86b3 on the 15-core machine, beside
the clock tree and routing stages of release-1.3 pass 2 at 8 threads, and in
15 min 2 s at ee203e3 with the machine otherwise idle, against the 20 minutes
that CI aims at (8 min 59 s at ed3ebda). What makes the times differ this much
was not measured.
`make signoff` from an empty build folder takes 95 to 120 minutes at 8 threads
(119 minutes to the verdict for release-1.3 pass 2, with CI and the hand-off
views beside it). `build/` holds every result and may be a link
to a cache folder.
