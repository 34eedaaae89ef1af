source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_3_place.odb

# A trial global route of the placed block, kept in no database, to judge the floorplan's
# channels by their overflow before the clock tree is built.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_3_place_congestion.rpt
