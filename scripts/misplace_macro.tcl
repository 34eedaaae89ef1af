# one SRAM moved onto the keep-out's centre, for the floorplan check to reject
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {[$core xMin] + round(0.60 * [$core dx])}]
set y [expr {[$core yMin] + round(0.45 * [$core dy])}]
set macro [$block findInst u_rd_0.u_macro]
$macro setPlacementStatus PLACED
$macro setLocation $x $y
$macro setPlacementStatus FIRM
write_db $::env(MISPLACED_DB)
