source $::env(FLOW_DIR)/backend.tcl
source $::env(PROJECT_DIR)/scripts/check_routes.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_parasitic_models
set_dont_use $dont_use
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

# hold in shift mode, on the routed parasitics
# The reset synchronizer's removal checks in shift mode count from the register nearest the
# mean clock arrival, which the routed tree moves. The clock tree stage met them with 19 ps
# on placement estimates, and the routed block missed them by 7.7 ps at FF. A session holds
# one mode, so this repair reads the shift constraints alone, ahead of the functional ECO.
# The new buffers are routed with the rest of the block there, and the margin is the
# functional ECO's, for the same new route.
read_sdc $::env(PROJECT_DIR)/constraints/dbe_shift.sdc
report_checks -path_delay min -group_path_count 5 -format end
remove_fillers

# The functional ECO routes the block again on the kept guides and gives new guides only to
# the nets that change in its own session, so the nets that this repair adds or moves get
# theirs here. Without them, the 17 nets of this repair were left open in release-1.3's
# first pass.
global_route -start_incremental

# removal at the reset synchronizer
# rst_n runs some 140 um from its port to the synchronizer, and hold repair put its delay in
# the middle of that wire, where the estimate of the new nets read 29 ps more than the block
# routed again in the ECO round (release-1.2: +22.8 ps here, -6.0 ps at sign-off). The delay
# goes into buffers beside the synchronizer instead, ahead of both RESETN pins, until the
# removal checks are 15 ps clear.
set reset_pins [get_pins u_reset_sync.stage_*/RESETN]
proc reset_removal_slack {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
}
set index 0
while {[reset_removal_slack $reset_pins] < 15 && $index < 6} {
  puts [format "reset synchronizer removal slack %.1f ps" [reset_removal_slack $reset_pins]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $reset_pins -buffer_name reset_removal_$index -net_name reset_removal_$index
  incr index
}
puts [format "reset synchronizer removal slack %.1f ps after %d buffers" [reset_removal_slack $reset_pins] $index]
repair_timing -hold -hold_margin 15 -setup_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_shift_congestion.rpt
report_shift_hold
write_db $::env(RESULTS_DIR)/5_2_route_shift.odb

# guides for every signal net
# The check follows the write, so that a database that fails it is kept for inspection.
check_routes guides
