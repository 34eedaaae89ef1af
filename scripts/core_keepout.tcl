# release-1.3 keep-out, for the floorplan check to reject
# That release measured the keep-out on the core and moved its south and north edges inward
# to the middle of a row, which left 0.69 um on the east, 0.68 um on the south and 0.14 um
# on the north of the required area open.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set old_keepout [lmap value {139.795 61.425 170.381 84.915} {expr {round($value * $dbu)}}]

set centre_x [expr {round(0.60 * [[$block getDieArea] dx])}]
set centre_y [expr {round(0.45 * [[$block getDieArea] dy])}]
proc around_centre {box} {
  return [expr {[$box xMin] < $::centre_x && [$box xMax] > $::centre_x && [$box yMin] < $::centre_y && [$box yMax] > $::centre_y}]
}

set removed 0
foreach blockage [$block getBlockages] {
  if {[around_centre [$blockage getBBox]]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
foreach obstruction [$block getObstructions] {
  if {[around_centre [$obstruction getBBox]]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 8} {
  error "expected the keep-out's placement blockage and 7 routing blockages, removed $removed"
}
odb::dbBlockage_create $block {*}$old_keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$old_keepout
}
write_db $::env(OLD_KEEPOUT_DB)
