Integration notes
=================

The detail boost engine is delivered as the hard block ``dbe``, a flat ASAP7 layout with its
eight SRAM macros inside, for the still-capture path of the ISP. Its two AXI4-Stream inputs and
two outputs run on the core clock ``clk`` at 889 ps, and its AHB-Lite slave and done interrupt on
the fabric clock ``hclk`` at 4 ns. The ports, registers and stream protocol are specified in
doc/interface.rst, and the arithmetic, floorplan and clocking in doc/spec.rst. These notes give
what the SoC needs to place, connect, supply, clock and test the block.

Every figure below names the run that made it. The present figures come from run release-1.5
pass 1 (runs/release-1.5.rst), a new run of the flow at release 1.4's frozen outline. Its
sign-off, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 191b9b2, ended ``SIGNOFF PASS
dbe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, and the project's own
checks on the final database passed, so the block is signed off. Its slack in each mode and corner
is given with the hand-off read-back (see Hand-off views). Release 1.5 keeps the ports, pins,
outline, power grid and macro places of release 1.4 (see Release 1.5).

Outline and orientation
-----------------------

The block is a rectangle of 259.2 by 162.0 um (41,990.4 um²) with its origin at the lower-left
corner. The core, which holds the rows, cells and macros, is inset 2.16 um on every side, from
(2.16, 2.16) to (257.04, 159.84) um. The outline was fixed at RTL freeze.

Data flows from west to east. The stream inputs enter on the west edge and the stream outputs
leave on the east edge, both on M4. The AHB-Lite slave, the interrupt, the clocks, the resets and
the test ports are on the south edge on M5. The north edge has no pin. The coordinates in these
notes are those of the block at R0. The block may be mirrored or turned by 180 degrees to suit
the SoC floorplan, which moves the edges and every coordinate with it. It must not be rotated by
90 degrees, because each routing layer of the kit has one preferred direction, and the block's M4
pins and supply straps would then run across it.

Every signal pin is centred on a routing track of its layer counted from the block's origin, at
y = 0.012 + 0.048 n um on M4 and x = 0.012 + 0.048 n um on M5. At R0, an origin on a multiple of
0.048 um in x and y puts the pins on the SoC's tracks, if the SoC uses the kit's track offsets.

The SRAM macros lie along the north and south edges of the core. Their places matter to the
SoC's power and thermal maps, and to the merge of the SRAM layouts (see Hand-off views).

The netlist is synthesized flat, so an instance name carries the RTL hierarchy with '.' as the
separator inside one name (an escaped identifier in Verilog), and these notes use that form.

.. list-table:: SRAM macros (release-1.5 pass 1, the places of release 1.4)
   :header-rows: 1
   :widths: 18 22 12 24 24

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_ps_even.u_macro``
     - ``fakeram7_256x256``
     - MY
     - (2.160, 75.840)
     - (35.410, 159.840)
   * - ``u_ps_odd.u_macro``
     - ``fakeram7_256x256``
     - R0
     - (49.410, 75.840)
     - (82.660, 159.840)
   * - ``u_bd_even.u_macro``
     - ``fakeram_256x64``
     - MY
     - (139.968, 117.840)
     - (156.688, 159.840)
   * - ``u_bd_odd.u_macro``
     - ``fakeram_256x64``
     - R0
     - (166.688, 117.840)
     - (183.408, 159.840)
   * - ``u_rd_0.u_macro``
     - ``fakeram7_256x32``
     - MY
     - (183.408, 117.840)
     - (191.768, 159.840)
   * - ``u_rd_1.u_macro``
     - ``fakeram7_256x32``
     - R0
     - (201.768, 117.840)
     - (210.128, 159.840)
   * - ``u_ab_even.u_macro``
     - ``fakeram7_256x256``
     - MY
     - (176.540, 2.160)
     - (209.790, 86.160)
   * - ``u_ab_odd.u_macro``
     - ``fakeram7_256x256``
     - R0
     - (223.790, 2.160)
     - (257.040, 86.160)

Pins
----

Each bus lies in bit order along its edge. The block was timed with every input driven by the
equivalent of a ``BUFx2_ASAP7_75t_L`` and every output driving 3 fF. These values are the
integration assumption, and the SoC's real drivers and loads must be checked against them.

The tables below hold the pins of the release-1.4 pass 1 database, which release-1.5 pass 1 keeps
unchanged (sign-off's frozen item). The south-edge pins are spread
up to the keep-out's west edge, which moved east when the keep-out was derived from the outline,
so several of them lie 0.048 to 0.192 um further east than in release 1.3. The west, east and
supply pins are where they were. The command below, run from the repository's root, writes the
tables again from a final database::

   openroad -no_init -no_splash -exit -threads 2 \
     -db build/flow/results/asap7/dbe/base/6_final.odb scripts/pin_table.tcl

.. pin tables begin, written by scripts/pin_table.tcl

The tables in this part are written by scripts/pin_table.tcl from the final database, and are
not edited by hand. Coordinates are in um from the lower-left corner of the outline at R0, and
a position is the centre of a pin along its edge. Every signal pin is a rectangle 0.024 um
along the edge and 0.084 um deep, touching the outline.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 8 6 14 26 5 5 36

   * - Edge
     - Layer
     - Interface
     - Port
     - Dir
     - Pins
     - Position (um)
   * - west
     - M4
     - stream input 0
     - ``s0_axis_tdata[31:0]``
     - in
     - 32
     - y 4.620 (bit 31) to 34.668 (bit 0)
   * - west
     - M4
     - stream input 0
     - ``s0_axis_tvalid``
     - in
     - 1
     - y 35.628
   * - west
     - M4
     - stream input 0
     - ``s0_axis_tready``
     - out
     - 1
     - y 36.588
   * - west
     - M4
     - stream input 0
     - ``s0_axis_tlast``
     - in
     - 1
     - y 37.548
   * - west
     - M4
     - stream input 0
     - ``s0_axis_tuser``
     - in
     - 1
     - y 38.508
   * - west
     - M4
     - stream input 1
     - ``s1_axis_tdata[31:0]``
     - in
     - 32
     - y 39.468 (bit 31) to 69.468 (bit 0)
   * - west
     - M4
     - stream input 1
     - ``s1_axis_tvalid``
     - in
     - 1
     - y 70.476
   * - west
     - M4
     - stream input 1
     - ``s1_axis_tready``
     - out
     - 1
     - y 71.436
   * - west
     - M4
     - stream input 1
     - ``s1_axis_tlast``
     - in
     - 1
     - y 72.396
   * - west
     - M4
     - stream input 1
     - ``s1_axis_tuser``
     - in
     - 1
     - y 73.356
   * - south
     - M5
     - test
     - ``scan_in[7:0]``
     - in
     - 8
     - x 4.764 (bit 7) to 13.356 (bit 0)
   * - south
     - M5
     - test
     - ``scan_out[7:0]``
     - out
     - 8
     - x 14.604 (bit 7) to 23.196 (bit 0)
   * - south
     - M5
     - test
     - ``scan_en``
     - in
     - 1
     - x 24.396
   * - south
     - M5
     - test
     - ``test_mode``
     - in
     - 1
     - x 25.644
   * - south
     - M5
     - resets
     - ``rst_n``
     - in
     - 1
     - x 26.892
   * - south
     - M5
     - clocks
     - ``clk``
     - in
     - 1
     - x 28.092
   * - south
     - M5
     - clocks
     - ``hclk``
     - in
     - 1
     - x 29.340
   * - south
     - M5
     - resets
     - ``hresetn``
     - in
     - 1
     - x 30.540
   * - south
     - M5
     - AHB-Lite
     - ``hsel``
     - in
     - 1
     - x 31.788
   * - south
     - M5
     - AHB-Lite
     - ``haddr[11:0]``
     - in
     - 12
     - x 32.988 (bit 11) to 46.524 (bit 0)
   * - south
     - M5
     - AHB-Lite
     - ``htrans[1:0]``
     - in
     - 2
     - x 47.724 (bit 1) to 48.972 (bit 0)
   * - south
     - M5
     - AHB-Lite
     - ``hwrite``
     - in
     - 1
     - x 50.172
   * - south
     - M5
     - AHB-Lite
     - ``hsize[2:0]``
     - in
     - 3
     - x 51.420 (bit 2) to 53.868 (bit 0)
   * - south
     - M5
     - AHB-Lite
     - ``hready``
     - in
     - 1
     - x 55.116
   * - south
     - M5
     - AHB-Lite
     - ``hwdata[31:0]``
     - in
     - 32
     - x 56.316 (bit 31) to 94.380 (bit 0)
   * - south
     - M5
     - AHB-Lite
     - ``hrdata[31:0]``
     - out
     - 32
     - x 95.628 (bit 31) to 133.692 (bit 0)
   * - south
     - M5
     - AHB-Lite
     - ``hreadyout``
     - out
     - 1
     - x 134.892
   * - south
     - M5
     - AHB-Lite
     - ``hresp``
     - out
     - 1
     - x 136.140
   * - south
     - M5
     - interrupt
     - ``irq_done``
     - out
     - 1
     - x 137.340
   * - east
     - M4
     - stream output 0
     - ``m0_axis_tdata[31:0]``
     - out
     - 32
     - y 88.620 (bit 31) to 118.668 (bit 0)
   * - east
     - M4
     - stream output 0
     - ``m0_axis_tvalid``
     - out
     - 1
     - y 119.628
   * - east
     - M4
     - stream output 0
     - ``m0_axis_tready``
     - in
     - 1
     - y 120.588
   * - east
     - M4
     - stream output 0
     - ``m0_axis_tlast``
     - out
     - 1
     - y 121.548
   * - east
     - M4
     - stream output 0
     - ``m0_axis_tuser``
     - out
     - 1
     - y 122.508
   * - east
     - M4
     - stream output 1
     - ``m1_axis_tdata[31:0]``
     - out
     - 32
     - y 123.468 (bit 31) to 153.468 (bit 0)
   * - east
     - M4
     - stream output 1
     - ``m1_axis_tvalid``
     - out
     - 1
     - y 154.476
   * - east
     - M4
     - stream output 1
     - ``m1_axis_tready``
     - in
     - 1
     - y 155.436
   * - east
     - M4
     - stream output 1
     - ``m1_axis_tlast``
     - out
     - 1
     - y 156.396
   * - east
     - M4
     - stream output 1
     - ``m1_axis_tuser``
     - out
     - 1
     - y 157.356

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 8 8 22 8 10 16 12 16

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - First centre (um)
     - Pitch (um)
     - Last centre (um)
   * - VDD
     - M8
     - horizontal, edge to edge
     - 15
     - 2.000
     - y 8.560
     - 10.800
     - y 159.760
   * - VSS
     - M8
     - horizontal, edge to edge
     - 15
     - 2.000
     - y 6.160
     - 10.800
     - y 157.360
   * - VDD
     - M9
     - vertical, edge to edge
     - 23
     - 2.000
     - x 10.560
     - 10.800
     - x 248.160
   * - VSS
     - M9
     - vertical, edge to edge
     - 24
     - 2.000
     - x 8.160
     - 10.800
     - x 256.560

.. pin tables end

Keep-out
--------

The ISP's process and thermal monitor needs a keep-out inside the block. It is centred at 60% of
the outline's width and 45% of its height and spans 12% by 15% of the outline, so it covers x
139.968 to 171.072 um and y 60.750 to 85.050 um (31.104 by 24.300 um) of the 259.2 by 162.0 um
die. Release 1.3 measured it on the core and left up to 0.69 um of that area open.

The block keeps the keep-out free of cells and macros and of every shape on M1 to M7, supply
straps included. The routing blockages on M1 to M7 reach half a row beyond its south and north
edges (y 60.615 to 85.185 um), so that the supply rails on those row boundaries are cut rather
than left half inside. The placement blockage and the cut rows cover y 60.480 to 85.320 um. The
M8 and M9 supply straps cross it. The floorplan check fails on any database whose blockages do
not contain the rectangle derived from the die.

The abstract obstructs M1 to M7 over the whole block, so an SoC router puts nothing in the keep-out
on those layers, and the SoC's own M8 and M9 supply straps may cross it as the block's do. The
keep-out also appears in the abstract as an obstruction rectangle of its own on each of M1 to M7,
that of the routing blockages above, so that the SoC's tools and its thermal map can find it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 36 32

   * - Clock
     - Port
     - Functional period
     - Scan shift period
   * - core
     - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns (100 MHz)
   * - fabric
     - ``hclk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

``clk`` and ``hclk`` are asynchronous. Only these periods are supported, at any phase. Each is
used as it arrives at its port. There is no divided or generated clock inside, and every
signal that passes between the two domains goes through a synchronizer (doc/spec.rst, Resets and
crossings). Clock uncertainty in the constraints is 27 ps for setup and 8 ps for hold.

Insertion delay
~~~~~~~~~~~~~~~

The block's clock trees delay each clock from its port to the registers. The table gives that
delay at each corner, measured on the release-1.5 pass 1 database with its sign-off parasitics in
the ``func`` mode, under the constraints' 5% OCV derates and with each clock port driven by a
``BUFx2_ASAP7_75t_L``. The delays count from the edge at that driver's input. A register's arrival
is taken midway between its early and late arrival, as sign-off takes it, and the mean equals
sign-off's ``clock_arrival`` figure of the same run. The port skew is sign-off's figure for the
registers at the ports, the largest distance of one of them from the mean, with a limit in the
``func`` mode of 44.45 ps on ``clk`` and 200 ps on ``hclk``. The ``shift`` mode uses the same trees
and has the same figures, except a port skew of 27.3 ps on ``clk`` at SS, because in that mode the
registers at the scan ports and ``rst_n`` count as port registers too, with a limit of 500 ps. The
spread of the registers' arrivals, the delay from the driver to the clock pins and the load at the
clock pins were measured on release-1.4 pass 1 only (344.3 to 418.2 ps on ``clk`` at SS, 4.5 to
5.0 fF on ``clk`` and 6.8 to 7.2 fF on ``hclk``) and not again on release 1.5.

.. list-table:: Clock insertion delay (release-1.5 pass 1)
   :header-rows: 1
   :widths: 12 10 14 16 48

   * - Clock
     - Corner
     - Mean (ps)
     - Port skew (ps)
     - Reference register, early and late (ps)
   * - ``clk``
     - SS
     - 367.8
     - 27.2
     - 340.8 and 394.8
   * - ``clk``
     - TT
     - 277.0
     - 19.9
     - 257.3 and 296.7
   * - ``clk``
     - FF
     - 225.1
     - 19.5
     - 210.0 and 240.2
   * - ``hclk``
     - SS
     - 143.0
     - 8.3
     - 133.0 and 153.1
   * - ``hclk``
     - TT
     - 105.6
     - 5.7
     - 98.3 and 112.9
   * - ``hclk``
     - FF
     - 84.8
     - 4.1
     - 78.9 and 90.7

Port budgets
~~~~~~~~~~~~

The port budgets of doc/spec.rst count from the clock's arrival at the block's registers, not
from the edge at the block's clock pin. Each constraint takes as its reference the register
whose arrival lies nearest the mean, with its late arrival for the maximum delays and its early
arrival for the minimum delays (0 on every port). Seen at the block's pins, the budgets become
the windows below, counted from the clock edge as the insertion delay counts it. L and E are the
reference register's late and early arrival from the table above, T is the clock period, and
27 ps and 8 ps are the setup and hold uncertainty.

.. list-table:: Windows at the pins (release-1.5 pass 1, ps after the clock edge)
   :header-rows: 1
   :widths: 34 22 12 12 12

   * - Ports
     - Rule
     - SS
     - TT
     - FF
   * - ``s*_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``scan_in[6:0]`` (in)
     - arrive by L + 400
     - 794.8
     - 696.7
     - 640.2
   * - ``m*_axis_tready`` (in)
     - arrive by L + 445
     - 839.8
     - 741.7
     - 685.2
   * - every ``clk`` input above
     - held until E
     - 340.8
     - 257.3
     - 210.0
   * - ``m*_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``, ``s*_axis_tready``, ``scan_out[6:0]``
       (out)
     - valid by T + L - 356 - 27
     - 900.8
     - 802.7
     - 746.2
   * - every ``clk`` output above
     - held until E + 8
     - 348.8
     - 265.3
     - 218.0
   * - AHB-Lite inputs, ``hresetn``, ``scan_in[7]`` (in)
     - arrive by L + 2000
     - 2153.1
     - 2112.9
     - 2090.7
   * - every ``hclk`` input above
     - held until E
     - 133.0
     - 98.3
     - 78.9
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq_done``, ``scan_out[7]`` (out)
     - valid by T + L - 2000 - 27
     - 2126.1
     - 2085.9
     - 2063.7
   * - every ``hclk`` output above
     - held until E + 8
     - 141.0
     - 106.3
     - 86.9

The SoC keeps the whole of each budget on its own side when it clocks its interface registers at
the block's reference arrival, that is, when it delivers each clock to the block's pin earlier
than to those registers by the block's insertion delay. Any other skew between the two is added
to or taken from the SoC's side. An SoC timed with the block's Liberty model sees the insertion
delay in the model's arcs.

The standalone constraints of the hand-off (``dbe_func.sdc`` and ``dbe_shift.sdc``) hold the
reference arrivals of all three corners and count each port budget from the arrival at one corner.
The Tcl variable ``dbe_corner`` must be set to ``SS``, ``TT`` or ``FF`` before either file is read,
and the file stops with an error when it is not.

``rst_n`` has no budget in the ``func`` mode, since it is asserted asynchronously. In the
``shift`` mode it is timed as a ``clk`` input with a 2.0 ns budget (see Scan and test).

Resets
------

Each clock domain has its own active-low reset, and a reset of one domain leaves the other
running. The outcome of every case at the ports and registers is given in doc/interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n`` (``clk`` domain)
     - ``hresetn`` (``hclk`` domain)
   * - assertion
     - asynchronous, at any time, with or without a running clock
     - synchronous to ``hclk``, as AHB requires
   * - release
     - synchronized inside the block, the core leaves reset at the 34th rising ``clk`` edge
       after the first edge that samples ``rst_n`` high, so ``clk`` must run
     - synchronous to ``hclk``, and a transfer whose address phase falls in the first cycle
       after the release is taken
   * - length
     - any pulse holds the core in reset for at least 32 ``clk`` cycles
     - any length. For five ``hclk`` cycles after the release the fabric side takes no done
       event and holds a commit, so an event that the core sent before it saw the reset changes
       no register (doc/interface.rst, Where requests meet)
   * - ports during the reset
     - ``s*_axis_tready`` and ``m*_axis_tvalid`` are 0 from the moment ``rst_n`` falls until the
       internal release, and a beat on offer is withdrawn
     - ``hreadyout`` is 1, and a transfer has no effect
   * - effect on the other domain
     - the strip in flight ends without a done event, the core drops its sets, STATUS.CORE_RESET
       reads 1, and software commits a set again afterwards
     - the core finishes the strip in flight with its active set and drops a pending set, and a
       done event that arrives while ``hresetn`` is 0 is lost
   * - test mode
     - ``test_mode`` at 1 passes ``rst_n`` straight to the core reset, past the synchronizer
     - unchanged

In functional use ``scan_en`` and ``test_mode`` are tied to 0.

Power and IR drop
-----------------

The block has one supply, ``VDD``, and its ground ``VSS``, at the kit's voltage of each corner
(0.63 V at SS, 0.70 V at TT, 0.77 V at FF). The supply pins are the straps of the Supply pins
table, on M9 from the south edge to the north edge and on M8 from the west edge to the east edge.

The IR analysis of sign-off feeds each rail at both ends of every M9 strap, at y = 1.0 um and
y = 161.0 um. That gives 46 feed points on ``VDD`` (23 straps, x = 10.56 + 10.8 k um for k = 0 to
22) and 48 on ``VSS`` (24 straps, x = 8.16 + 10.8 k um for k = 0 to 23). The M8 straps are supply
pins too, but the analysis does not feed them. The SoC grid must therefore connect to every M9
strap of the block at both its south and its north end, for instance by continuing the straps
across the edges at their width and place. A grid that feeds fewer or other points needs the
block's drop analysed again with those points (the power sources in signoff/dbe.toml).

.. list-table:: Power and static IR drop at SS, workload run (release-1.5 pass 1)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Limit
   * - power, standard cells and SRAMs
     - 38.7 mW
     -
   * - of which SRAMs
     - 14.1 mW
     -
   * - mean current on each rail
     - 61 mA
     -
   * - static IR drop, ``VDD``
     - 2.02% (12.7 mV)
     - 2.5% (15.75 mV)
   * - static IR drop, ``VSS``
     - 1.97% (12.4 mV)
     - 2.5% (15.75 mV)

The power is that of the testbench's workload run on the final netlist, computed with the SS
Liberty and the extracted parasitics. The SRAMs count at the specification's 2.5 mW for each
256x256 macro and 1.0 mW for each smaller one, 14 mW in all, plus 0.11 mW of switching on their
output nets. The current is the power over 0.63 V.

The 2.5% limit is the block's own share of the supply drop, measured from the feed points. The
SoC's drop from its supply down to those points adds to it, so the SoC's budget for a cell in
this block is its own drop to the feed points plus up to 2.5% inside the block.

Streams and software
--------------------

For each strip, software writes the shadow registers and commits them. SWAP_PENDING clears when
the strip that uses the set starts, and only then can the next set be written and committed, so
software stays at most one set ahead. The DMA sends each strip with TUSER on its first beat, on
input 0 and, for a reconstruct, on input 1. A TUSER beat that is held when the previous strip
ends starts the next strip at once, with the active set unless a new set has reached the core.
The DMA therefore sends a strip's first beat only once that strip's set has reached the core,
unless the strip reuses the active set. After a core reset, software must commit again before any
strip starts, and the beats of a strip cut by the reset are discarded up to the next TUSER beat.

The engine stalls as a whole, and each output holds at most three beats. The DMA must therefore
drain both outputs of a decompose at the same time, and feed the coarse input of a reconstruct
alongside its band input. A DMA that completes one stream before it serves the other deadlocks
the engine.

Strip seams
~~~~~~~~~~~

Each strip is filtered as an image of its own, with its edges replicated. At one level a band
pixel depends on input pixels up to 6 columns away (two 5x5 box filters, the 2x2 reduce and the
expand), so near each strip edge the result differs from a full-frame result. In a decompose the
band differs in the first and last 5 columns of a strip and the next level in its first and last
2 columns. The next level's decompose starts from those columns, so at level 1 the band differs in
its first and last 7 columns and the next level in 3, counted in level-1 pixels, while the overlap
there is only 4 pixels.

Strips overlap by 8 pixels at level 0. Split between two strips, that overlap leaves each strip 4
columns of margin, fewer than the 5 that differ, and the shortfall grows with every level. The
stitched bands and levels therefore differ from a full-frame decompose at the seams. At gain 256
and coring 0 the round trip returns every strip's input exactly, so the seams vanish after
reconstruct. At any other gain or coring the reconstructed seams in general differ from a
full-frame result, and any blending across the overlap is left to the SoC.

Scan and test
-------------

Of the block's 9,656 flops in release-1.5 pass 1, 9,633 are scan flops, stitched during
placement into 8 chains. The other 23 belong to the reset and crossing synchronizers. The scan
stage keeps 20 of them plain, the synchronizer stages with the reset synchronizer's stretch
counter, and the two stages of the ``rst_n`` synchronizer and its release flop clear
asynchronously, which no scan flop of the kit can. No chain mixes the two clocks, so no lockup latch is needed.

.. list-table:: Scan chains (release-1.5 pass 1)
   :header-rows: 1
   :widths: 14 14 18 27 27

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0 to 6
     - ``clk``
     - 1,347 each
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``hclk``
     - 204
     - ``scan_in[7]``
     - ``scan_out[7]``

Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` also
drives the test enable of every clock gate, so the gated clocks run during shift, and
``test_mode`` passes ``rst_n`` to the core reset without its synchronizer, so the tester drives
``rst_n`` in step with ``clk``. The kit's scan flops have only an inverted output, so a chain
inverts its data at every stage, and the patterns must allow for it.

After the clock tree is built, the clock tree stage orders each chain by clock leaf, so that the
flops of one leaf follow each other and the shift paths have little skew and need few hold
buffers. Each chain keeps its flops, its scan input and its scan output, but its order is no
longer the one that the stitch stage wrote. The clock tree stage writes the new order to
build/flow/reports/asap7/dbe/base/scan_chains.txt, and patterns must be generated for the order
in that file of the same build, which is also the order in ``dbe.v``.

In the ``shift`` mode the scan ports keep the budgets of their clock's functional ports (400 ps in
and 356 ps out on ``clk``, 2.0 ns each way on ``hclk``), and ``rst_n`` has a 2.0 ns input budget
on ``clk``. The block's constraints have no separate capture mode. The project's scan shift
simulation passed through all eight chains (9,633 flops) on the release-1.5 pass 1 database.

Hand-off views
--------------

``make handoff`` builds every view from the final database into build/handoff/ and then reads
them back. The views are build results and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - File
     - Content and how it is built
   * - GDS
     - ``dbe.gds``
     - a copy of the final stage's GDS (6_final.gds), the routed block with the kit's cell
       layouts. The eight fakeram macros in it are empty cells, because the kit ships no SRAM
       layout, and a layout of each of the three macros must be merged before the GDS is
       complete
   * - abstract
     - ``dbe.lef``
     - the outline, the signal pins on their edges and layers, ``VDD`` and ``VSS`` pins on M8
       and M9, and obstructions on M1 to M7 over the whole block, with the keep-out as an
       obstruction rectangle of its own on each of those layers (see Keep-out). The signal
       pins lie under the obstructions, as in OpenROAD's own abstract, whose obstructions on
       every layer are replaced by these
   * - timing model
     - ``dbe_SS.lib``, ``dbe_TT.lib``, ``dbe_FF.lib``
     - a Liberty model of the block at each corner, each written in its own session from the
       final database and its parasitics under the ``func`` constraints without
       ``set_driving_cell``, so that no driver of the block's own constraints is folded into
       the model's arcs. The models carry no on-chip-variation derates, and the SoC applies
       its own. A model's area is the sum of the block's cell areas, not the area of the
       outline
   * - netlist
     - ``dbe.v``
     - the final Verilog netlist with its scan flops, chains and clock gates, without taps and
       fillers
   * - netlist with supplies
     - ``dbe_supply.v``
     - the same netlist with the ``VDD`` and ``VSS`` pins of every cell
   * - parasitics
     - ``dbe_SS.spef``, ``dbe_TT.spef``, ``dbe_FF.spef``
     - the extracted parasitics, one file for each sign-off extraction corner
   * - constraints
     - ``dbe_func.sdc``, ``dbe_shift.sdc``
     - one standalone SDC for each mode, without the sign-off helper that the project's own
       constraints source. The port delays count from the clock's arrival at the reference
       register at one corner, so the Tcl variable ``dbe_corner`` must be set to ``SS``, ``TT`` or
       ``FF`` before the file is read

The kit has one extraction rule set, so the three SPEF files hold the same parasitics, as
sign-off's three extractions of release-1.5 pass 1 do.

The read-back takes the views as an integrator does. OpenROAD reads the abstract with the kit's
technology, checks its outline, obstructions and supply pins, compares its signal pins with the
netlist's ports, and routes a shell around the block to every signal pin. OpenSTA reads each
Liberty model in such a shell, and times the netlist with its parasitics and standalone constraints
in both modes at SS, TT and FF. In each mode and corner the worst setup and the worst hold slack
must match, within 2 ps, those of sign-off's report of the same final database, which the read-back
identifies by the database's checksum, and the report's worst setup and hold slack must be those of
runs/signoff.csv. Each OpenSTA session also lists the register clock pins that no clock reaches,
the registers at whose outputs the clock launches no arrival, and the endpoints without a required
time. The final database, timed in OpenROAD with the project's own constraints of the same mode,
gives the same three lists, and the read-back fails on any register or endpoint that the views
leave untimed and the final database does not. The models' clock-to-output delays must fall from SS
to TT to FF. ``make handoff-bad`` passes only when the read-back rejects, each for its own reason,
four faulty sets of views: one without ``dbe_SS.lib``, one with ``dbe_SS.spef`` cut after 20,000
nets, one with the core clock 10 ps faster in ``dbe_func.sdc``, and one with ``dbe_shift.sdc`` as
release 1.3 wrote it, without the clock-gate section described below.

In the read-back of release-1.5 pass 1 the abstract passed its checks and the trial route reached
all 253 signal pins without a violation. Each Liberty model was read in its shell, and its longest
clock-to-output delay at 3 fF is 812.8 ps at SS, 594.8 ps at TT and 475.9 ps at FF, which fall in
the required order. Each model was written in a session with only its own corner loaded. In every
mode and corner both slacks equal sign-off's within 0.01 ps (table below). Neither the views nor
the final database leave a register clock pin unclocked, a register untimed or an endpoint
unconstrained in either mode. ``make handoff-bad`` passed, because the read-back rejected each of
the four faulty sets of views. The shift constraints as release 1.3 wrote them left 8,997
registers behind the clock gates untimed in shift at SS and moved its hold slack there by
2.68 ps.

.. list-table:: Read-back and sign-off slack (release-1.5 pass 1, ps)
   :header-rows: 1
   :widths: 12 10 19 19 20 20

   * - Mode
     - Corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - ``func``
     - SS
     - +17.31
     - +17.31
     - +18.64
     - +18.64
   * - ``func``
     - TT
     - +151.23
     - +151.24
     - +12.85
     - +12.85
   * - ``func``
     - FF
     - +204.81
     - +204.81
     - +6.28
     - +6.28
   * - ``shift``
     - SS
     - +188.49
     - +188.49
     - +18.64
     - +18.64
   * - ``shift``
     - TT
     - +388.30
     - +388.30
     - +12.85
     - +12.85
   * - ``shift``
     - FF
     - +500.51
     - +500.51
     - +6.30
     - +6.30

In the ``shift`` mode ``scan_en`` is 1, which holds the test enable (``SE``) of every clock gate at
1, so each of the 30 gates passes every clock edge to its registers. With ``SE`` held at 1,
however, the kit's clock-gate Liberty view leaves the timer only its falling clock arc, and every
register behind a gate would be untimed. ``dbe_shift.sdc``, like the project's own shift
constraints, therefore has a clock-gate section that sets ``SE`` to 0 by case analysis on the
gates' ``SE`` pins alone, while ``scan_en`` stays at 1 at its port and everywhere else. The timer
then carries the clock through the gates to every register. OpenSTA and OpenROAD warn at each gate
that the case value differs from the propagated 1, and these warnings are expected. The SoC's
shift-mode constraints must keep that section, or the block's gated registers go untimed in scan
shift.

Release 1.5
-----------

Release 1.5 adds a second detail gain for negative detail, NEG_GAIN with its enable SPLIT at
0x038, and the read-only REVISION register at 0x018, as the negative detail gain change request
asks. With SPLIT at its reset value of 0 the engine is bit-exact with release 1.4. The registers
are specified in doc/interface.rst and the arithmetic in doc/spec.rst.

Release 1.5 also mends two faults in the crossings between ``clk`` and ``hclk``
(doc/design_review.rst, R5-1 and R5-2). STATUS.CORE_RESET rises, and a commit is held, as soon as
``rst_n`` falls, whether ``clk`` runs or not. A commit in the cycle before ``hresetn`` falls now
reaches the core with the committed set or is dropped, never with the shadow set's reset values.

The release is a new run of release 1.4's flow at release 1.4's frozen outline. The block's ports,
pins, pin order, outline, power grid, SRAM macros and their places, clock ports and timing budgets
are those of release 1.4, and sign-off's frozen item found no change in ports, pins, pin order or
outline against release 1.4's DEF. The SoC therefore keeps its floorplan, pin assignment, power
connection and SDC for the block.

Everything inside the outline is laid out anew, so the SoC takes every view from release 1.5 and
runs its top-level timing, LVS and DRC again with them. ``make handoff`` builds them from the
final database (build/flow/results/asap7/dbe/base/6_final.odb) and reads them back in every mode
and corner, as for release 1.4.

.. list-table:: Hand-off views of release 1.5
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Release 1.5
   * - netlist
     - ``dbe.v``, ``dbe_supply.v``
     - new, with new scan chains
   * - GDS
     - ``dbe.gds``
     - new, and the SRAM layouts are merged into it as for release 1.4
   * - timing model
     - ``dbe_SS.lib``, ``dbe_TT.lib``, ``dbe_FF.lib``
     - new
   * - parasitics
     - ``dbe_SS.spef``, ``dbe_TT.spef``, ``dbe_FF.spef``
     - new
   * - constraints
     - ``dbe_func.sdc``, ``dbe_shift.sdc``
     - written again from the final database, with the same clocks and port budgets and the
       reference arrivals measured on that database
   * - abstract
     - ``dbe.lef``
     - new, with release 1.4's outline and pins. ``make handoff-lef`` compares it with release
       1.4's, and did not run for release-1.5 pass 1, since the base's rebuild stopped before
       its final database

The chains hold other flops in another order than in release 1.4, chain 7 on ``hclk`` among them
with the request's copy of the shadow set. Test patterns must be generated again for the chain
listing of release 1.5, build/flow/reports/asap7/dbe/base/scan_chains.txt, which is also the
order in release 1.5's ``dbe.v``.

Software reads REVISION (0x018) and uses NEG_GAIN and SPLIT only when REVISION reads 0x0105.
Release 1.4 reads 0 at both offsets. Software that never writes 0x038 runs every strip at SPLIT 0
and gets the results of release 1.4 from either release.

What rests on estimates
-----------------------

- The kit's SRAM Liberty views are typical only (0.70 V, 25 C). Timing at SS and FF uses them
  under a 10% derate in the constraints, which the block's Liberty models leave out as they
  leave out every derate. Every slack of a path that starts or ends at an SRAM pin, and every
  such path inside the Liberty models, is therefore an estimate.
- The SRAM power is the specification's 2.5 mW for each 256x256 macro and 1.0 mW for each smaller
  one, because the kit's macro Liberty carries only a placeholder energy, which the views for
  power and IR leave out. The 38.7 mW and both IR drop figures of release-1.5 pass 1 rest on it.
- The eight fakeram macros are empty cells in the GDS, because the kit ships no SRAM layout, so
  no DRC or LVS of release-1.5 pass 1 covers their interiors.
- The kit has no antenna rules, so sign-off did not check antennas.
