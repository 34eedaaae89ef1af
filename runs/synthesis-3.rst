Synthesis 3: don't-care bits and register names kept
=====================================================

Release 1.0 left the rtl item of sign-off open. Its comparison of the final
netlist with the RTL found 75 of 9,515 registers whose next states differed
and 9 RTL registers without a partner (runs/release-1.0.rst). This run finds
the two causes in synthesis and removes them.

Causes
------

A Yosys trace of the nine registers through the stock coarse and fine steps
showed each one still present, and still carrying the keep attribute, until an
``opt_dff`` pass replaced it by a constant. Each of them loads a constant
(``height_less_1_q[0]`` loads the inverse of the height's lowest bit, which
the register block always writes as 0) and has no reset, so the RTL leaves it
unknown until its first load. Without ``-keepdc`` the pass resolves that
unknown to the constant and removes the flop, whatever its keep attribute
says.

With ``-keepdc`` on every optimisation, one RTL register stayed unpaired,
``u_box_coef.token_q[12][1]``. Its output net has a second name,
``u_box_coef.entering``, a wire that only copies it. Where two public wires
carry one net, Yosys keeps the name that sorts first, so the flop was named
after the copy.

Change
------

flow/synth.tcl writes the stock coarse and fine steps out, each optimisation
with ``-keepdc``, and marks every register's own output wire right after
flattening. The mark is a wire attribute, which Yosys counts when it chooses
between two names for a net, so the flop keeps its register's name. Flops
that were named after a top-level net or a port alias now carry the name of
the register inside its unit (``ab_even_read_data`` becomes
``u_ab_even.read_data``, the stall replicas ``u_stall.stall_west`` and the
like), and flow/timing.tcl finds the replicas under their new names.

Trials
------

The rtl item alone was run on the synthesized netlist of RTL 7a5abca in a
scratch configuration, each trial from a fresh synthesis. The tool's lines
are in runs/synthesis-3/rtl-summary.txt.

.. list-table::
   :header-rows: 1

   * - synthesis
     - registers differing
     - RTL registers without partner
     - rtl item
   * - release-1.0 (final netlist)
     - 75 of 9,515
     - 9
     - fail
   * - with ``-keepdc``
     - 2 of 9,493
     - 1
     - fail
   * - with ``-keepdc`` and the register mark
     - 0
     - 0
     - pass, 38 s

.. list-table::
   :header-rows: 1

   * - synthesized netlist
     - release-1.0
     - this change
   * - cells
     - 53,427
     - 54,778
   * - Liberty area, macros included
     - 20,437.9 um2
     - 20,662.6 um2
   * - flops
     - 9,257
     - 9,638

The flops that ``opt_dff`` had removed return, with the logic that loads
them. 339 of them load a constant, which put them all on the one tie cell of
each kind that synthesis leaves, so the floorplan stage now gives each load a
tie cell of its own. The whole flow on this synthesis is run release-1.1
(runs/release-1.1.rst).
