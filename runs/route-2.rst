Route 2: the whole flow from a clean checkout
=============================================

``make signoff THREADS=4`` ran in a fresh clone of commit c324a23 with an empty
home folder, from synthesis on, to show that the committed files rebuild the
design. The RTL is that of b51254b.

Result
------

Synthesis, floorplan, scan, grid and placement repeated place-3. The clock
tree stage gave setup +19.1 ps at SS and hold +7.4 ps at FF, global route
+9.4 ps and +7.0 ps with no overflow, and detailed routing ended with no
violations (14,117 after the first iteration, then 1,329, 614, 6, 4, 4, 1,
1, 1 and 0) after about 57 minutes at 8 threads, with a peak of 24 GB. On the
extracted parasitics the routed block read setup +37.6 ps at SS, and hold
-3.5 ps at SS and -5.7 ps at FF, before any ECO.

The stage then failed on the parasitics reader's warnings, which the Makefile
treats as errors::

   [WARNING STA-1650] .../5_2_route.spef line 1733128, net
   u_rd_1/u_capture_gate/u_rd_1/u_capture_gate/clock_delay_03265 not found.

Two delay buffers that flow/cts.tcl inserted to balance clock-gate branches
had names with the hierarchy in them, and the SPEF gave the hierarchy twice,
so the reader missed those two clock nets. Make then deleted the routed
database of the failed stage. Commit a450bd6 gives these buffers top-level
names.

A second clean run from the clock tree on, at a450bd6, repeated the clock tree
figures exactly. It was stopped in global routing, since it shared the
machine's memory with the ECO round of route-1 and could not reach sign-off in
this session.
