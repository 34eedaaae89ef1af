source $::env(FLOW_DIR)/backend.tcl
source $::env(PROJECT_DIR)/scripts/check_routes.tcl

if {$::env(ROUTE_STEP) eq "global"} {
  read_db $::env(RESULTS_DIR)/4_cts.odb
} else {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
}
set_parasitic_models
set_dont_use $dont_use
set ::clock_tree_built 1

if {$::env(ROUTE_STEP) eq "global"} {
  estimate_parasitics -placement
  read_constraints

  # routing layers and capacity
  # Signals use M2 to M7 and the tree M4 to M7. M8 and M9 carry only the supply mesh.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  # global route, which stops on any overflow
  pin_access
  set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
  if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    write_db $::env(RESULTS_DIR)/5_1_grt_overflow.odb
    error "global routing overflows, see $congestion: $message"
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min

  # repair with global-route parasitics
  # Extracted wires came out up to 25 ps slower in slew on long nets than these estimates
  # (route-1), so the slew repair keeps that much clear. Hold keeps the tree stage's margin
  # and the ECO round takes what routing adds. The block is routed globally again in full
  # afterwards, since incremental global routing stopped with GRT-0228 (an edge usage of
  # 65535 at the east edge) in release-1.2's second pass.
  repair_design -slew_margin 20
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 10
  detailed_placement -max_displacement $legal_window
  check_placement -verbose
  if {[catch {global_route -congestion_report_file $congestion} message]} {
    write_db $::env(RESULTS_DIR)/5_1_grt_overflow.odb
    error "global routing overflows after repair, see $congestion: $message"
  }
  estimate_parasitics -global_routing

  # antennas
  # The kit's LEF states no antenna rules, so this finds nothing on ASAP7 as it stands.
  if {[check_antennas]} {
    repair_antennas -iterations 5
    check_placement -verbose
  }

  # guides for every signal net
  check_routes guides

  report_stage 5_1_grt

  # Detailed routing starts only from a global route with setup near met at SS and hold
  # met at FF, since routing adds little delay at this size and repairs after it are slow.
  set setup_floor -25
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup < $setup_floor || $hold < 0} {
    write_db $::env(RESULTS_DIR)/5_1_grt_timing.odb
    error [format "global route leaves setup %.1f ps and hold %.1f ps, below the %.0f ps and 0 ps that detailed routing needs" $setup $hold $setup_floor]
  }

  write_db $::env(RESULTS_DIR)/5_1_grt.odb
  exit
}

# detailed route
set drc_report $::env(REPORTS_DIR)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

# antennas, each repair routed again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -iterations 5
  detailed_route -output_drc $drc_report -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.rpt

puts "detailed route violations: [drt::detailed_route_num_drvs]"

# a complete route for every signal net
check_routes routes
write_db $::env(RESULTS_DIR)/5_2_route.odb

# extracted timing
# Extraction drops the router's patches from the database, so it follows the write. The
# SPEF goes beside the database for an ECO round, and is read once for each corner, since a
# single read leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
read_constraints
report_stage 5_2_route
