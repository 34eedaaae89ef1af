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

The picture shows the final database of run release-1.1 without its supply
mesh: the pixel stack pair in the north-west, the coefficient stack pair in the
south-east, the band-delay and reduced-row macros along the north edge, the
monitor keep-out (dark red) off centre, and the signal wiring over the logic.

## Release 1.1 and sign-off

**The block is not signed off.** Run release-1.1 pass 2 ended `SIGNOFF FAIL dbe (not signed off): 26 passed; failed: clocks; open: rtl`.

Release 1.1 is the design at the commit that adds runs/release-1.1.rst,
built by run release-1.1 (pass 2 of that record). `make signoff THREADS=8
SIGNOFF_FLAGS=--record` ran in one piece from a clean checkout of commit
3aacef7 with an empty build folder: the whole flow, the whole of `signoff run
signoff/dbe.toml` and the project's own checks. Setup +6.4 ps, hold +12.3 ps, IR drop 2.31%, power 42.1 mW at SS. clocks failed on port skew by 0.36 ps (44.8 ps against 44.45 ps) at `u_out.g_output[0].end_transfer_q`, an effect of the skid branch move.

The one item not passed is rtl, the register-by-register comparison of the
final netlist with the RTL. It passes on every database of the run before
scan stitching and reports one register, `u_resample.token_q[0]`, on every
database from stitching on, although stitching changes no connection but the
SI pins that sign-off holds out and the scan port buffers. It stays in
signoff/pending as a `tool:` row, and `make check-stitch`, which shows that
stitching moved no other pin, stands in for it (runs/release-1.1.rst).

The RTL was frozen at commit b51254b and changed once since, at 7a5abca, for
the failing short-fabric-reset case (doc/design_review.rst, R3-1 and R3-2).
The outline is frozen at a die of 259.2 x 162.0 um and a core of
254.88 x 157.68 um.

## Targets and results

Every figure below is from run release-1.1 (runs/release-1.1.rst), pass 2,
with the RTL of commit 7a5abca and the flow of commit 3aacef7. Later commits
changed no flow, RTL or constraint file, and added check-stitch and the
records.

The full table of release 1.0 is in runs/release-1.0.rst. Release 1.1 pass 2: setup +6.4 ps, hold +12.3 ps, IR 2.31%, power 42.1 mW, clock slew 41.9 ps, 51,954 logic cells, utilisation 56.6%, rows 512 cycles.

## Closed and open

Closed:

- The full-size RTL (19 modules, LANES = 2) and its bench. The bench,
  coverage and mutation checks pass (29 of 30 mutants caught, 20 of 20 in
  control logic), and CI runs them.
- The review cases of doc/design_review.rst, each fixed in the RTL and covered
  by a bench run, the short fabric reset (R3-1, R3-2) among them: a done or
  acknowledge in flight from before a fabric reset changes no register.
- Synthesis that keeps every register under its RTL name
  (runs/synthesis-3.rst). The rtl item went from 75 registers reported in
  release 1.0 to none on the synthesized netlist.
- Floorplan, scan, clock tree, routing, ECO and GDS of run release-1.1, with
  every timing, layout, power and IR item of sign-off passing at the frozen
  outline.
- The output skid registers hang two clock tree levels higher, so the ready
  inputs are no longer the block's worst paths (runs/release-1.1.rst).
- The project's own checks on the final database (floorplan and scan targets,
  SLVT share, scan shift through all eight chains, four-state reset, stall
  paths by endpoint class), each seen to fail on its bad input, and
  check-stitch on the stitched database.

Open:

- rtl, as above: a `tool:` row in signoff/pending with check-stitch standing
  in.
- clocks: port skew 0.36 ps over its limit at one output register after the skid branch move (release-1.1 pass 2).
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
  views). The hand-off views were not rebuilt from release-1.1.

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

`.ci/run` (`make ci`) took 9 min 28 s from a clean clone with an empty
build folder and an empty HOME at commit 643ccf4 on the 15-core machine,
against the 20 minutes that CI aims at. `make signoff` from an empty build folder takes
about 95 minutes at 8 threads. `build/` holds every result and may be a link
to a cache folder.
