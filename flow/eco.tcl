source $::env(FLOW_DIR)/backend.tcl
source $::env(PROJECT_DIR)/scripts/check_routes.tcl

# A timing ECO round on a routed database, 5_2_route.odb unless ECO_SOURCE names another.
# Its result, 5_3_eco.odb, goes to final.tcl for fill, GDS and netlist.
set source 5_2_route.odb
if {[info exists ::env(ECO_SOURCE)]} {
  set source $::env(ECO_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source
set_parasitic_models
set_dont_use $dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]

# extracted parasitics
# Sign-off's SPEF of a corner where ECO_SPEF_SLOW or ECO_SPEF_FAST names it, else the one
# that the routing or final stage wrote beside the source database.
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
  set spef $::env(RESULTS_DIR)/[file rootname $source].spef
  if {[info exists ::env($variable)]} {
    set spef $::env($variable)
  }
  read_spef -corner $corner $spef
}
read_constraints
report_worst_slack -max
report_worst_slack -min

# cells and connections as routed
# Any net whose pins change, or whose cells are resized or moved, gets a new global route.
# The rest keep their guides.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# repairs
# Hold is kept 15 ps clear for flat timing at the top and for the full detailed route
# below. With 10 ps, that route took the closing run's worst hold at FF to +0.9 ps, and
# 20 ps took 6,130 buffers. Setup is repaired to 20 ps, and the hold buffers leave it 15 ps
# clear: with violations alone repaired, the hold buffers and the new route took the worst
# setup at SS from +0.8 ps on the routed block to -10.7 ps at sign-off (release-1.2 pass 2).
# On that routed block the 20 ps took 23 threshold swaps.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 15

# Hold repair can leave a few endpoints in each round. Each gets a buffer of its own.
set index 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold_buffer_$index -net_name eco_hold_$index
    incr index
  }
}
puts "hold buffers inserted by endpoint: $index"

# legal placement, moving only new and resized cells
# A site of padding on each side keeps the new cells off their neighbours' pin access.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend placed [get_cells $name]
  }
}
if {[llength $placed]} {
  set_placement_padding -instances $placed -left 1 -right 1
}
detailed_placement -max_displacement $legal_window
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $changed]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt

# guides for every signal net
check_routes guides

# detailed route and antennas
# A pin beside a new cell can lose its access points, and the router then stops on that
# net (DRT-1231). The net loses its wires and guides are kept, and the route runs again.
proc route_block {} {
  set block [ord::get_db_block]
  set output $::env(REPORTS_DIR)/5_3_eco_route.log
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {tee -file $output [list detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]} message]} {
      return
    }
    set channel [open $output]
    set found [regexp {ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} [read $channel] -> name pin]
    close $channel
    if {!$found} {
      error $message
    }
    set net [[[$block findInst $name] findITerm $pin] getNet]
    puts "routing [$net getName] again, for the access to $name/$pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "detailed routing still stops on pin access after $attempt attempts"
}

# With nothing changed, the routed database stands as it is. Otherwise every signal net
# loses its wires and the block is routed again on the kept guides. Routing only the
# changed nets left M1 and M2 spacing markers between the new cells and their neighbours'
# pin access, which the router's repair passes did not clear (route-1: 300 for 60 passes,
# final-2: 313 after three passes of 8 minutes each), while a full detailed route of the
# block ends clean in about 30 minutes.
if {[dict size $changed]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_block
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -iterations 5
    route_block
    incr rounds
  }
  puts "detailed route violations: [drt::detailed_route_num_drvs]"
}

# a complete route for every signal net
check_routes routes
write_db $::env(RESULTS_DIR)/5_3_eco.odb

# extracted timing, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
report_stage 5_3_eco
