Synthesis 2: flattened synthesis with register names kept
=========================================================

The rtl item of sign-off pairs the final netlist's registers with the RTL's by
name. The hierarchical synthesis of final-3 named a register on a module port
after the module's port, and the flops of an unpacked array by a renumbered
index, while the flattened reading of the RTL names them after the net at the
highest level and by the declared index. 263 RTL and 364 netlist registers
found no partner, and 564 registers were reported.

Change
------

flow/synth.tcl replaces the stock synthesis script. It flattens the design and
maps register arrays to flops before any optimisation, marks every register
kept, runs the stock coarse and fine passes, and names each flop after the net
it drives before dfflibmap.

The rtl item alone was run on the synthesized netlist of the committed RTL
(f5a0722) in a scratch configuration, each trial about 90 s. The tool's lines
of the two flattened trials are in runs/synthesis-2/rtl-summary.txt.

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers differing
     - RTL registers without partner
     - netlist registers without partner
   * - hierarchical (final-3, final netlist)
     - 564
     - 263
     - 364
   * - flattened first
     - 1,010
     - 148
     - 4
   * - flattened first, registers kept
     - 74
     - 29
     - 0

Keeping the registers stopped synthesis from merging equal registers and from
removing constant ones. Three further variants changed nothing: keep set again
after the fine technology map, again after dfflibmap, and the fine passes run
with ``-nodffe -nosdff``. The 29 registers that stay unpaired are low bits of
adder operands and counters that the bit-level optimisation slices out of
their multi-bit registers, after which the sliced flops no longer carry the
keep. The 74 reported registers lie in their fan-out.

Flow trial
----------

The new synthesis was taken to global route at 8 threads on the RTL of f5a0722
with the flow of commit 6592afe, in a scratch checkout. Instance names now use
'.' for the RTL hierarchy, and a synchronizer's last stage, named after the net
it drives outside its module, is found by structure. 21 flops stayed plain, as
in final-3.

.. list-table::
   :header-rows: 1

   * - item
     - final-3
     - trial
   * - synthesized cell area, macros excluded
     - 7,688.9 um2
     - 7,360.7 um2
   * - scan flops
     - 9,401
     - 9,229
   * - setup after detailed placement, ideal clocks
     - +16.0 ps
     - -90.2 ps
   * - setup and hold after the clock tree
     - +19.1 ps, +7.4 ps at FF
     - +4.3 ps, +7.9 ps at FF
   * - setup and hold at global route
     - +7.9 ps, +10.0 ps at FF
     - +5.3 ps, +8.4 ps at FF
   * - design area at global route
     - 22,508 um2
     - 22,230 um2
   * - global route overflow
     - 0
     - 0

Placement before repair reads 106 ps worse. The flattened mapping puts more
logic levels on the port paths (``s0_axis_tready`` from the input counts, 8
levels) and on the input skid enables. The repair after the clock tree brings
it to within 2.6 ps of final-3 at global route, with fewer cells, so the
closing run uses this synthesis.
