source $::env(FLOW_DIR)/backend.tcl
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
repair_timing -hold -hold_margin 15 -setup_margin 15
detailed_placement
check_placement -verbose
report_shift_hold
write_db $::env(RESULTS_DIR)/5_2_route_shift.odb
