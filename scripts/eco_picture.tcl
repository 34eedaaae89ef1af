# cell boxes of the ECO database for scripts/eco_picture.py, the patch's cells marked
# ECO_PICTURE_DB names the database, ECO_PICTURE_PATCH the patch, ECO_PICTURE_BOXES the list.
source $::env(PROJECT_DIR)/flow/eco_common.tcl
read_db $::env(ECO_PICTURE_DB)
set block [ord::get_db_block]
set registers [patch_registers $::env(ECO_PICTURE_PATCH)]
set channel [open $::env(ECO_PICTURE_BOXES) w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[dict exists $registers $name]} {
    set kind register
  } elseif {[string match patch_* $name]} {
    set kind patch
  } else {
    set kind base
  }
  set box [$inst getBBox]
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
