source $::env(FLOW_DIR)/backend.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set_parasitic_models
set_dont_use $dont_use
set ::clock_tree_built 1
estimate_parasitics -placement

# hold in shift mode
# In shift mode the tester drives rst_n in step with clk, straight into the reset
# synchronizer's two stages, whose removal checks then need the input delayed. Functional
# mode false-paths rst_n for hold, and a session holds one mode, so this repair reads the
# shift constraints alone. It also sees every other shift-mode hold path.
read_sdc $::env(PROJECT_DIR)/constraints/dbe_shift.sdc
report_checks -path_delay min -group_path_count 5 -format end
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_shift_hold
write_db $::env(RESULTS_DIR)/4_cts.odb
