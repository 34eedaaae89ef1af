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
endpoint at -6.4 ps at FF, both with the router's estimated parasitics. The
ECO stage (flow/eco.tcl) then repaired timing and routed 554 changed nets
again.

Not reached in this session: the final database and GDS of this run, and the
full sign-off run with extracted parasitics.
