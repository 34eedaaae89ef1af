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
# shift constraints alone. It also sees every other shift-mode hold path. The shift paths from
# QN to SI are timed in the functional session too, where scan_en is free, so this repair keeps
# the functional repair's margin. With the registers behind the clock gates timed in shift
# (release 1.4), a larger margin here would add buffers on thousands of shift paths.
read_sdc $::env(PROJECT_DIR)/constraints/dbe_shift.sdc
report_checks -path_delay min -group_path_count 5 -format end
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_shift_hold
write_db $::env(RESULTS_DIR)/4_cts.odb
