Final 1: final database, GDS and the first full sign-off run
============================================================

flow/final.tcl (commit abac514) ran on route-1's routed database without the
ECO round (FINAL_SOURCE = 5_2_route.odb): fillers of every flavour, the final
database, DEF, netlist, GDS, picture and SPEF. With the constraints read
after the extracted parasitics the stage reported setup +40.8 ps and hold
+1.3 ps at SS, setup +212.1 ps and hold +0.4 ps at FF, no negative slack, and
22,513 um2 of design area.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (scripts/check_slvt)
     - PASS, 11,090 of 62,047 standard cells, 17.9%
   * - four-state reset (scripts/four_state)
     - PASS, 11 control outputs known through 1,000 idle core cycles
   * - scan shift (scripts/scan_shift)
     - PASS, 8 chains, 9,401 flops
   * - stall endpoints at SS (flow/timing.tcl, extracted)
     - PASS, worst setup slack +40.2 ps
   * - floorplan check (scripts/check_floorplan.tcl)
     - FAIL, 11 failures, all in its scan chain trace
   * - bad inputs (make checks-bad)
     - not run on this database, since make stopped at the floorplan check

On the final database the floorplan check's chain trace reports 8,664 scan
flops on no chain and no chain ending at its scan_out, while the scan shift
simulation of the same database shifts a pattern through all eight chains.
The trace follows only BUF and INV cells between flops, and the cause on the
routed netlist has not been diagnosed. Its utilisation figure read 53.1%.

Sign-off run
------------

``signoff run signoff/dbe.toml -j 8`` was started on this database and GDS.
It ended ``SIGNOFF FAIL dbe (not signed off): 20 passed; failed: gatesim,
rtl, structure, power, ir, slack, clocks, electrical, record; not applicable:
frozen, antenna, rebuilt, levels, faults``. Besides the checks below, drc,
routing, macros, mutants and goals passed; gatesim failed on the same
scan_out assertion as the workload, rtl found 4 outputs and 564 registers
that differ from the RTL (equiv passes), and record failed unread. The
pending rows were added after the run, so it reads FAIL, not OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, crossings, equiv, parasitics, corners, placement, lvs, bench, grid, coverage, constrained, exceptions, sdc
     - PASS
   * - structure
     - FAIL, 9 constant outputs (hrdata bits) and 17 unread inputs not listed under [[allow]]
   * - electrical
     - FAIL, 11 pins over 0.32 ns slew at SS, worst 0.345 ns
   * - slack
     - FAIL, removal in shift mode from rst_n to the reset synchronizer, -78.5 ps at SS
   * - clocks
     - FAIL, 8 of 9,424 clock pins over 60 ps slew at TT, worst 89.6 ps
   * - power, ir
     - ERROR, the workload bench stops at reset on the final netlist: ``BENCH FAIL: scan_out is ff, not 0``
   * - antenna, frozen, rebuilt
     - N/A

Each failure stands as a row in signoff/pending. The setup and hold items of
the slack check passed in both modes at every corner.
