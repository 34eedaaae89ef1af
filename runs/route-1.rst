Route 1: first clock tree and routing
====================================

The placed database of place-3 (RTL b51254b) went through the project's clock
tree and routing stages at 8 threads. The clock tree stage ran with the
revision of flow/cts.tcl that stood at the time (since reworked), and global
and detailed routing with flow/route.tcl as committed with this record.

Clock tree
----------

The SRAM clock pins were taken off the tree before it was built and hung on
the register tree afterwards, each at the level of its pin registers' tree
that gave the better hold at its pins. Late arrivals at SS of the 9,310 clk
registers spread from 400.7 to 474.8 ps (mean 440.5 ps). Hold repair inserted
4,444 buffers, most of them on the SRAM inputs, which need about 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS (SS)
     - hold WNS (FF)
     - design area less SRAMs
   * - tree, before repair
     - -0.7 ps
     - -64.8 ps
     -
   * - tree and repair
     - +19.4 ps
     - +7.4 ps
     - 9,178 um2
   * - global route, before repair
     - +9.8 ps
     - -6.1 ps
     -
   * - global route and repair
     - +3.2 ps
     - +7.2 ps
     - 9,234 um2

Global route left no overflow (signals on M2 to M7, clock on M4 to M7, a
capacity adjustment of 0.25).

Detailed route
--------------

The first iteration of the detailed router ended with 14,035 violations
(``[INFO DRT-0199] Number of violations = 14035``), nearly all on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0    684      0     91      0     32
   Metal Spacing       41    374      0    660      0     51
   Recheck             17   3292      0   1896      0    336
   Short                0   1519     46    246      4     55
   eolKeepOut           0   3954      0    373      0    147

The violations fell to 1,353, 733, 5 and 0 in the next four iterations, and
detailed routing ended clean after 61 minutes at 8 threads (peak 24 GB), with
329 mm of wire and 579,123 vias. The antenna check found no violations (the
kit's LEF states no antenna rules). M2 carried most of the early violations,
from the pin access of the dense logic under a global route that let M2 fill
as far as the upper layers; a larger M2 adjustment in the global route would
shorten the router's first iterations.

After detailed routing the stage reported setup +47.4 ps at SS and one hold
endpoint at -6.4 ps at FF, with the constraints read before the parasitics.

ECO rounds
----------

The first ECO round stopped in its detailed route on a pin without access
points (``[ERROR DRT-1231] Pin u_box_coef/height_plus_1_q\[9\]$_DFF_P_/SE does
not have access point``). flow/eco.tcl (commit c324a23) then read the
constraints after the routing stage's SPEF and rerouted such a net instead of
stopping. On the extracted parasitics the routed database read setup +40.8 ps
at SS and hold +0.4 ps. With a hold margin of 5 ps the repair inserted 34 hold
buffers on 39 endpoints and 74 nets were routed again.

That round did not converge. The router's first full iteration left 668
violations, and from the fourth on it stood at 300 for more than 60
iterations (``[INFO DRT-0199]   Number of violations = 300.``), all spacing on
M1 and M2::

   Viol/Layer          M1     M2
   Metal Spacing      165    133
   Short                0      2

M1 carries no signal routing here, so the 165 M1 markers lie between cell
shapes, at the new hold buffers and their padded neighbours after legal
placement, where the router cannot mend them. The round was stopped after
about 90 minutes. The fix that follows is in the ECO's placement, not in the
router: the new cells must be legalised with the neighbours' pin access and
M1 spacing kept, and the round must be judged by its first iteration.

The final stage then ran on the routed database without the ECO
(FINAL_SOURCE = 5_2_route.odb), whose extracted timing met setup and hold in
the flow's reading.
