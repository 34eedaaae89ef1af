Final 3: a denser supply mesh and leaf buffers moved to their registers
=======================================================================

final-2 left two layout items open, static IR drop (4.03% on VDD and 3.88% on
VSS against 2.5%) and clock slew at TT (3 pins at 65.2 ps against 60 ps). This
run changes the grid and the clock tree stage for them and takes the back end
from the grid on, with final-2's synthesis, floorplan and scan swap unchanged
and the RTL of b51254b. It ran at 8 threads in a second checkout beside
final-2.

Changes
-------

The M8 and M9 mesh straps went from 1.6 um every 21.6 um to 2.0 um, the kit's
largest width, every 10.8 um (flow/pdn.tcl). The feed points in
signoff/dbe.toml follow the straps: both ends of every M9 strap, 23 for VDD and
24 for VSS at each edge, and doc/spec.rst now states that rule.

The clock tree stage moves a leaf buffer to the middle of its registers when
the registers lie within 80 um of one another and the buffer stands 40 um or
more from their middle (flow/cts.tcl). It moved 7 leaf buffers, among them
the one that final-2's clock slew miss hung on (78.2 um), and split the same
leaf net as in final-2.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - clock tree
     - +19.1
     - +7.4
     - 4,290 hold buffers
   * - hold in shift mode
     - -
     - +19.7
     - 277 hold buffers
   * - global route
     - +7.9
     - +10.0
     - no overflow, 522 hold buffers
   * - detailed route, extracted
     - +41.1
     - -4.0
     - 0 violations after 7 passes
   * - ECO round, extracted
     - +15.3
     - +8.8
     - 452 hold buffers, whole block routed again, 0 violations after 5 passes
   * - final database
     - +15.7
     - +8.8
     - 22,541 um2 with macros

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the whole of
``signoff run signoff/dbe.toml`` and the project's own checks on the final
database, with the pending list of final-2 less its ir and clocks rows. It
ended ``SIGNOFF OPEN dbe (not signed off): 26 passed; open: rtl``. The second
checkout lay outside the project's usual place, so the lock check had no lock
folder to compare and read N/A there, and it passes in the project's own
checkout with these files. Record wrote 16 figures to runs/signoff.csv. The
tool's verdict lines are in runs/final-3/signoff-summary.txt, copied from its
log.

.. list-table::
   :header-rows: 1

   * - figure
     - final-2
     - final-3
     - limit
   * - setup slack, worst mode and corner
     - +7.2 ps
     - +16.2 ps
     - 0
   * - hold slack, worst mode and corner
     - +8.1 ps
     - +8.8 ps
     - 0
   * - static IR drop, VDD
     - 4.03%
     - 2.32%
     - 2.5%
   * - static IR drop, VSS
     - 3.88%
     - 2.25%
     - 2.5%
   * - clock pins over 60 ps at TT
     - 3
     - 0
     - 0
   * - power, workload at TT
     - 42.3 mW
     - 42.3 mW
     - -

Every other check passed as in final-2, drc and lvs included. The rtl check
stays open with the same 564 registers and 4 outputs, for the cause given in
runs/final-2.rst.

The own checks of ``make checks checks-bad check-bad`` all passed on the final
database, and each failed on its bad input: floorplan and scan targets (12,501
checks, utilisation 53.1%), SLVT share 17.7% (11,091 of 62,626 cells), the
four-state reset, scan shift through all eight chains (9,401 flops) and the
stall endpoints at +16.2 ps.

The IR margin is small, 0.18 points on VDD, and the drop is still highest in
the middle of the block. The mesh now covers 37% of M8 and M9, and a later
change to the grid or to the feed points should be judged by an IR run.
