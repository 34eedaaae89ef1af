# one signal net left without wires, for the route check to reject
set block [ord::get_db_block]
foreach net [$block getNets] {
  set terminals [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {[$net getSigType] ni {POWER GROUND} && $terminals >= 2 && [$net getWire] ne "NULL"} {
    puts "wires of [$net getName] destroyed"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_db $::env(UNROUTED_DB)
