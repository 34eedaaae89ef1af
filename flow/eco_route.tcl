source $::env(FLOW_DIR)/backend.tcl
source $::env(PROJECT_DIR)/scripts/check_routes.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# Repair and route of the release-1.5 patch, in one session on 5_4_patch.odb. The repair reads
# parasitics estimated from placement, and one detailed route follows it.
# A first closing run routed the patch alone before its repair, as a step of its own. Its
# incremental route took 12 minutes a pass, and stopped on pin access (DRT-1231) in its
# second pass, so that every repair would have cost two detailed routes.
read_db $::env(RESULTS_DIR)/5_4_patch.odb

# This stage runs at 14 threads, whatever THREADS says, so that its detailed routes end
# within a session. It repeats exactly at that count.
set_thread_count 14
set_parasitic_models
set_dont_use $dont_use
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set target 5_5_eco
set record [open $::env(REPORTS_DIR)/${target}.txt w]

# release-1.4 cells
# The repair buffers nets and sizes new cells freely. A base cell may change only its
# threshold flavour, which keeps its footprint, and keeps its place (E-4). The resizer's
# dont_touch cannot serve, since it then refuses buffers ahead of such a cell's pins too
# (RSZ-3006), so a base cell that the repair gives another width gets its master back.
set patch_registers [patch_registers $::env(ECO_PATCH)]
proc is_base {name} {
  global patch_registers
  return [expr {![string match patch_* $name] && ![dict exists $patch_registers $name]}]
}

# route_block MODE: a detailed route that stops on pin access gets the net's wires taken
# off and runs again, as in release 1.4's ECO round (DRT-1231).
proc route_block {name {retry 1}} {
  set block [ord::get_db_block]
  set output $::env(REPORTS_DIR)/${name}_route.log
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {tee -file $output [list detailed_route -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1 -droute_end_iter $::eco_route_passes]} message]} {
      return 1
    }
    set channel [open $output]
    set found [regexp {ERROR DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} [read $channel] -> inst pin]
    close $channel
    if {!$found} {
      error $message
    }
    if {!$retry} {
      puts "detailed route stopped on pin access at $inst/$pin"
      return 0
    }
    set net [[[$block findInst $inst] findITerm $pin] getNet]
    puts "routing [$net getName] again, for the access to $inst/$pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "detailed routing still stops on pin access after $attempt attempts"
}

# route_changed NAME: the nets without wires routed among the kept ones, and where markers
# are left, the release's ECO route instead, every signal net on the kept guides
# Release 1.4 found that routing only the changed nets could leave M1 and M2 spacing markers
# beside new cells that the repair passes did not clear, while the full route on the kept
# guides ended clean (E-4). The incremental route is given two passes, each of which takes
# about as long as one of the full route, and gives way to the full route where it stops on
# pin access or leaves markers. In release-1.5's first two runs it stopped on pin access at
# the start of its third pass.
set eco_route_passes 2
proc route_changed {name} {
  global record
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set ::eco_route_passes 2
  if {[route_block ${name}_incremental 0]} {
    set markers [drt::detailed_route_num_drvs]
    puts $record "incremental route: $markers markers after $::eco_route_passes passes"
  } else {
    set markers -1
    puts $record "incremental route: stopped on pin access (DRT-1231)"
  }
  if {$markers == 0} {
    puts $record "route: incremental"
  } else {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set ::eco_route_passes 64
    route_block ${name}_full
    puts $record "route: release ECO route, every signal net on the kept guides, [drt::detailed_route_num_drvs] markers"
  }
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -iterations 5
    route_block ${name}_antenna
    incr rounds
  }
  puts $record "antenna rounds $rounds"

  # antenna diodes take the prefix too
  set diodes 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename patch_[$inst getName]
      incr diodes
    }
  }
  puts $record "antenna diodes added $diodes"
  if {[drt::detailed_route_num_drvs]} {
    error "detailed route ends with [drt::detailed_route_num_drvs] markers"
  }
}

# parasitics from placement
# A fresh global route of the routed block left nets whose guides reach only some of their
# pins, and the resizer stopped on them (RSZ-0074). On release 1.4's final database the
# placement estimate read setup 14.2 ps and hold 10.4 ps, against 17.1 ps and 10.8 ps at
# sign-off, so it errs on the safe side there.
estimate_parasitics -placement
read_constraints
report_worst_slack -max
report_worst_slack -min

# cells and connections before the repair
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# repairs, with the margins of release 1.4's ECO round
# Pin swaps and clones are left out, so that base cells keep their connections, and no
# buffer of the base is removed.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 15 -setup_margin 15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Hold repair can leave a few endpoints in each round. Each gets a buffer of its own.
set index 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 0} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name patch_hold_buffer_$index -net_name patch_hold_$index
    incr index
  }
}
puts $record "hold buffers inserted by endpoint: $index"

# base cells keep their footprints
set reverted 0
set flavoured 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || ![is_base $name]} {
    continue
  }
  set original [$db findMaster [lindex [dict get $cells $name] 0]]
  if {[$inst getMaster] ne $original} {
    if {[[$inst getMaster] getWidth] != [$original getWidth]} {
      $inst swapMaster $original
      incr reverted
    } else {
      incr flavoured
    }
  }
}
puts $record "base cells given another threshold flavour $flavoured, given back their master $reverted"
report_worst_slack -max
report_worst_slack -min

# new cells and nets take the prefix
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && ![string match patch_* [$inst getName]]} {
    $inst rename patch_[$inst getName]
  }
}
foreach net [$block getNets] {
  if {![dict exists $connections [$net getName]] && ![string match patch_* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net rename patch_[$net getName]
  }
}

# legal places for the repair's cells, with every earlier cell locked
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && ([is_base $name] || [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName])} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend moved [get_cells $name]
  }
}
if {[llength $moved]} {
  set_placement_padding -instances $moved -left 2 -right 2
}
detailed_placement -max_displacement $legal_window
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# figures of the repair
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    if {[is_base $name] && [[$inst getMaster] getWidth] != [[$db findMaster [lindex [dict get $cells $name] 0]] getWidth]} {
      error "the repair changed the footprint of the base cell $name"
    }
  }
  if {[dict exists $cells $name] && [is_base $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    error "the repair moved the base cell $name"
  }
}
puts $record "repair cells added $added, cells resized $resized"

# nets whose pins changed lose their wires and get new guides
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts $record "nets whose pins the repair changed $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min


# guides, the route and a complete route for every signal net
check_routes guides
route_changed $target
check_routes routes
close $record
write_db $::env(RESULTS_DIR)/$target.odb

# extracted timing, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$target.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/$target.spef
}
read_constraints
report_stage $target
