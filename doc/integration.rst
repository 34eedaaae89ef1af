Integration notes
=================

The detail boost engine is delivered as the hard block ``dbe``, placed flat on ASAP7 with its
eight SRAMs inside, for the still-capture path of the ISP. The SoC connects its two stream inputs
and two stream outputs to the ISP's DMA on the core clock, and its AHB-Lite slave and done
interrupt to the fabric. The ports, registers and protocol are specified in doc/interface.rst,
and the floorplan, clocking and power limits in doc/spec.rst.

Hand-off views
--------------

The Makefile builds every view from a clean checkout into build/. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the routed block, in which the SRAMs are empty cells, because the kit's fakeram macros have
       no layout
   * - LEF
     - the abstract, with the outline, the signal pins on their edges and layers, and the supply
       pins on M8 and M9
   * - Liberty
     - a timing view of the block at each sign-off corner
   * - netlist
     - the final Verilog netlist, scan flops and clock gates included
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes

The kit's SRAM views are typical only, so every timing and power figure that rests on them is an
estimate. The block's cell count, area, slack and power are recorded in runs/.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous, and the block needs no phase relation between them. The
port delays of doc/spec.rst count from the mean arrival of each clock at the block's registers,
so the SoC's clock tree must allow for the block's insertion delay, which the Liberty view and the
run records give. The drivers and loads in those constraints are the integration assumption and
must be checked against the SoC's real drivers and loads.

``rst_n`` may be asserted at any time, without a clock, and is released inside the block. Stream
transfers stop as soon as it falls, and resume only after the internal release. ``hresetn`` must be
synchronous to ``hclk``, as AHB requires. A fabric reset shorter than the synchronizers' latency
lets a late acknowledge through, as doc/interface.rst states, so a reset controller that holds
``hresetn`` for several ``hclk`` cycles avoids the case. In functional use ``scan_en`` and
``test_mode`` are tied to 0.

Strip protocol
--------------

For each strip, software writes the shadow registers and commits them. SWAP_PENDING clears when
the strip that uses the set starts, and only then can the next set be written and committed, so
software stays at most one set ahead. The DMA sends each strip with TUSER on its first beat, on
input 0 and, for a reconstruct, on input 1. It may send the next strip's first beat early, since
the engine holds a TUSER beat until the strip can start. After a core reset, software must commit
again before any strip starts, and the beats of a strip cut by the reset are discarded up to the
next TUSER beat.

The engine stalls as a whole, and each output can hold only three beats. The DMA must therefore
drain both outputs of a decompose at the same time, and feed the coarse input of a reconstruct
alongside its band input. A DMA that completes one stream before it serves the other deadlocks
the engine.

Strip seams
-----------

Each strip is filtered as an image of its own, with its edges replicated. At a level, a band
pixel depends on input pixels up to 6 columns away (two 5x5 box filters, the 2x2 reduce and the
expand), so near each strip edge the result differs from a full-frame result. In a decompose the
band differs in the first and last 5 columns of a strip and the next level in its first and last
2 columns. The next level's decompose starts from those columns, so at level 1 the band differs
in its first and last 7 columns and the next level in 3, counted in level-1 pixels, while the
overlap there is only 4 pixels.

Strips overlap by 8 pixels at level 0. Split between two strips, that overlap leaves each strip 4
columns of margin, fewer than the 5 that differ, and the shortfall grows with every level. The
stitched bands and levels therefore differ from a full-frame decompose at the seams. At gain 256
and coring 0 the round trip returns every strip's input exactly, so the seams vanish after
reconstruct. At any other gain or coring the reconstructed seams in general differ from a full-
frame result, and any blending across the overlap is the SoC's.

Power and IR drop
-----------------

The block's supply pins are on M8 and M9. Its IR drop is analysed with the feed points that
doc/spec.rst states as the integration assumption, the supply pin straps along the block edge, on
M9 for VDD and on M9 and M8 for VSS. The SoC grid must land on those straps at that pitch or
closer, or the block's drop must be analysed again with the real points. The block's static IR
drop limit is its own share, measured from those points. The SoC's drop down to the points adds to
it, so the SoC's budget must leave room for both.

The power figures come from the sign-off power run, which replays the workload run on the final
netlist with extracted parasitics at the SS corner. The total, its parts and the macro power are
recorded in runs/ with each run. The SRAMs count at the figures of doc/spec.rst unless the run
record says otherwise.
