Placement 1: output ready on the strip-end path
===============================================

The first placement ran on the core RTL as it stood just before commit
f59ab8e, with the flow of commit bd7ab6e. It missed setup at SS by 41.5 ps
(TNS -160 ps) in the stall path group, which the timing report printed as::

   Startpoint: m1_axis_tready (input port clocked by clk)
   Endpoint: u_ctrl/busy$_SDFFE_PN0P_
                        445.00  445.00 v input external delay
   ...
                               -41.54   slack (VIOLATED)

Diagnosis. The output skid decoded the transfer of a strip's last beat from
``m1_axis_tready`` and passed it straight to the strip control's end-of-strip
and busy registers. With the 445 ps input budget, the path crossed the block
from the east edge to the control in the remaining 417 ps. The plan lets the
output ready reach only the skid registers at the east edge.

Fix. The skid registers the end-of-strip transfer (``end_transfer_q``) and the
control reads that register, one cycle later. The strip-done event moves by
one cycle, which no requirement bounds. The core RTL was committed with this
change (f59ab8e), and the next placement met timing (placement 2).
